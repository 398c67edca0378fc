# Holds the placed design to the floorplan targets: openroad -no_init -exit tests/check_floorplan.tcl
# Settings come from flow/settings.mk, overridden by the environment as make does; CHECK_DEF names another DEF.

# Settings
set settings {}
set file [open flow/settings.mk]
foreach line [split [read $file] \n] {
    if {[regexp {^([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    if {[info exists ::env($name)]} {
        set value $::env($name)
    } elseif {[dict exists $::settings $name]} {
        set value [dict get $::settings $name]
    } else {
        error "no setting $name"
    }
    while {[regexp {\$\(([A-Z_]+)\)} $value -> inner]} {
        set value [string map [list "\$($inner)" [setting $inner]] $value]
    }
    return $value
}

set def_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "build/[setting DESIGN]/5_place.def"}]
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
read_lef [setting SRAM_LEF]
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0
set passed 0
proc result {name problems detail} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] problems, such as [lrange $problems 0 4]"
        incr ::failed
    } else {
        puts "PASS $name: $detail"
        incr ::passed
    }
}
proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# Utilization: cells and SRAMs over the core. The floor holds only while the outline follows the synthesized area.
# Fill cells, which the routed design has in every free site, are left out.
set used 0.0
set fill 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        set fill [expr {$fill + double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq [setting SRAM]} {
        lappend srams $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [setting CORE_UTILIZATION]
set ceiling [setting PLACE_UTILIZATION_MAX]
set problems {}
if {$utilization > $ceiling} {
    lappend problems [format "%.1f%% over the ceiling of %s%%" $utilization $ceiling]
}
if {[setting CORE_SIZE] eq "" && $utilization < $target - 1.0} {
    lappend problems [format "%.1f%% under the target of %s%%" $utilization $target]
}
set frozen [expr {[setting CORE_SIZE] eq "" ? "outline from the synthesized area" : "outline frozen at [setting CORE_SIZE]"}]
set fill_share [expr {100.0 * $fill / ([$core dx] * double([$core dy]))}]
result utilization $problems [format "%.1f%% (%s, ceiling %s%%, fill %.1f%% left out)" $utilization $frozen $ceiling \
    $fill_share]

# Outline aspect
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($aspect / [setting CORE_ASPECT] - 1.0) > 0.01} {
    lappend problems [format "core %s x %s um is %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
}
result outline $problems [format "core %s x %s um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

# SRAMs: seven, inside the core, the parameter pair and the arc history north in R0 (pins south), the rest south in MX
# (pins north)
set problems {}
if {[llength $srams] != 2 * [setting LANES] + 5} {
    lappend problems "[llength $srams] SRAMs"
}
foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[string match *u_param_* $name] || [string match *u_history_arc* $name]} {
        set row north
        set orient R0
        set on_edge [expr {[$box yMax] == [$core yMax]}]
    } else {
        set row south
        set orient MX
        set on_edge [expr {[$box yMin] == [$core yMin]}]
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "$name is [$inst getOrient], not $orient"
    }
    if {!$on_edge} {
        lappend problems "$name is off the $row edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        lappend problems "$name is outside the core"
    }
}
result sram_rows $problems "[llength $srams] SRAMs, parameter pair and arc history north in R0, the rest south in MX"

# SRAM places along the lane: the event list and the contact history under the control region at the west end, the
# arc history at the east end, and the parameter and playback pairs centred over their stages. The lane runs from the
# control region to the core's east edge, with stage s at (s - 0.5) / LANE_STAGES of its length.
proc sram_box {part} {
    foreach inst $::srams {
        if {[string first $part [string map {\\ {}} [$inst getName]]] >= 0} {
            return [$inst getBBox]
        }
    }
    error "no SRAM $part"
}
proc stage_over {west east} {
    set centre [expr {($west + $east) / 2.0}]
    expr {($centre - $::lane_west) / ($::lane_east - $::lane_west) * [setting LANE_STAGES] + 0.5}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lane_west [[sram_box u_history_contact.] xMax]
set lane_east [$core xMax]
set problems {}
if {[[sram_box u_event_list.] xMin] != [$core xMin]} {
    lappend problems "the event list is off the west edge"
}
if {[[sram_box u_history_contact.] xMin] > [[sram_box u_event_list.] xMax] + round([setting MACRO_SPACING] * $dbu) + $site_width} {
    lappend problems "the contact history is not beside the event list"
}
if {[[sram_box u_history_arc.] xMax] < [$core xMax] - $site_width} {
    lappend problems "the arc history is off the east edge"
}
set param_stage [stage_over [[sram_box u_param_a.] xMin] [[sram_box u_param_b.] xMax]]
if {abs($param_stage - [setting PARAM_STAGE]) > 1.0} {
    lappend problems [format "the parameter pair is over stage %.1f, not %s" $param_stage [setting PARAM_STAGE]]
}
set playback_stage [stage_over [[sram_box u_playback_0.] xMin] [[sram_box u_playback_1.] xMax]]
if {abs($playback_stage - [setting PLAYBACK_STAGE]) > 1.0} {
    lappend problems [format "the playback pair is over stage %.1f, not %s" $playback_stage [setting PLAYBACK_STAGE]]
}
result sram_places $problems [format "control SRAMs at the west end, arc history at the east end, parameter pair over\
    stage %.1f and playback pair over stage %.1f" $param_stage $playback_stage]

# Keep-outs: no cell within the halo of an SRAM
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set problems {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend problems "[$inst getName] in the keep-out of [$sram getName]"
        }
    }
}
result keep_outs $problems "$cells cells clear of the SRAMs by [setting MACRO_HALO] um"

# Pins: each interface on its edge, the solver pins and step strobe in the gap at the lane's west end, clock and reset
# between the parameter SRAMs, and the amplifier pins in the gap beside the control SRAMs
set solver_gap [list $lane_west [expr {$lane_west + round([setting NORTH_PIN_GAP] * $dbu)}]]
set clock_gap [list [[sram_box u_param_a.] xMax] [[sram_box u_param_b.] xMin]]
set amplifier_gap [list $lane_west [expr {$lane_west + round([setting SOUTH_PIN_GAP] * $dbu)}]]
proc edge_of {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set problems {}
set pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set bpins [$term getBPins]
    if {![llength $bpins]} {
        lappend problems "$name has no pin"
        continue
    }
    incr pins
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [edge_of $box]
    set gap {}
    switch -glob $name {
        clk - rst_n { set wanted north; set gap clock }
        sol_* { set wanted north; set gap solver }
        amp_* { set wanted south; set gap amplifier }
        ring_* - scan_* { set wanted west }
        default { set wanted none }
    }
    if {$edge ne $wanted} {
        lappend problems "$name on the $edge edge, not $wanted"
    } elseif {$gap ne "" && ($x < [lindex [set ${gap}_gap] 0] || $x > [lindex [set ${gap}_gap] 1])} {
        lappend problems "$name at x [um $x] outside the $gap gap"
    }
}
result pin_sides $problems "$pins signal pins on their edges and in their gaps"

# Layers: signals on Metal1 to Metal5 and nothing on TopMetal2; the supply pins on TopMetal1
set top_signal [[$tech findLayer [lindex [split [setting SIGNAL_LAYERS] -] 1]] getRoutingLevel]
set problems {}
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$term getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "TopMetal1"} {
                    lappend problems "supply pin [$term getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_signal} {
                lappend problems "pin [$term getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                    lappend problems "[$net getName] has a wire on TopMetal2"
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set layers {}
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            lappend layers [$path cget -layer]
            while {[$paths getNextShape $shape]} {
                lappend layers [$shape cget -layer]
            }
        }
        foreach layer [lsort -unique $layers] {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                lappend problems "[$net getName] is routed on [$layer getName]"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set top_pins 0
    if {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            foreach bpin [$term getBPins] {
                foreach box [$bpin getBoxes] {
                    incr top_pins [expr {[[$box getTechLayer] getName] eq "TopMetal1"}]
                }
            }
        }
    }
    if {!$top_pins} {
        lappend problems "$supply has no pin on TopMetal1"
    }
}
result layers $problems "signals up to [lindex [split [setting SIGNAL_LAYERS] -] 1], supply pins on TopMetal1, nothing on TopMetal2"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
