# -----------------------------------------------------------------------------
# hold_cells.mk
# Hold-cell report of a final layout
# -----------------------------------------------------------------------------

HOLD_REPORT := $(REV_DIR)/hold_cells
HOLD_BAD    := $(BUILD)/hold_cells_bad
HOLD_CELLS  = $(PYTHON) scripts/hold_cells.py --platform $(PLATFORM_DIR)

# Targets of the release 2.1 layouts, held on every revision
HOLD_CELL_LIMIT := 6000
HOLD_SI_LIMIT   := 1500

.PHONY: hold-report check-hold-report-bad

hold-report: $(REV_FINAL).def scripts/hold_cells.py
	@rm -f $(HOLD_REPORT).txt $(HOLD_REPORT).json
	$(HOLD_CELLS) --json $(HOLD_REPORT).json --max-cells $(HOLD_CELL_LIMIT) --max-si $(HOLD_SI_LIMIT) \
	  $(REV_FINAL).def > $(HOLD_REPORT).txt; status=$$?; cat $(HOLD_REPORT).txt; \
	  if [ $$status -ne 0 ]; then rm -f $(HOLD_REPORT).json; exit 1; fi

# -----------------------------------------------------------------------------
# Bad layouts
# -----------------------------------------------------------------------------

# The hand-made layout connects a pin that its cell does not have, and two
# copies of it lose their NETS section or get a master that no cell view
# defines. Each must be refused with its own message.
define hold_bad_case
	@if $(HOLD_CELLS) $(1) > $(HOLD_BAD)/$(2).log 2>&1; then \
	  echo "hold-cell report passed $(1)"; exit 1; \
	elif grep -q "$(3)" $(HOLD_BAD)/$(2).log; then \
	  echo "hold-cell report refused $(1)"; tail -n 1 $(HOLD_BAD)/$(2).log; \
	else \
	  echo "hold-cell report failed $(1) for another reason"; cat $(HOLD_BAD)/$(2).log; exit 1; \
	fi
endef

check-hold-report-bad: scripts/hold_cells.py tests/cases/hold_cells_bad.def
	@rm -rf $(HOLD_BAD)
	@mkdir -p $(HOLD_BAD)
	@sed '/^NETS /,/^END NETS/d' tests/cases/hold_cells_bad.def > $(HOLD_BAD)/no_nets.def
	@sed 's/HB2xp67_ASAP7_75t_R/HB2xp99_ASAP7_75t_R/' tests/cases/hold_cells_bad.def > $(HOLD_BAD)/unknown_master.def
	$(call hold_bad_case,tests/cases/hold_cells_bad.def,unknown_pin,which HB1xp67_ASAP7_75t_R does not have)
	$(call hold_bad_case,$(HOLD_BAD)/no_nets.def,no_nets,has no NETS section)
	$(call hold_bad_case,$(HOLD_BAD)/unknown_master.def,unknown_master,which no cell view defines)
