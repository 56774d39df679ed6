# The post-route ECO's macro-input rule once more, on the global routes, where
# a net that runs round a bank row first shows its length.
source [file join [file dirname [info script]] input_drivers.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
buffer_macro_inputs 0.36 route
buffer_pad_inputs 0.9 route
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_input_drivers.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Detailed routing starts only with setup within 0.3 ns of met and hold met,
# so that the post-route ECO is a round of last repairs; a miss sends the
# work back to placement.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if { $setup < -0.3 || $hold < 0 } {
  utl::error FLW 44 [format "global route: setup %.3f ns, hold %.3f ns, placement must be mended first" $setup $hold]
}

# the guides that the detailed router reads include the new nets
write_guides $::env(RESULTS_DIR)/route.guide
