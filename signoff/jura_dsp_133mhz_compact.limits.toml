# Jura-DSP partition, compact derivative of the 133 MHz grade (release 3.0): the specification's targets.
# Function and pin order of release 2.2 at the grade's clock, on an outline at least 8% smaller in area.
# IHP SG13G2, default corners: slow_1p08V_125C (setup), typ_1p20V_25C (power), fast_1p32V_m40C (hold).
kind = "block"
kit = "ihp-sg13g2"

# Ceiling for the synthesized netlist: twice the planned 30,000 cells.
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every clock port.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in the functional mode, counted from the mean clock arrival.
# The neighbours keep their timing, so the budgets stay in ns at the faster clock.
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test ports in every mode, and every port in scan shift: 40% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: four 16-bit MACs per cycle in the FIR kernel's steady state,
# from the bench line 'FIGURE macs_per_cycle N'.
[[goal]]
figure = "bench_macs_per_cycle"
min = 4.0

# Peak rate of the grade: four MACs per cycle at 133.3 MHz.
[[goal]]
figure = "peak_mmacs"
value = "bench_macs_per_cycle * 1000.0 / period_ns"
min = 533.0

# Outline of the compact derivative: a rectangle of 1.6:1 with the long edge north, at most 92% of the
# die area of releases 1.0 to 2.2 (1,551.36 x 971.46 um, 1,507,084 um2), frozen once its netlist is final.
[[goal]]
figure = "die_area_um2"
max = 1386500
