include = ["signoff/homer_ame_eco2.limits.toml", "signoff/power_sources.toml"]
design = "eco/eco2/design.json"

# The tester shifts both domains from one 25 MHz clock, so in shift mode clk and ring_clk have one phase. Functional
# mode bounds every path between them by set_max_delay, so there they stay unrelated.
related_clocks = [["clk", "ring_clk"]]

# Every tool gets three times its default time-out, so the kit's first extra DRC deck has 540 minutes where it took 82
# in sign-off r5 and over 180 on a busier host. Its Act.c check runs on one thread and grows with the square of the
# row length (run record DRC run time d1). The ECO keeps the start's rows, fill and SRAMs. No limit changes.
patience = 3

# The ECO's results and its start, release 1.2's routed layout as the frozen flow and ECO 1 rebuild it; a run on
# kept copies gives -D results=FOLDER -D start=FOLDER.
[vars]
results = "build/homer_ame_eco2"
start = "build/homer_ame_eco1"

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
    # The old cones' cells that ECO 2 removes, dead once the patched registers and clock gate read their new cones
    # (the ECO's eco_changes.txt lists them as it removes them)
    "_132775_", "_124389_", "_124391_", "_124388_", "_096726_", "_132774_", "_124390_", "_109591_", "_096725_",
    "rebuffer8020", "_132773_", "_096724_",
]
reason = "ECO 2 removes the cells of the old cones that no longer drive anything, and adds no flop"

# ECO goals: no start cell moves, and the patch stays within the plan's estimate from the cone sizes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

# Own checks on the ECO 2 layout, each seen to fail on a built file that a script spoils in the copy

[[fault]]
name = "start_layout_moved"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco1/final.def --move 'u_mul_voltage.stage1_exponent.5.' 0.48 0"
command = "make eco2-start"
says = "FAIL eco2 start"
needs = ["build/homer_ame_eco1/final.def"]
release = true

[[fault]]
name = "slice_bit_moved_along_row"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco2/final.def --move 'u_mul_voltage.stage1_exponent.5.' 18.9 0"
command = "make eco2-check-slices"
says = "FAIL slices"
needs = ["build/homer_ame_eco2/final.def", "build/homer_ame/5_place_slices.txt"]

[[fault]]
name = "parameter_sram_turned"
build = "python3 tests/faults/edit_def.py build/homer_ame_eco2/eco_place.def --orient 'u_param_a.u_macro' FN"
command = "make eco2-check-floorplan"
says = "FAIL sram_rows"
needs = ["build/homer_ame_eco2/eco_place.def"]

[[fault]]
name = "changed_flop_scan_input_tied_low"
build = "python3 tests/corrupt_netlist.py build/homer_ame_eco2/final.v build/homer_ame_eco2/final.v --tie-scan-input 'u_ring_slave.u_frame_port.done[$]'"
command = "make eco2-scan-check"
says = "SCAN FAIL"
needs = ["build/homer_ame_eco2/final.v", "build/homer_ame_eco2/final.def"]
release = true

# The request flop, whose next state ECO 2 changes. Its unknown state after a reset shows in the status byte.
[[fault]]
name = "changed_flop_reset_pin_tied_inactive"
build = "python3 tests/corrupt_netlist.py build/homer_ame_eco2/final.v build/homer_ame_eco2/final.v --cut-reset 'u_ring_slave.u_frame_port.request[$]'"
command = "make eco2-reset-check"
says = "RESET FAIL"
needs = ["build/homer_ame_eco2/final.v"]
release = true
