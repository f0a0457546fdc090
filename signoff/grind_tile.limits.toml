kind = "block"
kit = "asap7"
cells = 52000

# The tile's share of the 3% static drop per rail. The split between the levels
# follows the measured drops (tile 0.60%, top 1.73% at 1.125 GHz).
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock of the 1.25 GHz grade.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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

# Power of one tile on the workload at the 1.25 GHz grade, as sign-off counts it.
[[goal]]
figure = "power_mw"
max = 24.0
