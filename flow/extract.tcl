# Parasitic extraction of a routed DEF

source $::env(FLOW_DIR)/common.tcl
lmd_read_lefs
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
