# Antenna diodes at the hard blocks: the SRAMs, the converter and the pads.
#
# The timer's antenna check knows a block only by the antenna figures of
# its LEF, while the layout's antenna rules count the gates and the wire
# drawn inside it. The SRAMs' LEFs give an input's own wire up to 41% of the
# technology LEF's ratio of 200 (ANTENNAMAXAREACAR 82.4), the kit's pads
# give no antenna figures, and the converter's LEF gives its outputs a
# diffusion that the GDS does not hold. A diffusion protects a gate only
# from the metal layer that joins the two, so each pin is given a diode
# that joins it through a short wire:
#   - every signal input of a hard block gets a diode beside the pin;
#   - every cell input that a hard block's output drives gets a diode beside
#     that cell, since the block's driver joins the net only at the block's
#     pin, and a wire that climbs above the pin's layer and comes down again
#     joins it last.
# A pin needs no new diode where its net already has one within 50 um of
# the place where the pin's diode would go, so that the pass can run again
# after repair has moved pins to new nets, or where a cell or block output
# drives the net from within those 50 um: that driver's diffusion joins the
# pin through the same short wire. Such a wire, even at twice that length
# on 0.2 um tracks, adds a ratio of 100 to an SRAM input's 0.2 um2 of gate,
# which with the SRAM's own 41% stays under 200. Most such pins are the
# SRAMs' test inputs, each held by a tie cell near it, and the inputs that
# repair gave a driver beside the pin. Near an SRAM's pin edge the rows are
# full, and the legalizer can move a diode up to 100 um away from its
# place. The converter's analog nets are left out: they are drawn as
# special wires and join no gate.
#
# Diodes are placed unlegalized, beside the pin: below, above or beside a
# block, on the side of the block's edge that holds the pin, and at the
# nearest point of the core for a pad's pin. The caller legalizes them.

set ::block_diode_master sg13g2_antennanp
set ::block_diode_near [ord::microns_to_dbu 50]
set ::block_diode_skip {afe_mic0_p afe_mic0_n afe_mic1_p afe_mic1_n vref mic_bias rcv_p rcv_n}
if { ![info exists ::block_diodes] } {
  set ::block_diodes 0
}

proc hard_block { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isPad] }]
}

proc diode_net { net } {
  return [expr { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
                 && [$net getName] ni $::block_diode_skip }]
}

# the centre of a pin's shapes
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# What already protects a pin at a diode's place: "diode" for a diode of
# the net within the near distance, "driver" for a cell or block output that
# drives the net from within it, whose diffusion joins the pin through the
# same short wire, and "" for neither.
proc protection_near { net x y } {
  set found ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq $::block_diode_master } {
      lassign [$inst getLocation] px py
      set kind diode
    } elseif { [$iterm isOutputSignal] } {
      lassign [expr { [hard_block $inst] ? [pin_centre $iterm] : [$inst getLocation] }] px py
      set kind driver
    } else {
      continue
    }
    if { abs($px - $x) + abs($py - $y) <= $::block_diode_near } {
      if { $kind eq "diode" } {
        return diode
      }
      set found driver
    }
  }
  return $found
}

# where a diode for a block's pin goes: outside the block's edge nearest to
# the pin, or for a pad's pin at the nearest point of the core
proc diode_site { inst x y } {
  set master [$::block_diode_cell getName]
  set width [$::block_diode_cell getWidth]
  set height [$::block_diode_cell getHeight]
  set gap [ord::microns_to_dbu 1]
  if { [[$inst getMaster] isPad] } {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr { max([$core xMin] + $gap, min($x, [$core xMax] - $width - $gap)) }]
    set y [expr { max([$core yMin] + $gap, min($y, [$core yMax] - $height - $gap)) }]
    return [list $x $y]
  }
  set box [$inst getBBox]
  set left [expr { $x - [$box xMin] }]
  set right [expr { [$box xMax] - $x }]
  set below [expr { $y - [$box yMin] }]
  set above [expr { [$box yMax] - $y }]
  set nearest [lindex [lsort -integer [list $left $right $below $above]] 0]
  if { $nearest == $below } {
    return [list [expr { $x - $width / 2 }] [expr { [$box yMin] - $height - $gap }]]
  } elseif { $nearest == $above } {
    return [list [expr { $x - $width / 2 }] [expr { [$box yMax] + $gap }]]
  } elseif { $nearest == $left } {
    return [list [expr { [$box xMin] - $width - $gap }] [expr { $y - $height / 2 }]]
  }
  return [list [expr { [$box xMax] + $gap }] [expr { $y - $height / 2 }]]
}

proc add_block_diode { net x y } {
  set block [ord::get_db_block]
  while { 1 } {
    set name block_diode_[incr ::block_diodes]
    if { [$block findInst $name] eq "NULL" } {
      break
    }
  }
  set inst [odb::dbInst_create $block $::block_diode_cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Adds the missing diodes and returns how many it added, for block inputs
# and for the cell inputs that block outputs drive.
proc place_block_diodes { label } {
  set block [ord::get_db_block]
  set ::block_diode_cell [[ord::get_db] findMaster $::block_diode_master]
  if { $::block_diode_cell eq "NULL" } {
    error "block diodes: no master $::block_diode_master"
  }
  set wanted {}
  foreach inst [$block getInsts] {
    if { ![hard_block $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![diode_net $net] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend wanted [list input $net [diode_site $inst {*}[pin_centre $iterm]]]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { ![$load isInputSignal] || [hard_block $cell]
               || [[$cell getMaster] getName] eq $::block_diode_master } {
            continue
          }
          lappend wanted [list load $net [$cell getLocation]]
        }
      }
    }
  }
  set added [dict create input 0 load 0]
  set present [dict create input 0 load 0]
  set driven [dict create input 0 load 0]
  foreach item $wanted {
    lassign $item kind net site
    switch [protection_near $net {*}$site] {
      diode { dict incr present $kind }
      driver { dict incr driven $kind }
      default {
        add_block_diode $net {*}$site
        dict incr added $kind
      }
    }
  }
  puts "block diodes ($label): [dict get $added input] added at block inputs\
    ([dict get $present input] had a diode, [dict get $driven input] a driver within 50 um),\
    [dict get $added load] at cell inputs that blocks drive\
    ([dict get $present load] had a diode, [dict get $driven load] the block's pin within 50 um)"
  return [expr { [dict get $added input] + [dict get $added load] }]
}
