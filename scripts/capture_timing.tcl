set corner $::env(CAPTURE_CORNER)
set failures 0

# one corner a session, since a generated latency mixes corners otherwise
if { $corner ni {slow fast} } {
  puts "CAPTURE TIMING FAIL: corner $corner is neither slow nor fast"
  exit 1
}
set netlist $::env(CAPTURE_NETLIST)
set spef $::env(CAPTURE_SPEF)
source [file join [file dirname [info script]] sta_corner.tcl]

read_sdc $::env(CAPTURE_SDC)
if { $spef ne "" } {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A register's functional clock is found from the cell that feeds its clock pin: a test clock
# mux, a root clock gate or the pad's own branch.
proc clock_domain { pin } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return clk
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if { [regexp {u_mux_(adc|spi|tdm)\.} $name -> branch] } {
      return [dict get {adc adc_clk spi spi_sclk tdm tdm_bclk} $branch]
    }
    if { [regexp {u_gate_\w+} $name] || [string match sg13g2_IOPad* [get_property $inst ref_name]] } {
      return clk
    }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      return clk
    }
    set pin $inputs
  }
  return clk
}

set registers [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  dict lappend registers [clock_domain $pin] [get_cells -of_objects $pin]
}
dict for {domain cells} $registers {
  puts "note: [llength $cells] registers on the $domain branch"
}

proc path_line { path } {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.3f ns  %s -> %s" [get_property $path slack] $start $end]
}

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "CAPTURE TIMING FAIL: no $check path at the $corner corner"
    incr failures
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "worst: %s %.3f ns at the %s corner" $check $worst $corner]
  if { $worst < 0 } {
    puts [format "CAPTURE TIMING FAIL: %s slack %.3f ns at the %s corner" $check $worst $corner]
    incr failures
  }
  foreach path [lrange $paths 0 9] {
    puts "$check: [path_line $path]"
  }
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3

  # paths between registers of different functional clocks, which only this mode times
  dict for {from launch} $registers {
    dict for {to capture} $registers {
      if { $from eq $to } {
        continue
      }
      set path [find_timing_paths -path_delay $side -from $launch -to $capture -group_path_count 1 -sort_by_slack]
      if { [llength $path] } {
        puts "$check $from to $to: [path_line [lindex $path 0]]"
      }
    }
  }
}

# host read word into the spi shifter
set host_words [get_cells -quiet u_core.u_host.*rd_word*]
if { [llength $host_words] && [dict exists $registers spi_sclk] } {
  report_checks -path_delay min_max -from $host_words -to [dict get $registers spi_sclk] \
    -format full_clock_expanded -digits 3
}

if { $failures } {
  exit 1
}
puts "CAPTURE TIMING PASS: setup and hold met at the $corner corner"
