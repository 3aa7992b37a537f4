# Layout settings of jura_dsp, by stage

# kit
# The kit's views are named in the tools' make include; the RC values are the platform's.
FLOW_HOME ?= /opt/orfs/flow
SETRC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
PLACE_SITE = CoreSite
# Wire capacitance of each corner against the platform's nominal values: sign-off's SPEF files carry a
# capacitance unit of 1.12 pF at slow (max RC) and 0.88 pF at fast (min RC), resistance unchanged.
CORNER_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0
# Cut resistances in ohms, as the technology LEF gives them and sign-off extracts with them
VIA_RESISTANCE = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

# floorplan
# The aspect ratio is height over width, as initialize_floorplan reads it: 1.6:1 with the long edge north.
CORE_UTILIZATION = 53
CORE_ASPECT_RATIO = 0.625
# Core width and height in um once the outline is frozen; empty derives them from the netlist.
CORE_SIZE = 1526.40 956.34
CORE_MARGIN_X = 12.48
CORE_MARGIN_Y = 7.56
MACRO_PLACE_HALO = 15
MACRO_COLUMN_GAP = 30
MACRO_CHANNEL = 100
MACRO_ROW_GAP = 20
PIN_ORDER_FILE = flow/pin_order.txt
PIN_LAYERS = Metal2 Metal4
PIN_EDGE_MARGIN = 20
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# scan
SCAN_FLOP = sg13g2_sdfrbpq_1
SCAN_FLOP_QN = sg13g2_sdfrbp_1
SCAN_CORE_CHAINS = 7
SCAN_CORE_CLOCK = clk
SCAN_FABRIC_CLOCK = hclk
SCAN_SYNC_FIRST_STAGE = *.first_stage*
SCAN_BUFFER = sg13g2_buf_4
SCAN_ENABLE_FANOUT = 8

# power grid
PDN_RAIL_WIDTH = 0.44
PDN_STRIPE_WIDTH = 2.2
PDN_STRIPE_PITCH = 75.6
PDN_MACRO_STRAP_WIDTH = 2.0
PDN_MACRO_STRAP_PITCH = 20.0

# placement
PLACE_DENSITY = 0.60
TIE_SEPARATION = 5

# clock trees and their repair
# Every net of a tree drives at most eight pins, the kit's fanout limit. The skew bound keeps the port
# registers within 2% of the period of the mean arrival; the hold margin covers the SRAM inputs.
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.15
CTS_ROOT_BUFFER = sg13g2_buf_8
SETUP_SLACK_MARGIN = 0.1
HOLD_SLACK_MARGIN = 0.1

# routing
# Capacity held back on Metal2 to Metal5 for the detailed router
GROUTE_ADJUSTMENTS = 0.3 0.3 0.15 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_RATIO_MARGIN = 30
# Decap cells, widest first, with their capacitance in pF from an AC simulation of each cell at 1.2 V
# with the typical models (scripts/decap). The target is about three quarters of what the free rows
# take after the tree and repair (run p10), about three times the capacitance switched in one cycle at
# full load. Slots within the distance (um) of a clock buffer or gate are filled first.
DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
DECAP_TARGET_PF = 600
DECAP_CLOCK_DISTANCE = 15
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# Setup and hold slack under which an end of the routed layout is repaired. On the ends within 0.5 ns
# of failing, the flow's slack read at most 9 ps above sign-off's at setup and 27 ps at hold (run p10).
ECO_SETUP_TARGET = 0.01
ECO_HOLD_TARGET = 0.03

# threads, pinned so that runs repeat
NUM_CORES = 8

# ECO 1 (release 1.1)
# The routed layout that the ECO starts from. Random patterns tell changed logic from unchanged; each
# entry below holds its value in a random half of them, so that a transfer to SATURATION (0x3008 on
# the bus, word 0xC02 in the crossing's address registers), which uniform patterns would almost never
# give, is simulated. Each entry has patterns of its own, so that the address is simulated with and
# without a transfer too. The solver settles what the patterns miss, such as the ID and STATUS words.
ECO_START_DB = build/pnr/results/9_eco.odb
ECO_BIAS = haddr=0x3008 hsel=1 htrans=2 hready=1 u_ahb.phase_address=0xC02 u_ahb.hold_address=0xC02 \
    u_ahb.core_word_address=0xC02
# A new load further than this (um) from a kept net's driver is fed by a buffer placed at the driver.
ECO_TAP_DISTANCE = 150
ECO_TAP_BUFFER = sg13g2_buf_2
# A new cell whose output net spans more than this (um, half perimeter) takes its strongest drive.
ECO_STRONG_SPAN = 200
