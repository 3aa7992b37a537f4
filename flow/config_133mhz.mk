# Layout settings of the 133 MHz grade, read after flow/config.mk; the outline, pins, macro block and
# grid are the release's

# power grid
# The capture registers of each SRAM are put beside its read-data pins once the rows exist.
POST_PDN_TCL = flow/capture_place.tcl
# Capture registers fill columns this many rows deep, this many rows out from the halo. Five rows
# give a data bank's 96 registers 20 columns over its 395 um of pins, which leaves gaps for routes.
CAPTURE_ROWS = 5
CAPTURE_ROW_GAP = 0

# placement
# Placement is timed with the clock arrivals that the tree is then built to.
CLOCK_PLAN_FILE = constraints/grade_133mhz/clock_plan.sdc

# scan stitch
# The data banks' capture registers take their clock late by the clock plan, so none of them may end
# or start a chain, whose ends are port registers held near the mean clock arrival.
SCAN_END_AVOID = *u_dmem.g_capture*
# The core reset's net gets a tree by location once placement has buffered it (flow/reset_tree.tcl).
# A root with at least RESET_TREE_MIN_LOADS clears is the core reset.
POST_SCAN_STITCH_TCL = flow/reset_tree.tcl
RESET_TREE_BUFFER = sg13g2_buf_4
RESET_TREE_INVERTER = sg13g2_inv_2
RESET_TREE_FANOUT = 8
RESET_TREE_MIN_LOADS = 1000

# clock trees and their repair
# Repair aims at 0.4 ns of setup slack, not the release's 0.1: at 7.5 ns the extracted wires took
# 0.06 to 0.54 ns from the slack that repair had left on the global routes (runs p17 and p19),
# and with 0.1 the layout ended at +0.038 ns after the ECO stage, with 0.4 at +0.338 ns (run p20).
SETUP_SLACK_MARGIN = 0.4
POST_CLOCK_TREE_TCL = flow/clock_skew.tcl
# Delay cell put in front of a data bank's capture gates, one at a time, until the clock plan's lead is met
CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
# Hold padding goes only where setup keeps this much slack (ns). Without it, padding for the data
# banks' slow-corner hold went onto the store data's long path, three buffers at A_DIN, and that
# end missed setup by 0.019 ns after routing (run p19).
HOLD_SETUP_MARGIN = 0.4
# skew and insertion delay of each clock group once the tree is repaired
POST_CTS_TCL = scripts/timing/clock_groups.tcl

# floorplan check
# The outline is release 1.0's, derived at 53% utilization from its netlist, and the grade's netlist
# fills 54.4% of it (run p17), so the check allows two points. The channel holds the capture registers
# of all four data banks by constraint and reads 79.8% against 65.5% overall (run p17); it routed with
# no global-route edge short of tracks, so the check allows 15 points there.
FLOORPLAN_UTILIZATION_TOLERANCE = 2.0
FLOORPLAN_DENSITY_SPREAD = 15
