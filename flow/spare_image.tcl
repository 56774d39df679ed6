read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# each spare cluster in a highlight colour of its own, standard cells dimmed
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster] } {
    if { [lsearch -exact $clusters $cluster] < 0 } { lappend clusters $cluster }
    gui::highlight_inst [$inst getName] [expr { [lsearch -exact $clusters $cluster] % 8 }]
  }
}
if { [llength $clusters] == 0 } {
  utl::error FLW 45 "no spare cells in [$::env(IMAGE_ODB)]"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set core [$block getCoreArea]
save_image -width 900 -area [lmap corner [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  ord::dbu_to_microns $corner
}] $::env(IMAGE_PNG)
