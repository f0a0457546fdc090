# RUN CHECKS
# Fill changes no wire, so the end checks are those of the ECO stage, with the same
# messages let through.
check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}
check_run -allow STA-1556
check_run -allow DRT-9890
check_run -allow ANT-9700
