# Hand-off constraints of one mode, resolved by the timer on the routed layout so that they stand alone
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_MODE_SDC)

# Corners
# The reference pin of the port budgets is chosen over the nominal extraction too, so that it stays at the mean
# clock arrival under another extraction of the layout. Chosen over the slow and fast sets alone, it lay within 0.3 ps
# of the mean on them but 7 ps off under sign-off's corner sets, which keep nominal resistance.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners slow fast slow_nominal fast_nominal
foreach {corner speed} {slow SLOW fast FAST slow_nominal SLOW fast_nominal FAST} {
    read_liberty -corner $corner $::env(CELL_${speed}_LIB)
    read_liberty -corner $corner $::env(SRAM_${speed}_LIB)
}
read_verilog $views/$design.v
link_design $design
foreach {corner extraction} {slow slow fast fast slow_nominal nominal fast_nominal nominal} {
    read_spef -corner $corner $views/${design}_$extraction.spef
}

# Constraint calls and object queries
# Each constraint that the mode's file sets at its own level is kept with its arguments as the timer resolved them,
# and each collection with the query that made it, so that [all_registers -clock clk] stays one query rather than a
# list of 18,000 registers as write_sdc gives it. Calls from inside a procedure, such as at_mean_arrival's own
# queries, are not the file's and are left out.
set constraint_commands {
    create_clock create_generated_clock set_clock_latency set_clock_uncertainty set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
    set_logic_zero set_logic_one set_disable_timing set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path group_path set_clock_gating_check set_data_check
    set_max_time_borrow set_min_pulse_width set_ideal_network set_operating_conditions set_wire_load_model
    set_wire_load_mode set_units
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers}
set ::calls {}
set ::queries [dict create]

proc word_text {word} {
    if {[regexp {^[-A-Za-z0-9_.*?/:]+$} $word]} {
        return $word
    }
    if {[info complete "{$word}"] && [string index $word end] ne "\\"} {
        return "{$word}"
    }
    error "no plain form for the word $word"
}

proc record_call {command_string operation} {
    if {[info level] == 1} {
        lappend ::calls $command_string
    }
}

proc record_query {command_string code result operation} {
    if {[info level] == 1 && $code == 0 && $result ne ""} {
        dict set ::queries $result "\[[join [lmap word $command_string {word_text $word}]]\]"
    }
}

foreach command $constraint_commands {
    if {[llength [info commands ::$command]]} {
        trace add execution ::$command enter record_call
    }
}
foreach command $query_commands {
    trace add execution ::$command leave record_query
}

# Arguments as text
# A collection keeps its query. A list of objects built otherwise (the scan ports, or at_mean_arrival's reference
# pin) is queried by name, and must give the same objects again. Numbers are rounded to 1 fs.
proc object_query {objects} {
    set types [lsort -unique [lmap object $objects {regsub {^_[0-9a-f]+_p_} $object {}}]]
    if {[llength $types] != 1 || ![dict exists {Port get_ports Pin get_pins Instance get_cells Net get_nets
            Clock get_clocks} $types]} {
        error "no query for objects of type $types"
    }
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $types]
    set names [join [lmap object $objects {expr {$types eq "Clock" ? [get_name $object] : [get_full_name $object]}}]]
    if {[lsort [$query -quiet $names]] ne [lsort $objects]} {
        error "$query {$names} does not give the same objects again"
    }
    return "\[$query {$names}\]"
}

proc argument_text {argument} {
    if {[dict exists $::queries $argument]} {
        return [dict get $::queries $argument]
    }
    if {[string is list $argument] && [llength $argument]
            && [llength [lsearch -all -regexp -not $argument {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
        return [object_query $argument]
    }
    if {[string is double -strict $argument] && [regexp {[.eE]} $argument]} {
        set number [format %.6f $argument]
        regsub {0+$} $number {} number
        regsub {\.$} $number {.0} number
        return $number
    }
    return [word_text $argument]
}

# A long call is continued on lines of 120 characters at most, and an option stays on one line with its value. A long
# list of names is continued inside its braces, where Tcl reads the backslash and newline as a space too.
proc call_text {call {leave_out {}}} {
    set groups [list [lindex $call 0]]
    set option 0
    for {set index 1} {$index < [llength $call]} {incr index} {
        set argument [lindex $call $index]
        if {$argument in $leave_out} {
            incr index
            continue
        }
        set text [argument_text $argument]
        if {$option && ![regexp {^-[a-z]} $text]} {
            lset groups end "[lindex $groups end] $text"
            set option 0
        } else {
            lappend groups $text
            set option [regexp {^-[a-z]} $text]
        }
    }
    set words {}
    foreach group $groups {
        if {[string length $group] > 100 && [regexp {^\[get_[a-z]+ \{[^{}\\]*\}\]$} $group]} {
            lappend words {*}[split $group " "]
        } else {
            lappend words $group
        }
    }
    set lines {}
    set line [lindex $words 0]
    foreach group [lrange $words 1 end] {
        if {[string length "$line $group \\"] > 120} {
            lappend lines "$line \\"
            set line "    $group"
        } else {
            append line " $group"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# Mode constraints on the built tree
# Each command of the file runs at the global level, as read_sdc runs it, and its calls take the place of its line.
# The file's comments, the reasons of its exceptions among them, stay where they stand.
set ::clock_tree_built 1
set file [open $source_sdc]
set lines [split [read -nonewline $file] \n]
close $file
set title [lindex $lines 0]
set items {}
set command {}
foreach line [lrange $lines 1 end] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set text [string trim $command]
    set command {}
    if {$text eq ""} {
        lappend items {blank {}}
        continue
    }
    if {[string index $text 0] eq "#"} {
        lappend items [list comment $text]
        continue
    }
    set ::calls {}
    uplevel #0 $text
    regexp {^\S+} $text name
    if {![llength $::calls] && $name ni {source set if for foreach lappend}} {
        puts "Error: $source_sdc: no hand-off form for $name"
        exit 1
    }
    foreach call $::calls {
        lappend items [list call $call]
    }
}
foreach command $constraint_commands {
    if {[llength [info commands ::$command]]} {
        trace remove execution ::$command enter record_call
    }
}
foreach command $query_commands {
    trace remove execution ::$command leave record_query
}

# Reference pins of the port budgets, by clock
set references [dict create]
foreach item $items {
    lassign $item kind call
    if {$kind ne "call" || [set position [lsearch -exact $call -reference_pin]] < 0} {
        continue
    }
    set clock [lindex $call [expr {[lsearch -exact $call -clock] + 1}]]
    if {![string match _*_p_Clock $clock]} {
        set clock [get_clocks $clock]
    }
    dict set references [get_name $clock] [get_full_name [lindex $call $position+1]]
}
foreach clock [all_clocks] {
    set means {}
    foreach corner {slow fast slow_nominal fast_nominal} {
        lappend means [format "%.4f ns %s" [mean_clock_arrival [get_name $clock] $corner] $corner]
    }
    puts "mean arrival of [get_name $clock]: [join $means {, }]"
}

# Lines of a hand-off file
# Calls whose command is in leave_commands, and options in leave_options with their values, are left out. A
# paragraph that had calls and has none left loses its comments too.
proc constraint_lines {items leave_commands leave_options} {
    set paragraphs {}
    set paragraph {}
    set had_calls 0
    foreach item [concat $items {{blank {}}}] {
        lassign $item kind value
        if {$kind eq "blank"} {
            if {[llength $paragraph] && ($had_calls == 0 || [llength [lsearch -all -not $paragraph "#*"]])} {
                lappend paragraphs [join $paragraph \n]
            }
            set paragraph {}
            set had_calls 0
        } elseif {$kind eq "comment"} {
            lappend paragraph $value
        } else {
            set had_calls 1
            if {[lindex $value 0] ni $leave_commands} {
                lappend paragraph [call_text $value $leave_options]
            }
        }
    }
    return [join $paragraphs \n\n]
}

# Hand-off file
set output_sdc $views/${design}_$mode.sdc
set body [constraint_lines $items {} {}]
set header [list "$title, hand-off constraints" \
    "# Generated by flow/handoff_constraints.tcl from $source_sdc and the routed layout. Each port budget counts" \
    "# from the clock's arrival at the register clock pin nearest its mean arrival at every corner (-reference_pin):"]
dict for {clock pin} $references {
    lappend header [format "#   %-9s %s" $clock $pin]
}
if {[regexp -line {^\s*source\s} $body] || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $body]} {
    puts "Error: the hand-off constraints of $mode still source a file or call a sign-off procedure"
    exit 1
}
set file [open $output_sdc w]
puts $file [join $header \n]
puts $file ""
puts $file $body
close $file
puts "constraints of $mode: $output_sdc, [llength [split $body \n]] lines,\
    [llength [regexp -all -inline -line {^set_input_delay} $body]] input and\
    [llength [regexp -all -inline -line {^set_output_delay} $body]] output delay commands"

# Constraints of the timing models
# They leave out the port drivers and loads, since a driver's cell would count into every arc of the model and a load
# at the outputs would shift every output table by its value. Their budgets count from the clock edge at the port,
# as the model's arcs do from its clock pins.
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
    set file [open $::env(HANDOFF_MODEL_SDC) w]
    puts $file "$title, constraints of the timing models"
    puts $file "# Generated by flow/handoff_constraints.tcl: the hand-off constraints without port drivers, loads and\
        reference pins."
    puts $file ""
    puts $file [constraint_lines $items {set_driving_cell set_load} {-reference_pin}]
    close $file
    puts "constraints of the timing models: $::env(HANDOFF_MODEL_SDC)"
}
