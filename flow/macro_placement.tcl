set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

proc find_macro { block master_name wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } { continue }
    if { [regexp "(^|\[./\])${wrapper}(\[./\]u_macro)?\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 10 "no $master_name instance for $wrapper"
}

# x and y are core coordinates in microns, rounded down to the sites and rows
proc place_on_grid { inst x y orient { x_pitch 0.48 } { y_pitch 3.78 } } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { floor($x / $x_pitch + 1e-6) * $x_pitch }]
  set y [expr { floor($y / $y_pitch + 1e-6) * $y_pitch }]
  $inst setOrient $orient
  $inst setLocation [expr { [$core xMin] + [ord::microns_to_dbu $x] }] \
    [expr { [$core yMin] + [ord::microns_to_dbu $y] }]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

set core_width [ord::dbu_to_microns [expr { [$core xMax] - [$core xMin] }]]
set core_height [ord::dbu_to_microns [expr { [$core yMax] - [$core yMin] }]]
set spacing 80.0
set edge_margin 10.0

# converter in the south-west corner, 30 um in and 30 um of halo
set afe [find_macro $block afe u_afe]
set afe_inset 30.0
set afe_halo 30.0
place_on_grid $afe $afe_inset $afe_inset R0 0.005 0.005
lassign [size_of $afe] afe_width afe_height

# working banks: 0 and 1 along the north edge with pins down, 2 and 3 below
# with pins up, and the butterfly channel between the rows
set bank0 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0]
set bank1 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_bank1]
set bank2 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_bank2]
set bank3 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_bank3]
lassign [size_of $bank0] bank_width bank_height
set channel 340.0
set cluster_east_margin 20.0

set west_x [expr { $core_width - $cluster_east_margin - 2 * $bank_width - $spacing }]
set north_y [expr { $core_height - $edge_margin - $bank_height }]
lassign [place_on_grid $bank0 $west_x $north_y R0] bank0_x bank0_y
set east_x [snap_up [expr { $bank0_x + $bank_width + $spacing }] $site_width]
place_on_grid $bank1 $east_x $bank0_y R0
set south_y [expr { $bank0_y - $channel - $bank_height }]
set south_gap 160.0
lassign [place_on_grid $bank2 [expr { $east_x - $south_gap - $bank_width }] $south_y MX] bank2_x bank2_y
place_on_grid $bank3 $east_x $bank2_y MX

# The gap between banks 2 and 3 is the only way through the lower bank row
# besides its west end. Placed cells filled it in earlier runs and left the
# clock and the memories' nets to detour round bank 2, so it holds no cell.
set gap_blockage [odb::dbBlockage_create $block \
  [expr { [$core xMin] + [ord::microns_to_dbu [expr { $bank2_x + $bank_width }]] }] \
  [expr { [$core yMin] + [ord::microns_to_dbu $bank2_y] }] \
  [expr { [$core xMin] + [ord::microns_to_dbu $east_x] }] \
  [expr { [$core yMin] + [ord::microns_to_dbu [expr { $bank2_y + $bank_height }]] }]]

# Twiddles and gains below the cluster, pins up, on either side of a channel
# under the gap between banks 2 and 3. Every net between the middle band and
# the butterfly channel passes between them, so that channel is as wide as
# the gap and holds no cell either.
set twid [find_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist u_twid]
set gain [find_macro $block RM_IHPSG13_1P_256x16_c2_bm_bist u_gain]
lassign [size_of $twid] twid_width twid_height
lassign [size_of $gain] gain_width gain_height
set pair_top [expr { $bank2_y - $spacing }]
lassign [place_on_grid $twid [expr { $bank2_x + $bank_width - $twid_width }] \
  [expr { $pair_top - $twid_height }] MX] twid_x twid_y
lassign [place_on_grid $gain $east_x [expr { $pair_top - $gain_height }] MX] gain_x gain_y
set pair_blockage [odb::dbBlockage_create $block \
  [expr { [$core xMin] + [ord::microns_to_dbu [expr { $twid_x + $twid_width }]] }] \
  [expr { [$core yMin] + [ord::microns_to_dbu [expr { $pair_top - max($twid_height, $gain_height) }]] }] \
  [expr { [$core xMin] + [ord::microns_to_dbu $gain_x] }] \
  [expr { [$core yMin] + [ord::microns_to_dbu $pair_top] }]]

# history, overlap-add, window and macrocode memories in the south-east, two
# rows of two, all pins up: the lower row faces the channel between the rows,
# the upper row the middle band
set hist [find_macro $block RM_IHPSG13_1P_512x32_c2_bm_bist u_hist]
set ola [find_macro $block RM_IHPSG13_1P_512x32_c2_bm_bist u_ola]
set win [find_macro $block RM_IHPSG13_1P_512x32_c2_bm_bist u_win]
set code [find_macro $block RM_IHPSG13_1P_512x32_c2_bm_bist u_code]
lassign [size_of $hist] ring_width ring_height
set south_west_x [snap_up [expr { $afe_inset + $afe_width + $afe_halo + $spacing }] $site_width]
set south_east_x [snap_up [expr { $south_west_x + $ring_width + $spacing }] $site_width]
set lower_y [snap_up $edge_margin $row_height]
set upper_y [snap_up [expr { $lower_y + $ring_height + $spacing }] $row_height]
place_on_grid $win $south_west_x $lower_y MX
place_on_grid $code $south_east_x $lower_y MX
place_on_grid $hist $south_west_x $upper_y MX
place_on_grid $ola $south_east_x $upper_y MX

foreach inst [list $afe $bank0 $bank1 $bank2 $bank3 $twid $gain $hist $ola $win $code] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-32s %s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
