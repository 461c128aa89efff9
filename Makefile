# -----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the slice
# -----------------------------------------------------------------------------

SHELL    := /bin/bash
DESIGN   := orcasta_iob
BUILD    := build
THREADS  ?= 8
CONFIG   := signoff/$(DESIGN).toml

# Revision that the own checks judge: base, eco1 (ECO 1) or eco (both ECOs).
# An ECO revision's sources, netlists and layout lie in build/DESIGN_REVISION.
REVISION ?= base
ifeq ($(filter $(REVISION),base eco1 eco),)
$(error REVISION is base, eco1 or eco, not $(REVISION))
endif
REV_DIR   := $(BUILD)/$(DESIGN)$(if $(filter base,$(REVISION)),,_$(REVISION))
REV_RTL    = $(if $(filter base,$(REVISION)),$(RTL_FILES),$(addprefix $(REV_DIR)/src/,$(RTL_FILES)))
REV_SYNTH := $(REV_DIR)/synth/$(DESIGN).v
REV_FINAL := $(REV_DIR)/layout/final

.PHONY: all bench model ci signoff clean

all: place

# -----------------------------------------------------------------------------
# Tool-specific stages
# -----------------------------------------------------------------------------

include tools/synth.mk
include tools/layout.mk
include tools/route.mk
include tools/checks.mk
include tools/eco.mk
include murphi/model.mk
include tests/hold_cells.mk

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off of the base, ECO 1 and the revision with both ECOs,
# then the project's own checks of what it does not measure and the hold-cell
# report, on each, and the bad cases of the base's final-view checks. The
# revisions are signed off one after another, because two runs side by side
# ran out of the machine's 47 GB. Every check runs, and any failure fails
# the target.
SIGNOFF_ARGS ?=
REV_CHECKS   := check-floorplan check-resets check-xprop check-scan check-clocks equiv-final \
                check-core-reset check-read-rate check-response-state

# The checks of the base's final views are each seen to refuse a bad copy,
# the core reset and read rate cases a copy of the sources without the mend
# that each case covers, and the response state case a copy with the fault
# that it covers
BAD_FINAL_CHECKS := check-scan-bad check-floorplan-scan-bad check-clocks-bad check-hold-report-bad \
                    check-core-reset-bad check-read-rate-bad check-response-state-bad

signoff: final gds handoff eco1 eco
	status=0; \
	for config in $(CONFIG) signoff/$(DESIGN)_eco1.toml signoff/$(DESIGN)_eco.toml; do \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) check-link THREADS=$(THREADS) || status=1; \
	for revision in base eco1 eco; do \
	  for check in $(REV_CHECKS); do \
	    $(MAKE) $$check REVISION=$$revision THREADS=$(THREADS) || status=1; \
	  done; \
	done; \
	for revision in base eco1 eco; do \
	  $(MAKE) check-handoff REVISION=$$revision THREADS=$(THREADS) || status=1; \
	  $(MAKE) hold-report REVISION=$$revision || status=1; \
	done; \
	for check in $(BAD_FINAL_CHECKS); do \
	  $(MAKE) $$check THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/$(DESIGN)_eco1 $(BUILD)/$(DESIGN)_eco $(BUILD)/handoff $(BUILD)/signoff $(BUILD)/model

# -----------------------------------------------------------------------------
# Own checks seen to fail
# -----------------------------------------------------------------------------

.PHONY: check-vt-bad
check-vt-bad:
	@if tclsh scripts/vt_share.tcl tests/cases/vt_share_slvt_heavy.v 25; then \
	  echo "SLVT check passed a netlist over its limit"; exit 1; \
	else \
	  echo "SLVT check refused the netlist over its limit"; \
	fi

# Clock insertion and skew of the final layout at SS and at FF, register-file
# clock pins included, and the gate of each register-file clock pin. The
# limits are the project's own: the tree was planned at about 300 ps of
# insertion, and skew is held well inside a tenth of the period.
CLOCK_ENV = LAYOUT_DIR=$(abspath $(REV_DIR)/layout) FINAL_DEF=$(REV_FINAL).def \
            FINAL_SPEF=$(REV_FINAL).spef SDC_FILE=constraints/func.sdc

.PHONY: check-clocks check-clocks-bad
check-clocks: $(REV_FINAL).def $(REV_FINAL).spef
	$(CLOCK_ENV) CLOCK_LATENCY_LIMIT_PS=320 CLOCK_SKEW_LIMIT_PS=100 \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | grep '^clocks:'; \
	  test $${PIPESTATUS[0]} -eq 0
	$(CLOCK_ENV) CLOCK_CORNER=fast CLOCK_LATENCY_LIMIT_PS=320 CLOCK_SKEW_LIMIT_PS=100 \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | grep '^clocks:'; \
	  test $${PIPESTATUS[0]} -eq 0

# A limit that no real tree meets must be refused, and so must a layout in
# which one register-file clock pin is taken off its gate onto the tree
UNGATED_DEF := $(REV_DIR)/checks/ungated.def

check-clocks-bad: $(REV_FINAL).def $(REV_FINAL).spef tests/cases/ungate_macro_def.py
	@if $(CLOCK_ENV) CLOCK_LATENCY_LIMIT_PS=320 CLOCK_SKEW_LIMIT_PS=1 \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | grep '^clocks:'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "clock check passed a 1 ps skew limit"; exit 1; \
	else \
	  echo "clock check refused a 1 ps skew limit"; \
	fi
	@mkdir -p $(dir $(UNGATED_DEF))
	$(PYTHON) tests/cases/ungate_macro_def.py $(REV_FINAL).def $(UNGATED_DEF) \
	  u_core_side.u_txdat.u_payload.u_mem wclk u_core_side.u_txdat.u_payload.u_wclk_gate.u_icg
	@if $(CLOCK_ENV) FINAL_DEF=$(UNGATED_DEF) CLOCK_LATENCY_LIMIT_PS=320 CLOCK_SKEW_LIMIT_PS=100 \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | grep '^clocks:'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "clock check passed an ungated register-file clock pin"; rm -f $(UNGATED_DEF); exit 1; \
	else \
	  echo "clock check refused an ungated register-file clock pin"; rm -f $(UNGATED_DEF); \
	fi

# Reset ports reach only their synchronizers. Clear and preset arcs are
# traced, so an asynchronous assertion that reaches synchronous logic shows as
# a path to a data pin.
RESET_ENV = LAYOUT_DIR=$(abspath $(REV_DIR)/checks/resets)

.PHONY: check-resets check-resets-bad
check-resets: $(REV_SYNTH)
	@mkdir -p $(REV_DIR)/checks/resets
	$(RESET_ENV) NETLIST=$(REV_SYNTH) SDC_FILE=constraints/func.sdc \
	  openroad -no_init -no_splash -exit scripts/reset_paths.tcl 2>&1 | grep '^resets:'; \
	  test $${PIPESTATUS[0]} -eq 0

# A synchronizer whose output feeds a data pin directly must be refused
check-resets-bad:
	@mkdir -p $(BUILD)/$(DESIGN)/checks/resets
	@if $(RESET_ENV) NETLIST=tests/cases/reset_paths_bad.v SDC_FILE=tests/cases/reset_paths_bad.sdc \
	  openroad -no_init -no_splash -exit scripts/reset_paths.tcl > $(BUILD)/$(DESIGN)/checks/resets/bad.log 2>&1; then \
	  echo "reset check passed a synchronizer that feeds a data pin"; exit 1; \
	elif grep -q '^resets:      reaches u_pcie_side.state_q/D' $(BUILD)/$(DESIGN)/checks/resets/bad.log; then \
	  echo "reset check refused the synchronizer that feeds a data pin"; \
	else \
	  echo "reset check failed for another reason"; cat $(BUILD)/$(DESIGN)/checks/resets/bad.log; exit 1; \
	fi

# Hand-off views against each other and the routed layout
HANDOFF_DIR := $(BUILD)/handoff/$(REVISION)

.PHONY: check-handoff check-handoff-bad
check-handoff: $(HANDOFF_DIR)/$(DESIGN).gds
	$$PYTHON_EXE scripts/handoff_check.py $(HANDOFF_DIR) $(REV_FINAL).def

# A fast view written with the slow delays and an abstract that lost a pin
# must both be refused
check-handoff-bad: $(HANDOFF_DIR)/$(DESIGN).gds
	@rm -rf $(REV_DIR)/checks/handoff_bad
	@mkdir -p $(REV_DIR)/checks/handoff_bad
	@for view in $(HANDOFF_DIR)/*; do ln -s $(abspath $$view) $(REV_DIR)/checks/handoff_bad/; done
	@cd $(REV_DIR)/checks/handoff_bad && rm $(DESIGN)_fast.lib $(DESIGN).lef && \
	  ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN)_slow.lib $(DESIGN)_fast.lib && \
	  sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(abspath $(HANDOFF_DIR))/$(DESIGN).lef > $(DESIGN).lef
	@if $$PYTHON_EXE scripts/handoff_check.py $(REV_DIR)/checks/handoff_bad \
	  $(REV_FINAL).def > $(REV_DIR)/checks/handoff_bad.log 2>&1; then \
	  echo "hand-off check passed broken views"; exit 1; \
	elif grep -q 'FAIL  lef_pins' $(REV_DIR)/checks/handoff_bad.log && \
	     grep -q 'FAIL  corners' $(REV_DIR)/checks/handoff_bad.log; then \
	  echo "hand-off check refused the broken views"; \
	else \
	  echo "hand-off check failed for another reason"; cat $(REV_DIR)/checks/handoff_bad.log; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Picture of the routed layout for README, generated by this rule
# -----------------------------------------------------------------------------

# Another layout gets its own picture, for example
# make doc-picture PICTURE_DEF=path/to/final.def PICTURE=doc/images/layout_eco.png
PICTURE_DEF ?= $(BUILD)/$(DESIGN)/layout/final.def
PICTURE     ?= doc/images/layout.png

.PHONY: doc-picture
doc-picture: $(PICTURE_DEF) scripts/layout_picture.py
	@mkdir -p $(BUILD) $(dir $(PICTURE))
	$(PYTHON) scripts/layout_picture.py --platform $(PLATFORM_DIR) --def $(PICTURE_DEF) \
	  --out $(PICTURE) > $(BUILD)/doc_picture.log 2>&1 || { cat $(BUILD)/doc_picture.log; exit 1; }
	@tail -n 1 $(BUILD)/doc_picture.log
	@test -s $(PICTURE)
