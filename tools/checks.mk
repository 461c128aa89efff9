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
# Core reset, read rate and response state cases
# -----------------------------------------------------------------------------

.PHONY: check-core-reset check-read-rate check-response-state

CORE_RESET_TB     := tests/cases/core_reset_tb.sv
READ_RATE_TB      := tests/cases/read_rate_tb.sv
RESPONSE_STATE_TB := tests/cases/response_state_tb.sv
CASE_MODELS   := $(addprefix tb/,iob_ref_model.sv iob_tlp_source.sv iob_pcie_host.sv \
                   iob_home_model.sv)
REV_MODELS     = $(if $(filter base,$(REVISION)),$(CASE_MODELS),$(addprefix $(REV_DIR)/src/,$(CASE_MODELS)))
CASE_TIMEOUT  ?= 300
CASE_SIM      := timeout $(CASE_TIMEOUT) poppy sim -nospecify --seed 1 --threads 1 --build-threads 1

# The models of an ECO revision are patched with its sources
$(REV_DIR)/src/tb/%.sv: $(REV_DIR)/src/design.json ;

# A run is its name and its arguments, joined by colons
CORE_RESET_RUNS := cut_posted_35:+test=cut_posted:-pvalue+TRACKER_ENTRIES=35 \
                   np_payload_35:+test=np_payload:-pvalue+TRACKER_ENTRIES=35 \
                   completer_id_35:+test=completer_id:-pvalue+TRACKER_ENTRIES=35 \
                   cut_posted_64:+test=cut_posted:-pvalue+TRACKER_ENTRIES=64 \
                   stopped_read_35:+test=stopped_read:-pvalue+TRACKER_ENTRIES=35
READ_RATE_RUNS  := entries64_latency60:+latency=60:-pvalue+TRACKER_ENTRIES=64 \
                   entries35_latency31:+latency=31:-pvalue+TRACKER_ENTRIES=35 \
                   entries64_latency64:+latency=64:-pvalue+TRACKER_ENTRIES=64 \
                   entries35_latency35:+latency=35:-pvalue+TRACKER_ENTRIES=35

RESPONSE_STATE_RUNS := dbid_to_read_35:+test=dbid_to_read:-pvalue+TRACKER_ENTRIES=35 \
                       dbid_again_35:+test=dbid_again:-pvalue+TRACKER_ENTRIES=35 \
                       compdbid_after_dbid_35:+test=compdbid_after_dbid:-pvalue+TRACKER_ENTRIES=35 \
                       dbid_while_retried_35:+test=dbid_while_retried:-pvalue+TRACKER_ENTRIES=35 \
                       dbid_after_grant_35:+test=dbid_after_grant:-pvalue+TRACKER_ENTRIES=35 \
                       dbid_to_idle_35:+test=dbid_to_idle:-pvalue+TRACKER_ENTRIES=35 \
                       dbid_to_read_64:+test=dbid_to_read:-pvalue+TRACKER_ENTRIES=64 \
                       dbid_again_64:+test=dbid_again:-pvalue+TRACKER_ENTRIES=64 \
                       compdbid_after_dbid_64:+test=compdbid_after_dbid:-pvalue+TRACKER_ENTRIES=64 \
                       dbid_while_retried_64:+test=dbid_while_retried:-pvalue+TRACKER_ENTRIES=64 \
                       dbid_after_grant_64:+test=dbid_after_grant:-pvalue+TRACKER_ENTRIES=64 \
                       dbid_to_idle_64:+test=dbid_to_idle:-pvalue+TRACKER_ENTRIES=64

# case_sim(folder, top, files, runs, bench): one log and status a run. A
# run's status is 0 only when its run exits 0 and its last line from the
# bench is the pass line, so a time-out or a crash fails.
define case_sim
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@for run in $(4); do \
	  name=$${run%%:*}; \
	  log=$(1)/$$name.log; \
	  start=$$SECONDS; \
	  $(CASE_SIM) -f $(1)/files.f -v $(CHECKS_DIR)/asap7_cells.v --top $(2) \
	    $$(echo "$${run#*:}" | tr ':' ' ') > $$log 2>&1; \
	  status=$$?; \
	  { grep 'ERROR' $$log | head -n 6; grep -E '^$(5): ([0-9]|entries|PASS|FAIL)' $$log; } \
	    | sed "s/^/$$name: /"; \
	  echo "$$name: simulation exit $$status after $$((SECONDS - start)) s, log $$log"; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^$(5):' $$log | tail -n 1)" = '$(5): PASS' ]; then \
	    echo 0; else echo 1; fi > $(1)/$$name.status; \
	done
endef

# case_verdict(target, folder, runs, bench): the target's line from the statuses
define case_verdict
	@failed=""; \
	for run in $(3); do \
	  name=$${run%%:*}; \
	  [ "$$(cat $(2)/$$name.status 2>/dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "$(1): PASS every run ends with $(4): PASS"; \
	else \
	  echo "$(1): FAIL$$failed"; exit 1; \
	fi
endef

check-core-reset: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(CORE_RESET_TB)
	@rm -rf $(CHECKS_DIR)/core_reset
	$(call case_sim,$(CHECKS_DIR)/core_reset,core_reset_tb,$(REV_RTL) $(MACRO_MODELS) $(REV_MODELS) $(CORE_RESET_TB),$(CORE_RESET_RUNS),core_reset)
	$(call case_verdict,check-core-reset,$(CHECKS_DIR)/core_reset,$(CORE_RESET_RUNS),core_reset)

# The runs at a latency of the entry count are above the tracker's bound
# and only print their figures
check-read-rate: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(READ_RATE_TB)
	@rm -rf $(CHECKS_DIR)/read_rate
	$(call case_sim,$(CHECKS_DIR)/read_rate,read_rate_tb,$(REV_RTL) $(MACRO_MODELS) $(REV_MODELS) $(READ_RATE_TB),$(READ_RATE_RUNS),read_rate)
	$(call case_verdict,check-read-rate,$(CHECKS_DIR)/read_rate,$(READ_RATE_RUNS),read_rate)

check-response-state: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(RESPONSE_STATE_TB)
	@rm -rf $(CHECKS_DIR)/response_state
	$(call case_sim,$(CHECKS_DIR)/response_state,response_state_tb,$(REV_RTL) $(MACRO_MODELS) $(REV_MODELS) $(RESPONSE_STATE_TB),$(RESPONSE_STATE_RUNS),response_state)
	$(call case_verdict,check-response-state,$(CHECKS_DIR)/response_state,$(RESPONSE_STATE_RUNS),response_state)

# Each case fails on a copy of the sources with its mend taken out, or with
# the fault that it was written for. A bad run passes only when the case's
# own verdict is FAIL for the listed run.
.PHONY: check-core-reset-bad check-read-rate-bad check-response-state-bad

CORE_RESET_BAD := tests/cases/fault_abort_waits_for_beats.patch:cut_posted_35 \
                  tests/cases/fault_abort_waits_for_beats.patch:np_payload_35 \
                  tests/cases/fault_completer_id_core_reset.patch:completer_id_35 \
                  tests/cases/fault_np_ready_one_more.patch:stopped_read_35
READ_RATE_BAD  := tests/cases/fault_read_slots_whole.patch:entries64_latency60
RESPONSE_STATE_BAD := tests/cases/fault_dbid_any_in_flight.patch:dbid_to_read_35 \
                      tests/cases/fault_dbid_any_in_flight.patch:dbid_again_35 \
                      tests/cases/fault_dbid_any_in_flight.patch:compdbid_after_dbid_35 \
                      tests/cases/fault_dbid_any_in_flight.patch:dbid_while_retried_35 \
                      tests/cases/fault_dbid_any_in_flight.patch:dbid_after_grant_35 \
                      tests/cases/fault_dbid_any_in_flight.patch:dbid_to_idle_35

# case_bad(folder, top, runs, bench, patch:run list, target)
define case_bad
	@rm -rf $(1)
	@failed=""; \
	for item in $(5); do \
	  patch=$${item%%:*}; run=$${item#*:}; \
	  dir=$(1)/$$(basename $$patch .patch)_$$run; \
	  mkdir -p $$dir/rtl; \
	  cp $(REV_RTL) $$dir/rtl/; \
	  patch -s -p1 -d $$dir < $$patch || { failed="$$failed $$run"; continue; }; \
	  files="$$(for f in $(REV_RTL); do echo $$dir/rtl/$$(basename $$f); done) $(MACRO_MODELS) $(REV_MODELS) $(2)"; \
	  args=$$(for r in $(3); do [ "$${r%%:*}" = $$run ] && echo "$${r#*:}"; done); \
	  printf '%s\n' $$files > $$dir/files.f; \
	  $(CASE_SIM) -f $$dir/files.f -v $(CHECKS_DIR)/asap7_cells.v --top $$(basename $(2) .sv) \
	    $$(echo "$$args" | tr ':' ' ') > $$dir/sim.log 2>&1; \
	  verdict=$$(grep '^$(4): \(PASS\|FAIL\)' $$dir/sim.log | tail -n 1); \
	  echo "$$run with $$(basename $$patch): $${verdict:-no verdict}"; \
	  case "$$verdict" in "$(4): FAIL"*) ;; *) failed="$$failed $$run";; esac; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "$(6): PASS every case fails on its bad copy"; \
	else \
	  echo "$(6): FAIL not caught:$$failed"; exit 1; \
	fi
endef

check-core-reset-bad: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(CORE_RESET_TB)
	$(call case_bad,$(CHECKS_DIR)/core_reset_bad,$(CORE_RESET_TB),$(CORE_RESET_RUNS),core_reset,$(CORE_RESET_BAD),check-core-reset-bad)

check-read-rate-bad: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(READ_RATE_TB)
	$(call case_bad,$(CHECKS_DIR)/read_rate_bad,$(READ_RATE_TB),$(READ_RATE_RUNS),read_rate,$(READ_RATE_BAD),check-read-rate-bad)

check-response-state-bad: $(CHECKS_DIR)/asap7_cells.v $(REV_RTL) $(REV_MODELS) $(RESPONSE_STATE_TB)
	$(call case_bad,$(CHECKS_DIR)/response_state_bad,$(RESPONSE_STATE_TB),$(RESPONSE_STATE_RUNS),response_state,$(RESPONSE_STATE_BAD),check-response-state-bad)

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
