# Scan enable budget during repair
# Against the core clock, a negative input delay leaves the scan_en tree SCAN_ENABLE_BUDGET, so that repair keeps it
# short. The minimum delay is shift mode's, so repair sees the hold that the tree's own insertion has to meet.
set core_period [get_property [get_clocks clk] period]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$core_period - $::env(SCAN_ENABLE_BUDGET)}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
