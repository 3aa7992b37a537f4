"""DEF wiring read as pieces and shapes, and the connectivity of a net's shapes and pins."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import wires  # noqa: E402
from sample_layouts import NET_N1, layout  # noqa: E402


def test_pieces_of_a_net():
    pieces = wires.routing(NET_N1)
    assert [piece.kind for piece in pieces] == ["seg", "via", "via", "rect"]
    assert pieces[0].start == (1200, 3000, None) and pieces[0].end == (5200, 3000, None)
    assert pieces[1].via == "Via4_YX" and pieces[1].layer == "Metal4" and pieces[1].start[:2] == (1200, 3000)
    assert pieces[3].box == (1100, 2445, 1300, 2965)


def test_taper_extension_and_special_width():
    text = """    - c ( x A ) ( y Z ) + USE CLOCK + NONDEFAULTRULE R
      + ROUTED Metal2 TAPER ( 100 200 ) ( * 900 30 ) ;
"""
    piece = wires.routing(text)[0]
    assert piece.taper and piece.end == (100, 900, 30)
    assert wires.rectangle(piece, 200) == (0, 100, 200, 930)
    special = wires.routing("      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 500 ) ( 900 500 ) ;\n", special=True)
    assert special[0].width == 2000 and wires.rectangle(special[0], 2000) == (-1000, -500, 1900, 1500)


def test_unread_wiring_fails():
    with pytest.raises(ValueError, match="not read"):
        wires.routing("      + ROUTED Metal2 ( 0 0 ) Via1_XY N ;\n")
    with pytest.raises(ValueError, match="neither horizontal nor vertical"):
        wires.rectangle(wires.routing("      + ROUTED Metal2 ( 0 0 ) ( 10 10 ) ;\n")[0], 200)


def test_statements_of_a_section():
    lines = layout().splitlines(keepends=True)
    spans = wires.sections(lines)
    names = [name for name, _ in wires.statements(lines, *spans["NETS"])]
    assert names == ["a", "n1", "n2", "n3"]
    with pytest.raises(ValueError, match="no END line"):
        wires.sections([line for line in lines if line != "END NETS\n"])


def test_joined_and_open_nets():
    pin_a = [("Metal1", (0, 0, 100, 100))]
    pin_b = [("Metal1", (900, 0, 1000, 100))]
    via_a = [("Metal1", (0, 0, 100, 100)), ("Via1", (10, 10, 90, 90)), ("Metal2", (0, 0, 100, 100))]
    via_b = [("Metal1", (900, 0, 1000, 100)), ("Via1", (910, 10, 990, 90)), ("Metal2", (900, 0, 1000, 100))]
    wire = [("Metal2", (0, 0, 1000, 100))]
    assert wires.pieces_joined([pin_a, pin_b, via_a, via_b, wire]) == 1
    short = [("Metal2", (0, 0, 800, 100))]
    assert wires.pieces_joined([pin_a, pin_b, via_a, via_b, short]) == 2
    loose = [("Metal3", (0, 0, 1000, 100))]
    assert wires.pieces_joined([pin_a, pin_b, via_a, via_b, wire, loose]) == 2
