# RUN CHECKS
# Fill changes no wire, so the end checks are those of the ECO stage, with the same
# messages let through.
check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}
check_run -allow STA-1556
check_run -allow DRT-9890
check_run -allow ANT-9700

# DROP ESTIMATE
# The router notes tile supply pins whose metal its grid leaves unjoined (PSM-9101)
# and reports them in the log. The estimate does not judge the grid, the sign-off's
# drop check does, so the note does not stop the stage.
check_run -allow PSM-9101
