"""The timing summary of release 2.2 against release 2.1: it passes on met timing and fails on a miss."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("timing_summary.py")
RELEASE = """setup slow  worst    0.356 ns  total     0.000 ns  failing ends 0
hold  slow  worst    0.290 ns  total     0.000 ns  failing ends 0
setup fast  worst    2.058 ns  total     0.000 ns  failing ends 0
hold  fast  worst    0.084 ns  total     0.000 ns  failing ends 0
"""


def write_reports(folder, hold_slack):
    for stage in ("eco2", "base"):
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                slack = hold_slack if stage == "eco2" and mode == "func" and corner == "fast" else 0.084
                failing = 1 if slack < 0 else 0
                total = min(slack, 0.0)
                (folder / f"{stage}_{mode}_{corner}_timing.rpt").write_text(
                    f"{mode:<5} setup {corner:<5} worst    0.356 ns  total     0.000 ns  failing ends 0\n"
                    f"{mode:<5} hold  {corner:<5} worst {slack:8.3f} ns  total {total:9.3f} ns  failing ends {failing}\n")
                (folder / f"{stage}_{mode}_slacks_{corner}.tsv").write_text(
                    f"max\t0.356000\tu_a/D\nmin\t{slack:.6f}\tu_b/D\n")
    (folder / "eco_timing.rpt").write_text(RELEASE)


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--reports", str(folder), "--release",
                           str(folder / "eco_timing.rpt"), "--out", str(folder / "eco2_timing.rpt")],
                          capture_output=True, text=True)


def test_met_timing_passes(tmp_path):
    write_reports(tmp_path, 0.084)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func\tfast\thold\t+0.084\t+0.084\t+0.084\t0" in result.stdout


def test_hold_miss_fails(tmp_path):
    write_reports(tmp_path, -0.012)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "miss: func hold fast: 1 ends fail, worst -0.012 ns" in result.stdout
    assert "min u_b/D: +0.084 -> -0.012 ns (-96.0 ps)" in result.stdout


def test_missing_report_fails(tmp_path):
    write_reports(tmp_path, 0.084)
    (tmp_path / "base_shift_fast_timing.rpt").unlink()
    result = run(tmp_path)
    assert result.returncode == 1 and "No such file" in result.stderr
