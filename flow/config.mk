# DESIGN
export DESIGN_NAME = leucite_sfu
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SPEED GRADE
# The layout is built under the 140 MHz grade's constraints and is signed off at both grades.
export SFU_GRADE ?= 140

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# FLOORPLAN
# The die width is the one outline figure. The core must hold the cells at
# 46 % utilization with the scan flops already swapped in:
#   core_area = (cell_area_with_scan + 459640) / 0.46
# with 459,640 um2 for the four SRAMs. The die is 1.6 times as wide as it
# is high and the core sits CORE_MARGIN inside it on every side, so
#   (W - 2m) * (W / 1.6 - 2m) = core_area
# and W is the positive root. 'make die-size' solves this from the netlist.
export DIE_WIDTH ?= 2694.20
export DIE_ASPECT = 1.6
export CORE_MARGIN = 20
export TARGET_UTILIZATION = 0.46
export PLACE_SITE = CoreSite

# MACRO PLACEMENT
export MACRO_PLACE_HALO = 15
# The SRAM stacks stand this far in from the west and east core edges. Flush
# with the edge, the wires between the lane 0 SRAMs and the BIST port had
# only the 20 um core margin beside the mirror SRAM and overflowed there; a
# 30 um gap still overflowed with the synthesized netlist.
export SRAM_EDGE_GAP = 60.48
export MAP_CHANNEL_HEIGHT = 100
export MAP_CHANNEL_DENSITY = 30
export READ_REGISTER_ROWS = 3
export MAP_MOUTH_HEIGHT = 260
export MAP_CORNER_MARGIN = 40
export MAP_EXIT_WIDTH = 80
export ACT_CHANNEL_HEIGHT = 120
export ACT_CHANNEL_DENSITY = 30

# PINS
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_ORDER_FILE = flow/pin_order.tcl

# POWER GRID
export PDN_TCL = flow/pdn.tcl

# SCAN
export SCAN_CHAINS = 8
export SCAN_BALANCE_LIMIT = 1.10
# Flops of a synchronizer are found by name as well as by structure.
export SCAN_SYNC_PATTERN = sync|stage1_q
export RING_CLOCK_MUX = u_ring_clock_mux

# SPARE CELLS
# Groups of spare cells stand on a grid of this pitch, each with its own
# ties; the plan's section Spare cells derives the mix and the pitch.
export SPARE_MIX = sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_and4_1 1 \
  sg13g2_and2_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2
export SPARE_HIGH_MASTERS = sg13g2_and4_1 sg13g2_and2_1 sg13g2_nand2_1
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 125
export SPARE_REACH = 150
export SPARE_REACH_MARGIN = 15
export SPARE_CHANNEL_CLEARANCE = 40

# The ID word's tie cells, one a bit, by name
export ID_TIE_PATTERN = ^u_ring_ctrl\.u_id\.g_bit\\?\[([0-9]+)\\?\]\.g_(high|low)\.u_cell

# PLACEMENT
export PLACE_DENSITY = 0.65
export PLACE_SEED ?= 1
# Synchronizer stages stand one above the other, a row (3.78 um) apart;
# the flow stops where repair has put them farther apart than this.
export SYNC_STAGE_DISTANCE = 4
export NETWORK_CELLS = u_benes.*
export NETWORK_PADDING = 1
# Buffer at each end of the BIST chains' own branch to lane 1
export BIST_CHAIN_BUFFER = sg13g2_buf_4
# Core reset tree: Liberty's fanout limit of 8 at each buffer
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFER = sg13g2_buf_4
export RESET_TREE_ROOT_BUFFER = sg13g2_buf_16

# TIMING
export OCV_DERATE = 0.05
# The kit's extraction rules are nominal. Sign-off scales their capacitance
# by the spread of the kit's other rule sets at the slow and fast corners,
# and the routed repair and the final report do the same.
export RC_SCALE_MAX = 1.12
export RC_SCALE_MIN = 0.88

# CLOCK TREE
# The tree is built by script, from the pin through group taps and gate
# copies to two-level local trees; the plan's section Clock tree derives the
# levels. The library's fanout limit of 8 holds on clock nets too.
export CTS_TOP_BUFFER = sg13g2_buf_16
export CTS_DISTRIBUTOR_BUFFER = sg13g2_buf_4
export CTS_FREE_BUFFER = sg13g2_buf_1
export CTS_PAD_BUFFER = sg13g2_buf_2
export CTS_LOCAL_BUFFER = sg13g2_buf_8
export CTS_LEAF_BUFFER = sg13g2_buf_2
export CTS_CLUSTER_SIZE = 8
export CTS_GATE_CELL = sg13g2_slgcp_1
export CTS_PAD_THRESHOLD = 0.08
export CTS_PAD_REFERENCE = 0.9
export CTS_PAD_ROUNDS = 3
# The ring tree's mean runs at least 0.12 ns behind core_clk's in shift mode.
export CTS_RING_SHIFT_LATE = 0.20
export CTS_LOCAL_REGISTERS = 64
export CTS_LOCAL_SPAN = 250
export CTS_LEAF_SPAN = 150
# Taps: clock, group, top-level instances, number of taps
export CTS_TAP_GROUPS = core lane0 {g_lane[0]} 8 core lane1 {g_lane[1]} 8 core network {u_slots u_frame} 1 \
  core capture {u_capture} 2 core actuator {u_act} 1 core bist {u_bist} 1 \
  ring ring_lane0 {g_ring_lane[0]} 2 ring ring_lane1 {g_ring_lane[1]} 2 ring ring_map {u_ring_map} 1
# This many spare groups, those nearest the ring units, get a ring_clk leaf
# within the reach, which keeps a margin to SPARE_REACH for legalization.
export CTS_SPARE_RING_GROUPS = 66
export CTS_SPARE_RING_REACH = 120
# The repair after the tree legalizes its new cells with the tree's cells
# held, so that no leaf leaves the full map channels.
export CTS_REPAIR_HOLD_TREE = 1
# Trim of the routed tree: leaves early against the reference quantile of
# their clock get pads, and late ones a stronger cell.
export CLOCK_TRIM_REFERENCE = 0.75
export CLOCK_TRIM_THRESHOLD = 0.08
export CLOCK_TRIM_LATE = 0.15
export CLOCK_LEAF_SLEW = 0.20
export CLOCK_TRIM_MAX_MOVE = 20
# Targets of make clock-tree, func mode at the slow corner
export CLOCK_INSERTION_TARGET = 2.8
export CLOCK_SPREAD_TARGET = 0.35
# Clock nets above the registers route on the top signal layers.
export CLOCK_MIN_ROUTING_LAYER = Metal4

# SRAM clock pins are clocked ahead of the registers, within this window.
# At 7.14 ns the read path leaves 7.14 - 0.214 - 6.89 = 0.04 ns for the wire
# and the read register's setup, so the SRAMs are clocked about 0.7 ns early.
# The feed buffer drives the wire of up to 2.5 mm from the tree net to the tap.
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export SRAM_CLOCK_FEED_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_TAP_DRIVERS = sg13g2_buf_16
export SRAM_CLOCK_EARLY = 0.70
export SRAM_CLOCK_EARLY_MIN = 0.50
export SRAM_CLOCK_EARLY_MAX = 1.40
export SRAM_CLOCK_TAP_DELAY = 0.12
export SRAM_CLOCK_TAP_REACH = 2500

# TIMING REPAIR
# The SRAMs' own hold margin is added to the hold uncertainty of core_clk at
# their clock pins.
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.05
# The routed repairs extract wires with less resistance than sign-off does
# (vias and the double-width clock trunks), so they read paths better than
# sign-off. Compared endpoint by endpoint on one layout, the gap reached
# 0.125 ns at the slow corner on the setup paths that the repair leaves near
# its aim, and 0.105 ns at the fast corner on the shift-mode hold paths from
# ring registers into core registers (0.057 on the other hold paths). Setup
# after routing aims for the 140 MHz grade's 0.10 ns goal plus that gap, and
# the ring crossings alone are asked for the hold gap on top of the hold
# margin.
export ROUTED_SETUP_SLACK_MARGIN = 0.23
export SHIFT_CROSSING_HOLD_MARGIN = 0.11
export CORE_HOLD_UNCERTAINTY = 0.05
export SRAM_HOLD_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SRAM PIN DRIVERS
# After routing, an SRAM input whose slew is over 80 % of its limit (0.595 ns
# slow, 0.38 ns fast) gets a buffer beside the pin, placed no farther than
# the search distance from it.
export SRAM_PIN_BUFFER = sg13g2_buf_2
export SRAM_SLEW_TARGET_SLOW = 0.476
export SRAM_SLEW_TARGET_FAST = 0.304
export SRAM_ECO_SEARCH = 60

# GLOBAL ROUTE
# With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the global route
# overflowed beside the lane 0 SRAMs and over the Benes network. Detailed
# routing takes under two minutes here, so the global router gets more of
# each layer. With the read registers in the map channels, 0.3 on Metal2
# still overflowed below the lane 0 mirror SRAM.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export GRT_CONGESTION_ITERATIONS = 100

# DETAILED ROUTE AND FILL
# Decap cells break the kit's rule M1.b, so the rows get plain fill alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
export KLAYOUT_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                   $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# THREADS
export NUM_CORES = 8

# FOUR-LANE DERIVATIVE
# SFU_LANES = 4 (flow/lanes.mk) replaces the settings that differ.
ifeq ($(SFU_LANES),4)
include flow/config_x4.mk
endif
