# Post-route ECO on the routed database: antenna diodes at the hard blocks'
# pins, clock fanout, slew, capacitance, setup and hold repair in func, then hold repair in the shift and capture
# modes, with parasitics extracted from the routed wires, legalization of
# only the new and resized cells, then global and detailed routing of the
# nets that repair touched. It writes 6_1_fill.odb of its round's variant,
# from which the flow's final report and GDS steps take over. Two short
# sessions with one corner loaded (ECO_STAGE divided_setup and divided_hold)
# come first in each round and repair the checks that a generated clock
# launches or captures.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::eco_stage [expr { [info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "" }]

# every cell's place, master and the net on each pin, so that the cells that
# repair changes, moves or swaps pins on are known afterwards
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
# The nets whose wires repair made stale: every net of a cell that is new,
# removed, moved or given another master, and of a cell that kept its place
# and master only the nets on pins whose net changed. Route-9's test of the
# second round counted every net of a changed cell, so a driver put beside one
# SRAM pin sent all of that SRAM's nets to be routed again (2,234 nets), and
# a bit-mask pin of bank 3 that was in limits came back over it. With moved
# at 0 only the nets whose pins changed are returned, since the extraction
# still fits the nets of a cell that took another master in its place.
proc changed_nets { before {moved 1} } {
  set changed [dict create]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [cell_state $inst]
    if { ![dict exists $before $name] } {
      foreach net [lindex $state 2] { dict set changed $net 1 }
      continue
    }
    set old [dict get $before $name]
    if { $old eq $state } {
      continue
    }
    if { !$moved || ([lindex $old 0] eq [lindex $state 0] && [lindex $old 1] eq [lindex $state 1]) } {
      foreach a [lindex $old 2] b [lindex $state 2] {
        if { $a ne $b } {
          dict set changed $a 1
          dict set changed $b 1
        }
      }
    } else {
      foreach net [concat [lindex $old 2] [lindex $state 2]] { dict set changed $net 1 }
    }
  }
  dict for {name state} $before {
    if { ![dict exists $present $name] } {
      foreach net [lindex $state 2] { dict set changed $net 1 }
    }
  }
  dict unset changed ""
  return $changed
}

# the cells as the round found them, kept by its first session for the rest
set cells_file $::env(RESULTS_DIR)/eco_round_cells.tcl
if { $::eco_stage eq "divided_setup" } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set out [open $cells_file w]
  puts $out [list set before $before]
  close $out
} else {
  source $cells_file
}

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Copies a SPEF without the nets in the dict names. Names are compared
# without their escapes, which the database and the extraction place apart.
proc filter_spef { from to names } {
  set skip [dict create]
  dict for {name flag} $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set in [open $from]
  set out [open $to w]
  set map [dict create]
  set copy 1
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\*\d+)\s+(\S+)$} $line -> index name] } {
      dict set map $index [string map {\\ {}} $name]
    } elseif { [regexp {^\*D_NET\s+(\S+)} $line -> net] } {
      set net [expr { [dict exists $map $net] ? [dict get $map $net] : [string map {\\ {}} $net] }]
      set copy [expr { ![dict exists $skip $net] }]
      incr dropped [expr { !$copy }]
    }
    if { $copy } {
      puts $out $line
    } elseif { [string match {\*END*} $line] } {
      set copy 1
    }
  }
  close $in
  close $out
  return $dropped
}

# Parasitics of the routed wires at each corner, scaled as sign-off scales
# them (see eco_extract.tcl), and extracted by eco_extract.tcl in a session
# of its own, since extraction rewrites the wires that it reads. A net whose
# pins this round has changed no longer fits its extraction: read from it,
# the timer warned of each pin that had left the net (STA-1651, 1,001 pins
# in a first round on a rebuild of route-11's base, 438 in route-11's second
# round) and timed the net by the wires of its old pins. Such nets are
# estimated from a global route of the present netlist instead, and the
# others keep their extraction, which is read into the estimate's own
# parasitics of each corner. The route covers every net, not only those
# that changed since an incremental route was opened, since the round's
# earlier sessions change nets too. The global router keeps the wires of a
# net that has them, so the changed nets' wires, which end at pins that the
# nets have lost, are removed first; they go before routing anyway. Left in
# place on the first try, they gave 15 nets no route to their new pins
# (GRT-0304) and shift-mode hold read -0.241 ns, and the 24 delay cells
# that its repair added loaded functional setup paths: bank 1's b_addr[5]
# ended the round at -0.260 ns, against -0.190 ns with the old parasitics.
proc load_parasitics {} {
  set changed [changed_nets $::before 0]
  if { [dict size $changed] == 0 } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
    }
    return
  }
  set removed 0
  dict for {name flag} $changed {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    set kept $::env(RESULTS_DIR)/eco_kept_$corner.spef
    set dropped [filter_spef $::env(RESULTS_DIR)/eco_before_$corner.spef $kept $changed]
    read_spef -name $corner -corner $corner $kept
  }
  puts "ECO: [dict size $changed] nets with changed pins estimated from a global route (the wires of $removed\
    removed), $dropped of them left out of the extraction"
}

# With both corners loaded the timer gives a generated clock the slow
# corner's latency up to its divider at the fast corner too, and the fast
# corner's early latency at the slow corner. On the routed base, checks
# that adc_clk launches or captures read up to 1.7 ns worse that way than
# with one corner loaded (slow-corner hold -0.224 ns against +1.322 ns,
# slow-corner recovery -0.029 ns against +1.573 ns), so repair would add
# delay that sign-off, one corner a session, does not ask for. The other
# checks gave the same worst slacks both ways. The checks that a generated
# clock launches or captures are therefore repaired by the divided stages
# with one corner loaded and left out of the two-corner session, and the
# divided stages leave every other check to it. The proc takes no argument,
# since the timer's exception commands read the text of each proc call on
# the stack as a list, and a call with an argument in braces stopped them.
proc leave_out_checks {} {
  set two_corners [expr { $::eco_stage eq "" }]
  set others {}
  foreach clock [all_clocks] {
    if { [string is true [get_property $clock is_generated]] } {
      if { $two_corners } {
        set_false_path -from $clock
        set_false_path -to $clock
      }
    } else {
      lappend others $clock
    }
  }
  if { !$two_corners } {
    foreach capture $others {
      set_false_path -from [all_inputs] -to $capture
      foreach launch $others {
        set_false_path -from $launch -to $capture
      }
    }
  }
}

# One mode at a time: the timer's constraints are cleared and a mode's read
# with the parasitics above.
proc load_mode { mode } {
  sta::clear_sta
  read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
  if { $mode eq "func" } {
    # scan_en is left free in func, so that the shift paths are timed too
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  leave_out_checks
  set_dont_use $::env(DONT_USE_CELLS)
  load_parasitics
}

proc eco_report { label } {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Divided stages: setup of the checks that a generated clock launches or
# captures with the slow corner alone, then their hold with the fast corner
# alone. The hold repair checks setup at the fast corner only, which is
# taken as enough here: adc_clk's edges fall on clk edges, so each of these
# checks spans a clk period at least, and the round check times their setup
# at the slow corner.
if { $::eco_stage ne "" } {
  load_mode func
  eco_report "$::eco_stage, checks of generated clocks, before repair"
  if { $::eco_stage eq "divided_setup" } {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
  } else {
    repair_timing -hold -hold_margin 0.1 -repair_tns 100
  }
  eco_report "$::eco_stage, after repair"
  write_db $::env(RESULTS_DIR)/6_0_eco_$::eco_stage.odb
  exit
}

# The analog terminals go back to the special routes that the routers leave
# alone, and analog_wires.tcl makes them ordinary wires again at the end.
# Route-8's second round found them as ordinary wires, and its detailed
# router rewrote five of them without their port terminal, so that sign-off's
# extraction gave those five nets no port.
set ::analog_route_nets {}
foreach net_name {afe_mic0_p afe_mic0_n afe_mic1_p afe_mic1_n vref mic_bias rcv_p rcv_n} {
  set net [$block findNet $net_name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
    lappend ::analog_route_nets $net_name
  }
}
if { [llength $::analog_route_nets] > 0 } {
  source [file join [file dirname [info script]] analog_routes.tcl]
  puts "ECO: analog terminals [join $::analog_route_nets] drawn again as special routes"
}

load_mode func
eco_report "before repair"

remove_fillers

# The cells that each step adds, removes or gives another master, by master,
# for the round's record. Fill cells are left out, and the divided stages'
# cells are counted against the round's input.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $::env(FILL_CELLS) } {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}
proc count_cells { step } {
  set masters [cell_masters]
  dict for {name master} $masters {
    if { ![dict exists $::step_masters $name] } {
      dict incr ::cell_changes [list $step added $master]
    } elseif { [dict get $::step_masters $name] ne $master } {
      dict incr ::cell_changes [list $step resized [dict get $::step_masters $name]>$master]
    }
  }
  dict for {name master} $::step_masters {
    if { ![dict exists $masters $name] } {
      dict incr ::cell_changes [list $step removed $master]
    }
  }
  set ::step_masters $masters
}
set ::step_masters [dict create]
dict for {name state} $before {
  if { [lindex $state 1] ni $::env(FILL_CELLS) } {
    dict set ::step_masters $name [lindex $state 1]
  }
}
set ::cells_before [dict size $::step_masters]
set ::cell_changes [dict create]
count_cells divided_clocks

# antenna diodes at the hard blocks' pins, before repair so that repair
# times their loads, and again after it for the pins that repair moved to
# new nets (block_diodes.tcl)
source [file join [file dirname [info script]] block_diodes.tcl]
place_block_diodes "before repair"
count_cells block_diodes

# buffers that this stage inserts by name, numbered in order
set ::eco_buffers 0
source [file join [file dirname [info script]] input_drivers.tcl]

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

# registers far out on tree trunks, the free-running branch's pad registers
# included, since a pad register's edge counts as much as its latency
source [file join [file dirname [info script]] clock_leaves.tcl]


# With extracted parasitics and no estimate, the resizer cannot build a
# buffer tree (RSZ-0075) and judges the nets it changed by wire load models
# (EST-0027): route-5's ECO left 38 slew and 25 capacitance misses on nets
# that it reported repaired. Each net that the timer still finds over its
# slew or capacitance limit gets its driver one size up and, if its loads lie
# over 100 um away, a buffer halfway to them; a driver with no larger size
# gets a buffer beside itself, however near its loads.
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
      dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
  return $nets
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
proc on_macro { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}
proc repair_electrical {} {
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  # Logic inputs are held to 90% of their 2.507 ns limit here: respin-1's
  # first round left two pins at 2.538 ns in its check that the round's own
  # timing had passed. SRAM and pad pins keep their lower limits.
  set_max_transition 2.25 [current_design]
  # the database escapes the brackets in a name and the timer does not, so
  # each net comes from the timer's own object: a lookup by the timer's name
  # missed every net with a bracket (in route-8's second round, the net of
  # u_cmul.w_re[11] stayed over its slew limit through the repair)
  dict for {name net} [electrical_violations] {
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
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
    # A clock net is left to the tree except where it ends on macro pins
    # alone, as the converter's clock does after its gate (respin-2: u_afe/clk
    # at 1.010 ns against 1.0 ns, 1.5 mm from an and2_1). Its driver is sized
    # up, and it gets no buffer, which would move the converter's clock edge.
    if { [$net getSigType] eq "CLOCK" } {
      set macro_loads [lmap iterm $loads { expr { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } }]
      if { $bigger ne "" && [lsearch -exact $macro_loads 0] < 0 } {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
        incr resized
      }
      continue
    }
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
    # a driver with no larger size, or whose halfway point lies on a macro,
    # gets the buffer beside itself: route-12's second round put the buffer
    # of an o21ai_1 (no larger size) halfway across bank 3, the legalizer
    # moved it beside the far load, and the net stayed at 3.12 ns against
    # its 2.507 ns limit through both rounds and sign-off
    set hx [expr { ($cx + $dx) / 2 }]
    set hy [expr { ($cy + $dy) / 2 }]
    if { $bigger eq "" || [on_macro $hx $hy] } {
      set hx $dx
      set hy $dy
    }
    if { $bigger eq "" || abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu 100] } {
      incr ::eco_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $pins \
        -location [list [ord::dbu_to_microns $hx] [ord::dbu_to_microns $hy]] \
        -buffer_name eco_slew_$::eco_buffers -net_name eco_slew_net_$::eco_buffers
      incr buffered
    }
  }
  set_max_transition 1000 [current_design]
  puts "ECO: slew and capacitance, $resized drivers sized up and $buffered buffers inserted"
}
# Endpoints that repair_timing -hold leaves under its margin (RSZ-0064; in
# route-8's first round it reached +0.035 ns against its 0.1 ns margin) get a
# delay cell in front of the pin, where func's setup slack at that pin leaves
# room for it.
proc func_setup_slacks {} {
  set ::func_setup [dict create]
  foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD]] {
    dict set ::func_setup [get_full_name $pin] [sta::get_property $pin slack_max]
  }
}
proc mend_hold { threshold setup_room } {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $threshold -sort_by_slack] {
    set pin [[$path_end vertex] pin]
    set name [get_full_name $pin]
    if { ![dict exists $::func_setup $name] || [dict get $::func_setup $name] < $setup_room } {
      continue
    }
    dict set ::func_setup $name [expr { [dict get $::func_setup $name] - $setup_room }]
    set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
    lassign [$inst getLocation] x y
    incr ::eco_buffers
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$::eco_buffers -net_name eco_hold_net_$::eco_buffers
    incr count
  }
  puts "ECO: $count hold endpoints under $threshold ns given a delay cell"
}

# The repairs in order. Macro and pad inputs first, before the resizer's
# repair_design, as in route-5's ECO; its margins cover the difference
# between this extraction and sign-off's.
buffer_macro_inputs 0.36 eco
count_cells macro_inputs
buffer_pad_inputs 0.9 eco
count_cells pad_inputs
repair_design -slew_margin 10 -cap_margin 10
count_cells repair_design
split_clock_fanout 8
count_cells clock_fanout
isolate_far_clock_pins 150 eco_clock_leaf
count_cells clock_leaves
repair_electrical
count_cells electrical
buffer_macro_inputs 0.36 eco
count_cells macro_inputs

# The nets that the repairs above made have no parasitics until they are
# read again (EST-0027, wire load models, which give no wire): route-18's
# setup repair saw two violations and stopped at +0.270 ns, while the nets
# of repair_design's fanout buffers, estimated from a global route
# afterwards, gave +0.095 ns, and routed, -0.117 ns. Setup is repaired on
# the changed nets' global routes.
load_mode func
repair_timing -setup -setup_margin 0.1 -repair_tns 100
count_cells setup
repair_timing -hold -hold_margin 0.1 -repair_tns 100
count_cells hold_func
func_setup_slacks
mend_hold 0.05 1.5
count_cells delay_cells_func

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
  count_cells hold_$mode
  mend_hold 0.05 1.5
  count_cells delay_cells_$mode
  report_worst_slack -min -digits 3
}
load_mode func
eco_report "after repair"

# A macro input on a net that repair changed gets a driver beside the pin,
# unless a cell within 20 um of the pin already drives it, so that only a
# short net reaches the pin and a detour of the routed-again net lies on a
# cell input with its 2.5 ns limit: nets routed again can newly run round a
# bank row, and route-9's test of the second round left bank 3's
# A_BIST_BM[20] at 0.615 ns against 0.595 ns, below the threshold before
# that round.
proc buffer_changed_macro_inputs { before } {
  set block [ord::get_db_block]
  set changed [changed_nets $before]
  set near [ord::microns_to_dbu 20]
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
           || ![dict exists $changed [$net getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { [$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ?
                    [$macro yMin] - [ord::microns_to_dbu 6] : [$macro yMax] + [ord::microns_to_dbu 2] }]
      set driven_near 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lassign [[$other getInst] getLocation] dx dy
          if { abs($dx - $x) + abs($dy - $y) <= $near } {
            set driven_near 1
          }
        }
      }
      if { $driven_near } {
        continue
      }
      set number [incr ::input_drivers]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_macro_pin_$number -net_name eco_macro_pin_net_$number
      incr count
    }
  }
  puts "ECO: $count macro inputs on changed nets given a driver beside the pin"
}
buffer_changed_macro_inputs $before
count_cells changed_macro_inputs
place_block_diodes "after repair"
count_cells block_diodes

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
dict for {name flag} [changed_nets $before] {
  touch_net $name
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
count_cells antennas

# cells by step and master, with the round's totals, in the log and in
# eco_cells.txt beside the round's summary
set out [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $out "cells_before $::cells_before"
puts $out "cells_after [dict size $::step_masters]"
puts "ECO cells: $::cells_before before the round, [dict size $::step_masters] after it, fill cells aside"
dict for {key count} $::cell_changes {
  lassign $key step change master
  puts $out "$step $change $master $count"
  puts [format "ECO cells: %-22s %-8s %-40s %5d" $step $change $master $count]
}
close $out

# A net may not share its name with an instance in the written netlist:
# yosys stopped on route-17's, where each spare tie net carried its tie
# cell's name, and sign-off's extraction left those nets unmatched.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "ECO: $renamed nets named apart from the instances of the same name"

source [file join [file dirname [info script]] analog_wires.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is extracted and timed in a session of its own, since
# extraction drops the router's patches: route-5's database, written after
# it, lost its min-area patches (9,751 markers).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: [file size $::env(RESULTS_DIR)/6_1_fill.odb] bytes written to 6_1_fill.odb"
