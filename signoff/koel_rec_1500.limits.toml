# ------------------------------------------------------------------------------
# koel_rec_1500.limits.toml    Specification limits of the 1.50 GHz speed grade
# ------------------------------------------------------------------------------

# The 1.50 GHz grade of the recombiner: clk_core at 666 ps, the same
# outline, and the same outside delays at the west and east edges as the
# 1.40 GHz grade, since the paths beyond the pins do not get faster with
# the clock.

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop, per instance: the 1.40 GHz estimates
# scaled by 714/666 for the faster access rate
[power]
macro_mw.fakeregfile_128x64 = 4.29
macro_mw.fakeram7_256x32    = 2.15

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 1.50 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.01998]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# West, ADC back end: 465 ps outside, 70% of the period
[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# East, range processor: 320 ps outside, 48% of the period
[[timing.port]]
name      = "rp_*"
modes     = ["func"]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# North, register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Every other port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Output samples per input-valid cycle, sustained
[[goal]]
figure = "bench_throughput_pct"
min    = 100

# Port-to-output latency less the programmed delay
[[goal]]
figure = "bench_fixed_latency_cycles"
max    = 24

# The 1.40 GHz grade's outline: 206.496 x 130.680 um die
[[goal]]
figure = "die_area_um2"
max    = 26985
