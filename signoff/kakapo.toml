# ----------------------------------------------------------------------------
# kakapo.toml : sign-off configuration of the kakapo block
# ----------------------------------------------------------------------------

include = "signoff/kakapo.limits.toml"
design  = "designs/kakapo.json"

[files]
synth = "build/kakapo/synth.v"
def   = "build/kakapo/final.def"
gds   = "build/kakapo/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kakapo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kakapo_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"
