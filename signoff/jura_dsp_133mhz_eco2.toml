# Jura-DSP release 2.2: reserved-opcode status, made in metal only on release 2.1's routed database;
# the grade's locked limits. The patched RTL, model and bench are the copy that make eco2-src writes.
include = "signoff/jura_dsp_133mhz.limits.toml"
design = "eco2/design.json"

# CI gives the patched placement of release 2.1 here for the logic checks (make eco2-ci-equivalence).
[vars]
eco2_def = "build/eco2/pnr/results/eco2.def"

[files]
synth = "build/eco2/synth/jura_dsp.v"
def = "$eco2_def"
gds = "build/eco2/pnr/results/jura_dsp.gds"

# Connections only: the same cells in the same places, fill and decaps included, and the supply that
# the top level joins.
[frozen]
start = "build/spares/pnr/results/9_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "a metal-only change on release 2.1's routed layout: its base layers, boundary and supply stay as released"

# A metal-only change adds, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
# straps along both edges. Written by scripts/grid/feed_points.py from the routed DEF, which also
# checks them against it (make feed-points-check).
sources.VDD = [
    ["TopMetal1", 69.180, 8.440],
    ["TopMetal1", 69.180, 963.430],
    ["TopMetal1", 144.780, 8.440],
    ["TopMetal1", 144.780, 963.430],
    ["TopMetal1", 220.380, 8.440],
    ["TopMetal1", 220.380, 963.430],
    ["TopMetal1", 295.980, 8.440],
    ["TopMetal1", 295.980, 963.430],
    ["TopMetal1", 371.580, 8.440],
    ["TopMetal1", 371.580, 963.430],
    ["TopMetal1", 447.180, 8.440],
    ["TopMetal1", 447.180, 963.430],
    ["TopMetal1", 522.780, 8.440],
    ["TopMetal1", 522.780, 963.430],
    ["TopMetal1", 598.380, 8.440],
    ["TopMetal1", 598.380, 963.430],
    ["TopMetal1", 673.980, 8.440],
    ["TopMetal1", 673.980, 963.430],
    ["TopMetal1", 749.580, 8.440],
    ["TopMetal1", 749.580, 963.430],
    ["TopMetal1", 825.180, 8.440],
    ["TopMetal1", 825.180, 963.430],
    ["TopMetal1", 900.780, 8.440],
    ["TopMetal1", 900.780, 963.430],
    ["TopMetal1", 976.380, 8.440],
    ["TopMetal1", 976.380, 963.430],
    ["TopMetal1", 1051.980, 8.440],
    ["TopMetal1", 1051.980, 963.430],
    ["TopMetal1", 1127.580, 8.440],
    ["TopMetal1", 1127.580, 963.430],
    ["TopMetal1", 1203.180, 8.440],
    ["TopMetal1", 1203.180, 963.430],
    ["TopMetal1", 1278.780, 8.440],
    ["TopMetal1", 1278.780, 963.430],
    ["TopMetal1", 1354.380, 8.440],
    ["TopMetal1", 1354.380, 963.430],
    ["TopMetal1", 1429.980, 8.440],
    ["TopMetal1", 1429.980, 963.430],
    ["TopMetal1", 1505.580, 8.440],
    ["TopMetal1", 1505.580, 963.430],
]
sources.VSS = [
    ["TopMetal1", 31.380, 8.030],
    ["TopMetal1", 31.380, 963.020],
    ["TopMetal1", 106.980, 8.030],
    ["TopMetal1", 106.980, 963.020],
    ["TopMetal1", 182.580, 8.030],
    ["TopMetal1", 182.580, 963.020],
    ["TopMetal1", 258.180, 8.030],
    ["TopMetal1", 258.180, 963.020],
    ["TopMetal1", 333.780, 8.440],
    ["TopMetal1", 333.780, 963.020],
    ["TopMetal1", 409.380, 8.440],
    ["TopMetal1", 409.380, 963.020],
    ["TopMetal1", 484.980, 8.440],
    ["TopMetal1", 484.980, 963.020],
    ["TopMetal1", 560.580, 8.440],
    ["TopMetal1", 560.580, 963.020],
    ["TopMetal1", 636.180, 8.440],
    ["TopMetal1", 636.180, 963.020],
    ["TopMetal1", 711.780, 8.440],
    ["TopMetal1", 711.780, 963.020],
    ["TopMetal1", 787.380, 8.440],
    ["TopMetal1", 787.380, 963.020],
    ["TopMetal1", 862.980, 8.440],
    ["TopMetal1", 862.980, 963.020],
    ["TopMetal1", 938.580, 8.440],
    ["TopMetal1", 938.580, 963.020],
    ["TopMetal1", 1014.180, 8.440],
    ["TopMetal1", 1014.180, 963.020],
    ["TopMetal1", 1089.780, 8.440],
    ["TopMetal1", 1089.780, 963.020],
    ["TopMetal1", 1165.380, 8.440],
    ["TopMetal1", 1165.380, 963.020],
    ["TopMetal1", 1240.980, 8.030],
    ["TopMetal1", 1240.980, 963.020],
    ["TopMetal1", 1316.580, 8.030],
    ["TopMetal1", 1316.580, 963.020],
    ["TopMetal1", 1392.180, 8.030],
    ["TopMetal1", 1392.180, 963.020],
    ["TopMetal1", 1467.780, 8.030],
    ["TopMetal1", 1467.780, 963.020],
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
