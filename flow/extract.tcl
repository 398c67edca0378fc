# Nominal extraction of the routed block by the kit's rules
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/final.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_nominal.spef
