# Routing: global route, repair on routed wires, antenna repair, fill and detailed route
set results $::env(RESULTS)
read_db $results/6_cts.odb
define_corners slow fast
read_liberty -corner slow $::env(CELL_SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(CELL_FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# Wire estimates: the platform's layer values, which follow the kit's extraction, and the tool's own hook
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ESTIMATE_HOOK) ne ""} {
    source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $results/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes, with the nets that it changes routed again
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/scan_enable_budget.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Fill cells go in ahead of detailed routing, and no decap cells, since these break the Metal1 rules.
filler_placement $::env(FILL_CELLS)
global_connect

# Detailed route
detailed_route -output_drc $results/7_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end] -verbose 1

# Repair on extracted wires, where the tool has it; scan_en and scan_mode are free as above
if {$::env(ROUTED_REPAIR_HOOK) ne ""} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    source flow/scan_enable_budget.tcl
    source $::env(ROUTED_REPAIR_HOOK)
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
check_antennas -report_file $results/7_route_antenna.rpt

# Sign-off's corner sets
# Sign-off times the slow corner on the nominal extraction with 12% more capacitance and the fast corner with 12%
# less. The flow's repair sees the nominal alone, so its last slacks are read again on the same two sets.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $results/7_route_nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $results/7_route_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $results/7_route_nominal.spef > $spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF$" $spef}]} {
        error "no capacitance unit of $scale in $spef"
    }
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FUNC)

# Worst slacks, which CI holds to zero unless signoff/pending lists the miss
sta::redirect_file_begin $results/7_route_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end
sta::redirect_file_begin $results/7_route_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
sta::redirect_file_end

write_def $results/7_route.def
write_db $results/7_route.odb
