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

# clock trees
POST_CLOCK_TREE_TCL = flow/clock_skew.tcl
# Delay cell put in front of a data bank's capture gates, one at a time, until the clock plan's lead is met
CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
# skew and insertion delay of each clock group once the tree is repaired
POST_CTS_TCL = scripts/timing/clock_groups.tcl

# floorplan check
# The outline is release 1.0's, derived at 53% utilization from its netlist, and the grade's netlist
# fills 54.4% of it (run p17), so the check allows two points. The channel holds the capture registers
# of all four data banks by constraint and reads 79.8% against 65.5% overall (run p17); it routed with
# no global-route edge short of tracks, so the check allows 15 points there.
FLOORPLAN_UTILIZATION_TOLERANCE = 2.0
FLOORPLAN_DENSITY_SPREAD = 15
