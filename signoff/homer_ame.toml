include = ["signoff/homer_ame.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Every tool gets three times its default time-out, so the kit's first extra DRC deck has 540 minutes where it took 82
# in sign-off r5 and over 180 on a busier host. Its Act.c check runs on one thread and grows with the square of the
# row length (run record DRC run time d1). No limit changes.
patience = 3

# The tester shifts both domains from one 25 MHz clock, so in shift mode clk and ring_clk have one phase. Functional
# mode bounds every path between them by set_max_delay, so there they stay unrelated.
related_clocks = [["clk", "ring_clk"]]

# The flow's results; a run on a kept copy of them gives -D results=FOLDER.
[vars]
results = "build/homer_ame"

[files]
synth = "$results/1_synth.v"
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

# Own checks, each seen to fail on a built file that a script spoils in the copy

[[fault]]
name = "slice_bit_moved_along_row"
build = "python3 tests/faults/edit_def.py build/homer_ame/final.def --move 'u_mul_voltage.stage1_exponent.5.' 18.9 0"
command = "make check-slices"
says = "FAIL slices"
needs = ["build/homer_ame/final.def", "build/homer_ame/5_place_slices.txt"]

[[fault]]
name = "parameter_sram_turned"
build = "python3 tests/faults/edit_def.py build/homer_ame/5_place.def --orient 'u_param_a.u_macro' FN"
command = "make check-floorplan"
says = "FAIL sram_rows"
needs = ["build/homer_ame/5_place.def"]

[[fault]]
name = "port_register_off_tree"
build = "python3 tests/faults/edit_def.py build/homer_ame/6_cts.def --reconnect '^close_pin.0.._DFF' CLK clk"
command = "make check-clock"
says = "is not on a built tree"
needs = ["build/homer_ame/6_cts.def"]
release = true

[[fault]]
name = "scan_input_tied_low"
build = "python3 tests/corrupt_netlist.py build/homer_ame/final.v build/homer_ame/final.v --tie-scan-input 'u_mul_voltage.stage1_exponent.5.'"
command = "make scan-check"
says = "SCAN FAIL"
needs = ["build/homer_ame/final.v", "build/homer_ame/final.def"]
release = true

[[fault]]
name = "reset_pin_tied_inactive"
build = "python3 tests/corrupt_netlist.py build/homer_ame/final.v build/homer_ame/final.v --cut-reset 'u_playback_streamer.amp_pb_valid._DFF'"
command = "make reset-check"
says = "RESET FAIL"
needs = ["build/homer_ame/final.v"]
release = true
