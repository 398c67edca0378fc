# Timing of the scan enable tree in shift mode, on the routed block with sign-off's parasitics at one corner.
# SCAN_ENABLE_FAULT = late moves the port's input delay to 39 ns of the 40, to see the check fail.
set corner $::env(REPORT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(REPORT_CELL_LIB)
read_liberty $::env(REPORT_SRAM_LIB)
read_def $::env(RESULTS)/final.def
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
if {[info exists ::env(SCAN_ENABLE_FAULT)] && $::env(SCAN_ENABLE_FAULT) eq "late"} {
    set_input_delay {*}[at_mean_arrival clk] -max 39.0 [get_ports scan_en]
    puts "fault: scan_en input delay 39 ns"
}

# Sinks of the tree, past its buffers and inverters, and its depth
set sinks 0
set buffers 0
set depth 0
set level [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend next [$pin getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
    }
    if {[llength $next]} {
        incr depth
    }
    set level $next
}
puts "scan_en at $corner: $buffers buffers and inverters, $depth deep, $sinks sinks"
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3 -digits 3
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3 -digits 3
report_checks -from [get_ports scan_en] -path_delay max -digits 3
report_checks -from [get_ports scan_en] -path_delay min -digits 3

# Worst setup and hold from the port, which must not be negative
set failed 0
foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL scan_en at $corner: no $kind path from the port"
        set failed 1
        continue
    }
    set worst [lindex $ends 0]
    set slack [$worst slack]
    foreach end $ends {
        if {[$end slack] < $slack} {
            set worst $end
            set slack [$end slack]
        }
    }
    # The timer's values are in seconds
    set line [format "scan_en at %s: worst %s slack %.3f ns, arrival %.3f ns at %s" $corner $kind [expr {$slack * 1e9}] \
        [expr {[$worst data_arrival_time] * 1e9}] [get_full_name [$worst pin]]]
    if {$slack < 0} {
        puts "FAIL $line"
        set failed 1
    } else {
        puts "PASS $line"
    }
}
exit $failed
