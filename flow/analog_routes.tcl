# The converter's analog terminals and supplies reach their pads by the
# project's own Metal3 wires, drawn here as special wiring: the bond-pad step
# marks every net on a pad's pad pin special, so the routers leave them alone,
# and avdd and avss must never join the core grid.
#
# The four microphone inputs leave their pads from `padres`, behind each
# pad's series resistor and secondary diodes, on nets of their own
# (afe_mic0_p and the like); the microphone ports stay on the pads' `pad`
# pins with no wire, as the digital ports do. `padres` reaches the pad's edge
# as 0.5 um of Metal3, so the route leaves it at that width for 6 um and
# steps up to 2 um once outside the pad.
#
# Every route is Metal3 in the band between the pad ring and the converter:
# from the pad pin's core-side edge, along one lane, into the converter pin
# square on. On the south edge each route turns once in the band below the
# core edge, where the core ring has no via stacks (its rails run east and
# west). On the west edge the rows above the converter's halo end in via
# stacks under the ring, so the lanes of avdd and avss run in the strip
# between the pad ring and the core ring while they pass those rows, cross
# the ring below the rows, and take their last lane inside the halo. The
# lanes keep the pads' order, so no two routes cross.
#
# Widths: analog terminals 2 um, as wide as the converter's pins; supplies
# 8 um on the south edge and 5 um on the west, where the strip is 13.9 um
# wide. Either is above the 5 um that the converter's estimated 10 mA needs
# at the technology LEF's 2 mA/um, while each supply has two such routes.
set block [ord::get_db_block]
set tech [$block getTech]
set ::analog_metal3 [$tech findLayer Metal3]
proc to_dbu { value } { return [ord::microns_to_dbu $value] }

set analog_nets {afe_mic0_p afe_mic0_n afe_mic1_p afe_mic1_n vref mic_bias rcv_p rcv_n avdd avss}
# a session that redraws some of them names them first
if { [info exists ::analog_route_nets] } { set analog_nets $::analog_route_nets }
set supply_type {avdd POWER avss GROUND}

set afe [$block findInst u_afe]
if { $afe == "NULL" } { utl::error FLW 60 "no converter instance u_afe" }
set afe_box [$afe getBBox]
set core [$block getCoreArea]

# west lanes: an offset from the pad ring's inner edge, and for avdd and avss
# a crossing height above the converter's top edge and a last lane west of
# its west edge
set west_lanes {
  rcv_p    {4.0}
  rcv_n    {4.0}
  mic_bias {2.5}
  vref     {6.0}
  avdd     {3.5 -12.0 -22.0}
  avss     {10.0 8.0 -12.0}
}
# south: every route turns at this distance below the core edge
set south_turn 16.0

# padres entry: its width and the height above the pad at which it widens
set entry_width 0.5
set entry_rise 6.0

proc shapes_on { iterm layer_name } {
  set found {}
  foreach entry [$iterm getGeometries] {
    lassign $entry layer rect
    if { [$layer getName] == $layer_name } {
      lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $found
}

set ::analog_boxes {}
proc add_box { swire net_name x1 y1 x2 y2 } {
  set box [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
  odb::dbSBox_create $swire $::analog_metal3 {*}$box STRIPE
  lappend ::analog_boxes [list $net_name {*}$box]
}

# a horizontal or vertical run of the given width between two centre points
proc run { swire net_name width x1 y1 x2 y2 } {
  set half [expr { $width / 2 }]
  if { $y1 == $y2 } {
    add_box $swire $net_name [expr { min($x1, $x2) - $half }] [expr { $y1 - $half }] \
      [expr { max($x1, $x2) + $half }] [expr { $y1 + $half }]
  } else {
    add_box $swire $net_name [expr { $x1 - $half }] [expr { min($y1, $y2) - $half }] \
      [expr { $x1 + $half }] [expr { max($y1, $y2) + $half }]
  }
}

set routes 0
foreach net_name $analog_nets {
  set net [$block findNet $net_name]
  if { $net == "NULL" } { utl::error FLW 61 "no net $net_name" }
  if { [dict exists $supply_type $net_name] } {
    $net setSigType [dict get $supply_type $net_name]
  }
  set width [to_dbu [expr { $net_name in {avdd avss} ? 8.0 : 2.0 }]]
  set west_width [to_dbu [expr { $net_name in {avdd avss} ? 5.0 : 2.0 }]]
  set afe_iterm [$afe findITerm [regsub {^afe_} $net_name {}]]
  if { [$afe_iterm getNet] != $net } {
    utl::error FLW 66 "u_afe/$net_name is on no net"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if { [[$pad getMaster] getName] != "sg13g2_IOPadAnalog" } { continue }
    set pad_box [$pad getBBox]
    # the pad pin's port on the core side
    if { [$pad_box yMax] <= [$core yMin] } {
      set side south
    } elseif { [$pad_box xMax] <= [$core xMin] } {
      set side west
    } else {
      utl::error FLW 62 "analog pad [$pad getName] is on neither the south nor the west edge"
    }
    set pin {}
    foreach shape [shapes_on $iterm Metal3] {
      lassign $shape x1 y1 x2 y2
      if { ($side == "south" && $y2 == [$pad_box yMax]) || ($side == "west" && $x2 == [$pad_box xMax]) } {
        set pin $shape
      }
    }
    # the converter port on the facing edge
    set port {}
    foreach shape [shapes_on $afe_iterm Metal3] {
      lassign $shape x1 y1 x2 y2
      if { ($side == "south" && $y1 == [$afe_box yMin]) || ($side == "west" && $x1 == [$afe_box xMin]) } {
        set port $shape
      }
    }
    if { $pin == {} || $port == {} } {
      utl::error FLW 63 "no Metal3 pin on the $side edge for $net_name ([$pad getName])"
    }
    lassign $pin px1 py1 px2 py2
    lassign $port ax1 ay1 ax2 ay2
    if { $side == "south" } {
      set pad_x [expr { ($px1 + $px2) / 2 }]
      set afe_x [expr { ($ax1 + $ax2) / 2 }]
      set turn_y [expr { [$core yMin] - [to_dbu $south_turn] }]
      set half [expr { $width / 2 }]
      set riser_y $py1
      if { [[$iterm getMTerm] getName] == "padres" } {
        if { $px2 - $px1 != [to_dbu $entry_width] } {
          utl::error FLW 67 "[$pad getName]/padres is not $entry_width um wide on Metal3"
        }
        set riser_y [expr { [$pad_box yMax] + [to_dbu $entry_rise] }]
        set entry_half [expr { ($px2 - $px1) / 2 }]
        add_box $swire $net_name $px1 $py1 $px2 [expr { $riser_y + $entry_half }]
        set riser_y [expr { $riser_y - $half }]
      }
      add_box $swire $net_name [expr { $pad_x - $half }] $riser_y [expr { $pad_x + $half }] [expr { $turn_y + $half }]
      run $swire $net_name $width $pad_x $turn_y $afe_x $turn_y
      add_box $swire $net_name [expr { $afe_x - $half }] [expr { $turn_y - $half }] [expr { $afe_x + $half }] $ay2
    } else {
      set width $west_width
      set half [expr { $width / 2 }]
      set pad_y [expr { ($py1 + $py2) / 2 }]
      set afe_y [expr { ($ay1 + $ay2) / 2 }]
      set lane [dict get $west_lanes $net_name]
      set outer_x [expr { [$pad_box xMax] + [to_dbu [lindex $lane 0]] }]
      add_box $swire $net_name $px1 [expr { $pad_y - $half }] [expr { $outer_x + $half }] [expr { $pad_y + $half }]
      if { [llength $lane] == 1 } {
        run $swire $net_name $width $outer_x $pad_y $outer_x $afe_y
        add_box $swire $net_name [expr { $outer_x - $half }] [expr { $afe_y - $half }] $ax2 [expr { $afe_y + $half }]
      } else {
        set cross_y [expr { [$afe_box yMax] + [to_dbu [lindex $lane 1]] }]
        set inner_x [expr { [$afe_box xMin] + [to_dbu [lindex $lane 2]] }]
        run $swire $net_name $width $outer_x $pad_y $outer_x $cross_y
        run $swire $net_name $width $outer_x $cross_y $inner_x $cross_y
        run $swire $net_name $width $inner_x $cross_y $inner_x $afe_y
        add_box $swire $net_name [expr { $inner_x - $half }] [expr { $afe_y - $half }] $ax2 [expr { $afe_y + $half }]
      }
    }
    incr routes
  }
  $net setSpecial
}

# no two routes of different nets may touch or come within 1 um
set gap [to_dbu 1.0]
set faults 0
set boxes $::analog_boxes
for { set i 0 } { $i < [llength $boxes] } { incr i } {
  lassign [lindex $boxes $i] net_a ax1 ay1 ax2 ay2
  for { set j [expr { $i + 1 }] } { $j < [llength $boxes] } { incr j } {
    lassign [lindex $boxes $j] net_b bx1 by1 bx2 by2
    if { $net_a == $net_b } { continue }
    if { $ax1 < $bx2 + $gap && $bx1 < $ax2 + $gap && $ay1 < $by2 + $gap && $by1 < $ay2 + $gap } {
      puts "analog routes of $net_a and $net_b come within 1 um: [lrange [lindex $boxes $i] 1 end] [lrange [lindex $boxes $j] 1 end]"
      incr faults
    }
  }
}
if { $faults > 0 } { utl::error FLW 64 "$faults pairs of analog routes too close" }

# no route may touch a special wire of another net, the core ring's via stacks among them
foreach entry $boxes {
  lassign $entry net_name x1 y1 x2 y2
  foreach net [$block getNets] {
    if { [$net getName] == $net_name } { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getTechVia]
          if { $via == "NULL" } { set via [$wire getBlockVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        if { "Metal3" ni $layers } { continue }
        if { [$wire xMin] < $x2 + $gap && $x1 < [$wire xMax] + $gap && [$wire yMin] < $y2 + $gap && $y1 < [$wire yMax] + $gap } {
          puts "analog route of $net_name comes within 1 um of [$net getName] at [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]]"
          incr faults
        }
      }
    }
  }
}
if { $faults > 0 } { utl::error FLW 65 "$faults analog routes touch another net's special wiring" }
puts "analog routes: $routes from [llength $analog_nets] nets' pads to u_afe, [llength $boxes] Metal3 boxes"
