set block [ord::get_db_block]

proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc load_count { net } {
  return [llength [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]]
}

# tree buffers below a root net, each as {buffer depth}, and the leaf ones
# that drive register clock pins
proc tree_buffers { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } { continue }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" } { continue }
    lappend found [list $inst $depth]
    lappend found {*}[tree_buffers $output [expr { $depth + 1 }]]
  }
  return $found
}

proc drives_registers { inst } {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

proc distance_to { inst x y } {
  lassign [centre_of [$inst getBBox]] bx by
  return [expr { abs($bx - $x) + abs($by - $y) }]
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net two levels above the leaf buffer nearest to it, so the SRAM is clocked
# one buffer ahead of the registers around it, which its read paths prefer,
# while no register shares the SRAM's long clock wire and heavy pin. Each
# test-mux input, a single small load, joins the input net of its nearest
# leaf buffer.
set max_fanout 8
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set leaves {}
  foreach item [tree_buffers [$block findNet $root_name] 0] {
    set buffer [lindex $item 0]
    if { [drives_registers $buffer] } {
      lappend leaves [list [distance_to $buffer $pin_x $pin_y] $buffer]
    }
  }
  set is_macro [expr { [[$inst getMaster] getType] == "BLOCK" }]
  set target [$block findNet $root_name]
  foreach leaf [lsort -integer -index 0 $leaves] {
    set feed [[[lindex $leaf 1] findITerm A] getNet]
    if { $is_macro } {
      set parent [driver_of $feed]
      if { $parent != "" && [$parent findITerm A] != "NULL" } {
        set feed [[$parent findITerm A] getNet]
      }
    }
    if { [load_count $feed] < $max_fanout } { set target $feed; break }
  }
  if { $is_macro } {
    incr sram_buffers
    set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_buffer_$sram_buffers]
    # just outside the macro edge that holds the pin, which faces the rows
    set macro_box [$inst getBBox]
    if { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y } {
      set buffer_y [expr { [$macro_box yMin] - [ord::microns_to_dbu 8] }]
    } else {
      set buffer_y [expr { [$macro_box yMax] + [ord::microns_to_dbu 4] }]
    }
    $buffer setLocation [expr { $pin_x - [ord::microns_to_dbu 2] }] $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    set sram_net [odb::dbNet_create $block clock_sram_$sram_buffers]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    $iterm connect $sram_net
    puts [format "%s/%s on its own buffer, fed from %s, %.0f um from its driver" $inst_name $pin_name \
      [$target getName] [ord::dbu_to_microns [distance_to [driver_of $target] $pin_x $pin_y]]]
  } else {
    $iterm connect $target
    puts [format "%s/%s on %s, %.0f um from its driver" $inst_name $pin_name [$target getName] \
      [ord::dbu_to_microns [distance_to [driver_of $target] $pin_x $pin_y]]]
  }
}

# The divider's register feeds the clock mux and the adc_clk tree, which add
# about six buffer delays to its clock. It is moved up its tree by that much,
# so that the adc_clk registers are clocked with the registers they exchange
# data with.
set divider ""
foreach inst [$block getInsts] {
  if { [regexp {u_clk_rst\.divider_q} [$inst getName]] } { set divider $inst }
}
if { $divider == "" } {
  utl::error FLW 42 "no divider register in u_clk_rst"
}
set free_root [$block findNet [lindex $::clock_tree_roots 0]]
set free_tree [tree_buffers $free_root 0]
set leaf_depth [tcl::mathfunc::max 0 {*}[lmap item $free_tree { lindex $item 1 }]]
set divider_depth [expr { max(0, $leaf_depth - 6) }]
lassign [centre_of [$divider getBBox]] divider_x divider_y
set candidates [list [list 0 $free_root]]
if { $divider_depth > 0 } {
  set candidates {}
  foreach item $free_tree {
    lassign $item buffer depth
    set net [[$buffer findITerm X] getNet]
    if { $depth == $divider_depth - 1 && [load_count $net] < $max_fanout } {
      lappend candidates [list [distance_to $buffer $divider_x $divider_y] $net]
    }
  }
}
set divider_net [lindex [lsort -integer -index 0 $candidates] 0 1]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $divider_net
puts "divider clocked from [$divider_net getName], depth $divider_depth of $leaf_depth"

# The pad registers of the ungated branch (irq, busy and the first stages of
# the pad synchronizers) stand at the die's edge, up to 1,200 um from the
# branch's trunks. Hung on a trunk they saw 536 ps clock edges (route-6), and
# a buffer beside each on its trunk put irq 4.3 ns after the pad edge, which
# leaves its 16 mA pad (4.55 ns into 10 pF) no room in the period. They get a
# branch of their own instead: a buffer beside the root, fed where the
# ungated branch is, and a chain of buffers at most 400 um apart to each pad
# register, the last one beside it.
set pad_branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set free_buffer [$block findInst clock_free_buffer]
set pad_branch_feed [[$free_buffer findITerm A] getNet]
lassign [centre_of [$free_buffer getBBox]] root_x root_y
set pad_buffer [odb::dbInst_create $block $pad_branch_master clock_pad_buffer]
$pad_buffer setLocation [expr { $root_x + [ord::microns_to_dbu 24] }] $root_y
$pad_buffer setPlacementStatus PLACED
[$pad_buffer findITerm A] connect $pad_branch_feed
set pad_branch_net [odb::dbNet_create $block clock_pad]
$pad_branch_net setSigType CLOCK
[$pad_buffer findITerm X] connect $pad_branch_net

proc on_free_branch { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [$net getName] eq "clock_free" } { return 1 }
    set driver [driver_of $net]
    if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set pad_registers {}
foreach pad [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$pad getMaster] getName]] } { continue }
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $net == "NULL" || $pin ni {p2c c2p} } { continue }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set other_pin [[$other getMTerm] getName]
      if { ![[$inst getMaster] isSequential] } { continue }
      if { ($pin == "p2c" && $other_pin == "D") || ($pin == "c2p" && $other_pin == "Q") } {
        if { [on_free_branch [[$inst findITerm CLK] getNet]] } { lappend pad_registers $inst }
      }
    }
  }
}

set step [ord::microns_to_dbu 400]
set chain_buffers 0
foreach register $pad_registers {
  lassign [centre_of [$register getBBox]] x y
  set length [expr { abs($x - $root_x) + abs($y - $root_y) }]
  set count [expr { max(1, int(ceil(double($length) / $step))) }]
  set input $pad_branch_net
  for { set index 1 } { $index <= $count } { incr index } {
    incr chain_buffers
    set buffer [odb::dbInst_create $block $pad_branch_master clock_pad_chain_$chain_buffers]
    set fraction [expr { double($index) / $count }]
    $buffer setLocation [expr { round($root_x + ($x - $root_x) * $fraction) }] \
      [expr { round($root_y + ($y - $root_y) * $fraction) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block clock_pad_chain_net_$chain_buffers]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
  }
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input
  puts [format "pad register %s on the pad branch, %d buffers over %.0f um" [$register getName] $count \
    [ord::dbu_to_microns $length]]
}

# registers far out on tree trunks
source [file join [file dirname [info script]] clock_leaves.tcl]
isolate_far_clock_pins 150 clock_leaf

# Port budgets count from the mean arrival of the clock at its registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Setup is repaired with a margin, since it reads worse once the wires are
# routed. With two corners in one session, adc_clk's capture latency mixes
# them, so its hold is over-repaired by the fast corner's difference, which
# costs nothing against its 8.68 ns window.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
