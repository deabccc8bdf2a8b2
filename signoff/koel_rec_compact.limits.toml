# ------------------------------------------------------------------------------
# koel_rec_compact.limits.toml    Limits of the compact recombiner
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop, per instance
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_256x32    = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.02142]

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

# West, ADC back end
[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# East, range processor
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

# Compact outline: 1.6 to 1, 11% below the standard's 26,985 um2 die
[[goal]]
figure = "die_area_um2"
max    = 24000
