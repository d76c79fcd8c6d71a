Run p16: the reset tree with every unit's leaves at RESET_DEPTH
===============================================================

Run p16 is the RTL of commit bea4291 built with ``make`` from synthesis on a machine whose build cache held nothing from earlier runs. The RTL differs from run p15's (commit 1915937) only in the reset. The decoder used to pass its unit reset through a branch register of its own and then its leaves, one register more than every other unit, so its registers entered reset one edge after the rest. After a one-cycle reset the extractor therefore still handed a held sample to the estimator on edge *R* + 4, when the estimator had just been cleared, and the estimator took it for a codeword that no longer existed. The next window was then binned against stale decoded bits. In the same way, ``smp_ready`` read the throttle counter, which the input unit's leaves clear only at *E* + 3, so a one-cycle reset during the throttle released ``smp_ready`` one edge late.

The reset tree now has one unit register for each branch of the decoder's leaves (four at 64 lanes, six at 128), and the decoder's own branch stage is gone. The throttle's hold term is masked while the input unit's leaves are asserted, the estimator's assertions are masked by the leaves that clear the state they read, and the mapper latency monitor's queue is cleared on the leaves' edges. Synthesis has one flop fewer than on commit 1915937 (40,679 against 40,680), since the decoder's unit register and its four branch registers become four unit registers.

Function
--------

The bench run ``short_reset`` (commit af84bc7) covers both faults. It resets for one cycle two edges after a codeword's last beat with a beat offered from *E* + 1, and for one and two cycles on edges across the held-sample hand-over (first hand-over *F* - 4, *F* + 220 to *F* + 222, *F* + 532 and *F* + 536), each followed by a whole codeword that ends a window, whose targets and MEAN and VARIANCE reads are compared with the reference model. On the RTL of 72f93a5 it fails at both lane counts::

    ERROR edge 2189: the beat offered from edge 2186 was not captured at edge 2189, 4 edges after rst_n was captured 1
    ERROR edge 2190: smp_ready rose for edge 2190, 5 edges after rst_n was captured 1 at edge 2185, not 4
    %Error: ldpc_estimator.sv:185: Assertion failed in ldpc_slice_tb.dut.u_estimator: ldpc_estimator: decoded bits with no codeword waiting for them

With assertions off, all eight targets of the window after the reset were wrong (``window 2 target pulse 0 is index 0 mean f7ab, expected index 0 mean dd40``), and so were the eight register replies. On the old RTL the exposed resets were those at *F* - 4 to *F* + 532 in steps of four, for both lengths, so the hazard is a hand-over on edge *R* + 4. A two-cycle reset there left the state right, and only the assertion caught it. In scratch runs outside the bench, 1- and 2-cycle resets at 25 offsets around the hand-over passed on the new RTL at both lane counts.

On the new RTL these pass:

=========================================================- Start 1 (commit 4c8d0d7) took off only the 94 nets. Its detailed route stopped on DRT-1231 in the first iteration at the SE pin of ``g_group[1].u_pass2.g_lane[1].u_lane.old_state[0][6]``, and after the restart at the SE pin of ``check_read_data[352]``; the end of the last session stopped it in its third attempt.
- Start 2 (commit 8c1a3ff) also took off the 193 scan-enable nets with a pin within 3 um of a guide of the 94 nets. It stopped at the same two pins, then at the SE pin of ``g_group[7].u_pass2.g_lane[0].u_lane.new_state[2][9]`` at 40% of the first iteration, and was stopped by hand at 07:33 UTC.
- Start 3 (commit 173fe26) took off all 2,083 scan-enable nets (44,148 pins). The first iteration left 7,714 violations and the second 362, and the third stopped on DRT-1231 at the D pin of ``g_group[3].u_pass2.g_lane[5].u_lane.new_state[3][2]``; after the restart 9,699 and 2,342, and then the SI pin of ``g_group[2].u_pass2.g_lane[7].u_lane.old_state[3][3]``. It was stopped by hand at 09:12 UTC.

Every stop was at a pin of a register that the stage had not touched, and each attempt cost about 17 minutes before routing (pin access 13 min) and, at the third start, about 45 minutes in all. None of the 193 nets of the second start was one of the nets that stopped the router. A pin access run alone (``pin_access``, eight threads, 13 min) on the ECO stage's database gave every one of the 807,952 pins on routed signal nets a preferred access point, both as stored by the ECO stage's route and as computed afresh, so the stops do not come from a pin that has no access point before routing; their cause has not been found. The stage is back at its restart loop alone (commit a785914), and run p16 was finished from the ECO stage's database instead (``make handoff FINISH_FROM=eco``), so the layout judged below is the ECO stage's result without the touch-up: its output buffers stay where the ECO stage left them and its 19 hold ends under 5 ps are not patched.

Not run
-------

No sign-off check has judged run p16's layout: slack, electrical, clocks, drc, the gate-level checks, power and ir, and the whole run all wait for the finished layout. Nor have the own checks of the routed block (stage balance, Vt mix, scan shift, clock tree, the views). The figures of run p15 in the README are therefore not this layout's. Whether moving the output buffers onto their pins closes the port-view check (``check_port_views`` in ``signoff/pending``) is known only once the views of the finished layout are checked.
