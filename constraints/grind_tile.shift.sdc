# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high, which also holds every clock gate open, and
# bypasses the reset flop so the tester's reset reaches each tile at once.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
# Drivers and loads are those of the functional mode.
set chain_outputs [get_ports {cmd_out_* res_out_* rst_out_n scan_out[*]}]

if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 4.0 $chain_outputs

# CHAIN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command and result bits split the period by the same rule as in functional mode:
# 5010 + 5010 >= 10000 - 27 + 2 + 30.
set data_inputs [get_ports {cmd_in_* res_in_*}]
set data_outputs [get_ports {cmd_out_* res_out_*}]
set_input_delay {*}$outside -max 5010 $data_inputs
set_input_delay {*}$outside -min 10 $data_inputs
set_output_delay {*}$outside -max 5010 $data_outputs
set_output_delay {*}$outside -min -30 $data_outputs

# The lockup latch at each scan output launches on the falling edge, so the output side
# gets the first half of the period and the input side the rest: 7100 + 3000 >= 10005.
set_input_delay {*}$outside -max 7100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]

# In test mode the reset passes every tile of a column without a register. Each
# side takes 3,750 ps, which leaves 2,473 ps for the path through the tile.
set_input_delay {*}$outside -max 3750 [get_ports rst_in_n]
set_input_delay {*}$outside -min 10 [get_ports rst_in_n]
set_output_delay {*}$outside -max 3750 [get_ports rst_out_n]
set_output_delay {*}$outside -min -30 [get_ports rst_out_n]
