"""The view checks pass on a small block written as the flow writes its views, and fail on edited copies."""

import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

# small block, 100 x 50 um, pins on the north edge, supplies on TopMetal1
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  10.1 49.28 10.3 50 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20.1 49.28 20.3 50 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  30.1 49.28 30.3 50 ;
    END
  END data[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  40.1 49.28 40.3 50 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 62.2 45 ;
        RECT  80 5 82.2 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 5 72.2 45 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END blk
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 61100 25000 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 81100 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 71100 25000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10200 49640 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20200 49640 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30200 49640 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 40200 49640 ) N ;
END PINS
END DESIGN
"""

NETLIST = """// generated-by: the router
module blk (clk,
    hclk,
    ready,
    data);
 input clk;
 input hclk;
 output ready;
 input [1:0] data;

 wire _001_;

 sg13g2_buf_1 u_buffer (.A(data[0]),
    .X(ready));
endmodule
"""

SDC = """create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
"""

LIBERTY = """/* generated-by: the router */
library (blk_CORNER) {
  comment : "";
  delay_model : table_lookup;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  library_features(report_delay_calculation);
  nom_process : 1.0;
  nom_temperature : TEMPERATURE;
  nom_voltage : VOLTAGE;
  voltage_map("VDD", VOLTAGE);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039156");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("blk") {
    area : 5000.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0222;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.63946,0.64124,0.64321");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[1]") {
      direction : input;
    }
    pin("data[0]") {
      direction : input;
    }
    }
  }
}
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "blk"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT SCALE PF
*R_UNIT 1 OHM

*NAME_MAP
*1 _001_

*PORTS
clk I
data[0] I
data[1] I
hclk I
ready O

*D_NET *1 0.0101907
*CONN
*END
"""

CORNERS = {"slow_1p08V_125C": ("1.08", "125.0", "1.12"), "fast_1p32V_m40C": ("1.32", "-40.0", "0.88")}


def write_views(folder, edit=None):
    """Writes the small block's views; edit(name, text) may change any of them."""
    files = {"blk.lef": LEF, "blk.def": DEF, "blk.v": NETLIST, "func.sdc": SDC}
    for corner, (voltage, temperature, scale) in CORNERS.items():
        files[f"blk_{corner}.lib"] = LIBERTY.replace("CORNER", corner).replace("VOLTAGE", voltage) \
            .replace("TEMPERATURE", temperature)
        files[f"blk_{corner}.spef"] = SPEF.replace("SCALE", scale)
    for name, text in files.items():
        if edit:
            text = edit(name, text)
        if text is not None:
            (folder / name).write_text(text)


def edited(target, old, new):
    def edit(name, text):
        if name != target:
            return text
        assert old in text, f"'{old}' not in {name}"
        return text.replace(old, new)
    return edit


def check_abstract(folder):
    command = [sys.executable, str(SCRIPTS / "check_abstract.py"), "--lef", str(folder / "blk.lef"),
               "--def", str(folder / "blk.def"), "--top", "blk", "--reserved-layer", "TopMetal2"]
    return subprocess.run(command, capture_output=True, text=True)


def check_timing(folder):
    command = [sys.executable, str(SCRIPTS / "check_timing_views.py"), "--views", str(folder), "--top", "blk",
               "--corners", *CORNERS, "--sdc", str(folder / "func.sdc"), "--cap-scale", "slow 1.12 fast 0.88 typ 1.0"]
    return subprocess.run(command, capture_output=True, text=True)


def abstract_fails(tmp_path, edit, message):
    write_views(tmp_path, edit)
    result = check_abstract(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def timing_fails(tmp_path, edit, message, code=1):
    write_views(tmp_path, edit)
    result = check_timing(tmp_path)
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


# abstract

def test_abstract_passes(tmp_path):
    write_views(tmp_path)
    result = check_abstract(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "abstract check: pass, 6 pins (4 signal pins on the north edge)" in result.stdout


def test_pin_missing_from_lef_fails(tmp_path):
    start = LEF.index("  PIN data[1]")
    end = LEF.index("  END data[1]\n") + len("  END data[1]\n")
    abstract_fails(tmp_path, edited("blk.lef", LEF[start:end], ""), "pin data[1] of the DEF is missing from the LEF")


def test_pin_moved_in_lef_fails(tmp_path):
    abstract_fails(tmp_path, edited("blk.lef", "RECT  20.1 49.28 20.3 50 ;", "RECT  20.58 49.28 20.78 50 ;"),
                   "pin data[0]: DEF shape on Metal4")


def test_pin_on_other_layer_fails(tmp_path):
    abstract_fails(tmp_path, edited("blk.lef", "LAYER Metal2 ;\n        RECT  40.1", "LAYER Metal3 ;\n        RECT  40.1"),
                   "pin ready: LEF shape on Metal3")


def test_direction_changed_fails(tmp_path):
    abstract_fails(tmp_path, edited("blk.lef", "DIRECTION OUTPUT", "DIRECTION INPUT"),
                   "pin ready: direction INPUT in the LEF, OUTPUT in the DEF")


def test_pin_on_west_edge_fails(tmp_path):
    def edit(name, text):
        if name == "blk.lef":
            return text.replace("RECT  30.1 49.28 30.3 50 ;", "RECT  0 20.1 0.72 20.3 ;")
        if name == "blk.def":
            return text.replace("( -100 -360 ) ( 100 360 )\n        + FIXED ( 30200 49640 ) N",
                                "( -100 -360 ) ( 100 360 )\n        + FIXED ( 360 20200 ) E")
        return text
    abstract_fails(tmp_path, edit, "pin data[1] on Metal4 is not on the north edge")


def test_ground_pin_missing_fails(tmp_path):
    def edit(name, text):
        if name == "blk.lef":
            return text[:text.index("  PIN VSS")] + text[text.index("  END VSS\n") + len("  END VSS\n"):]
        if name == "blk.def":
            start = text.index("    - VSS")
            return text[:start] + text[text.index("    - clk"):]
        return text
    abstract_fails(tmp_path, edit, "the LEF has no ground pin with a shape")


def test_obstruction_on_topmetal2_fails(tmp_path):
    abstract_fails(tmp_path, edited("blk.lef", "  END\nEND blk", "    LAYER TopMetal2 ;\n     RECT  0 0 100 50 ;\n  END\nEND blk"),
                   "the LEF has an obstruction on TopMetal2")


def test_supply_on_topmetal2_fails(tmp_path):
    def edit(name, text):
        return text.replace("TopMetal1 ;\n        RECT  70 5", "TopMetal2 ;\n        RECT  70 5") if name == "blk.lef" \
            else text.replace("LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )\n        + FIXED ( 71100",
                              "LAYER TopMetal2 ( -1100 -20000 ) ( 1100 20000 )\n        + FIXED ( 71100")
    abstract_fails(tmp_path, edit, "pin VSS has a shape on TopMetal2")


def test_outline_differs_fails(tmp_path):
    abstract_fails(tmp_path, edited("blk.lef", "SIZE 100 BY 50 ;", "SIZE 100 BY 50.4 ;"), "differs from the DEF's die")


def test_unreadable_lef_cannot_pass(tmp_path):
    write_views(tmp_path, edited("blk.lef", "MACRO blk", "MACRO other"))
    result = check_abstract(tmp_path)
    assert result.returncode == 2
    assert "abstract check: cannot run: LEF has no macro blk" in result.stdout


# timing views

def test_timing_views_pass(tmp_path):
    write_views(tmp_path)
    result = check_timing(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "timing views check: pass, 4 ports and clocks clk hclk at 2 corners" in result.stdout


def test_port_missing_from_liberty_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_fast_1p32V_m40C.lib", 'pin("ready")', 'pin("ready_out")'),
                 "fast_1p32V_m40C: port ready of the netlist is missing from the Liberty view")


def test_direction_changed_in_liberty_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_slow_1p08V_125C.lib", "      bus_type : data;\n      direction : input;",
                                  "      bus_type : data;\n      direction : output;"),
                 "slow_1p08V_125C: port data is ('output', (1, 0)) in the Liberty view")


def test_bus_width_changed_fails(tmp_path):
    def edit(name, text):
        if name != "blk_slow_1p08V_125C.lib":
            return text
        text = text.replace("bit_width : 2;\n    bit_from : 1;", "bit_width : 3;\n    bit_from : 2;")
        return text.replace('    pin("data[1]") {', '    pin("data[2]") {\n      direction : input;\n    }\n    pin("data[1]") {')
    timing_fails(tmp_path, edit, "slow_1p08V_125C: port data is ('input', (2, 0)) in the Liberty view")


def test_clock_pin_lost_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_fast_1p32V_m40C.lib", "      direction : input;\n      clock : true;\n    }",
                                  "      direction : input;\n    }"),
                 "fast_1p32V_m40C: clock pins ['clk'], the constraints clock ['clk', 'hclk']")


def test_view_of_other_corner_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_fast_1p32V_m40C.lib", "nom_voltage : 1.32;", "nom_voltage : 1.08;"),
                 "fast_1p32V_m40C: nom_voltage is 1.08, the corner's is 1.32")


def test_nominal_spef_at_slow_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_slow_1p08V_125C.spef", "*C_UNIT 1.12 PF", "*C_UNIT 1 PF"),
                 "slow_1p08V_125C: SPEF capacitance unit is 1 PF, the corner's is 1.12 PF")


def test_spef_port_missing_fails(tmp_path):
    timing_fails(tmp_path, edited("blk_fast_1p32V_m40C.spef", "data[1] I\n", ""),
                 "fast_1p32V_m40C: SPEF ports differ from the netlist's (missing ['data[1]']")


def test_missing_spef_cannot_pass(tmp_path):
    timing_fails(tmp_path, lambda name, text: None if name == "blk_fast_1p32V_m40C.spef" else text,
                 "timing views check: cannot run", code=2)


def test_clock_not_a_netlist_input_cannot_pass(tmp_path):
    timing_fails(tmp_path, edited("func.sdc", "[get_ports hclk]", "[get_ports fclk]"),
                 "clock fclk is not an input of the netlist", code=2)


# abstract against a reference abstract

def check_against_reference(folder, reference_edit=None):
    reference = LEF if reference_edit is None else reference_edit("blk_reference.lef", LEF)
    (folder / "blk_reference.lef").write_text(reference)
    command = [sys.executable, str(SCRIPTS / "check_abstract.py"), "--lef", str(folder / "blk.lef"),
               "--def", str(folder / "blk.def"), "--top", "blk", "--reserved-layer", "TopMetal2",
               "--reference-lef", str(folder / "blk_reference.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def reference_fails(tmp_path, reference_edit, message):
    write_views(tmp_path)
    result = check_against_reference(tmp_path, reference_edit)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_same_as_reference_passes(tmp_path):
    write_views(tmp_path)
    result = check_against_reference(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pins and outline as in" in result.stdout


def test_pin_moved_against_reference_fails(tmp_path):
    reference_fails(tmp_path, edited("blk_reference.lef", "RECT  20.1 49.28 20.3 50 ;", "RECT  20.58 49.28 20.78 50 ;"),
                    "pin data[0]: reference shape on Metal4 at (20.580, 49.280, 20.780, 50.000) is not in the LEF")


def test_pin_direction_against_reference_fails(tmp_path):
    reference_fails(tmp_path, edited("blk_reference.lef", "DIRECTION OUTPUT", "DIRECTION INPUT"),
                    "pin ready: direction OUTPUT in the LEF, INPUT in the reference LEF")


def test_pin_missing_from_reference_fails(tmp_path):
    start = LEF.index("  PIN data[1]")
    end = LEF.index("  END data[1]\n") + len("  END data[1]\n")
    reference_fails(tmp_path, edited("blk_reference.lef", LEF[start:end], ""),
                    "pin data[1] of the LEF is not in the reference LEF")


def test_outline_against_reference_fails(tmp_path):
    def edit(name, text):
        return text.replace("CLASS BLOCK ;", "CLASS BLOCK BLACKBOX ;").replace("SIZE 100 BY 50 ;", "SIZE 100 BY 50.4 ;") \
            .replace("  SIZE", "  ORIGIN 1 0 ;\n  SIZE")
    write_views(tmp_path)
    result = check_against_reference(tmp_path, edit)
    assert result.returncode == 1, result.stdout + result.stderr
    for message in ("CLASS BLOCK differs from the reference LEF's BLOCK BLACKBOX",
                    "SIZE 100.000 50.000 differs from the reference LEF's 100.000 50.400",
                    "ORIGIN 0.000 0.000 differs from the reference LEF's 1.000 0.000"):
        assert message in result.stdout, result.stdout


def test_obstruction_layer_against_reference_fails(tmp_path):
    reference_fails(tmp_path, edited("blk_reference.lef", "    LAYER TopMetal1 ;\n     RECT  0 0 100 50 ;\n", ""),
                    "the LEF has an obstruction on TopMetal1, the reference LEF has none")


def test_unreadable_reference_cannot_pass(tmp_path):
    write_views(tmp_path)
    result = check_against_reference(tmp_path, edited("blk_reference.lef", "MACRO blk", "MACRO other"))
    assert result.returncode == 2
    assert "abstract check: cannot run: LEF has no macro blk" in result.stdout


# SPEF against a reference SPEF of the same layout

def compare_spef(folder, edit=None):
    reference = SPEF.replace("SCALE", "1")
    spef = reference if edit is None else edit(reference)
    (folder / "reference.spef").write_text(reference)
    (folder / "blk.spef").write_text(spef)
    command = [sys.executable, str(SCRIPTS / "compare_spef.py"), "--spef", str(folder / "blk.spef"),
               "--reference", str(folder / "reference.spef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_spef_passes(tmp_path):
    result = compare_spef(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SPEF comparison: pass, 1 nets, total 0.0102 pF against 0.0102 pF (ratio 1.00000)" in result.stdout


def test_net_capacitance_differs_fails(tmp_path):
    result = compare_spef(tmp_path, lambda text: text.replace("*D_NET *1 0.0101907", "*D_NET *1 0.0103907"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "net _001_: 10.3907 fF against 10.1907 fF" in result.stdout


def test_scaled_unit_fails(tmp_path):
    result = compare_spef(tmp_path, lambda text: text.replace("*C_UNIT 1 PF", "*C_UNIT 1.12 PF"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(ratio 1.12000)" in result.stdout


def test_net_missing_fails(tmp_path):
    result = compare_spef(tmp_path, lambda text: text.replace("*1 _001_", "*1 _002_"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "net _001_ of the reference is missing" in result.stdout


def test_spef_without_unit_cannot_pass(tmp_path):
    result = compare_spef(tmp_path, lambda text: text.replace("*C_UNIT 1 PF\n", ""))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "SPEF comparison: cannot run" in result.stdout
