# B0's own targets for scripts/check_targets.tcl, read after A0's
export HOLD_BUFFER_AREA_PCT = 10
