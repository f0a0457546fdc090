{
  "top": "grind_tile",
  "files": [
    "rtl/madrone_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/keccak_round_constant.sv",
    "rtl/keccak_round.sv",
    "rtl/grind_lane.sv",
    "rtl/grind_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "madrone_fri_tb",
    "files": [
      "rtl/axis_ready_slice.sv",
      "rtl/axis_skid.sv",
      "rtl/fri_butterfly.sv",
      "rtl/fri_engine.sv",
      "rtl/fri_loader.sv",
      "rtl/fri_modular_add.sv",
      "rtl/fri_modular_sub.sv",
      "rtl/fri_mont_mul.sv",
      "rtl/fri_ntt_control.sv",
      "rtl/fri_output.sv",
      "rtl/fri_table.sv",
      "rtl/grind_arbiter.sv",
      "rtl/grind_feeder.sv",
      "rtl/madrone_fri.sv",
      "rtl/port_open.sv",
      "rtl/reg_core.sv",
      "rtl/reg_front.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_bit.sv",
      "tb/madrone_fri_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_tile_c0_r0"
  },
  "spec": "doc/specification.rst",
  "model": "model/grind.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grind_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grind_nonces_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}