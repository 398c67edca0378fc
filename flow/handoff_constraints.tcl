# Hand-off constraints of one mode, written by the timer on the routed layout so that they stand alone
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

# Mode constraints on the built tree
# at_mean_arrival names the register clock pin nearest the mean clock arrival at every corner, and write_sdc keeps
# that pin as each budget's -reference_pin.
set ::clock_tree_built 1
read_sdc $source_sdc
foreach clock [all_clocks] {
    set means {}
    foreach corner {slow fast slow_nominal fast_nominal} {
        lappend means [format "%.4f ns %s" [mean_clock_arrival [get_name $clock] $corner] $corner]
    }
    puts "mean arrival of [get_name $clock]: [join $means {, }]"
}
set written $views/${design}_${mode}_written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set constraints [read $file]
close $file
file delete $written
if {[regexp -line {^\s*source\s} $constraints] || [regexp {/opt/signoff|at_mean_arrival} $constraints]} {
    puts "Error: the written constraints of $mode still source a file or call at_mean_arrival"
    exit 1
}

# Reasons of the exceptions, taken with their commands from the mode's constraints. A reason stands in the comment
# lines above its command, across any plain variable settings between them.
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
set reasons {}
set comment {}
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups}
foreach line $lines {
    set trimmed [string trim $line]
    if {[string match "#*" $trimmed]} {
        lappend comment $trimmed
        continue
    }
    regexp {^\S*} $trimmed command
    if {$command in $exception_commands} {
        if {[llength $comment]} {
            lappend reasons "#" {*}$comment
        }
        lappend reasons "#   $trimmed"
        set comment {}
    } elseif {$command ne "set"} {
        set comment {}
    }
}
set title [lindex $lines 0]

# Hand-off file
set output_sdc $views/${design}_$mode.sdc
set file [open $output_sdc w]
puts $file "$title, hand-off constraints"
puts $file "# Written by the timer from the mode's constraints on the routed layout. Port budgets count from the clock"
puts $file "# pin of the register nearest the mean clock arrival at every corner (-reference_pin)."
puts $file "#"
puts $file "# Timing exceptions and their reasons, as the mode's constraints give them:"
puts $file [join $reasons \n]
puts $file ""
puts -nonewline $file $constraints
close $file
puts "constraints of $mode: $output_sdc, [llength [regexp -all -inline -line {^set_input_delay} $constraints]]\
    input and [llength [regexp -all -inline -line {^set_output_delay} $constraints]] output delays"

# Constraints of the timing models
# They leave out the port drivers and loads, since a driver's cell would count into every arc of the model and a load
# at the outputs would shift every output table by its value. Their budgets count from the clock edge at the port,
# as the model's arcs do from its clock pins.
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
    set kept {}
    foreach line [split $constraints \n] {
        if {![regexp {^set_(driving_cell|load) } $line]} {
            lappend kept [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {}]
        }
    }
    set file [open $::env(HANDOFF_MODEL_SDC) w]
    puts $file "$title, constraints of the timing models"
    puts $file "# The hand-off constraints without port drivers, loads and reference pins."
    puts $file "#"
    puts $file "# Timing exceptions and their reasons, as the mode's constraints give them:"
    puts $file [join $reasons \n]
    puts $file ""
    puts -nonewline $file [join $kept \n]
    close $file
    puts "constraints of the timing models: $::env(HANDOFF_MODEL_SDC)"
}
