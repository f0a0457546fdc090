# SYNTHESIS
set design grind_tile
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LVT comes first, so it gives the units and the default flops. RVT is barred until
# the power recovery: synthesis takes it wherever its estimate shows slack, which
# leaves the layout none.
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# DFFHQx4 has no scan twin. The weak xp cells are barred as in the platform.
# Scan flops, latches and clock gates come only from the scan step and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DLL* DHL* *_ASAP7_75t_R}
set threads 8

# FLOORPLAN
# The released outline, 101.682 x 67.770 um with margins of 20 sites and 4 rows, is
# kept for every later grade. It was sized for 52% of synthesized cells at 888.8 ps.
set core_sites 1843
set core_rows 243
set utilization 0.52
set utilization_band {0.47 0.58}
set aspect_ratio 1.5
set aspect_tolerance 0.03
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_routing_layer M1
set max_routing_layer M6
set signal_min_layer M2

# CHAIN PINS
set chain_pin_layer M3
set chain_pin_pitch 0.144       ;# four M3 tracks
set side_pin_layer M4
set side_pin_pitch 0.192
set side_pins {clk scan_en test_mode}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}

# M6 BANDS
set m6_band_share 0.333
set m6_band_count 3

# SPINE
set region_gap 1.08
set spine_pattern {rst_q* cmd_q_* lane_base_q* next_base_q* busy_q* round_q* final_q* hash_difficulty_q* res_out_*}
set west_lane_pattern {{g_lane\[0\].*}}
set east_lane_pattern {{g_lane\[1\].*}}

# SCAN
set scan_chains 4
set scan_band_height 1.08
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L

# PLACEMENT
set clock_latency_estimate 150
set clock_slew_estimate 30
set place_density uniform
set max_fanout 24

# SPARE CELLS
# Each cluster carries a tie pair and a gate of every kind that a fix in the round,
# the chains or the control is likely to take, at the smallest drive, and one scan
# flop. The lanes fill the core, so the clusters stand on a grid of four columns and
# two rows, which reaches every register within 28.9 um. The strips along the north
# and south edges hold the chain registers under their pins.
set spare_cells {
  TIEHIx1 1 TIELOx1 1 INVx1 2 BUFx2 1 NAND2xp5 1 NOR2xp33 1 AND2x2 1 OR2x2 1
  XOR2xp5 1 XNOR2xp5 1 AOI21xp5 1 OAI21xp5 1 AO22x1 1
}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_high_inputs {NOR2* OR2* OAI21* XNOR2*}
set spare_flop SDFHx1
set spare_flavour L
set spare_domains {clk}
set spare_core_domain clk
set spare_register_masters {SDFH* DFF*}
set spare_reach 30.0
set spare_margin 1.0
set spare_grid {4 2}
set spare_rows 4
set spare_halo 0
set spare_keepouts {south 5.4 north 5.4}

# CORNERS
# Repair after the tree sees both corners: SS for setup, FF for hold.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# CLOCK TREE
# The tree is timed with M5's resistance, the layer that its trunks take, in place of
# the platform's estimate for all clock wires. Given BUFx4, BUFx8 and BUFx12 the
# builder took BUFx12 and BUFx8 alone. A tree of BUFx6f spreads less at the registers
# and draws less, so the power recovery keeps more of the round's slack.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L}
set clock_gate_pattern ICG*
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 10
set hold_margin 10
set hold_area_limit 0.08
set slvt_share_limit 0.25

# ROUTING
set clock_min_layer M4
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
# The router shares detailed routing out among its threads, and a figure that it keeps
# in the database then depends on how the work fell, although the wires do not. It
# also runs no more threads than the machine has cores. One thread keeps each stage's
# database the same on every machine.
set route_threads 1

# FINISH
# Each threshold voltage has its own implant, so each gets fillers of its own.
set filler_cells {}
foreach vt {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# POWER RECOVERY
# On the routed tile, the round's XOR, NOR and NAND gates and inverters take a smaller
# size where slack allows, and cells with slack then leave SLVT and take RVT, in
# batches from the most slack down. Registers go first among the swaps, because a flop
# saves several times what a gate does. Each rule is its name, its kind, its map, the cells that
# it takes and those that it leaves. XOR and XNOR gates stay LVT, because the fast RVT
# library's arcs for them differ from the slow one's and the flow's timer could not
# time them at FF. The margin is the flow's slack. At 18 ps, sign-off read the round
# paths 1 to 5 ps above it, and one run fell under the +20 ps floor, so the margin
# leaves 24 ps.
set recovery_rules {
  {xor_size size {XOR2x2 XOR2xp5 XNOR2x2 XNOR2xp5 XOR2x1 XOR2xp5 XNOR2x1 XNOR2xp5} {} {}}
  {nand_nor_size size {NOR2x1 NOR2xp67 NAND2x1 NAND2xp5} {} {}}
  {inverter_size size {INVx1 INVxp67} {} {}}
  {flop_slvt_lvt vt {SL L} SDFH* {}}
  {flop_lvt_rvt vt {L R} SDFH* {}}
  {slvt_lvt vt {SL L} {} {}}
  {lvt_rvt vt {L R} {} {XOR2* XNOR2*}}
}
set recovery_margin 24
set recovery_steps {150 110 80 60 45 35 28 24}
set recovery_excluded {DLL* ICG* TAP* FILL*}
set recovery_excluded_instances {spare_*}

# A register that takes RVT needs more hold. At release 2.1 a scan path into such a
# flop kept +6.7 ps at FF against the floor of +5, so every swap keeps 10 ps of hold.
set recovery_hold_margin 10

# ECO
set eco_rounds 2
set eco_setup_margin 5
# Sign-off's floor is +5 ps of hold, and the ECO repairs to 8 ps by its own figure.
set eco_hold_margin 8
