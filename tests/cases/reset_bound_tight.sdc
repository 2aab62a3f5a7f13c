# the functional constraints with a reset bound of 50 ps
source constraints/gau_func.sdc
set_max_delay 50 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
