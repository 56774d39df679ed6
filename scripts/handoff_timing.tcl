set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set failures 0

proc report { ok item detail } {
  global failures corner mode
  puts "[expr { $ok ? {PASS} : {FAIL} }] $item/$mode/$corner: $detail"
  if { !$ok } { incr failures }
}

# The eight analog terminal nets reach the converter on hand-drawn Metal3 routes that
# end on the bond pad, and extraction leaves the bond pad's pin off those nets, so they
# are listed by name and reported apart from every other net.
set analog_nets {mic0_p mic0_n mic1_p mic1_n vref mic_bias rcv_p rcv_n}

# objects that carry no digital timing: the analog and analog supply ports and their pads
proc analog_object { name } {
  global analog_nets
  set port [regsub {^u_pad_(west_|south_)?([a-z0-9_]+?)(0)?/.*$} $name {\2}]
  return [expr { $port in $analog_nets || $port in {avdd avss} || $name in $analog_nets || $name in {avdd avss} }]
}

# warnings of a step, captured so that none passes unseen
proc quiet { step script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  set kinds [dict create]
  foreach line $warnings {
    dict incr kinds [regsub -all {line [0-9]+,|[0-9]+} [regsub {^Warning [0-9]+: \S+} $line {}] N]
  }
  set detail "[llength $warnings] warnings"
  dict for {kind count} $kinds {
    append detail "; $count x$kind"
  }
  report [expr { $status == 0 && [llength $warnings] == 0 }] $step \
    [expr { $status ? "stopped: $message" : $detail }]
  return $status
}

switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set io_corner typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL setup: corner $corner is none of slow, typ, fast"
    exit 1
  }
}

# libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(AFE_VIEWS)/afe_$corner.lib

# netlist
if { [quiet netlist { read_verilog $views/wola_chip.v; link_design wola_chip }] } {
  exit 1
}

# The layout is flat, so a name may hold a slash, and the SPEF then gives another
# divider, which the reader must use while it reads.
set spef $views/wola_chip_$corner.spef
set divider /
if { [file readable $spef] } {
  set stream [open $spef]
  while { [gets $stream line] >= 0 && ![string match {\*D_NET*} $line] } {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
}
sta::set_path_divider $divider
quiet spef { read_spef $spef }
sta::set_path_divider /

# constraints of the mode
if { [quiet sdc { read_sdc $views/wola_chip_$mode.sdc }] } {
  exit 1
}
set_propagated_clock [all_clocks]

# annotation: every driver with loads has its net's parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
  if { [regexp {partially unannotated drivers} $line] } {
    set section partial
  } elseif { [regexp {unannotated drivers} $line] } {
    set section unannotated
  } elseif { [regexp {^ (\S.*)$} $line -> name] && $section != "" } {
    lappend $section [string trim $name]
  }
}
# A port whose terminal lies on its pad's pin has a net with no wire, since the bond
# pad abuts the pad, and extraction writes nothing for it.
proc pad_port_net { net } {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  return [expr { [llength $ports] == 1 && [llength $pins] == 1 && [string match u_pad_*/pad [get_full_name $pins]] }]
}

set terminal {}
set supply {}
set pad_ports {}
set unloaded {}
set missing {}
foreach name [concat $unannotated $partial] {
  set object [get_pins -quiet $name]
  set net [expr { $object == "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $object] }]
  if { $net == "NULL" } { set net "" }
  set net_name [expr { $net == "" ? "" : [get_full_name $net] }]
  set loads [expr { $net == "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"] }]
  set state [expr { $name in $partial ? "partly" : "not" }]
  if { [regexp {avdd|avss} $name] } {
    lappend supply "$name ($state annotated)"
  } elseif { $net_name in $analog_nets || [analog_object $name] } {
    lappend terminal "$name ($state annotated)"
  } elseif { $net == "" || ([llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0) } {
    lappend unloaded $name
  } elseif { [pad_port_net $net] } {
    lappend pad_ports $name
  } else {
    lappend missing "$name ($state annotated)"
  }
}
puts "note: known exception, analog terminal nets: [llength $terminal] drivers: [join $terminal {, }]"
puts "note: known exception, analog supply ports and pads, which carry no timing: [llength $supply] drivers: [join $supply {, }]"
puts "note: drivers on nets with no load, so nothing to annotate: [llength $unloaded] ([lrange $unloaded 0 2] ...)"
puts "note: ports on their pad's pin, a net with no wire: [llength $pad_ports] ([join $pad_ports { }])"
report [expr { [llength $missing] == 0 }] annotation \
  "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers, [llength $missing] outside the exceptions: [join [lrange $missing 0 11] {, }]"

# check_setup on the digital pins. The analog ports and pads carry no timing, the
# asynchronous inputs are bounded by set_max_delay, and a mode with test_mode high holds
# the converter's clock pin low, which leaves its pins and the data pins that it feeds
# unclocked, so none of these is judged. Port delays are held per mode
# by sign-off's constrained check, so missing ones are listed here only.
set stream [open $views/wola_chip_$mode.sdc]
set constraints [read $stream]
close $stream
set bounded {}
foreach {match ports} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{?([^\]\}]+)} $constraints] {
  lappend bounded {*}$ports
}
set afe_cut [regexp {set_case_analysis 1 \[get_ports test_mode\]} $constraints]

# registers, where a trace of sources stops
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

# A pin is excused when it is analog, a bounded port or the held converter's, or when
# every source behind it is: a bounded port, or the converter while test_mode holds it.
proc excused { name } {
  global bounded afe_cut
  if { [analog_object $name] || $name in $bounded || ($afe_cut && [string match u_afe/* $name]) } {
    return 1
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } { return 0 }
  set budget 256
  set sources [pin_sources $pin 0 budget]
  foreach source $sources {
    if { !($source in $bounded || ($afe_cut && $source == "u_afe")) } { return 0 }
  }
  return [expr { [llength $sources] > 0 }]
}

# The sources behind a pin, traced back through combinational cells and input pads: a
# port's name, u_afe for the converter, or "" for a register, a net with no single
# driver, or a trace longer than 16 cells or 256 pins. An input whose every arc to the
# driver is disabled by a constant (case analysis) carries no arrival and is not followed.
proc pin_sources { pin depth budget_name } {
  global register_cells
  upvar 1 $budget_name budget
  if { $depth >= 16 || [incr budget -1] < 0 } { return [list ""] }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" } { return [list ""] }
  set ports [get_ports -quiet -of_objects $net]
  if { [llength $ports] == 1 } { return [list [get_full_name $ports]] }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } { return [list ""] }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if { [regexp {^u_pad_(\w+)$} $inst -> port] } { return [list $port] }
  if { $inst == "u_afe" } { return [list u_afe] }
  if { [dict exists $register_cells $inst] } { return [list ""] }
  set sources {}
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set live 0
    foreach edge [get_timing_edges -from $input -to $driver] {
      if { ![$edge is_disabled_constant] } { set live 1 }
    }
    if { !$live } { continue }
    lappend sources {*}[pin_sources $input [expr { $depth + 1 }] budget]
  }
  if { [llength $sources] == 0 } { return [list ""] }
  return [lsort -unique $sources]
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set kind ""
set flagged [dict create]
foreach line [split $text \n] {
  if { [regexp {^Warning: There (?:are|is) [0-9]+ (.*?)\.?$} $line -> kind] } {
    dict set flagged $kind {}
  } elseif { $kind != "" && [regexp {^\s+([^\s|-]\S*)$} $line -> name] } {
    if { ![excused $name] } { dict lappend flagged $kind $name }
  }
}
set digital 0
set detail {}
dict for {kind names} $flagged {
  set names [lsort -unique $names]
  if { [regexp {multiple clocks|missing set_(input|output)_delay} $kind] } {
    puts "note: $kind, listed and not judged: [llength $names] ([lrange $names 0 2] ...)"
    continue
  }
  incr digital [llength $names]
  lappend detail "$kind: [llength $names] [lrange $names 0 4]"
}
report [expr { $digital == 0 }] check_setup \
  [expr { $digital == 0 ? "clean on the digital pins (bounded by set_max_delay: $bounded; converter held: [expr { $afe_cut ? {yes} : {no} }])" : [join $detail {; }] }]

puts [expr { $failures ? "HANDOFF TIMING FAILED ($corner $mode, $failures)" : "HANDOFF TIMING PASSED ($corner $mode)" }]
exit [expr { $failures ? 1 : 0 }]
