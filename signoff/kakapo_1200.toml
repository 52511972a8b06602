# ----------------------------------------------------------------------------
# kakapo_1200.toml : sign-off configuration of the kakapo block, speed
# grade 1200
# ----------------------------------------------------------------------------
# The grade is laid out in full from its own netlist, so it has no frozen
# layout to be held to; its abstract and pin order are held to release
# 1.1's by the rebuilt rows at the end.

# The feed points of the IR run follow the outline and are written by
# scripts/power_sources.py from the final DEF (make power-sources).
include = ["signoff/kakapo_1200.limits.toml", "signoff/kakapo_1200_power.toml"]
design  = "designs/kakapo_1200.json"

[files]
synth = "build/kakapo_1200/synth.v"
def   = "build/kakapo_1200/final.def"
gds   = "build/kakapo_1200/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kakapo_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kakapo_1200_shift.sdc"]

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

# The scan ports carry no functional data, but the functional mode still
# times them so that no endpoint is left open. Chain 15 keeps the ring
# ports' 4.0 ns. The core chains' inputs take the channel's 375 ps, and
# their outputs 187 ps, the 900 MHz grade's share of the period, because
# each leaves a negative-level lockup latch that opens at the falling edge
# (416 ps), which leaves 230 ps to the pin.
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.375]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.187]

# ---------------------------------------------------------------- benches
[[extra_bench]]
top      = "kakapo_chain_tb"
files    = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv",
            "sim/ICGx1_ASAP7_75t_SL.sv", "sim/ICGx4_ASAP7_75t_SL.sv", "sim/DLLx1_ASAP7_75t_SL.sv",
            "sim/AO22x1_ASAP7_75t_L.sv", "sim/INVx1_ASAP7_75t_L.sv",
            "tb/clock_reset.sv", "tb/ring_host.sv", "tb/chan_source.sv", "tb/dec_sink.sv",
            "tb/dec_checker.sv", "tb/port_protocol.sv", "tb/kakapo_chain_tb.sv"]
plusargs = ["+test=chain"]

# ---------------------------------------------------------------- coverage
# The code table's layer orders keep the last four columns of each layer out
# of the first four of the next, so a scatter write is never pending when the
# next gather reads its word. The scoreboard stall and the checker behind the
# no-pending-write and minimum-stall assertions therefore have no input that
# reaches them with the committed table.
[[coverage.exclude]]
module = "layer_seq"
text   = ["if (pipe_q[stage].valid && pipe_q[stage].scatter &&",
          "end else if (stall && (state_q == RUN)) begin",
          "if (stall_count_q < 3'd4) stall_count_q <= stall_count_q + 3'd1;",
          "if (pipe_q[0].valid && pipe_q[stage].valid && pipe_q[stage].scatter &&",
          "end else if (!issue && next_q.valid) begin",
          "if (gap_q != 3'd7) gap_q <= gap_q + 3'd1;"]
reason = "the committed column order never leaves a sum word pending at a layer start, so the stall paths are unreachable"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "u_ring.g_data_latch*", "u_ring.u_valid_latch"]
reason = "negative-level lockup latches: one after the last flop of each scan chain and one on each ring output, so both leave the block on the falling edge"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset pin enters only the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both reset pins static while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_reg_hs.req", "u_ring.u_map_hs.req", "u_ring.reset_status",
          "u_cfg.u_reg_hs.ack", "u_cfg.u_map_hs.ack", "u_cfg.core_reset_status"]
reason = "toggle request and acknowledge of the register and map handshakes, and each domain's reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.map_data", "u_ring.map_row"]
to     = ["u_cfg.map_wr_data", "u_cfg.map_wr_row"]
reason = "the map word and its row are held by the ring node until acknowledged, and captured only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.reg_write", "u_ring.reg_addr", "u_ring.reg_wdata"]
to     = ["u_cfg.request_write", "u_cfg.request_address", "u_cfg.request_enable"]
reason = "the register request is held by the ring node until acknowledged, and captured only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.reg_rdata"]
to     = ["u_ring.reply_shift"]
reason = "the read data is held by the core until the next read, and loaded into the reply only after the synchronized acknowledge toggles"

# ---------------------------------------------------------------- hand-off views
# The grade takes release 1.1's slot, so its abstract and pin order are
# release 1.1's committed ones, byte for byte. Its timing views, mean clock
# arrivals and constraints are its own (make GRADE=1200 commit-views).
[[rebuilt]]
committed = "views/kakapo.lef"
built     = "build/kakapo_1200/views/kakapo.lef"

[[rebuilt]]
committed = "views/kakapo_pins.csv"
built     = "build/kakapo_1200/views/kakapo_pins.csv"

[[rebuilt]]
committed = "views/kakapo_1200/kakapo*.lib"
built     = "build/kakapo_1200/views/kakapo*.lib"

[[rebuilt]]
committed = "views/kakapo_1200/kakapo.sdc"
built     = "build/kakapo_1200/views/kakapo.sdc"

[[rebuilt]]
committed = "views/kakapo_1200/kakapo_*_arrival.tcl"
built     = "build/kakapo_1200/views/kakapo_*_arrival.tcl"
