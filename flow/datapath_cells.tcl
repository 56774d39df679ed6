# The cells of one complex multiplier: its registers, found by name, and the
# logic in the fan-in of every register but the operand registers, whose
# inputs come from the butterfly. Tracing stops at registers, macros, pads
# and nets of wide fanout, so that the shared enables and their drivers stay
# outside.
set ::cmul_operand_registers {y_re_q y_im_q re_one_q re_two_q re_negative_q im_one_q im_two_q im_negative_q bypass_in_q quad_q}
set ::cmul_fanout_stop 48

proc cmul_cells { block unit } {
  set prefix "u_core.u_bfly.g_unit\\\[$unit\\\].u_cmul."
  set registers {}
  set front {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![string match "u_core.u_bfly.g_unit\\\[$unit\\\].u_cmul.*" $name] } { continue }
    lappend registers $inst
    regexp {u_cmul\.([A-Za-z0-9_]+)} $name -> register
    if { $register ni $::cmul_operand_registers } { lappend front $inst }
  }

  set seen [dict create]
  set cells $registers
  while { [llength $front] > 0 } {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
        if { [llength [$net getITerms]] > $::cmul_fanout_stop } { continue }
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } { continue }
          set cell [$driver getInst]
          set master [$cell getMaster]
          if { [$master getType] != "CORE" || [$master isSequential] } { continue }
          if { [regexp {^sg13g2_(s?df|dll|dlh|s?lgcp|IOPad)} [$master getName]] } { continue }
          if { [dict exists $seen [$cell getId]] } { continue }
          dict set seen [$cell getId] 1
          lappend cells $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cells
}
