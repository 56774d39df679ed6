# A register hung on a trunk net of the tree, far from its driver, gets a
# slow clock edge: route-5 had 9 MAC registers at 591 ps against 150 ps at
# the typical corner, one 360 um from its trunk buffer, and route-6 four pad
# registers of the free-running branch at 536 ps. Such a register (over the
# given distance from the driver of a net that also drives tree buffers) gets
# a buffer of the trunk's type beside it, which also gives it the same number
# of tree levels as its neighbours. The buffer goes in through the database,
# since the resizer's insert_buffer stops on the tree's estimated parasitics
# (EST-0104).
proc isolate_far_clock_pins { distance prefix } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
        # an antenna diode is no tree buffer: counted as one, the diode
        # beside the converter's clock pin made the net a trunk, and the
        # converter got a copy of the net's clock gate with one input open
        continue
      } elseif { [[[$iterm getInst] getMaster] isSequential] } {
        lappend registers $iterm
      } else {
        incr tree
      }
    }
    if { $driver eq "" || $tree == 0 } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $dx) + abs($y - $dy) <= $reach } {
        continue
      }
      incr ::clock_leaf_buffers
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}_$::clock_leaf_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${prefix}_net_$::clock_leaf_buffers]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "%s: %s/%s %.0f um from %s, given a buffer of its own" $prefix [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [ord::dbu_to_microns [expr { abs($x - $dx) + abs($y - $dy) }]] [$net getName]]
      incr count
    }
  }
  puts "$prefix: $count registers far out on tree trunks given a buffer of their own"
}
set ::clock_leaf_buffers 0
