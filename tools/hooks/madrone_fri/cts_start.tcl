# RUN CHECKS
# The tree stands at the end of the run, so setup and hold are judged as well. With
# two corners loaded the end checks time the slow one and say so (STA-1556). Hold at
# the fast corner is in the stage's summary.
check_run {placement power_grid clocked timed setup hold}
check_run -allow STA-1556

# SKEW BOUND
# The tree builder spends skew on data paths unless bounded. The port registers must
# stay within 30 ps of the mean arrival, so the top's tree is held to that.
lappend ::clock_tree_options -max_skew 30
