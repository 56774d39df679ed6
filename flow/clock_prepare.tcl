set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc macro_of { block wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp "(^|\[./\])${wrapper}(\[./\]u_macro)?\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 40 "no macro for $wrapper"
}

proc driven_net { block inst pin name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm $pin] connect $net
  return $net
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# channel between the bank rows
set north [[macro_of $block u_bank0] getBBox]
set south [[macro_of $block u_bank2] getBBox]
set east [[macro_of $block u_bank3] getBBox]
set margin [ord::microns_to_dbu 20]
set channel_x1 [expr { [$south xMin] + $margin }]
set channel_x2 [expr { [$east xMax] - $margin }]
set channel_y1 [expr { [$south yMax] + $margin }]
set channel_y2 [expr { [$north yMin] - $margin }]

# root gates, and the register mass that they clock
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && [string match *u_clk_rst*u_gate_* [$inst getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 4 } {
  utl::error FLW 41 "[llength $gates] root clock gates, the plan has 4"
}
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach net [concat [list $pad_net] [lmap gate $gates { [$gate findITerm GCLK] getNet }]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
}
set root_x [expr { min(max(round($sum_x / $count), $channel_x1), $channel_x2) }]
set root_y [expr { min(max(round($sum_y / $count), $channel_y1), $channel_y2) }]
puts [format "clock root at (%.1f %.1f), centre of %d registers kept in the channel" \
  [um $root_x] [um $root_y] $count]

# The pad drives one root buffer at the root. It feeds the four gates and the
# buffer of the ungated branch, all within a few microns of it.
set root_buffer [odb::dbInst_create $block $buffer_master clock_root_buffer]
place_at $root_buffer $root_x $root_y
set free_loads [lmap iterm [$pad_net getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  set iterm
}]
[$root_buffer findITerm A] connect $pad_net
set root_net [driven_net $block $root_buffer X clock_root]
set free_buffer [odb::dbInst_create $block $buffer_master clock_free_buffer]
place_at $free_buffer $root_x [expr { $root_y + [ord::microns_to_dbu 7.56] }]
[$free_buffer findITerm A] connect $root_net
set free_net [driven_net $block $free_buffer X clock_free]
set tree_roots [list $free_net]

# Each gate sits beside the root and drives one buffer, which takes the long
# wire to its branch: the gate's own output would leave it with a slow edge.
set gate_x [expr { $root_x + [ord::microns_to_dbu 10] }]
foreach gate [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates] {
  place_at $gate $gate_x $root_y
  regexp {u_gate_([a-z]+)} [$gate getName] -> branch
  set gated_net [[$gate findITerm GCLK] getNet]
  set branch_loads [lmap iterm [$gated_net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set iterm
  }]
  set drive [odb::dbInst_create $block $buffer_master clock_${branch}_buffer]
  place_at $drive $gate_x [expr { $root_y + [ord::microns_to_dbu 7.56] }]
  [$drive findITerm A] connect $gated_net
  set branch_net [driven_net $block $drive X clock_${branch}]
  foreach iterm $branch_loads {
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend tree_roots $branch_net
  set gate_x [expr { $gate_x + [ord::microns_to_dbu 12] }]
}
foreach iterm $free_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect [expr { [lsearch -exact $gates $inst] >= 0 ? $root_net : $free_net }]
}

# The lower bank row cuts the core in two, and the tree builder clusters
# sinks without regard to it: in route-11, tree nets with sinks on both sides
# ran round bank 2, 52 mm of the 160 mm of clock wire beyond their pin boxes.
# Each branch's sinks below the row therefore get a buffer of their own under
# the gap between banks 2 and 3, and a tree of their own, so that one net a
# branch crosses the row, straight through the gap.
set row_bottom [$south yMin]
set south_x [expr { ([$south xMax] + [$east xMin]) / 2 - [ord::microns_to_dbu 30] }]
set south_y [expr { $row_bottom - [ord::microns_to_dbu 11.34] }]
set split_roots {}
foreach net $tree_roots {
  lappend split_roots $net
  set south_loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if { [$iterm isInputSignal] && ([$box yMin] + [$box yMax]) / 2 < $row_bottom } {
      lappend south_loads $iterm
    }
  }
  if { [llength $south_loads] == 0 } { continue }
  set south_name [regsub {^clock_} [$net getName] clock_south_]
  set south_buffer [odb::dbInst_create $block $buffer_master ${south_name}_buffer]
  place_at $south_buffer $south_x $south_y
  [$south_buffer findITerm A] connect $net
  set south_net [driven_net $block $south_buffer X $south_name]
  foreach iterm $south_loads {
    $iterm disconnect
    $iterm connect $south_net
  }
  lappend split_roots $south_net
  puts [format "%s: %d sinks below the bank row on %s" [$net getName] [llength $south_loads] $south_name]
  set south_x [expr { $south_x + [ord::microns_to_dbu 12] }]
}
set tree_roots $split_roots

# The tree builder gives macros a tree of their own, a few buffers deep, which
# clocked the SRAMs 2.5 ns before their registers. Their clock pins, and the
# test inputs of the clock muxes, are taken off until the register trees
# exist and then joined to them.
set ::detached_clock_pins {}
foreach net $tree_roots {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] } { continue }
    if { [[$inst getMaster] getType] == "BLOCK" || ([string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] == "A1") } {
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $::detached_clock_pins] macro and test-mux clock pins wait for the register trees"
set ::clock_tree_roots [lmap net $tree_roots { $net getName }]

detailed_placement
