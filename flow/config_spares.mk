# Layout settings of release 2.1, read after the grade's (flow/config_133mhz.mk): the grade with spare
# cells in islands over the standard-cell rows and a metal-programmable version field

# spare islands, made after global placement (flow/spare_islands.tcl)
POST_GLOBAL_PLACE_TCL = flow/spare_islands.tcl
# the specification's table of what a metal-only change must find within reach
SPARE_TARGETS = flow/spare_targets.txt
# Windows of the island grid (um). A standard island carries half the table's row (20 logic gates,
# 4 buffers), so that a register between two islands finds its row in both. Windows of 150, 180 and
# 125 um gave 2,297, 2,070 and 2,535 spare cells once islands were added where registers lacked their
# row (at the edges, beside the halos); at 210 um 40 added islands did not suffice.
SPARE_WINDOW = 180
# A window takes an island if this share of it may hold one.
SPARE_WINDOW_MIN_FREE = 0.3
# Side of the square (um) kept clear of keep-outs around an island's centre
SPARE_ISLAND_SIZE = 30
# Islands keep this far (um) beyond a macro's halo, where the capture registers stand (five rows of
# 3.78 um), and out of any channel between two macros at most this high (um).
SPARE_MACRO_CLEARANCE = 20
SPARE_CHANNEL_GAP = 140
# Reach is judged this much (um) short of the table's distances, for legalization's moves.
SPARE_REACH_MARGIN = 10
# Islands that may be added where a register lacks its inventory, before the stage fails
SPARE_MAX_ADDED = 40
# Mixes, cell and count. Standard: 20 logic gates, 12 usable as inverters, 6 inversions, 4 buffers;
# two-input gates and inverters mostly, since every input takes a tie pin and a tie drives eight.
# Dense (the bus slave, whose row asks 70 gates, 32 inversions and 16 buffers within 250 um, where at
# least four islands stand): 26 gates, 14 inversions, 6 buffers. hclk: 8 gates, 2 buffers.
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
