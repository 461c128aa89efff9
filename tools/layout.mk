# -----------------------------------------------------------------------------
# layout.mk
# Floorplan to placement stages in laypnr
# -----------------------------------------------------------------------------

THREADS     ?= 8
LAYOUT      := $(BUILD)/$(DESIGN)/layout
NETLIST     ?= $(BUILD)/$(DESIGN)/synth/$(DESIGN).v
LAYOUT_SDC  ?= constraints/func.sdc
PNR         := laypnr -threads $(THREADS) --no-guess
OPENROAD    := openroad -no_init -no_splash -exit
LAYOUT_ENV  := LAYOUT_DIR=$(abspath $(LAYOUT)) NETLIST=$(abspath $(NETLIST)) \
               SDC_FILE=$(abspath $(LAYOUT_SDC))

.PHONY: floorplan place picture early check-floorplan check-floorplan-bad

floorplan: $(LAYOUT)/pdn.odb

place: $(LAYOUT)/placed.odb $(LAYOUT)/placed.png

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own
# database and DEF, so make restarts from the first stage that changed.
# A stage fails on the end checks named for it.
checks_floorplan :=
checks_macros    :=
checks_pins      :=
checks_pdn       := power_grid
checks_scan      := power_grid
checks_stitched  :=
checks_placed    := placement power_grid timed clocked

define run_stage
	@mkdir -p $(LAYOUT)
	$(LAYOUT_ENV) STAGE_SCRIPT=$< STAGE_CHECKS="$(checks_$(1))" \
	  $(PNR) --run-record $(LAYOUT)/$(1).record.json -exit tools/layout_stage.tcl \
	  > $(LAYOUT)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT)/$(1).log; exit 1; }
	@grep -E '^(floorplan|macros|scan_replace|scan_stitch|place): |^The run ends' $(LAYOUT)/$(1).log || true
endef

$(LAYOUT)/floorplan.odb: flow/floorplan.tcl flow/settings.tcl tools/layout_stage.tcl $(NETLIST) $(LAYOUT_SDC)
	$(call run_stage,floorplan)

$(LAYOUT)/macros.odb: flow/macros.tcl flow/settings.tcl $(LAYOUT)/floorplan.odb
	$(call run_stage,macros)

$(LAYOUT)/pins.odb: flow/pins.tcl flow/settings.tcl $(LAYOUT)/macros.odb
	$(call run_stage,pins)

$(LAYOUT)/pdn.odb: flow/pdn.tcl flow/settings.tcl $(LAYOUT)/pins.odb
	$(call run_stage,pdn)

$(LAYOUT)/scan.odb: flow/scan_replace.tcl flow/settings.tcl $(LAYOUT)/pdn.odb
	$(call run_stage,scan)

$(LAYOUT)/stitched.odb: flow/scan_stitch.tcl flow/settings.tcl $(LAYOUT)/scan.odb
	$(call run_stage,stitched)

$(LAYOUT)/placed.odb: flow/place.tcl flow/settings.tcl $(LAYOUT)/stitched.odb
	$(call run_stage,placed)

$(LAYOUT)/floorplan.def: $(LAYOUT)/floorplan.odb ;
$(LAYOUT)/placed.def: $(LAYOUT)/placed.odb ;

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# laypnr draws no picture, and its database is not OpenROAD's, so the
# picture is drawn by OpenROAD from the DEF. Without -area the offscreen
# window has no size yet and nothing is written.
$(LAYOUT)/placed.png: $(LAYOUT)/placed.def
	@printf '%s\n' \
	  'source flow/settings.tcl' \
	  'foreach lef [concat [list $$tech_lef] $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $$layout_dir/placed.def' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'set dbu [[ord::get_db_block] getDbUnitsPerMicron]' \
	  'gui::set_display_controls "Nets/Power" visible false' \
	  'gui::set_display_controls "Nets/Ground" visible false' \
	  'save_image -width 700 -area [list 0 0 [expr {double([$$die xMax]) / $$dbu}] [expr {double([$$die yMax]) / $$dbu}]] $$layout_dir/placed.png' \
	  > $(LAYOUT)/picture.tcl
	@rm -f $@
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(LAYOUT)/picture.tcl > $(LAYOUT)/picture.log 2>&1
	@test -s $@ || { tail -n 20 $(LAYOUT)/picture.log; exit 1; }

picture: $(LAYOUT)/placed.png

# -----------------------------------------------------------------------------
# Checks on the placed layout
# -----------------------------------------------------------------------------

early: $(LAYOUT)/placed.def
	signoff run $(CONFIG) --early $(LAYOUT)/placed.def

# An ECO revision keeps the base floorplan, and its final layout is checked
# in place of a placed one.
CHECK_PLACED_DEF := $(if $(filter-out base,$(REVISION)),$(REV_DIR)/layout/final.def,$(LAYOUT)/placed.def)

# The scan items read the final layout of every revision, because the base's
# chains are stitched again after the clock tree. CI stops at placement and
# sets SCAN_STAGE=placed for the base.
SCAN_STAGE ?= final
ifeq ($(filter $(SCAN_STAGE),placed final),)
$(error SCAN_STAGE is placed or final, not $(SCAN_STAGE))
endif
SCAN_DEF := $(REV_DIR)/layout/$(if $(filter base,$(REVISION)),$(SCAN_STAGE),final).def

# A failed item that signoff/pending lists as floorplan_ITEM leaves the check
# open, as sign-off does with its own pending rows. Any other failure, or a
# run that stops without its items, fails it.
check-floorplan: $(CHECK_PLACED_DEF) $(SCAN_DEF) $(LAYOUT)/floorplan.def
	@mkdir -p $(REV_DIR)
	@FLOORPLAN_DEF=$(LAYOUT)/floorplan.def PLACED_DEF=$(CHECK_PLACED_DEF) SCAN_DEF=$(SCAN_DEF) \
	  $(OPENROAD) scripts/floorplan_check.tcl > $(REV_DIR)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|floorplan check|Error)' $(REV_DIR)/floorplan_check.log; \
	  unlisted=""; \
	  for item in $$(sed -n 's/^FAIL  \([a-z_]*\) .*/\1/p' $(REV_DIR)/floorplan_check.log); do \
	    grep -q "^floorplan_$$item " signoff/pending || unlisted="$$unlisted $$item"; \
	  done; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ -n "$$unlisted" ] || ! grep -q '^FAIL' $(REV_DIR)/floorplan_check.log; then \
	    echo "floorplan check failed:$$unlisted"; exit 1; \
	  fi; \
	  echo "floorplan check open: every failed item is listed in signoff/pending"

# The bad case must be refused by every check that it was drawn to break
BAD_CASE_FAILS := utilization outline aspect macros_in_core pin_edge_channel keepouts \
                  pin_sides pin_layers routing_layers scan_chains

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	  SCAN_DEF=tests/cases/floorplan_bad.def \
	  $(OPENROAD) scripts/floorplan_check.tcl > $(BUILD)/floorplan_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|floorplan check|Error)' $(BUILD)/floorplan_bad.log; \
	  missed=""; \
	  for check in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL  $$check " $(BUILD)/floorplan_bad.log || missed="$$missed $$check"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$$missed" ]; then \
	    echo "bad layout refused by every check it breaks"; \
	  else \
	    echo "bad layout not refused:$$missed (exit $$status)"; exit 1; \
	  fi

# The base's final layout with the scan inputs of two flops on different
# clocks swapped. The other items read the good placed layout, so the run
# also shows that the scan items read SCAN_DEF.
SCAN_BAD_DIR := $(BUILD)/$(DESIGN)/checks/floorplan_scan_bad
SCAN_SWAP    := tests/cases/scan_swap_def.tcl

.PHONY: check-floorplan-scan-bad
check-floorplan-scan-bad: $(LAYOUT)/final.def $(LAYOUT)/placed.def $(LAYOUT)/floorplan.def $(SCAN_SWAP)
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@GOOD_DEF=$(LAYOUT)/final.def BAD_DEF=$(SCAN_BAD_DIR)/swapped.def \
	  $(OPENROAD) $(SCAN_SWAP) > $(SCAN_BAD_DIR)/swap.log 2>&1; \
	  status=$$?; grep -E '^(swapped|Error)' $(SCAN_BAD_DIR)/swap.log; \
	  test $$status -eq 0 && test -s $(SCAN_BAD_DIR)/swapped.def
	@FLOORPLAN_DEF=$(LAYOUT)/floorplan.def PLACED_DEF=$(LAYOUT)/placed.def \
	  SCAN_DEF=$(SCAN_BAD_DIR)/swapped.def \
	  $(OPENROAD) scripts/floorplan_check.tcl > $(SCAN_BAD_DIR)/check.log 2>&1; \
	  status=$$?; log=$(SCAN_BAD_DIR)/check.log; \
	  grep -E '^(PASS|FAIL|floorplan check|Error)' $$log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  scan_chains .* [1-9][0-9]* broken' $$log \
	     && grep -q '^FAIL  scan_clocks  *[1-9][0-9]* chains mix clocks' $$log \
	     && grep -q '^floorplan check: [1-9][0-9]* failed' $$log; then \
	    rm -f $(SCAN_BAD_DIR)/swapped.def; \
	    echo "check-floorplan-scan-bad: PASS the swapped chains are refused"; \
	  else \
	    echo "check-floorplan-scan-bad: FAIL the swapped chains are not refused (exit $$status)"; exit 1; \
	  fi

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist
# -----------------------------------------------------------------------------

# The placed netlist holds the scan flops, the scan_en tree and the buffers
# of placement. Synthesis stages serve as hints, since register names pass
# through placement unchanged.
$(LAYOUT)/placed.v: $(LAYOUT)/placed.odb
	@printf '%s\n' 'read_db $(abspath $<)' 'write_verilog $(abspath $@)' > $(LAYOUT)/placed_netlist.tcl
	$(PNR) -exit $(LAYOUT)/placed_netlist.tcl > $(LAYOUT)/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/placed_netlist.log; rm -f $@; exit 1; }

.PHONY: equiv-placed
equiv-placed: $(LAYOUT)/placed.v
	$(call eq_job,$(realpath $(BUILD))/$(DESIGN)/eqcheck_placed,$(realpath $(LAYOUT)/placed.v),$(realpath $(SYNTH_DIR))/stages)
