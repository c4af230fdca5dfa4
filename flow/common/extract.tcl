# Extraction of a routed database

# The ECO reads the result as a SPEF, since extract_parasitics rewrites the
# wires it reads into shapes that the detailed router then refuses (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] rc_corners.tcl]
load_design $::env(EXTRACT_STAGE).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
write_corner_spefs $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
