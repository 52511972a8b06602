# Kakapo-LDPC block: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; the bar is set at twice that.
cells = 100000

[limits]
ir_drop_pct = 1.0          # block share of the 3% static drop budget

[timing]
max_delay_ns = 1.0         # crossings and asynchronous inputs

[routing]
top_layer        = "M6"
top_supply_layer = "M7"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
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
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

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
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0 }

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_iteration_cycles"
max    = 960

[[goal]]
figure = "bench_word5_cycles"
max    = 5199

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: 146.88 um wide and 293.76 um tall, from the 47%
# starting utilization of the synthesized cells and the nine SRAMs.
[[goal]]
figure = "die_area_um2"
min    = 43140
max    = 43155
