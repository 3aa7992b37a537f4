"""The floorplan check passes on the flow's stitched placement and fails on edited copies of it."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "pnr" / "results"
PLACED = RESULTS / "5_scan_stitch.def"
NETLIST = RESULTS / "2_scan_swap.def"
LEFS = os.environ.get("LAYOUT_LEFS", "").split()


@pytest.fixture(scope="module")
def placed_text():
    if not PLACED.exists() or not NETLIST.exists():
        pytest.fail(f"{PLACED} is missing: run 'make ci-flow' first")
    if not LEFS:
        pytest.fail("LAYOUT_LEFS names no LEF: run the tests by 'make test-scripts'")
    return PLACED.read_text()


def run_check(layout):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(layout),
               "--netlist-def", str(NETLIST), "--config", str(ROOT / "flow" / "config.mk"),
               "--lef", *LEFS]
    return subprocess.run(command, capture_output=True, text=True)


def checked(tmp_path, text):
    layout = tmp_path / "edited.def"
    layout.write_text(text)
    return run_check(layout)


def pin_statement(text, name):
    pattern = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?;\n", re.S | re.M)
    match = pattern.search(text)
    assert match, f"pin {name} not found in the DEF"
    return match


def test_good_placement_passes(placed_text):
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan check: pass" in result.stdout


def test_macro_turned_r90_fails(tmp_path, placed_text):
    pattern = re.compile(r"^(    - \S*u_dmem\S*bank\S*0\S* RM_IHPSG13_1P_512x32_c2_bm_bist \+ FIXED \( \d+ \d+ \)) FS ;",
                         re.M)
    assert pattern.search(placed_text), "data bank 0 not found in the DEF"
    result = checked(tmp_path, pattern.sub(r"\1 E ;", placed_text, count=1))
    assert result.returncode == 1
    assert "is turned E" in result.stdout


def test_two_pins_swapped_fails(tmp_path, placed_text):
    first = pin_statement(placed_text, "pkt_valid")
    second = pin_statement(placed_text, "hsel")
    place = re.compile(r"\+ FIXED \( (\d+) (\d+) \) N")
    first_place = place.search(first.group(0)).group(0)
    second_place = place.search(second.group(0)).group(0)
    text = placed_text.replace(first.group(0), first.group(0).replace(first_place, second_place))
    text = text.replace(second.group(0), second.group(0).replace(second_place, first_place))
    result = checked(tmp_path, text)
    assert result.returncode == 1
    assert "pins out of order" in result.stdout


def test_pin_on_west_edge_fails(tmp_path, placed_text):
    statement = pin_statement(placed_text, "m_axis_tvalid").group(0)
    moved = re.sub(r"\+ FIXED \( \d+ \d+ \) N", "+ FIXED ( 360 450000 ) E", statement)
    result = checked(tmp_path, placed_text.replace(statement, moved))
    assert result.returncode == 1
    assert "m_axis_tvalid is not on the north edge" in result.stdout
