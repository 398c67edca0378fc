# Scan enable tree of a layout at one corner: buffers by depth and by the step that named them, insertion delay, and
# shift-mode slack at the scan-enable pins
set def_file $::env(SCAN_ENABLE_DEF)
set corner $::env(SCAN_ENABLE_CORNER)
switch $corner {
    slow { set libraries [list $::env(CELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)] }
    fast { set libraries [list $::env(CELL_FAST_LIB) $::env(SRAM_FAST_LIB)] }
    default { error "no corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def_file
set block [ord::get_db_block]

# Tree by depth from the port. An inserted cell's name without its number tells which step put it in.
set frontier [list [[$block findBTerm scan_en] getNet]]
set depth 0
set origins [dict create]
set pins 0
set buffers 0
while {[llength $frontier] > 0} {
    set next {}
    set level 0
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                incr level
                regsub {_?[0-9_]+$} [$inst getName] {} origin
                dict incr origins $origin
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr pins
            }
        }
    }
    if {$level > 0} {
        puts [format "depth %2d: %5d buffers and inverters" $depth $level]
    }
    incr buffers $level
    set frontier $next
    incr depth
}
puts "tree: $buffers buffers and inverters, [expr {$depth - 1}] deep, $pins scan-enable pins"
dict for {origin count} $origins {
    puts "inserted as $origin: $count"
}

# Parasitics: a routed layout's SPEF where one is given, else estimates from the placement
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
    read_spef $::env(SCAN_ENABLE_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
}

# Shift-mode slack at the scan-enable pins
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
# Scan flops and clock gates both take the scan enable on SCE
set endpoints [get_pins -hierarchical */SCE]
if {[llength $endpoints] != $pins} {
    error "[llength $endpoints] SCE pins, where the tree reaches $pins"
}
set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay min] 0] slack]
puts [format "$corner shift slack at the scan-enable pins: setup %.3f ns, hold %.3f ns" $setup $hold]

# Insertion delay: arrivals at the pins with the port's own delay taken out
set_input_delay 0.0 -clock clk [get_ports scan_en]
set latest 0.0
set earliest 1e9
foreach pin $endpoints {
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
}
puts [format "$corner insertion delay: %.3f ns latest, %.3f ns earliest" $latest $earliest]
