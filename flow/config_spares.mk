# Layout settings of release 2.1, read after the grade's (flow/config_133mhz.mk): the grade with spare
# cells in islands over the standard-cell rows and a metal-programmable version field

# spare islands, made after global placement (flow/spare_islands.tcl)
POST_GLOBAL_PLACE_TCL = flow/spare_islands.tcl
# the specification's table of what a metal-only change must find within reach
SPARE_TARGETS = flow/spare_targets.txt
# Windows of the island grid (um). A standard island carries half the table's row (20 logic gates,
# 4 buffers), so that a register between two islands finds its row in both. Trials at global placement
# (run p23), reach judged 20 um short: 150 um windows gave 72 islands and 2,383 spare cells; 180 um
# needed more than 40 added islands; smaller islands of 14 gates gave 2,612 (150 um) and 2,769 (120 um)
# cells, since each island brings its clock gate and two flops; larger ones of 24 gates, 2,737 and 2,835.
SPARE_WINDOW = 150
# A window takes an island if this share of it may hold one.
SPARE_WINDOW_MIN_FREE = 0.3
# Side of the square (um) kept clear of keep-outs around an island's centre
SPARE_ISLAND_SIZE = 30
# Islands keep this far (um) beyond a macro's halo, where the capture registers stand (five rows of
# 3.78 um), and out of any channel between two macros at most this high (um).
SPARE_MACRO_CLEARANCE = 20
SPARE_CHANNEL_GAP = 140
# Reach is judged this much (um) short of the table's distances: an island's cells stand up to about
# 20 um (Manhattan) from its centre once legalized (run p23).
SPARE_REACH_MARGIN = 20
# Islands that may be added where a register lacks its inventory, before the stage fails
SPARE_MAX_ADDED = 60
# Mixes, cell and count. Standard: 20 logic gates, 14 usable as inverters, 9 inversions, 4 buffers;
# two-input gates and inverters mostly, since every input takes a tie pin and a tie drives eight.
# Dense (the bus slave, whose row asks 70 gates, 32 inversions and 16 buffers within 250 um, where at
# least four islands stand): 26 gates, 20 usable as inverters, 14 inversions, 6 buffers. hclk: 8 gates,
# 2 buffers.
SPARE_MIX_STANDARD = inv_2 5 nand2_1 3 nor2_1 2 nor2b_1 3 nand2b_1 1 mux2_1 1 xor2_1 1 a21oi_1 2 o21ai_1 2 buf_2 4
SPARE_MIX_DENSE = inv_2 6 nor2b_1 6 nand2b_1 2 nand2_1 3 nor2_1 3 mux2_1 2 xor2_1 1 a21oi_1 2 o21ai_1 1 buf_2 6
SPARE_MIX_HCLK = inv_2 2 nand2_1 2 nor2_1 2 nor2b_1 1 mux2_1 1 buf_2 2
# Every island has one clock gate and this many scan flops behind it.
SPARE_FLOPS = 2
SPARE_FLOP = sg13g2_sdfrbpq_1
SPARE_CLOCK_GATE = sg13g2_slgcp_1
# pins a tie cell drives at most, the kit's fanout limit
SPARE_TIE_FANOUT = 8

# clock trees: the grade's clock arrivals, then every spare dont_touch (flow/spare_protect.tcl)
POST_CLOCK_TREE_TCL = flow/clock_skew.tcl flow/spare_protect.tcl

# floorplan check
# Release 2.1 stands in release 1.0's outline, frozen. Its netlist fills 54.2% of the core less the
# macros before placement (the grade's 54.4%) and its 2,383 spares 2.9 points more, 57.1% with the
# spares (run p23), against 53 +- 2; the check allows it 4.5 points, the figure rounded up to the half
# point. The grade's bounds on the netlist figure (2 points) and the region density (15 points) stay.
FLOORPLAN_UTILIZATION_TOLERANCE_SPARES = 4.5

# routing and the closing ECO stage
# The routed wires are extracted by openroad, as sign-off extracts them (flow/extract_def.tcl); the
# layout tool's extractor read release 2.0's worst setup end 78 ps below sign-off (run p22). The ECO
# stage then reads the wires before the SDC, whose port budgets follow the clock arrival.
PARASITICS_EXTRACTOR = openroad

# closing ECO stage
# The next change is held to metal, so the closing stage reroutes as few nets as its misses ask: an
# end counts as a miss under the setup reserve of 0.3 ns, only the kinds of miss found are repaired,
# setup to ECO_SETUP_MARGIN, and every cell that the repair leaves unchanged keeps its place.
ECO_MINIMAL = 1
ECO_SETUP_TARGET = 0.3
ECO_SETUP_MARGIN = 0.35
