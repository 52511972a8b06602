# Kakapo-LDPC stack of eight, speed grade 1200: limits from the specification
#
# Eight copies of the 1200 grade block, 1,200 MHz core clock.

kind = "block"
kit  = "asap7"

# The stack has no logic of its own; port buffers are added by placement.
cells = 100

[limits]
ir_drop_pct = 2.0          # stack share of the 3% static drop budget

[timing]
max_delay_ns = 0.833       # crossings and asynchronous inputs: one core period

[routing]
top_layer        = "M6"
top_supply_layer = "M9"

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
# The ports pass to the copies' pins, whose budgets are the block's; the
# stack's own port delays are derived in the specification.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
