kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Outline at RTL freeze: the synthesized tile with scan flops at 52% starting
# utilization, 3:2, rounded to whole sites and rows.
[[goal]]
figure = "die_area_um2"
max = 6900
