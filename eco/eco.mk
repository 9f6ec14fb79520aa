# FUNCTIONAL ECO
# A patch goes into a copy of the sources, which is synthesized as the
# release was. The change then goes into the released final database, as
# new cells (the cones of release 1.1) or on the metal layers alone, on the
# spare cells (release 1.4). The patch, the change and its mapping onto the
# spares, the configuration and the views folder are settings, given on the
# command line for a change:
#   make eco-signoff ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.change \
#     ECO_MAPPING=eco/NAME.connections ECO_SIGNOFF_CONFIG=signoff/NAME.toml \
#     ECO_COMMITTED_VIEWS=views/X.Y
# eco/saturated.patch (release 1.1, commit 9eca7d3) and
# eco/saturated_clear.patch with its change and mapping (release 1.4,
# commit 2271be8) are kept as records. Both are folded into the sources
# since, so they no longer apply; each release is built at its own commit.
# The start of a change on release 1.5 must match views/1.5/manifest.txt.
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
ECO_METHOD ?= spares

# The change, its committed mapping onto the spares, and the manifest of
# the start's final layout.
ECO_CHANGE ?=
ECO_MAPPING ?=
ECO_START_MANIFEST ?= views/1.5/manifest.txt
ECO_START_GDS ?= $(ECO_START_DB:.odb=.gds)
ECO_START_DEF ?= $(ECO_START_DB:.odb=.def)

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

# START
# The start must be the released layout itself: its cells and places, its
# nets and wires and its GDS shapes by layer equal the committed manifest.
# The check must fail on a copy of the start's DEF with one cell moved.
.PHONY: check-start-manifest test-check-start-manifest
LAYOUT_MANIFEST = python3 scripts/layout_manifest.py

$(ECO_DIR)/start_manifest.txt: $(ECO_START_DEF) $(ECO_START_GDS) $(ECO_START_MANIFEST) scripts/layout_manifest.py
	@mkdir -p $(@D)
	$(LAYOUT_MANIFEST) --def $(ECO_START_DEF) --gds $(ECO_START_GDS) --output $@.new
	$(LAYOUT_MANIFEST) --def $(ECO_START_DEF) --gds $(ECO_START_GDS) --check $(ECO_START_MANIFEST)
	@mv $@.new $@

check-start-manifest: $(ECO_DIR)/start_manifest.txt

test-check-start-manifest: $(ECO_START_DEF) $(ECO_START_GDS)
	@mkdir -p $(ECO_DIR)/test_manifest
	awk '!done && $$1 == "-" && $$3 == "sg13g2_inv_1" && $$5 == "PLACED" { $$7 += 480; done = 1 } { print }' \
	  $(ECO_START_DEF) > $(ECO_DIR)/test_manifest/moved_cell.def
	@! cmp -s $(ECO_START_DEF) $(ECO_DIR)/test_manifest/moved_cell.def || { echo "FAIL: the test copy has no moved cell"; exit 1; }
	@status=0; $(LAYOUT_MANIFEST) --def $(ECO_DIR)/test_manifest/moved_cell.def --gds $(ECO_START_GDS) \
	  --check $(ECO_START_MANIFEST) > $(ECO_DIR)/test_manifest/moved_cell.txt 2>&1 || status=$$?; \
	cat $(ECO_DIR)/test_manifest/moved_cell.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^DIFFERS  def COMPONENTS' $(ECO_DIR)/test_manifest/moved_cell.txt; then \
	  echo "FAIL: the start with a moved cell was not rejected for its cells"; exit 1; fi
	@echo "the manifest check rejected the start with a moved cell"

# LAYOUT
# The ECO writes its database under the name of the fill stage, and the
# release's final stage, GDS and views run on the ECO's folder from there.
# For a change on the spares, the mapping is derived from the start's DEF
# and must equal the committed one, which the plan's table shows.
ifeq ($(ECO_METHOD),spares)
ECO_LAYOUT_INPUTS = $(ECO_START_DB) $(ECO_LAYOUT_DIR)/connections.txt eco/spare_eco.tcl $(COMMON_TCL) \
  $(RCX_MAX_RULES) $(RCX_MIN_RULES)
ECO_SCRIPT = eco/spare_eco.tcl
ECO_ENVIRONMENT = ECO_CONNECTIONS=$(ECO_LAYOUT_DIR)/connections.txt \
  ECO_REPORT_REGISTER=$$(awk '$$1 == "register" { print $$3; exit }' $(ECO_LAYOUT_DIR)/reports/spare_map.tsv)
else
ECO_LAYOUT_INPUTS = $(ECO_START_DB) $(ECO_CONES_DIR)/cones.tcl eco/eco.tcl $(COMMON_TCL) \
  $(wildcard tools/hooks/eco_repair*.tcl)
ECO_SCRIPT = eco/eco.tcl
ECO_ENVIRONMENT = ECO_CONES=$(ECO_CONES_DIR)/cones.tcl
endif

$(ECO_LAYOUT_DIR)/connections.txt: $(ECO_START_DEF) $(ECO_CHANGE) $(ECO_MAPPING) eco/spare_map.py \
  scripts/spare_clock_leaves.py $(ECO_DIR)/start_manifest.txt
	@mkdir -p $(ECO_LAYOUT_DIR)/reports
	python3 eco/spare_map.py $(ECO_CHANGE) $(ECO_START_DEF) $(PLACEMENT_LEFS) --reach $(SPARE_REACH) \
	  --connections $@.new --table $(ECO_LAYOUT_DIR)/reports/spare_map.tsv
	diff -u $(ECO_MAPPING) $@.new || { echo "FAIL: the mapping differs from the committed $(ECO_MAPPING)"; exit 1; }
	@mv $@.new $@

# The release targets that run on the ECO's folder see the release's rule
# for this file, and no other.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/5_4_fill.odb: $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	set -o pipefail; LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DB=$(ECO_START_DB) $(ECO_ENVIRONMENT) \
	  $(ECO_RUN) $(ECO_SCRIPT) 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/eco.log
endif

eco-layout: $(ECO_LAYOUT_DIR)/5_4_fill.odb

# The release's own targets run on the ECO's folder. The start and the
# change's inputs stay those of this make, so that none is taken from the
# ECO's folder or built again there.
ECO_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) ECO_START_DB=$(ECO_START_DB) \
  -o $(ECO_LAYOUT_DIR)/5_4_fill.odb -o $(ECO_LAYOUT_DIR)/5_4_fill.def \
  -o $(ECO_LAYOUT_DIR)/connections.txt -o $(ECO_DIR)/start_manifest.txt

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
	$(LAYOUT_MANIFEST) --def $(ECO_LAYOUT_DIR)/6_final.def --gds $(ECO_LAYOUT_DIR)/6_final.gds \
	  --output $(ECO_COMMITTED_VIEWS)/manifest.txt

# EQUIVALENCE WITH THE NEW SYNTHESIS
# The ECO's final netlist against the synthesis of the patched RTL,
# register by register. The test copy has one gate of the change of another
# function and must be refuted.
ifeq ($(ECO_METHOD),spares)
ECO_TEST_GATE = $$(awk '$$1 == "read_term" { print $$3; exit }' $(ECO_LAYOUT_DIR)/reports/spare_map.tsv)
else
ECO_TEST_GATE = eco_cell_1
endif
eco-equivalence: eco-gds
	CONE_CHECK_THREADS=$(NUM_CORES) tools/eco_equivalence.sh $(ECO_LAYOUT_DIR)/6_final.v \
	  $(ECO_SYNTH_DIR)/leucite_sfu.v $(ECO_DIR)/equivalence

test-eco-equivalence: eco-gds
	@mkdir -p $(ECO_DIR)/test_equivalence
	gate=$(ECO_TEST_GATE); sed "s/^\( *\)sg13g2_nand2_1 $$gate /\1sg13g2_nor2_1 $$gate /" $(ECO_LAYOUT_DIR)/6_final.v \
	  > $(ECO_DIR)/test_equivalence/changed_gate.v
	@! cmp -s $(ECO_LAYOUT_DIR)/6_final.v $(ECO_DIR)/test_equivalence/changed_gate.v || \
	  { echo "FAIL: the test copy has no changed gate"; exit 1; }
	CONE_CHECK_THREADS=$(NUM_CORES) tools/eco_equivalence.sh --expect-difference \
	  $(ECO_DIR)/test_equivalence/changed_gate.v $(ECO_SYNTH_DIR)/leucite_sfu.v $(ECO_DIR)/test_equivalence/run
	@echo "the equivalence check refuted the netlist with a changed gate"

# PROJECT CHECKS ON THE ECO
# Chain lengths change with the new flops of a cone ECO, so the traced
# chains are not compared with the release's stitch log.
ECO_OWN_CHECKS = check-top-metal scan-shift reset-x check-lef check-liberty check-pin-order-file
ECO_OWN_TARGETS = eco-equivalence test-eco-equivalence
ifeq ($(ECO_METHOD),spares)
ECO_OWN_CHECKS += test-scan-shift check-sync-distance clock-tree spare-leaves
ECO_OWN_TARGETS += check-start-manifest test-check-start-manifest eco-cells eco-spares eco-overflow eco-masks \
  test-eco-masks eco-picture
endif

# SPARES AFTER THE CHANGE
# The register keeps SCD and SCE on its group's tielo, since it stays off
# the chains (the plan, section Release 1.4 on the spares), and the ID
# reads 0x5F20 + LANES.
ifeq ($(ECO_METHOD),spares)
ECO_OFF_CHAIN = $$(awk '$$1 == "register" { print $$3; exit }' $(ECO_LAYOUT_DIR)/reports/spare_map.tsv)
else
ECO_OFF_CHAIN =
endif
ECO_ID_VALUE ?= 0x5F22
ECO_KEPT_TIES ?= $$(awk '$$1 == "register" { printf "%s:SCD=0,%s:SCE=0", $$3, $$3; exit }' \
  $(ECO_LAYOUT_DIR)/reports/spare_map.tsv)

.PHONY: eco-spares eco-overflow eco-masks test-eco-masks
eco-spares: eco-gds
	$(ECO_MAKE) check-spares SPARE_ID_VALUE=$(ECO_ID_VALUE) SPARE_USED=$(ECO_LAYOUT_DIR)/connections.txt \
	  SPARE_KEPT_TIES=$(ECO_KEPT_TIES)

# CELLS
# The change's cells, fill included, with their masters, places and status
# must equal the start's, as the manifest records them.
.PHONY: eco-cells
eco-cells: eco-gds $(ECO_DIR)/start_manifest.txt
	$(LAYOUT_MANIFEST) --def $(ECO_LAYOUT_DIR)/6_final.def --gds $(ECO_LAYOUT_DIR)/6_final.gds \
	  --output $(ECO_LAYOUT_DIR)/reports/manifest.txt
	@grep '^def COMPONENTS ' $(ECO_START_MANIFEST); grep '^def COMPONENTS ' $(ECO_LAYOUT_DIR)/reports/manifest.txt
	@if [ "$$(grep '^def COMPONENTS ' $(ECO_START_MANIFEST))" != "$$(grep '^def COMPONENTS ' $(ECO_LAYOUT_DIR)/reports/manifest.txt)" ] || \
	  ! grep -q '^def COMPONENTS ' $(ECO_START_MANIFEST); then \
	  echo "FAIL: the change's cells differ from the start's"; exit 1; fi
	@echo "PASS  the change's cells equal the start's"

# The new register's clock against its leaf's other sinks
.PHONY: eco-register-clock
eco-register-clock: eco-gds flow/report_sink_clock.tcl
	@set -e; for corner in slow fast; do \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_REGISTER=$(ECO_OFF_CHAIN) \
	    $(REPORT_RUN) flow/report_sink_clock.tcl > $(ECO_LAYOUT_DIR)/logs/sink_clock_$$corner.log 2>&1 || \
	    { tail -5 $(ECO_LAYOUT_DIR)/logs/sink_clock_$$corner.log; exit 1; }; \
	  cat $(ECO_LAYOUT_DIR)/reports/sink_clock_$$corner.rpt; done

# The incremental global route of the change must leave no gcell edge over
# its tracks.
eco-overflow: eco-layout
	@cat $(ECO_LAYOUT_DIR)/reports/eco_overflow.rpt
	@grep -qx 'eco overflow_edges 0' $(ECO_LAYOUT_DIR)/reports/eco_overflow.rpt || \
	  { echo "FAIL: the change's global route overflows"; exit 1; }

# MASKS
# The two releases' GDS are compared layer by layer. Any difference on a
# base layer fails, and the test copy of the start with one cell moved must
# fail for its base layers.
MASK_DIFF = python3 scripts/mask_diff.py

eco-masks: eco-gds
	set -o pipefail; $(MASK_DIFF) $(ECO_START_GDS) $(ECO_LAYOUT_DIR)/6_final.gds \
	  --output $(ECO_LAYOUT_DIR)/reports/masks.rpt

test-eco-masks: $(ECO_START_GDS)
	@mkdir -p $(ECO_DIR)/test_masks
	python3 scripts/move_gds_instance.py $(ECO_START_GDS) $(ECO_DIR)/test_masks/moved_cell.gds
	@status=0; $(MASK_DIFF) $(ECO_START_GDS) $(ECO_DIR)/test_masks/moved_cell.gds \
	  --output $(ECO_DIR)/test_masks/masks.rpt > $(ECO_DIR)/test_masks/masks.txt 2>&1 || status=$$?; \
	cat $(ECO_DIR)/test_masks/masks.txt; \
	if [ $$status -ne 1 ]; then echo "FAIL: exit code $$status on the start with a moved cell"; exit 1; fi
	@echo "the mask comparison rejected the start with a moved cell"

# PICTURE
# The change's layout with the spares it uses ringed.
.PHONY: eco-picture
ECO_PICTURE ?= doc/spares_1_4.png

eco-picture: eco-gds scripts/placement_picture.py
	python3 scripts/placement_picture.py $(PLACEMENT_LEFS) --width 840 --used $(ECO_LAYOUT_DIR)/connections.txt \
	  --output $(ECO_PICTURE) $(ECO_LAYOUT_DIR)/6_final.def

eco-checks: eco-views
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check FINAL_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v SCAN_STITCH_LOG= SCAN_OFF_CHAIN="$(ECO_OFF_CHAIN)" \
	    OWN_CHECKS_DIR=$(ECO_DIR)/own_checks RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f \
	    PIN_ORDER_DEF=$(ECO_LAYOUT_DIR)/6_final.def || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_OWN_TARGETS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

# SIGN-OFF OF THE ECO
# The released layout is built from the sources as by make signoff, then
# the ECO on its database, the ECO's own checks, the sign-off command on the
# ECO's configuration and the power report on its activity. A cone ECO also
# runs the release's own checks on the start. A change on the spares runs
# them on its own layout, and its start is held to the manifest of the
# release that was signed off.
eco-signoff:
	@test -n "$(ECO_SIGNOFF_CONFIG)" || { echo "FAIL: ECO_SIGNOFF_CONFIG names no configuration"; exit 1; }
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) views
	@failed=""; \
	if [ "$(ECO_METHOD)" != spares ]; then \
	  for check in $(OWN_SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed release:$$check"; \
	  done; \
	fi; \
	if [ "$(ECO_METHOD)" = spares ]; then $(MAKE) eco-cones || failed="$$failed eco-cones"; fi; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	ulimit -s unlimited; signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(ECO_MAKE) power-report test-power-report POWER_SIGNOFF_DIR=build/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG))) || \
	  failed="$$failed power-report"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi

# The function checks of the ECO's configuration, for CI
eco-function-signoff: $(ECO_SRC)/design.json
	@test -n "$(ECO_SIGNOFF_CONFIG)" || { echo "FAIL: ECO_SIGNOFF_CONFIG names no configuration"; exit 1; }
	python3 $(ECO_SRC)/model/test_model.py
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco_function
