"""Small DEF layouts for the tests of the splice and the comparison."""

TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
Via  Via1_XY DEFAULT
  LAYER Metal1 ;
      RECT -0.145 -0.105 0.145 0.105 ;
    LAYER Via1 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal2 ;
      RECT -0.1 -0.145 0.1 0.145 ;
  END Via1_XY
Via  Via4_YX DEFAULT
  LAYER Metal4 ;
      RECT -0.1 -0.145 0.1 0.145 ;
    LAYER Via4 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal5 ;
      RECT -0.145 -0.1 0.145 0.1 ;
  END Via4_YX
END LIBRARY
"""

NET_A = """    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 500 100000 ) ( * 2400 )
      NEW Metal1 ( 500 2400 ) Via1_XY ;
"""

NET_N1 = """    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal5 ( 1200 3000 ) ( 5200 * )
      NEW Metal4 ( 1200 3000 ) Via4_YX
      NEW Metal4 ( 5200 3000 ) Via4_YX
      NEW Metal2 ( 1200 2400 ) RECT ( -100 45 100 565 ) ;
"""

NET_N2 = """    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5600 2400 ) ( * 8000 )
      NEW Metal1 ( 5600 2400 ) Via1_XY ;
"""

NET_N3 = """    - n3 ( u3 Y ) + USE SIGNAL ;
"""


def layout(components=None, nets=None, special=None, pins=None):
    components = components or [
        "    - u1 sg13g2_inv_1 + PLACED ( 1000 2000 ) N ;\n",
        "    - u2 sg13g2_inv_1 + PLACED ( 5000 2000 ) FS ;\n",
        "    - u3 sg13g2_inv_1 + PLACED ( 7000 2000 ) N ;\n",
        "    - FILLER_1 sg13g2_fill_1 + PLACED ( 9000 2000 ) N ;\n",
    ]
    nets = nets if nets is not None else [NET_A, NET_N1, NET_N2, NET_N3]
    special = special or "      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 ) ;\n"
    pins = pins or "        + PLACED ( 500 100000 ) S ;\n"
    return "".join([
        "VERSION 5.8 ;\n",
        "DIVIDERCHAR \"/\" ;\n",
        "BUSBITCHARS \"[]\" ;\n",
        "DESIGN top ;\n",
        "UNITS DISTANCE MICRONS 1000 ;\n",
        "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n",
        "ROW ROW_1 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;\n",
        f"COMPONENTS {len(components)} ;\n", *components, "END COMPONENTS\n",
        "PINS 1 ;\n",
        "    - a + NET a + DIRECTION INPUT + USE SIGNAL\n",
        "      + PORT\n",
        "        + LAYER Metal2 ( -100 0 ) ( 100 200 )\n",
        pins,
        "END PINS\n",
        "SPECIALNETS 1 ;\n",
        "    - VDD ( * VDD ) + USE POWER\n",
        special,
        "END SPECIALNETS\n",
        f"NETS {len(nets)} ;\n", *nets, "END NETS\n",
        "END DESIGN\n",
    ])
