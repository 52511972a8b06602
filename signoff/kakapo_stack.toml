# ----------------------------------------------------------------------------
# kakapo_stack.toml : sign-off configuration of the eight-copy stack
# ----------------------------------------------------------------------------

include = "signoff/kakapo_stack.limits.toml"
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
# The hardened block. Its views are written by the block's layout run.
[[macro]]
name = "kakapo"
lef  = "build/kakapo/views/kakapo.lef"
gds  = "build/kakapo/final.gds"
lib  = { slow = "build/kakapo/views/kakapo_ss.lib", typical = "build/kakapo/views/kakapo_tt.lib", fast = "build/kakapo/views/kakapo_ff.lib" }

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
