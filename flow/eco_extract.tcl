# Parasitics of a routed database at each corner, scaled as sign-off's own
# extraction scales them: the same rules and via resistances, resistance at
# nominal, capacitance 12% over nominal at the slow corner and 12% under at
# the fast corner. Route-8's ECO scaled resistance and capacitance by 10%
# either way and read hold at +0.040 ns where sign-off read -0.060 ns on the
# same database: the capture clock there runs through detoured tree wires,
# whose delay the 10% lower resistance shortened. Reading sign-off's own
# parasitics of that database gave sign-off's -0.060 ns hold and +0.016 ns
# setup exactly. A session of its own, since extraction rewrites the wires
# that it reads: route-5's ECO, which extracted in its own session, lost the
# router's patches and left 434 wires that step in both axes, which the
# detailed router refuses (DRT-1010). Nothing is written back.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
if { ![info exists ::env(ECO_SUMMARY)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_fast.spef
}

# Timing of the result in every mode with one corner loaded, as sign-off
# times it: with both corners in one session the timer gives the divided
# adc_clk the slow corner's latency up to its divider at the fast corner too.
# Setup and the electrical limits in func, hold in func, shift and capture.
# flow.mk runs this once a corner and joins the figures, which decide whether
# another round runs. Each pin over a limit is listed, so that a pin over at
# both corners counts once.
if { [info exists ::env(ECO_SUMMARY)] } {
  if { [llength $::env(CORNERS)] != 1 } {
    utl::error FLW 81 "the round check times one corner a session, not $::env(CORNERS)"
  }
  set corner $::env(CORNERS)
  set ::clock_tree_built 1
  set summary [dict create setup_wns 1e9 setup_tns 0.0 hold_wns 1e9 hold_tns 0.0 slew 0 capacitance 0]
  set violations {}
  foreach mode {func shift capture} {
    sta::clear_sta
    read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
    if { $mode eq "func" } {
      unset_case_analysis [get_ports scan_en]
    }
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
    # the timer's own units are seconds
    set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
    set hold_tns [expr { [sta::total_negative_slack_cmd min] * 1e9 }]
    puts [format "ECO check %s %s: hold %.3f ns, hold TNS %.3f ns" $corner $mode $hold $hold_tns]
    dict set summary hold_wns [expr { min([dict get $summary hold_wns], $hold) }]
    dict set summary hold_tns [expr { [dict get $summary hold_tns] + $hold_tns }]
    if { $mode eq "func" } {
      dict set summary setup_wns [expr { [sta::worst_slack_cmd max] * 1e9 }]
      dict set summary setup_tns [expr { [sta::total_negative_slack_cmd max] * 1e9 }]
      # The output pads' own limits lie below the 10 pF board load, which
      # sign-off holds to the pads' tables instead, so their board-side pins
      # are not counted.
      with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -digits 3
      }
      puts $text
      set section ""
      foreach line [split $text "\n"] {
        if { [regexp {^max (slew|capacitance)} $line -> section] } {
          continue
        }
        if { ![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name] || $section eq "" } {
          continue
        }
        set inst [[ord::get_db_block] findInst $inst_name]
        if { $pin_name eq "pad" && $inst ne "NULL" && [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
          continue
        }
        dict incr summary $section
        lappend violations "violation $section $inst_name/$pin_name"
      }
      puts [format "ECO check %s func: setup %.3f ns, setup TNS %.3f ns, %d slew and %d capacitance violations" \
        $corner [dict get $summary setup_wns] [dict get $summary setup_tns] [dict get $summary slew] \
        [dict get $summary capacitance]]
    }
  }
  set out [open $::env(ECO_SUMMARY) w]
  dict for {name value} $summary {
    puts $out "$name $value"
  }
  foreach line $violations {
    puts $out $line
  }
  close $out
}
