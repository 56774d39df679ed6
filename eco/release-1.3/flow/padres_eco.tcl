# The four microphone inputs move from the pad's direct terminal to its
# secondary protection. Each pad keeps its chip port on `pad` with the wire's
# first piece up to the port's terminal, and the rest of the wire, up to the
# converter, joins `padres` by a new net. Only Metal3 of these eight nets is
# drawn again: no cell moves and no router runs, so every other wire stays as
# it was.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set metal3 [$tech findLayer Metal3]
proc to_dbu { value } { return [ord::microns_to_dbu $value] }

set analog_ndr [$block findNonDefaultRule analog_route]
if { $analog_ndr == "NULL" } { utl::error FLW 80 "no non-default rule analog_route" }
set analog_rule [$analog_ndr getLayerRule $metal3]
set half [expr { [$analog_rule getWidth] / 2 }]

# padres reaches the pad's edge as 0.5 um of Metal3, so the wire leaves it
# at that width and steps up to 2 um once outside the pad
set entry_width [to_dbu 0.5]
set entry_ndr [odb::dbTechNonDefaultRule_create $block analog_entry]
set entry_rule [odb::dbTechLayerRule_create $entry_ndr $metal3]
$entry_rule setWidth $entry_width
$entry_rule setSpacing [$metal3 getSpacing]

# 2 um between the port's stub and the converter's new jog
set gap [to_dbu 2.0]

set afe [$block findInst u_afe]
if { $afe == "NULL" } { utl::error FLW 81 "no converter instance u_afe" }

# points of a net's single path, with the pins named along it
proc path_points { net } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  set paths 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op == $odb::dbWireDecoder_PATH } { incr paths }
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
    if { $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VIA
         || $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_RECT } {
      utl::error FLW 82 "[$net getName] is not a single Metal3 path"
    }
  }
  if { $paths != 1 } { utl::error FLW 83 "[$net getName] has $paths paths" }
  return $points
}

proc metal3_edge { iterm pad_box } {
  foreach entry [$iterm getGeometries] {
    lassign $entry layer rect
    if { [$layer getName] == "Metal3" && [$rect yMax] == [$pad_box yMax] } {
      return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  utl::error FLW 84 "no Metal3 edge of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] facing the core"
}

foreach port_name {mic0_p mic0_n mic1_p mic1_n} {
  set net [$block findNet $port_name]
  if { $net == "NULL" } { utl::error FLW 85 "no net $port_name" }
  set pad_iterm ""
  set bond_iterm ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getName] == "sg13g2_IOPadAnalog" } { set pad_iterm $iterm }
    if { [string match bondpad* [$master getName]] } { set bond_iterm $iterm }
  }
  set afe_iterm [$afe findITerm $port_name]
  set bterm [$block findBTerm $port_name]
  if { $pad_iterm == "" || $bond_iterm == "" || [$afe_iterm getNet] != $net || $bterm == "NULL" } {
    utl::error FLW 86 "$port_name lacks its pad, bond pad, converter pin or port"
  }
  set pad [$pad_iterm getInst]
  set pad_box [$pad getBBox]
  if { [$pad getOrient] != "R0" || [$pad_box yMax] > [[$block getCoreArea] yMin] } {
    utl::error FLW 87 "[$pad getName] is not an upright pad on the south edge"
  }
  set padres_iterm [$pad findITerm padres]
  if { [$padres_iterm getNet] != "NULL" } { utl::error FLW 88 "[$pad getName]/padres is already connected" }

  # today's path: pad pin, port terminal, turn below the core, converter pin
  set points [path_points $net]
  if { [llength $points] != 5 } { utl::error FLW 89 "$port_name has [llength $points] points, not 5" }
  lassign $points start terminal turn corner end
  lassign $start x0 y0
  if { [lindex $terminal 0] != $x0 || [lindex $turn 0] != $x0 || [lindex $turn 1] != [lindex $corner 1] } {
    utl::error FLW 90 "$port_name is not routed up from its pad and then across"
  }
  set terminal_y [lindex $terminal 1]

  # the port keeps its first piece
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $metal3 ROUTED $analog_rule
  $encoder addPoint $x0 $y0
  $encoder addITerm $pad_iterm
  $encoder addITerm $bond_iterm
  $encoder addPoint $x0 $terminal_y
  $encoder addBTerm $bterm
  $encoder end

  # the converter's net, from padres up to a jog, then along the old route
  set afe_net [odb::dbNet_create $block afe_$port_name]
  $afe_net setSigType SIGNAL
  $afe_net setNonDefaultRule $analog_ndr
  $afe_iterm disconnect
  $afe_iterm connect $afe_net
  $padres_iterm connect $afe_net
  $padres_iterm setSpecial
  lassign [metal3_edge $padres_iterm $pad_box] rx1 ry1 rx2 ry2
  if { $rx2 - $rx1 != $entry_width } { utl::error FLW 91 "[$pad getName]/padres is not 0.5 um wide on Metal3" }
  set riser_x [expr { ($rx1 + $rx2) / 2 }]
  set jog_y [expr { $terminal_y + $half + $gap + $half }]
  $encoder begin [odb::dbWire_create $afe_net]
  $encoder newPath $metal3 ROUTED $entry_rule
  $encoder addPoint $riser_x [expr { $ry1 + $entry_width / 2 }]
  $encoder addITerm $padres_iterm
  set jog [$encoder addPoint $riser_x $jog_y]
  $encoder newPath $jog ROUTED $analog_rule
  $encoder addPoint $x0 $jog_y
  foreach point [list $turn $corner $end] {
    $encoder addPoint {*}$point
  }
  $encoder addITerm $afe_iterm
  $encoder end
  puts "padres: [$pad getName] port $port_name on pad up to [ord::dbu_to_microns [expr { $terminal_y + $half }]] um, converter on afe_$port_name from padres at [ord::dbu_to_microns $riser_x] um, jog at [ord::dbu_to_microns $jog_y] um"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
