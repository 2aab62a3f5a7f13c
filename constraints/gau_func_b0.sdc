# B0 stepping: A0's functional mode with the fast-corner hold uncertainty
# and transition limit adopted after the sister part's silicon correlation
source [file join [file dirname [info script]] gau_func.sdc]

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
