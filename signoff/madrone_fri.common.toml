[[mode]]
name = "func"
sdc = ["constraints/madrone_fri.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/madrone_fri.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "grind_tile"
lef = "build/madrone_fri/abstract/grind_tile.lef"
gds = "build/grind_tile/final/grind_tile.gds"
lib = { slow = "build/madrone_fri/abstract/grind_tile_ss.lib", typical = "build/madrone_fri/abstract/grind_tile_tt.lib", fast = "build/madrone_fri/abstract/grind_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"

# Drivers and loads of every port. The locked budgets of the stream and register
# ports bind first; the scan and test pins have no budget in func mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CLOCK DOMAIN CROSSINGS
# The port gate registers are set straight from the pin, so that each stream closes at
# once, and are released while they load the closed state, which the core reset unit
# bench asserts. They are no synchronizer, so they come ahead of the pin's reset entry.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_cw_open.u_register", "u_cf_open.u_register", "u_gc_open.u_register", "u_gr_open.u_register"]
modes = ["func"]
reason = "port gate registers, set asynchronously by the core reset pin and released while their D input holds the closed state (rst_early_n low at the pin's rise and at the next edge)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_q", "u_reg_core.acknowledge_level"]
gated_by = ["u_reg_front.u_reset_sync.late_second_q"]
reason = "four-phase request and acknowledge levels; the request is gated by the register domain's synchronous reset, which is low while the request register is cleared, and the front takes no new request once the reset's first late stage has fallen, one edge before the gating stage falls; the gate's two inputs never change in opposite directions at one reg_clk edge, so it cannot glitch"

[[crossing]]
scheme = "reset"
from = ["u_reg_front.u_reset_sync.late_second_q"]
to = ["u_reg_core.u_request_sync.u_first"]
modes = ["func"]
reason = "the register domain's synchronous reset clears the request level, which the core's request synchronizer then samples"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_address", "u_reg_front.request_write", "u_reg_front.request_wdata"]
reason = "held while the request level is high; the core captures them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.acknowledge_rdata"]
reason = "held while the acknowledge level is high; the front end captures it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs feed only the scan multiplexers, which scan_en holds off in functional mode"
