# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]

# PORTS
# The inputs are register outputs and D functions of the released top, and the outputs
# feed its D pins or new registers' inputs. Both ends get a quarter of the period for
# the released layout's clock-to-output, wires and setup, which keeps the added logic to
# the half that the top's existing paths leave it.
set_input_delay 250 -clock clk [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_output_delay 250 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
