# PARASITICS OF THE ROUTED PATCH
# Extraction drops the router's patches from the wires in memory, so it runs in a session of its own that writes
# nothing but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_STAGE).odb $::env(TRC_ECO_STAGE).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
