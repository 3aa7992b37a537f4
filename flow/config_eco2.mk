# Layout settings of release 2.2, read after the grade's and release 2.1's (flow/config_133mhz.mk,
# flow/config_spares.mk): a metal change on release 2.1's routed layout, which keeps its cells, places,
# ports, pins, outline, supply and its Metal5 and Via4

# the patch: pins of existing cells moved to other nets, or to new nets named eco2_
ECO2_PATCH = eco2/metal_change.txt
# release 2.1's routed layout as make builds it
ECO2_START = build/spares/pnr/results/9_eco

# The changed nets are routed on Metal1 to Metal4 with every other net held, so that Metal5 and the
# vias to it stay release 2.1's. Metal1 lets a pin under held Metal2 be reached; with Metal2 at the
# bottom the router left 2 to 20 violations beside such pins (run p27).
ECO2_MIN_ROUTING_LAYER = Metal1
ECO2_MAX_ROUTING_LAYER = Metal4
# Each changed net is routed whole. A net that only gains pins is routed whole too: a branch joined at
# a window of its old wiring was tried and left one violation beside the branch (run p26).
ECO2_ROUTE_SCRIPT = scripts/eco2/route_whole.py
# Rounds of the detailed router. A pin that only a held wire's place would reach keeps its violation
# through every round, and the later rounds took up to 12 minutes each (trial of 45 pins); the stage
# then stops and names the nets. The patch routes clean in 7 rounds (run p27).
ECO2_ROUTE_ITERATIONS = 40
# Held nets moved aside: routed again with the changed nets, their pins unchanged. net10057, a leaf of
# the scan-enable tree, runs beside m_opcode[4] of MAC0 at (278.5, 697.3) um where the tapped o2 net
# of slot 2 must pass; _08745_, SATURATION bit 1's set term, runs over the scan-enable pin of
# u_ahb.read_data[3] at (1225.9, 304.3) um, which the patch moves to another net. scan_enable_127_net
# runs over the data pin of s06's second spare flop, whose tie net is routed again once the first
# flop leaves it; net6141 runs beside s24's third tie-low, routed again for the same reason. Each left
# one spacing or short violation through every round of the router while held (runs p26, p27).
ECO2_MOVED_NETS = net10057 _08745_ scan_enable_127_net net6141
# Layers that must not differ from release 2.1's routed DEF, wires, vias and special wires alike: the
# supply that the top level joins
ECO2_HELD_LAYERS = TopVia1 TopMetal1 TopVia2 TopMetal2
# Layers meant to stay. A changed net loses its old wiring, so one that reached Metal5 in release 2.1
# changes Metal5 and Via4 (4,355 of its 42,255 nets do); the report names such nets.
ECO2_GOAL_LAYERS = Metal5 Via4

# threads, pinned so that the stage repeats bit for bit; the route converges at 5
NUM_CORES = 5

# Repeater nets reported with their wire delay: the cost of a wire of this length from a spare island
# (450 um, s30 to s33 along the north band)
ECO2_WIRE_NETS = eco2_mac0_reserved_n_2
