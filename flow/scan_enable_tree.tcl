# Scan enable tree, sourced by flow/place.tcl after global placement
# The scan-enable pins are split by place into groups of at most SCAN_ENABLE_FANOUT, each driven by a buffer at its
# centre, and the buffers are grouped the same way, level by level, until one root is left for the port. Every pin
# is then the same number of buffers from the port, so the insertion delay differs only by wire.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set port_net [[$block findBTerm scan_en] getNet]

# Centre of an instance pin's cell, as a sort key
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Splits points into ceil(n / fanout) groups by halving along the wider side. The first half takes whole groups, so
# that every group but one is full.
proc split_points {points fanout} {
    set count [llength $points]
    if {$count <= $fanout} {
        return [list $points]
    }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set cut [expr {$first_groups * $fanout}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
        [split_points [lrange $sorted $cut end] $fanout]
}

# Sinks: every input pin on the port's net, scan flops' SE and clock gates' SCE
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [pin_point $iterm]
    }
}

# Levels from the pins up. A level's cell comes from SCAN_ENABLE_CELLS, the last one for every level above.
set level 0
set buffers 0
set cells $::env(SCAN_ENABLE_CELLS)
while {[llength $sinks] > 1} {
    set master [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set drivers {}
    set index 0
    foreach group [split_points $sinks $fanout] {
        set name "scan_enable_l${level}_$index"
        set net [odb::dbNet_create $block "${name}_net"]
        set x 0
        set y 0
        foreach point $group {
            lassign $point px py iterm
            $iterm disconnect
            $iterm connect $net
            incr x $px
            incr y $py
        }
        set size [llength $group]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x / $size - [$master getWidth] / 2}] [expr {$y / $size - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $port_net
                lappend drivers [pin_point $iterm]
            }
        }
        incr index
        incr buffers
    }
    puts "scan enable tree: level $level, [llength $drivers] [$master getName] for [llength $sinks] loads"
    set sinks $drivers
    incr level
}
puts "scan enable tree: $buffers buffers in $level levels"
