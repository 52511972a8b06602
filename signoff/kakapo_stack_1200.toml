# ----------------------------------------------------------------------------
# kakapo_stack_1200.toml : sign-off configuration of the eight-copy stack,
# speed grade 1200
# ----------------------------------------------------------------------------

# The feed points of the IR run are the assumed bumps on the stack's M9
# straps, written by flow/kakapo_stack/bumps.py from the final DEF
# (make stack-power-sources).
include = ["signoff/kakapo_stack_1200.limits.toml", "signoff/kakapo_stack_1200_power.toml"]
design  = "designs/kakapo_stack_1200.json"

[files]
synth = "build/kakapo_1200_stack/synth.v"
def   = "build/kakapo_1200_stack/final.def"
gds   = "build/kakapo_1200_stack/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kakapo_stack_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kakapo_stack_1200_shift.sdc"]

# ---------------------------------------------------------------- macros
# The hardened block. Its views are written by the block's layout run, and
# its own sign-off report gives each copy's power.
[[macro]]
name   = "kakapo"
lef    = "build/kakapo_1200/views/kakapo.lef"
gds    = "build/kakapo_1200/final.gds"
lib    = { slow = "build/kakapo_1200/views/kakapo_ss.lib", typical = "build/kakapo_1200/views/kakapo_tt.lib", fast = "build/kakapo_1200/views/kakapo_ff.lib" }
report = "build/signoff_kakapo_1200/report.json"

# The SRAMs inside each copy
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------- extra benches
# The stack's own bench decodes workload words, which converge in their first
# round. The block's bench and the two-copy chain bench run on the same RTL
# for the multi-round, reset and ring paths of the copies.
[[extra_bench]]
top      = "kakapo_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_tb.sv"]
plusargs = ["+test=diversity"]

[[extra_bench]]
top      = "kakapo_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_tb.sv"]
plusargs = ["+test=reset_core"]

[[extra_bench]]
top      = "kakapo_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_tb.sv"]
plusargs = ["+test=reset_ring"]

[[extra_bench]]
top      = "kakapo_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_tb.sv"]
plusargs = ["+test=reset_both"]

[[extra_bench]]
top      = "kakapo_chain_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_chain_tb.sv"]
plusargs = ["+test=chain"]

# ---------------------------------------------------------------- port budgets
# The stack's budgets count from the mean clock arrival at the registers of
# the copy that a port serves (Kakapo-LDPC specification, "Stack"). Each is
# the grade's block budget (375 ps on the channel, 416 ps on the decoded
# output) less the stack's port stage (80 ps on inputs, 50 ps on outputs).
# The constraints give them from the copy's clock pin, so each input bound
# here is the budget plus the grade's mean arrival behind the pin at FF
# (clk_core 133.8 ps, clk_ring 111.0 ps in the views of its first layout),
# and each output bound the budget less the mean arrival at SS (203.8 and
# 166.5 ps), both less some 20 ps for the block's arrival to move between
# layouts, rounded down to 10 ps. The hold side carries the spine's 40 ps
# spread.
[[timing.port]]
name      = "ch*_data*"
modes     = ["func"]
input_ns  = [0.28, 0.40]

[[timing.port]]
name      = "ch*_valid"
modes     = ["func"]
input_ns  = [0.28, 0.40]

[[timing.port]]
name      = "ch*_ready"
modes     = ["func"]
output_ns = [0.0, 0.10]

[[timing.port]]
name      = "dec*_ready"
modes     = ["func"]
input_ns  = [0.28, 0.44]

[[timing.port]]
name      = "dec*_data*"
modes     = ["func"]
output_ns = [0.0, 0.14]

[[timing.port]]
name      = "dec*_last"
modes     = ["func"]
output_ns = [0.0, 0.14]

[[timing.port]]
name      = "dec*_valid"
modes     = ["func"]
output_ns = [0.0, 0.14]

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.28, 4.01]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "scan_in[15]"
input_ns  = [0.28, 4.01]

[[timing.port]]
name      = "scan_out[15]"
output_ns = [0.0, 3.75]

# Chains 0 to 14 in func: scan_in keeps the grade's 375 ps, and scan_out,
# held at 0 by its gate while scan_en is 0, the grade's 187 ps, both less
# the port stage.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.28, 0.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

# Every other port in shift keeps 4.0 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.28, 4.10]
output_ns = [0.0, 3.78]

# ---------------------------------------------------------------- crossings
# The raw resets reach only the copies' reset pins. Inside each copy they
# enter only the reset synchronizers of their own domain, which the block's
# own sign-off proves (scheme reset); the stack sees no register behind the
# pins, so the entry rests on that run.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
to     = ["u_dec*.rst_core_n", "u_dec*.rst_ring_n"]
modes  = ["func"]
reason = "each reset pin reaches only the copies' reset pins, behind which the block's sign-off proves two-flop reset synchronizers of the pin's own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the copies' reset synchronizers, and the tester holds both reset pins static while it shifts"

# ---------------------------------------------------------------- power
# The copies' timing views carry no power, so each copy is taken at the
# block's own sign-off figure, from its report above.
