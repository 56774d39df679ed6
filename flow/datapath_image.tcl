read_db $::env(IMAGE_ODB)
source [file join [file dirname [info script]] datapath_cells.tcl]
set block [ord::get_db_block]

# multipliers in the first two highlight colours, the rest of the butterfly's
# registers in the third
foreach unit {0 1} {
  foreach cell [cmul_cells $block $unit] {
    gui::highlight_inst [$cell getName] $unit
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match u_core.u_bfly.* $name] && ![string match *u_cmul.* $name] } {
    gui::highlight_inst [$inst getName] 2
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
save_image -width 900 -area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $corner
}] $::env(IMAGE_PNG)
