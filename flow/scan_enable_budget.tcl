# Scan enable budget during repair
# Shift mode leaves the scan_en tree SCAN_ENABLE_BUDGET of its period after the port's input delay. Against the core
# clock, a negative input delay leaves the tree that same time, so that repair keeps it short. It sets no hold, since
# the tree's own delay holds it.
set core_period [get_property [get_clocks clk] period]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$core_period - $::env(SCAN_ENABLE_BUDGET)}] [get_ports scan_en]
