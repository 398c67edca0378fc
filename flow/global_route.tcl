# Global route of the clock-tree database alone, as routing's first step, for its congestion
set results $::env(RESULTS)
read_db $results/6_cts.odb
read_liberty $::env(CELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ESTIMATE_HOOK) ne ""} {
    source $::env(ESTIMATE_HOOK)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results/6_congestion.rpt -verbose
