# Focus estimator, next stepping: narrowed outline with revision 1.2 and the low-power changes, limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1, TopMetal2 left to the top level

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299                   # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "motion_clk"
modes = ["func"]
period_ns = 20.0                    # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "motion_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface
[[timing.port]]
name = "pixel_*"                    # west edge, from the sensor readout neighbor
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "tag_*"                      # east edge, to the defect-detection neighbor
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "z_*"                        # south edge, motion clock, toward the focus servo
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 30

[[timing.port]]
name = "*"                          # scan data and any other port in function mode
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"                          # every port in scan shift
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads in every mode
[[timing.port]]
name = ["core_clk", "motion_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"   # FIGURE pixels_per_cycle: pixels per plane per in-line cycle
min = 4.0

[[goal]]
figure = "bench_patch_latency_cycles"   # FIGURE patch_latency_cycles: worst patch, last pixel to z_valid
max = 96

# Narrowed outline: 1145.76 x 1973.16 um, the base less a full-height east strip of 89.28 um
[[goal]]
figure = "die_area_um2"
min = 2260000
max = 2261000

# Workload power at the typical corner, at the base's period (revision 1.2: 101.2 mW)
[[goal]]
figure = "power_mw"
max = 86.0
