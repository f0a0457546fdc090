# RUN CHECKS
# The scan stage ends on a global placement that is not yet legal, so its cells do not
# sit on the rails, and the clock is ideal. Only clocks and timed ends are judged.
check_run {clocked timed}
