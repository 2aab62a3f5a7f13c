# B0 stepping: A0's shift mode with the fast-corner hold uncertainty and
# transition limit adopted after the sister part's silicon correlation
source [file join [file dirname [info script]] gau_shift.sdc]

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
