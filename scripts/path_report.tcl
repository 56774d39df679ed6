# Clock arrival at the TDM output's launch register, the worst hold paths
# into the history SRAM and the spare cells' leakage, at one corner and in
# one mode, for the run records.
set corner $::env(PATH_CORNER)
set netlist $::env(PATH_NETLIST)
set spef $::env(PATH_SPEF)
source [file join [file dirname [info script]] sta_corner.tcl]

read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

set launch [get_cells -quiet u_core.u_tdm.tdm_dout*]
if { [llength $launch] != 1 } {
  puts "PATH REPORT FAIL: [llength $launch] tdm_dout launch registers"
  exit 1
}
puts "tdm_dout launch register: [get_full_name $launch]"
report_checks -path_delay max -from $launch -format full_clock_expanded -digits 3

set history [get_pins -quiet u_core.u_hist.u_macro/A_DIN*]
if { [llength $history] == 0 } {
  puts "PATH REPORT FAIL: no history SRAM data pins"
  exit 1
}
report_checks -path_delay min -to $history -format full_clock_expanded -fields {slew cap fanout} -digits 3
# leakage of the spare cells against every cell's, which no activity changes
set spare_leakage 0.0
set all_leakage 0.0
set spares 0
foreach cell [get_cells *] {
  set leakage [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
  set all_leakage [expr { $all_leakage + $leakage }]
  if { [string match spare_* [get_full_name $cell]] } {
    set spare_leakage [expr { $spare_leakage + $leakage }]
    incr spares
  }
}
puts [format "spare cells: %d, leakage %.3f uW of %.3f uW in all cells at the %s corner" $spares \
  [expr { $spare_leakage * 1e6 }] [expr { $all_leakage * 1e6 }] $corner]
puts "PATH REPORT DONE: $corner corner"
