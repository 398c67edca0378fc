# Scan chains as the layout connects them: openroad -no_init -exit tests/scan_chains.tcl
# CHAIN_DEF and CHAIN_LEFS name the layout, CHAIN_REPORT and CHAIN_ORDER the files written.
set chains 16
set ring_chain 15

foreach lef $env(CHAIN_LEFS) {
    read_lef $lef
}
read_def $env(CHAIN_DEF)
set block [ord::get_db_block]

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Buffers and hold delay cells pass a chain bit unchanged, inverters flip it
proc element_kind {master} {
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters, with the cells and inversions on
# the way
proc chain_sinks {net} {
    set sinks {}
    set pending [list $net 0 0]
    while {[llength $pending]} {
        set pending [lassign $pending net cells inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $cells $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend sinks [list flop $inst $cells $inversions]
                }
                continue
            }
            set kind [element_kind [[$inst getMaster] getName]]
            set next [output_net $inst]
            if {$kind eq "other" || $next eq "NULL"} continue
            lappend pending $next [expr {$cells + 1}] [expr {$inversions + ($kind eq "inverter")}]
        }
    }
    return $sinks
}

# Clock port at the root of a flop's clock pin, through the tree, its inverters and the clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$driver findITerm A]
        }
        if {$clock_pin eq "NULL"} {
            return "[$driver getName]"
        }
        set net [$clock_pin getNet]
    }
    return none
}

# Walk each chain from its scan input
set problems {}
set report [open $env(CHAIN_REPORT) w]
set order [open $env(CHAIN_ORDER) w]
set visited [dict create]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set expected_clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set cells 0
    set inversions 0
    set clocks {}
    set end ""
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set names [lmap sink $sinks {expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lindex $sink 1]}}]
            lappend problems "chain $chain: after $length flops net [$net getName] reaches [llength $sinks] scan inputs or outputs ([lrange $names 0 3])"
            break
        }
        lassign [lindex $sinks 0] kind object passed flipped
        incr cells $passed
        incr inversions $flipped
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            lappend problems "chain $chain: $name is reached a second time, first in chain [dict get $visited $name]"
            break
        }
        dict set visited $name $chain
        incr length
        set clock [clock_root $object]
        dict incr clocks $clock
        puts $order "$chain $length $clock $name"
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain: $name has no net on Q"
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain: ends on $end"
    }
    if {[dict keys $clocks] ne [list $expected_clock]} {
        lappend problems "chain $chain: flops by clock [dict get $clocks] where all should be on $expected_clock"
    }
    puts $report "$chain $length [expr {$inversions % 2}] $expected_clock"
    puts "scan chain $chain: $length flops on [join [dict keys $clocks] {, }], buffers and inverters on it: $cells,\
        [expr {$inversions % 2 ? {inverted} : {not inverted}}]"
    incr total $length
}
close $order
close $report

# Every scan flop on some chain
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    lappend problems "[llength $missing] scan flops on no chain, such as [lrange $missing 0 2]"
}
puts "scan flops: $scan_flops, on chains: $total"

foreach problem $problems {
    puts "CHAIN FAIL $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "CHAIN PASS $chains chains traced"
