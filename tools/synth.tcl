# Synthesis of homer_ame with gatesyn, run by make from the repository root
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Slow corner, macros last since the first library sets the units
read_liberty $::env(CELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Scan-ready flip-flops only: every plain flop maps to one that flow/scan.tcl swaps to its scan twin.
set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity (gatesyn's --same-polarity), so that equivalence and sign-off pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top homer_ame -parameter LANES=$::env(LANES) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
# Synthesis aims 0.3 ns past the core clock's setup uncertainty. Its layout estimate misses some of the wire and
# fanout buffering of the lane's deepest multiplier stages, and one synthesis of the clock-gated RTL met the estimate
# by 0.23 ns yet left -0.6 ns after routing.
set_clock_uncertainty -setup 0.5 [get_clocks clk]

# Instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $results/synth_stages
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_design_area > $results/synth_area.rpt
write_netlist $results/1_synth.v
