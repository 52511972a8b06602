# Kakapo-LDPC block, speed grade 1200: limits from the specification
#
# The 1200 grade serves a 4,800 MT/s NAND bus: its core clock is a quarter
# of that rate, 1,200 MHz. It takes the same slot of the column as the
# 900 MHz grade, so outline, SRAMs, throughput in cycles and every other
# bar are the 900 MHz grade's. The core ports keep the same share of the
# period (45% on the channel, 50% on the decoded output), and the SRAM
# power estimates scale with the clock.

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; the bar is set at twice that.
cells = 100000

[limits]
ir_drop_pct = 1.0          # block share of the 3% static drop budget

[timing]
max_delay_ns = 0.833       # crossings and asynchronous inputs: one core period

[routing]
top_layer        = "M6"
top_supply_layer = "M7"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_ring"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = "ch_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- power
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 4.0, fakeram_256x64 = 2.67 }

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_iteration_cycles"
max    = 960

[[goal]]
figure = "bench_word5_cycles"
max    = 5199

# ---------------------------------------------------------------- outline
# The 900 MHz grade's outline, 146.88 um wide and 293.76 um tall, so that
# either grade takes the same slot of the column.
[[goal]]
figure = "die_area_um2"
min    = 43140
max    = 43155
