# -----------------------------------------------------------------------------
# checks.mk
# Reset and scan shift simulations in poppy
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
DESIGN       ?= orcasta_iob
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REV_DIR      ?= $(BUILD)/$(DESIGN)
REV_RTL      ?= $(RTL_FILES)
CHECKS_DIR   := $(REV_DIR)/checks
MACRO_MODELS := $(wildcard macros/*.v)
SIM_TIMEOUT  ?= 900
SIM          := timeout $(SIM_TIMEOUT) poppy sim -nospecify --seed 1

.PHONY: check-xprop check-xprop-bad check-scan check-scan-bad

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit models only its RVT cells, so each model is copied under the LVT and
# SLVT names as well. The primitives are guarded by defines and enter once.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v

$(CHECKS_DIR)/asap7_cells.v: $(CELL_FILES)
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(CELL_FILES))" || { echo "no ASAP7 cell models in $(KIT_MODELS)"; exit 1; }
	for flavour in R L SL; do \
	  sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$flavour/" $(CELL_FILES); \
	done > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

XCHECK_TB  := tests/cases/xcheck_tb.sv
XCHECK_BAD := tests/cases/xcheck_bad.patch

# xcheck(folder, RTL files): the run and its log. The status is 0 only when
# the run ends with its pass line.
define xcheck
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(MACRO_MODELS) $(XCHECK_TB) > $(1)/files.f
	@start=$$SECONDS; \
	  $(SIM) -f $(1)/files.f -v $(CHECKS_DIR)/asap7_cells.v --top xcheck_tb > $(1)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(ERROR|xcheck:)' $(1)/sim.log | head -n 40; \
	  echo "simulation exit $$status after $$((SECONDS - start)) s, log $(1)/sim.log"; \
	  if [ $$status -eq 0 ] && grep -q '^xcheck: PASS$$' $(1)/sim.log; then echo 0; else echo 1; fi \
	  > $(1)/status
endef

check-xprop: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(XCHECK_TB)
	$(call xcheck,$(CHECKS_DIR)/xprop,$(REV_RTL))
	@if [ "$$(cat $(CHECKS_DIR)/xprop/status)" = 0 ]; then \
	  echo "check-xprop: PASS no control output unknown after reset"; \
	else \
	  echo "check-xprop: FAIL"; exit 1; \
	fi

# The bad copy leaves rxlinkactiveack without reset. It must be caught as
# unknown by a run that reaches its end, not refused by the compiler.
check-xprop-bad: $(CHECKS_DIR)/asap7_cells.v $(RTL_FILES) $(XCHECK_TB) $(XCHECK_BAD)
	@rm -rf $(CHECKS_DIR)/xprop_bad
	@mkdir -p $(CHECKS_DIR)/xprop_bad/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/xprop_bad/rtl/
	patch -s -p1 -d $(CHECKS_DIR)/xprop_bad < $(XCHECK_BAD)
	$(call xcheck,$(CHECKS_DIR)/xprop_bad,$(addprefix $(CHECKS_DIR)/xprop_bad/,$(RTL_FILES)))
	@log=$(CHECKS_DIR)/xprop_bad/sim.log; \
	if [ "$$(cat $(CHECKS_DIR)/xprop_bad/status)" != 0 ] \
	   && grep -q 'chi_link_rxlinkactiveack unknown' $$log \
	   && grep -q '^xcheck: clk_pcie cycles' $$log; then \
	  echo "check-xprop-bad: PASS the broken reset is caught"; \
	else \
	  echo "check-xprop-bad: FAIL the broken reset is not caught"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

# Every revision's chains are traced in its final netlist, as handed off,
# because the base's chains are stitched again after the clock tree. CI stops
# at placement and sets SCAN_STAGE=placed, which only the base has.
SCAN_NETLIST := $(REV_DIR)/layout/$(if $(filter base,$(REVISION)),$(SCAN_STAGE),final).v
SCAN_TB      := tests/cases/scan_tb.sv

# scan_shift(folder, netlist, chains folder): the run and its log, with a
# status as for xcheck
define scan_shift
	@start=$$SECONDS; \
	  $(SIM) $(2) $(MACRO_MODELS) $(SCAN_TB) -v $(CHECKS_DIR)/asap7_cells.v +incdir+$(3) \
	    --top scan_tb > $(1)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(ERROR|scan:)' $(1)/sim.log | head -n 40; \
	  echo "simulation exit $$status after $$((SECONDS - start)) s, log $(1)/sim.log"; \
	  if [ $$status -eq 0 ] && grep -q '^scan: PASS' $(1)/sim.log; then echo 0; else echo 1; fi \
	  > $(1)/status
endef

check-scan: $(CHECKS_DIR)/asap7_cells.v $(SCAN_NETLIST) $(SCAN_TB) scripts/scan_chains.tcl
	@rm -rf $(CHECKS_DIR)/scan
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/scan/scan_chains.svh \
	  | tee $(CHECKS_DIR)/scan/chains.txt; test $${PIPESTATUS[0]} -eq 0
	$(call scan_shift,$(CHECKS_DIR)/scan,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)
	@if [ "$$(cat $(CHECKS_DIR)/scan/status)" = 0 ]; then \
	  echo "check-scan: PASS every chain shifts at its traced length"; \
	else \
	  echo "check-scan: FAIL"; exit 1; \
	fi

# The bad netlist swaps two links of chains on different clocks. Both the
# trace and the shift, run with the good netlist's chains, must refuse it.
check-scan-bad: $(CHECKS_DIR)/asap7_cells.v $(SCAN_NETLIST) $(SCAN_TB) scripts/scan_chains.tcl
	@rm -rf $(CHECKS_DIR)/scan_bad
	@mkdir -p $(CHECKS_DIR)/scan_bad
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/scan_chains.svh \
	  $(CHECKS_DIR)/scan_bad/swapped.v | grep -E '^(swapped|scan chains):'; test $${PIPESTATUS[0]} -eq 0
	@tclsh scripts/scan_chains.tcl $(CHECKS_DIR)/scan_bad/swapped.v /dev/null \
	  > $(CHECKS_DIR)/scan_bad/trace.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/scan_bad/trace_status; \
	  grep -E '^(FAIL|scan chains:)' $(CHECKS_DIR)/scan_bad/trace.log
	$(call scan_shift,$(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/swapped.v,$(CHECKS_DIR)/scan_bad)
	@dir=$(CHECKS_DIR)/scan_bad; \
	if [ "$$(cat $$dir/trace_status)" = 1 ] && grep -q 'clocks clk_' $$dir/trace.log \
	   && [ "$$(cat $$dir/status)" != 0 ] && grep -q 'scan: FAIL [1-9]' $$dir/sim.log; then \
	  echo "check-scan-bad: PASS the swapped chains are refused by trace and shift"; \
	else \
	  echo "check-scan-bad: FAIL the swapped chains are not refused"; exit 1; \
	fi

# Chain table of the integration notes, from the base's last scan trace
SCAN_TRACE := $(BUILD)/$(DESIGN)/checks/scan/chains.txt

.PHONY: scan-table
scan-table: scripts/chain_table.py
	@test -s $(SCAN_TRACE) || { echo "scan-table: FAIL no trace in $(SCAN_TRACE), run make check-scan"; exit 1; }
	@mkdir -p doc/generated
	$(PYTHON) scripts/chain_table.py $(SCAN_TRACE) $(BUILD)/$(DESIGN)/layout/final.v \
	  > doc/generated/scan_chains.rst.tmp || { rm -f doc/generated/scan_chains.rst.tmp; exit 1; }
	mv doc/generated/scan_chains.rst.tmp doc/generated/scan_chains.rst

# -----------------------------------------------------------------------------
# Link handshake simulation
# -----------------------------------------------------------------------------

.PHONY: check-link check-link-bad

LINK_TB    := tests/cases/link_tb.sv
LINK_BAD   := tests/cases/link_bad.patch
LINK_SEEDS := 1 2 3
LINK_RTL   := $(addprefix rtl/,iob_pkg.sv iob_sync.sv iob_reset_sync.sv \
                iob_link_ctrl_pcie.sv iob_link_ctrl_core.sv iob_req_fifo.sv \
                iob_fill_ptr.sv iob_gray_rx.sv)

# link_sim(folder, RTL files, seeds): one run and log a seed, with the CASE
# lines of the first seed. The seed goes to the simulator and to the bench.
# A seed's status is 0 only when its run exits 0 and its last line from the
# bench is the pass line.
define link_sim
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(LINK_TB) > $(1)/files.f
	@for seed in $(3); do \
	  log=$(1)/seed$$seed.log; \
	  start=$$SECONDS; \
	  timeout $(SIM_TIMEOUT) poppy sim -nospecify --seed $$seed -f $(1)/files.f \
	    --top link_tb +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$seed = $(firstword $(3)) ]; then grep '^CASE' $$log; fi; \
	  grep -vE '^(CASE|STRESS|link:)|note:|warning' $$log | head -n 10; \
	  grep -E '^(STRESS|link: errors)' $$log | sed "s/^/seed $$seed: /"; \
	  echo "seed $$seed: simulation exit $$status after $$((SECONDS - start)) s, log $$log"; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^link:' $$log | tail -n 1)" = 'link: PASS' ]; then \
	    echo 0; else echo 1; fi > $(1)/seed$$seed.status; \
	done
endef

check-link: $(LINK_RTL) $(LINK_TB)
	@rm -rf $(CHECKS_DIR)/link
	$(call link_sim,$(CHECKS_DIR)/link,$(LINK_RTL),$(LINK_SEEDS))
	@failed=0; \
	for seed in $(LINK_SEEDS); do \
	  [ "$$(cat $(CHECKS_DIR)/link/seed$$seed.status 2>/dev/null)" = 0 ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then \
	  echo "check-link: PASS seeds $(LINK_SEEDS) end with link: PASS"; \
	else \
	  echo "check-link: FAIL"; exit 1; \
	fi

# The bad copy keeps the core side's up-seen-low flag set, so the core side
# restarts after its own reset without the joint pointer reset. The run must
# reach its end and report stale or repeated rows.
check-link-bad: $(LINK_RTL) $(LINK_TB) $(LINK_BAD)
	@rm -rf $(CHECKS_DIR)/link_bad
	@mkdir -p $(CHECKS_DIR)/link_bad/rtl
	cp $(LINK_RTL) $(CHECKS_DIR)/link_bad/rtl/
	patch -s -p1 -d $(CHECKS_DIR)/link_bad < $(LINK_BAD)
	$(call link_sim,$(CHECKS_DIR)/link_bad,$(addprefix $(CHECKS_DIR)/link_bad/,$(LINK_RTL)),1)
	@log=$(CHECKS_DIR)/link_bad/seed1.log; \
	if [ "$$(cat $(CHECKS_DIR)/link_bad/seed1.status)" != 0 ] \
	   && grep -q '^STRESS' $$log && grep -q '^link: errors [1-9]' $$log \
	   && grep -qE 'POP ERROR|DUPLICATE POP' $$log; then \
	  echo "check-link-bad: PASS the restart without the joint reset is caught"; \
	else \
	  echo "check-link-bad: FAIL the restart without the joint reset is not caught"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Hold paths behind hold cells
# -----------------------------------------------------------------------------

# laypnr reads the final layout; openroad stopped on a signal 11 in the path
# enumeration of this script on the routed base.
.PHONY: hold-paths
hold-paths: $(REV_FINAL).def $(REV_FINAL).spef scripts/hold_paths.tcl
	@mkdir -p $(REV_DIR)
	LAYOUT_DIR=$(abspath $(REV_DIR)/layout) FINAL_DEF=$(REV_FINAL).def FINAL_SPEF=$(REV_FINAL).spef \
	  SDC_FILE=constraints/func.sdc laypnr -threads $(THREADS) -exit scripts/hold_paths.tcl 2>&1 \
	  | tee $(REV_DIR)/hold_paths.log | grep '^hold_paths:'; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^hold_paths: .* endpoints behind hold cells' $(REV_DIR)/hold_paths.log
