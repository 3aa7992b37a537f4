"""Tests of the setup reserve check on small sign-off timing folders."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("setup_reserve.py")


def table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["sdc\tcreate_clock\t-name\tclk\t-period\t7.5\tports:clk"]
    for side, check, slack, end in rows:
        lines.append(f"slack\t{side}\t{check}\t0\t{slack}\t{end}\tstart/Q")
    path.write_text("\n".join(lines) + "\n")


def run(folder, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--timing", str(folder), "--reserve", "0.3", *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def layout(tmp_path, func_slack=0.417, hold_slack=0.01):
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            table(tmp_path / mode / corner / "sta.tsv",
                  [("max", "setup", func_slack if mode == "func" else 20.0, "a/D"),
                   ("max", "recovery", 3.0, "b/RESET_B"), ("min", "hold", hold_slack, "c/D")])
    return tmp_path


def test_passes_with_the_reserve(tmp_path):
    code, output = run(layout(tmp_path))
    assert code == 0, output
    assert output.rstrip().endswith("setup reserve: PASS")
    assert "func slow_1p08V_125C: 2 ends, worst +0.417 ns (setup, a/D)" in output


def test_hold_rows_are_not_setup(tmp_path):
    code, output = run(layout(tmp_path, hold_slack=-1.0))
    assert code == 0, output


def test_fails_under_the_reserve(tmp_path):
    code, output = run(layout(tmp_path, func_slack=0.299))
    assert code == 1, output
    assert "FAIL (2 ends under the reserve)" in output
    assert "+0.299 ns  setup  a/D" in output


def test_fails_without_a_mode(tmp_path):
    layout(tmp_path)
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (tmp_path / "shift" / corner / "sta.tsv").unlink()
    code, output = run(tmp_path)
    assert code == 1, output
    assert "no timing of mode shift" in output


def test_fails_on_an_unparsed_row(tmp_path):
    layout(tmp_path)
    path = tmp_path / "func" / "slow_1p08V_125C" / "sta.tsv"
    path.write_text(path.read_text() + "slack\tmax\tsetup\t0\tfast\tx/D\ty/Q\n")
    code, output = run(tmp_path)
    assert code == 1, output
    assert "unparsed slack 'fast'" in output


def test_fails_on_an_empty_folder(tmp_path):
    code, output = run(tmp_path)
    assert code == 1, output
    assert "no timing of mode func, shift" in output


def test_classes_give_what_is_left(tmp_path):
    layout(tmp_path, func_slack=0.417)
    table(tmp_path / "func" / "slow_1p08V_125C" / "sta.tsv",
          [("max", "setup", 0.36, "u_ahb.read_data[9]$_DFF_P_/D"), ("max", "setup", 0.41, "u_ahb.read_data[3]$_DFF_P_/D"),
           ("max", "setup", 0.5, "u_x.value[2]$_DFF_PP0_/D")])
    code, output = run(tmp_path, "--classes", "2")
    assert code == 0
    assert "    class +0.360 ns  left of the reserve +0.060 ns      2 ends  u_ahb.read_data[]/D" in output
    assert "    class +0.500 ns  left of the reserve +0.200 ns      1 ends  u_x.value[]/D" in output
