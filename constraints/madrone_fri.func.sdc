# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# MODE
# Functional mode holds the scan enable and the test bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# PORT ELECTRICAL
# The ASIC drives every pin, the clocks too, from a four-times buffer. Each output
# sees about 20 um of wire (3.6 fF) and the input of the next register or buffer.
# Timing views are written without drivers, because the model would count the driver
# into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Codeword stream (west)
set_input_delay {*}$core_outside -max 356 [get_ports {cw_tdata[*] cw_tvalid cw_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {cw_tdata[*] cw_tvalid cw_tlast}]
set_output_delay {*}$core_outside -max 356 [get_ports cw_tready]
set_output_delay {*}$core_outside -min 0 [get_ports cw_tready]

# Coefficient stream (east)
set_input_delay {*}$core_outside -max 445 [get_ports cf_tready]
set_input_delay {*}$core_outside -min 0 [get_ports cf_tready]
set_output_delay {*}$core_outside -max 445 [get_ports {cf_tdata[*] cf_tvalid cf_tlast cf_tuser}]
set_output_delay {*}$core_outside -min 0 [get_ports {cf_tdata[*] cf_tvalid cf_tlast cf_tuser}]

# Grind command stream (east)
set_input_delay {*}$core_outside -max 400 [get_ports {gc_tdata[*] gc_tvalid gc_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {gc_tdata[*] gc_tvalid gc_tlast}]
set_output_delay {*}$core_outside -max 400 [get_ports gc_tready]
set_output_delay {*}$core_outside -min 0 [get_ports gc_tready]

# Grind result stream (east)
set_input_delay {*}$core_outside -max 400 [get_ports gr_tready]
set_input_delay {*}$core_outside -min 0 [get_ports gr_tready]
set_output_delay {*}$core_outside -max 400 [get_ports {gr_tdata[*] gr_tvalid gr_tlast gr_tuser[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {gr_tdata[*] gr_tvalid gr_tlast gr_tuser[*]}]

# Register port (south)
set_input_delay {*}$register_outside -max 2500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan pins
# The chains carry no data while scan_en is low. Their setup is judged in shift mode
# at the tester's clock, so functional mode checks only that no scan pin changes
# too early for a register.
set register_scan_input [get_ports {scan_in[10]}]
set register_scan_output [get_ports {scan_out[10]}]
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] $register_scan_input]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $register_scan_output]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$register_outside 0 $register_scan_input
set_output_delay {*}$register_outside 0 $register_scan_output
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Only the register port crosses. Request and acknowledge pass two-stage
# synchronizers, and address, data, direction and read data are held stable while
# the synchronized level is high. Each crossing is bounded by one period of the
# receiving clock, without clock latency, and has no hold check, because the two
# clocks have no phase relation.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESET PINS
# The reset pins are asynchronous. Each reaches the clear and set pins of its
# synchronizer, and rst_n also the set pins of the port gate registers, and through
# them the handshake outputs that close at once. Every such path is bounded by one
# period of its clock, an output's outside delay included, and has no removal or hold
# check, because the synchronizer releases on its own clock and a gate register is
# released while it loads the state that it holds.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
