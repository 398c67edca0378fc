# Holds the hand-off abstract to the pin order and the layer plan: openroad -no_init -exit tests/check_abstract.tcl
# ABSTRACT_LEF and PIN_ORDER_FILE name the views. ABSTRACT_FAULT = layer, edge, supply or obstruction spoils a copy of
# the abstract in SCRATCH_DIR, to see the check fail.

set lef_file $env(ABSTRACT_LEF)
set order_file $env(PIN_ORDER_FILE)
set supply_layer TopMetal1
set chip_layers {TopVia2 TopMetal2}
set position_tolerance 0.005
foreach file [list $lef_file $order_file $env(TECH_LEF)] {
    if {![file readable $file]} {
        puts "FAIL abstract: no file $file"
        exit 1
    }
}

# Faults for the check's own test, on a copy of the abstract
if {[info exists env(ABSTRACT_FAULT)] && $env(ABSTRACT_FAULT) ne ""} {
    set file [open $lef_file]
    set text [read $file]
    close $file
    switch $env(ABSTRACT_FAULT) {
        layer {
            set count [regsub {(USE SIGNAL ;\s+PORT\s+LAYER )Metal4} $text {\1Metal5} text]
            puts "fault: the first Metal4 pin moved to Metal5"
        }
        edge {
            set count [regsub {(USE SIGNAL ;\s+PORT\s+LAYER Metal3 ;\s+RECT\s+)0 (\S+) 0.72 } $text {\1 8 \2 8.72 } text]
            puts "fault: the first west pin moved 8 um into the block"
        }
        supply {
            set count [regsub {(USE POWER ;\s+PORT\s+LAYER )TopMetal1} $text {\1Metal5} text]
            puts "fault: the power pin's first layer set to Metal5"
        }
        obstruction {
            set count [regsub {\n  OBS\n} $text "\n  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n" text]
            puts "fault: a TopMetal2 obstruction added"
        }
        default {
            puts "FAIL abstract: unknown ABSTRACT_FAULT $env(ABSTRACT_FAULT)"
            exit 1
        }
    }
    if {$count != 1} {
        puts "FAIL abstract: fault $env(ABSTRACT_FAULT) found no place in $lef_file"
        exit 1
    }
    file mkdir $env(SCRATCH_DIR)
    set lef_file $env(SCRATCH_DIR)/abstract_$env(ABSTRACT_FAULT).lef
    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file
}

read_lef $env(TECH_LEF)
read_lef $lef_file
set master [[ord::get_db] findMaster $env(DESIGN)]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL abstract: no macro $env(DESIGN) in $lef_file"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Pin order, one row per pin shape
set order [dict create]
set file [open $order_file]
set header [gets $file]
if {$header ne "edge,position_um,port,layer,direction"} {
    puts "FAIL abstract: unexpected header in $order_file: $header"
    exit 1
}
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5 || [lindex $fields 0] ni {north south east west}
        || ![string is double -strict [lindex $fields 1]]} {
        puts "FAIL abstract: unparsed line in $order_file: $line"
        exit 1
    }
    lassign $fields edge place name layer direction
    dict lappend order $name [list $edge $place $layer $direction]
}
close $file

# Signal pins against the pin order, supply pins against the grid's top layer
set problems {}
set supplies {}
set signal_count 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        lappend problems "$name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [$mterm getSigType]"
        set off_layer [dict create]
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                dict incr off_layer $layer
            }
        }
        dict for {layer count} $off_layer {
            lappend problems "supply $name has $count shapes on $layer"
        }
        continue
    }
    incr signal_count
    if {![dict exists $order $name]} {
        lappend problems "$name is not in the pin order"
        continue
    }
    set rows [dict get $order $name]
    dict unset order $name
    if {[llength $rows] != [llength $boxes]} {
        lappend problems "$name has [llength $boxes] shapes, the pin order [llength $rows]"
        continue
    }
    foreach box $boxes row $rows {
        lassign $row edge place layer direction
        set box_layer [[$box getTechLayer] getName]
        if {[$box yMax] == $height} {
            set box_edge north
            set box_place [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box yMin] == 0} {
            set box_edge south
            set box_place [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box xMin] == 0} {
            set box_edge west
            set box_place [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box xMax] == $width} {
            set box_edge east
            set box_place [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
            set box_edge inside
            set box_place 0
        }
        if {$box_edge ne $edge || abs($box_place - $place) > $position_tolerance} {
            lappend problems [format "%s at %s %.3f, the pin order %s %.3f" $name $box_edge $box_place $edge $place]
        }
        if {$box_layer ne $layer} {
            lappend problems "$name on $box_layer, the pin order $layer"
        }
        if {[string tolower [$mterm getIoType]] ne $direction} {
            lappend problems "$name is [string tolower [$mterm getIoType]], the pin order $direction"
        }
    }
}
dict for {name rows} $order {
    lappend problems "$name of the pin order is not in the abstract"
}
if {[lsearch -glob $supplies "* POWER"] < 0 || [lsearch -glob $supplies "* GROUND"] < 0} {
    lappend problems "supplies are [list $supplies], not one power and one ground pin"
}

# Chip's layers
set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstruction_layers} {
        lappend obstruction_layers $layer
    }
    if {$layer in $chip_layers} {
        lappend problems [format "obstruction on %s at %.2f %.2f" $layer \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

puts "abstract $lef_file, pin order $order_file"
puts [format "macro %s: %.2f x %.2f um, %d signal pins, supplies %s" $env(DESIGN) \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $signal_count [join $supplies {, }]]
puts "obstructions on [join $obstruction_layers { }]"
if {[llength $problems]} {
    puts "FAIL abstract: [join [lrange $problems 0 2] {; }] ([llength $problems] in all)"
    exit 1
}
puts "PASS abstract: $signal_count signal pins on the edge, place and layer of the pin order, supplies on\
    $supply_layer alone, nothing on [join $chip_layers { or }]"
exit 0
