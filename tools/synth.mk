# SYNTHESIS
SHELL = /bin/bash

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/leucite_sfu_func.sdc
SYNTH_TOP ?= leucite_sfu
DESIGN_FILE ?= design.json
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

# The file list is rtl/files.f where the RTL has one, else it is written from the design file.
ifneq ($(wildcard rtl/files.f),)
SYNTH_FILE_LIST ?= rtl/files.f
else
SYNTH_FILE_LIST ?= $(SYNTH_DIR)/files.f
endif
SYNTH_SOURCES = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(SYNTH_FILE_LIST) 2>/dev/null | tr ' ' '\n' | grep -v -e '^[-+]' -e '^$$')

$(SYNTH_DIR)/files.f: $(DESIGN_FILE)
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@

# The speed grade selects the constraints, so its value is an input too.
$(SYNTH_DIR)/grade.txt: FORCE
	@mkdir -p $(@D)
	@echo "SFU_GRADE=$(SFU_GRADE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) constraints/leucite_sfu_grade.tcl $(SYNTH_DIR)/grade.txt \
  $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	set -o pipefail; gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST) $(SYNTH_SDC) \
	  $(filter-out leucite_sfu,$(SYNTH_TOP)) 2>&1 | tee $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# make equivalence proves the synthesis netlist with eqcheck. For another netlist give
# EQUIVALENCE_NETLIST and EQUIVALENCE_NAME, and EQUIVALENCE_STITCHED=1 once the scan chains
# drive scan_out. make eqcheck is the same target.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_NAME ?= synth
EQUIVALENCE_STITCHED ?= 0
EQUIVALENCE_OPTIONS ?=
EQCHECK_DIR = $(BUILD_DIR)/eqcheck/$(EQUIVALENCE_NAME)

.PHONY: equivalence eqcheck
equivalence eqcheck: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	EQCHECK_TOP=$(SYNTH_TOP) tools/eqcheck/run.sh $(if $(filter 1,$(EQUIVALENCE_STITCHED)),--stitched) $(EQUIVALENCE_OPTIONS) --hints $(SYNTH_DIR)/stages \
	  $(EQUIVALENCE_NETLIST) $(EQCHECK_DIR) $(SYNTH_FILE_LIST)
