set failures 0

proc report { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 }]
}

# the instances that load a net, seen through repair buffers
proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      set next [[$inst findITerm X] getNet]
      if { $next != "NULL" } { lappend found {*}[loads $next] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# the net behind a chain of buffers, which placement puts on test_mode
proc source_net { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# a register's clock is inverted if an odd number of inverters lie between
# its clock pin and the clock's source (pad, port or divider register)
proc falling_edge { inst } {
  set inverted 0
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } { break }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver == "" } { break }
    set master [[$driver getInst] getMaster]
    switch -regexp -matchvar match -- [$master getName] {
      {^sg13g2_(inv|clkinv)} { set inverted [expr { !$inverted }]; set input A }
      {^sg13g2_(buf|clkbuf|dlygate)} { set input A }
      {^sg13g2_s?lgcp} { set input CLK }
      {^sg13g2_mux2} { set input A0 }
      {^sg13g2_and2} { set input A }
      default { break }
    }
    set iterm [[$driver getInst] findITerm $input]
  }
  return $inverted
}

if { ![info exists ::env(CHECK_ODB)] || ![info exists ::env(FLOW_CONFIG)] } {
  puts "FAIL setup: CHECK_ODB and FLOW_CONFIG must name the placed database and the flow settings"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set microns [$tech getDbUnitsPerMicron]

# placement legal
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
report [expr { $unplaced == 0 }] placement "$unplaced instances unplaced"
if { [catch { check_placement } message] } {
  report 0 legality $message
} else {
  report 1 legality "check_placement is clean"
}

# utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
report [expr { abs($utilization - 53.0) <= 2.0 }] utilization [format \
  "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um), target 53 +/- 2" \
  $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
report [expr { [$die dx] == [$die dy] }] die [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# die area against the specification's goal
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
set goal_min ""
set goal_max ""
if { [info exists ::env(LIMITS)] && [file readable $::env(LIMITS)] } {
  set limits [open $::env(LIMITS)]
  set in_goal 0
  while { [gets $limits line] >= 0 } {
    if { [regexp {^\s*\[} $line] } { set in_goal 0 }
    if { [regexp {^\s*figure\s*=\s*"die_area_um2"} $line] } { set in_goal 1 }
    if { $in_goal } {
      regexp {^\s*min\s*=\s*([0-9.]+)} $line -> goal_min
      regexp {^\s*max\s*=\s*([0-9.]+)} $line -> goal_max
    }
  }
  close $limits
}
if { $goal_min == "" || $goal_max == "" } {
  report 0 die_area "no die_area_um2 goal with min and max found in LIMITS"
} else {
  report [expr { $die_area >= $goal_min && $die_area <= $goal_max }] die_area \
    [format "%.0f um2, goal %s to %s" $die_area $goal_min $goal_max]
}

# macros: planned orientation, manufacturing grid, converter corner
set grid [expr { round([$tech getManufacturingGrid]) }]
set planned {
  u_afe afe R0
  u_bank0 RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_bank1 RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_bank2 RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_bank3 RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_twid RM_IHPSG13_1P_256x32_c2_bm_bist MX
  u_gain RM_IHPSG13_1P_256x16_c2_bm_bist MX
  u_hist RM_IHPSG13_1P_512x32_c2_bm_bist MX
  u_ola RM_IHPSG13_1P_512x32_c2_bm_bist MX
  u_win RM_IHPSG13_1P_512x32_c2_bm_bist MX
  u_code RM_IHPSG13_1P_512x32_c2_bm_bist MX
}
set srams {}
foreach {wrapper master_name orient} $planned {
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name &&
         [regexp "(^|\[./\])${wrapper}(\[./\]u_macro)?\$" [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    report 0 "macro $wrapper" "[llength $matches] instances of $master_name"
    continue
  }
  set inst [lindex $matches 0]
  set box [$inst getBBox]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  report [expr { [$inst getOrient] == $orient && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED} }] \
    "macro $wrapper" [format "%s at (%.3f %.3f), planned %s, %s" [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] $orient [expr { $on_grid ? "on grid" : "off grid" }]]
  if { $wrapper == "u_afe" } {
    set afe $inst
  } else {
    lappend srams $inst
  }
}
set blocks [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  set inst
}]
set outside {}
set overlapping {}
foreach inst $blocks {
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MX} } {
    report 0 orientation "[$inst getName] is [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside [$inst getName]
  }
  foreach other $blocks {
    if { [string compare [$inst getName] [$other getName]] < 0 &&
         [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]] } {
      lappend overlapping "[$inst getName]/[$other getName]"
    }
  }
}
report [expr { [llength $outside] == 0 && [llength $overlapping] == 0 }] "macro bounds" \
  "[llength $blocks] macros, outside the core: $outside, overlapping: $overlapping"

if { [info exists afe] } {
  set box [$afe getBBox]
  set inset_x [um [expr { [$box xMin] - [$core xMin] }]]
  set inset_y [um [expr { [$box yMin] - [$core yMin] }]]
  report [expr { abs($inset_x - 30) < 0.5 && abs($inset_y - 30) < 0.5 &&
                 [um [$box getDX]] == 600 && [um [$box getDY]] == 450 }] converter \
    [format "%.0f x %.0f um, %.2f and %.2f um in from the core's west and south edges" \
    [um [$box getDX]] [um [$box getDY]] $inset_x $inset_y]

  # no cell and no core strap in the halo; a row rail may graze its edge
  set halo [expr { 30 * $microns }]
  set x1 [expr { [$box xMin] - $halo }]
  set y1 [expr { [$box yMin] - $halo }]
  set x2 [expr { [$box xMax] + $halo }]
  set y2 [expr { [$box yMax] + $halo }]
  set intruders {}
  foreach inst [$block getInsts] {
    if { $inst != $afe && [[$inst getMaster] isCore] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2] } {
      lappend intruders [$inst getName]
    }
  }
  report [expr { [llength $intruders] == 0 }] "halo cells" "[llength $intruders] cells in the 30 um halo [lrange $intruders 0 4]"
  set graze [expr { round(0.25 * $microns) }]
  set straps 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [overlaps $shape [expr { $x1 + $graze }] [expr { $y1 + $graze }] \
                [expr { $x2 - $graze }] [expr { $y2 - $graze }]] } {
          incr straps
        }
      }
    }
  }
  report [expr { $straps == 0 }] "halo straps" "$straps supply shapes in the 30 um halo"
}

# SRAM spacing, and read registers beside the DOUT pins
set close_pairs {}
foreach a $srams {
  foreach b $srams {
    if { [string compare [$a getName] [$b getName]] >= 0 } { continue }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap_x [expr { max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]) }]
    set gap_y [expr { max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax]) }]
    if { max($gap_x, $gap_y) < 80 * $microns } {
      lappend close_pairs "[$a getName]/[$b getName] [um [expr { max($gap_x, $gap_y) }]]"
    }
  }
}
report [expr { [llength $close_pairs] == 0 }] "SRAM spacing" "pairs closer than 80 um: [llength $close_pairs] $close_pairs"

foreach inst $srams {
  set worst 0
  set missing {}
  foreach iterm [$inst getITerms] {
    if { ![regexp {DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    set readers [loads [$iterm getNet]]
    if { [llength $readers] == 0 } { continue }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set register ""
    foreach load $readers {
      if { [[$load getMTerm] getName] == "D" } { set register [$load getInst] }
    }
    if { $register == "" } {
      lappend missing [[$iterm getMTerm] getName]
      continue
    }
    lassign [centre [$register getBBox]] flop_x flop_y
    set worst [expr { max($worst, abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) }]
  }
  report [expr { $worst <= 60 * $microns && [llength $missing] == 0 }] "read register [$inst getName]" \
    [format "farthest %.1f um from its DOUT pin, limit 60; pins without a register: %d %s" \
    [um $worst] [llength $missing] [lrange $missing 0 3]]
}

# pads: the pad table, then count, side, order and cell of the placed pads,
# fillers between them, and each port on its pad's side
set pad_table [expr { [info exists ::env(PAD_TABLE)] ? $::env(PAD_TABLE) :
                      [file join [file dirname $::env(FLOW_CONFIG)] pads.tsv] }]
set table [open $pad_table]
set header [split [gets $table] \t]
set table_pads {}
while { [gets $table line] >= 0 } {
  set pad {}
  foreach key $header value [split $line \t] {
    dict set pad $key $value
  }
  lappend table_pads $pad
}
close $table

set numbering_errors {}
set groups [dict create]
foreach pad $table_pads {
  set side_index [lsearch {west south east north} [dict get $pad side]]
  if { $side_index < 0 || [dict get $pad pin] != 14 * $side_index + [dict get $pad position] } {
    lappend numbering_errors "pin [dict get $pad pin] [dict get $pad side] [dict get $pad position]"
  }
  dict incr groups [dict get $pad group]
}
set planned_groups {{digital signal} 24 analog 8 {core supply} 12 {I/O supply} 8 {analog supply} 4}
set groups_ok [expr { [dict size $groups] == 5 }]
foreach {group count} $planned_groups {
  if { ![dict exists $groups $group] || [dict get $groups $group] != $count } { set groups_ok 0 }
}
report [expr { [llength $table_pads] == 56 && [llength $numbering_errors] == 0 && $groups_ok }] "pad table" \
  "[llength $table_pads] rows in $pad_table, groups $groups, [llength $numbering_errors] numbering errors [lrange $numbering_errors 0 3]"

set pads [lmap inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } { continue }
  set inst
}]
report [expr { [llength $pads] == 56 }] "pad count" "[llength $pads] pads"
set die_x2 [$die xMax]
set die_y2 [$die yMax]
foreach side {south east north west} {
  set expected {}
  foreach pad [lsort -integer -command { apply {{a b} { expr { [dict get $a position] - [dict get $b position] }}} } $table_pads] {
    if { [dict get $pad side] == $side } {
      lappend expected [list [dict get $pad instance] [dict get $pad cell]]
    }
  }
  set on_side {}
  foreach inst $pads {
    lassign [centre [$inst getBBox]] x y
    set nearest [lindex [lsort -integer -index 1 [list \
      [list south $y] [list north [expr { $die_y2 - $y }]] \
      [list west $x] [list east [expr { $die_x2 - $x }]]]] 0 0]
    if { $nearest != $side } { continue }
    set key [dict get [list south $x east $y north [expr { -$x }] west [expr { -$y }]] $side]
    lappend on_side [list $key $inst]
  }
  set seen {}
  set previous ""
  set abutting 0
  foreach entry [lsort -integer -index 0 $on_side] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    lappend seen [list $name [[$inst getMaster] getName]]
    if { ![regexp {^u_pad_(south|east|north|west)_} $name] } {
      set port [regsub {^u_pad_} $name {}]
      set bterm [$block findBTerm $port]
      if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
        report 0 "port $port" "no placed terminal"
      } else {
        lassign [centre [$bterm getBBox]] px py
        set bterm_side [lindex [lsort -integer -index 1 [list [list south $py] \
          [list north [expr { $die_y2 - $py }]] [list west $px] [list east [expr { $die_x2 - $px }]]]] 0 0]
        if { $bterm_side != $side } {
          report 0 "port $port" "terminal on the $bterm_side side, pad on the $side side"
        }
      }
    }
    if { $previous != "" } {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set gap [expr { $side in {south north} ? max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) :
                      max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
      if { $gap <= 0 } { incr abutting }
    }
    set previous $inst
  }
  set differences {}
  for { set i 0 } { $i < max([llength $seen], [llength $expected]) } { incr i } {
    if { [lindex $seen $i] != [lindex $expected $i] } {
      lappend differences "position [expr { $i + 1 }] holds {[lindex $seen $i]}, table {[lindex $expected $i]}"
    }
  }
  report [expr { [llength $expected] == 14 && [llength $differences] == 0 }] "pads $side" \
    [expr { [llength $differences] == 0 ? "[llength $seen] pads in the order and cells of the pad table" :
            [join [lrange $differences 0 3] {; }] }]
  report [expr { $abutting == 0 }] "pad spacing $side" "$abutting pairs of pads abut"
}
set fillers 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_Filler* [[$inst getMaster] getName]] } { incr fillers }
}
report [expr { $fillers >= 60 }] "pad fillers" "$fillers I/O fillers"

# scan: four balanced chains from the scan_in pads to the scan_out pads,
# falling-edge registers first, no chain ending on a synchronizer's first stage
set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } { incr scan_flops }
}
set lengths {}
set stitched 0
set chained [dict create]
for { set k 0 } { $k < 4 } { incr k } {
  set pad_in [$block findInst u_pad_scan_in$k]
  set pad_out [$block findInst u_pad_scan_out$k]
  if { $pad_in == "NULL" || $pad_out == "NULL" } {
    report 0 "scan chain $k" "scan pads missing"
    continue
  }
  set net [[$pad_in findITerm p2c] getNet]
  set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
  set gated 0
  set length 0
  set rising_seen 0
  set order_ok 1
  set last ""
  set ended 0
  set visited [dict create]
  while { $net != "NULL" && $length <= $scan_flops } {
    set next ""
    foreach load [loads $net] {
      set load_inst [$load getInst]
      if { [[$load getMTerm] getName] == "SCD" } { set next $load_inst }
      if { $load_inst == $pad_out } { set ended 1 }

      # the tail reaches its pad through an AND with test_mode
      if { [string match sg13g2_and2_* [[$load_inst getMaster] getName]] &&
           [[$load getMTerm] getName] == "A" && [source_net [[$load_inst findITerm B] getNet]] == $test_mode_net } {
        foreach gate_load [loads [[$load_inst findITerm X] getNet]] {
          if { [$gate_load getInst] == $pad_out } { set ended 1; set gated 1 }
        }
      }
    }
    if { $ended || $next == "" || [dict exists $visited $next] } { break }
    dict set visited $next 1
    dict set chained $next 1
    incr length
    if { [falling_edge $next] } {
      if { $rising_seen } { set order_ok 0 }
    } else {
      set rising_seen 1
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  incr stitched $length
  set tail [expr { $last == "" ? "none" : [$last getName] }]
  report [expr { $ended && $gated && $order_ok && ![regexp {stage1_q} $tail] }] "scan chain $k" \
    [format "%d flops, %s, %s, ends on %s" $length \
    [expr { !$ended ? "does not reach scan_out$k" : $gated ? "reaches scan_out$k through the test_mode gate" :
            "reaches scan_out$k without the test_mode gate" }] \
    [expr { $order_ok ? "falling-edge registers at the head" : "a falling-edge register after a rising one" }] $tail]
}
set spread [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1 }]
report [expr { [llength $lengths] == 4 && $spread >= 0 && $spread <= 1 }] "scan balance" "lengths $lengths"
report [expr { $stitched == $scan_flops && $scan_flops > 0 }] "scan coverage" "$stitched of $scan_flops scan flops in chains"

# Spare cells against their plan: each cluster with exactly its planned
# cells, its centre within 100 um of a cell of its unit, every gate input on a
# tie cell of at most 8 loads, gates, ties and tie nets dont_touch, and every
# spare flop tied the same way and in a chain.
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc unit_cells { block found } {
  set cells {}
  switch [lindex $found 0] {
    cmul {
      set cells [cmul_cells $block [lindex $found 1]]
    }
    registers {
      foreach inst [$block getInsts] {
        if { ![is_register $inst] } { continue }
        set name [plain_name $inst]
        set wanted 0
        foreach pattern [lrange $found 1 end] {
          if { [string index $pattern 0] == "!" } {
            if { [string match [string range $pattern 1 end] $name] } { set wanted 0; break }
          } elseif { [string match $pattern $name] } {
            set wanted 1
          }
        }
        if { $wanted } { lappend cells $inst }
      }
    }
  }
  return $cells
}

# the tie cell that drives an input, and how many inputs it drives
proc tie_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } { return {} }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]] } {
      return [list [$other getInst] $net [expr { [llength [$net getITerms]] - 1 }]]
    }
  }
  return {}
}

proc tie_fault { iterm } {
  set tie [tie_of $iterm]
  if { $tie == {} } { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] not on a tie cell" }
  lassign $tie tie_inst net loads
  if { $loads > 8 } { return "[$net getName] has $loads loads" }
  if { ![$tie_inst isDoNotTouch] || ![$net isDoNotTouch] } { return "[$net getName] or its tie cell not dont_touch" }
  return ""
}

set flow_dir [file dirname $::env(FLOW_CONFIG)]
set spare_plan [file join $flow_dir spare_cells.tsv]
set spare_limit [expr { 100 * $microns }]
if { ![file readable $spare_plan] || ![file readable [file join $flow_dir datapath_cells.tcl]] } {
  report 0 "spare cells" "no plan table $spare_plan or no datapath_cells.tcl beside it"
} else {
  source [file join $flow_dir datapath_cells.tcl]
  set plan [open $spare_plan]
  set kind_columns [lrange [split [gets $plan] \t] 2 end]
  set plan_rows {}
  while { [gets $plan line] >= 0 } {
    if { [string trim $line] != "" } { lappend plan_rows [split $line \t] }
  }
  close $plan
  set kinds [lmap column $kind_columns { regsub {^sg13g2_(.*)_[0-9]+$} $column {\1} }]

  set spares [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] } {
      dict lappend spares $cluster [list $kind $inst]
    }
  }
  set planned_clusters [lmap fields $plan_rows { lindex $fields 0 }]
  set strays [lmap cluster [dict keys $spares] { if { $cluster in $planned_clusters } { continue }; set cluster }]
  report [expr { [llength $plan_rows] > 0 && [llength $strays] == 0 }] "spare plan" \
    "[llength $plan_rows] clusters planned, spare cells of unplanned clusters: [llength $strays] $strays"

  foreach fields $plan_rows {
    set cluster [lindex $fields 0]
    set found [lindex $fields 1]
    set planned [lrange $fields 2 end]
    if { ![dict exists $spares $cluster] } {
      report 0 "spare cluster $cluster" "no spare cells"
      continue
    }
    set faults {}
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set cell_count 0
    set flop_count 0
    foreach entry [dict get $spares $cluster] {
      lassign $entry kind inst
      if { $kind in {tielo tiehi} } { continue }
      dict incr counts $kind
      incr cell_count
      lassign [centre [$inst getBBox]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set master [$inst getMaster]
      set column [lindex $kind_columns [lsearch $kinds $kind]]
      if { $kind ni $kinds } {
        lappend faults "[$inst getName] is of no planned kind"
      } elseif { $kind == "flop" } {
        incr flop_count
        if { [$master findMTerm SCD] == "NULL" || [$master findMTerm RESET_B] == "NULL" } {
          lappend faults "[$inst getName] is [$master getName], no scan flop with reset"
        }
        foreach pin {D RESET_B} {
          set fault [tie_fault [$inst findITerm $pin]]
          if { $fault != "" } { lappend faults $fault }
        }
        if { ![dict exists $chained $inst] } { lappend faults "[$inst getName] in no scan chain" }
      } else {
        if { [$master getName] != $column } { lappend faults "[$inst getName] is [$master getName], plan $column" }
        if { ![$inst isDoNotTouch] } { lappend faults "[$inst getName] not dont_touch" }
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set fault [tie_fault $iterm]
          if { $fault != "" } { lappend faults $fault }
        }
      }
    }
    foreach kind $kinds count $planned {
      set placed [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
      if { $placed != $count } { lappend faults "$placed $kind, plan $count" }
    }
    if { $cell_count == 0 } {
      report 0 "spare cluster $cluster" "only tie cells"
      continue
    }
    set centre_x [expr { $sum_x / $cell_count }]
    set centre_y [expr { $sum_y / $cell_count }]
    set nearest -1
    foreach inst [unit_cells $block $found] {
      lassign [centre [$inst getBBox]] x y
      set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
      if { $nearest < 0 || $distance < $nearest } { set nearest $distance }
    }
    set distance [expr { $nearest / $microns }]
    if { $nearest < 0 } {
      lappend faults "no cell found for $found"
    } elseif { $nearest > $spare_limit } {
      lappend faults [format "%.1f um from its unit, limit 100" $distance]
    }
    set faults [lsort -unique $faults]
    set unchained [llength [lsearch -all $faults "* in no scan chain"]]
    set outcome [expr { [llength $faults] == 0 ? "as planned" :
                        "[llength $faults] faults: [join [lrange $faults 0 3] {; }]" }]
    report [expr { [llength $faults] == 0 }] "spare cluster $cluster" [format \
      "%d cells at (%.1f %.1f), %.1f um from its unit, %d of %d flops chained; %s" $cell_count \
      [expr { $centre_x / $microns }] [expr { $centre_y / $microns }] $distance \
      [expr { $flop_count - $unchained }] $flop_count $outcome]
  }
}

# signal layers: the flow's settings and any signal wire already drawn
set config [read [open $::env(FLOW_CONFIG)]]
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { [regexp "export $name\\s*\\??=\\s*(\\S+)" $config -> value] } {
    lappend layers $value
  }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
report [expr { [llength $layers] == 2 && [lindex $layers 0] in $allowed && [lindex $layers 1] in $allowed }] \
  "routing layers" "flow routes signals on [join $layers { to }]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } { continue }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed } { incr high_wires }
  }
}
report [expr { $high_wires == 0 }] "signal wires" "$high_wires signal wire shapes above Metal5"

# TM2.bR: TopMetal2 lines wider than 5 um keep 5 um to a neighbour alongside for over 50 um
set wide [expr { 5 * $microns }]
set run [expr { 50 * $microns }]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] == "TopMetal2" } {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
}
set too_close 0
foreach a $shapes {
  lassign $a ax1 ay1 ax2 ay2 anet
  foreach b $shapes {
    lassign $b bx1 by1 bx2 by2 bnet
    if { $a == $b || ($anet == $bnet && !($ax2 < $bx1 || $bx2 < $ax1 || $ay2 < $by1 || $by2 < $ay1)) } { continue }
    if { min($ax2 - $ax1, $ay2 - $ay1) <= $wide && min($bx2 - $bx1, $by2 - $by1) <= $wide } { continue }
    set parallel_x [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
    set parallel_y [expr { min($ay2, $by2) - max($ay1, $by1) }]
    set gap_y [expr { max($by1 - $ay2, $ay1 - $by2) }]
    set gap_x [expr { max($bx1 - $ax2, $ax1 - $bx2) }]
    if { ($parallel_x > $run && $gap_y > 0 && $gap_y < $wide) || ($parallel_y > $run && $gap_x > 0 && $gap_x < $wide) } {
      incr too_close
    }
  }
}
report [expr { $too_close == 0 }] "TM2.bR" "[expr { $too_close / 2 }] pairs of TopMetal2 supply lines closer than 5 um"

puts [expr { $failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
