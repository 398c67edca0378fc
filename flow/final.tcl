# Final views: DEF, netlist and constraints
set results $::env(RESULTS)
read_db $results/7_route.odb
read_liberty $::env(CELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Views
# The netlist leaves out fill cells, which have no function and no pins but supplies.
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_sdc $results/final.sdc
