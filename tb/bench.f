rtl/madrone_pkg.sv
rtl/axis_ready_slice.sv
rtl/axis_skid.sv
rtl/clock_gate.sv
rtl/fri_butterfly.sv
rtl/fri_engine.sv
rtl/fri_loader.sv
rtl/fri_modular_add.sv
rtl/fri_modular_sub.sv
rtl/fri_mont_mul.sv
rtl/fri_ntt_control.sv
rtl/fri_output.sv
rtl/fri_table.sv
rtl/grind_arbiter.sv
rtl/grind_feeder.sv
rtl/grind_lane.sv
rtl/grind_tile.sv
rtl/keccak_round.sv
rtl/keccak_round_constant.sv
rtl/madrone_fri.sv
rtl/port_open.sv
rtl/reg_core.sv
rtl/reg_front.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sync_bit.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
+incdir+tb
tb/madrone_fri_tb.sv
