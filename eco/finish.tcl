read_db $::env(ECO_BUILD)/4_route.odb

# fill, then supplies to every cell
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# outputs
set final $::env(ECO_BUILD)/5_final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# Extraction comes after the outputs, since it rewrites the wires in an
# order that the GDS stream loses short end segments of.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
