read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# clock tree cells in the first highlight colour, the twiddle and gain read
# paths in the second
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_* $name] || [string match clock_* $name] || [string match *u_gate_* $name] } {
    gui::highlight_inst $name 0
  } elseif { [string match *.u_twid.* $name] || [string match *.u_gain.* $name] } {
    gui::highlight_inst $name 1
  }
}

# the lower bank row with the channel above it and the twiddle and gain SRAMs below
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [regexp {u_(twid|gain)\M} $name] } {
    lappend bottom [$box yMin]
  } elseif { [regexp {u_bank0\M} $name] } {
    lappend top [$box yMax]
  }
}
if { [llength $bottom] == 0 || [llength $top] == 0 } {
  utl::error FLW 71 "no bank or twiddle SRAM to frame"
}
set core [$block getCoreArea]
set area [list [$core xMin] [expr { [tcl::mathfunc::min {*}$bottom] - [ord::microns_to_dbu 40] }] \
  [$core xMax] [expr { [tcl::mathfunc::max {*}$top] + [ord::microns_to_dbu 20] }]]
gui::set_display_controls "Nets/*" visible [expr { [info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) }]
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1400 -area [lmap corner $area { ord::dbu_to_microns $corner }] $::env(IMAGE_PNG)
