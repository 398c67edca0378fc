include = ["signoff/homer_ame_eco1.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

# The tester shifts both domains from one 25 MHz clock, so in shift mode clk and ring_clk have one phase. Functional
# mode bounds every path between them by set_max_delay, so there they stay unrelated.
related_clocks = [["clk", "ring_clk"]]

# Every tool gets three times its default time-out, so the kit's first extra DRC deck has 540 minutes where it took 82
# in sign-off r5 and over 180 on a busier host. Its Act.c check runs on one thread and grows with the square of the
# row length (run record DRC run time d1). The ECO keeps the start's rows, fill and SRAMs. No limit changes.
patience = 3

# The ECO's results and its start, release 1.1's routed layout as the frozen flow rebuilds it; a run on kept copies
# gives -D results=FOLDER -D start=FOLDER.
[vars]
results = "build/homer_ame_eco1"
start = "build/homer_ame"

[files]
synth = "$results/eco_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The SRAM's Liberty limits its read data outputs to 6.4e-14 pF, a figure in farads written as picofarads that no
# wire meets. Its delay tables reach 0.064 pF, and the SDC holds the pins to that.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "SRAM read data: the Liberty capacitance limit is 6.4e-14 pF, below any load; held to the tables' 0.064 pF by the SDC"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low, and the flow swaps in scan flops and stitches the chains"

# Configuration ring to core: the request is synchronized into clk, and address, data and direction stay
# stable while it is high, so the core reads them only behind the synchronized request.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.u_frame_port.request"]
modes = ["func", "shift"]
reason = "four-phase request from the ring frame port through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.u_frame_port.request_write",
        "u_ring_slave.u_frame_port.request_address", "u_ring_slave.u_frame_port.request_data"]
modes = ["func", "shift"]
reason = "held stable by the ring side while its request is high, and read by the core behind the synchronized request"

# Core to configuration ring: the acknowledge returns through sync_2ff, with the response held until it falls.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.u_register_block.acknowledge"]
modes = ["func", "shift"]
reason = "four-phase acknowledge from the core register block through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.u_register_block.response_data", "u_ring_slave.u_register_block.response_bad"]
modes = ["func", "shift"]
reason = "held stable by the core while its acknowledge is high, and read by the ring side behind the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own reset synchronizer, and rst_n also by the ring side's copy of the core reset"

# In test mode scan_mode bypasses the reset synchronizers, so both resets reach their flops straight from the pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test mode, and the tester holds both resets inactive through shift and capture"

# The ECO holds the start's pins, outline, placement and clock tree. Its logic changes, and the patch's cells
# and the dead cells that it removes are the only differences allowed.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # The old cones' cells that ECO 1 removes, dead once the patched registers read their new cones (the ECO's
    # eco_changes.txt lists them as it removes them)
    "_104197_", "_109732_", "_104172_", "_109733_", "_100832_", "_109734_",
    "_097636_", "_104173_", "_101137_", "_109737_", "_104598_", "_109738_",
    "_104190_", "_104884_", "_104541_", "_100835_", "_104771_", "_109739_",
    "_137424_", "rebuffer12087", "_092250_", "_097739_", "_097740_", "_096085_",
    "_096086_", "_092252_", "rebuffer20407", "_097741_", "_092253_", "_097742_",
    "_092254_", "_092255_", "_092256_", "_087605_", "_092257_", "_097743_",
    "_137423_", "_137026_", "_124137_", "_137027_", "_114456_", "_124136_",
    "_114455_", "_124135_", "_114454_", "_087048_", "_108731_",
    # The flops that the patched RTL adds, each on a free leaf of the built tree: the prefetch queue's empty flag
    # (storage[0..4][64]) and the output flag, PB_EMPTY's pulse and its register block copy, and STATUS bit 8
    "u_playback_streamer.u_prefetch.storage*64*", "u_playback_streamer.amp_pb_empty*",
    "u_playback_streamer.pb_empty_pulse*", "u_ring_slave.u_register_block.pb_empty_seen*",
    "u_ring_slave.u_register_block.status_bits*8*",
]
reason = "ECO 1 removes the cells of the old cones that no longer drive anything, and adds flops that the patched RTL declares, each on a leaf of the built clock tree"

# ECO goals: no start cell moves, and the patch stays within the plan's estimate from the cone sizes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 250

# Own checks on the ECO layout, each seen to fail on a built file that a script spoils in the copy

[[fault]]
name = "start_layout_moved"
build = "python3 tests/faults/edit_def.py build/homer_ame/final.def --move 'u_mul_voltage.stage1_exponent.5.' 0.48 0"
command = "make eco-start"
says = "FAIL eco start"
needs = ["build/homer_ame/final.def"]
release = true

[[fault]]
name = "slice_bit_moved_along_row"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco1/final.def --move 'u_mul_voltage.stage1_exponent.5.' 18.9 0"
command = "make eco-check-slices"
says = "FAIL slices"
needs = ["build/homer_ame_eco1/final.def", "build/homer_ame/5_place_slices.txt"]

[[fault]]
name = "parameter_sram_turned"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco1/eco_place.def --orient 'u_param_a.u_macro' FN"
command = "make eco-check-floorplan"
says = "FAIL sram_rows"
needs = ["build/homer_ame_eco1/eco_place.def"]

[[fault]]
name = "new_flop_off_tree"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco1/final.def --reconnect '^u_playback_streamer.pb_empty_pulse._DFF' CLK clk"
command = "make eco-check-clock"
says = "is not on a built tree"
needs = ["build/homer_ame_eco1/final.def"]
release = true

[[fault]]
name = "new_flop_scan_input_tied_low"
build = "python3 tests/corrupt_netlist.py build/homer_ame_eco1/final.v build/homer_ame_eco1/final.v --tie-scan-input 'u_ring_slave.u_register_block.status_bits.8.'"
command = "make eco-scan-check"
says = "SCAN FAIL"
needs = ["build/homer_ame_eco1/final.v", "build/homer_ame_eco1/final.def"]
release = true

# The sticky PB_EMPTY bit, read back in STATUS. A cut reset on pb_empty_pulse is no fault: it loads a take of an
# empty sample, which is 0 from the first clock edge of a reset on.
[[fault]]
name = "new_flop_reset_pin_tied_inactive"
build = "python3 tests/corrupt_netlist.py build/homer_ame_eco1/final.v build/homer_ame_eco1/final.v --cut-reset 'u_ring_slave.u_register_block.status_bits.8.'"
command = "make eco-reset-check"
says = "RESET FAIL"
needs = ["build/homer_ame_eco1/final.v"]
release = true
