import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("find_changes.py")

LIBERTY = """library (small) {
  cell (buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (and2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A*B)"; }
  }
  cell (or2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A+B)"; }
  }
  cell (dff_1) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""


def netlist(body, inputs="a, b, c", buses=""):
    return f"""module top(clk, {inputs}, y);
  input clk;
  input {inputs};
  {buses}
  output y;
{body}
endmodule
"""


# y is a register loaded from and2(a, b); r2 takes nand2(b, c)
OLD = netlist("""  and2_1 g1 (.A(a), .B(b), .X(n1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(n1), .Q(y));
  nand2_1 g2 (.A(b), .B(c), .Y(n2));
  dff_1 \\r2$_DFF_P_  (.CLK(clk), .D(n2), .Q(q2));""")


def write(tmp_path, new, old=OLD, routed=None):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "old.v").write_text(old)
    (tmp_path / "new.v").write_text(new)
    (tmp_path / "routed.v").write_text(routed or old)


def run(tmp_path, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--old", str(tmp_path / "old.v"),
                             "--new", str(tmp_path / "new.v"), "--routed", str(tmp_path / "routed.v"),
                             "--liberty", str(tmp_path / "cells.lib"), "--plan", str(tmp_path / "plan.tcl"),
                             "--report", str(tmp_path / "changes.rpt"), *extra], capture_output=True, text=True)
    return result


def test_changed_gate_is_copied_and_its_end_rewired(tmp_path):
    write(tmp_path, netlist("""  or2_1 h7 (.A(a), .B(b), .X(m1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(m1), .Q(y));
  nand2_1 h8 (.A(c), .B(b), .Y(m2));
  dff_1 \\r2$_DFF_P_  (.CLK(clk), .D(m2), .Q(q2));"""))
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    plan = (tmp_path / "plan.tcl").read_text()
    assert "cell {eco1_h7} or2_1 {A {net a} B {net b} X {new eco1_m1}}" in plan
    assert "rewire {r1$_DFF_P_} D {new eco1_m1}" in plan
    assert "r2$_DFF_P_" not in plan.split("rewire", 1)[1]
    assert "ends whose function changed: 1" in result.stdout


def test_restructured_logic_is_not_a_change(tmp_path):
    # the same functions built otherwise: inputs swapped and an inverter pair added
    write(tmp_path, netlist("""  and2_1 h1 (.A(b), .B(a), .X(m0));
  inv_1 h2 (.A(m0), .Y(m3));
  inv_1 h3 (.A(m3), .Y(m1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(m1), .Q(y));
  nand2_1 h4 (.A(b), .B(c), .Y(m2));
  dff_1 \\r2$_DFF_P_  (.CLK(clk), .D(m2), .Q(q2));"""))
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "ends whose function changed: 0" in result.stdout
    assert "rewire" not in (tmp_path / "plan.tcl").read_text()


def test_new_register_is_planned(tmp_path):
    write(tmp_path, OLD.replace("endmodule", """  dff_1 \\s1$_DFF_P_  (.CLK(clk), .D(n2), .Q(q3));
endmodule"""))
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "flop {s1$_DFF_P_} dff_1 {CLK {clock clk} D {net n2} Q {new q3}}" in (tmp_path / "plan.tcl").read_text()


def test_rare_change_is_found(tmp_path):
    # r1 loads a only when the 16-bit word w equals 0xA5C3, which uniform patterns never give: the
    # solver refutes the equality that the patterns suggest, and with the bias the patterns show it
    wide = "wire [15:0] w;"
    terms = [f"  {'buf_1' if (0xA5C3 >> bit) & 1 else 'inv_1'} t{bit} (.A(w[{bit}]), .{'X' if (0xA5C3 >> bit) & 1 else 'Y'}(k{bit}));"
             for bit in range(16)]
    tree = []
    level = [f"k{bit}" for bit in range(16)]
    count = 0
    while len(level) > 1:
        following = []
        for first, second in zip(level[0::2], level[1::2]):
            tree.append(f"  and2_1 u{count} (.A({first}), .B({second}), .X(v{count}));")
            following.append(f"v{count}")
            count += 1
        level = following
    hit = level[0]
    old = netlist("""  and2_1 g1 (.A(a), .B(b), .X(n1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(n1), .Q(y));""", inputs="a, b", buses="input [15:0] w;")
    new = netlist("\n".join(terms + tree) + f"""
  inv_1 e1 (.A({hit}), .Y(nh));
  and2_1 e2 (.A(nh), .B(b), .X(m0));
  and2_1 e3 (.A(a), .B(m0), .X(m1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(m1), .Q(y));""", inputs="a, b", buses="input [15:0] w;")
    write(tmp_path, new, old=old)
    plain = run(tmp_path)
    assert plain.returncode == 0, plain.stderr
    assert "ends whose function changed: 1" in plain.stdout
    assert "round 1: 1 nets equal on 4096 patterns though unlike in structure, 1 small enough for the solver, " \
        "1 shown unequal" in plain.stdout
    biased = run(tmp_path, "--bias", "w=0xA5C3")
    assert biased.returncode == 0, biased.stderr
    assert "ends whose function changed: 1" in biased.stdout
    assert "round 1: 0 nets equal" in biased.stdout


def test_unparsed_netlist_fails(tmp_path):
    write(tmp_path, OLD.replace("and2_1 g1 (.A(a), .B(b), .X(n1));", "and2_1 g1 .A(a);"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_register_missing_from_the_routed_netlist_fails(tmp_path):
    routed = OLD.replace("dff_1 \\r2$_DFF_P_  (.CLK(clk), .D(n2), .Q(q2));", "")
    write(tmp_path, netlist("""  or2_1 h7 (.A(a), .B(q2), .X(m1));
  dff_1 \\r1$_DFF_P_  (.CLK(clk), .D(m1), .Q(y));
  nand2_1 h8 (.A(b), .B(c), .Y(m2));
  dff_1 \\r2$_DFF_P_  (.CLK(clk), .D(m2), .Q(q2));"""), routed=routed)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "has no net in the routed netlist" in result.stderr


def test_bias_given_twice_fails(tmp_path):
    write(tmp_path, OLD)
    result = run(tmp_path, "--bias", "a=1", "a=0")
    assert result.returncode == 1
    assert "bias: a is given twice" in result.stderr
