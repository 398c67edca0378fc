# HOMER-AME scan shift mode
source /opt/signoff/sdc.tcl

set core_period 40.0
set ring_period 40.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tester bypasses the reset synchronizers for the whole test. scan_en stays free and is timed as an input below,
# so that its tree and the turn from shift to capture are checked.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Edges at the outputs are held to 0.4 ns, as at an input of the neighbour that abuts.
set_max_transition 0.4 [all_outputs]

# SRAM read data
# The SRAM's Liberty gives its outputs a capacitance limit of 6.4e-14 pF, which no load can meet, while its delay
# tables reach 0.064 pF. The pins are held to that table range here instead.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# Core clock: north edge, network solver
set core_outside [at_mean_arrival clk]
set solver_inputs [get_ports {sol_step sol_in_*}]
set solver_outputs [get_ports sol_out_*]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $solver_inputs
set_input_delay {*}$core_outside -min 0.0 $solver_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $solver_outputs
set_output_delay {*}$core_outside -min 0.0 $solver_outputs

# Core clock: south edge, amplifier interface
set amplifier_inputs [get_ports {amp_trip* amp_close* amp_pb_ready}]
set amplifier_outputs [get_ports {amp_pb_valid amp_pb_data*}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $amplifier_inputs
set_input_delay {*}$core_outside -min 0.0 $amplifier_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $amplifier_outputs
set_output_delay {*}$core_outside -min 0.0 $amplifier_outputs

# Core clock: scan chains 0 to 14
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan enable
# The tester shifts both domains from one 25 MHz clock, so scan_en takes its budget against clk alone and reaches the
# ring_clk flops as a path between two clocks of one phase.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Core reset
set async_bound 6.45
# rst_n is asynchronous and released through the core and ring reset synchronizers, so it gets no hold check
# and the functional bound of 6.45 ns.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring clock: west edge, configuration ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_din* ring_frame_in}]
set ring_outputs [get_ports {ring_dout* ring_frame_out}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Ring clock: scan chain 15
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Ring reset
# ring_rst_n is asynchronous and released through the ring's reset synchronizer, so it gets no hold check
# and the functional bound of 6.45 ns.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the core and ring clocks
# The functional crossings keep the bound of one core period that they have in functional mode, and no hold check,
# since capture pulses one clock at a time. They start at registers, so that scan_en keeps its own check.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay $async_bound -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay $async_bound -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
