# Each SRAM's read register is fixed in the rows beside its own DOUT pin before
# global placement. Clock to DOUT leaves 1.3 ns for wire on the 512x32 macros,
# and the placer would otherwise pull the register towards its loads.
set block [ord::get_db_block]
set depth [ord::microns_to_dbu 40]
set reach [ord::microns_to_dbu 20]
set occupied [dict create]

foreach macro [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$macro getMaster] getName]] } { continue }
  set box [$macro getBBox]
  set pins_up [expr { [$macro getOrient] == "MX" }]

  # rows beside the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } { continue }
    if { $pins_up } {
      set gap [expr { [$row_box yMin] - [$box yMax] }]
    } else {
      set gap [expr { [$box yMin] - [$row_box yMax] }]
    }
    if { $gap >= 0 && $gap <= $depth } { lappend rows [list $gap $row] }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]

  set registers {}
  foreach iterm [$macro getITerms] {
    if { ![regexp {DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [[$load getMTerm] getName] == "D" } {
        set pin_box [$iterm getBBox]
        lappend registers [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [$load getInst]]
      }
    }
  }

  set worst 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set placed 0
    foreach row $rows {
      set row_box [$row getBBox]
      set pitch [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set x [expr { $origin_x + (($pin_x - $width / 2 - $origin_x) / $pitch) * $pitch }]
      set key [$row getName]
      set intervals [expr { [dict exists $occupied $key] ? [dict get $occupied $key] : {} }]
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if { $x < $end && $x + $width > $start } {
          set x [expr { $origin_x + (($end - $origin_x + $pitch - 1) / $pitch) * $pitch }]
        }
      }
      if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] || abs($x + $width / 2 - $pin_x) > $reach } {
        continue
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x $origin_y
      $flop setPlacementStatus FIRM
      dict lappend occupied $key [list $x [expr { $x + $width }]]
      set distance [expr { abs($x + $width / 2 - $pin_x) + abs($origin_y + [$row_box dy] / 2 - ($pins_up ? [$box yMax] : [$box yMin])) }]
      set worst [expr { max($worst, $distance) }]
      set placed 1
      break
    }
    if { !$placed } {
      utl::error FLW 30 "no room for read register [$flop getName] beside [$macro getName]"
    }
  }
  puts [format "read registers of %s: %d placed, farthest %.1f um from its DOUT pin" [$macro getName] \
    [llength $registers] [ord::dbu_to_microns $worst]]
}

# Each register that a signal pad drives, or that drives a signal pad, is
# fixed in the row nearest to that pad's core-side pin, so that a port path
# holds no wire across the die and the tree clocks the pad registers alike.
# tdm_dout's launch register is left to the placer, beside the rest of the
# TDM port. At its pad in the north-east corner it hung on a TDM leaf that
# ran 1,340 um beyond its box (route-16), and its clock came 4.65 ns after
# the edge in shift and capture, while the TDM output leaves 25 ns for the
# wire and the pad.
set placer_registers {u_core.u_tdm.tdm_dout*}
set pad_reach [ord::microns_to_dbu 80]
proc centre_of_box { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set pad_registers 0
foreach pad [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$pad getMaster] getName]] } { continue }
  set flops {}
  foreach iterm [$pad getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net == "NULL" || $pin ni {p2c c2p} } { continue }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$inst getPlacementStatus] == "FIRM" } { continue }
      set left_to_placer 0
      foreach pattern $placer_registers {
        if { [string match $pattern [$inst getName]] } { set left_to_placer 1 }
      }
      if { $left_to_placer } { continue }
      set other_pin [[$other getMTerm] getName]
      if { ($pin == "p2c" && $other_pin == "D") || ($pin == "c2p" && $other_pin == "Q") } {
        lappend flops $inst
      }
    }
    if { $flops != {} } {
      lassign [centre_of_box [$iterm getBBox]] target_x target_y
    }
  }
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set pitch [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set x [expr { min(max($target_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width) }]
      set x [expr { $origin_x + (($x - $origin_x) / $pitch) * $pitch }]
      set key [$row getName]
      set intervals [expr { [dict exists $occupied $key] ? [dict get $occupied $key] : {} }]
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if { $x < $end && $x + $width > $start } {
          set x [expr { $origin_x + (($end - $origin_x + $pitch - 1) / $pitch) * $pitch }]
        }
      }
      if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } { continue }
      set distance [expr { abs($x + $width / 2 - $target_x) + abs($origin_y + [$row_box dy] / 2 - $target_y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $row $x]
      }
    }
    if { $best == {} || [lindex $best 0] > $pad_reach } {
      utl::error FLW 31 "no row within reach of [$pad getName] for its register [$flop getName]"
    }
    lassign $best distance row x
    lassign [$row getOrigin] origin_x origin_y
    $flop setOrient [$row getOrient]
    $flop setLocation $x $origin_y
    $flop setPlacementStatus FIRM
    dict lappend occupied [$row getName] [list $x [expr { $x + $width }]]
    incr pad_registers
    puts [format "pad register %s beside %s, %.1f um from its pin" [$flop getName] [$pad getName] \
      [ord::dbu_to_microns $distance]]
  }
}
puts "$pad_registers pad registers placed"
