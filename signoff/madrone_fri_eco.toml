include = "signoff/madrone_fri_eco.limits.toml"
name = "madrone_fri_eco"
design = "designs/madrone_fri_eco.json"

# The netlist resynthesized from the patched RTL, which equiv compares with the changed
# layout's netlist, and the changed layout.
[files]
synth = "build/madrone_fri_eco/synth/madrone_fri.v"
def = "build/madrone_fri_eco/final/madrone_fri.def"
gds = "build/madrone_fri_eco/final/madrone_fri.gds"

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

# The tile is not changed, so it keeps its release 1.0 layout and views.
[[macro]]
name = "grind_tile"
lef = "build/madrone_fri/abstract/grind_tile.lef"
gds = "build/grind_tile/final/grind_tile.gds"
lib = { slow = "build/madrone_fri/abstract/grind_tile_ss.lib", typical = "build/madrone_fri/abstract/grind_tile_tt.lib", fast = "build/madrone_fri/abstract/grind_tile_ff.lib" }

# RELEASED LAYOUT
# The change keeps the ports, their pins, the outline and every placed cell of the
# released top. Filler cells are not compared, so the fill that gives way to the added
# cells needs no exception. The start is the DEF that the released final stage writes
# with its database, since the sign-off's OpenROAD cannot read the router's newer
# database schema.
[frozen]
start = "build/madrone_fri/final/madrone_fri.def"
keep = ["ports", "pins", "outline", "placement"]

# The released outline, 230.364 x 414.720 um.
[[goal]]
figure = "die_area_um2"
min = 95536.55
max = 95536.56

# The change's own size: 427 cells of added logic, 68 feeder taps, five clock leaves
# and about 550 buffers on the long wires from the feeder strip, with no released cell
# removed or moved. The only released cells changed are swapped in place to SLVT on
# the paths that the change joins.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 1400

# RTL-ONLY CHECKS
# The design's bench runs on the netlists too and may not look inside the design. This
# bench adds checks bound into the kit's clock gate and synchronizer cells, which keep their
# names in the flattened copy that the mutants run on. It runs on RTL alone.
[[extra_bench]]
top = "madrone_fri_tb"
files = ["build/madrone_fri_eco/src/tb/madrone_fri_tb.sv", "build/madrone_fri_eco/src/tb/madrone_fri_cell_checks.sv"]
inc = ["build/madrone_fri_eco/src/tb"]
plusargs = ["+test=registers", "+test=grind", "+test=reg_reset"]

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
reason = "four-phase request and acknowledge levels; the request is gated by the register domain's synchronous reset, which is high whenever the request is"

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
