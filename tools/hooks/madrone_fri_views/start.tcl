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

# INPUTS ONE AT A TIME
# By default the writer times two inputs of a gate that carry one signal as switching
# together, even where the mode's case analysis holds the rest of one input's term.
# rst_n reaches two inputs of each port gate's AO22, one of them in the term that
# test_mode holds at 0, so the arcs from rst_n read up to 3.4 ps slower than sign-off,
# which times each input alone.
set_joint_inputs 0
