# Flow settings by stage

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_KIT_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SC_LEF = $(BUILD)/kit/sky130_fd_sc_hd_merged.lef
export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF = $(SRAM_KIT)/lef/$(SRAM_NAME).lef
SRAM_KIT_LIB = $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF = $(BUILD)/kit/$(SRAM_NAME).lef
export SRAM_LIB = $(BUILD)/kit/$(SRAM_NAME)_TT_1p8V_25C.lib

# Probe cells carry metal on every layer and lpflow cells belong to power
# domains. and2_0 broke npc.2 beside decap fillers on the first routed layout.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

export THREADS ?= 8
export SDC_FILE = constraints/func.sdc
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/concentrator.sdc
COMMON_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST SRAM_NAME DONT_USE_CELLS SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    REPAIR_MARGINS CLK_SETUP_UNCERTAINTY

# synthesis
export SYNTH_EFFORT = medium
export SYNTH_SDC = $(SDC_FILE)
SYNTH_SETTINGS = N_BANKS SYNTH_EFFORT DONT_USE_CELLS

# floorplan
# Die and core in um, derived in the specification (section Floorplan) from
# the frozen RTL at 46% utilization and 4:1; the floorplan check holds the
# netlist to them.
export DIE_AREA = 0 0 4749.96 1204.96
export CORE_AREA = 10.12 10.88 4739.84 1194.08
export CORE_UTILIZATION = 0.46
export CORE_ASPECT = 4.0
export SOUTH_BAND = 100
export NORTH_BAND_MIN = 300
export MACRO_HALO = 10
export MACRO_TOP_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8
export READ_STRIP = 30
export TAP_DISTANCE = 14
export PIN_LAYER_NORTH_SOUTH = met2
export PIN_LAYER_WEST = met3
export LINK_PIN_PITCH = 5.52
export ADMISSION_REGION = 160 120
export SLOT_DEPTH = 50
export LANE_DEPTH = 80
# Spares, sized in the specification (section Floorplan, spare cells). The
# strip beside admission_control serves the hysteresis change, whose twelve
# new flops take its flops on the loop's clock tap. A module stands at each
# of SPARE_COLUMNS places in the south band and at each share of the north
# band's height, and beside each read strip. Repeater clusters stand in the
# channels east of SPARE_CHANNELS at each share of the SRAM row's height, a
# pitch that a buf_4 drives well inside the slew margin at ss.
export SPARE_CELLS = nand2_2 8 nor2_2 8 inv_2 8 a21oi_2 6 o21ai_0 6 mux2_2 4 xor2_2 4 buf_4 4 sdfrtp_1 16
export SPARE_MODULE = nand2_2 2 nor2_2 2 inv_2 2 a21oi_2 1 o21ai_2 1 mux2_2 2 xor2_2 1 buf_4 2 buf_8 1 \
    dlygate4sd3_1 1 diode_2 2 sdfrtp_1 2
export SPARE_GATE_CELL = sdlclkp_1
export SPARE_MODULE_WIDTH = 40
export SPARE_COLUMNS = 11
export SPARE_NORTH_ROWS = 0.3 0.75
export SPARE_CHANNEL = buf_4 12 buf_8 4 inv_2 2 dlygate4sd3_1 2 diode_2 4
export SPARE_CHANNEL_SHARES = 0.25 0.5 0.75
export SPARE_CHANNELS = 2 3 4
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA SOUTH_BAND NORTH_BAND_MIN MACRO_HALO MACRO_TOP_PITCH \
    MACRO_TOP_OFFSET READ_STRIP TAP_DISTANCE PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST LINK_PIN_PITCH ADMISSION_REGION SLOT_DEPTH LANE_DEPTH SPARE_CELLS

# power grid
export PDN_RAIL_WIDTH = 0.48
export PDN_M4_WIDTH = 1.6
export PDN_M4_PITCH = 110.4
export PDN_M5_WIDTH = 3.2
export PDN_M5_PITCH = 55.2
export PDN_MACRO_STRAP = 1.6
PDN_SETTINGS = PDN_RAIL_WIDTH PDN_M4_WIDTH PDN_M4_PITCH PDN_M5_WIDTH PDN_M5_PITCH PDN_MACRO_STRAP

# scan
export SCAN_CLK_CHAINS = 7
# Spare clusters placed after global placement: cells beside each bit of the
# occupancy and link output registers, and a pool at their centroid. A
# snapshot of occupancy starts a long leg across the SRAM row, so its flops
# are of drive 4.
export SPARE_ADMISSION_BIT = sdfrtp_4 1
export SPARE_ADMISSION_POOL = buf_4 4 buf_8 2 diode_2 2
export SPARE_LINK_BIT = mux2_2 1
export SPARE_LINK_POOL = nand2_2 4 nor2_2 4 inv_2 4 a21oi_2 2 o21ai_2 2 xor2_2 2 buf_4 16 buf_8 4 dlygate4sd3_1 4 diode_2 4
SCAN_SETTINGS = SCAN_CLK_CHAINS SPARE_MODULE SPARE_COLUMNS SPARE_NORTH_ROWS SPARE_CHANNEL SPARE_CHANNEL_SHARES SPARE_CHANNELS SOUTH_BAND MACRO_HALO READ_STRIP SPARE_GATE_CELL SPARE_MODULE_WIDTH SPARE_ADMISSION_BIT SPARE_ADMISSION_POOL SPARE_LINK_BIT SPARE_LINK_POOL

# margins in setup repair, in ns on top of the clock's, for the admission
# loop and for the APB read data whose fan-in the hysteresis ECO takes over
export REPAIR_MARGINS = u_admission.occupancy* 1.5 u_admission.level* 1.5 u_apb_bridge.access_rdata* 0.8
export CLK_SETUP_UNCERTAINTY = 0.35

# placement
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PLACE_DENSITY = 0.55
export PLACE_SEED = 1
export PORT_BUFFER = sky130_fd_sc_hd__buf_2
export SRAM_DATA_BUFFER = sky130_fd_sc_hd__buf_8
# clk reset tree: trunk hops and spine in um, leaf clusters of at most
# RESET_TREE_CLUSTER sinks and RESET_TREE_SPAN um of half-perimeter, at most
# RESET_TREE_FANOUT leaves on a net. Drivers are sized on the placement
# estimate to RESET_TREE_SLEW ns at ss (leaves to RESET_TREE_LEAF_SLEW) and
# RESET_TREE_CAP of their limit. The routed margins are 0.625 ns and 0.85,
# and the leaves take up to three more reset pins each from the ECO and
# again from a metal change.
export RESET_TREE_TRUNK_CELL = buf_16
export RESET_TREE_BAND_CELL = buf_8
export RESET_TREE_LEAF_CELL = buf_4
export RESET_TREE_HOP = 600
export RESET_TREE_SPINE_OFFSET = 30
export RESET_TREE_CLUSTER = 16
export RESET_TREE_FANOUT = 6
export RESET_TREE_SPAN = 250
export RESET_TREE_SLEW = 0.5
export RESET_TREE_LEAF_SLEW = 0.3
export RESET_TREE_CAP = 0.5
PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED PORT_BUFFER SRAM_DATA_BUFFER RESET_TREE_TRUNK_CELL RESET_TREE_BAND_CELL \
    RESET_TREE_LEAF_CELL RESET_TREE_HOP RESET_TREE_SPINE_OFFSET RESET_TREE_CLUSTER RESET_TREE_FANOUT RESET_TREE_SPAN RESET_TREE_SLEW RESET_TREE_LEAF_SLEW RESET_TREE_CAP LANE_DEPTH MACRO_HALO

# global-route estimate after placement
export ROUTE_ADJUST = met1 0.45 met2 0.35 met3 0.1 met4 0.1
CONGESTION_SETTINGS = ROUTE_ADJUST

# clock trees and repair against them
# Trunk and spine in um. The spine runs this far above the SRAM row, and its
# rule multiplies width and spacing by CTS_TRUNK_RULE.
export CTS_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
export CTS_TRUNK_PITCH = 1100
export CTS_TRUNK_RULE = 2
export CTS_SPINE_OFFSET = 15
export CTS_GATE_DISTANCE = 150
# Taps are evened out by chains of CTS_DELAY_CELL, each about CTS_DELAY_STEP
# ns at ss and at most CTS_DELAY_MOST a tap.
export CTS_DELAY_CELL = sky130_fd_sc_hd__clkbuf_2
export CTS_DELAY_STEP = 0.12
export CTS_DELAY_MOST = 8
export CTS_MAX_SKEW = 0
export CTS_LOOP_SINKS = u_admission.* u_config_regs.* u_formatter.drain* u_crossbar.half_packed* spare_hys_*
export CTS_LOOP_SKEW = u_admission.level[*] 4
export HOLD_MARGIN = 0.15
CTS_SETTINGS = CTS_TRUNK_CELL CTS_TRUNK_PITCH CTS_TRUNK_RULE CTS_SPINE_OFFSET CTS_GATE_DISTANCE \
    CTS_DELAY_CELL CTS_DELAY_STEP CTS_DELAY_MOST CTS_MAX_SKEW CTS_LOOP_SINKS CTS_LOOP_SKEW HOLD_MARGIN ROUTE_ADJUST

# routing
export SLEW_MARGIN = 20
export CAP_MARGIN = 15
export SLEW_ROUNDS = 3
export ROUTED_REPAIR_DONT_USE = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
export SETUP_MARGIN = 0.1
export SETUP_ROUNDS = 2
export SRAM_CLOCK_AHEAD = 0.3
export SRAM_CLOCK_CELL = sky130_fd_sc_hd__clkbuf_2
export MAX_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# ohms a cut, as the PDK documents them; the technology LEF leaves them out,
# and extraction would take every via as a short
export VIA_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 30
export ANTENNA_ROUNDS = 3
export DATA_PIN_STRIP = 40
export DATA_PIN_MET4_CUT = 0.9
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
ROUTE_SETTINGS = ROUTE_ADJUST SLEW_MARGIN CAP_MARGIN SLEW_ROUNDS ROUTED_REPAIR_DONT_USE SETUP_MARGIN SETUP_ROUNDS SRAM_CLOCK_AHEAD SRAM_CLOCK_CELL MAX_RC_RULES VIA_RESISTANCE HOLD_MARGIN DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS \
    DATA_PIN_STRIP DATA_PIN_MET4_CUT FILL_CELLS

# GDS
export SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(SRAM_KIT)/gds/$(SRAM_NAME).gds
export GDS_LAYERS = $(PLATFORM_DIR)/sky130hd.lyt
GDS_SETTINGS = TECH_LEF SC_LEF SC_GDS SRAM_GDS GDS_LAYERS

# functional ECO of the hysteresis revision
# Registers that the revision adds or whose next state it changes, by RTL
# name with * as the wildcard. Each new register is paired with the same bit
# of an older register of its kind, whose clock, reset and scan enable it
# must share.
export ECO_REGISTERS = u_admission.level[*] u_config_regs.pending_hysteresis[*] u_config_regs.hysteresis[*] \
    u_apb_bridge.access_rdata[0] u_apb_bridge.access_rdata[1] u_apb_bridge.access_rdata[2] \
    u_apb_bridge.access_rdata[3] u_apb_bridge.access_rdata[4] u_apb_bridge.access_rdata[5]
export ECO_SIBLINGS = u_config_regs.pending_hysteresis u_config_regs.pending_watermark1 \
    u_config_regs.hysteresis u_config_regs.watermark1
# A new gate takes a free spare of its own cell only within this many um.
export ECO_SPARE_REACH = 100
export ECO_RESET_LOADS = 3
# The hysteresis change takes spares from the strip beside admission_control
# alone, and leaves the other clusters to later changes.
export ECO_SPARE_CLUSTERS = hys
export ECO_MOVED_LIMIT = 300
ECO_SETTINGS = ECO_REGISTERS ECO_SIBLINGS ECO_SPARE_REACH ECO_RESET_LOADS ECO_SPARE_CLUSTERS REPAIR_MARGINS CLK_SETUP_UNCERTAINTY

# metal-only change of release 1.2
# A patch cell takes the nearest free spare of its kind within SPARE_REACH
# um of where its pins lie, and the spare report counts free spares within
# the same reach of each unit. The snapshot crosses the SRAM row through the
# channel east of SRAM METAL_CHANNEL.
export SPARE_REACH = 400
export SPARE_NEEDS = nand2 1 nor2 1 inv 1 a21oi 1 o21ai 1 mux2 1 xor2 1 buf 1 dlygate4sd3 1 diode 1 sdfrtp 1
export METAL_PATCH = eco/marker_gates.tcl
export METAL_CHANNEL = 3
# A changed net from a drive-2 gate may reach this many um, so that the
# weakest such spare (a21oi_2, rising) stays within 0.75 ns at ss.
export METAL_WEAK_REACH = 130
METAL_ROUNDS = 6
# where the marker's snapshot flops take the occupancy bits: q (the flops'
# own Q, as in release 1.2) or buffer (after the strongest buffer on Q)
export METAL_SNAPSHOT_TAP ?= q
METAL_SETTINGS = SPARE_REACH METAL_PATCH METAL_CHANNEL METAL_WEAK_REACH METAL_SNAPSHOT_TAP
