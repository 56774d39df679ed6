read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# the four microphone pads and the converter's south edge, each port's net in
# the first highlight colour and the converter's new net in the second
set area {}
foreach port_name {mic0_p mic0_n mic1_p mic1_n} {
  set pad [$block findInst u_pad_$port_name]
  if { $pad == "NULL" } { utl::error FLW 92 "no pad u_pad_$port_name" }
  lappend area [$pad getBBox]
  gui::highlight_net $port_name 0
  gui::highlight_net afe_$port_name 1
}
set afe [[$block findInst u_afe] getBBox]
set x1 [ord::dbu_to_microns [expr { [[lindex $area 0] xMin] - [ord::microns_to_dbu 10] }]]
set x2 [ord::dbu_to_microns [expr { [[lindex $area end] xMax] + [ord::microns_to_dbu 10] }]]
set y1 [ord::dbu_to_microns [expr { [[lindex $area 0] yMax] - [ord::microns_to_dbu 40] }]]
set y2 [ord::dbu_to_microns [expr { [$afe yMin] + [ord::microns_to_dbu 20] }]]
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal2" visible true
save_image -width 1400 -area [list $x1 $y1 $x2 $y2] $::env(IMAGE_PNG)
