# laypnr: setup, hold and limit repair on extracted wires, with detailed routing and extraction again after each round
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]

# The timer keeps the repair's working parasitics; the reports that follow take a fresh extraction.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
