# Scan enable tree, sourced by flow/place.tcl after global placement
# The scan-enable pins are split by place into groups of at most SCAN_ENABLE_FANOUT, each driven by a buffer at its
# centre, and the buffers are grouped the same way, level by level, until one root is left. Every register pin is
# then the same number of buffers from the port, so the insertion delay differs only by wire.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set cells $::env(SCAN_ENABLE_CELLS)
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

# A buffer of the given cell at (x, y) that drives the given points, its input left on the port's net
proc add_buffer {name cell x y points} {
    global block db port_net
    set master [$db findMaster $cell]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $port_net
            set input $iterm
        }
    }
    return [pin_point $input]
}

# Levels from the pins up to one root, each buffer at the centre of its group. Pins in joining come in one level up,
# beside the first level's buffers. A level's cell comes from SCAN_ENABLE_CELLS, the last one for every level above.
# Returns the root's input.
proc build_tree {prefix sinks {joining {}}} {
    global fanout cells
    set level 0
    while {[llength $sinks] > 1 || $level == 0} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set drivers {}
        set index 0
        foreach group [split_points $sinks $fanout] {
            set x [tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]
            set y [tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]
            set size [llength $group]
            lappend drivers [add_buffer "${prefix}_l${level}_$index" $cell [expr {$x / $size}] [expr {$y / $size}] $group]
            incr index
        }
        puts "scan enable tree: level $level, [llength $drivers] $cell for [llength $sinks] loads"
        set sinks $drivers
        if {$level == 0} {
            set sinks [concat $sinks $joining]
        }
        incr level
    }
    return [lindex $sinks 0]
}

# Sinks: every input pin on the port's net, scan flops' SE and clock gates' SCE
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [pin_point $iterm]
    } else {
        lappend registers [pin_point $iterm]
    }
}

# Clock gates join the tree one level above the registers. A gate's clock pin sits high in the clock tree, about 1.1
# ns before the registers' at the slow corner, so at the registers' depth the gates would have about 1 ns less shift
# slack than the registers.
set root [build_tree scan_enable $registers $gates]

# Trunk: a strong buffer beside the west pin drives the root, so that the tester's driver sees one short wire and
# not the 2 mm to the middle of the core.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_x [expr {max([$pin_box xMax], [$core xMin]) + 5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
add_buffer scan_enable_trunk [lindex $cells end] $trunk_x $trunk_y [list $root]
puts "scan enable tree: [llength $registers] register pins, [llength $gates] clock gate pins a level up, trunk at the west pin"
