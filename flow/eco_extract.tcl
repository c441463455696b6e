# Parasitics of the routed block for the timing ECO (flow/eco.tcl). Extraction runs in a session of its
# own: after extract_parasitics the database's wires no longer pass detailed routing's connectivity
# check ('pin not visited' on untouched nets, seen on a test block), so the ECO must not route after it.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_FROM names the routed database: detailed routing's, or an earlier ECO's for a second round
set eco_from [expr {[env_var_exists_and_non_empty ECO_FROM] ? $::env(ECO_FROM) : "5_route"}]
load_design $eco_from.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
