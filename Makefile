.DEFAULT_GOAL := place

include flow/lanes.mk
-include tools/synth.mk
include flow/config.mk

NETLIST ?= build/synth/leucite_sfu.v
SDC_FILE ?= constraints/leucite_sfu_func.sdc
SHIFT_SDC_FILE ?= constraints/leucite_sfu_shift.sdc
SIGNOFF_CONFIG ?= signoff/leucite_sfu.toml
# The 140 MHz grade judges the same layout under its own limits.
SIGNOFF_GRADE_CONFIG ?= signoff/leucite_sfu_140.toml
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE_CONFIG)
GRADE_DESIGN = build/design_140.json
LAYOUT_DIR ?= build/layout
export NETLIST SDC_FILE SHIFT_SDC_FILE LAYOUT_DIR

# Extraction rules of the slow and fast corners, scaled from the kit's
# nominal set
export RCX_MAX_RULES = $(LAYOUT_DIR)/rcx_max.rules
export RCX_MIN_RULES = $(LAYOUT_DIR)/rcx_min.rules

LIBRARY_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)
COMMON_TCL = flow/util.tcl flow/config.mk constraints/leucite_sfu_grade.tcl $(if $(filter 4,$(SFU_LANES)),flow/config_x4.mk)

# STAGE INPUTS
# Each stage lists the files it reads and the settings it uses.
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(LIBRARY_FILES) $(COMMON_TCL) \
  flow/floorplan.tcl flow/macro_place.tcl flow/blockages.tcl flow/pins.tcl $(PIN_ORDER_FILE)
FLOORPLAN_SETTINGS = DIE_WIDTH DIE_ASPECT CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO SRAM_EDGE_GAP \
  MAP_CHANNEL_HEIGHT MAP_CHANNEL_DENSITY READ_REGISTER_ROWS MAP_MOUTH_HEIGHT MAP_CORNER_MARGIN MAP_EXIT_WIDTH ACT_CHANNEL_HEIGHT ACT_CHANNEL_DENSITY \
  PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL DONT_USE_CELLS ID_TIE_PATTERN
SCAN_SWAP_INPUTS = $(LAYOUT_DIR)/2_1_floorplan.odb $(SDC_FILE) $(COMMON_TCL) flow/scan_swap.tcl
SCAN_SWAP_SETTINGS =
PDN_INPUTS = $(LAYOUT_DIR)/2_2_scan_swap.odb $(COMMON_TCL) $(PDN_TCL)
PDN_SETTINGS = MACRO_PLACE_HALO PDN_RAIL_VIA_COLUMNS PDN_STACK_FREE_BOX
SPARE_INPUTS = $(LAYOUT_DIR)/2_3_pdn.odb $(COMMON_TCL) flow/spare_cells.tcl
SPARE_SETTINGS = SPARE_MIX SPARE_HIGH_MASTERS SPARE_TIE_FANOUT SPARE_PITCH SPARE_REACH SPARE_REACH_MARGIN SPARE_CHANNEL_CLEARANCE MACRO_PLACE_HALO ACT_CHANNEL_HEIGHT READ_REGISTER_ROWS \
  SPARE_SPARSE_AREAS
GLOBAL_PLACE_INPUTS = $(LAYOUT_DIR)/2_4_spares.odb $(SDC_FILE) $(COMMON_TCL) flow/global_place.tcl \
  $(wildcard tools/hooks/global_place.tcl)
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED NETWORK_CELLS NETWORK_PADDING ACT_BANK_ROWS ACT_CHANNEL_HEIGHT \
  LANE_FENCE_DENSITY LANE_FENCE_CHANNEL_MARGIN LANE_FENCE_SOUTH_MARGIN LANE_OUTPUT_REGISTERS LANE_FENCE_EXCLUDE UNIT_FENCES OUTPUT_REGISTER_FENCE \
  CHANNELS_FULL_AT_PLACEMENT
SCAN_STITCH_INPUTS = $(LAYOUT_DIR)/3_1_global_place.odb $(SDC_FILE) $(COMMON_TCL) flow/scan_stitch.tcl
SCAN_STITCH_SETTINGS = SCAN_CHAINS SCAN_SYNC_PATTERN RING_CLOCK_MUX
DETAIL_PLACE_INPUTS = $(LAYOUT_DIR)/3_2_scan_stitch.odb $(SDC_FILE) $(COMMON_TCL) flow/detail_place.tcl flow/bist_chains.tcl \
  flow/reset_tree.tcl
DETAIL_PLACE_SETTINGS = PLACE_DENSITY SYNC_STAGE_DISTANCE ID_TIE_PATTERN BIST_CHAIN_BUFFER MACRO_PLACE_HALO MAP_EXIT_WIDTH \
  RESET_TREE_FANOUT RESET_TREE_BUFFER RESET_TREE_ROOT_BUFFER
TIMING_INPUTS = $(LAYOUT_DIR)/3_3_detail_place.odb $(SDC_FILE) $(COMMON_TCL) flow/report_timing.tcl
TIMING_SETTINGS = OCV_DERATE
CTS_INPUTS = $(LAYOUT_DIR)/3_3_detail_place.odb $(SDC_FILE) $(FAST_LIB_FILES) $(COMMON_TCL) flow/cts.tcl \
  $(wildcard tools/hooks/cts.tcl)
CTS_SETTINGS = CTS_TOP_BUFFER CTS_DISTRIBUTOR_BUFFER CTS_FREE_BUFFER CTS_PAD_BUFFER CTS_LOCAL_BUFFER CTS_LEAF_BUFFER \
  CTS_CLUSTER_SIZE CTS_GATE_CELL CTS_PAD_THRESHOLD CTS_PAD_REFERENCE CTS_PAD_ROUNDS CTS_RING_PAD_ROUNDS CTS_RING_SHIFT_LATE CTS_LOCAL_REGISTERS CTS_LOCAL_SPAN CTS_LEAF_SPAN CTS_TAP_GROUPS SRAM_CLOCK_BUFFER SRAM_CLOCK_FEED_BUFFER SRAM_CLOCK_TAP_DRIVERS SRAM_CLOCK_EARLY \
  SRAM_CLOCK_EARLY_MIN SRAM_CLOCK_EARLY_MAX SRAM_CLOCK_TAP_DELAY SRAM_CLOCK_TAP_REACH SRAM_CLOCK_FEED_RULE RING_CLOCK_MUX CTS_SPARE_RING_GROUPS \
  CTS_SPARE_RING_REACH CTS_LIFT_BLOCKAGES
CTS_REPAIR_INPUTS = $(LAYOUT_DIR)/4_1_cts.odb $(SDC_FILE) $(FAST_LIB_FILES) $(COMMON_TCL) flow/cts_repair.tcl \
  $(wildcard tools/hooks/cts_repair.tcl)
CTS_REPAIR_SETTINGS = SYNC_STAGE_DISTANCE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORE_HOLD_UNCERTAINTY SRAM_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
  CTS_REPAIR_HOLD_TREE
GRT_INPUTS = $(LAYOUT_DIR)/4_2_cts_repair.odb $(SDC_FILE) $(FAST_LIB_FILES) $(COMMON_TCL) flow/global_route.tcl \
  $(wildcard tools/hooks/global_route.tcl tools/hooks/global_route_layers.tcl)
GRT_SETTINGS = GRT_CONGESTION_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS \
  DIODE_CELL ANTENNA_RATIO_MARGIN
ROUTE_INPUTS = $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_DIR)/5_1_grt.guide $(LAYOUT_DIR)/reports/5_1_overflow.rpt \
  $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES) $(RCX_MAX_RULES) $(RCX_MIN_RULES) $(COMMON_TCL) flow/detail_route.tcl flow/clock_balance.tcl \
  flow/ring_crossings.tcl \
  $(wildcard tools/hooks/detail_route.tcl tools/hooks/routed.tcl tools/hooks/routed_shift.tcl)
ROUTE_SETTINGS = CTS_PAD_BUFFER CTS_PAD_ROUNDS CLOCK_TRIM_REFERENCE CLOCK_TRIM_THRESHOLD CLOCK_TRIM_LATE CLOCK_LEAF_SLEW CLOCK_TRIM_MAX_MOVE CTS_LOCAL_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_HOLD_UNCERTAINTY SRAM_HOLD_MARGIN HOLD_SLACK_MARGIN \
  ROUTED_SETUP_SLACK_MARGIN SHIFT_CROSSING_HOLD_MARGIN
ECO_INPUTS = $(LAYOUT_DIR)/5_2_route.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES) $(RCX_MAX_RULES) $(RCX_MIN_RULES) \
  $(COMMON_TCL) flow/sram_pins.tcl flow/eco.tcl flow/ring_crossings.tcl $(wildcard tools/hooks/eco.tcl tools/hooks/eco_shift.tcl)
ECO_SETTINGS = SETUP_SLACK_MARGIN ROUTED_SETUP_SLACK_MARGIN SHIFT_CROSSING_HOLD_MARGIN HOLD_SLACK_MARGIN CORE_HOLD_UNCERTAINTY SRAM_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SRAM_SLEW_TARGET_SLOW SRAM_SLEW_TARGET_FAST SRAM_ECO_SEARCH SRAM_PIN_BUFFER MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FILL_INPUTS = $(LAYOUT_DIR)/5_3_eco.odb $(COMMON_TCL) flow/fill.tcl
FILL_SETTINGS = FILL_CELLS
FINAL_INPUTS = $(LAYOUT_DIR)/5_4_fill.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(FAST_LIB_FILES) $(RCX_MAX_RULES) $(RCX_MIN_RULES) \
  $(COMMON_TCL) flow/sram_pins.tcl flow/final.tcl $(wildcard tools/hooks/final.tcl)
FINAL_SETTINGS =

# Settings that every stage reads: the speed grade selects the constraints.
COMMON_SETTINGS = SFU_GRADE

# STAGE SUMS
# A stage depends on its sum file alone. The sum is rewritten only when
# the content of an input or the value of a setting has changed, so a
# file with a new date but the same content reruns nothing.
define stage_sum
$(LAYOUT_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ md5sum $(2); printf '%s\n' $(foreach v,$(3) $(COMMON_SETTINGS),'$(v)=$($(v))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call stage_sum,2_1_floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_sum,2_2_scan_swap,$(SCAN_SWAP_INPUTS),$(SCAN_SWAP_SETTINGS)))
$(eval $(call stage_sum,2_3_pdn,$(PDN_INPUTS),$(PDN_SETTINGS)))
$(eval $(call stage_sum,2_4_spares,$(SPARE_INPUTS),$(SPARE_SETTINGS)))
$(eval $(call stage_sum,3_1_global_place,$(GLOBAL_PLACE_INPUTS),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call stage_sum,3_2_scan_stitch,$(SCAN_STITCH_INPUTS),$(SCAN_STITCH_SETTINGS)))
$(eval $(call stage_sum,3_3_detail_place,$(DETAIL_PLACE_INPUTS),$(DETAIL_PLACE_SETTINGS)))
$(eval $(call stage_sum,3_4_timing,$(TIMING_INPUTS),$(TIMING_SETTINGS)))
$(eval $(call stage_sum,4_1_cts,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(eval $(call stage_sum,4_2_cts_repair,$(CTS_REPAIR_INPUTS),$(CTS_REPAIR_SETTINGS)))
$(eval $(call stage_sum,5_1_grt,$(GRT_INPUTS),$(GRT_SETTINGS)))
$(eval $(call stage_sum,5_2_route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call stage_sum,5_3_eco,$(ECO_INPUTS),$(ECO_SETTINGS)))
$(eval $(call stage_sum,5_4_fill,$(FILL_INPUTS),$(FILL_SETTINGS)))
$(eval $(call stage_sum,6_final,$(FINAL_INPUTS),$(FINAL_SETTINGS)))

include tools/layout.mk

# RC CORNERS
$(RCX_MAX_RULES): $(RCX_RULES) scripts/scale_rcx_rules.py flow/config.mk
	@mkdir -p $(@D)
	python3 scripts/scale_rcx_rules.py --scale $(RC_SCALE_MAX) $< $@

$(RCX_MIN_RULES): $(RCX_RULES) scripts/scale_rcx_rules.py flow/config.mk
	@mkdir -p $(@D)
	python3 scripts/scale_rcx_rules.py --scale $(RC_SCALE_MIN) $< $@

# The guides are written with the global route.
$(LAYOUT_DIR)/5_1_grt.guide: $(LAYOUT_DIR)/5_1_grt.odb ;

# TARGETS
.PHONY: floorplan global-place place cts global-route route final gds clock-report check-top-metal \
  test-check-top-metal timing picture ci-place early check-floorplan check-pin-order \
  test-check-floorplan pin-order die-size clean-layout placement-picture placement-density FORCE
FORCE:

floorplan: $(LAYOUT_DIR)/2_4_spares.odb
global-place: $(LAYOUT_DIR)/3_1_global_place.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
cts: $(LAYOUT_DIR)/4_2_cts_repair.odb
global-route: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_4_fill.odb $(LAYOUT_DIR)/reports/5_1_track_use.rpt
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds check-top-metal $(LAYOUT_PICTURE) $(LAYOUT_DIR)/reports/clocks_shift.rpt \
  $(LAYOUT_DIR)/reports/5_1_track_use.rpt $(LAYOUT_DIR)/reports/6_final_sram_slew.rpt
clock-report: $(LAYOUT_DIR)/reports/clocks_shift.rpt
timing: $(LAYOUT_DIR)/reports/3_4_timing.rpt

pin-order:
	python3 flow/pin_order.py $(PIN_ORDER_ARGS) $(PIN_ORDER_FILE)

# The north and south order must match what its script writes.
check-pin-order:
	@mkdir -p $(LAYOUT_DIR)
	python3 flow/pin_order.py $(PIN_ORDER_ARGS) $(LAYOUT_DIR)/pin_order.tcl
	cmp $(LAYOUT_DIR)/pin_order.tcl $(PIN_ORDER_FILE)

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(TECH_LEF) --lef $(SC_LEF) \
  $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) --edge-gap $(SRAM_EDGE_GAP) $(if $(filter 4,$(SFU_LANES)),--lanes 4)

# An item listed in signoff/pending as floorplan-ITEM (floorplan-x4-ITEM for
# the derivative) is reported open, and a listed item that passes fails the check.
check-floorplan: $(LAYOUT_DIR)/3_3_detail_place.def $(LAYOUT_DIR)/3_1_global_place.def
	$(FLOORPLAN_CHECK) --pending signoff/pending --first-placement $(LAYOUT_DIR)/3_1_global_place.def \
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
	@$(FLOORPLAN_CHECK) --chains $(SCAN_CHAINS) --pending tests/cases/floorplan_pending.txt tests/cases/bad_floorplan.def \
	  > $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad floorplan with open items"; exit 1; fi; \
	grep -q '^OPEN  TopMetal2 empty' $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt && \
	grep -q '^FAIL  macro orientation: g_lane\[0\].u_grating' $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt && \
	grep -q '^FAIL  signoff/pending: floorplan-TopMetal2-gap is listed' $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt && \
	! grep -q 'floorplan-x4-' $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt || \
	  { cat $(LAYOUT_DIR)/reports/bad_floorplan_pending.txt; \
	    echo "FAIL: open items were not reported open, or a listed item that does not fail was not rejected"; exit 1; }
	@echo "check_floorplan.py reported the listed item open and rejected the stale row"

# The early sign-off reads the stitched placement, which has every port
# that the constraints name driven.
early: $(LAYOUT_DIR)/3_2_scan_stitch.def $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early
	signoff run $(SIGNOFF_GRADE_CONFIG) --early $< --out build/signoff/early_140

# DESIGN OF THE 140 MHZ GRADE
# design.json with core_clk at the grade's period, so that the bench and the
# power workload of that configuration run at it
$(GRADE_DESIGN): design.json constraints/leucite_sfu_grade.tcl scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py 140 design.json constraints/leucite_sfu_grade.tcl $@

# CI runs the flow through the first global placement and the stitch.
ci-place: check-pin-order test-check-floorplan ci-place-checks
	$(FLOORPLAN_CHECK) --pending signoff/pending --first-placement $(LAYOUT_DIR)/3_1_global_place.def \
	  --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE_LIMIT) $(LAYOUT_DIR)/3_2_scan_stitch.def
	$(MAKE) early

# OVERFLOW
# Detailed routing starts only from a global route without overflow. The
# figure is the total of the router's final congestion report.
$(LAYOUT_DIR)/reports/5_1_overflow.rpt: $(LAYOUT_DIR)/5_1_grt.odb
	@awk '/Final congestion report/ { final = 1 } final && $$1 == "Total" { print "overflow", $$NF; found = 1; exit } \
	  END { if (!found) exit 1 }' $(LAYOUT_DIR)/logs/5_1_grt.log > $@.new || \
	  { rm -f $@.new; echo "FAIL: no congestion report in the global route log"; exit 1; }
	@cat $@.new
	@if [ "$$(cat $@.new)" != "overflow 0" ]; then rm -f $@.new; echo "FAIL: the global route has overflow"; exit 1; fi
	@mv $@.new $@

# TRACK USE
# Track use of the global route over the Benes network, layer by layer
$(LAYOUT_DIR)/reports/5_1_track_use.rpt: $(LAYOUT_DIR)/5_1_grt.def $(LAYOUT_DIR)/5_1_grt.guide scripts/track_use.py
	python3 scripts/track_use.py --lef $(TECH_LEF) --def $(LAYOUT_DIR)/5_1_grt.def \
	  --guides $(LAYOUT_DIR)/5_1_grt.guide --layers Metal2 Metal3 Metal4 Metal5 \
	  --adjustments $(ROUTING_LAYER_ADJUSTMENTS) --output $@

# PLACEMENT SEEDS
# The route margin is judged over several placement seeds. Each seed runs
# the flow through the global route in a folder of its own, and any seed
# that overflows fails the target, after every seed has run.
ROUTE_SEEDS ?= 2 3 4 5 6
SEEDS_DIR ?= $(BUILD_DIR)/seeds

.PHONY: route-seeds test-route-seeds
route-seeds:
	@mkdir -p $(SEEDS_DIR)
	@for seed in $(ROUTE_SEEDS); do \
	  $(MAKE) LAYOUT_DIR=$(SEEDS_DIR)/$$seed PLACE_SEED=$$seed $(SEEDS_DIR)/$$seed/5_1_grt.odb \
	    $(SEEDS_DIR)/$$seed/reports/5_1_track_use.rpt > $(SEEDS_DIR)/$$seed.log 2>&1 || \
	    { mkdir -p $(SEEDS_DIR); tail -5 $(SEEDS_DIR)/$$seed.log; echo "FAIL: seed $$seed did not reach the global route"; }; \
	done
	set -o pipefail; python3 scripts/seed_table.py $(foreach seed,$(ROUTE_SEEDS),$(seed)=$(SEEDS_DIR)/$(seed)) | \
	  tee $(SEEDS_DIR)/route_seeds.rpt

# The table must fail on the committed global route with 3 cells of
# overflow, and name its seed.
test-route-seeds:
	@mkdir -p $(LAYOUT_DIR)/tests
	@python3 scripts/seed_table.py 1=$(LAYOUT_DIR) 9=tests/cases/seed_overflow > $(LAYOUT_DIR)/tests/seed_overflow.txt; \
	status=$$?; cat $(LAYOUT_DIR)/tests/seed_overflow.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the global route with overflow"; exit 1; fi; \
	grep -q '^FAIL  global route overflows with seed 9$$' $(LAYOUT_DIR)/tests/seed_overflow.txt || \
	  { echo "FAIL: the seed table did not reject the global route with overflow"; exit 1; }
	@echo "seed_table.py rejected the global route with overflow"

# CHANNEL EXITS
# Use and capacity of the horizontal gcell edges where each map channel's
# wires leave it, at the global route of the committed placement seed and of
# those of make route-seeds. Overflow at an exit on any of them fails.
EXIT_EDGE_LAYOUTS = $(PLACE_SEED)=$(LAYOUT_DIR) $(foreach seed,$(ROUTE_SEEDS),$(seed)=$(SEEDS_DIR)/$(seed))

%/reports/5_1_exit_edges.tsv: %/5_1_grt.odb flow/report_exit_edges.tcl
	@mkdir -p $(@D) $*/logs
	@LAYOUT_DIR=$* $(REPORT_RUN) flow/report_exit_edges.tcl > $*/logs/5_1_exit_edges.log 2>&1 || \
	  { tail -5 $*/logs/5_1_exit_edges.log; rm -f $@; echo "FAIL: no exit table for $*"; exit 1; }

.PHONY: exit-edges test-exit-edges
exit-edges: $(foreach layout,$(EXIT_EDGE_LAYOUTS),$(word 2,$(subst =, ,$(layout)))/reports/5_1_exit_edges.tsv)
	@mkdir -p $(SEEDS_DIR)
	set -o pipefail; python3 scripts/exit_edges.py $(EXIT_EDGE_LAYOUTS) | tee $(SEEDS_DIR)/exit_edges.rpt

# The table must fail on the exit of release 1.3's placement seed 2, whose
# lane 0 rows overflow by a track in each of three rows, and on the same
# route once without the router's congestion report and once without its log.
EXIT_TESTS = $(LAYOUT_DIR)/tests/exit_edges
test-exit-edges:
	@rm -rf $(EXIT_TESTS) && mkdir -p $(EXIT_TESTS)
	@python3 scripts/exit_edges.py 2=tests/cases/exit_overflow > $(EXIT_TESTS)/overflow.txt; \
	status=$$?; cat $(EXIT_TESTS)/overflow.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the exit with overflow"; exit 1; fi; \
	grep -q '^FAIL  the channel exits overflow on 2 (lane 0 by 3)$$' $(EXIT_TESTS)/overflow.txt || \
	  { echo "FAIL: the exit table did not reject the exit with overflow"; exit 1; }
	@echo "exit_edges.py rejected the exit with overflow"
	@cp -r tests/cases/exit_overflow $(EXIT_TESTS)/no_congestion && rm $(EXIT_TESTS)/no_congestion/reports/5_1_grt_congestion.rpt
	@python3 scripts/exit_edges.py 2=$(EXIT_TESTS)/no_congestion > $(EXIT_TESTS)/no_congestion.txt; \
	status=$$?; cat $(EXIT_TESTS)/no_congestion.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status without the congestion report"; exit 1; fi; \
	grep -q "^FAIL  2: the router's final report gives overflow 4, but its congestion report .* is missing$$" \
	  $(EXIT_TESTS)/no_congestion.txt || { echo "FAIL: the exit table did not stop for the missing report"; exit 1; }
	@echo "exit_edges.py rejected the route without its congestion report"
	@cp -r tests/cases/exit_overflow $(EXIT_TESTS)/no_log && rm $(EXIT_TESTS)/no_log/logs/5_1_grt.log
	@python3 scripts/exit_edges.py 2=$(EXIT_TESTS)/no_log > $(EXIT_TESTS)/no_log.txt; \
	status=$$?; cat $(EXIT_TESTS)/no_log.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status without the global route log"; exit 1; fi; \
	grep -q '^FAIL  cannot read .*/logs/5_1_grt.log' $(EXIT_TESTS)/no_log.txt || \
	  { echo "FAIL: the exit table did not stop for the missing log"; exit 1; }
	@echo "exit_edges.py rejected the route without its log"

# EXIT VIAS
# The power grid stage must stop when its exit window holds more than the
# one strap whose stacks it expects to remove. Widened to 50 um either side
# of the edge, lane 0's window takes in the straps 37.8 um to either side.
PDN_TEST_DIR = $(LAYOUT_DIR)/tests/exit_vias
.PHONY: test-exit-vias
test-exit-vias: $(LAYOUT_DIR)/2_2_scan_swap.odb
	@rm -rf $(PDN_TEST_DIR) && mkdir -p $(PDN_TEST_DIR)
	@cp $< $(PDN_TEST_DIR)/
	@LAYOUT_DIR=$(PDN_TEST_DIR) PDN_EXIT_HALF_WIDTH=50 $(STAGE_RUN) $(PDN_TCL) > $(PDN_TEST_DIR)/pdn.log 2>&1; \
	status=$$?; grep -E 'exit' $(PDN_TEST_DIR)/pdn.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the power grid passed a window with three straps"; exit 1; fi; \
	grep -q 'lane 0 exit window holds 3 straps' $(PDN_TEST_DIR)/pdn.log || \
	  { echo "FAIL: the power grid did not stop for the straps beside the edge"; exit 1; }
	@echo "the power grid stage rejected the widened exit window"

# CLOCK LEAVES NEAR THE SPARES
# How far each spare group lies from a leaf of the clock tree that can take
# one more register.
.PHONY: spare-leaves
spare-leaves: $(LAYOUT_DIR)/6_final.def scripts/spare_clock_leaves.py
	@mkdir -p $(LAYOUT_DIR)/reports
	set -o pipefail; python3 scripts/spare_clock_leaves.py $(PLACEMENT_LEFS) --reach $(SPARE_REACH) --ring-mux $(RING_CLOCK_MUX) $< | \
	  tee $(LAYOUT_DIR)/reports/spare_leaves.rpt

# REHEARSAL OF AN ID CHANGE
# A copy of the final layout moves ID bit REHEARSAL_BIT to its partner tie
# on the metal layers alone. The frozen and goals checks then compare the
# copy with the final layout, which must count no cell added, removed,
# resized or moved, and the spare check must read the changed ID.
REHEARSAL_DIR ?= $(BUILD_DIR)/rehearsal
REHEARSAL_BIT = 4
REHEARSAL_CONFIG ?= signoff/leucite_sfu_rehearsal.toml
REHEARSAL_SIGNOFF_DIR ?= build/signoff/leucite_sfu_rehearsal

.PHONY: id-rehearsal
$(REHEARSAL_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.odb eco/id_rehearsal.tcl $(COMMON_TCL)
	@mkdir -p $(REHEARSAL_DIR)/logs $(REHEARSAL_DIR)/reports
	set -o pipefail; LAYOUT_DIR=$(REHEARSAL_DIR) REHEARSAL_START_DB=$(LAYOUT_DIR)/6_final.odb REHEARSAL_BIT=$(REHEARSAL_BIT) \
	  $(ECO_RUN) eco/id_rehearsal.tcl 2>&1 | tee $(REHEARSAL_DIR)/logs/rehearsal.log

id-rehearsal: $(REHEARSAL_DIR)/6_final.def
	@test -s $(REHEARSAL_DIR)/reports/rehearsal_readers.txt || { echo "FAIL: the rehearsal named no reader of the bit"; exit 1; }
	readers=$$(sed 's/.*/"&"/' $(REHEARSAL_DIR)/reports/rehearsal_readers.txt | paste -sd, | sed 's/,/, /g'); \
	sed "s|^except = \[\"READERS\"\]|except = [$$readers]|" $(REHEARSAL_CONFIG) > $(REHEARSAL_DIR)/rehearsal.toml
	@! grep -q '^except = \["READERS"\]' $(REHEARSAL_DIR)/rehearsal.toml || { echo "FAIL: the readers were not written into the rehearsal's configuration"; exit 1; }
	signoff run $(REHEARSAL_DIR)/rehearsal.toml -D layout=$(LAYOUT_DIR) -D rehearsal=$(REHEARSAL_DIR) --only frozen,goals \
	  -j $(NUM_CORES) --out $(REHEARSAL_SIGNOFF_DIR)
	set -o pipefail; $(SPARE_CHECK) --id-value $$(printf '0x%04X' $$(( $(SPARE_ID_VALUE) ^ (1 << $(REHEARSAL_BIT)) ))) \
	  $(REHEARSAL_DIR)/6_final.def | tee $(REHEARSAL_DIR)/reports/spares.rpt

# MASKS OF THE REHEARSAL
# The rehearsal's GDS against the final one, layer by layer. Any change on
# a base layer fails, and a copy of the final GDS with one cell moved must
# fail for its base layers.
MASK_THREADS = $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))

.PHONY: rehearsal-masks test-rehearsal-masks
$(REHEARSAL_DIR)/6_final.gds: $(REHEARSAL_DIR)/6_final.def scripts/gds_merge.py $(GDS_FILES)
	@rm -f $@
	set -o pipefail; $(GDS_MERGE) -rd def_file=$< -rd out=$@ 2>&1 | tee $(REHEARSAL_DIR)/logs/6_gds.log
	@test -s $@

rehearsal-masks: $(REHEARSAL_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.gds
	set -o pipefail; $(MASK_DIFF) --threads $(MASK_THREADS) $(LAYOUT_DIR)/6_final.gds $(REHEARSAL_DIR)/6_final.gds \
	  --output $(REHEARSAL_DIR)/reports/masks.rpt

test-rehearsal-masks: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(REHEARSAL_DIR)/test_masks
	python3 scripts/move_gds_instance.py $< $(REHEARSAL_DIR)/test_masks/moved_cell.gds
	@status=0; $(MASK_DIFF) --threads $(MASK_THREADS) $< $(REHEARSAL_DIR)/test_masks/moved_cell.gds \
	  --output $(REHEARSAL_DIR)/test_masks/masks.rpt > $(REHEARSAL_DIR)/test_masks/masks.txt 2>&1 || status=$$?; \
	cat $(REHEARSAL_DIR)/test_masks/masks.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  base layers changed' $(REHEARSAL_DIR)/test_masks/masks.txt; then \
	  echo "FAIL: exit code $$status on the final layout with a moved cell"; exit 1; fi
	@echo "the mask comparison rejected the final layout with a moved cell"

# OVERFLOW AFTER ROUTING
# Each routed stage is routed again globally from its cells, against the
# full tracks and against the reserve of the global route, and the repairs'
# own overflow messages are listed beside.
ROUTED_STAGES = 5_2_route 5_3_eco
.PHONY: routed-overflow
routed-overflow: $(LAYOUT_DIR)/6_final.odb flow/report_routed_overflow.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	@set -e; for stage in $(ROUTED_STAGES); do for reserve in 0 1; do \
	  OVERFLOW_STAGE=$$stage OVERFLOW_RESERVE=$$reserve $(REPORT_RUN) flow/report_routed_overflow.tcl \
	    > $(LAYOUT_DIR)/logs/overflow_$${stage}_$$reserve.log 2>&1 || \
	    { tail -5 $(LAYOUT_DIR)/logs/overflow_$${stage}_$$reserve.log; exit 1; }; done; done
	@{ cat $(foreach stage,$(ROUTED_STAGES),$(LAYOUT_DIR)/reports/$(stage)_overflow_tracks.rpt \
	    $(LAYOUT_DIR)/reports/$(stage)_overflow_reserve.rpt); \
	  echo "messages of the incremental routes:"; \
	  grep -H -E 'GRT-(1276|0752|9010|1288|0232)' $(LAYOUT_DIR)/logs/5_2_route.log $(LAYOUT_DIR)/logs/5_3_eco.log || echo "  none"; \
	} | tee $(LAYOUT_DIR)/reports/routed_overflow.rpt

# GDS
GDS_MERGE = klayout -zz -r scripts/gds_merge.py -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
  -rd gds="$(GDS_FILES)" -rd map=$(KLAYOUT_LAYER_MAP) -rd top=$(DESIGN_NAME)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def scripts/gds_merge.py $(GDS_FILES)
	@rm -f $@
	set -o pipefail; $(GDS_MERGE) -rd def_file=$< -rd out=$@ 2>&1 | tee $(LAYOUT_DIR)/logs/6_gds.log
	@test -s $@

check-top-metal: $(LAYOUT_DIR)/6_final.gds
	python3 scripts/check_top_metal.py --top $(DESIGN_NAME) $<

# The check must reject a layout with one TopMetal2 shape with exit code 1.
test-check-top-metal:
	@mkdir -p $(LAYOUT_DIR)/tests
	@python3 -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("$(DESIGN_NAME)"); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000)); \
	  top.shapes(layout.layer(134, 0)).insert(db.Box(2000, 2000, 6000, 6000)); \
	  layout.write("$(LAYOUT_DIR)/tests/bad_top_metal.gds")'
	@python3 scripts/check_top_metal.py --top $(DESIGN_NAME) $(LAYOUT_DIR)/tests/bad_top_metal.gds \
	  > $(LAYOUT_DIR)/tests/bad_top_metal.txt; status=$$?; cat $(LAYOUT_DIR)/tests/bad_top_metal.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  TopMetal2' $(LAYOUT_DIR)/tests/bad_top_metal.txt; then \
	  echo "FAIL: the TopMetal2 check passed a layout with a TopMetal2 shape"; exit 1; fi
	@echo "check_top_metal.py rejected the bad layout"

picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/6_final.def flow/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ DEF_FILE=$< openroad -exit -no_splash flow/save_image.tcl

# SRAM PIN SLEWS
SRAM_LIBS = $(foreach lib,$(filter %bist_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)),--lib slow $(lib)) \
  $(foreach lib,$(filter %bist_fast_1p32V_m55C.lib,$(FAST_LIB_FILES)),--lib fast $(lib))

$(LAYOUT_DIR)/reports/6_final_sram_slew.rpt: $(LAYOUT_DIR)/6_final.odb scripts/sram_slew_report.py
	set -o pipefail; python3 scripts/sram_slew_report.py $(SRAM_LIBS) --masters $(LAYOUT_DIR)/reports/6_final.srams \
	  $(LAYOUT_DIR)/reports/6_final.slews | tee $@

# CLOCK TREE
# The final layout's tree in each mode at the slow, typical and fast
# corners, one session each. The specification's clock slew limit holds at
# the typical corner, and the insertion and spread of core_clk's registers
# are stated against their targets at the slow corner. Where
# SRAM_CLOCK_LEAD_CORNER is set, each SRAM's clock lead over its own read
# registers must also lie within the SRAM clock window at that corner.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CLOCK_SLEW_LIMIT = 0.150
CLOCK_TREE_CORNERS = slow typ fast
CLOCK_TREE_CHECK = python3 scripts/check_clock_tree.py --slew-limit $(CLOCK_SLEW_LIMIT) --slew-corner typ \
  --insertion-limit $(CLOCK_INSERTION_TARGET) --spread-limit $(CLOCK_SPREAD_TARGET) --target-clock core_clk \
  --target-corner slow
CLOCK_LEAD_OPTIONS = $(if $(SRAM_CLOCK_LEAD_CORNER),--lead-window $(SRAM_CLOCK_EARLY_MIN) $(SRAM_CLOCK_EARLY_MAX) \
  --lead-corner $(SRAM_CLOCK_LEAD_CORNER))
CLOCK_TREE_TABLES = $(foreach mode,func shift,$(foreach corner,$(CLOCK_TREE_CORNERS),\
  $(mode):$(corner)=$(LAYOUT_DIR)/reports/clock_tree_$(mode)_$(corner).tsv))

.PHONY: clock-tree test-clock-tree
clock-tree: $(LAYOUT_DIR)/6_final.odb flow/report_clock_tree.tcl scripts/check_clock_tree.py
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $(LAYOUT_DIR)/reports/clock_tree_*.tsv
	@set -e; for mode in func shift; do for corner in $(CLOCK_TREE_CORNERS); do \
	  CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner $(REPORT_RUN) flow/report_clock_tree.tcl \
	    > $(LAYOUT_DIR)/logs/6_clock_tree_$${mode}_$${corner}.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_clock_tree_$${mode}_$${corner}.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/reports/clock_tree_$${mode}_$${corner}.rpt; done; done
	set -o pipefail; $(CLOCK_TREE_CHECK) $(CLOCK_LEAD_OPTIONS) $(CLOCK_TREE_TABLES) | tee $(LAYOUT_DIR)/reports/clock_tree.rpt

# The judge must fail the committed bad tables, with 0.161 ns of slew at one
# register in func mode at the typical corner and lane 2's mirror SRAM
# clocked 0.12 ns ahead of its earliest read register at the slow corner,
# on those two alone. It must also stop without the typical corner's tables
# and on a line that it cannot read.
CLOCK_CASES = tests/cases/clock_tree
CLOCK_CASE_TABLES = $(foreach mode,func shift,$(foreach corner,$(CLOCK_TREE_CORNERS),\
  $(mode):$(corner)=$(CLOCK_CASES)/$(mode)_$(corner).tsv))
CLOCK_CASE_WINDOW = --lead-window 0.20 1.40 --lead-corner slow
CLOCK_TEST_DIR = $(LAYOUT_DIR)/tests/clock_tree

test-clock-tree:
	@rm -rf $(CLOCK_TEST_DIR) && mkdir -p $(CLOCK_TEST_DIR)
	@$(CLOCK_TREE_CHECK) $(CLOCK_CASE_WINDOW) $(CLOCK_CASE_TABLES) > $(CLOCK_TEST_DIR)/bad.txt; status=$$?; \
	cat $(CLOCK_TEST_DIR)/bad.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad clock tables"; exit 1; fi; \
	grep -q '^FAIL  clock slew, func at typ: 0.161 ns at u_sfu.g_lane\[1\].u_lane.u_filter.r1_ratio_q\[3\]/CLK, 1 of 6 pins over' $(CLOCK_TEST_DIR)/bad.txt && \
	grep -q '^FAIL  SRAM clock lead of u_sfu.g_lane\[2\].u_mirror.u_macro, func at slow: 0.120 to ' $(CLOCK_TEST_DIR)/bad.txt && \
	[ "$$(grep -c '^FAIL  ' $(CLOCK_TEST_DIR)/bad.txt)" -eq 3 ] || \
	  { echo "FAIL: the bad clock tables were not rejected for their slew and lead alone"; exit 1; }
	@echo "check_clock_tree.py rejected the bad clock tables"
	@$(CLOCK_TREE_CHECK) $(filter-out %:typ=$(CLOCK_CASES)/func_typ.tsv %:typ=$(CLOCK_CASES)/shift_typ.tsv,$(CLOCK_CASE_TABLES)) \
	  > $(CLOCK_TEST_DIR)/no_typ.txt; status=$$?; cat $(CLOCK_TEST_DIR)/no_typ.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  no table at the typ corner' $(CLOCK_TEST_DIR)/no_typ.txt; then \
	  echo "FAIL: the judge passed without the typical corner"; exit 1; fi
	@sed '3s/\t/ /g' $(CLOCK_CASES)/shift_fast.tsv > $(CLOCK_TEST_DIR)/shift_fast.tsv
	@$(CLOCK_TREE_CHECK) $(subst $(CLOCK_CASES)/shift_fast.tsv,$(CLOCK_TEST_DIR)/shift_fast.tsv,$(CLOCK_CASE_TABLES)) \
	  > $(CLOCK_TEST_DIR)/unparsed.txt; status=$$?; cat $(CLOCK_TEST_DIR)/unparsed.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(CLOCK_TEST_DIR)/shift_fast.tsv:3: unparsed line' $(CLOCK_TEST_DIR)/unparsed.txt; then \
	  echo "FAIL: the judge passed a table with a line it cannot read"; exit 1; fi
	@echo "check_clock_tree.py stopped without the typical corner and on the unreadable line"

# POWER BY GROUP
# Power of the final layout at the typical corner, on the parasitics and
# the switching activity of a sign-off run, by cell group and by unit, with
# that run's own total beside it.
POWER_SIGNOFF_DIR ?= build/signoff/leucite_sfu
export POWER_SIGNOFF_DIR
POWER_GROUPS = python3 scripts/power_groups.py $(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX)) --clock-cells $(LAYOUT_DIR)/reports/6_final_clock_cells.tsv \
  --signoff $(POWER_SIGNOFF_DIR)/report.json --signoff-instances $(POWER_SIGNOFF_DIR)/power/instances.tsv

.PHONY: power-report test-power-report
power-report: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	set -o pipefail; $(VIEW_RUN) flow/report_power.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/6_power.log
	set -o pipefail; $(POWER_GROUPS) --instances $(LAYOUT_DIR)/reports/6_final_power.tsv | \
	  tee $(LAYOUT_DIR)/reports/power_groups.rpt.new
	@mv $(LAYOUT_DIR)/reports/power_groups.rpt.new $(LAYOUT_DIR)/reports/power_groups.rpt

# The report must stop on an activity file that covers few of the nets,
# and the grouping on a listing with a line it cannot read.
test-power-report: power-report
	@mkdir -p $(LAYOUT_DIR)/tests/power_signoff/activity $(LAYOUT_DIR)/tests/power_signoff/parasitics
	@cp tests/cases/bad_activity.tcl $(LAYOUT_DIR)/tests/power_signoff/activity/activity.tcl
	@ln -sf $(abspath $(POWER_SIGNOFF_DIR))/parasitics/typ_1p20V_25C.spef $(LAYOUT_DIR)/tests/power_signoff/parasitics/
	@POWER_SIGNOFF_DIR=$(LAYOUT_DIR)/tests/power_signoff $(VIEW_RUN) flow/report_power.tcl \
	  > $(LAYOUT_DIR)/tests/bad_activity.log 2>&1; status=$$?; \
	grep '^FAIL' $(LAYOUT_DIR)/tests/bad_activity.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the power report passed an activity file of a few pins"; exit 1; fi; \
	grep -q '^FAIL: [0-9]* of [0-9]* nets have no activity' $(LAYOUT_DIR)/tests/bad_activity.log || \
	  { echo "FAIL: the power report did not stop for the nets without activity"; exit 1; }
	@$(POWER_GROUPS) --instances tests/cases/bad_power_instances.tsv > $(LAYOUT_DIR)/tests/bad_power_instances.txt 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/tests/bad_power_instances.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad power listing"; exit 1; fi; \
	grep -q '^FAIL: tests/cases/bad_power_instances.tsv:4: unparsed line' $(LAYOUT_DIR)/tests/bad_power_instances.txt || \
	  { echo "FAIL: the grouping did not stop at the unreadable line of the bad power listing"; exit 1; }
	@echo "report_power.tcl and power_groups.py rejected their bad inputs"

# NETS WITHOUT PARASITICS OR SPLIT BY THE KIT'S EXTRACTION RULES
# OpenROAD's extraction with the kit's rules once left a net whose metal is
# joined in two islands (runs/x4_closure.rst, section Parasitics). The check
# extracts the final DEF with those rules and fails on every net of two pins
# or more that has no parasitics, and on every net left split that the
# flow's own extraction does not join.
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SPLIT_NETS_DIR = $(LAYOUT_DIR)/split_nets
SPLIT_NETS = python3 scripts/check_split_nets.py

.PHONY: check-split-nets test-check-split-nets
check-split-nets: $(LAYOUT_DIR)/6_final.def flow/extract_final.tcl scripts/check_split_nets.py
	@mkdir -p $(SPLIT_NETS_DIR)
	@EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(KIT_RCX_RULES) \
	  EXTRACT_SPEF=$(SPLIT_NETS_DIR)/6_final_kit_rules.spef openroad -no_splash -exit -threads $(NUM_CORES) \
	  flow/extract_final.tcl > $(SPLIT_NETS_DIR)/extract.log 2>&1 || \
	  { tail -5 $(SPLIT_NETS_DIR)/extract.log; echo "FAIL: the extraction of $< stopped"; exit 1; }
	set -o pipefail; $(SPLIT_NETS) --spef $(SPLIT_NETS_DIR)/6_final_kit_rules.spef --reference $(LAYOUT_DIR)/6_final_slow.spef \
	  --def $< | tee $(SPLIT_NETS_DIR)/split_nets.rpt

# The check must fail on a net that both extractions leave split, and on a
# net of the DEF that has no parasitics at all.
SPLIT_NET_CASES = tests/cases/split_net

test-check-split-nets:
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(SPLIT_NETS) --spef $(SPLIT_NET_CASES)/kit.spef --reference $(SPLIT_NET_CASES)/flow_open.spef \
	  --def $(SPLIT_NET_CASES)/final.def > $(LAYOUT_DIR)/tests/split_net.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/split_net.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on a net split in both extractions"; exit 1; fi; \
	grep -q '^FAIL  open_net: 3 pins in 2 islands' $(LAYOUT_DIR)/tests/split_net.txt || \
	  { echo "FAIL: the split net was not named"; exit 1; }
	@$(SPLIT_NETS) --spef $(SPLIT_NET_CASES)/kit.spef --reference $(SPLIT_NET_CASES)/flow_joined.spef \
	  --def $(SPLIT_NET_CASES)/final_lost_net.def > $(LAYOUT_DIR)/tests/lost_net.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/lost_net.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on a net without parasitics"; exit 1; fi; \
	grep -q '^FAIL  lost_net: 2 pins' $(LAYOUT_DIR)/tests/lost_net.txt || \
	  { echo "FAIL: the net without parasitics was not named"; exit 1; }
	@$(SPLIT_NETS) --spef $(SPLIT_NET_CASES)/kit.spef --reference $(SPLIT_NET_CASES)/flow_joined.spef \
	  --def $(SPLIT_NET_CASES)/final.def > $(LAYOUT_DIR)/tests/split_net_joined.txt || \
	  { cat $(LAYOUT_DIR)/tests/split_net_joined.txt; echo "FAIL: a net joined in the flow's extraction was rejected"; exit 1; }
	@echo "check_split_nets.py rejected the net split in both extractions and the net without parasitics"

# PLACEMENT PICTURE AND DENSITY
PLACEMENT_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

placement-picture: $(PLACEMENT_PICTURE)

$(PLACEMENT_PICTURE): $(LAYOUT_DIR)/3_3_detail_place.def scripts/placement.py scripts/placement_picture.py
	@mkdir -p $(@D)
	python3 scripts/placement_picture.py $(PLACEMENT_LEFS) --output $@ $<

# The routed DEF is read as well when the layout has one.
placement-density: $(LAYOUT_DIR)/3_3_detail_place.def scripts/placement.py scripts/placement_density.py
	@mkdir -p $(LAYOUT_DIR)/reports
	set -o pipefail; python3 scripts/placement_density.py $(PLACEMENT_LEFS) $< $(wildcard $(LAYOUT_DIR)/6_final.def) | \
	  tee $(LAYOUT_DIR)/reports/placement_density.rpt

clean-layout:
	rm -rf $(LAYOUT_DIR)

# CONTINUOUS INTEGRATION
# The function checks of sign-off (the bench of the 140 MHz grade too, at its period), the flow
# through the first global placement and the scan stitch with its checks, equivalence of the
# stitched netlist with the RTL, and the early sign-off of both grades on its DEF.
.PHONY: ci model-test function-signoff equivalence-place
model-test:
	python3 model/test_model.py

function-signoff: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
	signoff run $(SIGNOFF_GRADE_CONFIG) --only lock,design,bench -j 8 --out build/signoff/function_140

$(LAYOUT_DIR)/3_2_scan_stitch.v: ci-place-checks ;

equivalence-place: $(LAYOUT_DIR)/3_2_scan_stitch.v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(LAYOUT_DIR)/3_2_scan_stitch.v EQUIVALENCE_NAME=scan_stitch \
	  EQUIVALENCE_STITCHED=1

ci: model-test function-signoff
	$(MAKE) synth
	$(MAKE) ci-place
	$(MAKE) check-pin-order-file PIN_ORDER_DEF=$(LAYOUT_DIR)/3_2_scan_stitch.def
	$(MAKE) equivalence-place
	$(MAKE) test-check-top-metal

# SIGN-OFF
# The block from its sources to GDS and its views, then the project's own
# checks, the sign-off command and the power report on its activity. Every
# step runs, and any failure fails the target.
# Magic's extraction for LVS overran the default 8 MB stack on this die and
# stopped with a segmentation fault, so the stack limit is lifted for the
# sign-off command.
include tools/own_checks.mk
include eco/eco.mk

# The checks of the views run once the views are built.
OWN_SIGNOFF_CHECKS = check-floorplan check-top-metal $(LAYOUT_DIR)/reports/5_1_track_use.rpt scan-shift reset-x \
  check-lef test-check-lef check-lef-pins test-check-lef-pins check-sync-distance test-check-sync-distance \
  check-spares test-check-spares check-liberty test-check-liberty check-pin-order-file test-exit-edges test-exit-vias \
  id-rehearsal test-clock-tree

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) clock-tree placement-picture placement-density routed-overflow spare-leaves
	@failed=""; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) $(GRADE_DESIGN) || failed="$$failed $(GRADE_DESIGN)"; \
	ulimit -s unlimited; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$$(basename $$config .toml) || \
	    failed="$$failed signoff:$$config"; \
	done; \
	$(MAKE) power-report test-power-report || failed="$$failed power-report"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# FOUR-LANE DERIVATIVE
# These targets set SFU_LANES=4 themselves. x4-signoff builds leucite_sfu_x4
# from its sources to GDS and its views in build/x4, then runs the project's
# own checks and the sign-off command with every check. Every step runs, and
# any failure fails the target. x4-early runs the early sign-off on the stitched placement,
# and x4-ci is what CI runs for the derivative: the function checks of
# sign-off, synthesis, the flow through the scan stitch with its checks and
# the early sign-off on the synthesized netlist. On the stitched placement
# the early run took about 9.5 minutes and on the netlist about 6.
X4 = $(MAKE) SFU_LANES=4
X4_CONFIG = signoff/leucite_sfu_x4.toml
X4_STITCHED_DEF = build/x4/layout/3_2_scan_stitch.def

.PHONY: x4-synth x4-place x4-gds x4-early x4-early-synth x4-signoff x4-function x4-ci x4-equivalence-place
x4-synth:
	$(X4) synth
	$(X4) synth-units

x4-place: x4-synth
	$(X4) place timing

x4-gds: x4-synth
	$(X4) gds

x4-early:
	$(X4) ci-place-checks check-floorplan-stitched
	signoff run $(X4_CONFIG) --early $(X4_STITCHED_DEF) --out build/signoff/x4_early

# The derivative's own checks, on its layout and views. The pins of its
# abstract are compared with the committed views by sign-off, as it has
# no earlier release whose pins it must keep.
X4_OWN_CHECKS = check-floorplan test-check-floorplan-x4 check-top-metal scan-shift test-scan-shift reset-x test-reset-x clock-tree test-clock-tree \
  check-spares test-check-spares check-spare-sites test-check-spare-sites spare-leaves check-sync-distance \
  test-check-sync-distance check-lef test-check-lef check-liberty test-check-liberty check-pin-order-file \
  id-rehearsal rehearsal-masks test-rehearsal-masks check-split-nets test-check-split-nets

x4-signoff: x4-gds
	$(X4) views
	@failed=""; \
	for check in $(X4_OWN_CHECKS); do \
	  $(X4) $$check || failed="$$failed $$check"; \
	done; \
	ulimit -s unlimited; \
	signoff run $(X4_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/leucite_sfu_x4 || \
	  failed="$$failed signoff:$(X4_CONFIG)"; \
	if [ -n "$$failed" ]; then echo "make x4-signoff: failed:$$failed"; exit 1; fi

x4-function:
	signoff run $(X4_CONFIG) --only lock,design,bench -j 8 --out build/signoff/x4_function

x4-equivalence-place:
	$(X4) equivalence-place

x4-early-synth:
	signoff run $(X4_CONFIG) --early build/x4/synth/leucite_sfu_x4.v --out build/signoff/x4_early_synth

x4-ci: x4-function x4-synth
	$(X4) check-pin-order test-check-floorplan-x4 ci-place-checks check-floorplan-stitched
	$(MAKE) x4-early-synth

# The four-lane check must reject the committed bad floorplan with exit
# code 1, for lane 2's grating SRAM in the wrong orientation and its pin on
# TopMetal2, report its own listed item open, reject its stale row and
# leave the two-lane block's row unread.
.PHONY: test-check-floorplan-x4
test-check-floorplan-x4:
	@test "$(SFU_LANES)" = 4 || { echo "FAIL: test-check-floorplan-x4 runs with SFU_LANES=4"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(FLOORPLAN_CHECK) --chains $(SCAN_CHAINS) tests/cases/bad_floorplan_x4.def \
	  > $(LAYOUT_DIR)/tests/bad_floorplan_x4.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/bad_floorplan_x4.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad floorplan"; exit 1; fi; \
	grep -q '^FAIL  macro orientation: u_sfu\.g_lane\[2\]\.u_grating\.u_macro FIXED S (want FS)' $(LAYOUT_DIR)/tests/bad_floorplan_x4.txt && \
	grep -q '^FAIL  TopMetal2 empty' $(LAYOUT_DIR)/tests/bad_floorplan_x4.txt || \
	  { echo "FAIL: the bad floorplan was not rejected for its known faults"; exit 1; }
	@echo "check_floorplan.py rejected the bad four-lane floorplan"
	@$(FLOORPLAN_CHECK) --chains $(SCAN_CHAINS) --pending tests/cases/floorplan_pending_x4.txt tests/cases/bad_floorplan_x4.def \
	  > $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad floorplan with open items"; exit 1; fi; \
	grep -q '^OPEN  TopMetal2 empty' $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt && \
	grep -q '^FAIL  macro orientation: u_sfu\.g_lane\[2\]\.u_grating' $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt && \
	grep -q '^FAIL  signoff/pending: floorplan-x4-TopMetal2-gap is listed' $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt && \
	! grep -q ' floorplan-TopMetal2-' $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt || \
	  { cat $(LAYOUT_DIR)/tests/bad_floorplan_x4_pending.txt; \
	    echo "FAIL: open items were not reported open, or a listed item that does not fail was not rejected"; exit 1; }
	@echo "check_floorplan.py reported the listed four-lane item open and rejected the stale row"

# The floorplan and scan targets on the stitched placement, with the
# utilization of the first global placement
.PHONY: check-floorplan-stitched
check-floorplan-stitched: $(LAYOUT_DIR)/3_2_scan_stitch.def $(LAYOUT_DIR)/3_1_global_place.def
	$(FLOORPLAN_CHECK) --first-placement $(LAYOUT_DIR)/3_1_global_place.def \
	  --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE_LIMIT) $(LAYOUT_DIR)/3_2_scan_stitch.def

# CELLS BY UNIT
# Cells and area of the synthesized netlist by unit, flops at the area of
# their scan twins
.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/units.rpt: $(NETLIST) scripts/cells_by_unit.py
	set -o pipefail; python3 scripts/cells_by_unit.py $(PLACEMENT_LEFS) --prefix "$(INSTANCE_PREFIX)" $< | tee $@

# HAND-OFF VIEWS
# GDS, the netlist without and with supply pins, parasitics at both corners,
# the LEF abstract, Liberty at both corners (each from a session of its
# own), the constraints of both modes and the north and south pin order.
VIEWS_DIR ?= $(BUILD_DIR)/views
export VIEWS_DIR

TOOL_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib $(DESIGN_NAME)_supply.v \
  $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc
COMMITTED_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib pin_order.csv manifest.txt \
  $(if $(filter 4,$(SFU_LANES)),$(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc)
PIN_ORDER_REPORT = python3 scripts/pin_order_report.py --order $(PIN_ORDER_FILE)

.PHONY: views views-commit pin-order-file check-pin-order-file check-lef test-check-lef \
  check-lef-pins test-check-lef-pins check-sync-distance test-check-sync-distance check-spares test-check-spares \
  check-liberty test-check-liberty
views: $(LAYOUT_DIR)/6_final.gds flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(TOOL_VIEWS) pin_order.csv manifest.txt)
	VIEW_CORNER=slow $(VIEW_RUN) flow/views.tcl > $(LAYOUT_DIR)/logs/7_views_slow.log 2>&1
	VIEW_CORNER=fast $(VIEW_RUN) flow/views.tcl > $(LAYOUT_DIR)/logs/7_views_fast.log 2>&1
	@for view in $(TOOL_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "FAIL: $$view was not written"; exit 1; }; done
	$(VIEW_CLEAN) $(addprefix $(VIEWS_DIR)/,$(TOOL_VIEWS))
	sed -i '1i # Generated by make views from the final layout; do not edit.' $(VIEWS_DIR)/$(DESIGN_NAME).lef
	sed -i '1i /* Generated by make views from the final layout; do not edit. */' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib
	cp $(LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(LAYOUT_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(LAYOUT_DIR)/6_final_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
	cp $(LAYOUT_DIR)/6_final_fast.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
	$(PIN_ORDER_REPORT) $(LAYOUT_DIR)/6_final.def --output $(VIEWS_DIR)/pin_order.csv
	python3 scripts/layout_manifest.py --def $(LAYOUT_DIR)/6_final.def --gds $(LAYOUT_DIR)/6_final.gds \
	  --output $(VIEWS_DIR)/manifest.txt
	@ls -l $(VIEWS_DIR)

# The committed views are copies of the built ones. Sign-off compares the
# two, so they are never edited by hand. The manifest of the final layout
# is the start that a later metal-only change must match.
VIEWS_TARGET ?= views/1.7

views-commit:
	@for view in $(COMMITTED_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "FAIL: $(VIEWS_DIR)/$$view is missing, run make views"; exit 1; }; done
	@mkdir -p $(VIEWS_TARGET)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_TARGET)/

# PIN ORDER OF THE LAYOUT
# The north and south pins as placed, which must follow the flow's order.
# Pins are fixed from the floorplan on, so any later DEF can stand in for
# the final one (PIN_ORDER_DEF).
PIN_ORDER_DEF ?= $(LAYOUT_DIR)/6_final.def
PIN_ORDER_CSV ?= views/pin_order.csv

pin-order-file: $(PIN_ORDER_DEF)
	$(PIN_ORDER_REPORT) $< --output $(PIN_ORDER_CSV)

check-pin-order-file: $(PIN_ORDER_DEF)
	@mkdir -p $(LAYOUT_DIR)
	$(PIN_ORDER_REPORT) $< --output $(LAYOUT_DIR)/pin_order.csv
	@test -s $(PIN_ORDER_CSV) || { echo "FAIL: $(PIN_ORDER_CSV) is missing"; exit 1; }
	@diff -q $(PIN_ORDER_CSV) $(LAYOUT_DIR)/pin_order.csv > /dev/null || \
	  { diff $(PIN_ORDER_CSV) $(LAYOUT_DIR)/pin_order.csv | head -20; \
	    echo "FAIL: $(PIN_ORDER_CSV) differs from the layout, run make pin-order-file"; exit 1; }
	@echo "$(PIN_ORDER_CSV) matches the layout"

# LEF ABSTRACT
LEF_CHECK = python3 scripts/check_lef.py --free-layer TopMetal2 --supply-layer TopMetal1 \
  $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,--obstruction-layer $(layer))

check-lef: $(LAYOUT_DIR)/6_final.def
	$(LEF_CHECK) $(VIEWS_DIR)/$(DESIGN_NAME).lef $<

# The check must reject the committed bad abstract with exit code 1, for
# its moved pin and its pin on TopMetal2.
test-check-lef:
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(LEF_CHECK) tests/cases/bad_abstract.lef tests/cases/bad_abstract.def \
	  > $(LAYOUT_DIR)/tests/bad_abstract.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/bad_abstract.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad abstract"; exit 1; fi; \
	grep -q '^FAIL  pin layers and boxes: .*act_out\[0\] LEF Metal3 99.28 34.9' $(LAYOUT_DIR)/tests/bad_abstract.txt && \
	grep -q '^FAIL  no signal pin on TopMetal2: .*fus_valid\[0\]' $(LAYOUT_DIR)/tests/bad_abstract.txt || \
	  { echo "FAIL: the bad abstract was not rejected for its known faults"; exit 1; }
	@echo "check_lef.py rejected the bad abstract"

# LEF PINS AGAINST THE RELEASE
# The pins have not moved since release 1.0, so every new abstract must
# have exactly the outline and pins of the last release's.
LEF_PIN_REFERENCE ?= views/1.5/leucite_sfu.lef

check-lef-pins:
	python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/$(DESIGN_NAME).lef $(LEF_PIN_REFERENCE)

# The comparison must reject the committed bad abstract with exit code 1,
# for its moved act_out[0] among others.
test-check-lef-pins:
	@mkdir -p $(LAYOUT_DIR)/tests
	@python3 scripts/compare_lef_pins.py tests/cases/bad_abstract.lef $(LEF_PIN_REFERENCE) \
	  > $(LAYOUT_DIR)/tests/bad_abstract_pins.txt; status=$$?; \
	grep -v '^FAIL  missing pin' $(LAYOUT_DIR)/tests/bad_abstract_pins.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad abstract"; exit 1; fi; \
	grep -q '^FAIL  pin act_out\[0\]: box changed, reference Metal3 2693.04 800.84 2693.76 801.04, new Metal3 99.28 34.9 100 35.1$$' \
	  $(LAYOUT_DIR)/tests/bad_abstract_pins.txt || \
	  { echo "FAIL: the bad abstract was not rejected for its moved act_out[0]"; exit 1; }
	@echo "compare_lef_pins.py rejected the bad abstract"

# SYNCHRONIZER DISTANCE
# Each stage of a synchronizer must lie within SYNC_MAX_DISTANCE um of the
# stage before it. The count is thirteen synchronized bits and the two
# later stages of each reset synchronizer.
SYNC_MAX_DISTANCE ?= 20
SYNC_PAIRS ?= 17
SYNC_CHECK = python3 scripts/check_sync_distance.py $(PLACEMENT_LEFS) --max-distance $(SYNC_MAX_DISTANCE)

check-sync-distance: $(LAYOUT_DIR)/6_final.def
	$(SYNC_CHECK) $(if $(SYNC_PAIRS),--pairs $(SYNC_PAIRS)) $<

# The check must reject the committed bad layout with exit code 1, for
# bit 3 of the status synchronizer alone, whose stages lie 600 um apart.
test-check-sync-distance:
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(SYNC_CHECK) tests/cases/bad_sync_distance.def > $(LAYOUT_DIR)/tests/bad_sync_distance.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/bad_sync_distance.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the bad layout"; exit 1; fi; \
	grep -q '^FAIL  u_ring_ctrl\.u_status_sync bit 3: stage 1 to 2 600\.00 um' $(LAYOUT_DIR)/tests/bad_sync_distance.txt && \
	grep -q '^PASS  u_ring_ctrl\.u_status_sync bit 2: ' $(LAYOUT_DIR)/tests/bad_sync_distance.txt || \
	  { echo "FAIL: the bad layout was not rejected for bit 3 of the status synchronizer alone"; exit 1; }
	@echo "check_sync_distance.py rejected the bad layout"

# SPARE CELLS
# Every cell must have a complete group of spares within SPARE_REACH um,
# and every bit of the ID its partner tie of the other value within
# SPARE_ID_DISTANCE um. SPARE_MIX may be given as MASTER COUNT pairs.
SPARE_MIX_CHECK = $(SPARE_MIX)
SPARE_MIN_FRACTION ?= 0.015
SPARE_REACH ?= 150
SPARE_TIE_FANOUT ?= 8
SPARE_ID_BITS ?= 16
SPARE_ID_DISTANCE ?= 10
# The ID ties are named below the top's instance path.
SPARE_ID_OPTION = $(if $(INSTANCE_PREFIX),--id-pattern '^$(subst .,\.,$(INSTANCE_PREFIX))u_ring_ctrl\.u_id\.g_bit\[(\d+)\](?:\.g_high|\.g_low)?\.u_cell$$')
SPARE_CHECK = python3 scripts/check_spares.py $(PLACEMENT_LEFS) --mix "$(SPARE_MIX_CHECK)" \
  --min-fraction $(SPARE_MIN_FRACTION) --reach $(SPARE_REACH) --tie-fanout $(SPARE_TIE_FANOUT) \
  --id-bits $(SPARE_ID_BITS) --id-distance $(SPARE_ID_DISTANCE) $(SPARE_ID_OPTION)

# The ID is 0x5F30 + LANES, at LANES = 2. After a metal-only change,
# SPARE_USED names its connection list, SPARE_KEPT_TIES the inputs of used
# spares that stay tied (SPARE:PIN=0|1, comma separated) and SPARE_ID_VALUE
# the new ID.
SPARE_ID_VALUE ?= 0x5F32
SPARE_USED ?=
SPARE_KEPT_TIES ?=
SPARE_CHANGE = $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_KEPT_TIES),--kept-ties $(SPARE_KEPT_TIES))
check-spares: $(LAYOUT_DIR)/6_final.def $(SPARE_USED)
	@mkdir -p $(LAYOUT_DIR)/reports
	set -o pipefail; $(SPARE_CHECK) --id-value $(SPARE_ID_VALUE) $(SPARE_CHANGE) $< | \
	  tee $(LAYOUT_DIR)/reports/spares.rpt

# The cases hold 64 logic cells and five groups of ten spares, so they
# are checked with a higher fraction, and with their own limits to stay
# apart from the flow's settings. Each bad case must fail its own check
# alone, with exit code 1. The good cases pass with exit code 0.
# The used_ cases carry the connection list of a change in group
# spare_02_02 and the ID 0x5F22. used_unchanged is that list against
# good.def, where no connection was made.
# spare_good: $(1) case, $(2) ID value
# spare_case: $(1) case, $(2) check, $(3) its line
# spare_used_good: $(1) case with its connection list, $(2) ID value
# spare_used_case: $(1) connection list, $(2) case, $(3) ID value, $(4) check, $(5) its line
SPARE_CASES = tests/cases/spares
SPARE_CASE_ID = 0x5F12
SPARE_CASE_CHANGED_ID = 0x5F22
SPARE_CASE_KEPT = spare_02_02_0:SCD=0,spare_02_02_0:SCE=0
spare_good = $(SPARE_CHECK) --id-value $(2) $(SPARE_CASES)/$(1).def > $(LAYOUT_DIR)/tests/spares_$(1).txt; status=$$?; \
  cat $(LAYOUT_DIR)/tests/spares_$(1).txt; \
  if [ $$status -ne 0 ]; then echo "FAIL: exit code $$status on $(1).def"; exit 1; fi
spare_case = $(SPARE_CHECK) --id-value $(SPARE_CASE_ID) $(SPARE_CASES)/$(1).def > $(LAYOUT_DIR)/tests/spares_$(1).txt; status=$$?; \
  cat $(LAYOUT_DIR)/tests/spares_$(1).txt; \
  if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on $(1).def"; exit 1; fi; \
  grep -q '^FAIL  $(3)' $(LAYOUT_DIR)/tests/spares_$(1).txt && \
  grep -qx 'FAIL  spare cells: $(2) failed' $(LAYOUT_DIR)/tests/spares_$(1).txt || \
  { echo "FAIL: $(1).def was not rejected for its $(2) alone"; exit 1; }
spare_used_good = $(SPARE_CHECK) --id-value $(2) --used $(SPARE_CASES)/$(1).connections \
  --kept-ties $(SPARE_CASE_KEPT) $(SPARE_CASES)/$(1).def > $(LAYOUT_DIR)/tests/spares_$(1).txt; status=$$?; \
  cat $(LAYOUT_DIR)/tests/spares_$(1).txt; \
  if [ $$status -ne 0 ]; then echo "FAIL: exit code $$status on $(1).def"; exit 1; fi
spare_used_case = $(SPARE_CHECK) --id-value $(3) --used $(SPARE_CASES)/$(1).connections \
  --kept-ties $(SPARE_CASE_KEPT) $(SPARE_CASES)/$(2).def > $(LAYOUT_DIR)/tests/spares_$(1).txt; status=$$?; \
  cat $(LAYOUT_DIR)/tests/spares_$(1).txt; \
  if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on $(2).def with $(1).connections"; exit 1; fi; \
  grep -q '^FAIL  $(5)' $(LAYOUT_DIR)/tests/spares_$(1).txt && \
  grep -qx 'FAIL  spare cells: $(4) failed' $(LAYOUT_DIR)/tests/spares_$(1).txt || \
  { echo "FAIL: $(2).def with $(1).connections was not rejected for its $(4) alone"; exit 1; }

test-check-spares: SPARE_MIX_CHECK = sg13g2_sdfrbpq_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 \
  sg13g2_and2_1 1 sg13g2_and4_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
test-check-spares: SPARE_MIN_FRACTION = 0.6
test-check-spares: SPARE_REACH = 150
test-check-spares: SPARE_TIE_FANOUT = 8
test-check-spares: SPARE_ID_BITS = 16
test-check-spares: SPARE_ID_DISTANCE = 10
test-check-spares: SPARE_ID_OPTION =
test-check-spares:
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(call spare_good,good,$(SPARE_CASE_ID))
	@$(call spare_good,good_moved_id,0x5F13)
	@$(call spare_case,bad_count,count,count: 50 spare cells for 96 logic cells)
	@$(call spare_case,bad_mix,mix,mix: group spare_02_02 lacks sg13g2_mux2_1 x1$$)
	@$(call spare_case,bad_reach,reach,reach: u_core\._999_ is 200\.34 um from the nearest complete group)
	@$(call spare_case,bad_id,id,id: spare_id_3 is 14\.40 um from u_ring_ctrl\.u_id\.g_bit\[3\]\.u_cell)
	@$(call spare_case,bad_tie,connection,connection: spare_01_01_9 pin S is floating)
	@$(call spare_case,bad_id_both,id,id: bit 5: both u_ring_ctrl\.u_id\.g_bit\[5\]\.u_cell and spare_id_5 drive u_ring_ctrl\.u_id\.id\[5\]$$)
	@$(call spare_case,bad_partner_open,id,id: spare_id_2 pin L_HI has no net$$)
	@$(call spare_good,good_clocked,$(SPARE_CASE_ID))
	@$(call spare_case,bad_clocked,connection,connection: spare_01_01_0 pin CLK shares net u_core\._998__net with u_core\._998_ Y$$)
	@$(call spare_used_good,used_good,$(SPARE_CASE_CHANGED_ID))
	@$(call spare_used_case,used_bad_tie,used_bad_tie,$(SPARE_CASE_CHANGED_ID),connection,connection: used spare_02_02_9 pin S is still on tie net spare_02_02_tielo_2_out and is no kept tie$$)
	@$(call spare_used_case,used_bad_load,used_bad_load,$(SPARE_CASE_CHANGED_ID),connection,connection: used spare_02_02_3 pin Y drives net u_core\.shadow_gate. which has no load$$)
	@$(call spare_used_case,used_bad_id,used_bad_id,$(SPARE_CASE_CHANGED_ID),id,id: the ties encode 0x5F12. expected 0x5F22$$)
	@$(call spare_used_case,used_unchanged,good,$(SPARE_CASE_ID),connection,connection: used spare_02_02_0 pin CLK is still on tie net spare_02_02_tielo_0_out and is no kept tie$$)
	@echo "check_spares.py passed the good layouts and rejected each bad one"

# SPARE REACH OF THE FREE SITES
# Every site of the core rows outside the SRAMs, their halos and the hard
# blockages must lie within SPARE_REACH um of a complete group in the spares
# DEF. Sites under the partial blockages count, since the ECO stage lifts
# them before its repair, so the check holds for any later placement.
SPARE_SITE_CHECK = python3 scripts/spare_site_reach.py $(PLACEMENT_LEFS) --mix "$(SPARE_MIX_CHECK)" --reach $(SPARE_REACH)

.PHONY: check-spare-sites test-check-spare-sites
check-spare-sites: $(LAYOUT_DIR)/2_4_spares.def scripts/spare_site_reach.py
	@mkdir -p $(LAYOUT_DIR)/reports
	set -o pipefail; $(SPARE_SITE_CHECK) $< | tee $(LAYOUT_DIR)/reports/spare_sites.rpt

# bad.def has no group in the mouth beside its SRAM halo, whose far corner
# lies 293.55 um from one, and good.def adds four. A copy of bad.def
# without its rows cannot be checked and must stop with exit code 2.
SPARE_SITE_CASES = tests/cases/spare_sites
test-check-spare-sites: SPARE_MIX_CHECK = sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 \
  sg13g2_and4_1 1 sg13g2_and2_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2
test-check-spare-sites: SPARE_REACH = 150
test-check-spare-sites:
	@mkdir -p $(LAYOUT_DIR)/tests
	@$(SPARE_SITE_CHECK) $(SPARE_SITE_CASES)/good.def > $(LAYOUT_DIR)/tests/spare_sites_good.txt; status=$$?; \
	tail -1 $(LAYOUT_DIR)/tests/spare_sites_good.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL: exit code $$status on good.def"; exit 1; fi
	@$(SPARE_SITE_CHECK) $(SPARE_SITE_CASES)/bad.def > $(LAYOUT_DIR)/tests/spare_sites_bad.txt; status=$$?; \
	tail -1 $(LAYOUT_DIR)/tests/spare_sites_bad.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on bad.def"; exit 1; fi; \
	grep -q '^FAIL  site reach: 103637 sites, [0-9]* beyond 150 um, worst 293\.55 um at 294\.48 395\.01 ' \
	  $(LAYOUT_DIR)/tests/spare_sites_bad.txt || { echo "FAIL: bad.def was not rejected for its mouth"; exit 1; }
	@grep -v '^ROW ' $(SPARE_SITE_CASES)/bad.def > $(LAYOUT_DIR)/tests/spare_sites_no_rows.def
	@$(SPARE_SITE_CHECK) $(LAYOUT_DIR)/tests/spare_sites_no_rows.def > $(LAYOUT_DIR)/tests/spare_sites_no_rows.txt; status=$$?; \
	cat $(LAYOUT_DIR)/tests/spare_sites_no_rows.txt; \
	if [ $$status -ne 2 ] || ! grep -q '^FAIL  cannot check: .*: no ROW$$' $(LAYOUT_DIR)/tests/spare_sites_no_rows.txt; then \
	  echo "FAIL: the check did not stop on the DEF without rows"; exit 1; fi
	@echo "spare_site_reach.py passed good.def, rejected bad.def and stopped on the DEF without rows"

# LIBERTY AGAINST THE BLOCK
# The block is timed in one session and the view in another, at each
# corner. $(1) corner, $(2) Liberty view, $(3) report, $(4) log prefix
LIBERTY_CHECK_DIR = $(LAYOUT_DIR)/check_liberty
export LIBERTY_CHECK_DIR

liberty_check = ( rm -f $(3); \
  if ! LIBERTY_CHECK_CORNER=$(1) LIBERTY_CHECK_STEP=block $(VIEW_RUN) flow/check_liberty.tcl > $(4)_block.log 2>&1; then \
    tail -5 $(4)_block.log; echo "FAIL: the block was not timed at the $(1) corner"; exit 1; fi; \
  LIBERTY_CHECK_CORNER=$(1) LIBERTY_CHECK_STEP=view LIBERTY_CHECK_FILE=$(2) LIBERTY_CHECK_REPORT=$(3) \
    $(VIEW_RUN) flow/check_liberty.tcl > $(4)_view.log 2>&1; status=$$?; \
  if [ -s $(3) ]; then cat $(3); else tail -5 $(4)_view.log; fi; \
  if [ $$status -ne 0 ]; then echo "FAIL: $(2) differs from the block at the $(1) corner"; fi; exit $$status )

check-liberty: $(LAYOUT_DIR)/6_final.odb flow/check_liberty.tcl
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@status=0; \
	$(call liberty_check,slow,$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib,$(LAYOUT_DIR)/reports/check_liberty_slow.rpt,$(LAYOUT_DIR)/logs/check_liberty_slow) || status=1; \
	$(call liberty_check,fast,$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib,$(LAYOUT_DIR)/reports/check_liberty_fast.rpt,$(LAYOUT_DIR)/logs/check_liberty_fast) || status=1; \
	exit $$status

# The check must fail on a copy of the slow view whose fus_valid[0]
# clock-to-output arcs are 30 % slower, and on the fused outputs.
test-check-liberty: $(LAYOUT_DIR)/6_final.odb flow/check_liberty.tcl
	@mkdir -p $(LAYOUT_DIR)/tests
	python3 scripts/scale_liberty_arc.py --pin 'fus_valid[0]' --scale 1.3 \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(LAYOUT_DIR)/tests/bad_slow.lib
	@status=0; \
	$(call liberty_check,slow,$(LAYOUT_DIR)/tests/bad_slow.lib,$(LAYOUT_DIR)/tests/bad_liberty_slow.rpt,$(LAYOUT_DIR)/tests/bad_liberty_slow) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL: the Liberty check passed a view with a slower fus_valid[0]"; exit 1; fi; \
	if ! grep -q '^fus_\* .*FAIL$$' $(LAYOUT_DIR)/tests/bad_liberty_slow.rpt; then \
	  echo "FAIL: the Liberty check failed, but not on the fused outputs"; exit 1; fi
	@echo "check_liberty.tcl rejected the view with a slower fus_valid[0]"
