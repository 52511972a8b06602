# ----------------------------------------------------------------------------
# kakapo_stack.toml : sign-off configuration of the eight-copy stack
# ----------------------------------------------------------------------------

# The feed points of the IR run are the assumed bumps on the stack's M9
# straps, written by flow/kakapo_stack/bumps.py from the final DEF
# (make stack-power-sources).
include = ["signoff/kakapo_stack.limits.toml", "signoff/kakapo_stack_power.toml"]
design  = "designs/kakapo_stack.json"

[files]
synth = "build/kakapo_stack/synth.v"
def   = "build/kakapo_stack/final.def"
gds   = "build/kakapo_stack/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kakapo_stack_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kakapo_stack_shift.sdc"]

# ---------------------------------------------------------------- macros
# The hardened block. Its views are written by the block's layout run, and
# its own sign-off report gives each copy's power.
[[macro]]
name   = "kakapo"
lef    = "build/kakapo/views/kakapo.lef"
gds    = "build/kakapo/final.gds"
lib    = { slow = "build/kakapo/views/kakapo_ss.lib", typical = "build/kakapo/views/kakapo_tt.lib", fast = "build/kakapo/views/kakapo_ff.lib" }
report = "build/signoff_kakapo/report.json"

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

# ---------------------------------------------------------------- power
# The copies' timing views carry no power, so each copy is taken at the
# block's own sign-off figure (power_mw, 73.2 mW).
[power]
macro_mw.kakapo = 73.2
