# Static IR drop of the clock-tree database, fed at the chip's feed points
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
estimate_parasitics -placement

# Power at the default activity, the same estimate for every grid
set_power_activity -global -activity 0.1 -duty 0.5
report_power

# Feed points
# Each point of signoff/power_sources.toml becomes a source of the strap's width, where a chip strap crosses.
proc write_sources {net volts file} {
    set input [open $::env(POWER_SOURCES)]
    set output [open $file w]
    set section ""
    set count 0
    foreach line [split [read $input] \n] {
        if {[regexp {^(\w+) = \[} $line -> name]} {
            set section $name
        } elseif {$section eq $net && [regexp {^\s*\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
            puts $output "$x, $y, $::env(GRID_TOP_WIDTH), $volts"
            incr count
        }
    }
    close $input
    close $output
    if {$count == 0} {
        error "no feed points of $net in $::env(POWER_SOURCES)"
    }
    puts "ir_drop: $net $count feed points"
}

# Current that the Metal5 core straps take from TopMetal1, the sum over their vias to it. Strap boxes are Metal5
# wires longer than the TopMetal1 pitch, which the via pads of the rails are not, and clear of every SRAM and its halo.
proc report_strap_current {net file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {$::env(MACRO_HALO) * $dbu}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDX] < $::env(GRID_TOP_PITCH) * $dbu} {
                continue
            }
            set clear 1
            foreach macro $macros {
                lassign $macro x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set input [open $file]
    gets $input
    set current 0.0
    set vias 0
    while {[gets $input line] >= 0} {
        lassign [split $line ,] layer0 x y layer1 - - amperes
        if {[lsort [list $layer0 $layer1]] ne {Metal5 TopMetal1}} {
            continue
        }
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set current [expr {$current + abs($amperes)}]
                incr vias
                break
            }
        }
    }
    close $input
    puts [format "ir_drop: %s Metal5 core straps %d, via resistors to TopMetal1 %d, current through them %.3e A" \
        $net [llength $straps] $vias $current]
}

# Drop per rail, at the slow corner's supply
set supply 1.08
foreach {net volts} [list VDD $supply VSS 0.0] {
    write_sources $net $volts $results/ir_$net.vsrc
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $results/ir_$net.vsrc -voltage_file $results/ir_$net.csv \
        -enable_em -em_outfile $results/ir_${net}_em.csv
    report_strap_current $net $results/ir_${net}_em.csv
}
