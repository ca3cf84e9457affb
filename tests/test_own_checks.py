import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
INPUTS = Path(__file__).resolve().parent / "own_checks"
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]


def run(arguments, environment=None, timeout=20):
    try:
        return subprocess.run([sys.executable] + arguments, cwd=ROOT, env=environment, capture_output=True,
                              text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{arguments[0]} did not finish within {timeout} s")


# clock insertion, with a stand-in timer that hands back a table of arrivals
def clock_insertion(tmp_path, table):
    timer = f"{sys.executable} {INPUTS / 'fake_timer.py'} {table}"
    return run(["signoff/clock_insertion.py", "--timer", timer, "--libs", "slow.lib",
                "--out", str(tmp_path / "clock_insertion.tsv")])


def test_clock_insertion_met(tmp_path):
    result = clock_insertion(tmp_path, INPUTS / "arrivals_met.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core_clk: 3 flops (2 in tiles), insertion 440.0 to 500.0 ps (cap 595), skew 60.0 ps" in result.stdout
    assert "clock insertion met" in result.stdout


@pytest.mark.parametrize("table, message", [
    ("arrivals_late.tsv", "clock insertion missed: core_clk insertion 614.0 ps"),
    ("arrivals_skew.tsv", "clock insertion missed: core_clk skew 110.0 ps"),
    ("arrivals_no_core.tsv", "no flop of core_clk was timed"),
])
def test_clock_insertion_missed(tmp_path, table, message):
    result = clock_insertion(tmp_path, INPUTS / table)
    assert result.returncode != 0
    assert message in result.stderr


def test_clock_insertion_timer_failed(tmp_path):
    result = clock_insertion(tmp_path, "fail")
    assert result.returncode != 0
    assert "the timer failed (1)" in result.stderr
    assert "flat design could not be linked" in result.stderr


def test_clock_insertion_stale_table(tmp_path):
    assert clock_insertion(tmp_path, INPUTS / "arrivals_met.tsv").returncode == 0
    result = clock_insertion(tmp_path, "silent")
    assert result.returncode != 0
    assert "the timer failed (0)" in result.stderr


# vt mix on small placed designs
def test_vt_mix_at_limit():
    result = run(["signoff/vt_mix.py", str(INPUTS / "vt_mixed.def")])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 cells, RVT 2, LVT 1, SLVT 1 (25.0%, limit 25%)" in result.stdout


def test_vt_mix_over_limit():
    result = run(["signoff/vt_mix.py", str(INPUTS / "vt_mixed.def"), str(INPUTS / "vt_slvt.def")])
    assert result.returncode != 0
    assert "SLVT share over the limit:" in result.stderr
    assert "vt_slvt.def 50.0%" in result.stderr
    assert "vt_mixed.def" not in result.stderr


def test_vt_mix_no_cells():
    result = run(["signoff/vt_mix.py", str(INPUTS / "vt_empty.def")])
    assert result.returncode != 0
    assert "places no standard cell" in result.stderr


# floorplan and scan targets of a two-flop tile, against a kit of three cells
def check_floorplan(tmp_path, settings=None, definition=None):
    kit = tmp_path / "kit" / "platforms" / "asap7" / "lef"
    kit.mkdir(parents=True)
    shutil.copy(INPUTS / "cells.lef", kit / KIT_LEFS[0])
    (kit / KIT_LEFS[1]).write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    settings_file = tmp_path / "tile.tcl"
    settings_file.write_text(settings(INPUTS.joinpath("tile.tcl").read_text()) if settings
                             else INPUTS.joinpath("tile.tcl").read_text())
    def_file = tmp_path / "tile.def"
    def_file.write_text(definition(INPUTS.joinpath("tile.def").read_text()) if definition
                        else INPUTS.joinpath("tile.def").read_text())
    environment = dict(os.environ, FLOW_HOME=str(tmp_path / "kit"))
    return run(["flow/check_floorplan.py", "--level", "tile", "--settings", str(settings_file),
                "--limits", str(INPUTS / "tile.limits.toml"), "--netlist", str(INPUTS / "tile.v"),
                "--def", str(def_file)], environment)


def test_floorplan_met(tmp_path):
    result = check_floorplan(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "utilization of the core: 50.0% synthesized, 50.0% placed there" in result.stdout
    assert "chain 0: 2 flops" in result.stdout
    assert "floorplan and scan targets met" in result.stdout


def pin_on_south_edge(text):
    return text.replace("+ PLACED ( 3036 5400 ) N", "+ PLACED ( 3036 0 ) S")


def chain_broken(text):
    return text.replace("( PIN scan_in[0] ) ( first SI )", "( PIN scan_in[0] )")


# the first flop takes its scan input from the second, so the chain runs in a circle
def chain_looped(text):
    return chain_broken(text).replace("( second QN ) ( out_buffer A )", "( second QN ) ( out_buffer A ) ( first SI )")


def utilization_off_target(text):
    return text.replace("set CORE_UTILIZATION 50", "set CORE_UTILIZATION 60")


def routing_above_limit(text):
    return text.replace("set MAX_ROUTING_LAYER M5", "set MAX_ROUTING_LAYER M6")


@pytest.mark.parametrize("settings, definition, message", [
    (None, pin_on_south_edge, "FAULT pin scan_out[0] lies on the south edge, not north"),
    (None, pin_on_south_edge, "FAULT tile pins lie on ['north', 'south'], not on the north edge alone"),
    (None, chain_broken, "FAULT chain 0 breaks at first/SI"),
    (None, chain_looped, "FAULT second sits on two chains"),
    (utilization_off_target, None, "FAULT starting utilization of the core 50.0%, the target is 60%"),
    (routing_above_limit, None, "FAULT routing stops at M6, the limit is M5"),
])
def test_floorplan_fault(tmp_path, settings, definition, message):
    result = check_floorplan(tmp_path, settings, definition)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert "faults against the floorplan and scan targets" in result.stdout
