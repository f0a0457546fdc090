kind = "block"
kit = "asap7"
cells = 32000

# The top's share of the 3% static drop per rail, which includes the tiles' M6
# straps between the top's via stacks. The split follows the measured drops.
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Core clock of the 1.25 GHz grade.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "cf_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "gc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "gr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_final_layer_cycles"
max = 4499

[[goal]]
figure = "bench_grind_nonces_per_kcycle"
min = 666

# Grind rate at the 1.25 GHz core clock, in millions of nonces a second.
[[goal]]
figure = "grind_mnonces_per_s"
value = "bench_grind_nonces_per_kcycle / 0.800"
min = 832

# Outline at RTL freeze: two columns of four tiles with their channels, the SRAM
# row with the engine band, and the feeder and arbiter strips.
[[goal]]
figure = "die_area_um2"
max = 95600

# Power of the block on the workload at the 1.25 GHz grade, with its eight tiles
# and five SRAMs as sign-off counts them.
[[goal]]
figure = "power_mw"
max = 235.0
