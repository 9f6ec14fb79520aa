SHELL = /bin/bash

# PLACE AND ROUTE TOOL
LAYPNR ?= laypnr
LAYPNR_RUN = $(LAYPNR) -threads $(NUM_CORES) -exit

# Settings that only laypnr offers, one file a stage
export TOOL_HOOKS = tools/hooks

# $(1) stage, $(2) script
define layout_stage
$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def &: $(LAYOUT_DIR)/$(1).sum
	@echo "== $(1)"
	@set -o pipefail; /usr/bin/time -f "$(1): %e s, %M kB" $(LAYPNR_RUN) $(2) 2>&1 | tee $(LAYOUT_DIR)/logs/$(1).log
endef

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl))
$(eval $(call layout_stage,2_2_scan_swap,flow/scan_swap.tcl))
$(eval $(call layout_stage,2_3_pdn,$(PDN_TCL)))
$(eval $(call layout_stage,2_4_spares,flow/spare_cells.tcl))
$(eval $(call layout_stage,3_1_global_place,flow/global_place.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,flow/scan_stitch.tcl))
$(eval $(call layout_stage,3_3_detail_place,flow/detail_place.tcl))
$(eval $(call layout_stage,4_1_cts,flow/cts.tcl))
$(eval $(call layout_stage,4_2_cts_repair,flow/cts_repair.tcl))
$(eval $(call layout_stage,5_1_grt,flow/global_route.tcl))
$(eval $(call layout_stage,5_2_route,flow/detail_route.tcl))
$(eval $(call layout_stage,5_3_eco,flow/eco.tcl))
$(eval $(call layout_stage,5_4_fill,flow/fill.tcl))
$(eval $(call layout_stage,6_final,flow/final.tcl))

$(LAYOUT_DIR)/reports/3_4_timing.rpt: $(LAYOUT_DIR)/3_4_timing.sum
	@set -o pipefail; $(LAYPNR_RUN) flow/report_timing.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/3_4_timing.log

$(LAYOUT_DIR)/reports/clocks_shift.rpt: $(LAYOUT_DIR)/6_final.odb $(SHIFT_SDC_FILE) flow/report_clocks.tcl
	@set -o pipefail; CLOCK_REPORT_STAGE=6_final $(LAYPNR_RUN) flow/report_clocks.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/6_clocks.log

# CI CHECKS
# The constraint checks read the tool's log: a constraint that names no
# object and an endpoint without a constraint are both failures.
UNMATCHED_CONSTRAINT = STA-0(349|35[0-9]|36[0-9]|47[0-9])|not found|does nothing
UNCONSTRAINED_ENDPOINT = unconstrained endpoints

.PHONY: ci-place-checks
ci-place-checks: $(LAYOUT_DIR)/3_2_scan_stitch.odb flow/ci_checks.tcl
	@set -o pipefail; $(LAYPNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/ci_checks.log
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(LAYOUT_DIR)/logs/ci_checks.log; then \
	  echo "FAIL: a constraint matches nothing"; exit 1; fi
	@if grep -E '$(UNCONSTRAINED_ENDPOINT)' $(LAYOUT_DIR)/logs/ci_checks.log; then \
	  echo "FAIL: unconstrained endpoints"; exit 1; fi
	@echo "ci-place checks passed"

.PHONY: die-size
die-size: $(NETLIST)
	$(LAYPNR_RUN) flow/die_size.tcl

# A single stage rerun on a scratch copy, and the release 1.1 ECO, run in
# the same tool
STAGE_RUN = $(LAYPNR_RUN)
ECO_RUN = $(LAYPNR_RUN)

# Views are written by the same tool
VIEW_RUN = $(LAYPNR_RUN)

# Reports on the routed layout run in the same tool
REPORT_RUN = $(LAYPNR_RUN)
# laypnr heads each file it writes with its name and version, and puts a
# note of its own into each Liberty view. Both are taken off the views,
# whose committed copies must equal the built ones whatever tool wrote them.
VIEW_CLEAN = sed -i -e '1{/generated-by: laypnr/d}' -e '/^ *\/\* Early times stand in the groups with an sdf_cond\. \*\/$$/d'
