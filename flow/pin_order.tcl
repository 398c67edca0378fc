# Pin order of the block for chip integration: each port's edge, layer and place along its edge
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/final.def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set place $x
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set place $x
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set place $y
            } else {
                set edge east
                set place $y
            }
            lappend rows [list $edge $place [$bterm getName] [[$box getTechLayer] getName] [$bterm getIoType]]
        }
    }
}

set output [open $::env(PIN_ORDER_FILE) w]
puts $output "edge,position_um,port,layer,direction"
foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
    lassign $row edge place name layer direction
    puts $output [format "%s,%.3f,%s,%s,%s" $edge $place $name $layer [string tolower $direction]]
}
close $output
puts "pin order: [llength $rows] pins"
