# RUN CHECKS
# Before the clock tree only placement, supplies, clocks and timed ends are judged at
# the end of the run. Setup, hold and pulse widths wait for the tree.
check_run {placement power_grid clocked timed}
