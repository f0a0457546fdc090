# LIBRARIES
# The top follows the tile's synthesis rules: LVT first, so it gives the units and the
# flops, SLVT where a path needs it, and the same cells barred.
set design madrone_fri
set tile grind_tile
set platform_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set platform_lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set abstract_dir [file join $::env(BUILD_DIR) abstract]

proc cell_libs {corner {flavours {LVT SLVT}}} {
  set libs {}
  foreach vt $flavours {
    lappend libs \
      $::platform_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::platform_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SRAMs have one typical view, which serves both corners.
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_libs [lmap ram $sram_masters {file join $platform_lib_dir $ram.lib}]
set sram_lefs [lmap ram $sram_masters {file join $platform_lef_dir $ram.lef}]

set tile_lef [file join $abstract_dir $tile.lef]
set tile_slow_lib [file join $abstract_dir ${tile}_ss.lib]

# Macros come last, after the library that sets the units.
set slow_libs [concat [cell_libs SS] $sram_libs [list $tile_slow_lib]]

set tech_lef $platform_lef_dir/asap7_tech_1x_201209.lef
set std_cell_lefs [list \
  $platform_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set cell_lefs [concat $std_cell_lefs $sram_lefs [list $tile_lef]]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DLL* DHL*}
set threads 8

# CLOCK GATES
# Registers of the engine, feeder, arbiter and register core that load under an
# enable get a gate from synthesis, in banks of 8 bits or more. The tiles are macros
# here, so their chains stay clocked on every edge.
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_min_bits 8
set clock_gated_instances {u_fri.* u_feeder.* u_arbiter.* u_reg_core.*}

# TILE ABSTRACT
# The top routes over the tile's free M6 bands, so the abstract leaves them open.
set abstract_open_layer M6
set abstract_edge_detail 1.0   ;# um of real shapes kept along the tile's edges

# FLOORPLAN
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_min_layer M2
set max_routing_layer M7

set edge_margin 5.4            ;# die edge to the tile columns
set centre_channel 16.2        ;# between the columns, for the clock branches
set tile_channel 8.1           ;# between stacked tiles
set tile_channel_limit 10.0
set arbiter_strip 10.8         ;# north edge to row 3
set feeder_strip 10.8          ;# engine band to row 0
set engine_above_min 8.1       ;# logic above the SRAMs, at the least
set engine_band_rows 362       ;# 97.74 um, sized in release 1.0 for 55% of its cells
set engine_utilization 0.55    ;# most of the rows that the placed cells may fill

set sram_edge_gap 5.4          ;# south edge to the SRAM row
set sram_west_room 21.6        ;# codeword input logic west of the SRAMs
set sram_pair_channel 10.8     ;# pin channel inside a pair
set sram_gap 4.32              ;# between pairs, and to the table SRAM
set macro_halo 1.08

# The 2.2 um of rows left between neighbouring SRAMs may get no M5 strap, and the
# drop estimate found its worst point on their cells. Shorter row pieces are removed.
# The 3.2 um beside the tile columns stay, for the clock entry buffer among others.
set row_min_width 3.0

# SRAM ROW
# From west to east. The first SRAM of each pair is mirrored so that its pins face
# the channel, and the table SRAM turns its pins toward the register port.
set sram_row {
  u_fri.u_pair0_a.u_macro MY
  u_fri.u_pair0_b.u_macro R0
  u_fri.u_pair1_a.u_macro MY
  u_fri.u_pair1_b.u_macro R0
  u_table.u_sram.u_macro  MY
}

# PINS
set pin_length 0.27
set stream_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set pin_pitch 0.384

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set m9_strap {width 0.6 spacing 0.5}
set m9_pitches_per_span 11       ;# M9 pitches between the tile columns' centres
set stack_cut_pitch {0.34 0.114}  ;# um, across and along the M6 straps
set upper_cut_pitch 0.114

# REGIONS
set feeder_pattern {u_feeder.*}
set arbiter_pattern {u_arbiter.*}
set resume_pattern {u_arbiter.resume_nonce_q*}
set resume_width 32.4          ;# um from column 1's west edge
set resume_height 5.4          ;# um, the arbiter strip's south rows
set register_port_pattern {u_reg_front.* u_reg_core.u_request_sync.* u_core_reset.*}

# Port gate registers and the coefficient slice: group, edge, pins, um from the edge
# and instances.
set port_edge_reach 2.16       ;# um past the group's outer pins
set port_edge_groups {
  codeword    west cw_*  5.4  {u_cw_open.*}
  coefficient east cf_*  10.8 {u_cf_open.* u_fri.u_output.u_slice.*}
  command     east gc_*  5.4  {u_gc_open.*}
  result      east gr_*  5.4  {u_gr_open.*}
}
set held_regions [list resume {*}[lmap {group edge pins depth patterns} $port_edge_groups {string cat $group _edge}]]

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_core_reset.* u_reg_front.u_reset_sync.* *u_request_sync.* *u_acknowledge_sync.*}
set core_scan_chains {8 9}
set register_scan_chain 10
set scan_band_height 2.16
set scan_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
set asynchronous_inputs {rst_n reg_rst_n}
set place_density 0.60
set clock_slew_estimate 30     ;# ps at every sink until the tree is built
set max_fanout 24

# SPARE CELLS
# The clusters follow the registers that the global placement leaves, within 28 um so
# that the registers' later moves keep them inside the 30 um reach. The register port
# keeps reg_clk flops in the clusters that its registers are nearest to.
set spare_cells {
  TIEHIx1 1 TIELOx1 1 INVx1 2 BUFx2 1 NAND2xp5 1 NOR2xp33 1 AND2x2 1 OR2x2 1
  XOR2xp5 1 XNOR2xp5 1 AOI21xp5 1 OAI21xp5 1 AO22x1 1
}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_high_inputs {NOR2* OR2* OAI21* XNOR2*}
set spare_flop SDFHx1
set spare_flavour L
set spare_domains {clk reg_clk}
set spare_core_domain clk
set spare_register_masters {SDFH* DFF*}
set spare_reach 30.0
set spare_margin 2.0
set spare_grid {}
set spare_rows 4
set spare_halo $macro_halo
set spare_keepouts {}

# CORNERS
# Repair after the tree sees both corners. The SRAMs' typical view stands in for
# the fast corner too.
set fast_libs [concat [cell_libs FF] $sram_libs [list [file join $abstract_dir ${tile}_ff.lib]]]

# CLOCK TREE
# The tile branches are built by hand in the centre channel. Their cells are sized
# for the wire that they drive: the entry buffer drives the trunk over column 0, the
# others about 76 um, 38 um and the two tile pins of a row.
set clock_wire_layer M5
set clock_min_layer M4
set trunk_spacing {M1:M3 *1 M4:M7 *3 M8:Pad *1}   ;# the hand-built trunk keeps its neighbours off
set clock_entry_buffer BUFx12_ASAP7_75t_L
set clock_branch_buffer BUFx12_ASAP7_75t_L
set clock_row_buffer BUFx8_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set sram_clock_lead 30          ;# ps that the SRAM clock pins lead their registers at FF
set sram_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Repair after the tree and on global routes aims 35 ps above a met setup. The
# multiplier's paths moved by 5 ps between two placements, and the aim of 70 ps that
# release 2.1 tried spent SLVT up to 23% of the cells, near the 25% limit. The port
# budgets are now read as sign-off reads them at SS (see budgets.tcl): on release
# 2.2's routed top the input port paths read within 1.5 ps of sign-off, where the
# aim of 50 ps carried 15 ps for a reference register taken before the wires were
# known. The output paths read 24 ps worse than sign-off, which only adds margin.
set setup_margin 35
set hold_margin 10
set slvt_share_limit 0.25

# ROUTING
# With the tile's shares the strip under the SRAM row, which carries the SRAM pins
# east to the register port, was 37 gcell edges over its reduced capacity, and the
# M4 pins at the SRAM edges one more. These lower shares leave none, and detailed
# routing stays clean.
set routing_adjustment {M2 0.4 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.05}
# The router shares detailed routing out among its threads, and a figure that it keeps
# in the database then depends on how the work fell, although the wires do not. It
# also runs no more threads than the machine has cores. One thread keeps each stage's
# database the same on every machine.
set route_threads 1

# FINISH
set filler_cells {}
foreach vt {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# M8 and M9 carry no resistance in the platform's RC script. These are the extraction
# rules' values, for the flow's own drop estimate.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set slow_supply 0.63            ;# V; the SRAMs' typical view gives 0.7

# ECO
set eco_rounds 2
set eco_setup_margin 5
# The sign-off floor of 5 ps and 3 ps more. On release 2.2's routed top this flow's
# own extraction read the 20 worst input port hold paths at FF 1.5 to 2.9 ps above
# sign-off, and the constraints alone, read on sign-off's parasitics, 0.3 to 0.6 ps
# below it. Release 2.2 kept 20 ps, because the reference register was then taken
# before the wires were known and read these paths 9 ps above sign-off.
set eco_hold_margin 8
