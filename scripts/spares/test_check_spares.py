"""Tests of the spare-cell check on small synthetic DEF, LEF, targets and map files."""

import subprocess
import sys
from pathlib import Path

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


def spare_map(layout, drop=()):
    rows = {}
    for name, comp in layout.comps.items():
        if name.startswith("spare_") and name not in drop:
            rows.setdefault(name.split("_")[1], []).append(f"{name}:{comp[0]}")
    lines = ["island\tclock\tx_um\ty_um\tcells"]
    for island_name, cells in sorted(rows.items()):
        clock = "hclk" if island_name.startswith("h") else "clk"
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
