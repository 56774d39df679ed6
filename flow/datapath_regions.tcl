# Each complex multiplier gets a region of its own at one end of the
# butterfly channel, as tall as the channel and as wide as its cells need at
# the region density. Left free, the placer spread each multiplier over
# 550 x 700 um, across bank 3, and its partial products crossed the macro.
# The regions are inclusive, so repair and tree buffers may still sit in them.
source [file join [file dirname [info script]] datapath_cells.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set region_density 0.55

proc macro_box { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 40 "no macro $pattern"
}

# channel between the two rows of working banks
set bank0 [macro_box $block *u_bank0.u_macro]
set bank2 [macro_box $block *u_bank2.u_macro]
set channel_bottom [$bank2 yMax]
set channel_top [$bank0 yMin]
set channel_height [expr { $channel_top - $channel_bottom }]

# unit 0 at the east end, unit 1 at the west end
foreach unit {0 1} side {east west} {
  set cells [cmul_cells $block $unit]
  set area 0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set width [expr { int($area / $region_density / $channel_height) }]
  if { $side == "east" } {
    set x1 [expr { [$core xMax] - $width }]
    set x2 [$core xMax]
  } else {
    set x1 [$core xMin]
    set x2 [expr { [$core xMin] + $width }]
  }

  set region [odb::dbRegion_create $block cmul${unit}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $channel_bottom $x2 $channel_top
  set group [odb::dbGroup_create $region cmul${unit}_group]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "cmul %d: %d cells, %.0f um2, region %.1f to %.1f um by %.1f to %.1f um" $unit [llength $cells] \
    [expr { $area / 1e6 }] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] \
    [ord::dbu_to_microns $channel_bottom] [ord::dbu_to_microns $channel_top]]
}
