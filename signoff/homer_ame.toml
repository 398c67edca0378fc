include = ["signoff/homer_ame.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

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
