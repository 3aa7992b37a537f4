"""The power-by-group report: it sorts instances into groups and fails on a table it can't read."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_groups.py")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def run(before, after):
    return subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after)],
                          capture_output=True, text=True)


def test_groups_and_change(tmp_path):
    before = tmp_path / "before.tsv"
    after = tmp_path / "after.tsv"
    before.write_text(HEADER + "clkbuf_leaf_1_clk\tsg13g2_buf_8\t1e-3\t1e-3\t0\t2e-3\n")
    after.write_text(HEADER + "clkbuf_leaf_1_clk\tsg13g2_buf_8\t1e-3\t1e-3\t0\t2e-3\n"
                     "clkbuf_leaf_2_clk\tsg13g2_buf_8\t4e-4\t1e-4\t0\t5e-4\n"
                     "spare_s01_cg0\tsg13g2_slgcp_1\t2e-6\t0\t1e-9\t2e-6\n"
                     "spare_s01_tielow0\tsg13g2_tielo\t0\t0\t1e-9\t1e-9\n")
    result = run(before, after)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "clock tree\t1\t2\t2.000\t2.500\t+0.500\t1.400\t1.100\t0.0000" in lines
    assert "spare clock gates\t0\t1\t0.000\t0.002\t+0.002\t0.002\t0.000\t0.0000" in lines
    assert lines[-1] == "total\t\t\t2.000\t2.502\t+0.502"


def test_unparsed_row_fails(tmp_path):
    before = tmp_path / "before.tsv"
    before.write_text(HEADER + "u_a\tsg13g2_inv_1\tnan-ish\t0\t0\t0\n")
    result = run(before, before)
    assert result.returncode == 1 and "not a number" in result.stderr


def test_wrong_header_fails(tmp_path):
    before = tmp_path / "before.tsv"
    before.write_text("instance\tcell\ttotal_w\nu_a\tsg13g2_inv_1\t0\n")
    result = run(before, before)
    assert result.returncode == 1 and "header" in result.stderr
