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

# The stage's antenna repair comes after its own repair_design, and each diode
# is a load: in route-18 the diodes took five nets over Liberty's fanout limit
# of 8 (17 loads on the clock gates' scan enable, nine of them diodes). Left to
# the post-route ECO, repair_design split those nets with sg13g2_buf_1 cells
# whose wires it could only estimate, and the ECO's check on the routed result
# read setup -0.117 ns on one of them (0.28 pF at a 1.76 ns edge at the slow
# corner), and -1.301 ns after a second round. Here the split is routed
# globally and setup is repaired on its routes, without removing buffers, so
# that no split is undone.
estimate_parasitics -global_routing
set fanout_before [sta::max_fanout_violation_count]
global_route -start_incremental
repair_design -verbose -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout_setup.rpt
estimate_parasitics -global_routing
set fanout_after [sta::max_fanout_violation_count]
# a clock net is the tree's and the post-route ECO's (split_clock_fanout), so
# what is left is counted, not stopped on
puts "route: fanout violations $fanout_before after the antenna diodes, $fanout_after after repair"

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
