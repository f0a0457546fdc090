{
  "top": "madrone_fri",
  "files": [
    "rtl/madrone_pkg.sv",
    "rtl/axis_ready_slice.sv",
    "rtl/axis_skid.sv",
    "rtl/clock_gate.sv",
    "rtl/fri_butterfly.sv",
    "rtl/fri_engine.sv",
    "rtl/fri_loader.sv",
    "rtl/fri_modular_add.sv",
    "rtl/fri_modular_sub.sv",
    "rtl/fri_mont_mul.sv",
    "rtl/fri_ntt_control.sv",
    "rtl/fri_output.sv",
    "rtl/fri_table.sv",
    "build/madrone_fri_metal/source/rtl/grind_arbiter.sv",
    "rtl/grind_feeder.sv",
    "rtl/grind_lane.sv",
    "rtl/grind_tile.sv",
    "rtl/keccak_round.sv",
    "rtl/keccak_round_constant.sv",
    "build/madrone_fri_metal/source/rtl/madrone_fri.sv",
    "rtl/port_open.sv",
    "build/madrone_fri_metal/source/rtl/reg_core.sv",
    "rtl/reg_front.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madrone_fri_tb",
    "files": [
      "build/madrone_fri_metal/source/tb/madrone_fri_tb.sv"
    ],
    "inc": [
      "build/madrone_fri_metal/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power_on",
      "+test=grind",
      "+test=fri",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=stream_reset",
      "+test=table_race",
      "+test=abort",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/madrone_fri_metal/source/model/grind.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "grind_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/madrone_fri.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_final_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}