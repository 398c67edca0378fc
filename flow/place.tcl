# Placement: global placement, scan stitching by place, detailed placement
set results $::env(RESULTS)
read_db $results/4_pdn.odb
read_liberty $::env(CELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_sdc $::env(SDC_FUNC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_dont_use $::env(DONT_USE)

# Routing layers and the capacity that global routing keeps back, which the placer reads too
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Lane bit slices, fixed ahead of the logic
if {$::env(SLICE_PLACEMENT)} {
    source flow/slices.tcl
}

# Global placement
set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Scan chains, once the flops have places
source flow/scan_stitch.tcl

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Utilization: cells and SRAMs over the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed: %d instances, utilization %.1f%% of %.0f um2" [llength [$block getInsts]] [expr {100.0 * $used / $core_area}] $core_area]
report_design_area

write_def $results/5_place.def
write_db $results/5_place.odb
