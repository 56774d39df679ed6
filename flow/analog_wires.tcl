# Once the routers are done, the routes of the eight analog terminals, drawn
# as special wiring so that the routers leave them alone, become ordinary
# wires of the same shape under a 2 um non-default rule, with their pad and
# converter pins as the ends, so that extraction gives them parasitics. A
# microphone input's 0.5 um entry from `padres` takes a rule of its own.
# avdd and avss stay special: they are supply nets.
set block [ord::get_db_block]
set tech [$block getTech]
set metal3 [$tech findLayer Metal3]
set analog_width [ord::microns_to_dbu 2.0]

set ndr [$block findNonDefaultRule analog_route]
if { $ndr == "NULL" } {
  set ndr [odb::dbTechNonDefaultRule_create $block analog_route]
  set analog_rule [odb::dbTechLayerRule_create $ndr $metal3]
  $analog_rule setWidth $analog_width
  $analog_rule setSpacing [$metal3 getSpacing]
} else {
  set analog_rule [$ndr getLayerRule $metal3]
}
set entry_width [ord::microns_to_dbu 0.5]
set entry_ndr [$block findNonDefaultRule analog_entry]
if { $entry_ndr == "NULL" } {
  set entry_ndr [odb::dbTechNonDefaultRule_create $block analog_entry]
  set entry_rule [odb::dbTechLayerRule_create $entry_ndr $metal3]
  $entry_rule setWidth $entry_width
  $entry_rule setSpacing [$metal3 getSpacing]
} else {
  set entry_rule [$entry_ndr getLayerRule $metal3]
}

proc analog_end_point { box towards_x towards_y } {
  lassign $box x1 y1 x2 y2
  set half [expr { min($x2 - $x1, $y2 - $y1) / 2 }]
  if { $x2 - $x1 > $y2 - $y1 } {
    set y [expr { ($y1 + $y2) / 2 }]
    set a [expr { $x1 + $half }]
    set b [expr { $x2 - $half }]
    return [list [expr { abs($a - $towards_x) > abs($b - $towards_x) ? $a : $b }] $y]
  }
  set x [expr { ($x1 + $x2) / 2 }]
  set a [expr { $y1 + $half }]
  set b [expr { $y2 - $half }]
  return [list $x [expr { abs($a - $towards_y) > abs($b - $towards_y) ? $a : $b }]]
}

proc analog_junction { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if { $ax2 - $ax1 > $ay2 - $ay1 } {
    return [list [expr { ($bx1 + $bx2) / 2 }] [expr { ($ay1 + $ay2) / 2 }]]
  }
  return [list [expr { ($ax1 + $ax2) / 2 }] [expr { ($by1 + $by2) / 2 }]]
}

set converted 0
foreach net_name {afe_mic0_p afe_mic0_n afe_mic1_p afe_mic1_n vref mic_bias rcv_p rcv_n} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } { utl::error FLW 70 "no net $net_name" }
  set swires [$net getSWires]
  if { [llength $swires] == 0 } { continue }
  set boxes {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $metal3 } {
        utl::error FLW 71 "$net_name has special wiring other than Metal3"
      }
      if { min([$box getDX], [$box getDY]) ni [list $analog_width $entry_width] } {
        utl::error FLW 72 "$net_name has a special wire that is neither 2 um nor 0.5 um wide"
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $boxes] < 2 } { utl::error FLW 73 "$net_name has [llength $boxes] route boxes" }

  # pad, bond pad and converter pins of the net
  set pad_iterm ""
  set bond_iterm ""
  set afe_iterm ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getName] == "sg13g2_IOPadAnalog" } { set pad_iterm $iterm }
    if { [$master getName] == "afe" } { set afe_iterm $iterm }
    if { [string match bondpad* [$master getName]] } { set bond_iterm $iterm }
  }
  if { $pad_iterm == "" || $afe_iterm == "" } { utl::error FLW 74 "$net_name lacks its pad or converter pin" }

  # The boxes in route order, from the one that touches the pad: the database
  # does not keep the order in which they were drawn.
  set pad_box [[$pad_iterm getInst] getBBox]
  set chain {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x1 <= [$pad_box xMax] && $x2 >= [$pad_box xMin] && $y1 <= [$pad_box yMax] && $y2 >= [$pad_box yMin] } {
      set chain [list $box]
    }
  }
  if { [llength $chain] != 1 } { utl::error FLW 76 "$net_name has no route box at its pad" }
  set rest [lsearch -all -inline -not -exact $boxes [lindex $chain 0]]
  while { [llength $rest] > 0 } {
    lassign [lindex $chain end] ax1 ay1 ax2 ay2
    set next ""
    foreach box $rest {
      lassign $box bx1 by1 bx2 by2
      if { $bx1 <= $ax2 && $bx2 >= $ax1 && $by1 <= $ay2 && $by2 >= $ay1 } { set next $box; break }
    }
    if { $next == "" } { utl::error FLW 77 "$net_name's route boxes do not form a chain" }
    lappend chain $next
    set rest [lsearch -all -inline -not -exact $rest $next]
  }
  set boxes $chain

  # the entry from padres, if any, ends where the 2 um riser begins
  set entry {}
  lassign [lindex $boxes 0] x1 y1 x2 y2
  if { min($x2 - $x1, $y2 - $y1) == $entry_width } {
    if { [[$pad_iterm getMTerm] getName] != "padres" || $x2 - $x1 != $entry_width } {
      utl::error FLW 78 "$net_name has a 0.5 um wire that is not an upright entry from padres"
    }
    set entry [list [expr { ($x1 + $x2) / 2 }] [expr { $y1 + $entry_width / 2 }]]
    set boxes [lrange $boxes 1 end]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { min($x2 - $x1, $y2 - $y1) != $analog_width } {
      utl::error FLW 79 "$net_name has a 0.5 um wire away from its pad"
    }
  }

  # centre line: from the far end of the first box through each corner to the far end of the last
  set points {}
  for { set i 0 } { $i < [llength $boxes] - 1 } { incr i } {
    lappend points [analog_junction [lindex $boxes $i] [lindex $boxes [expr { $i + 1 }]]]
  }
  set first [analog_end_point [lindex $boxes 0] {*}[lindex $points 0]]
  set last [analog_end_point [lindex $boxes end] {*}[lindex $points end]]
  set points [concat [list $first] $points [list $last]]

  # The port's terminal sits on the wire 2 um outside the pad, since
  # extraction cannot place it inside the pad pin, where the pads' flow put it.
  # A microphone input's net has no port.
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm == "" && $entry == {} } { utl::error FLW 75 "$net_name has no port" }
  if { $bterm != "" } {
    lassign $first first_x first_y
    set offset [ord::microns_to_dbu 2.0]
    if { [$pad_box yMax] <= [[$block getCoreArea] yMin] } {
      set terminal_point [list $first_x [expr { [$pad_box yMax] + $offset }]]
    } else {
      set terminal_point [list [expr { [$pad_box xMax] + $offset }] $first_y]
    }
    lassign $terminal_point tx ty
    set half [expr { $analog_width / 2 }]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal3 [expr { $tx - $half }] [expr { $ty - $half }] [expr { $tx + $half }] [expr { $ty + $half }]
    $bpin setPlacementStatus FIRM
  }

  foreach swire $swires { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $net setNonDefaultRule $ndr
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  if { $entry != {} } {
    $encoder newPath $metal3 ROUTED $entry_rule
    $encoder addPoint {*}$entry
    $encoder addITerm $pad_iterm
    set jog [$encoder addPoint {*}$first]
    $encoder newPath $jog ROUTED $analog_rule
  } else {
    $encoder newPath $metal3 ROUTED $analog_rule
    $encoder addPoint {*}$first
    $encoder addITerm $pad_iterm
    # The bond pad joins the pad cell's outer pin; the wire names it at the pad
    # end. Extraction still leaves it out of the written network, as it did
    # with the pin on a point of its own and with the pin at the path's head
    # (both tried on route-5), so scripts/analog_spef.py stands in.
    if { $bond_iterm != "" } { $encoder addITerm $bond_iterm }
    $encoder addPoint {*}$terminal_point
    $encoder addBTerm $bterm
  }
  foreach point [lrange $points 1 end] {
    $encoder addPoint {*}$point
  }
  $encoder addITerm $afe_iterm
  $encoder end
  incr converted
}
puts "analog wires: $converted special routes now ordinary wires under rule analog_route"
