# ECO 2 on release 1.2's routed layout: the patch's cones in, dead cells out, new cells placed with every other cell
# held, and the changed nets routed again
set results $::env(ECO_RESULTS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_START)
define_corners slow fast
read_liberty -corner slow $::env(CELL_SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(CELL_FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)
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
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Clock wires as the start drew them, to compare after routing
proc clock_wires {} {
    set wires [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        dict set wires [$net getName] [[$net getWire] getLength]
    }
    return $wires
}
set start_clock_wires [clock_wires]

# Fill out, the start's cells held where they are, and its global routes, which the changed nets then replace
remove_fillers
set held {}
foreach inst [$block getInsts] {
    lappend held [$inst getName] [$inst getPlacementStatus]
}
global_route -congestion_report_file $results/eco_congestion.rpt
global_route -start_incremental

# Net helpers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_diode {inst} {
    string equal [[$inst getMaster] getName] $::env(ANTENNA_DIODE)
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Patch
set new_cells {}
set connections {}
set touched [dict create]

# New names escape their brackets as the start's names do, so that no writer reads them as bus bits
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [escaped $name]]
    }
    return $net
}

proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
    lappend ::new_cells $inst
    foreach {pin reference} $pins {
        lappend ::connections $inst $pin $reference
    }
}

# The change is logic between existing registers, so a patch that adds a flop is an error here.
proc eco_register {name master pins} {
    error "the patch adds register $name, which this stage does not place on the clock tree or in a scan chain"
}

proc eco_connect {name pin reference} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the layout"
    }
    lappend ::connections $inst $pin $reference
}

source $::env(ECO_PATCH)
set patched [dict create]
foreach inst $new_cells {
    dict set patched [$inst getName] 1
}

# Every connection goes to the net that the patch names
foreach {inst pin reference} $connections {
    set iterm [$inst findITerm $pin]
    lassign $reference kind name
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    switch $kind {
        new { set net [new_net $name] }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "patch names net $name, which the layout lacks"
            }
        }
        tie { continue }
        default { error "patch reference $reference" }
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Dead cells: logic with no load left, with the antenna diodes on its nets, from the drivers of the changed nets
# back through their inputs
proc removable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {[string match sg13g2_* $name] && ![string match sg13g2_*df* $name] && ![string match sg13g2_*lgcp* $name]
        && ![is_diode $inst] && [$master getType] eq "CORE"}
}

set removed {}
set work {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
        lappend work [$driver getName]
    }
}
while {[llength $work]} {
    set work [lassign $work name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} continue
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend outputs $net
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
            set used 1
        }
    }
    if {$used || ![llength $outputs]} continue
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                lappend removed [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
            set driver [driver_of [$iterm getNet]]
            if {$driver ne ""} {
                lappend work [$driver getName]
            }
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
}

# New cells at the mean place of the drivers of their inputs and the loads of their outputs, repeated so that
# chains of new cells follow. A start cell that drives a new one counts four times, so that the new cell stands
# near it and drives the long wire itself.
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set weight 1
            if {[$iterm isOutputSignal]} {
                set neighbours [lmap other [loads_of $net] {$other getInst}]
            } else {
                set neighbours [driver_of $net]
                if {$neighbours ne "" && ![dict exists $patched [$neighbours getName]]} {
                    set weight 4
                }
            }
            foreach neighbour $neighbours {
                if {$neighbour eq "" || $neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs {*}[lrepeat $weight $x]
                lappend ys {*}[lrepeat $weight $y]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# Ties get tie cells of their own
set ties 0
foreach {inst pin reference} $connections {
    lassign $reference kind name
    if {$kind ne "tie"} continue
    lassign [$inst getLocation] x y
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_$name] "eco2_tie_[incr ties]"]
    set net [new_net "eco2_tie_net_$ties"]
    [$tie findITerm [expr {$name eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    [$inst findITerm $pin] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend new_cells $tie
    dict set touched [$net getName] 1
}

# Placement of the new cells alone, with every start cell locked until the views are written
set added [dict create]
foreach inst $new_cells {
    dict set added [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

# Repairs from here on change only the cells and nets that the ECO added or changed
set kept_cells 0
set kept_nets 0
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [string match sg13g2_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept_cells
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "eco: repair may change [expr {[llength [$block getInsts]] - $kept_cells}] cells and\
    [expr {[llength [$block getNets]] - $kept_nets}] nets"

# Slew and capacitance of the new cells with room for sign-off's slow corner set, whose capacitance is 12% above the
# extraction that the routed repair reads
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
detailed_placement
check_placement -verbose
global_connect
write_def $results/eco_place.def

# Routing of the changed nets
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $results/7_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end] -verbose 1

# Repair on extracted wires, as the flow's routing stage runs it and with its margins, but held to the cells and nets
# that the ECO added or changed
if {$::env(ROUTED_REPAIR_HOOK) ne ""} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    source flow/scan_enable_budget.tcl
    source $::env(ROUTED_REPAIR_HOOK)
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_antennas -report_file $results/7_route_antenna.rpt
puts "eco: $rerouted nets routed again, [llength [$block getInsts]] cells against $start_cells at the start"

# Clock nets whose wire length changed, which the frozen table's tree check does not see
set redrawn 0
dict for {name length} [clock_wires] {
    if {![dict exists $start_clock_wires $name] || [dict get $start_clock_wires $name] != $length} {
        puts "eco: clock net $name redrawn, [expr {$length / 1000.0}] um"
        incr redrawn
    }
}
puts "eco: $redrawn of [dict size $start_clock_wires] clock nets redrawn"

# Sign-off's corner sets, as the flow reads them after routing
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
sta::redirect_file_begin $results/7_route_slack.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end
sta::redirect_file_begin $results/7_route_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
sta::redirect_file_end

# Start cells back to their own status, which they kept through every legalization above
foreach {name status} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
set start_names [dict create {*}$held]
set count 0
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        incr count
    }
}
puts "eco: [llength $removed] start cells removed, $count cells added apart from fill"
set file [open $results/eco_changes.txt w]
foreach name $removed {
    puts $file "removed $name"
}
close $file

# Views and the database
write_db $results/eco.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
