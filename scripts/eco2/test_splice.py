"""The splice of the routed nets into the patched DEF, on small layouts: each check fails once."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import splice  # noqa: E402
from sample_layouts import NET_A, NET_N1, NET_N2, NET_N3, layout  # noqa: E402

NET_N3_JOINED = """    - n3 ( u3 Y ) ( u1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 7600 2400 ) ( 1400 * ) ;
"""
NET_N3_OLD = """    - n3 ( u3 Y ) ( u1 B ) + USE SIGNAL
      + ROUTED Metal3 ( 7600 2000 ) ( 1400 * ) ;
"""


def held(text):
    """A held net as the router's DEF lists it: pins only, its wiring among the special nets."""
    return text.split("\n")[0].rstrip() + " ;\n" if "ROUTED" in text else text


def lines(text):
    return text.splitlines(keepends=True)


def test_changed_net_taken_from_the_router_others_kept():
    patched = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_OLD])
    routed = layout(nets=[held(NET_A), held(NET_N1), held(NET_N2), NET_N3_JOINED])
    result = "".join(splice.splice(lines(patched), lines(routed), ["n3"]))
    assert result == layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_JOINED])


def test_held_net_with_wires_of_its_own_fails():
    patched = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_OLD])
    routed = layout(nets=[held(NET_A), NET_N1, held(NET_N2), NET_N3_JOINED])
    with pytest.raises(ValueError, match="1 nets routed that the patch does not change, such as n1"):
        splice.splice(lines(patched), lines(routed), ["n3"])


def test_changed_net_with_other_pins_fails():
    patched = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3])
    routed = layout(nets=[held(NET_A), held(NET_N1), held(NET_N2), NET_N3_JOINED])
    with pytest.raises(ValueError, match="net n3 has other pins"):
        splice.splice(lines(patched), lines(routed), ["n3"])


def test_changed_net_missing_fails():
    patched = layout(nets=[NET_A, NET_N1, NET_N2, NET_N3_OLD])
    with pytest.raises(ValueError, match="changed nets not in the patched DEF: n9"):
        splice.splice(lines(patched), lines(patched), ["n9"])


NET_N1_GAINED = NET_N1.replace("( u1 Y ) ( u2 A )", "( u1 Y ) ( u2 A ) ( u3 B )")
BRANCH = """    - eco2.branch.0 ( PIN eco2.branch.0.window ) ( u3 B ) + USE SIGNAL
      + ROUTED Metal3 ( 3200 3000 ) ( * 4200 )
      NEW Metal2 ( 3200 4200 ) Via2_YX ;
"""


def test_branch_joins_its_net():
    patched = layout(nets=[NET_A, NET_N1_GAINED, NET_N2, NET_N3])
    routed = layout(nets=[held(NET_A), held(NET_N1_GAINED).replace(" ( u3 B )", ""), held(NET_N2), NET_N3, BRANCH])
    result = "".join(splice.splice(lines(patched), lines(routed), ["n1"], {"n1": "eco2.branch.0"}))
    joined = NET_N1_GAINED.replace("RECT ( -100 45 100 565 ) ;\n", "RECT ( -100 45 100 565 )\n"
                                   "      NEW Metal3 ( 3200 3000 ) ( * 4200 )\n      NEW Metal2 ( 3200 4200 ) Via2_YX ;\n")
    assert result == layout(nets=[NET_A, joined, NET_N2, NET_N3])


def test_branch_with_other_pins_fails():
    patched = layout(nets=[NET_A, NET_N1_GAINED, NET_N2, NET_N3])
    routed = layout(nets=[held(NET_A), held(NET_N1_GAINED).replace(" ( u3 B )", ""), held(NET_N2), NET_N3,
                          BRANCH.replace("( u3 B )", "( u3 A )")])
    with pytest.raises(ValueError, match="net n1 and its branch have other pins"):
        splice.splice(lines(patched), lines(routed), ["n1"], {"n1": "eco2.branch.0"})


def test_changed_net_left_without_wires_loses_its_old_ones():
    lost = NET_N2.replace("( u2 Y ) ( u3 A )", "( u2 Y )")
    patched = layout(nets=[NET_A, NET_N1, lost, NET_N3])
    routed = layout(nets=[held(NET_A), held(NET_N1), held(lost), NET_N3])
    result = "".join(splice.splice(lines(patched), lines(routed), ["n2"]))
    assert result == layout(nets=[NET_A, NET_N1, "    - n2 ( u2 Y ) + USE SIGNAL ;\n", NET_N3])
