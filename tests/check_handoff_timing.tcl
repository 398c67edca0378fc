# Holds one corner's timing model to derated flat timing of the block: sta -no_init -exit tests/check_handoff_timing.tcl
# TIMING_VIEW = model times the model in a wrapper and writes its port slacks to SCRATCH_DIR; TIMING_VIEW = flat times
# the netlist with the corner's SPEF and compares. TIMING_FAULT = setup, hold or output moves one arc of a copy of the
# model 0.5 ns later, kind moves its first setup arc 5 ps earlier, and kind_output its first clock-to-output arc 5 ps
# to the kinder side of that corner, to see the check fail.

set corner $env(TIMING_CORNER)
set views $env(HANDOFF_DIR)
set scratch $env(SCRATCH_DIR)
set model_file $views/$env(DESIGN)_$corner.lib
set slack_file $scratch/model_slack_$corner.tsv
set output_side [dict get {slow max fast min} $corner]
set netlist $views/$env(DESIGN).v
file mkdir $scratch
set functional $views/$env(DESIGN)_func.sdc
foreach file [list $model_file $netlist $functional] {
    if {![file readable $file]} {
        puts "FAIL handoff timing $corner: no file $file"
        exit 1
    }
}

# Port slacks at setup and hold, with ports that have no path as none
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach check {max min} {
            set slack [get_property $port slack_$check]
            if {$slack eq "" || abs($slack) > 1e20} {
                set slack none
            }
            dict set slacks $name $check $slack
        }
    }
    return $slacks
}

# Constraints of both views: the functional hand-off ones without port drivers, and with their budgets counted from
# the clock edge at the port. The model's input arcs are scalars at an ideal edge, so a driver's edge would count only
# into flat timing, and the wrapper has no register for a reference pin.
set constraints $scratch/functional_without_drivers.sdc
set file [open $functional]
set text [read $file]
close $file
set text [regsub -all -line {^set_driving_cell .*$} $text {}]
set text [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {}]
set file [open $constraints w]
puts -nonewline $file $text
close $file

proc timing_settings {} {
    set_propagated_clock [all_clocks]
}

if {$env(TIMING_VIEW) eq "model"} {

    # Faults for the check's own test, on a copy of the model
    if {[info exists env(TIMING_FAULT)] && $env(TIMING_FAULT) ne ""} {
        set file [open $model_file]
        set text [read $file]
        close $file

        # The first table of the arc, or with kind and kind_output both its rise and fall tables, since a port's
        # slack takes the worse edge alone. A kinder clock-to-output arc is earlier at slow and later at fast.
        set faults {
            setup {setup_rising rise_constraint 0.5}
            hold {hold_rising rise_constraint 0.5}
            output {rising_edge cell_rise 0.5}
            kind {setup_rising {rise_constraint fall_constraint} -0.005}
            kind_output {rising_edge {cell_rise cell_fall} 0.0}
        }
        if {![dict exists $faults $env(TIMING_FAULT)]} {
            puts "FAIL handoff timing $corner: unknown TIMING_FAULT $env(TIMING_FAULT)"
            exit 1
        }
        lassign [dict get $faults $env(TIMING_FAULT)] type tables shift
        if {$env(TIMING_FAULT) eq "kind_output"} {
            set shift [dict get {slow -0.005 fast 0.005} $corner]
        }
        set start [string first "timing_type : $type" $text]
        if {$start < 0} {
            puts "FAIL handoff timing $corner: no $type arc in $model_file"
            exit 1
        }
        foreach table $tables {
            set position [string first "$table\(" $text $start]
            set values [string first "values(\"" $text $position]
            if {$position < 0 || $values < 0} {
                puts "FAIL handoff timing $corner: no $table values for the $type arc in $model_file"
                exit 1
            }
            set first [expr {$values + 8}]
            set last [expr {[string first "\"" $text $first] - 1}]
            set spoiled {}
            foreach value [split [string range $text $first $last] ,] {
                lappend spoiled [format %.5f [expr {[string trim $value] + $shift}]]
            }
            set text [string replace $text $first $last [join $spoiled ", "]]
        }
        set model_file $scratch/$env(DESIGN)_${corner}_$env(TIMING_FAULT).lib
        set file [open $model_file w]
        puts -nonewline $file $text
        close $file
        puts [format "fault: %s of the first %s arc of the model moved by %+.3f ns" [join $tables " and "] $type $shift]
    }

    # Wrapper with the block's ports
    set file [open $netlist]
    set ports {}
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9:]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend ports $name
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $file
    set wrapper $scratch/model_wrapper.v
    set file [open $wrapper w]
    puts $file "module model_wrapper ([join $ports {, }]);"
    puts $file [join $declarations \n]
    set connections {}
    foreach name $ports {
        lappend connections ".$name\($name\)"
    }
    puts $file "  $env(DESIGN) u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $model_file
    read_verilog $wrapper
    link_design model_wrapper
    read_sdc $constraints
    timing_settings

    # The model's arcs already hold the block's derates (flow/handoff.tcl), so the wrapper is timed without them,
    # which would count them twice on its clock-to-output arcs.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set slacks [port_slacks]
    set file [open $slack_file w]
    dict for {name values} $slacks {
        puts $file "$name\t[dict get $values max]\t[dict get $values min]"
    }
    close $file
    puts "model $model_file: [dict size $slacks] ports timed, slacks in $slack_file"
    exit 0
}

# Flat timing of the routed block
if {![file readable $slack_file] || [file mtime $slack_file] < [file mtime $model_file]} {
    puts "FAIL handoff timing $corner: no model slacks newer than $model_file"
    exit 1
}
read_liberty $env(TIMING_CELL_LIB)
read_liberty $env(TIMING_SRAM_LIB)
read_verilog $netlist
link_design $env(DESIGN)
read_spef $views/$env(DESIGN)_$corner.spef
read_sdc $constraints
timing_settings
set flat [port_slacks]

# Comparison
set tolerance $env(TIMING_TOLERANCE)
set model [dict create]
set file [open $slack_file]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name max min
    dict set model $name [dict create max $max min $min]
}
close $file
set problems {}
set rows {}
set uncompared $env(TIMING_UNCOMPARED)
# Clock-to-output on the side that the chip times with this corner's model. The other side is kinder than derated
# timing by design (flow/handoff.tcl), so it is printed and not compared.
foreach direction {input output} {
    foreach check {max min} {
        set compared [expr {$direction eq "input" || $check eq $output_side}]
        set count 0
        set worst 0.0
        set worst_port ""
        foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
            set name [get_full_name $port]
            if {![dict exists $flat $name] || $name in $uncompared} {
                continue
            }
            if {![dict exists $model $name]} {
                lappend problems "$name missing from the model"
                continue
            }
            set flat_slack [dict get $flat $name $check]
            set model_slack [dict get $model $name $check]
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                if {$flat_slack ne $model_slack && $compared} {
                    lappend problems "$name $check slack $model_slack in the model, $flat_slack flat"
                }
                continue
            }
            incr count
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs($worst) || $worst_port eq ""} {
                set worst $difference
                set worst_port $name
            }
            if {abs($difference) > $tolerance && $compared} {
                lappend problems [format "%s %s slack %.3f in the model, %.3f flat" $name $check $model_slack $flat_slack]
            }
        }
        set label [dict get {input,max setup input,min hold output,max "clock to output, max" output,min "clock to output, min"} \
            $direction,$check]
        set row [format "%-8s %-22s %5d ports, worst difference %+.4f ns at %s" $corner $label $count $worst $worst_port]
        if {!$compared} {
            append row [dict get {
                slow ", not compared: the chip's hold checks take the fast model"
                fast ", not compared: the chip's setup checks take the slow model"
            } $corner]
        }
        lappend rows $row
    }
}

puts "model slacks $slack_file against $netlist with $views/$env(DESIGN)_$corner.spef"
puts [join $rows \n]
foreach name $uncompared {
    puts [format "%-8s not compared: %s, setup slack %s in the model, %s flat" $corner $name \
        [dict get $model $name max] [dict get $flat $name max]]
}
if {[llength $problems]} {
    puts "FAIL handoff timing $corner: [join [lrange $problems 0 2] {; }] ([llength $problems] beyond $tolerance ns\
        or unmatched in all)"
    exit 1
}
puts "PASS handoff timing $corner: every port's setup and hold slack and its clock-to-output $output_side slack within\
    $tolerance ns of derated flat timing"
exit 0
