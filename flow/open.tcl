source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The timing graph leaves out clear and preset arcs by default, so the reset
# assertion through the synchronizers' clear pins to the ready outputs and
# to the synchronous resets would not be timed.
set sta_preset_clear_arcs_enabled 1
