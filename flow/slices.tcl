# Lane bit slices, sourced by flow/place.tcl ahead of global placement. Each lane pipeline register gets a column of
# flop sites by its register depth in the lane, west to east, and each of its bits a row, north to south in bit order.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set register_name $::env(SLICE_REGISTERS)

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]}
}

proc in_lane {inst lane} {
    expr {[string first "lane\[$lane\].u_arc_lane." [string map {\\ {}} [$inst getName]]] == 0}
}

# Flops whose data pin a flop's output reaches through logic; clock gates and macros end the search
proc next_flops {flop} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
                continue
            }
            if {[dict exists $seen [$inst getName]] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
            dict set seen [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

# Word and bit of a register from its leaf name, such as lane12_sum[17]
proc word_and_bit {inst} {
    set leaf [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $leaf {} leaf
    set leaf [lindex [split $leaf .] end]
    if {[regexp {^(.*)\[(\d+)\]$} $leaf -> word bit]} {
        return [list $word $bit]
    }
    return [list $leaf 0]
}

# Rows between the SRAM rows and their halos, north first
set core [$block getCoreArea]
set lane_floor [$core yMin]
set lane_ceiling [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yCenter]} {
        set lane_ceiling [expr {min($lane_ceiling, [$box yMin] - round($::env(MACRO_HALO) * $dbu))}]
    } else {
        set lane_floor [expr {max($lane_floor, [$box yMax] + round($::env(MACRO_HALO) * $dbu))}]
    }
}
set slice_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lane_floor && [$box yMax] <= $lane_ceiling && ![info exists row_orient([$box yMin])]} {
        set row_orient([$box yMin]) [$row getOrient]
        lappend slice_rows [$box yMin]
    }
}
set slice_rows [lsort -integer -decreasing $slice_rows]

for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    # The lane spans its pin gap and its two parameter SRAMs
    set lane_west Inf
    set lane_east -Inf
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM) && [in_lane $inst $lane]} {
            set lane_west [expr {min($lane_west, [[$inst getBBox] xMin] - $::env(NORTH_PIN_GAP) * $dbu)}]
            set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
        }
    }
    if {$lane_west == Inf} {
        error "lane $lane has no parameter SRAMs"
    }

    # Lane registers and the links between them
    set registers {}
    foreach inst [$block getInsts] {
        if {[in_lane $inst $lane] && [is_flop $inst]} {
            lappend registers $inst
        }
    }
    set predecessors [dict create]
    foreach flop $registers {
        dict set predecessors [$flop getName] {}
    }
    foreach flop $registers {
        foreach next [next_flops $flop] {
            if {$next ne $flop && [dict exists $predecessors [$next getName]]} {
                dict lappend predecessors [$next getName] [$flop getName]
            }
        }
    }

    # Register depth: the longest chain of lane registers behind each, counted from the lane's first registers.
    # Registers on a loop take one more than the deepest register before them that is off the loop.
    set depth [dict create]
    set waiting $registers
    while {[llength $waiting]} {
        set left {}
        foreach flop $waiting {
            set deepest 0
            set ready 1
            foreach before [dict get $predecessors [$flop getName]] {
                if {![dict exists $depth $before]} {
                    set ready 0
                    break
                }
                set deepest [expr {max($deepest, [dict get $depth $before] + 1)}]
            }
            if {$ready} {
                dict set depth [$flop getName] $deepest
            } else {
                lappend left $flop
            }
        }
        if {[llength $left] == [llength $waiting]} {
            foreach flop $left {
                set deepest 0
                foreach before [dict get $predecessors [$flop getName]] {
                    if {[dict exists $depth $before]} {
                        set deepest [expr {max($deepest, [dict get $depth $before] + 1)}]
                    }
                }
                dict set depth [$flop getName] $deepest
            }
            set left {}
        }
        set waiting $left
    }

    # Slices: the pipeline registers of one depth, by word and bit
    set slices [dict create]
    foreach flop $registers {
        lassign [word_and_bit $flop] word bit
        if {![regexp -- $register_name $word]} continue
        dict lappend slices [dict get $depth [$flop getName]] [list $word $bit $flop]
    }
    set columns {}
    foreach level [lsort -integer [dict keys $slices]] {
        set bits [lsort -index 0 [lsort -integer -index 1 [dict get $slices $level]]]
        for {set first 0} {$first < [llength $bits]} {incr first [llength $slice_rows]} {
            lappend columns [lrange $bits $first [expr {$first + [llength $slice_rows] - 1}]]
        }
    }
    if {![llength $columns]} {
        puts "lane $lane: no slice registers"
        continue
    }

    # Columns spread evenly over the lane, bits from the northmost row down; placed FIRM for the placer to work around
    set step [expr {($lane_east - $lane_west) / [llength $columns]}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set column 0
    foreach bits $columns {
        set width [[[lindex $bits 0 2] getMaster] getWidth]
        set x [expr {round($lane_west + $column * $step + ($step - $width) / 2)}]
        set x [expr {$x - $x % $site_width}]
        foreach entry $bits y [lrange $slice_rows 0 [expr {[llength $bits] - 1}]] {
            set flop [lindex $entry 2]
            $flop setOrient $row_orient($y)
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
        }
        incr column
    }
    puts "lane $lane: [dict size $slices] slices in [llength $columns] columns, [llength [concat {*}$columns]] registers placed"
}
