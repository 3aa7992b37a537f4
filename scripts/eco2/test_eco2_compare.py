"""The comparison of release 2.2's DEF with release 2.1's, on small layouts: each check fails once."""

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import compare  # noqa: E402
import wires  # noqa: E402
from sample_layouts import NET_A, NET_N1, NET_N2, NET_N3, TECH_LEF, layout  # noqa: E402

SCRIPT = Path(__file__).with_name("compare.py")

NET_N2_REROUTED = """    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 5600 2400 ) ( 7600 * )
      NEW Metal2 ( 5600 2400 ) ( * 2800 ) ;
"""
NET_N3_JOINED = """    - n3 ( u3 Y ) ( u1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 7600 2400 ) ( 1400 * ) ;
"""


def run(tmp_path, base, new, changed, held=("TopMetal1",)):
    paths = {}
    for name, text in (("base.def", base), ("new.def", new), ("tech.lef", TECH_LEF)):
        paths[name] = tmp_path / name
        paths[name].write_text(text)
    tech = wires.tech_vias([paths["tech.lef"]])
    return compare.compare(compare.Layout(paths["base.def"]), compare.Layout(paths["new.def"]), tech, changed, set(held))


def test_unchanged_layout_passes(tmp_path):
    failures, layers, rerouted = run(tmp_path, layout(), layout(), [])
    assert failures == [] and layers == {} and rerouted == []


def test_rerouted_changed_net_passes_with_its_layers(tmp_path):
    new = layout(nets=[NET_A, NET_N1, NET_N2_REROUTED, NET_N3])
    failures, layers, rerouted = run(tmp_path, layout(), new, [])
    # the pins are unchanged, so the net is no changed one and the comparison says so
    assert any("held nets were rerouted" in failure for failure in failures)
    assert rerouted == ["n2"] and sorted(layers) == ["Metal1", "Metal2", "Metal3", "Via1"]


def test_joined_net_passes(tmp_path):
    new = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_JOINED])
    failures, layers, rerouted = run(tmp_path, layout(), new, ["n3"])
    assert failures == [] and rerouted == ["n3"] and sorted(layers) == ["Metal2"]


def test_moved_component_fails(tmp_path):
    components = [
        "    - u1 sg13g2_inv_1 + PLACED ( 1000 2000 ) N ;\n",
        "    - u2 sg13g2_inv_1 + PLACED ( 5480 2000 ) FS ;\n",
        "    - u3 sg13g2_inv_1 + PLACED ( 7000 2000 ) N ;\n",
        "    - FILLER_1 sg13g2_fill_1 + PLACED ( 9000 2000 ) N ;\n",
    ]
    failures, _, _ = run(tmp_path, layout(), layout(components=components), [])
    assert len(failures) == 1 and "u2: sg13g2_inv_1 PLACED 5000 2000 FS -> sg13g2_inv_1 PLACED 5480 2000 FS" in failures[0]


def test_resized_and_removed_components_fail(tmp_path):
    components = [
        "    - u1 sg13g2_inv_2 + PLACED ( 1000 2000 ) N ;\n",
        "    - u2 sg13g2_inv_1 + PLACED ( 5000 2000 ) FS ;\n",
        "    - u3 sg13g2_inv_1 + PLACED ( 7000 2000 ) N ;\n",
    ]
    failures, _, _ = run(tmp_path, layout(), layout(components=components), [])
    assert "3 components" not in failures[0] and "2 components differ" in failures[0]
    assert "FILLER_1 removed" in failures[0]


def test_changed_metal5_wire_of_held_net_fails(tmp_path):
    moved = NET_N1.replace("( 1200 3000 ) ( 5200 * )", "( 1200 3000 ) ( 5680 * )")
    failures, layers, rerouted = run(tmp_path, layout(), layout(nets=[NET_A, moved, NET_N2, NET_N3]), [],
                                     held=("Metal5", "Via4"))
    assert rerouted == ["n1"] and sorted(layers) == ["Metal5"]
    assert any("held nets were rerouted, such as n1" in failure for failure in failures)
    assert any("held layers differ: Metal5" in failure for failure in failures)


def test_changed_supply_wire_fails(tmp_path):
    special = "      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 ) ;\n"
    failures, layers, _ = run(tmp_path, layout(), layout(special=special), [])
    assert failures == ["special net VDD differs on Metal5"] and layers == {"Metal5": ["VDD"]}


def test_moved_port_fails(tmp_path):
    failures, _, _ = run(tmp_path, layout(), layout(pins="        + PLACED ( 980 100000 ) S ;\n"), [])
    assert failures == ["1 ports differ: a"]


def test_unlisted_rewired_net_fails(tmp_path):
    new = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_JOINED])
    failures, _, _ = run(tmp_path, layout(), new, [])
    assert any("the nets whose pins changed (n3) are not the changed nets listed (none)" in failure
               for failure in failures)


def test_command_fails_on_held_layer(tmp_path):
    moved = NET_N1.replace("( 1200 3000 ) ( 5200 * )", "( 1200 3000 ) ( 5680 * )")
    (tmp_path / "base.def").write_text(layout())
    (tmp_path / "new.def").write_text(layout(nets=[NET_A, moved, NET_N2, NET_N3]))
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "changed.txt").write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
                             "--new", str(tmp_path / "new.def"), "--lef", str(tmp_path / "tech.lef"),
                             "--changed", str(tmp_path / "changed.txt"), "--held-layers", "Metal5",
                             "--report", str(tmp_path / "layers.rpt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "held layers differ: Metal5" in result.stdout
    assert "result: FAIL" in (tmp_path / "layers.rpt").read_text()


@pytest.mark.parametrize("changed", [["n3"]])
def test_command_passes_and_reports_lengths(tmp_path, changed):
    (tmp_path / "base.def").write_text(layout())
    (tmp_path / "new.def").write_text(layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_JOINED]))
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "changed.txt").write_text("\n".join(changed) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
                             "--new", str(tmp_path / "new.def"), "--lef", str(tmp_path / "tech.lef"),
                             "--changed", str(tmp_path / "changed.txt"), "--held-layers", "Metal5",
                             "--goal-layers", "Metal5", "Via4", "--report", str(tmp_path / "layers.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "layers.rpt").read_text()
    assert "n3\tafter\t2\t0.00\t6.20\t0.00\t0.00\t0.00\t0\t0\t0\t0" in report
    assert "layers meant to stay: Metal5 Via4; met" in report and "result: pass" in report
