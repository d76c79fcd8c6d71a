Interface of ldpc_slice
=======================

The slice has one clock, ``clk``, and one synchronous reset, ``rst_n``, active low. Every port is registered at the boundary on the ungated clock, with no logic between the pin and the first or last flip-flop. Times below are counted in rising edges of ``clk``. An input is *captured* at the edge that loads it into its port register, and an output *changes* at the edge that loads its port register.

Ports
-----

============== ===== ===== ====== ========================================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== ========================================================
clk            in    1     west   clock, 1.125 GHz (888 ps)
rst_n          in    1     west   synchronous reset, active low
smp_valid      in    1     west   beat on ``smp_*`` is valid
smp_kind       in    1     west   0: sample beat, 1: control packet
smp_last       in    1     west   last sample beat of a codeword
smp_data       in    64    west   eight samples, or one control packet
smp_ready      out   1     west   the slice accepts a beat in this cycle
tgt_valid      out   1     west   a new level target is on ``tgt_index`` and ``tgt_mean``
tgt_index      out   3     west   level context, 4 x left bit + 2 x bit + right bit
tgt_mean       out   16    west   level mean, signed, 8 fraction bits (sample units)
dec_valid      out   1     east   byte on ``dec_data`` is valid
dec_kind       out   1     east   0: decoded byte, 1: status reply byte
dec_last       out   1     east   last byte of a codeword or of a reply
dec_data       out   8     east   byte
scan_en        in    1     south  scan shift enable, 0 in functional operation
scan_in        in    16    south  scan chain inputs
scan_out       out   16    south  scan chain outputs
============== ===== ===== ====== ========================================================

Sample stream
-------------

A beat is transferred at an edge where the captured ``smp_valid`` is 1 and ``smp_ready`` was 1 in the cycle before that edge. ``smp_ready`` is a registered output, so the distributor sees it one cycle ahead of the edge that uses it. A beat presented while ``smp_ready`` is 0 is not transferred and must be held.

A sample beat (``smp_kind`` = 0) carries eight 8-bit two's-complement samples. Sample *i* of the beat is ``smp_data[8i+7:8i]``, and sample 0 is the earliest in time. A codeword is exactly 2,160 sample beats (17,280 samples), and ``smp_last`` is 1 on the 2,160th. Control packets may stand between the sample beats of a codeword. They do not count as beats of the codeword and do not break the neighbour relation between samples.

Sample *j* of a codeword (0 to 17,279) is transmitted code bit *j*. The map from transmitted bits to code positions is given in the plan under "Code". A larger sample means a larger light level, and the hard decision of a sample is 1 when the sample is 0 or more.

Codeword framing and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input interface counts sample beats from the first beat after reset or after the previous ``smp_last``. A codeword whose ``smp_last`` comes on any beat other than the 2,160th is dropped:

* a short codeword (``smp_last`` on beat *k* < 2,160) ends at that beat, and counting starts again with the next sample beat;
* a long codeword (no ``smp_last`` on beat 2,160) is dropped at beat 2,160, and every sample beat up to and including the next ``smp_last`` is discarded before counting starts again.

A dropped codeword starts no decode, produces no output, contributes no held sample to the estimator and does not count towards a window. It increments ``DROPPED`` in the status register. Its samples may already have been written into the loading rows of the posterior memory, where the next codeword overwrites them.

Throttle
~~~~~~~~

Let the last beat of a decoded codeword be captured at edge *T*. ``smp_ready`` is then 0 for every edge from *T* + 1 to *T* + 3,840, so the first beat of the next codeword is captured at edge *T* + 3,841 or later, and exactly then when the distributor offers it. Last beats of decoded codewords are therefore at least 6,000 edges apart.

Because ``smp_ready`` is registered, the slice cannot see the last beat in the cycle that it arrives. When beat 2,159 is captured at edge *a*, ``smp_ready`` is 0 for edge *a* + 2, so that nothing can follow a last beat captured at *a* + 1. If beat 2,160 was not captured at *a* + 1, ``smp_ready`` is 1 for every second edge after that until beat 2,160 is captured. ``smp_ready`` is also 0 for edge *a* + 2 when beat 2,159 ends a short codeword, and no hold follows it. A distributor that sends the codeword without a gap before its last beat is therefore never held inside a codeword, and one that leaves a gap there may see the last beat held for one cycle. Control packets wait during the hold too, because ``smp_ready`` cannot see the kind of the waiting beat. Apart from reset, the throttle and the hold, ``smp_ready`` is 1, also while the beats after a long codeword are discarded.

Control packets
---------------

A control packet is one beat with ``smp_kind`` = 1. ``smp_last`` is ignored on control beats.

============= ======================================================
Field         Meaning
============= ======================================================
[63:56]       opcode: 0x01 write, 0x02 read, others ignored
[55:48]       register address
[47:32]       reserved, write 0
[31:0]        write data (ignored by a read)
============= ======================================================

A write takes effect at the edge after the packet is captured, except for the coefficient registers (see below). A read samples the register at that same edge, so a read that follows a write in the stream returns the written value. The coefficient registers are the exception: they read back the values in use. A read of an unmapped address returns 0. A write to a read-only or unmapped address is ignored.

Status replies
~~~~~~~~~~~~~~

Each read produces a reply of five bytes on ``dec_*`` with ``dec_kind`` = 1: the register address, then the 32-bit value least significant byte first, with ``dec_last`` on the fifth byte. Its five bytes leave on consecutive edges. Replies leave in the order of their reads.

Replies wait in a queue that holds 16 replies besides the one on the port. A waiting reply is taken in the first cycle in which the output port is idle and all five bytes end before the first byte of the next scheduled codeword, and its first byte follows in the next cycle. With the port idle and no reply waiting, the first byte leaves 5 edges after the read is captured. The queue never lowers ``smp_ready``, so status traffic never delays samples. The distributor may send at most 8 reads between the last beats of two consecutive decoded codewords, and 8 after reset before the first (a dropped codeword's ``smp_last`` does not count). Under that rule the queue cannot overflow, because a codeword occupies the output for 1,824 cycles out of every 6,000 or more and the queue drains six cycles a reply otherwise (five bytes and one idle cycle). A read that finds 16 replies waiting is dropped and counted in ``REPLY_LOST``.

Decoded stream
--------------

A decoded codeword leaves as 1,824 consecutive bytes with ``dec_kind`` = 0 and no gaps. Byte *k* carries information bits 8 *k* to 8 *k* + 7, with bit 8 *k* on ``dec_data[0]``. ``dec_last`` is 1 on byte 1,823. There is no ready: the framer accepts every byte.

If the last beat of a codeword is captured at edge *T*, its first byte appears on ``dec_*`` after edge *T* + ``LATENCY``, where ``LATENCY`` is a constant of the design (see the plan, "Fixed latency"). It depends on nothing that arrives at the ports.

Level targets
-------------

At the end of each estimator window the slice sends the eight level means on ``tgt_*``: eight single-cycle pulses of ``tgt_valid`` on consecutive edges, ``tgt_index`` from 0 to 7. ``tgt_index`` is the context 4 *l* + 2 *b* + *r*, where *b* is the decoded bit and *l* and *r* are the decoded bits before and after it. ``tgt_mean`` is the mean of the samples of that context in sample units, signed, with 8 fraction bits. The pulses start when the window's sweep ends (see "Counters and levels"). Every window sends all eight means, and a context without held samples repeats its previous mean.

Register map
------------

Registers are 32 bits wide. Unused bits read 0.

======== ============= ====== ==========================================================
Address  Name          Access Contents
======== ============= ====== ==========================================================
0x00     ID            R      0x4C44_0000 + ``LANES``
0x01     CONTROL       RW     [0] estimator sets applied to the mapper (reset 1); [6:4] window length ``WINDOW_LOG2``, a window is 2^WINDOW_LOG2 codewords (reset 3)
0x02     LLR_SCALE     RW     [15:0] LLR scale *K* used by the coefficient derivation, unsigned, 12 fraction bits (reset 0x0400, 0.25)
0x03     STATUS        R      [15:0] codewords decoded (wraps), [23:16] ``DROPPED`` (saturates), [31:24] ``REPLY_LOST`` (saturates)
0x04     WINDOWS       R      [15:0] windows completed (wraps)
0x10+3c  COEF_A[c]     RW     [15:0] coefficient A of mapper context *c* (0 to 3), signed
0x11+3c  COEF_B[c]     RW     [15:0] coefficient B of context *c*, signed
0x12+3c  COEF_C[c]     RW     [15:0] coefficient C of context *c*, signed
0x20+e   MEAN[e]       R      [15:0] the last level mean of context *e* (0 to 7), as sent on ``tgt_mean`` (reset 0xE000 for *b* = 0, 0x2000 for *b* = 1)
0x28+e   VARIANCE[e]   R      [15:0] the last level variance of context *e*, unsigned, 4 fraction bits (sample units squared) (reset 0x0800)
======== ============= ====== ==========================================================

Mapper context *c* is 2 *l* + *r*, the hard decisions of the samples before and after. A coefficient read returns the set of the codeword whose first beat was captured last before the read, not a staged write.

Counters and levels
~~~~~~~~~~~~~~~~~~~

STATUS[15:0] counts the codewords that were not dropped, and it moves at the capture of their last beat. ``DROPPED`` moves at the beat that decides the drop, which is the ``smp_last`` beat of a short codeword or beat 2,160 of a long one. WINDOWS moves at the capture of the last beat of each window.

Each context's MEAN and VARIANCE take the window's values when the sweep derives its level, in context order, and all eight hold them when the sweep ends. The sweep ends 7,129 cycles after the window's last beat at 64 lanes and 6,053 at 128 lanes, 121 cycles earlier when context 7 received no held sample, because its level is then not derived. It is never more than 9,000. A read captured before the window's last beat returns the previous values. A read captured after the last beat of the next decoded codeword returns the new values, because the throttle puts that read at least 9,841 cycles after the window's last beat. A read in between may return either, and two reads in between may return different windows. A context that received no held sample in the window keeps its previous mean and variance.

After reset every level has the mean -32.0 (context with *b* = 0) or 32.0 (*b* = 1) and the variance 128.0. From these the derivation gives exactly the reset coefficients, so the first sets stay sensible when a context is still empty.

Coefficient updates
~~~~~~~~~~~~~~~~~~~

A coefficient write is staged. The staged set applies whole from the first sample of the next codeword whose first beat is captured after the write. Coefficients that were not written keep their values.

The estimator derives a set at the end of each window. A window ends with codeword *n* when *n* + 1 is a multiple of 2^WINDOW_LOG2, counting decoded codewords from 0 after reset. The set is *pending* from the capture of the last beat of codeword *n* until the first sample of codeword *n* + 3, and it applies whole from that sample if ``CONTROL[0]`` is 1 and nothing cancelled it. A coefficient write captured while a set is pending cancels it, whether or not the set has been derived yet. Since both rules count beats in the stream and not cycles, the LLRs of every codeword follow from the stream alone and never from the distributor's timing.

Codeword *n* + 3 starts with the first sample beat captured after the last beat of codeword *n* + 2. The set applies there even if that codeword is then dropped, and it stays in use for the codewords that follow. ``CONTROL[0]`` is taken at that beat, and a set that finds it 0 is discarded. With ``WINDOW_LOG2`` at 0 or 1 up to three sets can be pending at once, and a coefficient write cancels all of them. The derivation uses the ``LLR_SCALE`` in force at the capture of the window's last beat, and ``WINDOW_LOG2`` is taken at the capture of the last beat of each codeword.

Reset
-----

``rst_n`` is sampled by its port register. Let the first 0 be captured at edge *R*.

* ``smp_ready`` changes to 0 at edge *R* + 1, so no beat is captured from edge *R* + 2 on. A beat captured at edge *R* + 1, offered while ``smp_ready`` was still 1, is discarded with the codeword in progress.
* The reset leaves assert at edge *R* + ``RESET_DEPTH``; every register with a reset is in its reset state one edge later.
* The codeword in progress, the decode, the output in progress, the reply queue, the held samples and any pending or staged coefficient set are discarded. Registers return to their reset values, and the mapper coefficients to their reset values (below).
* Once ``rst_n`` is captured 1 at edge *E*, the leaves release at *E* + ``RESET_DEPTH``, and ``smp_ready`` changes to 1 at that edge. The first beat can be captured at edge *E* + ``RESET_DEPTH`` + 1.
* Up to edge *R* + ``RESET_DEPTH`` the outputs other than ``smp_ready`` go on as without the reset. ``dec_valid`` and ``tgt_valid`` are 0 from edge *R* + ``RESET_DEPTH`` + 1 until new output is due.
* After reset the estimator clears all 256 rows of the histogram memory before it bins anything. Clearing takes 256 cycles and ends long before the first held sample can arrive.

``RESET_DEPTH`` is 3 in every unit: after the ``rst_n`` port register the reset passes the root of the reset tree, a unit register and the unit's leaves. With a reset captured at *R* and released at *E*, however short, ``smp_ready`` is 0 for edges *R* + 2 to *E* + 3 and 1 for edge *E* + 4.

Reset values of the mapper coefficients give LLR = -y/8, rounded and saturated, in every context: A = 0, B = -512, C = 0.

Where requests meet
-------------------

========================================= ===============================================================
Case                                      Outcome
========================================= ===============================================================
Read and write of one register in a row   In stream order: the read sees every earlier write.
Coefficient write while a set is pending  The pending set is cancelled, the write applies at the next codeword start.
Coefficient write and estimator set at    Cannot meet: an estimator set applies at a codeword start that is
the same codeword start                   always three codewords after its window, and a write in that span cancels it.
Two writes to one coefficient before a    The later write wins.
codeword start
Reply and decoded codeword on ``dec_*``   The codeword has the port. A reply waits for a gap that holds all five bytes.
Loading write and decode on the           Decode has fixed slots; loading uses only its reserved slots. Neither moves the other.
posterior memory
Held-sample binning and window sweep      The sweep of window *w* waits until the last held sample of *w* is binned; samples
on the histogram memory                   of later codewords wait for the sweep.
Reset during a reply or a codeword        Both are cut off, with no ``dec_last``.
========================================= ===============================================================
