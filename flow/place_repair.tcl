# The read and pad registers were held FIRM through global placement; repair
# may resize them, so they are released to the legalizer, which moves them
# only as far as an overlap needs.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [[$inst getMaster] isCore] } {
    $inst setPlacementStatus PLACED
  }
}

# Long nets get buffers before timing repair. The MAC's operand muxes sit
# between the south-east SRAMs and the channel, and one weak gate was left to
# drive 0.35 pF there, which repair then could not undo.
estimate_parasitics -placement
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20

# setup repair on ideal clocks, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Repair strings rebuffer cells along side paths that it then cannot mend, so
# the chains are taken out and the paths repaired once more.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } { continue }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
      lappend chained [$inst getName]
    }
  }
}
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

# Repair places its buffers without regard to the macros, and the legalizer
# would take a buffer on a bank to the bank's far side.
source [file join [file dirname [info script]] cell_escape.tcl]
escape_macros "placement repair"

# The post-route ECO's rule, applied here: a macro input near its slew limit
# gets a driver beside the pin, and a pad input with a slow edge, test_mode
# among them, a tree of its own.
source [file join [file dirname [info script]] input_drivers.tcl]
estimate_parasitics -placement
buffer_macro_inputs 0.36 place
buffer_pad_inputs 0.9 place
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 3

