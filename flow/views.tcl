# ONE CORNER
# Each corner's view is written in a session of its own, since with several corners loaded a view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The corner's hand-off constraints without set_driving_cell, since the model would count the driver
# into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
# No source latency is set. On cfg_clk it would replace the tree's own arrival at the divider's gate,
# and the session would then report hold misses that the layout does not have.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name lsu_$corner -cell_name lsu $::env(VIEW_LIB)

# ABSTRACT
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) != ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
