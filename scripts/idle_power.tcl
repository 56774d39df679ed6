set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner, as the power check of sign-off
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty views/afe/afe_typ.lib

read_verilog $::env(IDLE_NETLIST)
link_design wola_chip

# The layout is flat, so a name may hold a slash. Such a SPEF gives another divider, which
# the reader must use while it reads.
set spef $::env(IDLE_SPEF)
if { $spef eq "" } {
  puts "note: no parasitics read, so wire capacitance is left out"
} else {
  set stream [open $spef]
  set divider /
  while { [gets $stream line] >= 0 && ![string match {\*D_NET*} $line] } {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

read_sdc constraints/func.sdc

# standard cells are every kit cell but the pads
set cell_pins {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if { [string match sg13g2_* $cell] && ![string match sg13g2_IOPad* $cell] } {
    lappend cell_pins {*}[get_pins -of_objects $inst -filter "direction != internal"]
  }
}

set failures 0
proc breakdown_fault { message } {
  global failures
  puts "IDLE POWER FAIL: breakdown: $message"
  incr failures
}

# cells by library, for the breakdown
set std_cells {}
set macros {}
foreach inst [get_cells *] {
  set library_cell [get_property $inst liberty_cell]
  if { $library_cell in {"" NULL} } {
    continue
  }
  set library [lindex [split [get_full_name $library_cell] /] 0]
  if { [string match sg13g2_stdcell* $library] } {
    lappend std_cells $inst
  } elseif { ![string match sg13g2_io* $library] } {
    lappend macros $inst
    set is_macro($inst) 1
  }
}

# clock trees

proc net_of { pin } {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [get_nets -quiet -of_objects $pin]
}

proc carries { pin clock_name } {
  foreach clock [get_property $pin clocks] {
    if { [get_name $clock] eq $clock_name } {
      return 1
    }
  }
  return 0
}

# Each clock is followed from its sources through every cell whose output carries it. A test
# mux that the functional case analysis holds on its other input therefore ends the trace.
set tree_order {}
set clock_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set other_loads($clock_name) 0
  set queue {}
  foreach source [get_property $clock sources] {
    set parent ""
    if { ![$source is_top_level_port] } {
      set parent [get_cells -of_objects $source]
      if { ![info exists tree_clock($parent)] } {
        set tree_clock($parent) $clock_name
        set tree_parent($parent) ""
        lappend tree_order $parent
      }
    }
    lappend queue [list $source $parent 1]
  }
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    lassign [lindex $queue $index] driver parent is_source
    set net [net_of $driver]

    # the tree builder leaves dummy loads with open outputs
    if { $net in {"" NULL} } {
      if { $is_source } {
        breakdown_fault "the source [get_full_name $driver] of clock $clock_name drives no net"
      }
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if { [carries $output $clock_name] } {
          lappend outputs $output
        }
      }
      if { [llength $outputs] } {
        if { [info exists tree_clock($inst)] } {
          if { $tree_clock($inst) ne $clock_name } {
            breakdown_fault "[get_full_name $inst] passes both $tree_clock($inst) and $clock_name"
          }
          continue
        }
        set tree_clock($inst) $clock_name
        set tree_parent($inst) $parent
        lappend tree_order $inst
        foreach output $outputs {
          lappend queue [list $output $inst 0]
        }
      } elseif { [get_property $load is_register_clock] } {
        lappend clock_pins [list $load $parent $clock_name]
      } else {
        incr other_loads($clock_name)
      }
    }
  }
}

# the root gates of the plan, found by their RTL names
set gate_branches {dp seq mac host}
set core_clock ""
foreach branch $gate_branches {
  set gates [get_cells -quiet *u_clk_rst.u_gate_${branch}.*]
  if { [llength $gates] != 1 } {
    breakdown_fault "[llength $gates] cells for the root gate u_gate_$branch, one expected"
    continue
  }
  set gate [lindex $gates 0]
  if { ![info exists tree_clock($gate)] } {
    breakdown_fault "the root gate [get_full_name $gate] passes no clock"
    continue
  }
  if { $core_clock eq "" } {
    set core_clock $tree_clock($gate)
  } elseif { $tree_clock($gate) ne $core_clock } {
    breakdown_fault "the root gate [get_full_name $gate] is on $tree_clock($gate), not on $core_clock"
  }
  set root_gate($gate) $branch
  for { set up $tree_parent($gate) } { $up ne "" } { set up $tree_parent($up) } {
    set trunk($up) 1
  }
}

# Cells below the root gates take the gate's branch. A sub-tree that hangs on the trunk
# beside the gates is the ungated branch, or the pad-register branch if it clocks pad
# registers alone. One that clocks nothing, such as a dummy load of the tree builder,
# stays with the trunk.
foreach inst $tree_order {
  set parent $tree_parent($inst)
  if { $tree_clock($inst) ne $core_clock } {
    set tree_branch($inst) $tree_clock($inst)
  } elseif { [info exists root_gate($inst)] } {
    set tree_branch($inst) $root_gate($inst)
  } elseif { [info exists trunk($inst)] || $parent eq "" } {
    set tree_branch($inst) trunk
  } elseif { $tree_branch($parent) eq "trunk" } {
    set tree_branch($inst) ungated
    set head($inst) $inst
  } else {
    set tree_branch($inst) $tree_branch($parent)
    if { [info exists head($parent)] } {
      set head($inst) $head($parent)
    }
  }
}

# A pad register reaches its pad's p2c or c2p pin directly or through buffers, since hold
# repair puts delay cells on the synchronizer inputs.
proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc is_pad_pin { pin name } {
  return [expr { [get_property $pin lib_pin_name] eq $name
                 && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] }]
}

proc is_buffer { inst } {
  return [get_property [get_property $inst liberty_cell] is_buffer]
}

proc is_pad_register { inst } {
  set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
  if { $data ne "" } {
    set driver [driver_of $data]
    while { $driver ne "" && [is_buffer [get_cells -of_objects $driver]] } {
      set driver [driver_of [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    if { $driver ne "" && [is_pad_pin $driver p2c] } {
      return 1
    }
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "lib_pin_name == Q"]
  while { [llength $outputs] } {
    set next {}
    foreach output $outputs {
      set net [get_nets -quiet -of_objects $output]
      if { $net eq "" } {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if { [is_pad_pin $load c2p] } {
          return 1
        }
        set cell [get_cells -of_objects $load]
        if { [is_buffer $cell] } {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set outputs $next
  }
  return 0
}

foreach entry $clock_pins {
  lassign $entry pin parent clock_name
  if { $parent ne "" && [info exists head($parent)] } {
    set inst [get_cells -of_objects $pin]
    if { ![info exists is_macro($inst)] && [is_pad_register $inst] } {
      set head_pads($head($parent)) 1
    } else {
      set head_others($head($parent)) 1
    }
  }
}
set heads(free) {}
set heads(pad) {}
foreach inst $tree_order {
  if { [info exists head($inst)] && $head($inst) eq $inst } {
    if { [info exists head_others($inst)] } {
      lappend heads(free) [get_full_name $inst]
      set head_branch($inst) free
    } elseif { [info exists head_pads($inst)] } {
      lappend heads(pad) [get_full_name $inst]
      set head_branch($inst) pad
    } else {
      set head_branch($inst) trunk
    }
  }
}
foreach branch {free pad} {
  if { [llength $heads($branch)] == 0 } {
    breakdown_fault "no $branch branch hangs on the trunk of ${core_clock}"
  } else {
    puts "note: branch $branch starts at [join $heads($branch) {, }]"
  }
}
set trunk_cells {}
foreach inst $tree_order {
  if { [info exists head($inst)] } {
    set tree_branch($inst) $head_branch($head($inst))
  }
  if { $tree_branch($inst) eq "trunk" } {
    lappend trunk_cells [get_full_name $inst]
  }
}
puts "note: trunk [join $trunk_cells {, }]"
foreach clock_name [lsort [array names other_loads]] {
  if { $other_loads($clock_name) } {
    puts "note: $other_loads($clock_name) pins on the $clock_name tree are neither clock pins nor cells that pass it on"
  }
}

# registers and macro clock pins by branch, a macro shared out between its clock pins
foreach entry $clock_pins {
  lassign $entry pin parent clock_name
  set inst [get_cells -of_objects $pin]
  if { $parent eq "" } {
    set branch [expr { $clock_name eq $core_clock ? "trunk" : $clock_name }]
  } else {
    set branch $tree_branch($parent)
  }
  if { [info exists is_macro($inst)] } {
    lappend macro_pins($inst) $branch
  } elseif { ![info exists register_branch($inst)] } {
    set register_branch($inst) $branch
  }
}
set untraced {}
foreach pin $cell_pins {
  if { [get_property $pin is_register_clock] } {
    set inst [get_cells -of_objects $pin]
    if { ![info exists register_branch($inst)] && ![info exists tree_clock($inst)] } {
      lappend untraced [get_full_name $pin]
    }
  }
}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin is_register_clock] && ![info exists macro_pins($inst)] } {
      lappend untraced [get_full_name $pin]
    }
  }
}
if { [llength $untraced] } {
  breakdown_fault "[llength $untraced] register clock pins on no clock tree, [lrange $untraced 0 4]"
}

set branches [concat trunk $gate_branches free pad]
foreach clock_name [lsort [array names other_loads]] {
  if { $clock_name ne $core_clock } {
    lappend branches $clock_name
  }
}
foreach branch $branches {
  set branch_registers($branch) 0
  set branch_tree($branch) 0
  set branch_macro_pins($branch) 0
}
foreach inst [array names register_branch] {
  incr branch_registers($register_branch($inst))
}
foreach inst [array names macro_pins] {
  foreach branch $macro_pins($inst) {
    incr branch_macro_pins($branch)
  }
}
foreach inst $std_cells {
  if { [info exists tree_branch($inst)] } {
    incr branch_tree($tree_branch($inst))
  }
}
foreach branch [lrange $branches 1 end] {
  if { $branch_registers($branch) + $branch_macro_pins($branch) == 0 } {
    breakdown_fault "the $branch branch clocks no register or macro"
  }
}

# Units are the RTL instances in the core and at the top. Synthesis leaves most logic and
# every repair buffer without a hierarchical name, so such a cell joins the unit of the
# nearest named register or macro that it feeds, or else of the nearest named cell that
# drives it.
proc unit_of { name } {
  set parts [split $name .]
  if { [llength $parts] >= 3 && [regexp {^[ug]_} [lindex $parts 1]] } {
    return [join [lrange $parts 0 1] .]
  }
  if { [llength $parts] >= 2 } {
    return [lindex $parts 0]
  }
  return ""
}

set queue {}
foreach inst $std_cells {
  if { [info exists tree_clock($inst)] } {
    set cell_unit($inst) clock_tree
    continue
  }
  set open_cell($inst) 1
  set unit [unit_of [get_full_name $inst]]
  if { $unit ne "" } {
    set cell_unit($inst) $unit
    lappend queue $inst
  }
}
foreach inst $macros {
  set name [get_full_name $inst]
  set unit [unit_of $name]
  set cell_unit($inst) [expr { $unit eq "" ? $name : $unit }]
  lappend queue $inst
}
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set inst [lindex $queue $index]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set source [get_cells -of_objects $driver]
      if { [info exists open_cell($source)] && ![info exists cell_unit($source)] } {
        set cell_unit($source) $cell_unit($inst)
        lappend queue $source
      }
    }
  }
}
set pending {}
foreach inst $std_cells {
  if { ![info exists cell_unit($inst)] } {
    lappend pending $inst
  }
}
while { [llength $pending] } {
  set left {}
  foreach inst $pending {
    set unit ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set source [get_cells -of_objects $driver]
        if { [info exists open_cell($source)] && [info exists cell_unit($source)] } {
          set unit $cell_unit($source)
          break
        }
      }
      if { $unit ne "" } {
        break
      }
    }
    if { $unit eq "" } {
      lappend left $inst
    } else {
      set cell_unit($inst) $unit
    }
  }
  if { [llength $left] == [llength $pending] } {
    break
  }
  set pending $left
}
foreach inst $pending {
  set cell_unit($inst) unassigned
}

proc window_power { name vcd } {
  global cell_pins failures std_cells macros std_cells_power macros_power
  read_vcd -scope $::env(IDLE_SCOPE) $vcd

  # A pin that the dump missed takes a guessed activity. Held pins and the clock's own
  # branch are known without it.
  set known 0
  set clocked 0
  foreach pin $cell_pins {
    set origin [lindex [get_property $pin activity] 2]
    if { $origin in {vcd clock constant} } { incr known }
    if { $origin eq "clock" } { incr clocked }
  }
  set share [expr { 100.0 * $known / max(1, [llength $cell_pins]) }]
  if { $share < 95.0 } {
    puts "IDLE POWER FAIL: the $name window gives the activity of [format %.1f $share]% of the cell pins"
    incr failures
  }

  report_power
  set groups [sta::design_power [sta::cmd_scene]]
  set sequential [lindex $groups 7]
  set combinational [lindex $groups 11]
  set clock [lindex $groups 15]
  set cells [expr { [lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23] }]
  puts [format "window: %s, %.3f mW in standard cells (sequential %.3f, combinational %.3f, clock %.3f),\
    %.3f mW in macros, %.3f mW in pads, activity known on %.1f%% of cell pins (%d at the clock's own rate)" \
    $name [expr { 1e3 * $cells }] [expr { 1e3 * $sequential }] [expr { 1e3 * $combinational }] \
    [expr { 1e3 * $clock }] [expr { 1e3 * [lindex $groups 19] }] [expr { 1e3 * [lindex $groups 23] }] $share $clocked]

  # each cell's own power, for the breakdown
  set scene [sta::cmd_scene]
  foreach group {std_cells macros} {
    set figures {}
    foreach inst [set $group] {
      set total [lindex [sta::instance_power $inst $scene] 3]
      if { ![string is double -strict $total] || [catch { expr { $total + 0.0 } }] } {
        breakdown_fault "no power figure for [get_full_name $inst] in the $name window ($total)"
        set total 0.0
      }
      lappend figures $total
    }
    set ${group}_power($name) $figures
  }
  return $cells
}

foreach {name from_ns to_ns vcd} $::env(IDLE_WINDOWS) {
  puts "note: $name window from $from_ns to $to_ns ns"
  set power($name) [window_power $name $vcd]
  lappend windows $name
}

# breakdown of standard-cell power by clock branch and by unit
set units {}
foreach inst $std_cells {
  if { $cell_unit($inst) ni {clock_tree unassigned} } {
    lappend units $cell_unit($inst)
  }
}
set units [concat [lsort -unique $units] clock_tree unassigned]
set keys [concat logic remainder total [lmap unit $units { set unit unit,$unit }]]
foreach branch $branches {
  lappend keys tree,$branch registers,$branch macros,$branch
}
foreach key $keys {
  set cells_in($key) 0
  foreach window $windows {
    set breakdown($window,$key) 0.0
  }
}
foreach inst $std_cells {
  if { [info exists tree_branch($inst)] } {
    set key tree,$tree_branch($inst)
  } elseif { [info exists register_branch($inst)] } {
    set key registers,$register_branch($inst)
  } else {
    set key logic
  }
  set cell_key($inst) $key
  incr cells_in($key)
  incr cells_in(unit,$cell_unit($inst))
}
foreach window $windows {
  set assigned 0.0
  foreach inst $std_cells figure $std_cells_power($window) {
    foreach key [list $cell_key($inst) unit,$cell_unit($inst)] {
      set breakdown($window,$key) [expr { $breakdown($window,$key) + $figure }]
    }
    set assigned [expr { $assigned + $figure }]
  }
  foreach inst $macros figure $macros_power($window) {
    if { [info exists macro_pins($inst)] } {
      foreach branch $macro_pins($inst) {
        set breakdown($window,macros,$branch) \
          [expr { $breakdown($window,macros,$branch) + $figure / [llength $macro_pins($inst)] }]
      }
    }
  }

  # The timer adds its group totals in single precision, so they stray from the sum of the
  # cells' own figures by a few microwatts. The difference is printed as the remainder.
  set breakdown($window,total) $power($window)
  set breakdown($window,remainder) [expr { $power($window) - $assigned }]
}

proc in_windows { key } {
  global windows breakdown
  return [join [lmap window $windows { format "%s %.3f" $window [expr { 1e3 * $breakdown($window,$key) }] }]]
}

puts "note: macro figures are whole-macro power from their Liberty views, outside the standard-cell totals"
foreach branch $branches {
  puts [format "branch: %s, tree %s mW, registers %s mW, macros %s mW (%d tree cells, %d registers, %d macro clock pins)" \
    $branch [in_windows tree,$branch] [in_windows registers,$branch] [in_windows macros,$branch] \
    $branch_tree($branch) $branch_registers($branch) $branch_macro_pins($branch)]
}
puts "branch: logic, [in_windows logic] mW ($cells_in(logic) cells in no clock tree and no register)"
puts "branch: remainder, [in_windows remainder] mW (the window's standard-cell power less the rows above)"
puts "branch: total, [in_windows total] mW"
foreach unit $units {
  puts "unit: $unit, [in_windows unit,$unit] mW ($cells_in(unit,$unit) cells)"
}
puts "unit: remainder, [in_windows remainder] mW"
puts "unit: total, [in_windows total] mW"

# the specification's idle limit for battery life
set limit_pct 15.0
if { $power(full) <= 0 } {
  puts "IDLE POWER FAIL: no standard-cell power at full load"
  exit 1
}
set ratio_pct [expr { 100.0 * $power(idle) / $power(full) }]
puts [format "ratio: idle %.3f mW over full load %.3f mW is %.1f%%, limit %.0f%%" \
  [expr { 1e3 * $power(idle) }] [expr { 1e3 * $power(full) }] $ratio_pct $limit_pct]
if { $ratio_pct > $limit_pct } {
  puts [format "IDLE POWER FAIL: idle standard-cell power is %.1f%% of full load, above %.0f%%" $ratio_pct $limit_pct]
  incr failures
}
if { $failures } {
  exit 1
}
puts [format "IDLE POWER PASS: idle standard-cell power is %.1f%% of full load" $ratio_pct]
