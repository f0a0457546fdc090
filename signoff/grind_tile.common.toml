design = "designs/grind_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/grind_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grind_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"

# Chain budgets between stacked tiles, split 330 ps in and 480 ps out of the
# 0.800 ns period; scan outputs are launched by the lockup latches half a cycle
# late, so they leave 255 ps outside and the scan inputs take 555 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.33]
output_ns = [-0.03, 0.255]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.01, 0.555]

[[timing.port]]
name = ["cmd_out_*", "res_out_*", "rst_out_n"]
modes = ["func"]
output_ns = [-0.03, 0.48]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 3.75]
output_ns = [-0.03, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["cmd_in_*", "res_in_*"]
modes = ["shift"]
input_ns = [0.01, 5.01]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.01, 7.1]

[[timing.port]]
name = ["cmd_out_*", "res_out_*"]
modes = ["shift"]
output_ns = [-0.03, 5.01]

[[timing.port]]
name = "rst_out_n"
modes = ["shift"]
output_ns = [-0.03, 3.75]

# The tile is tested where it stands in the top's bench, whose SRAMs need their models.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan outputs hold each chain's last bit for half a cycle across the tile boundary"

# The tile's own unit bench, on its ports alone, beside the top's bench through which
# the tile is tested. It catches stop, busy and nonce load faults that the block's
# ports never show, because the feeder never drives the tile into them.
[[extra_bench]]
top = "grind_tile_tb"
files = ["tb/unit/grind_tile_tb.sv"]
defines = ["PORTS_ONLY"]
plusargs = ["+vectors=tile"]
