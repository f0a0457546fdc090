# RUN CHECKS
# Nothing is placed yet, so only supplies, clocks and timed ends are judged at the end.
check_run {power_grid clocked timed}
