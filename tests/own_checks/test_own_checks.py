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


def place(tmp_path, netlist, top, route=False, tree_sdc=None):
    database = tmp_path / f"{Path(netlist).stem}{'_tree' if tree_sdc else ''}.odb"
    extra = {"CASE_ROUTE": "1"} if route else {}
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
    code, output = run(SCRIPTS / "check_fanout", place(tmp_path, "fanout_over.v", "fanout_pair"),
                       "--synth", synthesized, "--sdc", CASES / "fanout.sdc")
    assert code != 0 and "q_reg drives 30 loads" in output
    code, output = run(SCRIPTS / "check_fanout", place(tmp_path, "fanout_cloned.v", "fanout_pair"),
                       "--synth", synthesized, "--sdc", CASES / "fanout.sdc")
    assert code == 0 and "q_reg_clone1" in output and "PASS" in output and ", 1 clones" in output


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
