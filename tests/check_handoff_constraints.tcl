# One mode's hand-off constraints against sign-off's worst slack: sta -no_init -exit tests/check_handoff_constraints.tcl
# CONSTRAINTS_PARASITICS = signoff compares with sign-off's figure, handoff prints the figure on the hand-off's own
# SPEF. CONSTRAINTS_FAULT = source, latency or hidden spoils a copy of the constraints, to see the check fail.

set design $env(DESIGN)
set views $env(HANDOFF_DIR)
set scratch $env(SCRATCH_DIR)
set mode $env(CONSTRAINTS_MODE)
set corner $env(CONSTRAINTS_CORNER)
set parasitics $env(CONSTRAINTS_PARASITICS)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set label "handoff constraints ${mode}_${corner}_$parasitics"
set constraints $views/${design}_$mode.sdc
set netlist $views/$design.v
set spef $env(CONSTRAINTS_SPEF)
set libraries [list $env(CONSTRAINTS_CELL_LIB) $env(CONSTRAINTS_SRAM_LIB)]
file mkdir $scratch
foreach file [list $constraints $netlist $spef {*}$libraries] {
    if {![file readable $file]} {
        puts "FAIL $label: no file $file"
        exit 1
    }
}

# Faults for the check's own test, on a copy of the constraints
set file [open $constraints]
set text [read $file]
close $file
if {[info exists env(CONSTRAINTS_FAULT)] && $env(CONSTRAINTS_FAULT) ne ""} {
    switch $env(CONSTRAINTS_FAULT) {
        source {
            set text "source /opt/signoff/sdc.tcl\n$text"
            set count 1
            puts "fault: the constraints source the sign-off procedures again"
        }
        latency {
            set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
            puts "fault: every port budget counts from the clock edge at the port, without the mean clock arrival"
        }
        hidden {
            set text "eval \[exec cat \[file join / opt signoff sdc.tcl\]\]\n$text"
            set count 1
            puts "fault: the constraints read the sign-off procedures through a path that no text search finds"
        }
        default {
            puts "FAIL $label: unknown CONSTRAINTS_FAULT $env(CONSTRAINTS_FAULT)"
            exit 1
        }
    }
    if {$count < 1} {
        puts "FAIL $label: fault $env(CONSTRAINTS_FAULT) found no place in $constraints"
        exit 1
    }
    set constraints $scratch/${design}_${mode}_${corner}_${parasitics}_$env(CONSTRAINTS_FAULT).sdc
    set file [open $constraints w]
    puts -nonewline $file $text
    close $file
}

# The file must stand alone: it sources nothing and calls no sign-off procedure, and while it is read, a file below
# /opt/signoff is refused. The session's trace (Makefile) catches a read that goes round both.
set problems {}
if {[regexp -line {^\s*source\s} $text] || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
    lappend problems "$constraints sources a file or calls a sign-off procedure"
}
set ::outside_reads {}
foreach command {open source load} {
    rename ::$command ::checked_$command
    proc ::$command {name args} [string map [list COMMAND $command] {
        if {[string match /opt/signoff* [file normalize $name]]} {
            lappend ::outside_reads $name
            error "COMMAND $name refused: the hand-off constraints must stand alone"
        }
        uplevel 1 [list ::checked_COMMAND $name {*}$args]
    }]
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef $spef
if {[catch {read_sdc $constraints} message]} {
    lappend problems "$constraints can't be read: $message"
}
if {[llength $::outside_reads]} {
    lappend problems "$constraints reads [lsort -unique $::outside_reads]"
}

# Reference pins of the port budgets
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach option $references {
    regexp {\{([^\}]*)\}} $option -> name
    if {![llength [get_pins -quiet $name]]} {
        lappend problems "reference pin $name is not in $netlist"
    }
}

# Worst slack of the mode at this corner
set slack [worst_slack -$side]
set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![string is double -strict $slack] || abs($slack) > 1e20 || ![llength $ends]} {
    lappend problems "no $check slack"
    set slack none
    set path "no path"
} else {
    set slack [format %+.4f $slack]
    set end [lindex $ends 0]
    set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}
set inputs [llength [regexp -all -inline -line {^set_input_delay} $text]]
set outputs [llength [regexp -all -inline -line {^set_output_delay} $text]]
puts "$label: $inputs input and $outputs output delays, [llength $references] reference pins, $spef"
puts "$label: worst $check slack $slack ns, $path"

# Comparison with sign-off
set signoff $env(CONSTRAINTS_SIGNOFF)
set tolerance $env(CONSTRAINTS_TOLERANCE)
if {$parasitics eq "signoff" && $slack ne "none" && abs($slack - $signoff) > $tolerance} {
    lappend problems [format "worst %s slack %+.4f ns, sign-off's %+.3f ns, beyond %s ns" $check $slack $signoff \
        $tolerance]
}
if {[llength $problems]} {
    puts "FAIL $label: [join $problems {; }]"
    exit 1
}
if {$parasitics eq "signoff"} {
    puts [format "PASS %s: reads alone, worst %s slack %+.4f ns against sign-off's %+.3f ns, within %s ns" $label \
        $check $slack $signoff $tolerance]
} else {
    puts [format "PASS %s: reads alone, worst %s slack %+.4f ns on the hand-off's %s SPEF (sign-off %+.3f ns on\
        its own)" $label $check $slack $corner $signoff]
}
exit 0
