# RUN CHECKS
# The views are written from the final layout at one corner. The route itself was
# judged by the stages before.
check_run {placement power_grid clocked timed routed}
