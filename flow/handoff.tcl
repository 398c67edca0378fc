# Hand-off views of the routed block at one corner: abstract LEF, SPEF and a timing model
set results $::env(RESULTS)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $results/final.def
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(HANDOFF_SRAM_LIB)

# Abstract, from the slow session alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# Parasitics of this corner, from flow/extract.tcl
read_spef $views/$::env(DESIGN)_$corner.spef

# Timing model
# Its constraints leave out port drivers, loads and reference pins (flow/handoff_constraints.tcl). Without reference
# pins the port budgets count from the clock edge, so the derates below reach only paths inside the block.
read_sdc $::env(HANDOFF_SDC)
set model_file $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner $model_file

# On-chip variation
# write_timing_model leaves the derates out, so each arc is moved by the amount that the block's derates move it in
# this session. A setup or hold arc takes the change of its input's slack at that input edge, which makes it the
# derated margin of the input's worst path.
proc input_slacks {} {
    set slacks [dict create]
    foreach port [all_inputs] {
        foreach check {max min} {
            foreach edge {rise fall} {
                dict set slacks [get_full_name $port] $check $edge [get_property $port slack_${check}_$edge]
            }
        }
    }
    return $slacks
}

# Clock-to-output arcs
# A model has one table per arc for both sides, and the chip times its setup checks with the slow model and its hold
# checks with the fast one. So the slow tables take the late derate of each output's latest arrival and the fast
# ones the early derate of its earliest, each at the tables' load points, and each model is kinder than derated
# timing on the side that the chip does not time with it.
set output_side [dict get {slow max fast min} $corner]
set file [open $model_file]
set text [read $file]
close $file
set loads [lsort -unique [regexp -all -inline {index_1\("[^"]+"\)} $text]]
if {[llength $loads] != 1} {
    puts "Error: [llength $loads] load indices in $model_file, where the clock-to-output tables should share one"
    exit 1
}
regexp {"([^"]+)"} [lindex $loads 0] -> loads
set loads [lmap load [split $loads ,] {string trim $load}]
proc output_arrivals {side loads} {
    set arrivals [dict create]
    foreach load $loads {
        set_load -pin_load $load [all_outputs]
        foreach port [all_outputs] {
            set pin [sta::get_port_pin $port]
            foreach edge {rise fall} {
                dict set arrivals [get_full_name $port] $edge $load [get_property $pin arrival_${side}_$edge]
            }
        }
    }
    set_load -pin_load 0 [all_outputs]
    return $arrivals
}

set derated_inputs [input_slacks]
set derated_outputs [output_arrivals $output_side $loads]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set underated_inputs [input_slacks]
set underated_outputs [output_arrivals $output_side $loads]

set check ""
set edge ""
set counts [dict create setup 0 hold 0 output 0]
set largest [dict create setup 0.0 hold 0.0 output 0.0]
set arcs [dict create]
set patched {}
foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> port
    regexp {^\s*(rise|fall)_constraint} $line -> edge
    regexp {^\s*cell_(rise|fall)} $line -> edge
    if {[regexp {^\s*(rise|fall)_transition} $line]} {
        set edge ""
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set check ""
        set edge ""
    }
    regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check
    if {[regexp {timing_type : (rising|falling)_edge;} $line]} {
        set check output
        dict incr arcs $port
    }
    if {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        if {$check eq "output"} {
            set before [dict get $underated_outputs $port $edge]
            set after [dict get $derated_outputs $port $edge]
            set margins [lmap load $loads {expr {[dict get $after $load] - [dict get $before $load]}}]
            set arrivals [concat [dict values $before] [dict values $after]]
        } else {
            set side [dict get {setup max hold min} $check]
            set before [dict get $underated_inputs $port $side $edge]
            set after [dict get $derated_inputs $port $side $edge]
            set margins [list [expr {$before - $after}]]
            set arrivals [list $before $after]
        }
        set values [split $values ,]
        foreach value $arrivals {
            if {![string is double -strict $value] || abs($value) > 1e20} {
                puts "Error: no derated and underated $check timing at $port $edge for its model arc"
                exit 1
            }
        }
        if {[llength $values] != [llength $margins]} {
            puts "Error: [llength $values] values in the $check arc of $port against [llength $margins] load points"
            exit 1
        }
        set line "$head[join [lmap value $values margin $margins {format %.5f [expr {$value + $margin}]}] ,]$tail"
        foreach margin $margins {
            dict incr counts $check
            if {abs($margin) > abs([dict get $largest $check])} {
                dict set largest $check $margin
            }
        }
    }
    lappend patched $line
}
if {![dict get $counts setup] || ![dict get $counts hold] || ![dict get $counts output]} {
    puts "Error: no setup, hold or clock-to-output arc found in $model_file"
    exit 1
}
dict for {port count} $arcs {
    if {$count > 1} {
        puts "Error: $port has $count clock-to-output arcs, which its arrival can't tell apart"
        exit 1
    }
}
set file [open $model_file w]
puts -nonewline $file [join $patched \n]
close $file
foreach check {setup hold} {
    puts [format "model %s: %d %s values raised by the derates, by up to %.4f ns" $corner [dict get $counts $check] \
        $check [dict get $largest $check]]
}
puts [format "model %s: %d clock-to-output values of %d outputs moved by the %s derate, by up to %+.4f ns" $corner \
    [dict get $counts output] [dict size $arcs] [dict get {max late min early} $output_side] [dict get $largest output]]
