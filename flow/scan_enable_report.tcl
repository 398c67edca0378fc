# Timing of the scan enable tree in shift mode, on the routed block with sign-off's parasitics at one corner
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
