# Clock trees of a layout by level and by subtree, the trunk above the clock gates and each unit's gates below it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CLOCK_TREE_DEF)
set block [ord::get_db_block]

# Units by the gate's instance name, first match wins
set units {
    {lane stage groups}   {^lane\[[0-9]+\]\.u_arc_lane\.}
    {pole-state file}     {^lane\[[0-9]+\]\.u_pole_state_file\.}
    {fault sequencer}     {^u_fault_sequencer\.}
    {history recorder}    {^u_history_recorder\.}
    {playback streamer}   {^u_playback_streamer\.}
    {ring register block} {^u_ring_slave\.u_register_block\.}
    {ring frame port}     {^u_ring_slave\.u_frame_port\.}
    {top}                 {.}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc unit_of {inst} {
    foreach {unit pattern} $::units {
        if {[regexp $pattern [plain_name $inst]]} {
            return $unit
        }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc count {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc mean {values} {
    expr {[llength $values] ? double([tcl::mathop::+ {*}$values]) / [llength $values] : 0.0}
}

# Walk each clock from its port. A cell's level counts the buffers, inverters and gates from the port down to it,
# and its subtree is the nearest gate above it, or the trunk. Antenna diodes on the routed nets are not sinks.
set cells [dict create]
set sinks [dict create]
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on the port $clock"
    }
    set frontier [list [list [$port getNet] 1 trunk port]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net level subtree parent
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {antenna} $master]} continue
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set kind buffer
                } elseif {[regexp {gcp} $master]} {
                    set kind gate
                } else {
                    dict set sinks $iterm [list $clock [expr {$level - 1}] $subtree $parent]
                    continue
                }
                if {[dict exists $cells $inst]} {
                    error "[plain_name $inst] is reached twice from $clock"
                }
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set output $candidate
                    }
                }
                if {$output eq ""} {
                    error "[plain_name $inst] on the $clock tree drives nothing"
                }
                dict set cells $inst [list $clock $level $subtree $parent $kind [pin_name $iterm] [pin_name $output]]
                set below [expr {$kind eq "gate" ? $inst : $subtree}]
                lappend next [list [$output getNet] [expr {$level + 1}] $below $inst]
            }
        }
        set frontier $next
    }
    if {[llength [lsearch -all -index 0 [dict values $sinks] $clock]] == 0} {
        error "$clock reaches no sinks"
    }
}

# Tallies by clock and level, by gate, and for the trunk
foreach tally {leaves level_sinks level_gates level_cells gate_sinks gate_places trunk_places gate_buffers gate_leaves
        gate_loads depths unit_depths sram_sinks other_sinks trunk_leaves by_unit by_group} {
    set $tally [dict create]
}
dict for {iterm info} $sinks {
    lassign $info clock depth subtree parent
    set side [expr {$subtree eq "trunk" ? "trunk" : "gated"}]
    dict incr leaves $parent
    dict incr level_sinks [list $clock $depth $side]
    dict incr gate_sinks $subtree
    if {$parent ne "port" && [lindex [dict get $cells $parent] 4] eq "gate"} {
        dict incr gate_loads [list $clock sinks]
    }
    if {$subtree ne "trunk"} {
        dict lappend unit_depths [unit_of $subtree] $depth
        dict lappend gate_places $subtree {*}[[$iterm getInst] getLocation]
    } else {
        dict lappend trunk_places $clock {*}[[$iterm getInst] getLocation]
    }
    dict lappend depths [list $clock $side] $depth
    switch [[$iterm getMTerm] getName] {
        CLK {}
        A_CLK { dict incr sram_sinks $clock }
        default { dict incr other_sinks $clock }
    }
}
dict for {cell info} $cells {
    lassign $info clock level subtree parent kind
    if {$kind eq "gate"} {
        dict incr level_gates [list $clock $level]
        continue
    }
    if {$parent ne "port" && [lindex [dict get $cells $parent] 4] eq "gate"} {
        dict incr gate_loads [list $clock [[$cell getMaster] getName]]
    }
    set side [expr {$subtree eq "trunk" ? "trunk" : "gated"}]
    set leaf [dict exists $leaves $cell]
    dict incr level_cells [list $clock $level $side]
    if {$side eq "trunk"} {
        dict incr trunk_leaves $clock $leaf
    } else {
        dict incr gate_buffers $subtree
        dict incr gate_leaves $subtree $leaf
    }
}

# Levels
foreach clock {clk ring_clk} {
    set buffers 0
    set deepest 0
    dict for {cell info} $cells {
        if {[lindex $info 0] eq $clock} {
            set deepest [expr {max($deepest, [lindex $info 1])}]
            incr buffers [expr {[lindex $info 4] eq "buffer"}]
        }
    }
    puts [format "%s: %d buffers and inverters, %d levels" $clock $buffers $deepest]
    puts [format "%-11s %6s %6s %6s %6s %6s %6s" level trunk gated total gates sinks gated]
    for {set level 1} {$level <= $deepest} {incr level} {
        set trunk [count $level_cells [list $clock $level trunk]]
        set gated [count $level_cells [list $clock $level gated]]
        puts [format "%-11s %6d %6d %6d %6d %6d %6d" "$clock $level" $trunk $gated [expr {$trunk + $gated}] \
            [count $level_gates [list $clock $level]] [count $level_sinks [list $clock $level trunk]] \
            [count $level_sinks [list $clock $level gated]]]
    }
    puts [format "%s trunk leaf buffers: %d" $clock [count $trunk_leaves $clock]]
    set line "$clock loads of the gates:"
    dict for {key number} $gate_loads {
        if {[lindex $key 0] eq $clock} {
            append line " [lindex $key 1]:$number"
        }
    }
    puts $line
    foreach side {trunk gated} {
        set values [expr {[dict exists $depths [list $clock $side]] ? [dict get $depths [list $clock $side]] : {}}]
        if {[llength $values] > 0} {
            puts [format "%s %s sinks: %d, mean depth %.2f cells" $clock $side [llength $values] [mean $values]]
        } else {
            puts "$clock $side sinks: none"
        }
    }
    puts [format "%s SRAM clock pins: %d, other sink pins: %d" $clock [count $sram_sinks $clock] \
        [count $other_sinks $clock]]
}

# Leaf clusters that a group of sinks would need at a cluster diameter, as an estimate: from the westmost sink left,
# up to 8 sinks of the box of that width that it opens, nearest first
proc clusters {places diameter} {
    set points {}
    foreach {x y} $places {
        lappend points [list $x $y]
    }
    set points [lsort -integer -index 0 $points]
    set taken [lrepeat [llength $points] 0]
    set count 0
    for {set i 0} {$i < [llength $points]} {incr i} {
        if {[lindex $taken $i]} continue
        lassign [lindex $points $i] x0 y0
        set near {}
        for {set j $i} {$j < [llength $points]} {incr j} {
            lassign [lindex $points $j] x y
            if {$x - $x0 > $diameter} break
            if {![lindex $taken $j] && 2 * abs($y - $y0) <= $diameter} {
                lappend near [list [expr {$x - $x0 + abs($y - $y0)}] $j]
            }
        }
        foreach pick [lrange [lsort -integer -index 0 $near] 0 7] {
            lset taken [lindex $pick 1] 1
        }
        incr count
    }
    return $count
}
set diameters [list $::env(CTS_CLUSTER_DIAMETER) [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}]]

# Subtrees below the gates, by unit. The bound is one leaf buffer per started 8 sinks of each gate, and a gate's
# span is the half perimeter of its sinks' bounding box.
dict for {cell info} $cells {
    if {[lindex $info 4] ne "gate"} continue
    set unit [unit_of $cell]
    set sinks_here [count $gate_sinks $cell]
    set buffers_here [count $gate_buffers $cell]
    dict incr by_unit [list $unit gates]
    dict incr by_unit [list $unit level] [lindex $info 1]
    dict incr by_unit [list $unit sinks] $sinks_here
    dict incr by_unit [list $unit buffers] $buffers_here
    dict incr by_unit [list $unit leaves] [count $gate_leaves $cell]
    dict incr by_unit [list $unit bound] [expr {($sinks_here + 7) / 8}]
    set span 0
    if {[dict exists $gate_places $cell]} {
        set xs {}
        set ys {}
        foreach {x y} [dict get $gate_places $cell] {
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
            - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
    }
    dict incr by_unit [list $unit span] $span
    foreach diameter $diameters {
        dict incr by_unit [list $unit clusters $diameter] \
            [clusters [dict get $gate_places $cell] [expr {$diameter * [$block getDbUnitsPerMicron]}]]
    }
    if {$sinks_here <= 8} {
        dict incr by_unit [list $unit small]
        dict incr by_unit [list $unit {small buffers}] $buffers_here
    }
    regsub -all {\[[0-9]+\]} [plain_name $cell] {[*]} group
    regsub {\.u_cell$} $group {} group
    dict lappend by_group $group [list $sinks_here $buffers_here $span]
}
puts [format "%-20s %6s %6s %6s %6s %6s %7s %6s %6s %6s %7s" unit gates level span sinks depth buffers leaves bound \
    "<=8" buffers]
foreach {unit pattern} $units {
    set gates [count $by_unit [list $unit gates]]
    if {$gates == 0} continue
    set line [format "%-20s %6d %6.2f %6d" $unit $gates [expr {double([count $by_unit [list $unit level]]) / $gates}] \
        [expr {[count $by_unit [list $unit span]] / $gates}]]
    foreach field {sinks buffers leaves bound small {small buffers}} {
        append line [format " %6d" [count $by_unit [list $unit $field]]]
        if {$field eq "sinks"} {
            append line [format " %6.2f" [mean [dict get $unit_depths $unit]]]
        }
    }
    puts $line
}

# Leaves as built against the bound and the estimates at the flow's cluster diameter and at twice it, and at the
# flow's diameter if a leaf could take sinks of every gate of the unit
set unit_places [dict create]
dict for {cell places} $gate_places {
    dict lappend unit_places [unit_of $cell] {*}$places
}
set line [format "%-21s %6s %6s" "leaf clusters" leaves bound]
foreach diameter $diameters {
    append line [format " %6s" "$diameter um"]
}
puts "$line shared"
foreach clock {clk ring_clk} {
    set places [dict get $trunk_places $clock]
    set line [format "%-21s %6d %6d" "$clock free-running" [count $trunk_leaves $clock] \
        [expr {([llength $places] / 2 + 7) / 8}]]
    foreach diameter $diameters {
        append line [format " %6d" [clusters $places [expr {$diameter * [$block getDbUnitsPerMicron]}]]]
    }
    puts $line
}
foreach {unit pattern} $units {
    if {[count $by_unit [list $unit gates]] == 0} continue
    set line [format "%-21s %6d %6d" $unit [count $by_unit [list $unit leaves]] [count $by_unit [list $unit bound]]]
    foreach diameter $diameters {
        append line [format " %6d" [count $by_unit [list $unit clusters $diameter]]]
    }
    set diameter [lindex $diameters 0]
    puts [format "%s %6d" $line [clusters [dict get $unit_places $unit] [expr {$diameter * [$block getDbUnitsPerMicron]}]]]
}

# Gate groups: sinks per gate, buffers below them and the mean span
puts [format "%-68s %5s %9s %7s %6s" "gate group" gates sinks buffers span]
foreach group [lsort [dict keys $by_group]] {
    set sinks_each {}
    set buffers_total 0
    set span_total 0
    foreach gate [dict get $by_group $group] {
        lassign $gate sinks_here buffers_here span
        lappend sinks_each $sinks_here
        incr buffers_total $buffers_here
        incr span_total $span
    }
    set sinks_each [lsort -integer $sinks_each]
    set gates [llength $sinks_each]
    puts [format "%-68s %5d %4d-%-4d %7d %6d" $group $gates [lindex $sinks_each 0] [lindex $sinks_each end] \
        $buffers_total [expr {$span_total / $gates}]]
}

# Arrivals, where a routed layout's parasitics are given. A pin's arrival is its rising edge's, midway between early
# and late, derates included.
proc arrival {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e3} {
            error "no clock arrival at $name"
        }
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {key} {
    mean [dict get $::arrivals $key]
}

set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
if {$spef ne ""} {
    set corner $::env(CLOCK_TREE_CORNER)
    switch $corner {
        slow { set libraries [list $::env(CELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)] }
        fast { set libraries [list $::env(CELL_FAST_LIB) $::env(SRAM_FAST_LIB)] }
        typical {
            set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $::env(PLATFORM_DIR)/lib/$::env(SRAM)_typ_1p20V_25C.lib]
        }
        default { error "no corner $corner" }
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    if {[llength [all_clocks]] == 0} {
        error "no clocks in $::env(SDC_FUNC)"
    }
    find_timing_paths -path_delay max

    set arrivals [dict create]
    dict for {iterm info} $sinks {
        lassign $info clock depth subtree parent
        set arrival [arrival [pin_name $iterm]]
        set kind [expr {[[$iterm getMTerm] getName] eq "A_CLK" ? "SRAMs" : "registers"}]
        dict lappend arrivals [list $clock $kind] $arrival
        if {$subtree eq "trunk"} {
            dict lappend arrivals [list $clock free-running] $arrival
        } else {
            dict lappend arrivals [list [unit_of $subtree] sinks] $arrival
        }
    }
    dict for {cell info} $cells {
        lassign $info clock level subtree parent kind input output
        dict lappend arrivals [list $clock level $level] [arrival $input]
        if {$kind eq "gate"} {
            dict lappend arrivals [list [unit_of $cell] in] [arrival $input]
            dict lappend arrivals [list [unit_of $cell] out] [arrival $output]
        }
    }

    foreach clock {clk ring_clk} {
        set line [format "%s %s mean arrival: registers %.3f ns" $corner $clock [mean_arrival [list $clock registers]]]
        if {[dict exists $arrivals [list $clock SRAMs]]} {
            append line [format ", SRAMs %.3f ns" [mean_arrival [list $clock SRAMs]]]
        }
        puts $line
        set line "$corner $clock mean arrival at the cells of each level:"
        for {set level 1} {[dict exists $arrivals [list $clock level $level]]} {incr level} {
            append line [format " %.3f" [mean_arrival [list $clock level $level]]]
        }
        puts $line
    }
    puts [format "%-21s %8s %8s %8s" "$corner arrival (ns)" "gate in" "out" sinks]
    foreach clock {clk ring_clk} {
        puts [format "%-21s %8s %8s %8.3f" "$clock free-running" - - [mean_arrival [list $clock free-running]]]
    }
    foreach {unit pattern} $units {
        if {[dict exists $arrivals [list $unit in]]} {
            puts [format "%-21s %8.3f %8.3f %8.3f" $unit [mean_arrival [list $unit in]] \
                [mean_arrival [list $unit out]] [mean_arrival [list $unit sinks]]]
        }
    }
}
