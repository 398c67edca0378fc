# Extraction of the routed block by the kit's rules, written at the nominal, slow and fast corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_nominal.spef

# Corner factors
# The kit's rules for OpenROAD hold the nominal model alone, so each corner scales the extracted resistance, coupling
# and ground capacitance by its factors (HANDOFF_RC_SLOW, HANDOFF_RC_FAST). adjust_rc takes each factor against the
# nominal extraction, not against the corner written before.
foreach corner {slow fast} {
    lassign $::env(HANDOFF_RC_[string toupper $corner]) resistance coupling ground
    adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
    write_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
    puts "corner $corner: resistance x$resistance, coupling x$coupling, ground x$ground"
}
