source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The constraints as the block reads them, with the port budgets resolved
# against its own clock tree
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
