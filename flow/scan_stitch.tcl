# Scan chains by place, sourced by flow/place.tcl after global placement. Chains 0 to 14 hold the clk flops in bands
# from north to south, chain 15 the ring_clk flops; each runs east along the north half of its band and back west.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ring_chain [expr {$chains - 1}]

# The port at the root of a clock or data pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [driver_of $net]
        if {$inst eq ""} {
            return ""
        }
        set next [lindex [signal_inputs $inst] 0]
        if {[$inst findITerm CLK] ne "NULL"} {
            set next [$inst findITerm CLK]
        } elseif {[llength [signal_inputs $inst]] != 1} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# A synchronizer's first stage takes its data from an asynchronous input pin, a tie cell or a flop of another clock.
# A chain never ends there, since its scan output would then be a second reader of that stage.
proc is_first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::env(SCAN_ASYNC_INPUTS)} {
                return 1
            }
        }
        set inst [driver_of $net]
        if {$inst eq ""} {
            return 0
        }
        set kind [[$inst getMaster] getName]
        if {[string match *tie* $kind]} {
            return 1
        }
        if {[is_scan_flop $inst]} {
            return [expr {[source_port [$inst findITerm CLK]] ne [source_port [$flop findITerm CLK]]}]
        }
        if {![string match sg13g2_buf_* $kind]} {
            return 0
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return 0
}

# Flops by clock
set clock_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch [source_port [$inst findITerm CLK]] {
        clk { lappend clock_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default { error "[$inst getName] has a clock from neither clk nor ring_clk" }
    }
}

# One band: the north half eastward, then the south half westward
proc band_order {entries} {
    set by_y [lsort -integer -decreasing -index 2 $entries]
    set half [expr {[llength $by_y] / 2}]
    set north [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $north $south] {lindex $entry 0}
}

set order {}
set by_y [lsort -integer -decreasing -index 2 $clock_flops]
set count [llength $by_y]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    set first [expr {$count * $chain / $ring_chain}]
    set last [expr {$count * ($chain + 1) / $ring_chain - 1}]
    lappend order [band_order [lrange $by_y $first $last]]
}
lappend order [band_order $ring_flops]

# Links, with a last flop that is no synchronizer's first stage
set linked 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [is_first_stage [lindex $flops $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan chain $chain holds only first stages of synchronizers"
    }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$q getNet]
        incr linked
    }

    # The RTL ties scan_out low, through a buffer or straight from a tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq $out_net} {
                    $iterm disconnect
                }
            }
        }
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        [$driver findITerm X] connect $out_net
        $driver setLocation {*}[[lindex $flops end] getLocation]
        $driver setPlacementStatus PLACED
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$driver getName], neither a buffer nor a tie cell"
    }
    [$driver findITerm A] connect $previous
    puts "scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Tie cells left without a reader
foreach inst [$block getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "scan: $linked flops in $chains chains"
