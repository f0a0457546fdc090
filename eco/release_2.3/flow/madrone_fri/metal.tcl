source [file join [file dirname [info script]] reports.tcl]

# FUNCTIONS OF THE CHANGE
# STATUS[4] reads the arbiter's open search in the access's decode cycle. The feeder's
# run state is encoded as 1 (IDLE, RUN, FINISH in that order). The read-data register
# takes the open term only on a read of STATUS, when its 2.2 input is zero.
set metal_targets [list \
  open {eq('u_feeder.state', 2, 1) & ~r('u_arbiter.result_loaded')} \
  status_read {eq('u_reg_core.state', 3, 1) & ~r('u_reg_core.write_q') & eq('u_reg_core.address_q', 12, 1)}]
set metal_register {u_reg_core.acknowledge_rdata[4]}

# SPARES
# A BUFx2 of the kit drives about 100 um of the top's wire within a tenth of the
# period, so the open term is repeated at clusters no further apart than that.
set metal_repeater BUFx2
set metal_repeater_span 100.0
set metal_and AND2x2
set metal_merge AOI21xp5
set metal_inverter INVx1

set metal_hooks {madrone_fri/checks madrone_fri_metal/start}
