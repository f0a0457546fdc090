# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode holds the scan enable and the test bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
# Every input is driven by a BUFx4, as the port buffer of the tile to the south across
# a channel of 10 um at most. Timing views are written without drivers, because the
# model would count the driver into every arc.
set chain_outputs [get_ports {cmd_out_* res_out_* rst_out_n scan_out[*]}]

if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# 10 um of channel wire (1.8 fF) and the port buffer of the next tile with its stub.
set_load 4.0 $chain_outputs

# CHAIN PORTS
# A chain bit leaves a register of the tile to the south, crosses the channel and is
# captured here in the same cycle. With both sides counted from their mean clock
# arrival, the two tile budgets must satisfy
#   input + output >= period - setup uncertainty + channel + tile-to-tile skew
#                   = 800 - 27 + 2 + 30 = 805 ps.
# The input side holds the base adders and the output side only a register and a
# buffer, so inputs take 330 ps from outside and outputs leave 480 ps to it
# (330 + 480 = 810). For hold, outputs must not change until 30 ps after the edge
# (plus uncertainty) and inputs may change 10 ps after it. The 20 ps between them and
# the hold uncertainty that both tiles count cover 30 ps of tile-to-tile skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {cmd_in_* res_in_* rst_in_n}]
set data_outputs [get_ports {cmd_out_* res_out_* rst_out_n}]
set_input_delay {*}$outside -max 330 $data_inputs
set_input_delay {*}$outside -min 10 $data_inputs
set_output_delay {*}$outside -max 480 $data_outputs
set_output_delay {*}$outside -min -30 $data_outputs

# The lockup latch at each scan output launches on the falling edge, so its path to
# the port is a latch and a buffer, which does not scale with the period. The scan
# output leaves the outside 255 ps and the scan input takes 555 ps: 255 + 555 >= 805.
set_input_delay {*}$outside -max 555 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 255 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]
