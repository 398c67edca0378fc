# Clock tree: both trees, the constraints again on the built tree, then setup and hold repair
set results $::env(RESULTS)
read_db $results/5_place.odb
define_corners slow fast
read_liberty -corner slow $::env(CELL_SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(CELL_FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_sdc $::env(SDC_FUNC)
# Wire estimates: the platform's layer values, which follow the kit's extraction, and the tool's own hook
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ESTIMATE_HOOK) ne ""} {
    source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Tree
# clk enters at the middle of the north edge, and the tree builder runs its trunk from there along the long axis.
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most. The SRAM clock pins are
# ordinary sinks of the register tree, since their landing flops capture a read launched from the same tree.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# Port budgets count from the mean arrival of the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $results/6_cts_latency.rpt

# Repair
# scan_en and scan_mode are free during repair, so that the shift paths get hold repair and the reset's bypass in
# scan mode gets its bound of one core period.
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/scan_enable_budget.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# Timing on placed wires
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $results/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $results/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_cts_electrical.rpt
report_design_area

write_def $results/6_cts.def
write_db $results/6_cts.odb
