source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner per session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# write_timing_model counts a port's driving cell into every arc, which
# would make hold at the top look 20 ps better than it is. The view is
# written from the constraints with their driving cells left out.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# clear arcs, so the reset pins keep their arcs to the ready outputs
set sta_preset_clear_arcs_enabled 1

write_timing_model -library_name gau_$corner -cell_name gau $::env(VIEW_OUT)
