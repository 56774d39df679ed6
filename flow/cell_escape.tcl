# Global placement leaves cells on the SRAMs and in the kept channels, where
# density alone pushes them, and the legalizer then moves each to the nearest
# free row, which is often the far side of the macro. Route-16's base had 541
# cells on macros after global placement. Bank 3's bit-mask and BIST tie
# cells went below the bank while their pins face the channel, and complex
# multiplier 0's operand buffers went below it too, so those nets ran round
# the bank (setup -0.76 ns in the routed base, and 74 macro inputs that the
# post-route ECO had to drive again). Such a cell is moved out on the side
# that faces its connections instead. Buffers and inverters that repair
# inserted also move to the centre of their connections, a few passes from
# the tree's leaves up, so that a buffer pushed off a macro pulls its
# neighbours along.

proc escape_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc box_holding { boxes x y } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } { return $box }
  }
  return {}
}

# centre of the pins on an instance's signal nets, other than its own; a
# macro's pin counts where its shape is, and nets of wide fanout are left out
proc connection_centre { inst } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] } { continue }
    set others [$net getITerms]
    if { [llength $others] > 64 } { continue }
    foreach other $others {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } { continue }
      if { [[$other_inst getMaster] isCore] } {
        set box [$other_inst getBBox]
      } else {
        set box [$other getBBox]
      }
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } { return {} }
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

# the point nearest to (x, y) that lies outside every box, leaving each box
# through the edge that (x, y) is nearest to
proc outside_boxes { boxes x y } {
  set margin [ord::microns_to_dbu 4]
  for { set step 0 } { $step < 4 } { incr step } {
    set box [box_holding $boxes $x $y]
    if { $box eq {} } { break }
    lassign $box x1 y1 x2 y2
    set edges [list [list [expr { $x - $x1 }] [expr { $x1 - $margin }] $y] \
                    [list [expr { $x2 - $x }] [expr { $x2 + $margin }] $y] \
                    [list [expr { $y - $y1 }] $x [expr { $y1 - $margin }]] \
                    [list [expr { $y2 - $y }] $x [expr { $y2 + $margin }]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}

proc move_centre_to { inst x y } {
  set box [$inst getBBox]
  $inst setLocation [expr { $x - ([$box xMax] - [$box xMin]) / 2 }] [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
}

proc is_free_cell { inst } {
  set master [$inst getMaster]
  return [expr { [$master isCore] && ![$inst isFixed] && [$inst getPlacementStatus] eq "PLACED"
                 && ![$inst isDoNotTouch] && ![$master isSequential] }]
}

proc escape_macros { label } {
  set block [ord::get_db_block]
  set boxes [escape_boxes $block]
  set core [$block getCoreArea]

  # repair buffers and inverters to the centre of their connections
  set repeaters {}
  foreach inst [$block getInsts] {
    if { [is_free_cell $inst] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
         && [regexp {^(place|wire|split|rebuffer|max_length|fanout)} [$inst getName]] } {
      lappend repeaters $inst
    }
  }
  set moved_repeaters 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    foreach inst $repeaters {
      set centre [connection_centre $inst]
      if { $centre eq {} } { continue }
      lassign [outside_boxes $boxes {*}$centre] x y
      set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
      set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
      move_centre_to $inst $x $y
      if { $pass == 0 } { incr moved_repeaters }
    }
  }

  # every other cell left on a macro or in a kept channel
  set moved 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isCore] || [$inst isFixed] || [$inst getPlacementStatus] ne "PLACED" } { continue }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [box_holding $boxes $cx $cy] eq {} } { continue }
    set centre [connection_centre $inst]
    if { $centre eq {} } { set centre [list $cx $cy] }
    lassign [outside_boxes $boxes {*}$centre] x y
    move_centre_to $inst $x $y
    incr moved
  }
  puts "$label: $moved_repeaters repair buffers and inverters moved to the centre of their connections,\
    $moved cells moved off macros and kept channels"
}
