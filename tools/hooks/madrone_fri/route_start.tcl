# RUN CHECKS
# Setup and hold are judged after the ECO stage, on extracted wires. Here the run must
# end routed, without violations or antenna faults. STA-1556 is as in the tree.
check_run {placement power_grid clocked timed routed route_violations antennas}
check_run -allow STA-1556

# The technology LEF gives M5 and pad density limits that the router has no step for
# (DRT-9890). Density is left to fill and the DRC deck.
check_run -allow DRT-9890

# ASAP7's technology LEF has no antenna rules, so the antenna check counts nothing
# and says so (ANT-9700).
check_run -allow ANT-9700

# ESTIMATES
# With the platform's extraction rules, estimates on global routes foretell the
# extraction after detailed routing.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
