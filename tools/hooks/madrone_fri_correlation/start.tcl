# RUN CHECKS
# The session reports slack on a layout that its own stages judged, so it does not
# judge setup or hold again. Both corners are loaded, and the reports name their
# scene (STA-1556).
check_run {placement power_grid clocked timed routed}
check_run -allow STA-1556
