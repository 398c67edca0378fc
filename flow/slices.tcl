# Landing flops and lane bit slices, sourced by flow/place.tcl ahead of global placement. Both are placed FIRM, so that
# the placer puts the logic around them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc on_site {x} {
    expr {$x - $x % $::site_width}
}

proc place_firm {flop x y} {
    $flop setOrient [dict get $::row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
}

# Rows by their lower edge
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orient]]

# SRAMs, and the lane's rows between their two rows, clear of the halos
set core [$block getCoreArea]
set srams {}
set lane_floor [$core yMin]
set lane_ceiling [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[$box yMin] > [$core yCenter]} {
        set lane_ceiling [expr {min($lane_ceiling, [$box yMin] - $halo)}]
    } else {
        set lane_floor [expr {max($lane_floor, [$box yMax] + $halo)}]
    }
}
set lane_rows {}
foreach y $row_ys {
    if {$y >= $lane_floor && $y + $row_height <= $lane_ceiling} {
        lappend lane_rows $y
    }
}

# Landing flops
# Each SRAM output goes straight into a flop, placed at its pin in one of the two rows beside the halo. Neighbours take
# turns between the rows, since a flop is wider than the pin pitch.
set landing_rows 2
set landing [dict create]
foreach sram $srams {
    set box [$sram getBBox]
    set below {}
    set above {}
    foreach y $row_ys {
        if {$y + $row_height <= [$box yMin] - $halo} {
            set below [linsert $below 0 $y]
        } elseif {$y >= [$box yMax] + $halo} {
            lappend above $y
        }
    }
    if {[$box yMin] > [$core yCenter]} {
        set rows [lrange $below 0 [expr {$landing_rows - 1}]]
    } else {
        set rows [lrange $above 0 [expr {$landing_rows - 1}]]
    }
    set pins {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                lappend pins [list [lindex [$iterm getAvgXY] 1] [$load getInst]]
            }
        }
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry x flop
        place_firm $flop [on_site [expr {$x - [[$flop getMaster] getWidth] / 2}]] [lindex $rows [expr {$rank % $landing_rows}]]
        dict set landing [$flop getName] 1
        incr rank
    }
}
puts "landing flops: [dict size $landing] at the pins of [llength $srams] SRAMs"

# Lane registers
# The lane runs east from the control SRAMs of the south row, whose east end is the contact history's, to the core's
# east edge.
set lane_west ""
foreach sram $srams {
    if {[string match *u_history_contact* [plain_name $sram]]} {
        set lane_west [[$sram getBBox] xMax]
    }
}
if {$lane_west eq ""} {
    error "no contact history SRAM marks the lane's west end"
}
set lane_east [$core xMax]
set registers {}
foreach inst [$block getInsts] {
    if {[string first "lane\[0\].u_arc_lane." [plain_name $inst]] == 0 && [is_flop $inst]} {
        lappend registers $inst
    }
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

# Slices
# A slice holds the pipeline registers of one depth, by word and then bit from north to south. A word's stage number
# is left out of its order, so that a bit keeps its row from stage to stage.
set slices [dict create]
foreach flop $registers {
    if {[dict exists $landing [$flop getName]]} continue
    set name [string range [plain_name $flop] [string length "lane\[0\].u_arc_lane."] end]
    regsub {\$.*$} $name {} name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![regexp -- $::env(SLICE_REGISTERS) [lindex [split $name .] end]]} continue
    regsub -all {(lane|stage)[0-9]+_} $name {} word
    dict lappend slices [dict get $depth [$flop getName]] [list $word $bit $flop]
}
set stages [expr {[tcl::mathfunc::max {*}[dict keys $slices]] + 1}]
if {$stages != $::env(LANE_STAGES)} {
    error "the lane's registers stand $stages deep, and the floorplan is drawn for $::env(LANE_STAGES) stages"
}

# Columns: stage s (depth s - 1) is centred at (s - 0.5) / LANE_STAGES of the lane's length, in as many columns of
# flop sites as its bits need, clear of the landing rows.
set slice_rows [lreverse [lrange $lane_rows $landing_rows end-$landing_rows]]
set lane_length [expr {$lane_east - $lane_west}]
set columns {}
foreach level [lsort -integer [dict keys $slices]] {
    set bits [lsort -index 0 [lsort -integer -index 1 [dict get $slices $level]]]
    set count [expr {([llength $bits] + [llength $slice_rows] - 1) / [llength $slice_rows]}]
    set centre [expr {$lane_west + $lane_length * ($level + 0.5) / $stages}]
    for {set column 0} {$column < $count} {incr column} {
        set part [lrange $bits [expr {$column * [llength $slice_rows]}] [expr {($column + 1) * [llength $slice_rows] - 1}]]
        set width [tcl::mathfunc::max {*}[lmap entry $part {[[lindex $entry 2] getMaster] getWidth}]]
        lappend columns [list [expr {$centre + (2 * $column - $count) * $width / 2}] $width $part]
    }
}

# Columns keep their order and two sites between them, pushed east where a wide stage crowds them and then back west
# from the lane's east end.
set gap [expr {2 * $site_width}]
set placed {}
set east $lane_west
foreach entry $columns {
    lassign $entry x width part
    set x [expr {max(round($x), $east)}]
    lappend placed [list $x $width $part]
    set east [expr {$x + $width + $gap}]
}
set west $lane_east
for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $placed $index] x width part
    set x [on_site [expr {min($x, $west - $width)}]]
    if {$x < $lane_west} {
        error "the lane's [llength $columns] slice columns do not fit in its [expr {$lane_length / $dbu}] um"
    }
    lset placed $index [list $x $width $part]
    set west [expr {$x - $gap}]
}

# The slice check reads the assigned sites back from this file on the routed design.
set sites [open $::env(RESULTS)/5_place_slices.txt w]
puts $sites "# instance x y of each slice bit's site, in database units of $dbu per um"
foreach entry $placed {
    lassign $entry x width part
    foreach bit $part y [lrange $slice_rows 0 [expr {[llength $part] - 1}]] {
        place_firm [lindex $bit 2] $x $y
        puts $sites "[[lindex $bit 2] getName] $x $y"
    }
}
close $sites
puts "slices: [llength [concat {*}[lmap entry $placed {lindex $entry 2}]]] registers of $stages stages in\
    [llength $placed] columns, [llength $slice_rows] rows each"
