# Post-route ECO on the routed database: clock fanout, slew, capacitance,
# setup and hold repair in func, then hold repair in the shift and capture
# modes,
# with parasitics extracted from the routed wires, legalization of only the
# new and resized cells, then global and detailed routing of the nets that
# repair touched. It reads the finished
# database of the base variant and writes 6_1_fill.odb of its own variant,
# from which the flow's final report and GDS steps take over.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# parasitics of the routed wires at each corner's RC, about 10% either side
# of nominal, as the hand-off views take them
proc read_corners { stem } {
  read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
}
# extracted by eco_extract.tcl in a session of its own: extraction rewrites
# the wires that it reads, which this stage keeps
read_corners eco_before

proc eco_report { label } {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
eco_report "before repair"

# every cell's place, master and the net on each pin, so that the cells that
# repair changes, moves or swaps pins on are known afterwards
set block [ord::get_db_block]
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers

# One mode at a time: the timer's constraints are cleared and a mode's read
# with the extracted parasitics. Nets that an earlier mode's repair changed
# keep the parasitics that the extraction gave them, which the timer warns of
# (STA-1651), until they are routed.
proc load_mode { mode } {
  sta::clear_sta
  read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
  if { $mode eq "func" } {
    # scan_en is left free in func, so that the shift paths are timed too
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  read_corners eco_before
}


# Slew, capacitance and fanout first, before any buffer goes in by name, as in
# route-5's ECO; the margins cover the difference between this extraction and
# sign-off's.
repair_design -slew_margin 10 -cap_margin 10

# buffers that this stage inserts by name, numbered in order
set ::eco_buffers 0

# Liberty's fanout limit of 8 binds clock nets too. A tree buffer that drives
# more (route-5: the spi_clk root, 16) gets its loads split by position
# between new buffers of its own type.
proc split_clock_fanout { limit } {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { $driver eq "" || [llength $loads] <= $limit } {
      continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $groups - 1) / $groups }]
    set loads [lsort -integer -index 0 $loads]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set group [lrange $loads $first [expr { $first + $size - 1 }]]
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        lassign $load x y pin
        incr sx $x
        incr sy $y
        lappend pins [get_pins $pin]
      }
      set location [list [ord::dbu_to_microns [expr { $sx / [llength $group] }]] \
                         [ord::dbu_to_microns [expr { $sy / [llength $group] }]]]
      incr ::eco_buffers
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
        -buffer_name eco_clock_split_$::eco_buffers -net_name eco_clock_split_net_$::eco_buffers
    }
    puts "ECO: [$net getName] split, [llength $loads] loads between $groups new $cell"
  }
}
split_clock_fanout 8

# registers far out on tree trunks, the free-running branch's pad registers
# included, since a pad register's edge counts as much as its latency
source [file join [file dirname [info script]] clock_leaves.tcl]
isolate_far_clock_pins 150 eco_clock_leaf


# With extracted parasitics and no estimate, the resizer cannot build a
# buffer tree (RSZ-0075) and judges the nets it changed by wire load models
# (EST-0027): route-5's ECO left 38 slew and 25 capacitance misses on nets
# that it reported repaired. Each net that the timer still finds over its
# slew or capacitance limit gets its driver one size up and, if its loads lie
# over 100 um away, a buffer halfway to them.
proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}
proc next_size { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> stem size] } {
    return ""
  }
  foreach bigger {2 4 8 16} {
    set candidate $stem$bigger
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $candidate] } {
        set barred 1
      }
    }
    if { $bigger > $size && !$barred && [get_lib_cells -quiet */$candidate] ne "" } {
      return $candidate
    }
  }
  return ""
}
proc repair_electrical {} {
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  foreach name [electrical_violations] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] == 0
         || [[[$driver getInst] getMaster] getType] ne "CORE" } {
      continue
    }
    set inst [$driver getInst]
    set bigger [next_size [[$inst getMaster] getName]]
    if { $bigger ne "" } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
      incr resized
    }
    lassign [$inst getLocation] dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set cx [expr { $sx / [llength $loads] }]
    set cy [expr { $sy / [llength $loads] }]
    if { abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu 100] } {
      incr ::eco_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr { ($cx + $dx) / 2 }]] [ord::dbu_to_microns [expr { ($cy + $dy) / 2 }]]] \
        -buffer_name eco_slew_$::eco_buffers -net_name eco_slew_net_$::eco_buffers
      incr buffered
    }
  }
  puts "ECO: slew and capacitance, $resized drivers sized up and $buffered buffers inserted"
}
repair_electrical

# A macro input still over its slew limit (route-6: the twiddle SRAM's
# A_DIN[28], 0.85 ns against 0.48 ns, on a host write bus shared by four
# SRAMs) gets a driver of its own beside the pin.
proc buffer_macro_inputs {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 3
  }
  set count 0
  set done [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK" || [dict exists $done $inst_name/$pin_name] } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    dict set done $inst_name/$pin_name 1
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { [$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ?
                  [$macro yMin] - [ord::microns_to_dbu 6] : [$macro yMax] + [ord::microns_to_dbu 2] }]
    incr ::eco_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_macro_pin_$::eco_buffers -net_name eco_macro_pin_net_$::eco_buffers
    incr count
  }
  puts "ECO: $count macro inputs over their slew limit given a driver beside the pin"
}
buffer_macro_inputs

repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -repair_tns 100

# Hold in the test modes last: in shift every register shares scan_clk,
# and in capture the clock domains meet on the pad clock, so their hold
# paths are not all timed in func. They come after func's repair, since the
# resizer's repair_design stopped on a net that the test modes' hold repair
# had changed (RSZ-0074, no tree from global routes), and func is read again
# for the report.
foreach mode {shift capture} {
  load_mode $mode
  puts "ECO $mode hold before repair:"
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin 0.1 -repair_tns 100
  report_worst_slack -min -digits 3
}
load_mode func
eco_report "after repair"

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the nets that repair touched lose their wires: those on the pins of
# new, removed, resized or moved cells and those whose pins changed. Every
# other wire stays as routed, clock nets included, so the timing that repair
# saw holds after routing.
set touched [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] [cell_state $inst]
}
proc touch_net { name } {
  upvar 1 touched touched block block
  if { $name eq "" || [dict exists $touched $name] } {
    return
  }
  set net [$block findNet $name]
  if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    dict set touched $name $net
  }
}
dict for {name state} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $state } {
    continue
  }
  foreach net [lindex $state 2] { touch_net $net }
  if { [dict exists $before $name] } {
    foreach net [lindex [dict get $before $name] 2] { touch_net $net }
  }
}
dict for {name state} $before {
  if { ![dict exists $after $name] } {
    foreach net [lindex $state 2] { touch_net $net }
  }
}
set destroyed 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched by repair, the wires of $destroyed removed"

# A kept wire whose path steps in both axes stops the detailed router
# (DRT-1010, seen on route-3's ECO); such wires are found and routed again.
proc skewed_wire { wire } {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set last {}
  set points [dict create]
  while { 1 } {
    set op [$dec next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      return 0
    }
    if { $op == $::odb::dbWireDecoder_PATH } {
      set last {}
    } elseif { $op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set id [$dec getJunctionValue]
      set last [expr { [dict exists $points $id] ? [dict get $points $id] : {} }]
    } elseif { $op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$dec getPoint] 0 1]
      if { $last ne {} && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1] } {
        return 1
      }
      set last $point
      dict set points [$dec getJunctionId] $point
    }
  }
}
proc destroy_skewed_wires { stage } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" && ![$net isSpecial] && [skewed_wire $wire] } {
      puts "ECO: skewed wire on [$net getName] ($stage), routed again"
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO: $count skewed wires $stage"
}
destroy_skewed_wires "before global routing"
# Global routing of every net again, and the detailed router starts from the
# wires that are kept. An incremental global route, open while the resizer
# works, stopped repair_design after the test modes' hold repair (RSZ-0074,
# no tree from global routes for a net that the repair changed). The flow's
# own arguments go with it, and Metal2 keeps less in reserve than in the base:
# with the kept wires fixed, route-8's first round left 6 overflows after 30
# extra iterations, and the antenna repair's incremental route then marked
# its guides congested, which the detailed router refuses (DRT-0352).
set_global_routing_layer_adjustment Metal2 0.4
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
destroy_skewed_wires "after global routing"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
# rerouted nets can break the antenna rules again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  if { [catch {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  } message] } {
    puts "ECO: antenna repair round [expr { $rounds + 1 }] stopped: $message"
    break
  }
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
source [file join [file dirname [info script]] analog_wires.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is extracted and timed in a session of its own, since
# extraction drops the router's patches: route-5's database, written after
# it, lost its min-area patches (9,751 markers).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
