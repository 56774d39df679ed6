# Parasitics of the routed base database at each corner's RC, about 10%
# either side of nominal, as the hand-off views take them, for the post-route
# ECO. A session of its own, since extraction rewrites the wires that it reads:
# route-5's ECO, which extracted in its own session, lost the router's patches
# and left 434 wires that step in both axes, which the detailed router refuses
# (DRT-1010).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_BASE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.10 -cc_factor 1.10 -gndc_factor 1.10
write_spef $::env(RESULTS_DIR)/eco_before_slow.spef
adjust_rc -res_factor [expr { 0.90 / 1.10 }] -cc_factor [expr { 0.90 / 1.10 }] -gndc_factor [expr { 0.90 / 1.10 }]
write_spef $::env(RESULTS_DIR)/eco_before_fast.spef
