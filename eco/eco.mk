# FUNCTIONAL ECO
# A patch goes into a copy of the sources, which is synthesized as the
# release was. The changed cones then go into a released final database.
# The patch, the start database with its netlist, the configuration and the
# views folder are settings, given on the command line:
#   make eco-signoff ECO_PATCH=eco/NAME.patch ECO_SIGNOFF_CONFIG=signoff/NAME.toml \
#     ECO_COMMITTED_VIEWS=views/X.Y
# The start database is the release's own final database, built by the
# release's targets first. eco/saturated.patch is kept as the record of
# release 1.1, which was built so at commit 9eca7d3; its RTL is folded into
# the sources since, so it no longer applies at this commit.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_CONES_DIR = $(ECO_DIR)/cones
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_PATCH ?=
ECO_SIGNOFF_CONFIG ?=
ECO_COMMITTED_VIEWS ?=
ECO_START_DB ?= $(LAYOUT_DIR)/6_final.odb
ECO_START_NETLIST ?= $(SYNTH_NETLIST)

ECO_TARGETS = eco-source eco-synth eco-cones eco-layout eco-gds eco-views eco-views-commit eco-checks \
  eco-signoff eco-function-signoff eco-equivalence test-eco-equivalence
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCH),)
$(error the ECO targets need ECO_PATCH, the patch to apply)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error ECO_PATCH $(ECO_PATCH) does not exist)
endif
endif

# A new cell takes free sites within this distance of its first place.
# The rows around the west port buffers are full for 40 um.
export ECO_PLACE_WINDOW = 60

ECO_COPIED = $(wildcard rtl/* tb/* model/*.py tests/cases/*) doc/interface.rst design.json

.PHONY: eco-source eco-synth eco-cones eco-layout eco-gds eco-views eco-views-commit eco-checks \
  eco-signoff eco-function-signoff eco-equivalence test-eco-equivalence

# PATCHED SOURCES
$(ECO_SRC)/design.json: $(ECO_PATCH) eco/relocate.py $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents rtl tb model tests/cases doc/interface.rst design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 eco/relocate.py $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f

# CONES
ECO_CONE_OPTIONS = --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lef $(SC_LEF) $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef))

$(ECO_CONES_DIR)/cones.tcl: $(ECO_START_NETLIST) $(ECO_SRC)/design.json eco/cones.py tools/eco_cones.sh
	$(MAKE) eco-synth
	CONE_CHECK_THREADS=$(NUM_CORES) tools/eco_cones.sh $(ECO_START_NETLIST) $(ECO_SYNTH_DIR)/leucite_sfu.v \
	  $(ECO_CONES_DIR) $(ECO_CONE_OPTIONS)

eco-cones: $(ECO_CONES_DIR)/cones.tcl

# LAYOUT
# The ECO writes its database under the name of the fill stage, and the
# release's final stage, GDS and views run on the ECO's folder from there.
ECO_LAYOUT_INPUTS = $(ECO_START_DB) $(ECO_CONES_DIR)/cones.tcl eco/eco.tcl $(COMMON_TCL) \
  $(wildcard tools/hooks/eco_repair*.tcl)

# The release targets that run on the ECO's folder see the release's rule
# for this file, and no other.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/5_4_fill.odb: $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	set -o pipefail; LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DB=$(ECO_START_DB) \
	  ECO_CONES=$(ECO_CONES_DIR)/cones.tcl $(ECO_RUN) eco/eco.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/eco.log
endif

eco-layout: $(ECO_LAYOUT_DIR)/5_4_fill.odb

ECO_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  -o $(ECO_LAYOUT_DIR)/5_4_fill.odb -o $(ECO_LAYOUT_DIR)/5_4_fill.def

eco-gds: eco-layout
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_LAYOUT_DIR)/reports/6_final_sram_slew.rpt \
	  $(ECO_LAYOUT_DIR)/reports/clocks_shift.rpt
	python3 scripts/track_use.py --lef $(TECH_LEF) --def $(ECO_START_DB:.odb=.def) \
	  --guides $(ECO_LAYOUT_DIR)/eco_start.guide --layers Metal2 Metal3 Metal4 Metal5 \
	  --adjustments $(ROUTING_LAYER_ADJUSTMENTS) --output $(ECO_LAYOUT_DIR)/reports/eco_start_track_use.rpt
	python3 scripts/track_use.py --lef $(TECH_LEF) --def $(ECO_LAYOUT_DIR)/5_4_fill.def \
	  --guides $(ECO_LAYOUT_DIR)/eco.guide --layers Metal2 Metal3 Metal4 Metal5 \
	  --adjustments $(ROUTING_LAYER_ADJUSTMENTS) --output $(ECO_LAYOUT_DIR)/reports/eco_track_use.rpt

eco-views: eco-gds
	$(ECO_MAKE) views

eco-views-commit:
	@test -n "$(ECO_COMMITTED_VIEWS)" || { echo "FAIL: ECO_COMMITTED_VIEWS names no folder"; exit 1; }
	$(MAKE) views-commit VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_TARGET=$(ECO_COMMITTED_VIEWS)

# EQUIVALENCE WITH THE NEW SYNTHESIS
# The ECO's final netlist against the synthesis of the patched RTL,
# register by register. The test copy has one cone gate of another
# function and must be refuted.
eco-equivalence: eco-gds
	CONE_CHECK_THREADS=$(NUM_CORES) tools/eco_equivalence.sh $(ECO_LAYOUT_DIR)/6_final.v \
	  $(ECO_SYNTH_DIR)/leucite_sfu.v $(ECO_DIR)/equivalence

test-eco-equivalence: eco-gds
	@mkdir -p $(ECO_DIR)/test_equivalence
	sed 's/^\( *\)sg13g2_nand2_1 eco_cell_1 /\1sg13g2_nor2_1 eco_cell_1 /' $(ECO_LAYOUT_DIR)/6_final.v \
	  > $(ECO_DIR)/test_equivalence/changed_gate.v
	@! cmp -s $(ECO_LAYOUT_DIR)/6_final.v $(ECO_DIR)/test_equivalence/changed_gate.v || \
	  { echo "FAIL: the test copy has no changed gate"; exit 1; }
	CONE_CHECK_THREADS=$(NUM_CORES) tools/eco_equivalence.sh --expect-difference \
	  $(ECO_DIR)/test_equivalence/changed_gate.v $(ECO_SYNTH_DIR)/leucite_sfu.v $(ECO_DIR)/test_equivalence/run
	@echo "the equivalence check refuted the netlist with a changed gate"

# PROJECT CHECKS ON THE ECO
# Chain lengths change with the new flops, so the traced chains are not
# compared with the release's stitch log.
ECO_OWN_CHECKS = check-top-metal scan-shift reset-x check-lef check-liberty check-pin-order-file
ECO_OWN_TARGETS = eco-equivalence test-eco-equivalence

eco-checks: eco-views
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check FINAL_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v SCAN_STITCH_LOG= \
	    OWN_CHECKS_DIR=$(ECO_DIR)/own_checks RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f \
	    PIN_ORDER_DEF=$(ECO_LAYOUT_DIR)/6_final.def || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_OWN_TARGETS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

# SIGN-OFF OF THE ECO
# Release 1.0 is built and checked as by make signoff, then the ECO on its
# database, the ECO's own checks and the sign-off command on the ECO's
# configuration.
eco-signoff:
	@test -n "$(ECO_SIGNOFF_CONFIG)" || { echo "FAIL: ECO_SIGNOFF_CONFIG names no configuration"; exit 1; }
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) views
	@failed=""; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed release:$$check"; \
	done; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	ulimit -s unlimited; signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi

# The function checks of the ECO's configuration, for CI
eco-function-signoff: $(ECO_SRC)/design.json
	@test -n "$(ECO_SIGNOFF_CONFIG)" || { echo "FAIL: ECO_SIGNOFF_CONFIG names no configuration"; exit 1; }
	python3 $(ECO_SRC)/model/test_model.py
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco_function
