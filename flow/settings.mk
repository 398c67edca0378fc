# HOMER-AME flow settings, by stage. Each stage's list of names goes into its input sum.

# Whole flow
DESIGN = homer_ame
LANES = 1
THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
FLOW_SETTINGS = DESIGN LANES THREADS PLATFORM_DIR TECH_LEF CELL_LEF CELL_SLOW_LIB CELL_FAST_LIB SRAM SRAM_LEF SRAM_SLOW_LIB SRAM_FAST_LIB

# Synthesis
# Scan cells, the clock gate without a test enable and the platform's barred cells stay out of mapping. The scan stage
# brings the scan cells, and the RTL instantiates its clock gates.
DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_SETTINGS = DONT_USE

# Floorplan
# The outline came from CORE_UTILIZATION of the synthesized cells and the SRAMs, with flops at the area of their scan
# twins, and is frozen as CORE_SIZE ("W H" in um) since RTL freeze.
CORE_UTILIZATION = 62
CORE_ASPECT = 4
CORE_SIZE = 4200.96 1050.84
CORE_MARGIN = 2.4
SITE = CoreSite
MACRO_HALO = 10
MACRO_SPACING = 10
# Lane columns: stage s of LANE_STAGES stands at (s - 0.5) / LANE_STAGES of the lane's length. The parameter pair is
# centred over the stage between its read and its landing, the playback pair over the stage that sends the sample.
LANE_STAGES = 57
PARAM_STAGE = 20
PLAYBACK_STAGE = 26
NORTH_PIN_GAP = 130
SOUTH_PIN_GAP = 110
# clk and rst_n come in between the two parameter SRAMs; a gap of twice the halo leaves no rows there.
CLOCK_PIN_GAP = 20
NORTH_SOUTH_PIN_LAYER = Metal4
WEST_PIN_LAYER = Metal3
NORTH_SOUTH_PIN_PITCH = 0.96
WEST_PIN_PITCH = 2.52
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN SITE MACRO_HALO MACRO_SPACING LANE_STAGES \
    PARAM_STAGE PLAYBACK_STAGE NORTH_PIN_GAP SOUTH_PIN_GAP CLOCK_PIN_GAP NORTH_SOUTH_PIN_LAYER WEST_PIN_LAYER \
    NORTH_SOUTH_PIN_PITCH WEST_PIN_PITCH SCAN_TWINS

# Scan
# Each plain flop that synthesis may use and the scan flop that replaces it
SCAN_TWINS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
SCAN_CHAINS = 16
# Asynchronous input pins: a flop that samples one is a synchronizer's first stage, where no chain may end
SCAN_ASYNC_INPUTS = rst_n ring_rst_n
SCAN_SETTINGS = SCAN_TWINS SCAN_CHAINS SCAN_ASYNC_INPUTS

# Power grid
# TopMetal1 pairs sit at the chip's TopMetal2 pitch, so that every chip strap crosses a block strap of its net.
GRID_TOP_PITCH = 75.6
GRID_TOP_WIDTH = 4.0
GRID_TOP_OFFSET = 18.9
# Metal5 core straps over the logic meet no rail and carry almost no current, so they are left out (0) for Metal5's tracks.
GRID_CORE_STRAPS = 0
GRID_STRAP_PITCH = 30.24
GRID_STRAP_WIDTH = 1.2
# Metal5 straps lie midway between two rails, clear of the pads of the rails' via stacks to TopMetal1
GRID_STRAP_OFFSET = 1.29
GRID_SRAM_STRAP_PITCH = 15.0
GRID_SRAM_STRAP_WIDTH = 2.0
GRID_SRAM_STRAP_OFFSET = 3.0
PDN_SETTINGS = GRID_TOP_PITCH GRID_TOP_WIDTH GRID_TOP_OFFSET GRID_CORE_STRAPS GRID_STRAP_PITCH GRID_STRAP_WIDTH GRID_STRAP_OFFSET \
    GRID_SRAM_STRAP_PITCH GRID_SRAM_STRAP_WIDTH GRID_SRAM_STRAP_OFFSET SRAM MACRO_HALO

# Placement
SIGNAL_LAYERS = Metal1-Metal5
# Global-route capacity kept back per layer, which the placer also reads for routability
LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
PLACE_DENSITY = 0.70
# Cells and SRAMs over the core after placement, held by tests/check_floorplan.tcl
PLACE_UTILIZATION_MAX = 70
PLACE_TIMING_DRIVEN = 1
PORT_BUFFER = sg13g2_buf_4
# Lane pipeline registers go to bit slices, and each SRAM output to a landing flop at its pin. Slice registers are
# named laneN_ or stageN_.
SLICE_PLACEMENT = 1
SLICE_REGISTERS = ^(lane|stage)[0-9]+_
# Scan enable tree: the kit's fanout limit per buffer, and the cell of each level from the pins up, the last one for
# every level above
SCAN_ENABLE_FANOUT = 8
SCAN_ENABLE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
PLACE_SETTINGS = SIGNAL_LAYERS LAYER_ADJUSTMENTS PLACE_DENSITY PLACE_TIMING_DRIVEN PORT_BUFFER SLICE_PLACEMENT SLICE_REGISTERS \
    SCAN_ENABLE_BUDGET SCAN_ENABLE_FANOUT SCAN_ENABLE_CELLS \
    SRAM MACRO_HALO LANE_STAGES

# Clock tree
# Leaf clusters hold 8 sinks, the kit's fanout limit. Repair aims past zero by the margins, which cover the step from
# estimated to extracted wires; the hold margin also covers the SRAM inputs, whose fast-corner hold times are long.
# Repair sees the nominal extraction, where sign-off's fast corner has 12% less capacitance, and its working parasitics
# read kinder than a fresh extraction. On the r2 layout the worst SRAM input held +0.082 ns in the flow and +0.030 at
# sign-off (31 ps from capacitance, 21 from the working parasitics), so the hold margin carries those 52 ps.
# The setup margin carries sign-off's 12% more capacitance at the slow corner in the same way. With 0.1 ns, a weak
# gate into a long wire read +0.126 ns in repair and -0.110 ns on that corner's set.
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.15
SETUP_MARGIN = 0.25
HOLD_MARGIN = 0.14
# The scan enable tree's budget in repair. Shift mode leaves the tree 20 ns (the 40 ns period less the scan ports' 50%
# input budget), and the tree is designed for 5 ns of it. Repair sees less, since it trades any slack that it sees
# for smaller cells and rebuilds the tree as it does: with 5 ns the clock gates' test enables were left 14.9 ns of
# shift slack, with 3.5 ns 16.1 ns (closure record c1).
SCAN_ENABLE_BUDGET = 3.5
CTS_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN \
    SCAN_ENABLE_BUDGET SIGNAL_LAYERS LAYER_ADJUSTMENTS DONT_USE

# Routing
CLOCK_LAYERS = Metal2-Metal5
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
# Fill without decap cells, which break the Metal1 rules
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ROUTE_SETTINGS = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS SETUP_MARGIN \
    HOLD_MARGIN SCAN_ENABLE_BUDGET DONT_USE

# Pictures
PICTURE_WIDTH = 1600
