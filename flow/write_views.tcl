# Hand-off views of one corner, in a session of its own: with several corners
# loaded, a timing model takes the slow corner's clock to output at the fast
# one too.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from that input,
# the clock's too, so the model is written from the mode's constraints without their
# set_driving_cell lines: the board's driver is the integrator's to add. The handed-off
# SDC keeps them.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set drive_lines [lsearch -all -regexp $sdc_lines {^\s*set_driving_cell\s}]
if { [llength $drive_lines] == 0 } {
  error "no set_driving_cell line in $::env(HANDOFF_SDC): the model's constraints are not known"
}
set model_sdc $::env(RESULTS_DIR)/7_views_${corner}_model.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] "\n"]
close $sdc_file
puts "model constraints: $model_sdc, [llength $drive_lines] set_driving_cell line(s) left out"
read_sdc $model_sdc

# extraction scaled as sign-off scales its own: resistance at nominal,
# capacitance 12% over nominal at the slow corner and 12% under at the fast
set cap_factor [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $handoff/wola_chip_$corner.spef
read_spef $handoff/wola_chip_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name wola_chip_$corner -cell_name wola_chip $handoff/wola_chip_$corner.lib

# the views that do not depend on the corner
if { $corner == "typ" } {
  write_abstract_lef -bloat_occupied_layers $handoff/wola_chip.lef

  # the parasitics carry the antenna diodes' pins, so the netlist keeps the diodes
  set physical_only [lsearch -all -inline -not -glob [find_physical_only_masters] sg13g2_antenna*]
  write_verilog -remove_cells $physical_only $handoff/wola_chip.v
}
