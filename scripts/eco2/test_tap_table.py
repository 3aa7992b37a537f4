"""The patch's tap table: it lists each net with its change and fails on a missing or unparsed table."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("tap_table.py")


def write_tables(folder, base_rows=None):
    rows = {
        "base": ["net1354\t8\t0.412\t0.120", "_25240_\t1\t-\t-"],
        "eco2": ["net1354\t8\t0.398\t0.125", "_25240_\t2\t-\t-"],
    }
    if base_rows is not None:
        rows["base"] = base_rows
    for stage, lines in rows.items():
        for corner in ("slow", "fast"):
            (folder / f"{stage}_func_{corner}_taps.tsv").write_text("\n".join(lines) + "\n")


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--reports", str(folder), "--out", str(folder / "taps.rpt")],
                          capture_output=True, text=True)


def test_table_gives_pins_and_change(tmp_path):
    write_tables(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "taps.rpt").read_text().splitlines()
    assert lines[2] == "net1354\t8\t8\t0.412\t0.398\t-14\t0.120\t0.125\t+5\t0.120\t0.125\t+5"
    assert lines[3] == "_25240_\t1\t2\t-\t-\t-\t-\t-\t-\t-\t-\t-"


def test_net_missing_in_release_2_1_fails(tmp_path):
    write_tables(tmp_path, ["net1354\t8\t0.412\t0.120", "_25240_\t-\t-\t-"])
    result = run(tmp_path)
    assert result.returncode == 1 and "nets not in release 2.1: _25240_" in result.stderr


def test_unparsed_line_fails(tmp_path):
    write_tables(tmp_path, ["net1354\t8\t0.412", "_25240_\t1\t-\t-"])
    result = run(tmp_path)
    assert result.returncode == 1 and "not net, pins, setup and hold" in result.stderr


def test_missing_table_fails(tmp_path):
    write_tables(tmp_path)
    (tmp_path / "eco2_func_fast_taps.tsv").unlink()
    result = run(tmp_path)
    assert result.returncode == 1 and "No such file" in result.stderr
