kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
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

# The released top's outline, which a change on its layout keeps: two columns of
# four tiles with their channels, the SRAM row with the engine band, and the feeder
# and arbiter strips.
[[goal]]
figure = "die_area_um2"
max = 95600
