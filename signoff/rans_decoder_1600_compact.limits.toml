# rANS latent decoder, compact outline (release 2.0) at 1.6 GHz: limits of the block specification
# Every limit of the 1.6 GHz grade stands except the outline, which is a 2:1 die at 70% starting
# utilization in place of 62%. Function, ports, pin sides, clocks, port budgets, IR drop and the
# SRAM power assumed for it are those of the grade.

kind = "block"
kit = "asap7"

# Planned size: twice the 42,155 synthesized cells at RTL freeze
cells = 85000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed by the specification at 1.45 GHz, scaled by 1.6 / 1.45
[power]
macro_mw = { fakeram7_64x256 = 2.76, fakeram_256x128 = 4.41 }

# Core clock, 1.6 GHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Ring clock, 50 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Interface budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["stream_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["param_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["latent_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained workload with input and output never throttling
[[goal]]
figure = "bench_latents_per_cycle"
min = 8.0

# Compact outline: a 2:1 die at 70% starting utilization, about 265 x 132.5 um (35,100 um2),
# with room for the rounding to whole rows and sites and 1% more cell area than at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 35500.0

# Power at 1.6 GHz: release 1.5's 47.55 mW on the workload run plus 2%
[[goal]]
figure = "power_mw"
max = 48.5
