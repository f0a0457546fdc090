# RUN CHECKS
# The tree stands at the end of the run, so setup and hold are judged too. With two
# corners loaded the end checks time the first one (slow) and say so (STA-1556). Hold
# at the fast corner is in the stage's summary.
check_run {placement power_grid clocked timed setup hold}
check_run -allow STA-1556

# SKEW BOUND
# Without a bound the tree builder spends skew on data paths. The chain registers
# must stay near the mean arrival, so the whole tree is held to 30 ps.
lappend ::clock_tree_options -max_skew 30
