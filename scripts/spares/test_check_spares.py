"""Tests of the spare-cell check on small synthetic DEF, LEF, targets and map files."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_spares.py")

TECH_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.16 ;
  PROPERTY LEF58_TYPE "
    TYPE SAMPLE ; " ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal2
Via Via1_YX DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_YX
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
END LIBRARY
"""

# master -> (width um, inputs, outputs)
CELLS = {
    "sg13g2_inv_1": (0.96, ["A"], ["Y"]),
    "sg13g2_buf_1": (1.92, ["A"], ["X"]),
    "sg13g2_nand2_1": (1.44, ["A", "B"], ["Y"]),
    "sg13g2_nor2b_1": (1.92, ["A", "B_N"], ["Y"]),
    "sg13g2_tiehi": (1.44, [], ["L_HI"]),
    "sg13g2_tielo": (1.44, [], ["L_LO"]),
    "sg13g2_slgcp_1": (7.2, ["GATE", "SCE", "CLK"], ["GCLK"]),
    "sg13g2_sdfrbpq_1": (16.8, ["D", "SCD", "SCE", "CLK", "RESET_B"], ["Q"]),
}


def cell_lef():
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for master, (width, inputs, outputs) in CELLS.items():
        text += [f"MACRO {master}", "  CLASS CORE ;", "  ORIGIN 0 0 ;",
                 f"  FOREIGN {master} 0 0 ;", f"  SIZE {width} BY 3.78 ;", "  SYMMETRY X Y ;",
                 "  SITE CoreSite ;"]
        pins = [(p, "INPUT", "SIGNAL") for p in inputs] + [(p, "OUTPUT", "SIGNAL") for p in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            text += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                     "    PORT", "      LAYER Metal1 ;", "        RECT 0.1 0.1 0.3 0.3 ;",
                     "    END", f"  END {pin}"]
        text += ["  OBS", "    LAYER Metal1 ;", "      RECT 0 0 0.5 0.5 ;", "  END",
                 f"END {master}"]
    text.append("END LIBRARY")
    return "\n".join(text) + "\n"


MACRO_LEF = """VERSION 5.8 ;
MACRO RAM_BLOCK
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  SYMMETRY X Y R90 ;
  PIN DOUT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1 0 1.2 0.5 ;
    END
  END DOUT[0]
END RAM_BLOCK
END LIBRARY
"""

TARGETS = """# group  registers   distance_um  logic  inverter  inversion  buffer  flop  clock
unit     UNIT        200          4      4         2          1       2     clk
ahb      u_ahb.*     250          4      0         1          1       1     clk
hclk     CLOCK:hclk  150          2      0         0          0       1     hclk
"""


class Layout:
    def __init__(self):
        self.comps = {}   # name -> [master, x um, y um, orient, status]
        self.nets = {}    # name -> list of (instance or None, pin)
        self.ports = {}   # name -> direction

    def cell(self, name, master, x, y, orient="N", status="PLACED"):
        self.comps[name] = [master, x, y, orient, status]

    def net(self, name, *conns):
        self.nets.setdefault(name, []).extend(conns)

    def disconnect(self, inst, pin):
        for conns in self.nets.values():
            if (inst, pin) in conns:
                conns.remove((inst, pin))

    def remove(self, inst):
        del self.comps[inst]
        for conns in self.nets.values():
            conns[:] = [c for c in conns if c[0] != inst]

    def move(self, prefix, dx, dy):
        for name, comp in self.comps.items():
            if name.startswith(prefix):
                comp[1] += dx
                comp[2] += dy

    def to_def(self):
        lines = ["# synthetic layout", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;",
                 "ROW ROW_0 CoreSite 0 0 N DO 2000 BY 1 STEP 480 0 ;",
                 "TRACKS X 480 DO 2000 STEP 480 LAYER Metal1 ;",
                 "GCELLGRID X 0 DO 100 STEP 10000 ;",
                 "VIAS 1 ;",
                 "    - via_sample + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 "
                 "Metal2 + ROWCOL 1 2 ;",
                 "END VIAS",
                 f"COMPONENTS {len(self.comps)} ;"]
        for name, (master, x, y, orient, status) in self.comps.items():
            source = " + SOURCE TIMING" if status == "PLACED" else ""
            lines.append(f"    - {name} {master}{source} + {status} ( {round(x * 1000)} "
                         f"{round(y * 1000)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                      "      + PORT", "        + LAYER Metal2 ( -100 -360 ) ( 100 360 )",
                      "        + PLACED ( 0 500000 ) N ;"]
        lines += ["END PINS", "BLOCKAGES 1 ;",
                  "    - PLACEMENT + COMPONENT m0 RECT ( 290000 490000 ) ( 410000 560000 ) ;",
                  "END BLOCKAGES", "SPECIALNETS 1 ;",
                  "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 1000000 0 ) ;",
                  "END SPECIALNETS", f"NETS {len(self.nets)} ;"]
        for number, (name, conns) in enumerate(self.nets.items()):
            words = [f"( PIN {p} )" if i is None else f"( {i} {p} )" for i, p in conns]
            rows = [" ".join(words[k:k + 3]) for k in range(0, len(words), 3)] or [""]
            lines.append(f"    - {name} {rows[0]}")
            lines += [f"      {row}" for row in rows[1:]]
            lines[-1] += " + USE SIGNAL"
            if number % 2:
                lines += ["      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )",
                          "      NEW Metal1 ( 1000 3000 ) Via1_YX",
                          "      NEW Metal2 ( 1000 2000 ) RECT ( -100 45 100 565 ) ;"]
            else:
                lines[-1] += " ;"
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def island(layout, name, x, y, logic=True):
    """A spare island at (x, y) um; core islands get two flops, buffer and five logic gates."""
    p = f"spare_{name}_"
    layout.cell(p + "cg0", "sg13g2_slgcp_1", x, y)
    layout.cell(p + "tielo0", "sg13g2_tielo", x + 10, y)
    layout.cell(p + "tiehi0", "sg13g2_tiehi", x + 12, y)
    layout.cell(p + "ff0", "sg13g2_sdfrbpq_1", x, y + 4)
    layout.net(p + "gclk", (p + "cg0", "GCLK"), (p + "ff0", "CLK"))
    layout.net(p + "lo0", (p + "tielo0", "L_LO"), (p + "cg0", "GATE"), (p + "ff0", "D"),
               (p + "ff0", "SCD"))
    layout.net(p + "hi0", (p + "tiehi0", "L_HI"))
    layout.net("se", (p + "cg0", "SCE"), (p + "ff0", "SCE"))
    layout.cell(p + "inv0", "sg13g2_inv_1", x + 20, y + 8)
    layout.cell(p + "nand20", "sg13g2_nand2_1", x + 24, y + 8)
    layout.net(p + "hi0", (p + "inv0", "A"), (p + "nand20", "A"), (p + "nand20", "B"))
    layout.net(p + "inv0_y", (p + "inv0", "Y"))  # an output on a net of its own
    if name.startswith("h"):
        layout.net("hclk", (p + "cg0", "CLK"))
        layout.net("hresetn", (p + "ff0", "RESET_B"))
        return
    layout.net("clk_buf", (p + "cg0", "CLK"))
    layout.net("rst", (p + "ff0", "RESET_B"))
    layout.cell(p + "ff1", "sg13g2_sdfrbpq_1", x + 20, y + 4)
    layout.net(p + "gclk", (p + "ff1", "CLK"))
    layout.net(p + "lo0", (p + "ff1", "D"), (p + "ff1", "SCD"))
    layout.net("se", (p + "ff1", "SCE"))
    layout.net("rst", (p + "ff1", "RESET_B"))
    layout.cell(p + "inv1", "sg13g2_inv_1", x + 28, y + 8)
    layout.cell(p + "nand21", "sg13g2_nand2_1", x + 32, y + 8)
    layout.cell(p + "nor2b0", "sg13g2_nor2b_1", x + 36, y + 8)
    layout.cell(p + "buf0", "sg13g2_buf_1", x + 40, y + 8)
    layout.cell(p + "tielo1", "sg13g2_tielo", x + 44, y + 8)
    layout.net(p + "hi0", (p + "inv1", "A"), (p + "nand21", "A"), (p + "nand21", "B"),
               (p + "nor2b0", "A"), (p + "nor2b0", "B_N"))
    layout.net(p + "lo1", (p + "tielo1", "L_LO"), (p + "buf0", "A"))


def base_layout():
    """Units u_a (core clock, one register in a capture channel) and u_ahb (core and hclk),
    islands s00 near u_a, s01 near u_ahb and h00 near u_ahb."""
    layout = Layout()
    for port, direction in [("clk", "INPUT"), ("hclk", "INPUT"), ("rst_n", "INPUT"),
                            ("hresetn", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"),
                            ("scan_out", "OUTPUT")]:
        layout.ports[port] = direction
        if direction == "INPUT":
            layout.net(port, (None, port))
    layout.cell("m0", "RAM_BLOCK", 300, 500, "N", "FIXED")
    layout.cell("m1", "RAM_BLOCK", 300, 650, "FS", "FIXED")
    layout.cell("clkbuf_0", "sg13g2_buf_1", 300, 300)
    layout.cell("rstbuf", "sg13g2_buf_1", 310, 300)
    layout.cell("sebuf", "sg13g2_buf_1", 320, 300)
    layout.cell("func_tie", "sg13g2_tielo", 330, 300)
    layout.net("clk", ("clkbuf_0", "A"))
    layout.net("rst_n", ("rstbuf", "A"))
    layout.net("scan_en", ("sebuf", "A"))
    layout.net("clk_buf", ("clkbuf_0", "X"))
    layout.net("rst", ("rstbuf", "X"))
    layout.net("se", ("sebuf", "X"))
    layout.net("func_lo", ("func_tie", "L_LO"))
    registers = [("u_a.r\\[0\\]$_DFF_P_", 100, 100, "clk"), ("u_a.r\\[1\\]$_DFF_P_", 120, 110, "clk"),
                 ("u_a.cap$_DFF_P_", 350, 600, "clk"), ("u_ahb.r0", 600, 100, "clk"),
                 ("u_ahb.h0", 610, 110, "hclk"), ("u_ahb.h1", 590, 120, "hclk")]
    chain = "scan_in"
    for name, x, y, clock in registers:
        layout.cell(name, "sg13g2_sdfrbpq_1", x, y)
        layout.net("clk_buf" if clock == "clk" else "hclk", (name, "CLK"))
        layout.net("rst" if clock == "clk" else "hresetn", (name, "RESET_B"))
        layout.net("se", (name, "SCE"))
        layout.net("func_lo", (name, "D"))
        layout.net(chain, (name, "SCD"))
        chain = f"q_{name.split('.')[1][:4]}{len(layout.nets)}"
        layout.net(chain, (name, "Q"))
    layout.net(chain, (None, "scan_out"))
    layout.nets[chain].reverse()  # the port first, as a writer may put it
    island(layout, "s00", 140, 140)
    island(layout, "s01", 640, 140)
    island(layout, "h00", 560, 140)
    return layout


def spare_map(layout, drop=(), hclk_regions=("region1",)):
    rows = {}
    for name, comp in layout.comps.items():
        if name.startswith("spare_") and name not in drop:
            rows.setdefault(name.split("_")[1], []).append(f"{name}:{comp[0]}")
    lines = ["island\tclock\tx_um\ty_um\tcells"]
    for island_name, cells in sorted(rows.items()):
        clock = "hclk" if island_name.startswith("h") or island_name in hclk_regions else "clk"
        lines.append(f"{island_name}\t{clock}\t100.0\t100.0\t{' '.join(cells)}")
    return "\n".join(lines) + "\n"


def run(tmp_path, layout, *extra, def_text=None, targets=TARGETS, spare_map_text=None):
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "cells.lef").write_text(cell_lef())
    (tmp_path / "ram.lef").write_text(MACRO_LEF)
    (tmp_path / "targets.txt").write_text(targets)
    (tmp_path / "layout.def").write_text(def_text if def_text is not None else layout.to_def())
    args = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "layout.def"),
            "--lef", str(tmp_path / "tech.lef"), str(tmp_path / "cells.lef"),
            str(tmp_path / "ram.lef"), "--targets", str(tmp_path / "targets.txt")]
    if spare_map_text is not None:
        (tmp_path / "map.tsv").write_text(spare_map_text)
        args += ["--map", str(tmp_path / "map.tsv")]
    result = subprocess.run(args + list(extra), capture_output=True, text=True, timeout=60)
    assert not result.stderr, result.stderr
    return result.returncode, result.stdout


def problems(output):
    return output.split("spare check: FAIL", 1)[1].splitlines()[1:]


def assert_fails(tmp_path, layout, expected, count=None, **kwargs):
    code, output = run(tmp_path, layout, **kwargs)
    assert code == 1, output
    found = problems(output)
    assert any(expected in line for line in found), output
    if count is not None:
        assert len(found) == count, output
    return found


def test_passing_layout(tmp_path):
    layout = base_layout()
    code, output = run(tmp_path, layout, "--report", str(tmp_path / "report.txt"),
                       "--write-map", str(tmp_path / "found.tsv"),
                       spare_map_text=spare_map(layout))
    assert code == 0, output
    assert output.rstrip().endswith("spare check: PASS")
    assert (tmp_path / "report.txt").read_text() == output
    assert "Spare cells: 30," in output
    # the register between the two macros (100 um apart) is reported apart, not held
    assert "unit u_a: 3 registers, 2 of 2 meet the row, 1 in a capture channel" in output
    assert "u_a.cap$_DFF_P_" in output.split("Capture-channel registers")[1]
    assert "clock hclk: 2 registers, 2 of 2 meet the row" in output
    assert "Core reset root: port rst_n" in output
    # the map found in the DEF reads back as the flow's map
    found = (tmp_path / "found.tsv").read_text().splitlines()
    assert found[0] == "island\tclock\tx_um\ty_um\tcells"
    assert [line.split("\t")[:2] for line in found[1:]] == [["h00", "hclk"], ["s00", "clk"],
                                                            ["s01", "clk"]]
    code, output = run(tmp_path, layout, spare_map_text=(tmp_path / "found.tsv").read_text())
    assert code == 0, output


def test_missing_island_cell(tmp_path):
    layout = base_layout()
    full_map = spare_map(layout)
    layout.remove("spare_s00_inv1")
    assert_fails(tmp_path, layout, "map island s00: cell spare_s00_inv1 (sg13g2_inv_1) is not in "
                 "the DEF", count=1, spare_map_text=full_map)


def test_spare_missing_from_map(tmp_path):
    layout = base_layout()
    assert_fails(tmp_path, layout, "spare spare_s01_buf0: in the DEF, not in the spare map",
                 count=1, spare_map_text=spare_map(layout, drop=("spare_s01_buf0",)))


def test_island_without_clock_gate(tmp_path):
    layout = base_layout()
    layout.remove("spare_h00_cg0")
    found = assert_fails(tmp_path, layout, "island h00: no clock gate")
    assert any("spare_h00_ff0 (sg13g2_sdfrbpq_1) CLK: on net spare_h00_gclk with 0 drivers" in p
               for p in found)


def test_floating_spare_input(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s00_inv0", "A")
    assert_fails(tmp_path, layout, "spare spare_s00_inv0 (sg13g2_inv_1) A: floating", count=1)


def test_spare_input_on_functional_net(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s00_nand20", "B")
    net = next(n for n, c in layout.nets.items() if ("u_a.r\\[0\\]$_DFF_P_", "Q") in c)
    layout.net(net, ("spare_s00_nand20", "B"))
    assert_fails(tmp_path, layout, f"spare spare_s00_nand20 (sg13g2_nand2_1) B: on net {net} "
                 "driven by u_a.r[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1), not a tie", count=1)


def test_spare_input_on_functional_tie(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s00_nand20", "B")
    layout.net("func_lo", ("spare_s00_nand20", "B"))
    assert_fails(tmp_path, layout, "spare spare_s00_nand20 (sg13g2_nand2_1) B: on net func_lo "
                 "driven by func_tie, which is not a spare tie", count=1)


def test_spare_input_tied_by_another_island(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s01_buf0", "A")
    layout.net("spare_s00_lo1", ("spare_s01_buf0", "A"))
    assert_fails(tmp_path, layout, "driven by spare_s00_tielo1, a tie of island s00", count=1)


def test_loaded_spare_output(tmp_path):
    layout = base_layout()
    layout.disconnect("u_ahb.r0", "D")
    layout.net("spare_s01_inv0_y", ("u_ahb.r0", "D"))
    assert_fails(tmp_path, layout, "spare spare_s01_inv0 (sg13g2_inv_1) Y: output loaded on net "
                 "spare_s01_inv0_y (1 pins: u_ahb.r0/D)", count=1)


def test_tie_with_nine_loads(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s00_buf0", "A")
    layout.net("spare_s00_hi0", ("spare_s00_buf0", "A"))
    assert_fails(tmp_path, layout, "spare spare_s00_tiehi0 (sg13g2_tiehi) L_HI: drives 9 pins, "
                 "more than 8", count=1)


def test_tie_driving_a_functional_pin(tmp_path):
    layout = base_layout()
    layout.disconnect("u_a.r\\[1\\]$_DFF_P_", "D")
    layout.net("spare_s00_lo1", ("u_a.r\\[1\\]$_DFF_P_", "D"))
    assert_fails(tmp_path, layout, "spare spare_s00_tielo1 (sg13g2_tielo) L_LO: drives 1 "
                 "non-spare pins", count=1)


def test_flop_clock_not_its_island_gate(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s00_ff1", "CLK")
    layout.net("clk_buf", ("spare_s00_ff1", "CLK"))
    found = assert_fails(tmp_path, layout, "spare spare_s00_ff1 (sg13g2_sdfrbpq_1) CLK: on net "
                         "clk_buf driven by clkbuf_0/X (sg13g2_buf_1), not a spare sg13g2_slgcp "
                         "of island s00")
    # the flop no longer counts for the inventory either
    assert any("unit u_a: 2 of 2 registers miss" in p and "flop 1/2" in p for p in found)


def test_gate_on_the_wrong_clock(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s01_cg0", "CLK")
    layout.net("hclk", ("spare_s01_cg0", "CLK"))
    assert_fails(tmp_path, layout, "spare spare_s01_cg0 (sg13g2_slgcp_1) CLK: traces to port "
                 "hclk, not the clk port")


def test_flop_reset_not_the_core_reset(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_s01_ff0", "RESET_B")
    layout.net("hresetn", ("spare_s01_ff0", "RESET_B"))
    assert_fails(tmp_path, layout, "spare spare_s01_ff0 (sg13g2_sdfrbpq_1) RESET_B: traces to "
                 "port hresetn, not the reset root of its domain, port rst_n", count=1)


def test_scan_enable_not_on_its_tree(tmp_path):
    layout = base_layout()
    layout.disconnect("spare_h00_ff0", "SCE")
    layout.net("spare_h00_lo0", ("spare_h00_ff0", "SCE"))
    assert_fails(tmp_path, layout, "spare spare_h00_ff0 (sg13g2_sdfrbpq_1) SCE: traces to "
                 "spare_h00_tielo0/L_LO, not the scan_en port", count=1)


def test_too_few_inverters_within_reach(tmp_path):
    layout = base_layout()
    layout.move("spare_s00_", 700, 700)
    found = assert_fails(tmp_path, layout, "target row unit, unit u_a: 2 of 2 registers miss the "
                         "inventory within 200 um")
    assert any("unit u_a" in p and "inverter 0/4" in p for p in found), found


def test_spare_on_a_scan_chain(tmp_path):
    # a functional flop's SCD driven by a spare flop's Q: the spare's output is loaded
    layout = base_layout()
    layout.disconnect("u_ahb.h0", "SCD")
    layout.net("spare_s01_ffq", ("spare_s01_ff0", "Q"), ("u_ahb.h0", "SCD"))
    assert_fails(tmp_path, layout, "spare spare_s01_ff0 (sg13g2_sdfrbpq_1) Q: output loaded on "
                 "net spare_s01_ffq (1 pins: u_ahb.h0/SCD)", count=1)


def test_unparsed_def_line(tmp_path):
    text = base_layout().to_def().replace("END COMPONENTS", "    this line is no DEF\nEND COMPONENTS")
    found = assert_fails(tmp_path, None, "unparsed DEF", count=1, def_text=text)
    assert "this line is no DEF" in found[0]


def test_unparsed_net_keyword(tmp_path):
    text = base_layout().to_def().replace(" + USE SIGNAL ;", " + USE SIGNAL + BOGUS 1 ;", 1)
    assert_fails(tmp_path, None, "unknown keyword + BOGUS", count=1, def_text=text)


def test_unparsed_routing(tmp_path):
    text = base_layout().to_def().replace("Via1_YX", "Via1_YX ={garbage}", 1)
    assert_fails(tmp_path, None, "unexpected text in + ROUTED", count=1, def_text=text)


def test_component_count_mismatch(tmp_path):
    text = base_layout().to_def().replace("COMPONENTS ", "COMPONENTS 1", 1)
    assert_fails(tmp_path, None, "declares", count=1, def_text=text)


def test_unknown_master(tmp_path):
    layout = base_layout()
    layout.cell("stray", "sg13g2_nand9_1", 10, 10)
    assert_fails(tmp_path, layout, "component stray: master sg13g2_nand9_1 is in no LEF file",
                 count=1)


def test_layout_without_spares(tmp_path):
    layout = base_layout()
    for name in [n for n in layout.comps if n.startswith("spare_")]:
        layout.remove(name)
    for name in [n for n, conns in layout.nets.items() if not conns]:
        del layout.nets[name]
    assert_fails(tmp_path, layout, "no spare islands in the DEF")


def test_empty_group(tmp_path):
    targets = TARGETS + "none  u_nothing.*  100  1  0  0  0  0  clk\n"
    assert_fails(tmp_path, base_layout(), "target row none, registers u_nothing.*: empty group",
                 count=1, targets=targets)


def test_unparsed_targets_line(tmp_path):
    assert_fails(tmp_path, base_layout(), "unparsed targets line", count=1,
                 targets=TARGETS + "ahb u_ahb.* 250 70\n")


def test_unparsed_map_line(tmp_path):
    layout = base_layout()
    assert_fails(tmp_path, layout, "unparsed spare map cell", count=1,
                 spare_map_text=spare_map(layout) + "s09\tclk\t1\t2\tspare_s09_inv0\n")


def test_missing_lef(tmp_path):
    code, output = run(tmp_path, base_layout(), "--lef", str(tmp_path / "absent.lef"))
    assert code == 1
    assert "absent.lef not found" in output


def test_unclosed_lef_macro(tmp_path):
    (tmp_path / "broken.lef").write_text("VERSION 5.8 ;\nMACRO X\n  CLASS CORE ;\n  SIZE 1 BY 1 ;\n")
    code, output = run(tmp_path, base_layout(), "--lef", str(tmp_path / "broken.lef"))
    assert code == 1
    assert "unparsed LEF: MACRO X not closed" in output


def test_connection_to_unknown_pin(tmp_path):
    layout = base_layout()
    layout.net("spare_s00_lo1", ("spare_s00_inv0", "Z"))
    assert_fails(tmp_path, layout, "net spare_s00_lo1: spare_s00_inv0 (sg13g2_inv_1) has no pin Z",
                 count=1)


def test_channel_spans_the_halo(tmp_path):
    """A register beside a macro column, within its halo and between two macros, is in the channel;
    one beyond the halo is held to the table (and here lacks its inventory)."""
    layout = base_layout()
    name = "u_a.cap$_DFF_P_"
    comp = list(layout.comps[name])
    comp[1] = 403  # its centre 11.4 um east of both macros' east edges (400 um), within the 15 um halo
    layout.comps[name] = tuple(comp) if isinstance(layout.comps[name], tuple) else comp
    code, output = run(tmp_path, layout, spare_map_text=spare_map(layout))
    assert code == 0, output
    assert "1 in a capture channel" in output
    comp[1] = 420  # beyond the halo
    layout.comps[name] = tuple(comp) if isinstance(layout.comps[name], tuple) else comp
    code, output = run(tmp_path, layout, spare_map_text=spare_map(layout))
    assert code == 1, output
    assert "1 in a capture channel" not in output


# release 2.2: a metal change given by its patch file

def version_field(layout, value=0x02, x=700, y=300):
    """The sixteen cells of the version field, side by side, and the consumer of each bit on one."""
    for bit in range(8):
        high, low = f"u_ahb.u_version.g_bit\\[{bit}\\].u_high", f"u_ahb.u_version.g_bit\\[{bit}\\].u_low"
        layout.cell(high, "sg13g2_tiehi", x + 4 * bit, y)
        layout.cell(low, "sg13g2_tielo", x + 4 * bit, y + 4)
        layout.cell(f"vcons{bit}", "sg13g2_nand2_1", x + 4 * bit, y + 10)
        layout.net(f"ver_hi{bit}", (high, "L_HI"))
        layout.net(f"ver_lo{bit}", (low, "L_LO"))
        layout.net(f"ver_hi{bit}" if value >> bit & 1 else f"ver_lo{bit}", (f"vcons{bit}", "A"))
        layout.net("func_lo", (f"vcons{bit}", "B"))
        layout.net(f"vcons{bit}_y", (f"vcons{bit}", "Y"))
    return layout


def scan_net(layout, flop):
    return next(name for name, conns in layout.nets.items() if (flop, "SCD") in conns)


def patch_text(layout):
    """spare_s01_ff0 spliced in front of u_ahb.h0, its island gate enabled from a spare NAND2 on a
    functional flop's output, and version bit 0 moved to its tie-high (0x03)."""
    return "\n".join([
        "# metal change",
        f"pin spare_s01_ff0 SCD {scan_net(layout, 'u_ahb.h0')}",
        "pin u_ahb.h0 SCD eco2_scan",
        "pin spare_s01_ff0 Q eco2_scan  # the spare drives the chain on",
        "splice spare_s01_ff0 0",
        "pin spare_s01_nand20 A " + next(n for n, c in layout.nets.items() if ("u_ahb.r0", "Q") in c),
        "pin spare_s01_nand20 Y eco2_enable",
        "pin spare_s01_cg0 GATE eco2_enable",
        "pin vcons0 A ver_hi0",
        "pin spare_s01_inv1 A -",
    ]) + "\n"


def apply(layout, patch):
    for line in patch.splitlines():
        words = line.split("#", 1)[0].split()
        if words and words[0] == "pin":
            layout.disconnect(words[1], words[2])
            if words[3] != "-":
                layout.net(words[3], (words[1], words[2]))
    return layout


def run_patch(tmp_path, layout, patch, *extra):
    (tmp_path / "patch.txt").write_text(patch)
    return run(tmp_path, layout, "--patch", str(tmp_path / "patch.txt"), *extra)


def patched():
    layout = version_field(base_layout())
    patch = patch_text(layout)
    return apply(layout, patch), patch


def test_patched_layout_passes(tmp_path):
    layout, patch = patched()
    code, output = run_patch(tmp_path, layout, patch, "--expect-version", "0x03")
    assert code == 0, output
    lines = output.splitlines()
    assert (f"Patch {tmp_path / 'patch.txt'}: 8 pin lines, 6 of them on 4 spares, 4 nets named, 2 of them new; "
            "1 splice lines") in lines
    assert "Patch: every pin it names is on the net it gives" in lines
    assert "Version field: 16 cells, 8 tie-high and 8 tie-low" in lines
    assert "  bit 0 (ID bit 8): tie-high at (700.7, 301.9), tie-low at (700.7, 305.9), 4.0 um apart; consumer " \
           "on the tie-high (vcons0/A)" in lines
    assert "Version read from the wiring: 0x03 (ID bits 15:8)" in lines
    assert ("Inventory left for a next change (a report, not checked): the 26 spares that the patch leaves "
            "untouched; the 4 it takes (1 flops, 1 clock gates) are left out") in lines
    assert "  untouched flops behind a clock gate that the patch takes (counted): 1, spare_s01_ff1" in lines
    # the spare flop taken leaves the bus slave one flop short, which is reported, not failed
    report = output.split("Short of the table with the untouched spares (report):\n")[1].splitlines()
    assert report[:2] == ["  target row unit, unit u_ahb: 3 of 3 registers miss the inventory within 200 um; worst "
                          "u_ahb.h0: flop 1/2", "    registers short: u_ahb.h0, u_ahb.h1, u_ahb.r0"]


def test_without_the_patch_the_changed_spares_fail(tmp_path):
    layout, _ = patched()
    code, output = run(tmp_path, layout)
    assert code == 1
    found = problems(output)
    assert any("spare spare_s01_ff0 (sg13g2_sdfrbpq_1) Q: output loaded on net eco2_scan" in p for p in found)
    assert any("spare spare_s01_cg0 (sg13g2_slgcp_1) GATE: on net eco2_enable" in p for p in found)


def test_pin_not_on_the_net_of_the_patch_fails(tmp_path):
    layout, patch = patched()
    layout.disconnect("spare_s01_cg0", "GATE")
    layout.net("spare_s01_lo0", ("spare_s01_cg0", "GATE"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert problems(output) == ["  - patch line 8: spare_s01_cg0/GATE: on net spare_s01_lo0, the patch gives "
                                "eco2_enable"], output


def test_pin_that_the_patch_leaves_open_on_a_net_fails(tmp_path):
    layout, patch = patched()
    layout.net("spare_s01_hi0", ("spare_s01_inv1", "A"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert problems(output) == ["  - patch line 10: spare_s01_inv1/A: on net spare_s01_hi0, the patch leaves it "
                                "open"], output


def test_new_net_with_a_pin_the_patch_does_not_name_fails(tmp_path):
    layout, patch = patched()
    layout.disconnect("spare_s00_inv0", "A")
    layout.net("eco2_enable", ("spare_s00_inv0", "A"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    found = problems(output)
    assert "  - patch: new net eco2_enable holds 1 pins that the patch does not name, such as spare_s00_inv0/A" \
        in found, output
    # the untouched spare is judged as in release 2.1 as well
    assert any("spare spare_s00_inv0 (sg13g2_inv_1) A: on net eco2_enable" in p for p in found), output


def test_net_of_the_patch_with_two_drivers_fails(tmp_path):
    layout, patch = patched()
    layout.net("eco2_enable", ("spare_s01_nand21", "Y"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert "  - patch: net eco2_enable has 2 drivers" in problems(output), output


def test_unnamed_pin_of_a_taken_spare_is_judged_as_before(tmp_path):
    layout, patch = patched()
    layout.disconnect("spare_s01_ff0", "D")
    layout.net("func_lo", ("spare_s01_ff0", "D"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert problems(output) == ["  - spare spare_s01_ff0 (sg13g2_sdfrbpq_1) D: on net func_lo driven by func_tie, "
                                "which is not a spare tie"], output


def test_untouched_spare_loaded_fails(tmp_path):
    layout, patch = patched()
    layout.disconnect("vcons3", "B")
    layout.net("spare_s00_inv0_y", ("vcons3", "B"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert problems(output) == ["  - spare spare_s00_inv0 (sg13g2_inv_1) Y: output loaded on net spare_s00_inv0_y "
                                "(1 pins: vcons3/B)"], output


def test_spare_tie_may_drive_a_pin_the_patch_names(tmp_path):
    layout = version_field(base_layout())
    patch = "pin vcons2 B spare_s01_lo1\n"
    code, output = run_patch(tmp_path, apply(layout, patch), patch)
    assert code == 0, output
    assert "  none: every register held to the table still sees its row" in output.splitlines()
    # the same pin not in the patch is a functional pin on a spare tie
    code, output = run_patch(tmp_path, layout, "pin vcons3 B func_lo\n")
    assert code == 1
    assert any("spare spare_s01_tielo1 (sg13g2_tielo) L_LO: drives 1 non-spare pins (e.g. vcons2/B)" in p
               for p in problems(output)), output


@pytest.mark.parametrize("patch, expected", [
    ("pin nothing A eco2_x\n", "patch line 1: nothing/A: no instance nothing in the DEF"),
    ("pin spare_s00_inv0 Z eco2_x\n", "patch line 1: spare_s00_inv0/Z: sg13g2_inv_1 has no pin Z"),
    ("pin vcons0 B func_lo\nsplice spare_s00_inv0 1\n", "patch: spliced spare_s00_inv0 is no spare flop of the DEF"),
    ("pin vcons0 B func_lo\npin vcons0 B func_lo\n", "patch.txt:2: vcons0/B is named again (first on line 1)"),
    ("pin vcons0 B func_lo\nplace spare_s00_inv0 10 10\n", "patch.txt:2: unparsed patch line"),
    ("splice spare_s00_ff0 1\n", "the patch changes no pin"),
])
def test_patch_that_cannot_be_read_or_found_fails(tmp_path, patch, expected):
    code, output = run_patch(tmp_path, version_field(base_layout()), patch)
    assert code == 1
    assert any(expected in p for p in problems(output)), output


def test_missing_patch_file_fails(tmp_path):
    code, output = run(tmp_path, version_field(base_layout()), "--patch", str(tmp_path / "absent.txt"))
    assert code == 1
    assert "patch file" in output and "absent.txt not found" in output


# version field

def test_version_consumer_on_both_cells_fails(tmp_path):
    layout, patch = patched()
    layout.cell("vcons_extra", "sg13g2_nand2_1", 720, 320)
    layout.net("ver_lo0", ("vcons_extra", "A"))
    layout.net("func_lo", ("vcons_extra", "B"))
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    assert problems(output) == ["  - version bit 0 (ID bit 8): consumer on both cells of its pair"], output
    assert "Version read from the wiring" not in output


def test_version_consumer_on_neither_cell_fails(tmp_path):
    layout, patch = patched()
    layout.disconnect("vcons5", "A")
    layout.net("func_lo", ("vcons5", "A"))
    code, output = run_patch(tmp_path, layout, patch, "--expect-version", "3")
    assert code == 1
    assert problems(output) == ["  - version bit 5 (ID bit 13): consumer on neither cell of its pair",
                                "  - version field: no value read, 0x03 expected"], output


def test_version_cell_missing_or_swapped_fails(tmp_path):
    layout, patch = patched()
    layout.remove("u_ahb.u_version.g_bit\\[6\\].u_high")
    layout.comps["u_ahb.u_version.g_bit\\[7\\].u_low"][0] = "sg13g2_tiehi"
    layout.disconnect("vcons7", "A")
    layout.net("ver_hi7", ("vcons7", "A"))
    layout.nets["ver_lo7"] = [("u_ahb.u_version.g_bit\\[7\\].u_low", "L_HI")]
    code, output = run_patch(tmp_path, layout, patch)
    assert code == 1
    found = problems(output)
    assert "  - version bit 6 (ID bit 14): no high cell" in found, output
    assert "  - version bit 7 (ID bit 15): u_ahb.u_version.g_bit[7].u_low is sg13g2_tiehi, not sg13g2_tielo" in found
    assert "Version field: 15 cells, 7 tie-high and 8 tie-low" in output


def test_version_other_than_expected_fails(tmp_path):
    layout, patch = patched()
    code, output = run_patch(tmp_path, layout, patch, "--expect-version", "0x02")
    assert code == 1
    assert problems(output) == ["  - version field: the wiring reads 0x03, 0x02 expected"], output


def test_version_without_a_patch(tmp_path):
    layout = version_field(base_layout())
    code, output = run(tmp_path, layout, "--expect-version", "0x02")
    assert code == 0, output
    assert "Version read from the wiring: 0x02 (ID bits 15:8)" in output
    assert "Inventory left for a next change" not in output
    # and no version field without the option or a patch, as for release 2.1
    code, output = run(tmp_path, layout)
    assert code == 0, output
    assert "Version field" not in output


# inventory left for a next change

def test_inventory_short_after_the_patch_is_a_report(tmp_path):
    layout = version_field(base_layout())
    patch = "pin spare_s00_inv0 A -\npin spare_s00_inv1 A -\n"
    code, output = run_patch(tmp_path, apply(layout, patch), patch)
    assert code == 0, output
    report = output.split("Short of the table with the untouched spares (report):\n")[1].splitlines()
    assert report[0] == ("  target row unit, unit u_a: 2 of 2 registers miss the inventory within 200 um; worst "
                         "u_a.r[0]$_DFF_P_: logic 3/4, inverter 3/4, inversion 1/2")
    assert report[1] == "    registers short: u_a.r[0]$_DFF_P_, u_a.r[1]$_DFF_P_"
    assert "the 28 spares that the patch leaves untouched; the 2 it takes (0 flops, 0 clock gates)" in output
    # the same spares missing from the layout fail the check of release 2.1
    for name in ("spare_s00_inv0", "spare_s00_inv1"):
        layout.remove(name)
    code, output = run(tmp_path, layout)
    assert code == 1
    assert any("unit u_a: 2 of 2 registers miss the inventory" in p for p in problems(output)), output


def test_spare_driving_a_net_of_the_patch_is_taken(tmp_path):
    # spare_s00_inv0's output net exists already, so the patch need not name the spare to load it
    layout = version_field(base_layout())
    patch = "pin vcons3 B spare_s00_inv0_y\n"
    code, output = run_patch(tmp_path, apply(layout, patch), patch)
    assert code == 0, output
    assert "the 29 spares that the patch leaves untouched; the 1 it takes (0 flops, 0 clock gates)" in output


# release 3.0: the capture channel's exemption narrowed to named registers (--exempt)

def test_exempt_register_stays_apart(tmp_path):
    code, output = run(tmp_path, base_layout(), "--exempt", "*cap$*", "*captured*")
    assert code == 0, output
    assert "unit u_a: 3 registers, 2 of 2 meet the row, 1 in a capture channel (apart)" in output
    assert ("Capture-channel registers held to the table (--exempt keeps apart only *cap$* *captured*): 0, "
            "0 of them meet every row") in output


def test_channel_register_not_exempt_is_held_and_fails(tmp_path):
    code, output = run(tmp_path, base_layout(), "--exempt", "*captured*")
    assert code == 1, output
    found = problems(output)
    assert any("target row unit, unit u_a: 1 of 3 registers miss the inventory within 200 um; worst "
               "u_a.cap$_DFF_P_" in p for p in found), output
    assert "unit u_a: 3 registers, 2 of 3 meet the row, 1 in a capture channel held" in output
    assert "  unit u_a: 1 held, 0 meet every row: u_a.cap$_DFF_P_" in output.splitlines()
    # without the option the same register stays apart, as in release 2.1
    code, output = run(tmp_path, base_layout())
    assert code == 0, output


def test_channel_register_held_meets_an_island_in_the_channel(tmp_path):
    layout = base_layout()
    island(layout, "s02", 330, 585)
    code, output = run(tmp_path, layout, "--exempt", "*captured*")
    assert code == 0, output
    assert "  unit u_a: 1 held, 1 meet every row: u_a.cap$_DFF_P_" in output.splitlines()


def test_name_patterns_take_brackets_literally():
    sys.path.insert(0, str(SCRIPT.parent))
    from check_spares import name_match
    assert name_match("u_ahb.hrdata[9]$_DFF_PN0_", "u_ahb.hrdata[9]*")
    assert not name_match("u_ahb.hrdata[19]$_DFF_PN0_", "u_ahb.hrdata[9]*")
    assert not name_match("u_ahb.hrdata9$_DFF_PN0_", "u_ahb.hrdata[9]*")
    assert name_match("u_dmem.g_capture[0].ahb_captured[3]$_DFF_PP0_", "*captured*")
    assert not name_match("u_ahb.saturation[0]$_DFF_PP0_", "*captured*")


# release 3.0: version pairs abutted (--version-pair-max) and beside their read register (--version-beside)

def hclk_read_registers(layout, x=600, y=150, clock="hclk"):
    """ID bits 8 to 15's read registers u_ahb.hrdata[8..15] on hclk, one under each version pair."""
    for bit in range(8):
        name = f"u_ahb.hrdata\\[{8 + bit}\\]$_DFF_PN0_"
        layout.cell(name, "sg13g2_sdfrbpq_1", x + 4 * bit, y)
        layout.net("hclk" if clock == "hclk" else "clk_buf", (name, "CLK"))
        layout.net("hresetn" if clock == "hclk" else "rst", (name, "RESET_B"))
        layout.net("se", (name, "SCE"))
        layout.net("func_lo", (name, "D"), (name, "SCD"))
        layout.net(f"hrdata{8 + bit}", (name, "Q"))
    return layout


def beside_layout(clock="hclk"):
    return hclk_read_registers(version_field(base_layout(), x=600, y=160), clock=clock)


BESIDE = ("--version-beside", "u_ahb.hrdata[{bit}]*", "--version-beside-max", "25")


def test_version_pairs_abutted_pass(tmp_path):
    code, output = run(tmp_path, version_field(base_layout()), "--version-pair-max", "5")
    assert code == 0, output
    assert "Version pairs within 5 um (tie-high to tie-low): 8 of 8" in output
    assert "Version read from the wiring: 0x02 (ID bits 15:8)" in output


def test_version_pair_far_apart_fails(tmp_path):
    layout = version_field(base_layout())
    layout.move("u_ahb.u_version.g_bit\\[3\\].u_low", 200, 0)
    code, output = run(tmp_path, layout, "--version-pair-max", "5")
    assert code == 1
    assert problems(output) == ["  - version bit 3 (ID bit 11): tie-high and tie-low 204.0 um apart, more than "
                                "5 um"], output
    assert "Version pairs within 5 um (tie-high to tie-low): 7 of 8" in output
    # every pair fails a bound below the 4 um of the abutted pairs
    code, output = run(tmp_path, version_field(base_layout()), "--version-pair-max", "3")
    assert code == 1
    assert len(problems(output)) == 8, output


def test_version_pairs_beside_their_registers_pass(tmp_path):
    code, output = run(tmp_path, beside_layout(), *BESIDE, spare_map_text=spare_map(base_layout()))
    assert code == 0, output
    lines = output.splitlines()
    assert ("Version pairs beside their hclk-side registers (u_ahb.hrdata[{bit}]*, within 25 um of the farther "
            "cell of the pair):") in lines
    assert "  bit 0 (ID bit 8): u_ahb.hrdata[8]$_DFF_PN0_ at (608.4, 151.9), tie-high 17.7 um, tie-low 21.7 um" \
        in lines
    assert sum(line.startswith("  bit ") and "u_ahb.hrdata[" in line for line in lines) == 8


def test_version_pair_away_from_its_register_fails(tmp_path):
    layout = beside_layout()
    layout.move("u_ahb.u_version.g_bit\\[5\\]", 0, 30)
    code, output = run(tmp_path, layout, *BESIDE)
    assert code == 1
    assert problems(output) == ["  - version bit 5 (ID bit 13): pair 51.7 um from u_ahb.hrdata[13]$_DFF_PN0_, "
                                "more than 25 um"], output
    assert "tie-high 47.7 um, tie-low 51.7 um (too far)" in output


def test_version_register_not_found_or_not_on_hclk_fails(tmp_path):
    layout = beside_layout()
    layout.remove("u_ahb.hrdata\\[12\\]$_DFF_PN0_")
    code, output = run(tmp_path, layout, *BESIDE)
    assert code == 1
    assert problems(output) == ["  - version bit 4 (ID bit 12): 0 registers match u_ahb.hrdata[12]*, one "
                                "expected"], output
    code, output = run(tmp_path, beside_layout(clock="clk"), *BESIDE)
    assert code == 1
    found = problems(output)
    assert "  - version bit 0 (ID bit 8): u_ahb.hrdata[8]$_DFF_PN0_ is clocked from clk, not hclk" in found, output
    assert len([p for p in found if "not hclk" in p]) == 8


def test_version_beside_options_go_together(tmp_path):
    for extra in (["--version-beside", "u_ahb.hrdata[{bit}]*"], ["--version-beside-max", "20"],
                  ["--version-beside", "u_ahb.hrdata[9]*", "--version-beside-max", "20"]):
        (tmp_path / "cells.lef").write_text(cell_lef())
        result = subprocess.run([sys.executable, str(SCRIPT), "--def", "x.def", "--lef", "x.lef", "--targets",
                                 "t.txt"] + extra, capture_output=True, text=True, timeout=60)
        assert result.returncode == 2, result
        assert "--version-beside" in result.stderr


# release 3.0: regional clock gates in front of the island gates (--regions)

def region(layout, k, islands, clock_net, x, y):
    """Regional gate spare_region<k>_cg on clock_net with its tie-low and tie-high abutted, driving the
    clock gates of the islands given."""
    p = f"spare_region{k}_"
    layout.cell(p + "cg", "sg13g2_slgcp_1", x, y)
    layout.cell(p + "tielo", "sg13g2_tielo", x + 7.2, y)
    layout.cell(p + "tiehi", "sg13g2_tiehi", x + 8.64, y)
    layout.net(clock_net, (p + "cg", "CLK"))
    layout.net("se", (p + "cg", "SCE"))
    layout.net(p + "enable", (p + "tielo", "L_LO"), (p + "cg", "GATE"))
    layout.net(p + "enable_high", (p + "tiehi", "L_HI"))
    layout.net(p + "gclk", (p + "cg", "GCLK"))
    for name in islands:
        layout.disconnect(f"spare_{name}_cg0", "CLK")
        layout.net(p + "gclk", (f"spare_{name}_cg0", "CLK"))
    return layout


def regional_layout():
    layout = base_layout()
    region(layout, 0, ["s00", "s01"], "clk_buf", 400, 140)
    region(layout, 1, ["h00"], "hclk", 560, 180)
    return layout


def run_regions(tmp_path, layout, *extra, map_layout=None):
    return run(tmp_path, layout, "--regions", *extra, spare_map_text=spare_map(map_layout or layout))


def test_regional_layout_passes(tmp_path):
    layout = regional_layout()
    code, output = run_regions(tmp_path, layout, "--write-map", str(tmp_path / "found.tsv"))
    assert code == 0, output
    lines = output.splitlines()
    assert "Regions: 2 regional clock gates, 3 of 3 islands behind one" in lines
    assert ("  region0: spare_region0_cg on clk, tie-high 1.4 um from the tie-low and 5.8 um from the gate; "
            "2 islands: s00 s01") in lines
    assert ("  region1: spare_region1_cg on hclk, tie-high 1.4 um from the tie-low and 5.8 um from the gate; "
            "1 islands: h00") in lines
    assert "Regional cells: 6 in 2 regions, area 76.2 um2" in lines
    # the islands' flops still count on their clocks, through the regional gates
    assert "clock hclk: 2 registers, 2 of 2 meet the row" in output
    found = (tmp_path / "found.tsv").read_text().splitlines()
    assert [line.split("\t")[:2] for line in found[1:]] == [["h00", "hclk"], ["s00", "clk"], ["s01", "clk"],
                                                            ["region0", "clk"], ["region1", "hclk"]]
    code, output = run(tmp_path, layout, "--regions", spare_map_text=(tmp_path / "found.tsv").read_text())
    assert code == 0, output


def test_regional_layout_without_the_option_fails_as_before(tmp_path):
    found = assert_fails(tmp_path, regional_layout(), "spare spare_region0_cg: name is not "
                         "spare_<island>_<role><k> with island s<nn> or h<nn>")
    assert any("spare spare_s00_cg0 (sg13g2_slgcp_1) CLK: traces to spare_region0_cg/GCLK, not the clk port"
               in p for p in found), found


def test_buffered_regional_clock_passes(tmp_path):
    # the tree builder may buffer the regional gate's GCLK net
    layout = regional_layout()
    layout.disconnect("spare_s01_cg0", "CLK")
    layout.cell("clkbuf_region0", "sg13g2_buf_1", 500, 140)
    layout.net("spare_region0_gclk", ("clkbuf_region0", "A"))
    layout.net("region0_leaf", ("clkbuf_region0", "X"), ("spare_s01_cg0", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 0, output
    assert "2 islands: s00 s01" in output


def test_island_gate_on_the_tree_itself_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("spare_s01_cg0", "CLK")
    layout.net("clk_buf", ("spare_s01_cg0", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert problems(output) == ["  - spare spare_s01_cg0 (sg13g2_slgcp_1) CLK: traces to port clk, not the GCLK "
                                "of a regional gate spare_region<k>_cg through clock buffers/inverters"], output
    assert "  islands behind no regional gate: s01" in output.splitlines()


def test_regional_gate_opened_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("spare_region0_cg", "GATE")
    layout.net("spare_region0_enable_high", ("spare_region0_cg", "GATE"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    found = problems(output)
    assert "  - region region0: spare_region0_cg GATE is not on the region's tie-low (net " \
           "spare_region0_enable_high)" in found, output
    assert any("spare spare_region0_cg (sg13g2_slgcp_1) GATE: on net spare_region0_enable_high driven by "
               "spare_region0_tiehi/L_HI (sg13g2_tiehi), not sg13g2_tielo" in p for p in found), output


def test_regional_tie_high_far_or_missing_fails(tmp_path):
    layout = regional_layout()
    layout.move("spare_region1_tiehi", 12, 0)
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert problems(output) == ["  - region region1: tie-high spare_region1_tiehi is 13.4 um from the tie-low "
                                "and 17.8 um from the gate, more than 10 um"], output
    layout = regional_layout()
    layout.remove("spare_region1_tiehi")
    del layout.nets["spare_region1_enable_high"]
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert problems(output) == ["  - region region1: 0 tie-high cells, one expected beside the tie-low"], output


def test_regional_tie_high_loaded_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("spare_s00_buf0", "A")
    layout.net("spare_region0_enable_high", ("spare_s00_buf0", "A"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    found = problems(output)
    assert "  - region region0: tie-high spare_region0_tiehi drives 1 pins; it stands unloaded until a change " \
           "opens the region" in found, output


def test_regional_gate_through_a_spare_or_on_the_wrong_clock_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("spare_s00_buf0", "A")
    layout.disconnect("spare_region0_cg", "CLK")
    layout.net("clk_buf", ("spare_s00_buf0", "A"))
    layout.net("spare_s00_buf0_x", ("spare_s00_buf0", "X"), ("spare_region0_cg", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert "  - region region0: spare_region0_cg CLK traces to port clk through spare spare_s00_buf0, not the clk " \
           "or hclk port through the tree's buffers/inverters" in problems(output), output
    layout = regional_layout()
    layout.disconnect("spare_region1_cg", "CLK")
    layout.net("clk_buf", ("spare_region1_cg", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert problems(output) == ["  - region region1: spare_region1_cg on clk serves islands on hclk",
                                "  - map island region1: clock hclk, the regional gate is on clk",
                                "  - target row hclk, clock hclk: 2 of 2 registers miss the inventory within 150 um; "
                                "worst u_ahb.h0: flop 0/1"], output


def test_regional_gate_serving_no_island_fails(tmp_path):
    layout = regional_layout()
    region(layout, 2, [], "clk_buf", 800, 140)
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert problems(output) == ["  - region region2: spare_region2_cg serves no island"], output
    assert "  region2: spare_region2_cg on clk" in output


def test_regional_clock_to_a_functional_flop_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("u_a.r\\[0\\]$_DFF_P_", "CLK")
    layout.net("spare_region0_gclk", ("u_a.r\\[0\\]$_DFF_P_", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert "  - region region0: spare_region0_cg GCLK reaches 1 pins that are not CLK of an island's clock gate " \
           "(e.g. u_a.r[0]$_DFF_P_/CLK)" in problems(output), output


def test_layout_without_regions_fails_the_option(tmp_path):
    code, output = run(tmp_path, base_layout(), "--regions", spare_map_text=spare_map(base_layout()))
    assert code == 1
    found = problems(output)
    assert "  - regions: no regional clock gate (no placed component named spare_region<k>_...)" in found, output
    assert sum("not the GCLK of a regional gate" in p for p in found) == 3, output


# the clock-window report's self-test judges the report of a skewed branch

SELFTEST = SCRIPT.with_name("clock_window_selftest.py")
SKEWED_REPORT = """Clock window of the spare flops: layout.def
Self-test: sg13g2_dlygate4sd3_1 in front of spare_s05_cg0/CLK

Clock clk: 4842 function flops, arrival min 2.1134, 1% 2.1357, median 2.2171, 99% 2.3075, max 2.3657 ns
  region1        16    2.1417    2.8419    0.0000    0.4762  2 outside the window

  self-test flop spare_s05_ff0 at 2.8419 ns
  self-test flop spare_s05_ff1 at 2.8419 ns

clock window: FAIL (2 problems)
  - clock clk, region region1: spare_s05_ff0 (island s05) arrives at 2.8419 ns, outside the window 2.1134 to 2.3657 ns
  - clock clk, region region1: spare_s05_ff1 (island s05) arrives at 2.8419 ns, outside the window 2.1134 to 2.3657 ns
"""


def judge(text, status=1, island="s05"):
    sys.path.insert(0, str(SCRIPT.parent))
    from clock_window_selftest import judge as judge_report
    return judge_report(text, status, island)


def test_selftest_passes_on_the_skewed_island_alone():
    assert judge(SKEWED_REPORT) == []


@pytest.mark.parametrize("text, status, expected", [
    (SKEWED_REPORT, 0, "the session exited 0 on the skewed branch"),
    (None, 1, "the session wrote no report"),
    (SKEWED_REPORT.split("\nclock window: FAIL")[0] + "\nclock window: PASS\n", 1,
     "the report does not end in 'clock window: FAIL'"),
    (SKEWED_REPORT.replace("  - clock clk, region region1: spare_s05_ff1 (island s05) arrives at 2.8419 ns, outside the "
                           "window 2.1134 to 2.3657 ns\n", ""), 1, "flops of the island within the window: spare_s05_ff1"),
    (SKEWED_REPORT + "  - clock hclk, region region8: spare_h04_ff0 (island h04) arrives at 1.2000 ns, outside the window "
                     "0.9837 to 1.1337 ns\n", 1, "a problem other than a flop of island s05 outside the window"),
    (SKEWED_REPORT + "  - register spare_s07_ff0 (0 clocks)\n", 1, "a problem other than a flop of island s05"),
    (SKEWED_REPORT.replace("Self-test: sg13g2_dlygate4sd3_1 in front of spare_s05_cg0/CLK\n", ""), 1,
     "the report does not name the delay cell"),
])
def test_selftest_fails_unless_the_skewed_island_fails_the_check(text, status, expected):
    found = judge(text, status)
    assert any(expected in p for p in found), found


def test_selftest_driver_runs_the_session(tmp_path):
    session = ("import os, sys; from pathlib import Path; "
               "assert os.environ['CLOCK_WINDOW_SKEW_ISLAND'] == 's05'; "
               "Path(os.environ['CLOCK_WINDOW_REPORT']).write_text(sys.argv[1]); sys.exit(int(sys.argv[2]))")
    args = [sys.executable, str(SELFTEST), "--island", "s05", "--report", str(tmp_path / "report.txt"),
            "--log", str(tmp_path / "log.txt"), "--", sys.executable, "-c", session]
    result = subprocess.run(args + [SKEWED_REPORT, "1"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("clock window self-test: PASS (a delay cell in front of spare_s05_cg0 puts 2 "
                                    "flops outside the window and the check fails)")
    # the same session passing the check fails the self-test
    result = subprocess.run(args + [SKEWED_REPORT, "0"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "the session exited 0 on the skewed branch" in result.stdout
    # a session that cannot start fails it too
    result = subprocess.run(args[:9] + [str(tmp_path / "no_such_program")], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 1
    assert "clock window self-test: FAIL (the session did not run" in result.stdout


def test_buffered_island_branch_passes_with_regions(tmp_path):
    # the tree builder may buffer an island gate's branch to its flops
    layout = regional_layout()
    layout.disconnect("spare_s00_ff0", "CLK")
    layout.disconnect("spare_s00_ff1", "CLK")
    layout.cell("clkbuf_0_spare_s00_gclk", "sg13g2_buf_1", 410, 100)
    layout.net("spare_s00_gclk", ("clkbuf_0_spare_s00_gclk", "A"))
    layout.net("clknet_0_spare_s00_gclk", ("clkbuf_0_spare_s00_gclk", "X"), ("spare_s00_ff0", "CLK"),
               ("spare_s00_ff1", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 0, output


def test_buffered_branch_from_another_island_fails(tmp_path):
    layout = regional_layout()
    layout.disconnect("spare_s00_ff0", "CLK")
    layout.cell("clkbuf_0_spare_s01_gclk", "sg13g2_buf_1", 410, 100)
    layout.net("spare_s01_gclk", ("clkbuf_0_spare_s01_gclk", "A"))
    layout.net("clknet_0_spare_s01_gclk", ("clkbuf_0_spare_s01_gclk", "X"), ("spare_s00_ff0", "CLK"))
    code, output = run_regions(tmp_path, layout)
    assert code == 1
    assert any("spare spare_s00_ff0 (sg13g2_sdfrbpq_1) CLK" in p for p in problems(output)), output
    assert any("spare spare_s01_cg0 (sg13g2_slgcp_1) GCLK: drives 1 pins that are not CLK of its island's spare "
               "flops" in p for p in problems(output)), output
