# TIED TILE INPUTS
# Row 0 of each column gets an empty result slot, so its res_in pins are tied low.
# The router notes that a tie may change timing inside the tile's model, where it
# cannot look (STA-3793). The model keeps every arc, which is the safe side, so the
# note does not stop the run.
check_run -allow STA-3793

# ASYNCHRONOUS RESET PINS
# rst_n and reg_rst_n are bounded by set_max_delay alone and have no input delay,
# which the router's setup check reports (STA-9760). The placement stage reads that
# report and stops on any other port without a delay.
check_run -allow STA-9760

# SRAM VIEWS
# The SRAMs have one typical view, which is read for both corners, and the router
# notes that its library was read before (STA-1140).
check_run -allow STA-1140
