source [file join [file dirname [info script]] open.tcl]

# Extraction rewrites every wire in its own order, which leaves short
# end segments that the GDS stream drops, so the routed database is
# extracted in a session of its own and never written back.
read_db $::env(FLOW_BUILD)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_2_route.spef
