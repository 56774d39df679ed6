# A macro input near or over its slew limit gets a driver of its own beside
# the pin. Route-6's twiddle SRAM's A_DIN[28] (0.85 ns against 0.48 ns) sat
# on a host write bus shared by four SRAMs; route-8's bank 3 B_ADDR[5]
# (1.93 ns against 0.60 ns) and bit-mask pins face the channel while their
# drivers stand below the bank row, so their nets run round the row, and a
# net that a round routes again can newly run round it. Every pin over the
# threshold (0.36 ns, 75% of the twiddle SRAM's 0.48 ns data-pin limit) is
# buffered before any other repair, so that a detour is driven by a cell
# input with its 2.5 ns limit; the pins still over it after repair are
# buffered again.
proc buffer_macro_inputs { threshold prefix } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set macro [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [sta::get_property $pin slew_max] <= $threshold } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { [$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ?
                    [$macro yMin] - [ord::microns_to_dbu 6] : [$macro yMax] + [ord::microns_to_dbu 2] }]
      set number [incr ::input_drivers]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_macro_pin_$number -net_name ${prefix}_macro_pin_net_$number
      incr count
    }
  }
  puts "$prefix: $count macro inputs over $threshold ns given a driver beside the pin"
}


# A pad input whose core-side pin is near or over its slew limit (route-8:
# test_mode, 2.14 ns against 1.2 ns, one net of 5.1 mm to 42 loads across
# the die) gets a buffer just inside the core beside the pad, and its loads
# are shared by position between buffers of their own, at most eight each.
proc split_loads { net limit cell prefix } {
  set net_name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if { [llength $loads] <= $limit } {
    return 0
  }
  # columns by x, then groups by y within each column
  set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
  set columns [expr { int(ceil(sqrt($groups))) }]
  set per_column [expr { ([llength $loads] + $columns - 1) / $columns }]
  set loads [lsort -integer -index 0 $loads]
  set made 0
  for { set first 0 } { $first < [llength $loads] } { incr first $per_column } {
    set column [lsort -integer -index 1 [lrange $loads $first [expr { $first + $per_column - 1 }]]]
    set count [expr { ([llength $column] + $limit - 1) / $limit }]
    set size [expr { ([llength $column] + $count - 1) / $count }]
    for { set start 0 } { $start < [llength $column] } { incr start $size } {
      set group [lrange $column $start [expr { $start + $size - 1 }]]
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        lassign $load x y pin
        incr sx $x
        incr sy $y
        lappend pins $pin
      }
      set number [incr ::input_drivers]
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr { $sx / [llength $group] }]] \
                        [ord::dbu_to_microns [expr { $sy / [llength $group] }]]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
      incr made
    }
  }
  return $made
}
proc buffer_pad_inputs { threshold prefix } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 10]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isPad] } {
      continue
    }
    set iterm [$inst findITerm p2c]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set pin [get_pins [$inst getName]/p2c]
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [sta::get_property $pin slew_max] <= $threshold } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set name ${prefix}_pad_[incr ::input_drivers]
    # the resizer appends a number to both names, so the buffer is the one returned
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
      -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net]]
    if { $buffer eq "NULL" } {
      utl::error FLW 80 "no buffer from insert_buffer on [$net getName]"
    }
    set made [split_loads [[$buffer findITerm X] getNet] 8 sg13g2_buf_4 ${prefix}_pad_leaf]
    puts "$prefix: [$inst getName]/p2c, [llength $loads] loads, given a buffer beside the pad and $made beside its loads"
  }
}

if { ![info exists ::input_drivers] } { set ::input_drivers 0 }
