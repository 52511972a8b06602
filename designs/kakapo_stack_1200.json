{
  "top": "kakapo_stack",
  "files": [
    "rtl/kakapo_pkg.sv",
    "rtl/kakapo_code_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/kakapo_1200/leaf_gate.sv",
    "rtl/hs_src.sv",
    "rtl/hs_dst.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_64x256.sv",
    "rtl/ram_256x64.sv",
    "rtl/cyc_shift.sv",
    "rtl/vn_lane.sv",
    "rtl/kakapo_1200/cn_unit.sv",
    "rtl/map_bank.sv",
    "rtl/cn_store.sv",
    "rtl/kakapo_1200/syndrome.sv",
    "rtl/layer_seq.sv",
    "rtl/round_seq.sv",
    "rtl/chan_in.sv",
    "rtl/dec_word.sv",
    "rtl/dec_out.sv",
    "rtl/kakapo_1200/kakapo.sv",
    "rtl/kakapo_stack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kakapo_stack_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_64x256.sv",
      "sim/ICGx1_ASAP7_75t_SL.sv",
      "sim/ICGx4_ASAP7_75t_SL.sv",
      "sim/DLLx1_ASAP7_75t_SL.sv",
      "sim/AO22x1_ASAP7_75t_L.sv",
      "sim/INVx1_ASAP7_75t_L.sv",
      "tb/kakapo_stack_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=diversity",
      "+test=restart",
      "+test=resets",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "kakapo",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kakapo_stack_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_word5_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "\"Turbo\" Decoding with Unequal Error Protection applied to GSM speech coding"
    ]
  }
}
