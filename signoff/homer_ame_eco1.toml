include = ["signoff/homer_ame_eco1.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

# The tester shifts both domains from one 25 MHz clock, so in shift mode clk and ring_clk have one phase. Functional
# mode bounds every path between them by set_max_delay, so there they stay unrelated.
related_clocks = [["clk", "ring_clk"]]

# The ECO's results and its start, release 1.1's routed layout as the frozen flow rebuilds it; a run on kept copies
# gives -D results=FOLDER -D start=FOLDER.
[vars]
results = "build/homer_ame_eco1"
start = "build/homer_ame"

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

# The ECO holds the start's pins, outline, placement and clock tree. Its logic changes, and the patch's cells
# and the dead cells that it removes are the only differences allowed.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 removes the cells of the old cones that no longer drive anything, and adds flops that the patched RTL declares, each on a leaf of the built clock tree"

# ECO goals: no start cell moves, and the patch stays within the plan's estimate from the cone sizes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 120
