# RUN CHECKS
# The metal change hands a routed layout to sign-off, so every check of the ECO stage
# is made at the end, with the same messages let through.
check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}
check_run -allow STA-1556
check_run -allow DRT-9890
check_run -allow ANT-9700

# The nets that the change connects anew keep the parasitics extracted before it
# until the stage extracts them again after routing, and the router says so as each
# pin joins (STA-3192).
check_run -allow STA-3192
