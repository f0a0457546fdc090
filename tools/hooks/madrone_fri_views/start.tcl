# RUN CHECKS
# The views are written from the final layout at one corner. The route itself was
# judged by the stages before.
check_run {placement power_grid clocked timed routed}

# MODEL EXCEPTIONS
# The timing model leaves out the exceptions that end at a clock or a port
# (LPN-0006): the false setup paths to the scan outputs and the bounds on the
# register port's crossings. Without them the model is tighter, never looser, so
# the message does not stop the run.
check_run -allow LPN-0006
