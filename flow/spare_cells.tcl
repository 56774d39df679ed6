source [file join [file dirname [info script]] datapath_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the cells that mark a unit's place: a multiplier's cells or registers by name
proc unit_cells { block found } {
  set cells {}
  switch [lindex $found 0] {
    cmul {
      set cells [cmul_cells $block [lindex $found 1]]
    }
    registers {
      set patterns [lrange $found 1 end]
      foreach inst [$block getInsts] {
        if { ![is_register $inst] } { continue }
        set name [plain_name $inst]
        set wanted 0
        foreach pattern $patterns {
          if { [string index $pattern 0] == "!" } {
            if { [string match [string range $pattern 1 end] $name] } { set wanted 0; break }
          } elseif { [string match $pattern $name] } {
            set wanted 1
          }
        }
        if { $wanted } { lappend cells $inst }
      }
    }
    default {
      utl::error FLW 60 "spare plan: unknown way to find a unit, $found"
    }
  }
  return $cells
}

# a clock net that a clock gate or a test clock mux drives, not the pad's own
# net and not an inverted one
proc branch_clock { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } { return "" }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set driver [$iterm getInst]
    if { [regexp {^sg13g2_s?lgcp} [[$driver getMaster] getName]] || [string match *u_clk_rst*u_mux_* [$driver getName]] } {
      return $net
    }
  }
  return ""
}

proc nearest_clock { registers x y } {
  set best ""
  set best_distance -1
  foreach inst $registers {
    set net [branch_clock $inst]
    if { $net == "" } { continue }
    lassign [centre_of $inst] rx ry
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# plan
set plan_file [file join [file dirname [info script]] spare_cells.tsv]
set plan [open $plan_file]
set header [split [gets $plan] \t]
set kind_columns [lrange $header 2 end]
set plan_rows {}
while { [gets $plan line] >= 0 } {
  if { [string trim $line] == "" } { continue }
  lappend plan_rows [split $line \t]
}
close $plan

# masters: the gates by name, and the flop that scan_replace gave the design
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" && [$master findMTerm RESET_B] != "NULL" } {
    dict incr flop_counts [$master getName]
  }
}
if { [dict size $flop_counts] == 0 } {
  utl::error FLW 61 "no scan flop with reset in the design"
}
set flop_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set masters [dict create]
foreach column $kind_columns {
  set name [expr { $column == "flop" ? $flop_name : $column }]
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 62 "spare plan: no master $name"
  }
  dict set masters [regsub {^sg13g2_(.*)_[0-9]+$} $column {\1}] $master
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
if { $tie_low == "NULL" || $tie_high == "NULL" } {
  utl::error FLW 63 "no tie cells in the libraries"
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set all_registers [lmap inst [$block getInsts] { if { ![is_register $inst] } { continue }; set inst }]

# Free area in 10 um bins. A bin is free when rows cover it and it lies clear
# of every macro by 20 um (30 um round the converter, its keep-out), and of
# every placement blockage; the cells that global placement left in it are
# counted, so that a cluster goes where the legalizer has room.
set bin [ord::microns_to_dbu 10]
set bin_area [expr { double($bin) * $bin }]
set columns [expr { [$core dx] / $bin }]
set lines [expr { [$core dy] / $bin }]
set x0 [$core xMin]
set y0 [$core yMin]
set covered [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for { set j [expr { max(0, ([$box yMin] - $y0) / $bin) }] } { $j <= min($lines - 1, ([$box yMax] - $y0 - 1) / $bin) } { incr j } {
    set dy [expr { min([$box yMax], $y0 + ($j + 1) * $bin) - max([$box yMin], $y0 + $j * $bin) }]
    for { set i [expr { max(0, ([$box xMin] - $x0) / $bin) }] } { $i <= min($columns - 1, ([$box xMax] - $x0 - 1) / $bin) } { incr i } {
      set dx [expr { min([$box xMax], $x0 + ($i + 1) * $bin) - max([$box xMin], $x0 + $i * $bin) }]
      dict incr covered "$i $j" [expr { $dx * $dy }]
    }
  }
}
set blocked [dict create]
proc block_bins { x1 y1 x2 y2 } {
  upvar blocked blocked x0 x0 y0 y0 bin bin columns columns lines lines
  for { set j [expr { max(0, ($y1 - $y0) / $bin) }] } { $j <= min($lines - 1, ($y2 - $y0) / $bin) } { incr j } {
    for { set i [expr { max(0, ($x1 - $x0) / $bin) }] } { $i <= min($columns - 1, ($x2 - $x0) / $bin) } { incr i } {
      dict set blocked "$i $j" 1
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  set margin [ord::microns_to_dbu [expr { [[$inst getMaster] getName] == "afe" ? 30 : 20 }]]
  set box [$inst getBBox]
  block_bins [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || ![$inst isPlaced] } { continue }
  lassign [centre_of $inst] cx cy
  dict incr used "[expr { ($cx - $x0) / $bin }] [expr { ($cy - $y0) / $bin }]" \
    [expr { [$master getWidth] * [$master getHeight] }]
}

# A cluster takes a square of bins that its cells fill to a quarter, where
# they and the cells already there fill at most 85%. The nearest such square
# to the unit's centre is taken.
set spare_fill 0.25
set area_limit 0.85
set search_radius [ord::microns_to_dbu 600]

proc find_square { target_x target_y spare_area } {
  upvar covered covered blocked blocked used used taken taken
  upvar bin bin bin_area bin_area x0 x0 y0 y0 columns columns lines lines
  upvar spare_fill spare_fill area_limit area_limit search_radius search_radius
  set side [expr { max(3, int(ceil(sqrt($spare_area / $spare_fill) / $bin))) }]
  set reach [expr { $search_radius / $bin }]
  set centre_i [expr { ($target_x - $x0) / $bin }]
  set centre_j [expr { ($target_y - $y0) / $bin }]
  set candidates {}
  for { set j [expr { max(0, $centre_j - $reach) }] } { $j <= min($lines - $side, $centre_j + $reach) } { incr j } {
    for { set i [expr { max(0, $centre_i - $reach) }] } { $i <= min($columns - $side, $centre_i + $reach) } { incr i } {
      set dx [expr { $x0 + ($i + $side / 2.0) * $bin - $target_x }]
      set dy [expr { $y0 + ($j + $side / 2.0) * $bin - $target_y }]
      lappend candidates [list [expr { hypot($dx, $dy) }] $i $j]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance i j
    if { $distance > $search_radius } { break }
    set area $spare_area
    set free 1
    for { set b $j } { $b < $j + $side && $free } { incr b } {
      for { set a $i } { $a < $i + $side } { incr a } {
        set key "$a $b"
        if { [dict exists $blocked $key] || [dict exists $taken $key] ||
             ![dict exists $covered $key] || [dict get $covered $key] < 0.99 * $bin_area } {
          set free 0
          break
        }
        if { [dict exists $used $key] } { set area [expr { $area + [dict get $used $key] }] }
      }
    }
    if { $free && $area <= $area_limit * $side * $side * $bin_area } {
      for { set b $j } { $b < $j + $side } { incr b } {
        for { set a $i } { $a < $i + $side } { incr a } { dict set taken "$a $b" 1 }
      }
      return [list [expr { $x0 + $i * $bin }] [expr { $y0 + $j * $bin }] \
        [expr { $x0 + ($i + $side) * $bin }] [expr { $y0 + ($j + $side) * $bin }]]
    }
  }
  return {}
}

# tie cells, each driving at most 8 inputs (the kit's fanout limit)
proc tie_net { block cluster master } {
  set kind [expr { [$master getName] == "sg13g2_tielo" ? "tielo" : "tiehi" }]
  set key "$cluster $kind"
  if { [dict exists $::spare_ties $key] } {
    lassign [dict get $::spare_ties $key] net loads
    if { $loads < 8 } {
      dict set ::spare_ties $key [list $net [expr { $loads + 1 }]]
      return $net
    }
  }
  set count [llength [lsearch -all -glob $::cluster_cells "spare_${cluster}_${kind}_*"]]
  set name spare_${cluster}_${kind}_$count
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } { [$tie findITerm [$mterm getName]] connect $net }
  }
  lappend ::cluster_cells $name
  dict set ::spare_ties $key [list $net 1]
  return $net
}

set report_lines {}
set total_cells 0
set total_ties 0
set total_area 0.0
set taken [dict create]
set untouchable {}
set ::spare_ties [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach fields $plan_rows {
  set cluster [lindex $fields 0]
  set found [lindex $fields 1]
  set counts [lrange $fields 2 end]

  # unit and target: the unit's cell nearest the centre of its cells
  set cells [unit_cells $block $found]
  if { [llength $cells] == 0 } {
    utl::error FLW 64 "spare cluster $cluster: no cells found for $found"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre_of $inst] cx cy
    set sum_x [expr { $sum_x + $cx }]
    set sum_y [expr { $sum_y + $cy }]
  }
  set mean_x [expr { $sum_x / [llength $cells] }]
  set mean_y [expr { $sum_y / [llength $cells] }]
  set target_x 0
  set target_y 0
  set best -1
  foreach inst $cells {
    lassign [centre_of $inst] cx cy
    set distance [expr { hypot($cx - $mean_x, $cy - $mean_y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set target_x $cx
      set target_y $cy
    }
  }

  # cells and their ties
  set ::cluster_cells {}
  set created {}
  set spare_area 0.0
  foreach kind [dict keys $masters] count $counts {
    set master [dict get $masters $kind]
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
      lappend created $inst
    }
  }
  foreach inst $created {
    set master [$inst getMaster]
    if { [$master getName] == $flop_name } {
      [$inst findITerm D] connect [tie_net $block $cluster $tie_low]
      [$inst findITerm RESET_B] connect [tie_net $block $cluster $tie_high]
      [$inst findITerm SCE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { $iterm connect [tie_net $block $cluster $tie_low] }
    }
    lappend untouchable $inst
  }
  set ties [lmap name $::cluster_cells { $block findInst $name }]
  lappend untouchable {*}$ties

  # each tie cell goes just ahead of its first load, so that its loads follow it
  set placed {}
  set queued [dict create]
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || ![string match spare_* [$net getName]] } { continue }
      set tie [$block findInst [$net getName]]
      if { ![dict exists $queued $tie] } {
        dict set queued $tie 1
        lappend placed $tie
      }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] }]
  }

  set square [find_square $target_x $target_y $spare_area]
  if { $square == {} } {
    utl::error FLW 65 "spare cluster $cluster: no free square within [ord::dbu_to_microns $search_radius] um of its unit"
  }
  lassign $square box_x1 box_y1 box_x2 box_y2

  # Cells go on every other row of the square, and on the rows between where
  # those are full, spread evenly along each, so that the legalizer moves them
  # little.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $box_y1 && [$box yMax] <= $box_y2 && [$box xMin] <= $box_x1 && [$box xMax] >= $box_x2 } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
  set rows [concat [lmap { even odd } $rows { set even }] [lmap { even odd } $rows { if { $odd == "" } { continue }; set odd }]]
  set width [expr { $box_x2 - $box_x1 }]
  set row_index 0
  set queue $placed
  while { [llength $queue] > 0 } {
    if { $row_index >= [llength $rows] } {
      utl::error FLW 66 "spare cluster $cluster: [llength $queue] cells left over in its square"
    }
    set row [lindex $rows $row_index]
    set line {}
    set line_width 0
    while { [llength $queue] > 0 } {
      set cell_width [[[lindex $queue 0] getMaster] getWidth]
      if { [llength $line] > 0 && $line_width + $cell_width > $width / 2 } { break }
      lappend line [lindex $queue 0]
      set queue [lrange $queue 1 end]
      incr line_width $cell_width
    }
    set gap [expr { ($width - $line_width) / ([llength $line] + 1) }]
    lassign [$row getOrigin] origin_x origin_y
    set x [expr { $box_x1 + $gap }]
    foreach inst $line {
      set site_x [expr { $origin_x + (($x - $origin_x) / $site_width) * $site_width }]
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x $origin_y
      $inst setPlacementStatus PLACED
      set x [expr { $x + [[$inst getMaster] getWidth] + $gap }]
    }
    incr row_index
  }

  # flop clocks: the nearest register of the unit on a gated or muxed
  # branch, or of any unit where the unit has none (the pad registers)
  set centre_x [expr { ($box_x1 + $box_x2) / 2 }]
  set centre_y [expr { ($box_y1 + $box_y2) / 2 }]
  set flops [lmap inst $created { if { [[$inst getMaster] getName] != $flop_name } { continue }; set inst }]
  set clock_name none
  if { [llength $flops] > 0 } {
    set clock [nearest_clock [lmap inst $cells { if { ![is_register $inst] } { continue }; set inst }] $centre_x $centre_y]
    if { $clock == "" } {
      set clock [nearest_clock $all_registers $centre_x $centre_y]
    }
    if { $clock == "" } {
      utl::error FLW 67 "spare cluster $cluster: no gated or muxed clock branch"
    }
    foreach inst $flops {
      [$inst findITerm CLK] connect $clock
    }
    set clock_name [$clock getName]
  }

  set by_kind {}
  foreach kind [dict keys $masters] count $counts {
    lappend by_kind "$kind $count"
  }
  set area_um2 [expr { $spare_area / ([$block getDbUnitsPerMicron] ** 2) }]
  set offset [ord::dbu_to_microns [expr { round(hypot($centre_x - $target_x, $centre_y - $target_y)) }]]
  lappend report_lines [format "%-6s %8.1f %8.1f %8.1f %4d %4d %7.1f  %-28s %s" $cluster \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $offset [llength $created] [llength $ties] \
    $area_um2 $clock_name [join $by_kind {, }]]
  incr total_cells [llength $created]
  incr total_ties [llength $ties]
  set total_area [expr { $total_area + $area_um2 }]
}

# Supplies and dont_touch come last, since a dont_touch cell takes no new
# connection, not even from global_connect. Repair then neither removes nor
# resizes the gates and ties, and the flops stay free for the tree builder.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    [$block findNet [$inst getName]] setDoNotTouch 1
  }
}

# report
set report_file [file join $::env(REPORTS_DIR) spare_cells.rpt]
set report [open $report_file w]
puts $report [format "%-6s %8s %8s %8s %4s %4s %7s  %-28s %s" cluster x_um y_um unit_um cell tie area_um2 \
  flop_clock "cells by kind"]
foreach line $report_lines {
  puts $report $line
}
puts $report [format "total: %d spare cells and %d ties, %.1f um2" $total_cells $total_ties $total_area]
close $report
puts [format "spare cells: %d in %d clusters with %d ties, %.1f um2 (%s)" $total_cells [llength $plan_rows] \
  $total_ties $total_area $report_file]
