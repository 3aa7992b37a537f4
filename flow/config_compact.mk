# Layout settings of release 3.0, the compact derivative, read after the grade's (flow/config_133mhz.mk)
# and release 2.1's (flow/config_spares.mk): release 2.2's function on an outline 8% smaller

# floorplan
# Die area at most 1,386,500 um2 at 1.6:1 (92% of releases 1.0 to 2.2). The core takes 242 rows of 3.78 um
# and 3,048 sites of 0.48 um inside the release's margins: die 1,488.00 x 929.88 um, 1,383,661 um2, ratio 1.600.
CORE_SIZE = 1463.04 914.76

# placement
# Release 2.1's netlist with its spares fills about 64% of the new core less the macros, and the tree,
# repair and closing add about a fifth (run p24), so placement spreads to 0.70: below that the placer
# cannot meet its target, and above it the densest bins leave no room for that growth.
PLACE_DENSITY = 0.70

# floorplan check
# The outline is the area goal's, so the starting utilization follows from the netlist: release 3.0's
# fills 61.6% of the core less the macros and 64.5% with its spares (run p32). The check takes 62 as
# the figure, with the grade's 2 points on the netlist and release 2.1's 4.5 with the spares.
CORE_UTILIZATION = 62

# spare islands and their regional clock gates, made after global placement
POST_GLOBAL_PLACE_TCL = flow/spare_islands.tcl flow/spare_regions.tcl
# Only the read capture's registers are apart from the spare table; the other registers in the channel
# are served by a row of islands along its middle, beyond the capture rows.
SPARE_EXEMPT = *captured*
SPARE_CHANNEL_ROW = 1
# Regional clock gates: SPARE_REGIONS on clk, split from the islands by bisection, and one on hclk. Each region's gate costs
# about 14 uW at idle with its branch and each island's gate the same once its region is opened (release
# 2.1, make power-groups-spares). With G islands in N regions, idle with one region opened rises by about
# 14 uW x (N + G / N), least at N = sqrt(G): 8 regions for about 64 islands, 0.22 mW against the 0.26 mW
# that the idle budget leaves above release 2.0.
SPARE_REGIONS = 8

# repair at placement, then the version field beside the register that the ID is read from and every
# spare held in place
POST_REPAIR_PLACE_TCL = flow/spare_hold.tcl
SPARE_VERSION_BESIDE = u_ahb.hrdata

# decaps
# Every free slot of the rows after the tree and repair took 260 pF on this outline (8,953 cells, run
# p33), against release 2.1's 600 pF target, which needs about 245,000 um2 of rows. The target is three
# quarters of what the free rows take, as in release 1.0, so a quarter stays for the closing ECO's cells.
DECAP_TARGET_PF = 195


# closing ECO stage
# The spare flops' arrivals are brought inside the function flops' window on the routed layout, by
# buffers in front of an early island's clock gate, which the stage legalizes and routes.
ECO_REPAIR_TCL = flow/spare_balance.tcl
