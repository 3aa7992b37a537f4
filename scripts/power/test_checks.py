"""Tests of the power and clock-gating checks on small inputs written here, good and bad."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
OPENROAD = os.environ.get("OPENROAD", "openroad")


def run(arguments, **options):
    return subprocess.run(arguments, capture_output=True, text=True, **options)


# activity window

VCD = """$timescale 1 ns $end
$scope module tb $end
$var reg 1 ! clk $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 2 " bus [1:0] $end
$scope module u_cell $end
$var wire 1 # Y $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b00 "
x#
$end
#10
1!
#20
0!
b01 "
0#
#25
1#
0#
#30
1!
1#
#40
0!
b10 "
#50
1!
"""


def window_saif(tmp_path, from_ns, to_ns, extra=()):
    vcd = tmp_path / "run.vcd"
    vcd.write_text(VCD)
    saif = tmp_path / "run.saif"
    result = run([sys.executable, str(HERE / "vcd_window.py"), "--vcd", str(vcd), "--scope", "tb.dut",
                  "--from-ns", str(from_ns), "--to-ns", str(to_ns), "--out", str(saif), *extra])
    return result, saif


def net_entry(saif, instance, name):
    text = saif.read_text()
    block = text if instance is None else text[text.index(f"(INSTANCE {instance}"):]
    match = re.search(rf"\({re.escape(name)} \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", block)
    assert match, f"no entry for {name}"
    return tuple(int(value) for value in match.groups())


def test_window_times_and_toggles(tmp_path):
    result, saif = window_saif(tmp_path, 15, 45, ["--max-unknown", "1"])
    assert result.returncode == 0, result.stderr
    assert "(DURATION 30)" in saif.read_text()
    # clk: 0 from 20 to 30 and 40 to 45, 1 from 15 to 20 and 30 to 40; edges at 20, 30, 40
    assert net_entry(saif, "dut", "clk") == (15, 15, 0, 3)
    assert net_entry(saif, "dut", "bus\\[0\\]") == (10, 20, 0, 2)
    assert net_entry(saif, "dut", "bus\\[1\\]") == (25, 5, 0, 1)
    # Y: unknown to 20, and its pulse at 25 settles within the time step, so it counts no toggle
    assert net_entry(saif, "u_cell", "Y") == (10, 15, 5, 1)


def test_window_refuses_unknown_bits(tmp_path):
    result, _ = window_saif(tmp_path, 15, 45)
    assert result.returncode != 0
    assert "unknown" in result.stderr


def test_window_refuses_a_window_past_the_end(tmp_path):
    result, _ = window_saif(tmp_path, 15, 80, ["--max-unknown", "1"])
    assert result.returncode != 0
    assert "ends before the window" in result.stderr


def test_window_needs_its_figure_lines(tmp_path):
    vcd = tmp_path / "run.vcd"
    vcd.write_text(VCD)
    log = tmp_path / "run.log"
    log.write_text("FIGURE idle_from_ns 15.0\nBENCH PASS\n")
    result = run([sys.executable, str(HERE / "vcd_window.py"), "--vcd", str(vcd), "--scope", "tb.dut",
                  "--log", str(log), "--window", "idle", "--out", str(tmp_path / "run.saif")])
    assert result.returncode != 0
    assert "idle_to_ns" in result.stderr


# power summary

def power_report(total_mw, macro_mw, unannotated=0):
    sequential = (total_mw - macro_mw) * 1e-3
    return (f"parasitics: none, pin capacitance only\nsaif        1000\nunannotated {unannotated}\n"
            "Group                    Internal    Switching      Leakage        Total\n"
            f"Sequential           0.0 0.0 0.0 {sequential:e}  50.0%\n"
            "Combinational        0.0 0.0 0.0 0.0  0.0%\n"
            "Clock                0.0 0.0 0.0 0.0  0.0%\n"
            f"Macro                0.0 0.0 0.0 {macro_mw * 1e-3:e}  50.0%\n"
            "Pad                  0.0 0.0 0.0 0.0  0.0%\n"
            f"Total                0.0 0.0 0.0 {total_mw * 1e-3:e} 100.0%\n")


def write_runs(folder, standard_cell_mw, bench="BENCH PASS", unannotated=0):
    for run_name, power in standard_cell_mw.items():
        (folder / f"{run_name}.power.rpt").write_text(power_report(power + 2.0, 2.0, unannotated))
        (folder / f"{run_name}.log").write_text(
            f"FIGURE {run_name}_from_ns 100.0\nFIGURE {run_name}_to_ns 200.0\n{bench}\nsimulator exit 0\n")


def summary(folder):
    return run([sys.executable, str(HERE / "power_summary.py"), "--dir", str(folder), "--netlist", "test.v",
                "--out", str(folder / "summary.txt")])


def test_summary_passes_within_limits(tmp_path):
    write_runs(tmp_path, {"workload": 10.0, "idle": 1.4, "partial": 5.9})
    result = summary(tmp_path)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^idle .* 1\.400 .* 14\.0%", result.stdout, re.MULTILINE)
    assert result.stdout.rstrip().endswith("power PASS")


@pytest.mark.parametrize("powers, miss", [
    ({"workload": 10.0, "idle": 1.6, "partial": 5.0}, "idle: 16.0% of full load"),
    ({"workload": 10.0, "idle": 1.0, "partial": 6.1}, "partial: 61.0% of full load"),
])
def test_summary_fails_above_a_limit(tmp_path, powers, miss):
    write_runs(tmp_path, powers)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert miss in result.stdout


def test_summary_fails_on_a_failed_bench(tmp_path):
    write_runs(tmp_path, {"workload": 10.0, "idle": 1.0, "partial": 5.0}, bench="BENCH FAIL")
    assert summary(tmp_path).returncode == 1


def test_summary_fails_on_pins_without_activity(tmp_path):
    write_runs(tmp_path, {"workload": 10.0, "idle": 1.0, "partial": 5.0}, unannotated=3)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "3 pins have no activity" in result.stdout


def test_summary_fails_on_a_missing_row(tmp_path):
    write_runs(tmp_path, {"workload": 10.0, "idle": 1.0, "partial": 5.0})
    report = tmp_path / "partial.power.rpt"
    report.write_text(report.read_text().replace("Macro ", "Macros "))
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "no power row for Macro" in result.stdout


# clock gating

GATING_NETLIST = """module gating_case (clk, hclk, rst_n, scan_en, enable, d, q);
  input clk;
  input hclk;
  input rst_n;
  input scan_en;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;
  wire gated_hclk;
  wire buffered_clk;
  wire inverted_clk;
  wire logic_clk;
  sg13g2_slgcp_1 core_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_slgcp_1 fabric_gate (.CLK(hclk), .GATE(enable), .SCE(scan_en), .GCLK(gated_hclk));
  sg13g2_buf_1 clock_buffer (.A(gated_clk), .X(buffered_clk));
  sg13g2_inv_1 clock_inverter (.A(buffered_clk), .Y(inverted_clk));
  sg13g2_nand2_1 clock_logic (.A(clk), .B(enable), .Y(logic_clk));
@FLOPS@
endmodule
"""


def gating_netlist(clocks, spare_clocks=()):
    flops = []
    for index, clock in enumerate(clocks):
        flops.append(f"  sg13g2_dfrbpq_1 flop_{index} (.CLK({clock}), .D(d[{index}]), "
                     f".RESET_B(rst_n), .Q(q[{index}]));")
    if spare_clocks:
        # a spare island: its clock gate and scan flops, their inputs on a spare tie-low
        flops.append("  wire spare_low;\n  wire spare_gclk;\n  sg13g2_tielo spare_s00_tielo0 (.L_LO(spare_low));\n"
                     "  sg13g2_slgcp_1 spare_s00_cg0 (.CLK(clk), .GATE(spare_low), .SCE(scan_en), .GCLK(spare_gclk));")
    for index, clock in enumerate(spare_clocks):
        flops.append(f"  sg13g2_sdfrbpq_1 spare_s00_ff{index} (.CLK({clock}), .D(spare_low), .SCD(spare_low), "
                     f".SCE(scan_en), .RESET_B(rst_n), .Q());")
    return GATING_NETLIST.replace("@FLOPS@", "\n".join(flops))


def gating(tmp_path, clocks, spare_clocks=()):
    netlist = tmp_path / "gating_case.v"
    netlist.write_text(gating_netlist(clocks, spare_clocks))
    report = tmp_path / "gating.txt"
    environment = dict(os.environ)
    environment.update({
        "LEF_FILES": " ".join(str(KIT / path) for path in
                              ("sg13g2_stdcell/lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef")),
        "LIB_FILES": str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        "NETLIST": str(netlist),
        "DESIGN_TOP": "gating_case",
        "REPORT_FILE": str(report),
    })
    result = run([OPENROAD, "-threads", "1", "-no_init", "-exit", str(HERE / "clock_gating.tcl")], env=environment)
    return result, report.read_text() if report.exists() else ""


# nine of ten flops behind a gate, one of them through a buffer and one through an inverter too
GOOD_CLOCKS = ["gated_clk"] * 6 + ["buffered_clk", "inverted_clk", "gated_hclk", "clk"]


def test_gating_passes_at_the_limit(tmp_path):
    result, report = gating(tmp_path, GOOD_CLOCKS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "domain clk flops 9 gated 8 share 0.8889" in report
    assert "domain hclk flops 1 gated 1 share 1.0000" in report
    assert "share 0.9000" in report


def test_gating_fails_with_a_flop_moved_off_its_gate(tmp_path):
    result, report = gating(tmp_path, ["clk"] + GOOD_CLOCKS[1:])
    assert result.returncode == 1
    assert "share 0.8000" in report
    assert "ungated flop_0 (clk)" in report


def test_gating_fails_on_a_clock_from_logic(tmp_path):
    result, report = gating(tmp_path, ["logic_clk"] + GOOD_CLOCKS[1:])
    assert result.returncode == 1
    assert "unresolved 1" in report
    assert "clock_logic (sg13g2_nand2_1)" in report


def test_gating_reports_no_spares(tmp_path):
    result, report = gating(tmp_path, GOOD_CLOCKS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare flops 0" in report.splitlines()
    assert "without spares" not in report
    assert "clock gating PASS: 9 of 10 flops behind gates (90.0%, limit 90%), 0 unresolved" in result.stdout.splitlines()


def test_gating_gives_the_share_with_and_without_spares(tmp_path):
    result, report = gating(tmp_path, GOOD_CLOCKS, ["spare_gclk"] * 2)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = report.splitlines()
    for line in ("flops 12", "gated 11", "share 0.9167", "spare flops 2", "spare gated 2", "flops without spares 10",
                 "gated without spares 9", "share without spares 0.9000", "domain clk flops 11 gated 10 share 0.9091"):
        assert line in lines, report
    assert ("clock gating PASS: 11 of 12 flops behind gates (91.7%, limit 90%), 0 unresolved; "
            "without the 2 spare flops 9 of 10 (90.0%)") in result.stdout.splitlines()


def test_gating_fails_when_only_the_spares_lift_the_share(tmp_path):
    # eight of ten functional flops gated, ten gated spares: 18 of 20 with them, 8 of 10 without
    result, report = gating(tmp_path, ["clk"] + GOOD_CLOCKS[1:-1] + ["clk"], ["spare_gclk"] * 10)
    assert result.returncode == 1
    assert "share 0.9000" in report.splitlines()
    assert "share without spares 0.8000" in report.splitlines()
    assert result.stdout.splitlines()[-1].startswith("clock gating FAIL: 18 of 20 flops behind gates (90.0%")


def test_gating_counts_an_ungated_spare_flop(tmp_path):
    # the spare flop on the core clock past its island's gate: 9 of 11 with the spares
    result, report = gating(tmp_path, GOOD_CLOCKS, ["clk"])
    assert result.returncode == 1
    assert "share 0.8182" in report.splitlines()
    assert "share without spares 0.9000" in report.splitlines()
    assert "ungated spare_s00_ff0 (clk)" in report.splitlines()
