# The multiplier regions guide global placement only. The legalizer keeps
# every cell outside a group out of its region, and the repair and tree
# buffers of the multipliers' nets join no group, so the regions are removed
# once the cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# tdm_dout's launch register joins the TDM port's registers, since at its pad
# the TDM leaf net ran 1,340 um beyond its box to reach it (route-16)
set tdm_registers {}
set launch ""
foreach inst [$block getInsts] {
  if { ![string match u_core.u_tdm.* [$inst getName]] || ![[$inst getMaster] isSequential] } { continue }
  if { [string match u_core.u_tdm.tdm_dout* [$inst getName]] } {
    set launch $inst
  } else {
    lappend tdm_registers $inst
  }
}
if { $launch eq "" || [llength $tdm_registers] == 0 } {
  utl::error FLW 43 "no tdm_dout launch register or no other TDM register"
}
set sum_x 0
set sum_y 0
foreach inst $tdm_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$launch setLocation [expr { $sum_x / [llength $tdm_registers] }] [expr { $sum_y / [llength $tdm_registers] }]
puts [format "tdm_dout launch register moved to (%.1f %.1f), the centre of %d TDM registers" \
  [ord::dbu_to_microns [expr { $sum_x / [llength $tdm_registers] }]] \
  [ord::dbu_to_microns [expr { $sum_y / [llength $tdm_registers] }]] [llength $tdm_registers]]

source [file join [file dirname [info script]] cell_escape.tcl]
escape_macros "global placement"

# spares before the stitch, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
