source [file join [file dirname [info script]] settings.tcl]

# ECO LOGIC
# The abort's added logic is synthesized alone, one module for each region that it joins,
# with the top's libraries and cell choices.
set design $::env(DELTA_TOP)
set slow_libs [cell_libs SS]
set cell_lefs $std_cell_lefs
set threads 4
