# DESIGN
export DESIGN_NAME = leucite_sfu
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# FLOORPLAN
# The die width is the one outline figure. The core must hold the cells at
# 46 % utilization with the scan flops already swapped in:
#   core_area = (cell_area_with_scan + 459640) / 0.46
# with 459,640 um2 for the four SRAMs. The die is 1.6 times as wide as it
# is high and the core sits CORE_MARGIN inside it on every side, so
#   (W - 2m) * (W / 1.6 - 2m) = core_area
# and W is the positive root. 'make die-size' solves this from the netlist.
export DIE_WIDTH ?= 2235.36
export DIE_ASPECT = 1.6
export CORE_MARGIN = 20
export TARGET_UTILIZATION = 0.46
export PLACE_SITE = CoreSite

# MACRO PLACEMENT
export MACRO_PLACE_HALO = 15
export MAP_CHANNEL_HEIGHT = 100
export MAP_CHANNEL_DENSITY = 40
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

# PLACEMENT
export PLACE_DENSITY = 0.65

# TIMING
export OCV_DERATE = 0.05

# THREADS
export NUM_CORES = 8
