# SCAN SHIFT AND RESET CHECKS
# The final netlist comes from the layout. Another one can be named with
# FINAL_NETLIST, beside its layout's logs folder.
SHELL = /bin/bash

LAYOUT_DIR ?= build/layout
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_STITCH_LOG ?= $(dir $(FINAL_NETLIST))logs/3_2_scan_stitch.log
SCAN_PERIOD_NS ?= 50
OWN_CHECKS_DIR ?= build/own_checks
OWN_SIM = tools/own_check_sim.sh
RTL_FILE_LIST ?= rtl/files.f

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL_FILES = $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
KIT_MODEL_FILES = +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODEL_FILES) \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
# The benches instantiate the derivative's top when SFU_LANES is defined.
BENCH_DEFINES = $(if $(filter 4,$(SFU_LANES)),+define+SFU_LANES=$(SFU_LANES))
SCAN_CHAINS_RUN = python3 scripts/scan_chains.py --cells $(CELL_MODELS)/sg13g2_stdcell.v \
  $(foreach model,$(SRAM_MODEL_FILES),--cells $(model))

# The netlist runs from unknown state with the cells' paths and checks off.
NETLIST_SIM_OPTIONS = -nospecify

.PHONY: scan-shift test-scan-shift reset-x test-reset-x

# SCAN SHIFT
# Chain lengths are traced in the netlist and must agree with the stitch
# log and be balanced within SCAN_BALANCE_LIMIT. An empty SCAN_STITCH_LOG
# leaves the comparison out. SCAN_OFF_CHAIN names registers that a metal
# change leaves off the chains.
SCAN_DIR = $(OWN_CHECKS_DIR)/scan_shift
SCAN_OFF_CHAIN ?=
SCAN_TRACE_OPTIONS = --chains $(SCAN_CHAINS) --balance $(SCAN_BALANCE_LIMIT) \
  $(foreach name,$(SCAN_OFF_CHAIN),--off-chain $(name))

scan-shift: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS_RUN) trace $(FINAL_NETLIST) $(SCAN_TRACE_OPTIONS) $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG)) \
	  --report $(SCAN_DIR)/chains.rpt --plusargs $(SCAN_DIR)/chains.args --order $(SCAN_DIR)/chain_order.txt
	@printf '%s\n' $(KIT_MODEL_FILES) $(BENCH_DEFINES) $(FINAL_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/sources.f
	$(OWN_SIM) scan_shift_tb $(SCAN_DIR)/sources.f $(SCAN_DIR)/final/sim.log "SCAN SHIFT PASS" \
	  $(NETLIST_SIM_OPTIONS) -f $(SCAN_DIR)/chains.args +period_ns=$(SCAN_PERIOD_NS)

# The shift must fail on a copy of the netlist with one chain cut in the
# middle, on that chain alone, and with a non-zero exit. The trace must
# reject a netlist of two chains of one and three flops, written by the
# committed case's generator.
SCAN_CUT_CHAIN ?= 3
SCAN_TEST_DIR = $(OWN_CHECKS_DIR)/test_scan_shift

test-scan-shift: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_TEST_DIR)
	$(SCAN_CHAINS_RUN) trace $(FINAL_NETLIST) $(SCAN_TRACE_OPTIONS) \
	  --report $(SCAN_TEST_DIR)/chains.rpt --plusargs $(SCAN_TEST_DIR)/chains.args \
	  --order $(SCAN_TEST_DIR)/chain_order.txt > /dev/null
	$(SCAN_CHAINS_RUN) cut $(FINAL_NETLIST) --chain $(SCAN_CUT_CHAIN) --output $(SCAN_TEST_DIR)/cut_chain.v
	@printf '%s\n' $(KIT_MODEL_FILES) $(BENCH_DEFINES) $(SCAN_TEST_DIR)/cut_chain.v tb/scan_shift_tb.sv > $(SCAN_TEST_DIR)/sources.f
	@status=0; $(OWN_SIM) scan_shift_tb $(SCAN_TEST_DIR)/sources.f $(SCAN_TEST_DIR)/cut/sim.log "SCAN SHIFT PASS" \
	  $(NETLIST_SIM_OPTIONS) -f $(SCAN_TEST_DIR)/chains.args +period_ns=$(SCAN_PERIOD_NS) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL: the scan shift passed a netlist with chain $(SCAN_CUT_CHAIN) cut"; exit 1; fi; \
	if ! grep -q '^chain $(SCAN_CUT_CHAIN): .*FAIL$$' $(SCAN_TEST_DIR)/cut/sim.log || \
	  [ "$$(grep -c '^chain [0-9]*: .*FAIL$$' $(SCAN_TEST_DIR)/cut/sim.log)" -ne 1 ]; then \
	  echo "FAIL: the cut was not found on chain $(SCAN_CUT_CHAIN) alone"; exit 1; fi
	@echo "the scan shift rejected the netlist with chain $(SCAN_CUT_CHAIN) cut"
	@first=$$(awk '$$1 == 0 && $$2 == 1 { print $$3; exit }' $(SCAN_TEST_DIR)/chain_order.txt); \
	status=0; $(SCAN_CHAINS_RUN) trace $(FINAL_NETLIST) $(SCAN_TRACE_OPTIONS) --off-chain $$first \
	  --report $(SCAN_TEST_DIR)/off_chain.rpt --plusargs $(SCAN_TEST_DIR)/off_chain.args \
	  > $(SCAN_TEST_DIR)/off_chain.txt || status=$$?; cat $(SCAN_TEST_DIR)/off_chain.txt; \
	if [ $$status -ne 1 ] || ! grep -q "off-chain register .* is on a chain" $(SCAN_TEST_DIR)/off_chain.txt; then \
	  echo "FAIL: the trace took a chained flop as off the chains"; exit 1; fi
	@echo "the chain trace rejected a chained flop named as off the chains"
	python3 tests/cases/scan_balance.py $(SCAN_TEST_DIR)/bad_balance.v
	@status=0; $(SCAN_CHAINS_RUN) trace $(SCAN_TEST_DIR)/bad_balance.v --chains 2 --balance $(SCAN_BALANCE_LIMIT) \
	  --report $(SCAN_TEST_DIR)/balance.rpt --plusargs $(SCAN_TEST_DIR)/balance.args \
	  > $(SCAN_TEST_DIR)/balance.txt || status=$$?; cat $(SCAN_TEST_DIR)/balance.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  chain balance: 1 to 3 flops, 3.000 ' $(SCAN_TEST_DIR)/balance.txt; then \
	  echo "FAIL: the chain trace passed chains of one and three flops"; exit 1; fi
	@echo "the chain trace rejected the unbalanced chains"

# RESET
# One run on the RTL and one on the final netlist. Both are run, and
# either failing fails the target.
RESET_DIR = $(OWN_CHECKS_DIR)/reset_x

reset-x: $(FINAL_NETLIST) $(RTL_FILE_LIST)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(KIT_MODEL_FILES) $(BENCH_DEFINES) "-f $(RTL_FILE_LIST)" tb/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	@printf '%s\n' $(KIT_MODEL_FILES) $(BENCH_DEFINES) $(FINAL_NETLIST) tb/reset_x_tb.sv > $(RESET_DIR)/final.f
	@failed=""; \
	echo "== RTL"; \
	$(OWN_SIM) reset_x_tb $(RESET_DIR)/rtl.f $(RESET_DIR)/rtl/sim.log "RESET X PASS" || failed="the RTL"; \
	echo "== final netlist $(FINAL_NETLIST)"; \
	$(OWN_SIM) reset_x_tb $(RESET_DIR)/final.f $(RESET_DIR)/final/sim.log "RESET X PASS" $(NETLIST_SIM_OPTIONS) || \
	  failed="$${failed:+$$failed and }the final netlist"; \
	if [ -n "$$failed" ]; then echo "FAIL: unknown control outputs after reset in $$failed"; exit 1; fi
	@echo "reset-x passed on the RTL and the final netlist"

# The check must fail on a copy of the RTL whose handover flags lose their
# reset, since they hold their value until a slot is output.
RESET_TEST_DIR = $(OWN_CHECKS_DIR)/test_reset_x

test-reset-x: $(RTL_FILE_LIST)
	@mkdir -p $(RESET_TEST_DIR)
	sed "s/^\( *\)handover <= '0;/\1;/" rtl/sfu_lane_handover.sv > $(RESET_TEST_DIR)/sfu_lane_handover.sv
	@if cmp -s rtl/sfu_lane_handover.sv $(RESET_TEST_DIR)/sfu_lane_handover.sv; then \
	  echo "FAIL: no handover reset found to remove"; exit 1; fi
	@printf '%s\n' $(KIT_MODEL_FILES) $(BENCH_DEFINES) > $(RESET_TEST_DIR)/sources.f
	@sed 's,^rtl/sfu_lane_handover.sv$$,$(RESET_TEST_DIR)/sfu_lane_handover.sv,' $(RTL_FILE_LIST) >> $(RESET_TEST_DIR)/sources.f
	@echo tb/reset_x_tb.sv >> $(RESET_TEST_DIR)/sources.f
	@grep -q '^$(RESET_TEST_DIR)/sfu_lane_handover.sv$$' $(RESET_TEST_DIR)/sources.f || \
	  { echo "FAIL: the RTL list has no sfu_lane_handover.sv to replace"; exit 1; }
	@status=0; $(OWN_SIM) reset_x_tb $(RESET_TEST_DIR)/sources.f $(RESET_TEST_DIR)/sim.log "RESET X PASS" || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL: the reset check passed RTL without the handover reset"; exit 1; fi; \
	if ! grep -q '^fus_handover unknown' $(RESET_TEST_DIR)/sim.log; then \
	  echo "FAIL: the reset check failed, but not on fus_handover"; exit 1; fi
	@echo "the reset check rejected the RTL without the handover reset"
