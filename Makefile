.DEFAULT_GOAL := place

-include tools/synth.mk
include flow/config.mk

NETLIST ?= build/synth/leucite_sfu.v
SDC_FILE ?= constraints/leucite_sfu_func.sdc
SIGNOFF_CONFIG ?= signoff/leucite_sfu.toml
LAYOUT_DIR ?= build/layout
export NETLIST SDC_FILE LAYOUT_DIR

LIBRARY_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)
COMMON_TCL = flow/util.tcl flow/config.mk

# STAGE INPUTS
# Each stage lists the files it reads and the settings it uses.
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(LIBRARY_FILES) $(COMMON_TCL) \
  flow/floorplan.tcl flow/macro_place.tcl flow/blockages.tcl flow/pins.tcl $(PIN_ORDER_FILE)
FLOORPLAN_SETTINGS = DIE_WIDTH DIE_ASPECT CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO \
  MAP_CHANNEL_HEIGHT MAP_CHANNEL_DENSITY ACT_CHANNEL_HEIGHT ACT_CHANNEL_DENSITY \
  PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL DONT_USE_CELLS
SCAN_SWAP_INPUTS = $(LAYOUT_DIR)/2_1_floorplan.odb $(SDC_FILE) $(COMMON_TCL) flow/scan_swap.tcl
SCAN_SWAP_SETTINGS =
PDN_INPUTS = $(LAYOUT_DIR)/2_2_scan_swap.odb $(COMMON_TCL) $(PDN_TCL)
PDN_SETTINGS =
GLOBAL_PLACE_INPUTS = $(LAYOUT_DIR)/2_3_pdn.odb $(SDC_FILE) $(COMMON_TCL) flow/global_place.tcl
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY
SCAN_STITCH_INPUTS = $(LAYOUT_DIR)/3_1_global_place.odb $(SDC_FILE) $(COMMON_TCL) flow/scan_stitch.tcl
SCAN_STITCH_SETTINGS = SCAN_CHAINS SCAN_SYNC_PATTERN RING_CLOCK_MUX
DETAIL_PLACE_INPUTS = $(LAYOUT_DIR)/3_2_scan_stitch.odb $(SDC_FILE) $(COMMON_TCL) flow/detail_place.tcl
DETAIL_PLACE_SETTINGS = PLACE_DENSITY
TIMING_INPUTS = $(LAYOUT_DIR)/3_3_detail_place.odb $(SDC_FILE) $(COMMON_TCL) flow/report_timing.tcl
TIMING_SETTINGS = OCV_DERATE

# STAGE SUMS
# A stage depends on its sum file alone. The sum is rewritten only when
# the content of an input or the value of a setting has changed, so a
# file with a new date but the same content reruns nothing.
define stage_sum
$(LAYOUT_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ md5sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call stage_sum,2_1_floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_sum,2_2_scan_swap,$(SCAN_SWAP_INPUTS),$(SCAN_SWAP_SETTINGS)))
$(eval $(call stage_sum,2_3_pdn,$(PDN_INPUTS),$(PDN_SETTINGS)))
$(eval $(call stage_sum,3_1_global_place,$(GLOBAL_PLACE_INPUTS),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call stage_sum,3_2_scan_stitch,$(SCAN_STITCH_INPUTS),$(SCAN_STITCH_SETTINGS)))
$(eval $(call stage_sum,3_3_detail_place,$(DETAIL_PLACE_INPUTS),$(DETAIL_PLACE_SETTINGS)))
$(eval $(call stage_sum,3_4_timing,$(TIMING_INPUTS),$(TIMING_SETTINGS)))

include tools/layout.mk

# TARGETS
.PHONY: floorplan global-place place timing picture ci-place early check-floorplan check-pin-order \
  test-check-floorplan pin-order die-size clean-layout FORCE
FORCE:

floorplan: $(LAYOUT_DIR)/2_3_pdn.odb
global-place: $(LAYOUT_DIR)/3_1_global_place.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
timing: $(LAYOUT_DIR)/reports/3_4_timing.rpt

pin-order:
	python3 flow/pin_order.py $(PIN_ORDER_FILE)

# The north and south order must match what its script writes.
check-pin-order:
	python3 flow/pin_order.py $(LAYOUT_DIR)/pin_order.tcl
	cmp $(LAYOUT_DIR)/pin_order.tcl $(PIN_ORDER_FILE)

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(TECH_LEF) --lef $(SC_LEF) \
  $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef))

check-floorplan: $(LAYOUT_DIR)/3_3_detail_place.def $(LAYOUT_DIR)/3_1_global_place.def
	$(FLOORPLAN_CHECK) --first-placement $(LAYOUT_DIR)/3_1_global_place.def \
	  --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE_LIMIT) $(LAYOUT_DIR)/3_3_detail_place.def

# The checker must reject the committed bad floorplan with exit code 1,
# for its flipped SRAMs and its pin on TopMetal2, not crash on it.
test-check-floorplan:
	@mkdir -p $(LAYOUT_DIR)/reports
	@$(FLOORPLAN_CHECK) --chains $(SCAN_CHAINS) tests/cases/bad_floorplan.def \
	  > $(LAYOUT_DIR)/reports/bad_floorplan.txt; status=$$?; \
	cat $(LAYOUT_DIR)/reports/bad_floorplan.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad floorplan"; exit 1; fi; \
	grep -q '^FAIL  macro orientation: g_lane\[0\].u_grating' $(LAYOUT_DIR)/reports/bad_floorplan.txt && \
	grep -q '^FAIL  TopMetal2 empty' $(LAYOUT_DIR)/reports/bad_floorplan.txt || \
	  { echo "FAIL: the bad floorplan was not rejected for its known faults"; exit 1; }
	@echo "check_floorplan.py rejected the bad floorplan"

# The early sign-off reads the stitched placement, which has every port
# that the constraints name driven.
early: $(LAYOUT_DIR)/3_2_scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# CI runs the flow through the first global placement and the stitch.
ci-place: check-pin-order test-check-floorplan ci-place-checks
	$(FLOORPLAN_CHECK) --first-placement $(LAYOUT_DIR)/3_1_global_place.def \
	  --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE_LIMIT) $(LAYOUT_DIR)/3_2_scan_stitch.def
	$(MAKE) early

picture: doc/layout.png

doc/layout.png: $(LAYOUT_DIR)/3_3_detail_place.def flow/save_image.tcl
	@mkdir -p doc
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ DEF_FILE=$< openroad -exit -no_splash flow/save_image.tcl

clean-layout:
	rm -rf $(LAYOUT_DIR)
