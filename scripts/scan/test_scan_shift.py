"""Tests of the scan chain trace and the shift judge on small netlists written here, good and bad."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "scan_shift.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [str(KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")]
DOMAINS = ["--domain", "clk:0-1", "--domain", "hclk:2"]

# Chain 0 runs through a gated flop and an output buffer, chain 1 through an inverter pair
# and an assign, chain 2 holds the one fabric flop.
NETLIST = r"""module chip (clk, hclk, scan_en, scan_in, scan_out);
 input clk;
 input hclk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire gclk;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire n0;
 wire n1;
 wire low;

 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(q0), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
 sg13g2_sdfrbpq_1 \a[0]$_DFF_PP0_  (.Q(q0), .CLK(clk), .RESET_B(1'b1), .D(q1), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b[0]$_DFF_PP0_  (.Q(q1), .CLK(gclk), .RESET_B(1'b1), .D(q0), .SCD(q0), .SCE(scan_en));
 sg13g2_buf_1 output0 (.A(q1), .X(scan_out[0]));
 sg13g2_inv_1 inverter0 (.A(scan_in[1]), .Y(n0));
 sg13g2_inv_2 inverter1 (.A(n0), .Y(n1));
 sg13g2_sdfrbpq_1 c (.Q(q2), .CLK(clk), .RESET_B(1'b1), .D(low), .SCD(n1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 d (.Q(q3), .CLK(gclk), .RESET_B(1'b1), .D(q2), .SCD(q2), .SCE(scan_en));
 assign scan_out[1] = q3;
 sg13g2_sdfrbpq_1 e (.Q(q4), .CLK(hclk), .RESET_B(1'b1), .D(q4), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(q4), .X(scan_out[2]));
 sg13g2_tielo tie (.L_LO(low));
endmodule
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def expect(tmp_path, text, domains=DOMAINS):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    result = run("expect", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", *domains,
                 "--out", str(tmp_path))
    assert result.returncode == 0, result.stderr
    return json.loads((tmp_path / "expected.json").read_text())


def shift_log(lengths, exit_status=0, verdict="SCAN SHIFT PASS"):
    lines = ["SCAN shift of 21 cycles: 6 of flush, 15 of pattern, latencies searched up to 5"]
    lines += [f"SCAN chain {index} length {length}, {21 - length} bits compared, {15 - length} of them pseudo-random"
              for index, length in enumerate(lengths)]
    return "\n".join(lines + [verdict, f"simulator exit {exit_status}"]) + "\n"


def judge(tmp_path, log):
    (tmp_path / "shift.log").write_text(log)
    return run("judge", "--dir", str(tmp_path))


# trace

def test_trace_follows_buffers_inverters_gates_and_assigns(tmp_path):
    expected = expect(tmp_path, NETLIST)
    assert expected["faults"] == []
    assert [chain["traced"] for chain in expected["chains"]] == [2, 2, 1]
    assert expected["domain_flops"] == {"clk": 4, "hclk": 1}
    assert expected["chains"][0]["first"] == "\\a[0]$_DFF_PP0_"
    assert (tmp_path / "plusargs.f").read_text().split() == ["+max_length=5", "+seed=1"]


def test_trace_fails_on_a_scan_input_from_a_tie_cell(tmp_path):
    expected = expect(tmp_path, NETLIST.replace(".SCD(q2)", ".SCD(low)"))
    assert "chain 1: SCD of d is driven by the tie cell sg13g2_tielo tie" in expected["faults"]
    assert "scan flops on no chain: 1, c among them" in expected["faults"]


def test_trace_fails_on_one_inverter(tmp_path):
    expected = expect(tmp_path, NETLIST.replace(".SCD(n1)", ".SCD(n0)"))
    assert "chain 1: inverts the shifted data" in expected["faults"]


def test_trace_fails_on_a_flop_of_the_other_domain(tmp_path):
    expected = expect(tmp_path, NETLIST.replace(".CLK(hclk)", ".CLK(gclk)"))
    assert any(fault.startswith("chain 2: flops not clocked from hclk: 1") for fault in expected["faults"])


def test_trace_fails_on_a_flop_without_scan(tmp_path):
    text = NETLIST.replace(" sg13g2_tielo", " sg13g2_dfrbpq_1 f (.Q(), .CLK(clk), .RESET_B(1'b1), .D(q0));\n sg13g2_tielo")
    expected = expect(tmp_path, text)
    assert "flops without scan: 1, f among them" in expected["faults"]


def test_doctored_swap_leaves_a_flop_off_its_chain(tmp_path):
    netlist = tmp_path / "good.v"
    netlist.write_text(NETLIST)
    result = run("doctor", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", "--fault", "swap",
                 "--chain", "0", "--position", "0", "--out", str(tmp_path / "swap.v"))
    assert result.returncode == 0, result.stderr
    expected = expect(tmp_path, (tmp_path / "swap.v").read_text())
    assert [chain["traced"] for chain in expected["chains"]] == [1, 2, 1]
    assert "scan flops on no chain: 1, \\a[0]$_DFF_PP0_ among them" in expected["faults"]


def test_unreadable_netlist_is_an_error(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(NETLIST.replace("sg13g2_buf_1 output0", "sg13g2_nosuchcell output0"))
    result = run("expect", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", *DOMAINS,
                 "--out", str(tmp_path))
    assert result.returncode == 2
    assert "no model of cell sg13g2_nosuchcell" in result.stderr


# judge

def test_judge_passes_lengths_that_match(tmp_path):
    expect(tmp_path, NETLIST)
    result = judge(tmp_path, shift_log([2, 2, 1]))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].endswith(": PASS")


@pytest.mark.parametrize("log, fault", [
    (shift_log([2, 1, 1]), "chain 1: 1 flops measured, 2 traced in the netlist"),
    (shift_log([2, 2]), "chain 2: no length measured"),
    (shift_log([2, 2, 1], exit_status=1), "simulation: simulator exit 1"),
    (shift_log([2, 2, 1]).replace("simulator exit 0\n", ""), "simulation: no exit status in the log"),
    (shift_log([2, 2, 1], verdict="SCAN SHIFT FAIL: 1 faults"), "simulation: verdict ['SCAN SHIFT FAIL: 1 faults']"),
    (shift_log([2, 2, 1]) + "SCAN chain 1 length twelve\n", "simulation: unread line 'SCAN chain 1 length twelve'"),
    (shift_log([2, 2, 1]).replace("up to 5", "up to 4"), "simulation: latencies searched up to 4, not 5"),
    (shift_log([2, 2, 1]).replace("13 of them", "3 of them", 1),
     "simulation: chain 0 compared 3 pseudo-random bits, fewer than two lengths"),
    (shift_log([2, 2, 1]).replace("SCAN chain 2 length 1, 20 bits compared, 14 of them pseudo-random\n",
                                  "SCAN chain 2 scan_out unknown in 4 cycles after the flush\n"),
     "simulation: chain 2 scan_out unknown in 4 cycles after the flush"),
])
def test_judge_fails_on_a_bad_log(tmp_path, log, fault):
    expect(tmp_path, NETLIST)
    result = judge(tmp_path, log)
    assert result.returncode == 1
    assert f"fault: {fault}" in result.stdout.splitlines()


def test_judge_fails_on_unbalanced_chains(tmp_path):
    # chain 0 takes flop c, so the two core chains hold three flops and one
    text = NETLIST.replace(".SCD(n1)", ".SCD(q1)").replace(".A(q1), .X(scan_out[0])", ".A(q2), .X(scan_out[0])")
    text = text.replace(".SCD(q2), .SCE", ".SCD(n1), .SCE")
    expected = expect(tmp_path, text)
    assert expected["faults"] == []
    result = judge(tmp_path, shift_log([3, 1, 1]))
    assert result.returncode == 1
    assert "fault: clk chains differ by 2 flops, more than one" in result.stdout.splitlines()


# spare flops: an island of two spare flops behind their own clock gate, their inputs on a spare tie-low

SPARE_ISLAND = """ wire spare_gclk;
 wire spare_low;
 sg13g2_tielo spare_s00_tielo0 (.L_LO(spare_low));
 sg13g2_slgcp_1 spare_s00_cg0 (.GATE(spare_low), .SCE(scan_en), .CLK(clk), .GCLK(spare_gclk));
 sg13g2_sdfrbpq_1 spare_s00_ff0 (.Q(), .CLK(spare_gclk), .RESET_B(1'b1), .D(spare_low), .SCD(spare_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_s00_ff1 (.Q(), .CLK(spare_gclk), .RESET_B(1'b1), .D(spare_low), .SCD(spare_low), .SCE(scan_en));
endmodule
"""
SPARE_NETLIST = NETLIST.replace("endmodule\n", SPARE_ISLAND)


def test_trace_and_judge_report_no_spares(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(NETLIST)
    result = run("expect", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", *DOMAINS,
                 "--out", str(tmp_path))
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ["traced 3 chains over 5 scan flops (clk 4, hclk 1), 0 structural faults",
                                          "spare flops on no chain: 0"]
    lines = judge(tmp_path, shift_log([2, 2, 1])).stdout.splitlines()
    assert "spare flops on no chain: 0" in lines
    assert lines[-1].endswith(": PASS")


def test_spare_flops_off_the_chains_pass(tmp_path):
    expected = expect(tmp_path, SPARE_NETLIST)
    assert expected["faults"] == []
    assert expected["domain_flops"] == {"clk": 4, "hclk": 1}
    assert expected["spare_flops_off_chain"] == 2
    # the latency search still reaches over every scan flop, the spares included
    result = judge(tmp_path, shift_log([2, 2, 1]).replace("up to 5", "up to 7"))
    assert result.returncode == 0, result.stdout
    assert "spare flops on no chain: 2" in result.stdout.splitlines()


def test_spare_flop_on_a_chain_fails(tmp_path):
    # spare_s00_ff1 spliced into chain 2 in front of the fabric flop e
    text = SPARE_NETLIST.replace(".SCD(scan_in[2])", ".SCD(spare_q)")
    text = text.replace(" sg13g2_sdfrbpq_1 spare_s00_ff1 (.Q(), .CLK(spare_gclk), .RESET_B(1'b1), .D(spare_low), "
                        ".SCD(spare_low)",
                        " wire spare_q;\n sg13g2_sdfrbpq_1 spare_s00_ff1 (.Q(spare_q), .CLK(spare_gclk), .RESET_B(1'b1), "
                        ".D(spare_low), .SCD(scan_in[2])")
    expected = expect(tmp_path, text)
    assert "chain 2: spare flops on the chain: 1, spare_s00_ff1 among them" in expected["faults"]
    assert expected["spare_flops_off_chain"] == 1
    result = judge(tmp_path, shift_log([2, 2, 2]).replace("up to 5", "up to 7"))
    assert result.returncode == 1
    assert "fault: netlist: chain 2: spare flops on the chain: 1, spare_s00_ff1 among them" in result.stdout.splitlines()


def test_judge_refuses_a_trace_without_the_spare_count(tmp_path):
    expect(tmp_path, NETLIST)
    expected = json.loads((tmp_path / "expected.json").read_text())
    del expected["spare_flops_off_chain"]
    (tmp_path / "expected.json").write_text(json.dumps(expected))
    result = judge(tmp_path, shift_log([2, 2, 1]))
    assert result.returncode == 2
    assert "spare_flops_off_chain" in result.stderr


# spare flops spliced by a metal change, listed by its patch file

def doctored_splice(tmp_path, spare="spare_s00_ff1", chain="1", position="0", text=SPARE_NETLIST, net="splice_q"):
    netlist = tmp_path / f"before_{spare}.v"
    netlist.write_text(text)
    out = tmp_path / f"after_{spare}.v"
    result = run("doctor", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", "--fault", "splice",
                 "--spare", spare, "--chain", chain, "--position", position, "--net", net, "--out", str(out))
    assert result.returncode == 0, result.stderr
    return out.read_text()


def expect_spliced(tmp_path, text, listing):
    (tmp_path / "patch.txt").write_text(listing)
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    return run("expect", "--netlist", str(netlist), "--models", *MODELS, "--top", "chip", *DOMAINS,
               "--out", str(tmp_path), "--spliced", str(tmp_path / "patch.txt"))


PATCH = """# metal change
pin spare_s00_ff1 SCD q2
pin d SCD splice_q
pin spare_s00_ff1 Q splice_q
splice spare_s00_ff1 1
"""


def test_spliced_spare_on_its_chain_passes(tmp_path):
    text = doctored_splice(tmp_path)
    result = expect_spliced(tmp_path, text, PATCH)
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == [
        "traced 3 chains over 6 scan flops (clk 5, hclk 1), 0 structural faults",
        "spliced spare flops on their chains: 1 of 1 listed, spare_s00_ff1 on 1",
        "spare flops on no chain: 1"]
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert [chain["traced"] for chain in expected["chains"]] == [2, 3, 1]
    result = judge(tmp_path, shift_log([2, 3, 1]).replace("up to 5", "up to 7"))
    assert result.returncode == 0, result.stdout
    assert "spliced spare flops on their chains: 1 of 1 listed, spare_s00_ff1 on 1" in result.stdout.splitlines()


def test_spliced_spare_without_the_list_fails(tmp_path):
    expected = expect(tmp_path, doctored_splice(tmp_path))
    assert "chain 1: spare flops on the chain: 1, spare_s00_ff1 among them" in expected["faults"]


def test_plain_list_is_read(tmp_path):
    result = expect_spliced(tmp_path, doctored_splice(tmp_path), "spare_s00_ff1 1\n")
    assert result.returncode == 0, result.stderr
    assert json.loads((tmp_path / "expected.json").read_text())["faults"] == []


def test_unlisted_spare_on_a_chain_still_fails(tmp_path):
    text = doctored_splice(tmp_path)
    text = doctored_splice(tmp_path, spare="spare_s00_ff0", chain="0", net="other_q", text=text)
    result = expect_spliced(tmp_path, text, PATCH)
    assert result.returncode == 0, result.stderr
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert expected["faults"] == ["chain 0: spare flops on the chain: 1, spare_s00_ff0 among them"]


def test_listed_spare_not_on_its_chain_fails(tmp_path):
    result = expect_spliced(tmp_path, SPARE_NETLIST, PATCH)
    assert result.returncode == 0, result.stderr
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert expected["faults"] == ["spliced spare_s00_ff1: not on chain 1, nor on any other"]
    assert "spliced spare flops on their chains: 0 of 1 listed" in result.stdout.splitlines()
    # the listed spare counts in its domain, so the shift of the unchanged chains misses it as well
    lines = judge(tmp_path, shift_log([2, 2, 1]).replace("up to 5", "up to 7")).stdout.splitlines()
    assert "fault: clk chains hold 4 flops, the netlist has 5 clocked from clk" in lines
    assert lines[-1].endswith("FAIL, 2 faults")


def test_spare_on_another_chain_than_listed_fails(tmp_path):
    result = expect_spliced(tmp_path, doctored_splice(tmp_path), PATCH.replace("spare_s00_ff1 1", "spare_s00_ff1 0"))
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert expected["faults"] == ["chain 1: spliced spare spare_s00_ff1 is listed for chain 0"]


def test_spliced_spare_at_a_chain_end_fails(tmp_path):
    text = SPARE_NETLIST.replace("assign scan_out[1] = q3;", "assign scan_out[1] = spare_q;")
    text = text.replace(" sg13g2_sdfrbpq_1 spare_s00_ff1 (.Q(), .CLK(spare_gclk), .RESET_B(1'b1), .D(spare_low), "
                        ".SCD(spare_low)",
                        " wire spare_q;\n sg13g2_sdfrbpq_1 spare_s00_ff1 (.Q(spare_q), .CLK(spare_gclk), .RESET_B(1'b1), "
                        ".D(spare_low), .SCD(q3)")
    expect_spliced(tmp_path, text, "splice spare_s00_ff1 1\n")
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert expected["faults"] == ["chain 1: spliced spare spare_s00_ff1 does not sit between two flops of the chain"]


def test_two_spares_on_one_chain_unbalance_it(tmp_path):
    text = doctored_splice(tmp_path)
    text = doctored_splice(tmp_path, spare="spare_s00_ff0", chain="1", position="1", net="other_q", text=text)
    result = expect_spliced(tmp_path, text, "splice spare_s00_ff1 1\nsplice spare_s00_ff0 1\n")
    expected = json.loads((tmp_path / "expected.json").read_text())
    assert [chain["traced"] for chain in expected["chains"]] == [2, 4, 1]
    assert expected["faults"] == [
        "chain 1: spliced spare spare_s00_ff1 does not sit between two flops of the chain",
        "chain 1: spliced spare spare_s00_ff0 does not sit between two flops of the chain"]
    lines = judge(tmp_path, shift_log([2, 4, 1]).replace("up to 5", "up to 7")).stdout.splitlines()
    assert "fault: clk chains differ by 2 flops, more than one" in lines


@pytest.mark.parametrize("listing, fault", [
    ("splice c 1\n", "spliced c: not a spare flop"),
    ("splice spare_s09_ff0 1\n", "spliced spare_s09_ff0: no scan flop of that name"),
    ("splice spare_s00_ff1 5\n", "spliced spare_s00_ff1: chain 5 is not a chain of the domains given"),
])
def test_list_naming_no_usable_spare_fails(tmp_path, listing, fault):
    expect_spliced(tmp_path, doctored_splice(tmp_path), listing)
    assert fault in json.loads((tmp_path / "expected.json").read_text())["faults"]


@pytest.mark.parametrize("listing, error", [
    ("splice spare_s00_ff1\n", "not 'splice INSTANCE CHAIN'"),
    ("cell spare_s00_ff1 sg13g2_inv_1\n", "not 'splice INSTANCE CHAIN'"),
    ("splice spare_s00_ff1 1\nspare_s00_ff1 1\n", "spare_s00_ff1 is listed twice"),
    ("# nothing\npin d SCD splice_q\n", "no spliced flop listed"),
])
def test_unreadable_list_is_an_error(tmp_path, listing, error):
    result = expect_spliced(tmp_path, doctored_splice(tmp_path), listing)
    assert result.returncode == 2
    assert error in result.stderr


# a mux on a chain, as release 2.2's read word has

def with_mux(select):
    return NETLIST.replace(
        " sg13g2_sdfrbpq_1 d (.Q(q3), .CLK(gclk), .RESET_B(1'b1), .D(q2), .SCD(q2), .SCE(scan_en));",
        f" sg13g2_mux2_1 scan_mux (.A0(low), .A1(q2), .S({select}), .X(m2));\n"
        " sg13g2_sdfrbpq_1 d (.Q(q3), .CLK(gclk), .RESET_B(1'b1), .D(q2), .SCD(m2), .SCE(scan_en));").replace(
        " wire low;", " wire low;\n wire m2;")


def test_trace_follows_a_mux_selected_by_scan_enable(tmp_path):
    expected = expect(tmp_path, with_mux("scan_en"))
    assert expected["faults"] == []
    assert [chain["traced"] for chain in expected["chains"]] == [2, 2, 1]


def test_mux_on_another_select_stops_the_trace(tmp_path):
    expected = expect(tmp_path, with_mux("q0"))
    assert "chain 1: SCD of d is driven by pin X of sg13g2_mux2_1 scan_mux" in expected["faults"]
