# The post-route ECO's macro-input rule once more, on the global routes, where
# a net that runs round a bank row first shows its length.
source [file join [file dirname [info script]] input_drivers.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
buffer_macro_inputs 0.36 route
buffer_pad_inputs 0.9 route
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_input_drivers.rpt

# SRAM inputs keep 0.2 ns of hold here, each with a delay cell in front of
# the pin where setup has room for it: detailed routing took the window
# SRAM's host write data from +0.08 ns at global route to -0.093 ns in
# respin-2's routed base.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
set short {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set hold [sta::get_property $pin slack_min]
    if { $hold ne "INF" && $hold < 0.2 && [sta::get_property $pin slack_max] >= 1.5 } {
      lappend short [list $inst [get_property $pin lib_pin_name] $pin]
    }
  }
}

set mended 0
global_route -start_incremental
foreach entry $short {
  lassign $entry inst pin_name pin
  set box [[$inst findITerm $pin_name] getBBox]
  set macro [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ?
                [$macro yMin] - [ord::microns_to_dbu 6] : [$macro yMax] + [ord::microns_to_dbu 2] }]
  incr mended
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name route_hold_$mended -net_name route_hold_net_$mended
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_hold.rpt
puts "route: $mended SRAM inputs under 0.2 ns of hold given a delay cell"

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
