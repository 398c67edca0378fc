# Holds every lane pipeline register bit to its slice site: openroad -no_init -exit tests/check_slices.tcl
# SLICE_DEF names the design (default the routed one) and SLICE_SITES the sites that placement assigned.
# SLICE_FAULT = row, column, order or missing spoils a copy of the design in memory, to see the check fail.

set def_file [expr {[info exists env(SLICE_DEF)] ? $env(SLICE_DEF) : "$env(RESULTS)/final.def"}]
set sites_file [expr {[info exists env(SLICE_SITES)] ? $env(SLICE_SITES) : "$env(RESULTS)/5_place_slices.txt"}]
foreach file [list $def_file $sites_file] {
    if {![file readable $file]} {
        puts "FAIL slices: no file $file"
        exit 1
    }
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each bit within two row heights of its site, in x and in y alike
set limit_rows 2
set limit [expr {$limit_rows * $row_height}]
set limit_um [expr {double($limit) / $dbu}]

# Instances by name without escapes, since the flow's database and a DEF read back may escape them differently
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# Assigned sites
set sites {}
set file [open $sites_file]
foreach line [split [read $file] \n] {
    if {[regexp {^#.* (\d+) per um$} $line -> site_dbu]} {
        if {$site_dbu != $dbu} {
            puts "FAIL slices: $sites_file counts $site_dbu units per um, the design $dbu"
            exit 1
        }
    } elseif {[regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
        lappend sites [list [string map {\\ {}} $name] $x $y]
    } elseif {[string trim $line] ne ""} {
        puts "FAIL slices: unparsed line in $sites_file: $line"
        exit 1
    }
}
close $file
if {![info exists site_dbu] || ![llength $sites]} {
    puts "FAIL slices: $sites_file has no header or no sites"
    exit 1
}

# Faults for the check's own test, on the design in memory only. A FIRM instance can't move, so the moved bits are
# freed and fixed again.
if {[info exists env(SLICE_FAULT)] && $env(SLICE_FAULT) ne ""} {
    set index [expr {[llength $sites] / 2}]
    while {[lindex $sites $index 1] != [lindex $sites $index+1 1]} {
        incr index
    }
    set name [lindex $sites $index 0]
    set next_name [lindex $sites $index+1 0]
    set inst [dict get $by_name $name]
    set next [dict get $by_name $next_name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] at_x at_y
    lassign [$next getLocation] next_x next_y
    switch $env(SLICE_FAULT) {
        row {
            $inst setPlacementStatus PLACED
            $inst setLocation $at_x [expr {$at_y + 5 * $row_height}]
            $inst setPlacementStatus $status
            puts "fault: $name moved 5 rows north"
        }
        column {
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$at_x + 5 * $row_height}] $at_y
            $inst setPlacementStatus $status
            puts "fault: $name moved 5 row heights east along its row"
        }
        order {
            $inst setPlacementStatus PLACED
            $next setPlacementStatus PLACED
            $inst setLocation $at_x $next_y
            $next setLocation $next_x $at_y
            $inst setPlacementStatus $status
            $next setPlacementStatus $status
            puts "fault: $name and $next_name swap rows"
        }
        missing {
            odb::dbInst_destroy $inst
            dict unset by_name $name
            puts "fault: $name removed"
        }
        default {
            puts "FAIL slices: unknown SLICE_FAULT $env(SLICE_FAULT)"
            exit 1
        }
    }
}

# Distance of each bit from its site
set missing {}
set far {}
set unfixed 0
set worst_dx -1
set worst_dx_name ""
set worst_dy -1
set worst_dy_name ""
set columns [dict create]
foreach site $sites {
    lassign $site name x y
    if {![dict exists $by_name $name]} {
        lappend missing $name
        continue
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] at_x at_y
    set dx [expr {abs($at_x - $x)}]
    set dy [expr {abs($at_y - $y)}]
    if {$dx > $worst_dx} {
        set worst_dx $dx
        set worst_dx_name $name
    }
    if {$dy > $worst_dy} {
        set worst_dy $dy
        set worst_dy_name $name
    }
    if {$dx > $limit || $dy > $limit} {
        lappend far [format "%s dx %.2f um dy %.2f um" $name [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        incr unfixed
    }
    dict lappend columns $x [list $y $at_y $name]
}

# Bit order: down each column the bits stand from north to south, so no bit may stand north of the bit before it.
set disordered {}
dict for {x column} $columns {
    set previous ""
    foreach bit [lsort -integer -decreasing -index 0 $column] {
        lassign $bit y at_y name
        if {$previous ne "" && $at_y > [lindex $previous 1]} {
            lappend disordered "$name north of [lindex $previous 2]"
        }
        set previous $bit
    }
}

puts "design $def_file, sites $sites_file"
puts [format "slice bits: %d in the plan, %d found, in %d columns" [llength $sites] \
    [expr {[llength $sites] - [llength $missing]}] [dict size $columns]]
set worst_dx_um [format %.2f [expr {double(max($worst_dx, 0)) / $dbu}]]
set worst_dy_um [format %.2f [expr {double(max($worst_dy, 0)) / $dbu}]]
set worst "worst |dx| $worst_dx_um um at $worst_dx_name, worst |dy| $worst_dy_um um at $worst_dy_name"
puts [format "limit: %.2f um in x and in y (%d rows of %.2f um)" $limit_um $limit_rows [expr {double($row_height) / $dbu}]]
puts "bits no longer FIRM or LOCKED: $unfixed"
set problems {}
if {[llength $missing]} {
    lappend problems "[llength $missing] missing, such as [lrange $missing 0 2]"
}
if {[llength $far]} {
    lappend problems "[llength $far] beyond [format %.2f $limit_um] um, such as [lrange $far 0 2]"
}
if {[llength $disordered]} {
    lappend problems "[llength $disordered] out of bit order, such as [lrange $disordered 0 2]"
}
if {[llength $problems]} {
    puts "FAIL slices: [join $problems {; }]"
    puts "FAIL slices: $worst"
    exit 1
}
puts [format "PASS slices: %d bits within %.2f um of their sites in x and in y, and in bit order" [llength $sites] $limit_um]
puts "PASS slices: $worst"
exit 0
