source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage route

# EXTRACTED PARASITICS
# Extraction rewrites the router's patches, so it has a session of its own
# and the repair reads its SPEF.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir $flow_dir/eco
write_spef $flow_dir/eco/route.spef
