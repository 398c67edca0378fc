# Clock insertion delay and skew at one corner: openroad -no_init -exit tests/check_clock.tcl
# CLOCK_DEF names the design (default the clock tree stage's), CLOCK_CORNER slow or fast, CLOCK_SPEF parasitics to
# read instead of estimating them, and CLOCK_EXTRACT a SPEF to extract a routed design into. CLOCK_FAULT = 1 takes one
# port register off the tree, to see the check fail.

set def_file [expr {[info exists env(CLOCK_DEF)] ? $env(CLOCK_DEF) : "$env(RESULTS)/6_cts.def"}]
set corner [expr {[info exists env(CLOCK_CORNER)] ? $env(CLOCK_CORNER) : "slow"}]
switch $corner {
    slow { set libraries [list $env(CELL_SLOW_LIB) $env(SRAM_SLOW_LIB)] }
    fast { set libraries [list $env(CELL_FAST_LIB) $env(SRAM_FAST_LIB)] }
    default {
        puts "FAIL clock: no corner $corner"
        exit 1
    }
}
if {![file readable $def_file]} {
    puts "FAIL clock: no file $def_file"
    exit 1
}

foreach library $libraries {
    read_liberty $library
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $def_file

# Constraints on the built tree, so that every clock is propagated
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)

# Arrivals
# The clock arrival at a sink is taken midway between its early and late arrival, which takes the derates out, and
# counts from the clock's own edge.
proc arrival {pin edge edge_time} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0 - $edge_time}
}

set clocks {}
set sinks [dict create]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    lappend clocks $name
    foreach {edge index} {rise 0 fall 1} {
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] $index]]
        foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set master [[ord::get_db] findMaster [get_property $cell ref_name]]
            set kind [expr {[$master isBlock] ? "sram" : "register"}]
            dict set sinks [get_full_name $cell] [list $name $kind $pin $edge $edge_time]
        }
    }
}
if {![dict size $sinks]} {
    puts "FAIL clock: no clocked registers in $def_file"
    exit 1
}

# Port registers: the registers that an input port reaches or that reach an output port. Clock ports and the
# asynchronous resets, which are bounded apart from the clock, are left out.
set skipped $env(SCAN_ASYNC_INPUTS)
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set port_registers [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $sinks $cell]} {
            dict lappend port_registers $cell [get_full_name $port]
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $sinks $cell]} {
            dict lappend port_registers $cell [get_full_name $port]
        }
    }
}

# Fault for the check's own test: the first port register's clock pin moves from its leaf of the tree to the clock
# port's net, on the design in memory only
if {[info exists env(CLOCK_FAULT)] && $env(CLOCK_FAULT) ne ""} {
    set cell [lindex [dict keys $port_registers] 0]
    lassign [dict get $sinks $cell] clock kind pin
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    puts "fault: [get_full_name $pin] taken off the clock tree"
}

# Parasitics
# A routed design is extracted with the kit's rules, one nominal set for both corners. The timer sees the result only
# through a SPEF, so it is written out and read back.
if {[info exists env(CLOCK_EXTRACT)] && $env(CLOCK_EXTRACT) ne ""} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $env(CLOCK_EXTRACT)
    read_spef $env(CLOCK_EXTRACT)
} elseif {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
    read_spef $env(CLOCK_SPEF)
} else {
    source $env(PLATFORM_DIR)/setRC.tcl
    # Clock wires are estimated at Metal5's values. The platform's own clock value gave this tree 0.68 ns of skew at
    # the slow corner, where the routed and extracted tree has 0.16 ns.
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
}

# A sink whose clock pin is open, or on the clock port's own net, is not on a built tree, and neither is one without
# an arrival. Each fails the measurement.
dict for {cell sink} $sinks {
    lassign $sink clock kind pin edge edge_time
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        puts "FAIL clock: [get_full_name $pin] is not on a built tree"
        exit 1
    }
    if {[catch {dict set arrivals $clock $kind $cell [arrival $pin $edge $edge_time]} message]} {
        puts "FAIL clock: $message"
        exit 1
    }
}

# Insertion delay and skew
proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [lindex $values 0] $mean [lindex $values end]
}
puts "clock tree of $def_file at the $corner corner, arrivals in ns"
puts [format "%-10s %-15s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
set means [dict create]
foreach clock $clocks {
    foreach {kind label} {register registers sram SRAMs} {
        if {![dict exists $arrivals $clock $kind]} continue
        lassign [summary [dict values [dict get $arrivals $clock $kind]]] count low mean high
        puts [format "%-10s %-15s %7d %8.3f %8.3f %8.3f %8.3f" $clock $label $count $low $mean $high \
            [expr {$high - $low}]]
        dict set means $clock $kind $mean
    }
}

# Port registers
# Their offsets from the mean arrival at their clock's registers are reported here; sign-off's clock check holds them
# to the specification's limit.
puts [format "%-10s %-15s %7s %8s %8s" clock "port sinks" count early late]
foreach clock $clocks {
    foreach kind {register sram} {
        set offsets {}
        dict for {cell ports} $port_registers {
            lassign [dict get $sinks $cell] sink_clock sink_kind
            if {$sink_clock ne $clock || $sink_kind ne $kind} continue
            lappend offsets [expr {[dict get $arrivals $clock $kind $cell] - [dict get $means $clock register]}]
        }
        if {![llength $offsets]} continue
        set offsets [lsort -real $offsets]
        puts [format "%-10s %-15s %7d %+8.3f %+8.3f" $clock "port ${kind}s" [llength $offsets] \
            [lindex $offsets 0] [lindex $offsets end]]
    }
}
if {![dict size $port_registers]} {
    puts "FAIL clock: no port registers found"
    exit 1
}
puts "PASS clock: [dict size $sinks] sinks measured at the $corner corner"
exit 0
