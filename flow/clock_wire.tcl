# Routed clock wire against each clock net's pin bounding box. Length beyond
# the half perimeter of the box is wire that detours round an obstacle, such
# as the bank rows, and adds latency to that branch alone.
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getITermCount] + [$net getBTermCount] >= 2 } {
    lappend names [$net getName]
  }
}
if { [llength $names] == 0 } {
  utl::error FLW 70 "no clock net to measure"
}

# routed lengths as the router's own report gives them
set lengths_file [file join $::env(REPORTS_DIR) clock_wire_lengths.txt]
report_wire_length -net $names -detailed_route -file $lengths_file
set stream [open $lengths_file]
set routed [dict create]
while { [gets $stream line] >= 0 } {
  if { [regexp {^drt: (\S+) ([0-9.]+) [0-9]+} $line -> name length] } {
    dict set routed $name $length
  }
}
close $stream

set clock_nets {}
set unrouted {}
set total 0.0
set beyond 0.0
foreach name $names {
  if { ![dict exists $routed $name] || [dict get $routed $name] == 0 } {
    lappend unrouted $name
    continue
  }
  set length [dict get $routed $name]
  set box [[$block findNet $name] getTermBBox]
  set half_perimeter [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
  set excess [expr { max(0.0, $length - $half_perimeter) }]
  set total [expr { $total + $length }]
  set beyond [expr { $beyond + $excess }]
  lappend clock_nets [list $name $length $half_perimeter $excess [llength [[$block findNet $name] getITerms]]]
}
if { [llength $clock_nets] == 0 } {
  utl::error FLW 72 "no routed clock net among [llength $names]"
}

set report [file join $::env(REPORTS_DIR) clock_wire.rpt]
set stream [open $report w]
puts $stream [format "%-40s %10s %10s %10s %6s" net "wire (um)" "box (um)" "beyond" pins]
foreach entry [lsort -real -decreasing -index 3 $clock_nets] {
  lassign $entry name length half_perimeter excess pins
  puts $stream [format "%-40s %10.1f %10.1f %10.1f %6d" $name $length \
    $half_perimeter $excess $pins]
}
close $stream

set share [expr { 100.0 * $beyond / max(1, $total) }]
puts [format "clock wire: %d nets, %.0f um routed, %.0f um beyond their pin boxes (%.1f%%), %d clock nets without wire" \
  [llength $clock_nets] $total $beyond $share [llength $unrouted]]
foreach name [lrange $unrouted 0 9] {
  puts "clock wire: no wire on $name"
}
foreach entry [lrange [lsort -real -decreasing -index 3 $clock_nets] 0 9] {
  lassign $entry name length half_perimeter excess pins
  puts [format "clock wire: worst %s, %.0f um routed in a %.0f um box, %.0f um beyond" $name \
    $length $half_perimeter $excess]
}
