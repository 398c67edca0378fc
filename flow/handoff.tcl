# Hand-off views of the routed block at one corner: abstract LEF, SPEF and a timing model
set results $::env(RESULTS)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $results/final.def
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(HANDOFF_SRAM_LIB)

# Abstract, from the slow session alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# Parasitics of this corner, from flow/extract.tcl
read_spef $views/$::env(DESIGN)_$corner.spef

# Timing model
# The constraints come without their port drivers and loads, since a driver's cell would count into every arc of
# the model and a load at the outputs would shift every output table by its value.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
