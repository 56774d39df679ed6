add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# pad order from the pad table
set table [open $::env(PAD_TABLE)]
set header [split [gets $table] \t]
set pads {}
while { [gets $table line] >= 0 } {
  set pad {}
  foreach key $header value [split $line \t] {
    dict set pad $key $value
  }
  lappend pads $pad
}
close $table

# Pads are spread evenly along each side, so that none abuts another: some of
# the kit's supply pads break its rules where they touch a neighbour.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_side [ord::dbu_to_microns [expr { [$die xMax] - [$die xMin] }]]
set side_start [expr { $io_offset + $::env(IO_LENGTH) }]
set pad_pitch [expr { ($die_side - 2 * $side_start) / 14.0 }]

set placed_pads {}
foreach side {south east north west} {
  foreach pad $pads {
    if { [dict get $pad side] != $side } { continue }
    set inst [$block findInst [dict get $pad instance]]
    if { $inst == "NULL" } {
      utl::error FLW 1 "no instance [dict get $pad instance] for package pin [dict get $pad pin]"
    }

    # positions count counter-clockwise, so north and west run against the row direction
    set position [dict get $pad position]
    set slot [expr { $side in {north west} ? 14 - $position : $position - 1 }]
    set centre [expr { $side_start + ($slot + 0.5) * $pad_pitch }]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_pad -row IO_[string toupper $side] -location [expr { $centre - $width / 2.0 }] [$inst getName]
    lappend placed_pads [$inst getName]
  }
}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed_pads \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

# The router takes one pin a port, so avdd and avss keep the terminal of their
# first pad; the second pad joins the same net through its own pad pin.
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
  foreach bpin [lrange [$bterm getBPins] 1 end] {
    odb::dbBPin_destroy $bpin
  }
}

remove_io_rows
