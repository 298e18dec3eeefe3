# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# Extraction changes the router's wires, so it runs in a session of its own
# and eco.tcl reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
