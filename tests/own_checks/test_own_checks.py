"""Each of the project's own checks, failing on a bad input and passing on its good twin."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases"
SCRIPTS = ROOT / "scripts"


def run(*command, **environment):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            env=os.environ | {key: str(value) for key, value in environment.items()})
    return result.returncode, result.stdout + result.stderr


def place(tmp_path, netlist, top, route=False, tree_sdc=None, spef=None):
    database = tmp_path / f"{Path(netlist).stem}{'_tree' if tree_sdc else ''}.odb"
    extra = {"CASE_ROUTE": "1"} if route else {}
    if spef:
        extra |= {"CASE_SPEF": spef}
    if tree_sdc:
        extra |= {"CASE_CTS": "1", "CASE_SDC": tree_sdc}
    code, output = run("openroad", "-no_init", "-no_splash", "-exit", ROOT / "tests/own_checks/place_case.tcl",
                       CASE_NETLIST=CASES / netlist, CASE_TOP=top, CASE_DATABASE=database, **extra)
    assert code == 0 and database.exists(), output[-2000:]
    return database


def test_vt_mix():
    code, output = run(SCRIPTS / "check_vt_mix", CASES / "vt_mix_slvt_heavy.v")
    assert code != 0 and "SLVT is 40.00% of 10 cells, over 25%" in output
    code, output = run(SCRIPTS / "check_vt_mix", CASES / "vt_mix_within.v")
    assert code == 0 and "PASS" in output


def test_bench_figures():
    code, output = run(SCRIPTS / "check_bench_figures", CASES / "bench_latency_over.log")
    assert code != 0 and "bench_codeword_latency_cycles outside the limits" in output
    code, output = run(SCRIPTS / "check_bench_figures", CASES / "bench_within.log")
    assert code == 0 and "PASS: 4 figures" in output


def test_bench_figures_simulator_report(tmp_path):
    passed = (CASES / "bench_within.log").read_text().rstrip("\n")
    report = "\n- tb/ldpc_slice_tb.sv:224: Verilog $finish\n- Verilator: $finish at 24us; walltime 4.093 s\n"
    log = tmp_path / "reported.log"
    log.write_text(passed + report)
    code, output = run(SCRIPTS / "check_bench_figures", log)
    assert code == 0 and "PASS: 4 figures" in output
    failed = tmp_path / "failed.log"
    failed.write_text(passed.replace("BENCH PASS", "BENCH FAIL latency") + report)
    code, output = run(SCRIPTS / "check_bench_figures", failed)
    assert code != 0 and "does not end in BENCH PASS" in output


def test_bench_figures_without_figures(tmp_path):
    log = tmp_path / "silent.log"
    log.write_text("BENCH PASS\n")
    code, output = run(SCRIPTS / "check_bench_figures", log)
    assert code != 0 and "no log prints FIGURE" in output


def test_reset_xsim(tmp_path):
    code, output = run(SCRIPTS / "reset_xsim", "--files", CASES / "reset_x_missing.sv", "--build", tmp_path / "missing")
    assert code != 0 and "X at cycle 32" in output and "control outputs unknown" in output
    code, output = run(SCRIPTS / "reset_xsim", "--files", CASES / "reset_x_cleared.sv", "--build", tmp_path / "cleared")
    assert code == 0 and "PASS" in output


def test_scan_shift_sim(tmp_path):
    code, output = run(SCRIPTS / "scan_shift_sim", CASES / "scan_chains_broken.v", "--chains", "2", "--models",
                       "--build", tmp_path / "broken")
    assert code != 0 and "chain  0:     3 flops, inverting, 26 wrong bits" in output
    code, output = run(SCRIPTS / "scan_shift_sim", CASES / "scan_chains_floating.v", "--chains", "2", "--models",
                       "--build", tmp_path / "floating")
    assert code != 0 and "26 wrong bits, first after edge 3, differing with the value of unknowns" in output
    code, output = run(SCRIPTS / "scan_shift_sim", CASES / "scan_chains_good.v", "--chains", "2", "--models",
                       "--build", tmp_path / "good")
    assert code == 0 and "PASS: 2 chains, 6 scan flops" in output


def test_fanout(tmp_path):
    synthesized = CASES / "fanout_over.v"
    empty = tmp_path / "no_clones.txt"
    empty.write_text("# clone original loads_of_original placed_slack_ps\n")
    code, output = run(SCRIPTS / "check_fanout", place(tmp_path, "fanout_over.v", "fanout_pair"),
                       "--synth", synthesized, "--sdc", CASES / "fanout.sdc", "--clones", empty)
    assert code != 0 and "q_reg drives 30 loads" in output
    cloned = place(tmp_path, "fanout_cloned.v", "fanout_pair")
    (tmp_path / "clones.txt").write_text("# clone original loads_of_original placed_slack_ps\nq_reg_clone1 q_reg 30 -12.5\n")
    code, output = run(SCRIPTS / "check_fanout", cloned, "--synth", synthesized, "--sdc", CASES / "fanout.sdc")
    assert code == 0 and "PASS" in output and ", 1 clones" in output
    assert re.search(r"q_reg_clone1\s+q_reg\s+30\s+\d+\s+-12\.5\s", output), output
    # A clone that the list leaves out, a listed clone that the database
    # lacks, a list with no clones and no list at all each fail
    code, output = run(SCRIPTS / "check_fanout", cloned, "--synth", synthesized, "--sdc", CASES / "fanout.sdc",
                       "--clones", empty)
    assert code != 0 and "1 clones are not in the cloning stage's list, such as q_reg_clone1" in output
    extra = tmp_path / "extra_clones.txt"
    extra.write_text((tmp_path / "clones.txt").read_text() + "q_reg_clone2 q_reg 30 -12.5\n")
    code, output = run(SCRIPTS / "check_fanout", cloned, "--synth", synthesized, "--sdc", CASES / "fanout.sdc",
                       "--clones", extra)
    assert code != 0 and "1 listed clones are not in the database, such as q_reg_clone2" in output
    broken = tmp_path / "broken_clones.txt"
    broken.write_text("q_reg_clone1 q_reg thirty\n")
    code, output = run(SCRIPTS / "check_fanout", cloned, "--synth", synthesized, "--sdc", CASES / "fanout.sdc",
                       "--clones", broken)
    assert code != 0 and "line 1 is not 'clone original loads slack'" in output
    code, output = run(SCRIPTS / "check_fanout", cloned, "--synth", synthesized, "--sdc", CASES / "fanout.sdc",
                       "--clones", tmp_path / "absent.txt")
    assert code != 0 and "absent.txt does not exist" in output


def test_stage_balance(tmp_path):
    stage_map = CASES / "stage_pair_map.tsv"
    code, output = run(SCRIPTS / "check_stage_balance", place(tmp_path, "stage_unbalanced.v", "stage_pair", route=True),
                       "--sdc", CASES / "fanout.sdc", "--map", stage_map)
    assert code != 0 and "lane s2 below" in output
    balanced = place(tmp_path, "stage_balanced.v", "stage_pair", route=True)
    code, output = run(SCRIPTS / "check_stage_balance", balanced, "--sdc", CASES / "fanout.sdc", "--map", stage_map)
    assert code == 0 and "PASS: 2 stages" in output

    stale = tmp_path / "stale_map.tsv"
    stale.write_text(stage_map.read_text() + "lane\t2\tu_lane.carry_s2\tu_lane.carry_s2_reg\n")
    code, output = run(SCRIPTS / "check_stage_balance", balanced, "--sdc", CASES / "fanout.sdc", "--map", stale)
    assert code != 0 and "FAIL: 1 map entries match no register of the database, such as u_lane.carry_s2" in output
    short = tmp_path / "short_map.tsv"
    short.write_text("".join(line for line in stage_map.read_text().splitlines(keepends=True) if "sum_s2" not in line))
    code, output = run(SCRIPTS / "check_stage_balance", balanced, "--sdc", CASES / "fanout.sdc", "--map", short)
    assert code != 0 and "FAIL: 1 registers of the mapped units are not in the map, such as u_lane.sum_s2_reg" in output


def test_stage_balance_parasitics(tmp_path):
    stage_map = CASES / "stage_pair_map.tsv"
    spef = tmp_path / "stage_balanced.spef"
    balanced = place(tmp_path, "stage_balanced.v", "stage_pair", route=True, spef=spef)
    code, output = run(SCRIPTS / "check_stage_balance", balanced, "--sdc", CASES / "fanout.sdc", "--map", stage_map,
                       "--spef", spef)
    assert code == 0 and "PASS: 2 stages" in output

    # The same SPEF without its nets leaves every routed net bare
    bare = tmp_path / "bare.spef"
    bare.write_text(spef.read_text().split("*D_NET")[0])
    code, output = run(SCRIPTS / "check_stage_balance", balanced, "--sdc", CASES / "fanout.sdc", "--map", stage_map,
                       "--spef", bare)
    assert code != 0 and "drivers of routed nets have no parasitics, such as" in output


def test_stage_map_generator(tmp_path):
    stage_map = tmp_path / "stage_map.tsv"
    code, output = run("python3", SCRIPTS / "gen_stage_map.py", "--module-file", CASES / "stage_map_reset_buffer.sv",
                       "--output", stage_map)
    assert code != 0 and not stage_map.exists()
    assert "cannot derive the stage of u_mapper.u_reset.g_leaf[*].leaf (" in output and "stage_map_reset_buffer.sv:19)" in output

    code, output = run("python3", SCRIPTS / "gen_stage_map.py", "--output", stage_map)
    assert code == 0 and stage_map.exists(), output
    rows = {tuple(line.split("\t")) for line in stage_map.read_text().splitlines()[2:]}
    lane = "u_decoder.g_group[*].u_pass1.g_lane[*].u_lane."
    assert ("pass1", "4", lane + "state_s4", lane + "new_state[*]_reg") in rows
    assert ("pass1", "3", lane + "q_s3", lane + "negative_reg") in rows
    assert ("mapper", "3", "u_mapper.valid_s3", "map_valid_reg") in rows
    assert ("mapper", "copy", "u_mapper.u_reset.g_leaf[*].leaf", "u_mapper.u_reset.g_leaf[*].leaf_reg") in rows
    assert ("pass1", "input", "u_decoder.g_group[*].u_pass1.posterior", "u_decoder.g_group[*].u_pass1.posterior[*]_reg") in rows
    assert {(family, stage) for family, stage, _, _ in rows if stage.isdigit()} == {
        ("mapper", "1"), ("mapper", "2"), ("mapper", "3"), ("pass1", "2"), ("pass1", "3"), ("pass1", "4"),
        ("pass2", "2"), ("pass2", "3"), ("pass2", "4")}


def test_stage_map_committed(tmp_path):
    code, output = run("python3", SCRIPTS / "gen_stage_map.py", "--check")
    assert code == 0 and "PASS: " in output and "stage_map.tsv is the map of the RTL" in output
    edited = tmp_path / "stage_map.tsv"
    edited.write_text((SCRIPTS / "stage_map.tsv").read_text().replace("\tmap_valid_reg\n", "\tmap_ready_reg\n"))
    code, output = run("python3", SCRIPTS / "gen_stage_map.py", "--check", "--output", edited)
    assert code != 0 and "differs from the map of the RTL" in output


def test_clock_tree(tmp_path):
    sdc = CASES / "clock_tree.sdc"
    tree = place(tmp_path, "clock_tree_gated.v", "clock_tree_case", tree_sdc=sdc)
    code, output = run(SCRIPTS / "report_clock_tree", tree, "--sdc", sdc, "--report", tmp_path / "tree.rpt")
    assert code == 0 and "registers: 12, insertion delay" in output and "DONE: 12 registers and 0 SRAMs" in output
    assert "clock gate branches: 1, their means" in output and "8 registers ungated" in output
    report = (tmp_path / "tree.rpt").read_text()
    assert re.search(r"^clock_gate +4 ", report, flags=re.M) and re.search(r"^\(ungated\) +8 ", report, flags=re.M)
    assert re.search(r"^held_q_reg\[3\]/CLK +out ", report, flags=re.M)

    code, output = run(SCRIPTS / "report_clock_tree", tree, "--sdc", sdc, "--corner", "nominal", "--report", tmp_path / "x.rpt")
    assert code != 0 and "FAIL: unknown corner nominal" in output

    untreed = place(tmp_path, "clock_tree_gated.v", "clock_tree_case")
    code, output = run(SCRIPTS / "report_clock_tree", untreed, "--sdc", sdc, "--report", tmp_path / "untreed.rpt")
    assert code != 0 and "FAIL: no clock tree: clk reaches its sinks through no buffer or inverter" in output


@pytest.mark.placed
def test_floorplan(tmp_path):
    floorplan = ROOT / "build/flow/floorplan.odb"
    assert floorplan.exists(), "the floorplan database is built by make ci-place"
    damaged = tmp_path / "damaged.odb"
    code, output = run("openroad", "-python", "-no_splash", ROOT / "tests/own_checks/damage_floorplan.py", floorplan, damaged)
    assert code == 0 and damaged.exists(), output[-2000:]
    code, output = run(SCRIPTS / "check_floorplan", damaged, damaged)
    assert code != 0
    assert "MISS macro u_output.u_d.u_macro: R90, pins off the vertical edges" in output
    assert "MISS keep-out routing: no obstruction on M3" in output
    assert "MISS pin sides: 1 ports wrong, such as dec_valid (not on the east)" in output


def pin_gds(path, moved=None):
    """A GDS of the pin pair as the GDS step writes pins: shape and label on each layer's pin and label types."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pin_pair")
    units = round(1 / layout.dbu)
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 20 * units, 10 * units))
    labelled = set()
    for name, layer, corners in (("clk", 40, (0, 5.004, 0.192, 5.028)), ("d[0]", 40, (0, 3.084, 0.192, 3.108)),
                                 ("q", 50, (9.984, 0, 10.008, 0.192)), ("VDD", 70, (4.0, 0, 4.544, 10)),
                                 ("VDD", 70, (14.0, 0, 14.544, 10))):
        box = db.Box(*(round(value * units) for value in corners))
        if name == moved:
            box = box.moved(round(0.048 * units), 0)
        top.shapes(layout.layer(layer, 251)).insert(box)
        if name not in labelled:
            top.shapes(layout.layer(layer, 2)).insert(db.Text(name, db.Trans(box.center())))
            labelled.add(name)
    layout.write(str(path))
    return path


def test_pins(tmp_path):
    lef, netlist = CASES / "pins_case.lef", CASES / "pins_case.v"
    code, output = run(SCRIPTS / "check_pins", lef, pin_gds(tmp_path / "moved.gds", moved="q"), netlist)
    assert code != 0 and "MISS q: no M5 pin shape at (9.984, 0.0) (10.008, 0.192) in the GDS" in output
    assert "MISS q: no label of that name over any of its shapes in the GDS" in output
    good = pin_gds(tmp_path / "good.gds")
    extra = tmp_path / "extra_port.v"
    extra.write_text(netlist.read_text().replace("(clk, d, q);", "(clk, d, q, scan_out);")
                     .replace("  output q;\n", "  output q;\n  output scan_out;\n"))
    code, output = run(SCRIPTS / "check_pins", lef, good, extra)
    assert code != 0 and "MISS scan_out: netlist port without a LEF pin" in output
    code, output = run(SCRIPTS / "check_pins", lef, good, netlist)
    assert code == 0 and "PASS: 4 pins, 5 shapes" in output


def test_port_views(tmp_path):
    view, slacks, sdc = CASES / "port_views_case.lib", CASES / "port_views_slacks.tsv", CASES / "port_views.sdc"
    shifted = tmp_path / "shifted.tsv"
    shifted.write_text(slacks.read_text().replace("d\tslow\tsetup\t569.00", "d\tslow\tsetup\t545.00"))
    code, output = run(SCRIPTS / "check_port_views", "--view", f"slow={view}", "--slacks", shifted, "--sdc", sdc)
    assert code != 0 and "MISS slow d setup: the view gives a slack of 570.0 ps, the database 545.0 ps (+25.0" in output
    unknown = tmp_path / "transition.sdc"
    unknown.write_text(sdc.read_text() + "set_input_transition 20 [get_ports d]\n")
    code, output = run(SCRIPTS / "check_port_views", "--view", f"slow={view}", "--slacks", slacks, "--sdc", unknown)
    assert code != 0 and "set_input_transition is a command whose effect on port timing this check does not model" in output
    code, output = run(SCRIPTS / "check_port_views", "--view", f"slow={view}", "--slacks", slacks, "--sdc", sdc)
    assert code == 0 and "PASS: 4 arcs at slow" in output


def test_scan_chain_list(tmp_path):
    listed = tmp_path / "chains.txt"
    broken = tmp_path / "broken.v"
    broken.write_text((CASES / "scan_chains_good.v").read_text().replace(".SI(a1_b)", ".SI(d)"))
    code, output = run("python3", SCRIPTS / "scan_chains.py", broken, "--chains", "2", "--output", listed)
    assert code != 0 and "FAIL: chain 0 stops after 2 flops" in output and not listed.exists()
    code, output = run("python3", SCRIPTS / "scan_chains.py", CASES / "scan_chains_good.v", "--chains", "2", "--output", listed)
    assert code == 0 and "DONE: 2 chains, 6 scan flops" in output
    text = listed.read_text()
    assert "chain 0 scan_in[0] scan_out[0] 3 flops 0 inverters inverting\n  a0\n  u_unit.g_lane[3].a1_reg\n  a2\n" in text
    assert "chain 1 scan_in[1] scan_out[1] 3 flops 1 inverters upright\n" in text
