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


def run_command(layout):
    return [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(layout),
            "--netlist-def", str(NETLIST), "--config", str(ROOT / "flow" / "config.mk"), "--lef", *LEFS]


def run_check(layout):
    return subprocess.run(run_command(layout), capture_output=True, text=True)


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


# spare cells: an island of spares added to the placement, off the chains or spliced into one

SPARES = [("spare_s00_ff0", "sg13g2_sdfrbpq_1"), ("spare_s00_ff1", "sg13g2_sdfrbpq_1"),
          ("spare_s01_ff0", "sg13g2_sdfrbpq_1"), ("spare_s00_cg0", "sg13g2_slgcp_1"),
          ("spare_s00_inv0", "sg13g2_inv_1"), ("spare_s00_tielo0", "sg13g2_tielo")]


def with_spares(text, spares=SPARES):
    # each spare stands on the place of a placed scan flop, clear of the keep-outs
    place = re.search(r"^    - \S+ sg13g2_sdfrbpq_1 (\+ PLACED \( \d+ \d+ \) \w+) ;$", text, re.M)
    assert place, "no placed scan flop in the DEF"
    lines = "".join(f"    - {name} {master} {place.group(1)} ;\n" for name, master in spares)
    assert text.count("END COMPONENTS") == 1
    return text.replace("END COMPONENTS", lines + "END COMPONENTS")


def test_good_placement_reports_no_spares(placed_text):
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spares: 0 cells in the placed layout" in result.stdout.splitlines()
    assert "0 spare flops in 0 islands, on no chain, as the specification has them" in result.stdout.splitlines()


def test_spares_off_the_chains_pass(tmp_path, placed_text):
    result = checked(tmp_path, with_spares(placed_text))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "3 spare flops in 2 islands, on no chain, as the specification has them" in lines
    assert any(line.startswith("spares: 6 cells in 2 islands in the placed layout") for line in lines)
    assert any(re.fullmatch(r"utilization: [\d.]+% of the core less the macros with the spares \(target 53 \+- 1\.0\)",
                            line) for line in lines)
    assert any("by the placed layout's standard cells, fill and decap out (not checked)" in line for line in lines)
    assert "scan flops are on no chain" not in result.stdout


def test_spare_flop_on_a_chain_fails(tmp_path, placed_text):
    # The spare flop is spliced into a chain in front of a scan flop: it takes that flop's scan input
    # net and drives the flop's SCD from its Q.
    text = with_spares(placed_text)
    nets = text.index("\nNETS ")
    pin = re.compile(r"\( (\S+) SCD \)")
    match = pin.search(text, nets)
    assert match, "no SCD connection in the DEF's nets"
    flop = match.group(1)
    text = text[:match.start()] + "( spare_s00_ff0 SCD )" + text[match.end():]
    text = text.replace("END NETS", f"    - spare_splice ( spare_s00_ff0 Q ) ( {flop} SCD ) + USE SIGNAL ;\nEND NETS")
    result = checked(tmp_path, text)
    assert result.returncode == 1
    assert re.search(r"^FAIL: chain \d+ holds 1 spare flops, such as spare_s00_ff0$", result.stdout, re.M), result.stdout
    assert "2 spare flops in 2 islands, on no chain, as the specification has them" in result.stdout.splitlines()


def test_spares_count_in_the_utilization(tmp_path, placed_text):
    layout = tmp_path / "spares.def"
    layout.write_text(with_spares(placed_text))
    result = run_check(layout)
    assert result.returncode == 0, result.stdout
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"utilization: ([\d.]+)% of the core less the macros (by the netlist|with the spares)", line)
        if match:
            figures[match.group(2)] = float(match.group(1))
    assert set(figures) == {"by the netlist", "with the spares"}, result.stdout
    # A bound of 0 points for the figure with the spares fails it, and names it.
    tight = subprocess.run(run_command(layout) + ["--utilization-tolerance-spares", "0"], capture_output=True, text=True)
    assert tight.returncode == 1
    assert re.search(r"^FAIL: utilization [\d.]+% with the spares is not within 0.0 of 53.0%$", tight.stdout, re.M), tight.stdout


# spare flops spliced by a metal change, listed by its patch file

def splice(text, spare, start=None):
    """The spare takes a scan flop's scan input net and drives that flop's SCD from its Q, and joins
    that flop's clock net: by default the first flop whose SCD is on a net of the DEF, or the first
    flop after scan_in[start]."""
    nets = text.index("\nNETS ")
    if start is None:
        match = re.compile(r"\( (\S+) SCD \)").search(text, nets)
    else:
        match = re.compile(r"^    - scan_in\[" + str(start) + r"\] \( PIN scan_in\[\d+\] \) \( (\S+) SCD \)",
                           re.M).search(text, nets)
    assert match, "no SCD connection in the DEF's nets"
    flop = match.group(1)
    at = match.start(1) - 2
    text = text[:at] + f"( {spare} SCD )" + text[match.end(1) + 6:]
    clock = f"( {flop} CLK )"
    assert text.count(clock) == 1, f"no clock of {flop}"
    text = text.replace(clock, f"{clock} ( {spare} CLK )")
    text = text.replace("END NETS", f"    - {spare}_splice ( {spare} Q ) ( {flop} SCD ) + USE SIGNAL ;\nEND NETS")
    return text, flop


@pytest.fixture(scope="module")
def spliced(placed_text):
    """A placement with spare_s00_ff0 spliced into a chain, and the chain's index."""
    text, _ = splice(with_spares(placed_text), "spare_s00_ff0")
    result = subprocess.run(run_command("/dev/stdin"), input=text, capture_output=True, text=True)
    match = re.search(r"^FAIL: chain (\d+) holds 1 spare flops, such as spare_s00_ff0$", result.stdout, re.M)
    assert match, result.stdout
    return text, int(match.group(1))


def checked_spliced(tmp_path, text, listing):
    layout = tmp_path / "spliced.def"
    layout.write_text(text)
    (tmp_path / "patch.txt").write_text(listing)
    return subprocess.run(run_command(layout) + ["--spliced", str(tmp_path / "patch.txt")],
                          capture_output=True, text=True)


def faults(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL:")]


def test_spliced_spare_on_its_chain_passes(tmp_path, spliced):
    text, chain = spliced
    patch = f"# metal change\npin spare_s00_ff0 Q spare_s00_ff0_splice\nsplice spare_s00_ff0 {chain}\n"
    result = checked_spliced(tmp_path, text, patch)
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert f"1 of 1 spliced spare flops on their chains, spare_s00_ff0 on {chain}" in lines
    assert "2 spare flops in 2 islands, on no chain, as the specification has them" in lines
    assert f"chain {chain}: 723 flops on clk" in lines


def test_spliced_spare_without_the_list_fails(spliced):
    text, chain = spliced
    result = subprocess.run(run_command("/dev/stdin"), input=text, capture_output=True, text=True)
    assert faults(result) == [f"FAIL: chain {chain} holds 1 spare flops, such as spare_s00_ff0"], result.stdout


def test_spliced_spare_listed_for_another_chain_fails(tmp_path, spliced):
    text, chain = spliced
    other = (chain + 1) % 7
    result = checked_spliced(tmp_path, text, f"splice spare_s00_ff0 {other}\n")
    assert result.returncode == 1
    assert faults(result) == [f"FAIL: chain {chain} holds the spliced spare spare_s00_ff0, listed for chain {other}"]
    assert "0 of 1 spliced spare flops on their chains" in result.stdout.splitlines()


def test_listed_spare_on_no_chain_fails(tmp_path, spliced):
    text, chain = spliced
    other = (chain + 1) % 7
    result = checked_spliced(tmp_path, text, f"splice spare_s00_ff0 {chain}\nsplice spare_s01_ff0 {other}\n")
    assert result.returncode == 1
    assert faults(result) == [f"FAIL: spliced spare_s01_ff0 is on no chain, listed for chain {other}"], result.stdout
    assert f"1 of 2 spliced spare flops on their chains, spare_s00_ff0 on {chain}" in result.stdout.splitlines()


def test_unlisted_spare_on_a_chain_still_fails(tmp_path, spliced):
    text, chain = spliced
    other = (chain + 1) % 7
    text, _ = splice(text, "spare_s00_ff1", start=other)
    result = checked_spliced(tmp_path, text, f"splice spare_s00_ff0 {chain}\n")
    assert result.returncode == 1
    assert faults(result) == [f"FAIL: chain {other} holds 1 spare flops, such as spare_s00_ff1"], result.stdout


def test_two_spliced_spares_on_one_chain_fail(tmp_path, spliced):
    text, chain = spliced
    text, _ = splice(text, "spare_s00_ff1", start=chain)
    result = checked_spliced(tmp_path, text, f"splice spare_s00_ff0 {chain}\nsplice spare_s00_ff1 {chain}\n")
    assert result.returncode == 1
    assert faults(result) == [f"FAIL: chain {chain}: the spliced spare spare_s00_ff1 does not sit between two flops",
                              f"FAIL: chains 0 to 6 differ by 2 flops"], result.stdout


def test_spliced_spare_at_a_chain_start_fails(tmp_path, placed_text):
    text, _ = splice(with_spares(placed_text), "spare_s00_ff0", start=0)
    result = checked_spliced(tmp_path, text, "splice spare_s00_ff0 0\n")
    assert result.returncode == 1
    assert faults(result) == ["FAIL: chain 0: the spliced spare spare_s00_ff0 does not sit between two flops"], \
        result.stdout


@pytest.mark.parametrize("listing, fault", [
    ("splice spare_s00_inv0 0\n", "FAIL: spliced spare_s00_inv0 is no scan flop of the layout"),
    ("splice spare_s00_ff0 8\n", "FAIL: spliced spare_s00_ff0: the layout has no chain 8"),
    ("splice spare_s00_ff0\n", "not 'splice INSTANCE CHAIN'"),
    ("pin spare_s00_ff0 Q net\n", "no spliced flop listed"),
])
def test_list_that_names_no_usable_spare_fails(tmp_path, placed_text, listing, fault):
    result = checked_spliced(tmp_path, with_spares(placed_text), listing)
    assert result.returncode == 1
    assert any(fault in line for line in faults(result)), result.stdout
    assert result.stdout.splitlines()[-1] == "floorplan check: FAIL"


# a mux on a chain whose select is the scan enable, as release 2.2's read word registers have

def with_scan_mux(text, select_net):
    """A mux put between a chain flop's scan input net and its SCD, its select on select_net."""
    text = with_spares(text, [("scan_mux", "sg13g2_mux2_1")])
    nets = text.index("\nNETS ")
    match = re.compile(r"\( (\S+) SCD \)").search(text, nets)
    assert match, "no SCD connection in the DEF's nets"
    flop = match.group(1)
    text = text[:match.start()] + "( scan_mux A1 )" + text[match.end():]
    select = re.compile(r"^    - " + re.escape(select_net) + r" (\( .*?)\+ USE", re.M).search(text, nets)
    assert select, f"no net {select_net}"
    text = text[:select.start(1)] + "( scan_mux S ) " + text[select.start(1):]
    return text.replace("END NETS", f"    - scan_mux_out ( scan_mux X ) ( {flop} SCD ) + USE SIGNAL ;\nEND NETS")


def test_mux_selected_by_scan_enable_on_a_chain_passes(tmp_path, placed_text):
    result = checked(tmp_path, with_scan_mux(placed_text, "scan_en"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_mux_on_another_select_breaks_the_chain(tmp_path, placed_text):
    first_flop_net = re.search(r"^    - (\S+) \( \S+ Q \)", placed_text[placed_text.index("\nNETS "):], re.M).group(1)
    result = checked(tmp_path, with_scan_mux(placed_text, first_flop_net))
    assert result.returncode == 1
    assert any("passes through scan_mux, which is no buffer" in line for line in faults(result)), result.stdout
