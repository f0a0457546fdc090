# CLOCKS
# The tester shifts both domains at 100 MHz. They stay asynchronous, since each chain
# has one clock and the tester may run the two apart.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# MODE
# Shift mode holds the scan enable high, which also holds the tiles' clock gates open,
# and bypasses the reset synchronizers so that the reset pins act at once.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# PORT ELECTRICAL
# Drivers and loads are those of the functional mode.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT TIMING
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Scan pins
# The tiles end their chains on a lockup latch that opens at the falling edge, so a
# scan output is valid only after half the period. With 3,000 ps outside, about
# 1,970 ps are left from the latch to the pin. The scan inputs get the same delay.
set register_scan_input [get_ports {scan_in[10]}]
set register_scan_output [get_ports {scan_out[10]}]
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] $register_scan_input]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $register_scan_output]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 3000 $register_scan_input
set_input_delay {*}$register_outside -min 0 $register_scan_input
set_output_delay {*}$register_outside -max 3000 $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

# Functional pins
# The tester holds them during shift. They get the scan pins' delays, each on the
# clock of its own registers.
set core_inputs [get_ports {cw_tdata[*] cw_tvalid cw_tlast cf_tready gc_tdata[*] gc_tvalid gc_tlast gr_tready}]
set core_outputs [get_ports {cw_tready cf_tdata[*] cf_tvalid cf_tlast cf_tuser gc_tready gr_tdata[*] gr_tvalid gr_tlast gr_tuser[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$register_outside -max 3000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 3000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# CLOCK CROSSINGS
# The register port crosses as in functional mode. Each crossing is bounded by one
# period without clock latency and has no hold check, because the tester's two
# clocks need have no phase relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESET PINS
# The reset pins stay asynchronous in shift mode, and with test_mode high they reach
# the registers past their synchronizers. Each is bounded by one period and, being
# asynchronous, has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
