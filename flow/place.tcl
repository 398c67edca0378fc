# Placement: slices, global placement, scan stitching, electrical repair, detailed placement and timing
set results $::env(RESULTS)
read_db $results/4_pdn.odb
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

# Routing layers and the capacity that global routing keeps back, which the placer reads too
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Landing flops and lane bit slices, fixed ahead of the logic
if {$::env(SLICE_PLACEMENT)} {
    source flow/slices.tcl
}

# The SRAM's Liberty limits its outputs to 6.4e-14 pF, which no load meets (64 fF written in farads). Their nets are
# kept from buffering until the repairs are done, since a buffer there would sit in the read path ahead of the landing
# flop at the pin.
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] -filter "direction == output"]
set sram_outputs [get_nets -of_objects $sram_pins]
set_dont_touch $sram_outputs

# Global placement
# The scan enable is held at 0 here, so the placer's repair would buffer its net with no timing at all. It is kept
# whole until its own tree goes in after placement.
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable_net
set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Scan chains and the scan enable tree, once the flops have places
source flow/scan_stitch.tcl
unset_dont_touch $scan_enable_net
source flow/scan_enable_tree.tcl

# Port buffers and electrical repair
# scan_en and scan_mode are held at 0 for functional timing. A port under case analysis gets no buffer, and its net
# keeps all its loads in repair, so the hold is lifted while the port buffers and the scan enable's tree go in.
unset_case_analysis [get_ports {scan_en scan_mode}]
source flow/scan_enable_budget.tcl
buffer_ports -buffer_cell $::env(PORT_BUFFER)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $sram_outputs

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

# Timing on wires estimated from the placement: worst slacks over both corners, setup paths at the slow corner and
# hold paths at the fast one
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $results/5_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $results/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_place_electrical.rpt

write_def $results/5_place.def
write_verilog $results/5_place.v
write_db $results/5_place.odb
