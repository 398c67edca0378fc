# Floorplan: outline, rows, SRAM rows on the long edges and pins by interface
set results $::env(RESULTS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_verilog $results/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Outline
# Cells and SRAMs at CORE_UTILIZATION over the core, CORE_ASPECT wide, until CORE_SIZE freezes it. Each flop counts at
# the area of the scan flop that replaces it in the next stage.
set scan_twin $::env(SCAN_TWINS)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$::env(CORE_SIZE) eq ""} {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
    set width [expr {$::env(CORE_ASPECT) * $height}]
} else {
    lassign $::env(CORE_SIZE) width height
}
set core_height [expr {round($height / $row_height) * $row_height}]
set core_width [expr {round($width / $site_width) * $site_width}]
puts [format "core %.2f x %.2f um, cells with scan flops %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $core_width \
    $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# A margin between core and die keeps the pins off the outer rails, whose via stacks rise under the TopMetal1 straps.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -site $::env(SITE) \
    -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"

# Tracks on the cells' grid for Metal1 to Metal5, the LEF's pitch above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs
# The plan names each SRAM by the parts of its instance path, found here on instances of the SRAM master.
proc find_sram {parts} {
    set pattern [join $parts {[^a-zA-Z0-9]+}]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM) && [regexp -- $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "SRAM $parts matches [llength $found] instances: $found"
    }
    return [lindex $found 0]
}

proc on_site {x} {
    expr {floor($x / $::site_width + 1e-6) * $::site_width}
}

if {$::env(LANES) != 1} {
    error "the floorplan is drawn for one lane, and LANES is $::env(LANES)"
}
set sram_master [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set spacing $::env(MACRO_SPACING)
set core_west $margin_x
set core_east [expr {$margin_x + $core_width}]

# The control region at the west end is as wide as the event list and the contact history beneath it. The lane
# fills the rest, and its stage s stands at (s - 0.5) / LANE_STAGES of its length.
set lane_west [on_site [expr {$core_west + 2 * $sram_width + $spacing}]]
set lane_length [expr {$core_east - $lane_west}]
proc stage_x {stage} {
    expr {$::lane_west + $::lane_length * ($stage - 0.5) / $::env(LANE_STAGES)}
}
proc stage_at {x} {
    expr {($x - $::lane_west) / $::lane_length * $::env(LANE_STAGES) + 0.5}
}

# South row, pins facing north: the control SRAMs, the amplifier pin gap, and the playback pair under its stage
set south_y $margin_y
set contact_x [on_site [expr {$core_west + $sram_width + $spacing}]]
place_macro -macro_name [find_sram {u_fault_sequencer u_event_list u_macro}] -location "$core_west $south_y" -orientation MX -exact
place_macro -macro_name [find_sram {u_history_recorder u_history_contact u_macro}] -location "$contact_x $south_y" -orientation MX -exact
set amplifier_gap [list $lane_west [expr {$lane_west + $::env(SOUTH_PIN_GAP)}]]

set playback_width [expr {2 * $sram_width + $spacing}]
set playback_x [expr {max([stage_x $::env(PLAYBACK_STAGE)] - $playback_width / 2, [lindex $amplifier_gap 1] + $spacing)}]
set playback_x [on_site $playback_x]
if {$playback_x + $playback_width > $core_east} {
    error "the playback pair ends [expr {$playback_x + $playback_width - $core_east}] um beyond the core"
}
set second_x [on_site [expr {$playback_x + $sram_width + $spacing}]]
place_macro -macro_name [find_sram {u_playback_streamer u_playback_0 u_macro}] -location "$playback_x $south_y" -orientation MX -exact
place_macro -macro_name [find_sram {u_playback_streamer u_playback_1 u_macro}] -location "$second_x $south_y" -orientation MX -exact

# North row, pins facing south: the solver pin gap at the lane's west end, the parameter pair over its stage with the
# clock pin gap between its halves, and the arc history at the east end, where the arc events leave the lane
set north_y [expr {$margin_y + $core_height - $sram_height}]
set solver_gap [list $lane_west [expr {$lane_west + $::env(NORTH_PIN_GAP)}]]

set param_width [expr {2 * $sram_width + $::env(CLOCK_PIN_GAP)}]
set param_x [on_site [expr {max([stage_x $::env(PARAM_STAGE)] - $param_width / 2, [lindex $solver_gap 1] + $spacing)}]]
set second_x [on_site [expr {$param_x + $sram_width + $::env(CLOCK_PIN_GAP)}]]
set clock_gap [list [expr {$param_x + $sram_width}] $second_x]
set arc_x [on_site [expr {$core_east - $sram_width}]]
if {$second_x + $sram_width + $spacing > $arc_x} {
    error "the parameter pair overlaps the arc history by [expr {$second_x + $sram_width + $spacing - $arc_x}] um"
}
place_macro -macro_name [find_sram {lane 0 u_arc_lane u_param_a u_macro}] -location "$param_x $north_y" -orientation R0 -exact
place_macro -macro_name [find_sram {lane 0 u_arc_lane u_param_b u_macro}] -location "$second_x $north_y" -orientation R0 -exact
place_macro -macro_name [find_sram {u_history_recorder u_history_arc u_macro}] -location "$arc_x $north_y" -orientation R0 -exact

set param_stage [stage_at [expr {$param_x + $param_width / 2}]]
set playback_stage [stage_at [expr {$playback_x + $playback_width / 2}]]
puts [format "control region %.1f um wide, lane %.1f um long, parameter pair centred over stage %.1f, playback pair over %.1f" \
    [expr {$lane_west - $core_west}] $lane_length $param_stage $playback_stage]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# Rows, with the halo kept free of cells
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "rows %.0f um2 clear of the halos, %.1f%% of them taken by the cells" $row_area [expr {100.0 * $cell_area / $row_area}]]

# Pins
# A row of pins centred between x or y from and to, in the order given.
proc place_pin_row {names edge layer pitch from to} {
    set length [expr {$pitch * ([llength $names] - 1)}]
    if {$length > $to - $from} {
        error "[llength $names] pins need $length um on the $edge edge, and $from to $to leaves [expr {$to - $from}]"
    }
    set at [expr {floor(($from + $to - $length) / 2.0 / $pitch) * $pitch}]
    if {$edge eq "west"} {
        set at [expr {$at + $length}]
    }
    foreach name $names {
        switch $edge {
            north { set location [list $at $::die_height] }
            south { set location [list $at 0] }
            west { set location [list 0 $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$edge eq "west" ? $at - $pitch : $at + $pitch}]
    }
}

# Scalar ports in the order given, by port query
proc port_names {args} {
    lmap name $args {get_name [get_ports $name]}
}
# Bits first to first + count - 1 of a bus, by port query
proc bus_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names [get_name [get_ports "$bus\[$bit\]"]]
    }
    return $names
}

# North: the solver stream and step strobe in the lane's gap, clock and reset between the parameter SRAMs
set north_layer $::env(NORTH_SOUTH_PIN_LAYER)
set north_pitch $::env(NORTH_SOUTH_PIN_PITCH)
set pin_margin 5.0
set names [concat [port_names sol_step] [bus_bits sol_in_valid 0 1] [bus_bits sol_in_pole 0 6] [bus_bits sol_in_volt 0 32] \
    [bus_bits sol_in_res 0 32] [bus_bits sol_out_valid 0 1] [bus_bits sol_out_pole 0 6] [bus_bits sol_out_cur 0 32]]
lassign $solver_gap from to
place_pin_row $names north $north_layer $north_pitch [expr {$from + $pin_margin}] [expr {$to - $pin_margin}]
lassign $clock_gap from to
place_pin_row [port_names clk rst_n] north $north_layer $north_pitch [expr {$from + $pin_margin}] [expr {$to - $pin_margin}]

# South: amplifier interface in the gap beside the control SRAMs
set names [concat [bus_bits amp_trip 0 16] [bus_bits amp_close 0 16] [port_names amp_pb_ready amp_pb_valid] \
    [bus_bits amp_pb_data 0 64]]
lassign $amplifier_gap from to
place_pin_row $names south $north_layer $north_pitch [expr {$from + $pin_margin}] [expr {$to - $pin_margin}]

# West: configuration ring above the scan ports, between the SRAM rows, from north to south
set names [concat [port_names ring_clk ring_rst_n ring_frame_in] [bus_bits ring_din 0 8] [port_names ring_frame_out] \
    [bus_bits ring_dout 0 8] [port_names scan_en scan_mode]]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend names {*}[bus_bits scan_in $chain 1] {*}[bus_bits scan_out $chain 1]
}
set south_edge [expr {$margin_y + $sram_height + $::env(MACRO_HALO)}]
set north_edge [expr {$north_y - $::env(MACRO_HALO)}]
place_pin_row $names west $::env(WEST_PIN_LAYER) $::env(WEST_PIN_PITCH) $south_edge $north_edge

# Every port placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

write_def $results/2_floorplan.def
write_db $results/2_floorplan.odb
