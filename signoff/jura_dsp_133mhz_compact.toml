# Jura-DSP release 3.0: the compact derivative, release 2.2's function at the grade's clock on an outline
# 8% smaller, with spares, the version field and idle power rebuilt in its base layers. Its RTL is
# rtl_compact/, its bench release 2.2's, which make eco2-src writes (the release 1.0 bench with both patches).
include = "signoff/jura_dsp_133mhz_compact.limits.toml"
design = "design_compact.json"

[files]
synth = "build/compact/synth/jura_dsp.v"
def = "build/compact/pnr/results/9_eco.def"
gds = "build/compact/pnr/results/jura_dsp.gds"

# A new outline: the top level keeps its ports and their order and moves the pins with the new edge.
[frozen]
start = "build/eco2/pnr/results/eco2.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 replaces release 2.2 at the top level on a smaller outline, with the same ports in the same order along its north edge"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/grade_133mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133mhz/shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# The top level is assumed to join each TopMetal1 stripe only at its north and south ends, by TopMetal2
# straps along both edges. Written by scripts/grid/feed_points.py from the layout's DEF, which also
# checks them against it (make feed-points-check).
sources.VDD = [
    ["TopMetal1", 69.180, 8.440],
    ["TopMetal1", 69.180, 921.440],
    ["TopMetal1", 144.780, 8.440],
    ["TopMetal1", 144.780, 921.440],
    ["TopMetal1", 220.380, 8.440],
    ["TopMetal1", 220.380, 921.440],
    ["TopMetal1", 295.980, 8.440],
    ["TopMetal1", 295.980, 921.440],
    ["TopMetal1", 371.580, 8.440],
    ["TopMetal1", 371.580, 921.440],
    ["TopMetal1", 447.180, 8.440],
    ["TopMetal1", 447.180, 921.440],
    ["TopMetal1", 522.780, 8.440],
    ["TopMetal1", 522.780, 921.440],
    ["TopMetal1", 598.380, 8.440],
    ["TopMetal1", 598.380, 921.440],
    ["TopMetal1", 673.980, 8.440],
    ["TopMetal1", 673.980, 921.440],
    ["TopMetal1", 749.580, 8.440],
    ["TopMetal1", 749.580, 921.440],
    ["TopMetal1", 825.180, 8.440],
    ["TopMetal1", 825.180, 921.440],
    ["TopMetal1", 900.780, 8.440],
    ["TopMetal1", 900.780, 921.440],
    ["TopMetal1", 976.380, 8.440],
    ["TopMetal1", 976.380, 921.440],
    ["TopMetal1", 1051.980, 8.440],
    ["TopMetal1", 1051.980, 921.440],
    ["TopMetal1", 1127.580, 8.440],
    ["TopMetal1", 1127.580, 921.440],
    ["TopMetal1", 1203.180, 8.440],
    ["TopMetal1", 1203.180, 921.440],
    ["TopMetal1", 1278.780, 8.440],
    ["TopMetal1", 1278.780, 921.440],
    ["TopMetal1", 1354.380, 8.440],
    ["TopMetal1", 1354.380, 921.440],
    ["TopMetal1", 1429.980, 8.440],
    ["TopMetal1", 1429.980, 921.440],
]
sources.VSS = [
    ["TopMetal1", 31.380, 8.030],
    ["TopMetal1", 31.380, 921.850],
    ["TopMetal1", 106.980, 8.030],
    ["TopMetal1", 106.980, 921.850],
    ["TopMetal1", 182.580, 8.030],
    ["TopMetal1", 182.580, 921.850],
    ["TopMetal1", 258.180, 8.030],
    ["TopMetal1", 258.180, 921.850],
    ["TopMetal1", 333.780, 8.440],
    ["TopMetal1", 333.780, 921.850],
    ["TopMetal1", 409.380, 8.440],
    ["TopMetal1", 409.380, 921.850],
    ["TopMetal1", 484.980, 8.440],
    ["TopMetal1", 484.980, 921.850],
    ["TopMetal1", 560.580, 8.440],
    ["TopMetal1", 560.580, 921.850],
    ["TopMetal1", 636.180, 8.440],
    ["TopMetal1", 636.180, 921.850],
    ["TopMetal1", 711.780, 8.440],
    ["TopMetal1", 711.780, 921.850],
    ["TopMetal1", 787.380, 8.440],
    ["TopMetal1", 787.380, 921.850],
    ["TopMetal1", 862.980, 8.440],
    ["TopMetal1", 862.980, 921.850],
    ["TopMetal1", 938.580, 8.440],
    ["TopMetal1", 938.580, 921.850],
    ["TopMetal1", 1014.180, 8.440],
    ["TopMetal1", 1014.180, 921.850],
    ["TopMetal1", 1089.780, 8.440],
    ["TopMetal1", 1089.780, 921.850],
    ["TopMetal1", 1165.380, 8.440],
    ["TopMetal1", 1165.380, 921.850],
    ["TopMetal1", 1240.980, 8.030],
    ["TopMetal1", 1240.980, 921.850],
    ["TopMetal1", 1316.580, 8.030],
    ["TopMetal1", 1316.580, 921.850],
    ["TopMetal1", 1392.180, 8.030],
    ["TopMetal1", 1392.180, 921.850],
    ["TopMetal1", 1467.780, 8.030],
    ["TopMetal1", 1467.780, 921.850],
]

# memory monitor at the macro pins, which only RTL runs can reach
[[extra_bench]]
top = "jura_tb"
files = ["build/eco2/src/tb/jura_ahb_check.sv", "build/eco2/src/tb/jura_stream_check.sv", "build/eco2/src/tb/jura_tb.sv",
    "build/eco2/src/tb/jura_memory_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=conflicts", "+test=ahb"]

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched after global placement"

# AHB-Lite: htrans[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers IDLE and BUSY alike and treats NONSEQ and SEQ alike, so only htrans[1] matters"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.flush_request", "u_ahb.ack", "u_ahb.flush_ack"]
reason = "levels of the four-phase handshake and of the flush after a fabric reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset is synchronized on assertion and release, so the SRAM enables drop before any core flop is cleared"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.reset_stage"]
reason = "the core reset reaches the fabric only as a level through a two-flop synchronizer, used there as a synchronous input"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_address", "u_ahb.hold_data", "u_ahb.hold_write"]
to = ["u_ahb.core_word_address", "u_ahb.core_write_data", "u_ahb.core_write"]
reason = "held without reset from before the request rises until the acknowledge falls; the core copies them on the cycle after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_data"]
to = ["u_ahb.hrdata"]
reason = "the core's read word is written before its acknowledge rises and held until the next request; the fabric loads it once the synchronized acknowledge is high"
