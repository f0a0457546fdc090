# RUN CHECKS
# The change ends with a filled, routed layout, so every check is made at the end.
# STA-1556, DRT-9890 and ANT-9700 are as in the routing stage.
check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}
check_run -allow STA-1556
check_run -allow DRT-9890
check_run -allow ANT-9700
