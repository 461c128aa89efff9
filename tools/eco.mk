# -----------------------------------------------------------------------------
# eco.mk
# ECO revisions: patched sources, gatesyn, laypnr ECO stages
# -----------------------------------------------------------------------------

# Each revision is the frozen sources with its patches applied, in a copy
# under build/orcasta_iob_REVISION. Its layout starts from the routed
# database of the revision before it, never from a new placement.
ECO_REVISIONS    := eco1 eco
eco_patches_eco1 := eco/eco1_tracker_ordering.patch
eco_patches_eco  := eco/eco1_tracker_ordering.patch eco/eco2_tph_allocate.patch
eco_script_eco1  := flow/eco1.tcl
eco_script_eco   := flow/eco2.tcl
eco_start_eco1   := $(BUILD)/$(DESIGN)/layout/final.odb
eco_start_eco    := $(BUILD)/$(DESIGN)_eco1/layout/final.odb
eco_routed_eco1  := $(BUILD)/$(DESIGN)/layout/final.v
eco_routed_eco   := $(BUILD)/$(DESIGN)_eco1/layout/final.v

# The tracker gates of ECO 1 are placed by hand, so the generated patch is
# taken with the held RO_ENABLE copy forced clear
eco_patch_args_eco1 := --force 'u_core_side.settings[11]=0'
eco_patch_args_eco  :=

ECO_SOURCES := design.json $(sort $(shell find rtl tb macros constraints doc -type f 2>/dev/null))

# The ECO stage may touch every net of the edits and moves no other cell.
# The end checks are those of the routed and final stages.
checks_eco       := placement power_grid routed route_violations antennas
checks_eco_final := placement power_grid routed route_violations antennas clocked

.PHONY: $(ECO_REVISIONS) $(addprefix synth-,$(ECO_REVISIONS)) $(addprefix equiv-synth-,$(ECO_REVISIONS)) \
        $(addprefix equiv-,$(ECO_REVISIONS)) $(addprefix handoff-,$(ECO_REVISIONS))

# -----------------------------------------------------------------------------
# One revision
# -----------------------------------------------------------------------------

# eco_revision(name): sources, synthesis, ECO stage, final stage, GDS,
# hand-off views and the equivalence targets of one revision
define eco_revision
$(1)_dir    := $(BUILD)/$(DESIGN)_$(1)
$(1)_src    := $$($(1)_dir)/src
$(1)_synth  := $$($(1)_dir)/synth
$(1)_layout := $$($(1)_dir)/layout
$(1)_rtl    := $$(addprefix $$($(1)_src)/,$(RTL_FILES))
$(1)_sdc    := $$($(1)_src)/$(SYNTH_SDC)
$(1)_env    := LAYOUT_DIR=$$(abspath $$($(1)_layout)) NETLIST=$$(abspath $$($(1)_synth)/$(DESIGN).v) \
               SDC_FILE=$$(abspath $$($(1)_sdc)) ECO_START_DB=$$(abspath $$(eco_start_$(1))) \
               ECO_PATCH=$$(abspath $$($(1)_layout)/eco_patch.tcl) PLATFORM_DIR=$(PLATFORM_DIR)

$(1): $$($(1)_synth)/$(DESIGN).v $$($(1)_layout)/final.def $$($(1)_layout)/final.v $$($(1)_layout)/final.gds

synth-$(1): $$($(1)_synth)/$(DESIGN).v

# Sources follow their content. The copy is remade only when the digest of
# the frozen sources and the patches changes.
.PHONY: $(1)-src-inputs
$(1)-src-inputs:
	@mkdir -p $$($(1)_dir)
	@{ echo $(ECO_SOURCES) $$(eco_patches_$(1)); cat $(ECO_SOURCES) $$(eco_patches_$(1)); } \
	  | sha256sum > $$($(1)_dir)/src.sha256.new
	@if cmp -s $$($(1)_dir)/src.sha256.new $$($(1)_dir)/src.sha256; then rm $$($(1)_dir)/src.sha256.new; \
	  else mv $$($(1)_dir)/src.sha256.new $$($(1)_dir)/src.sha256; fi

$$($(1)_dir)/src.sha256: $(1)-src-inputs ;

$$($(1)_src)/design.json: $$($(1)_dir)/src.sha256
	@rm -rf $$($(1)_src)
	@mkdir -p $$($(1)_src)
	@echo "$(1): sources copied to $$($(1)_src), patched with $$(eco_patches_$(1))"
	@cp --parents $(ECO_SOURCES) $$($(1)_src)/
	@for patch in $$(eco_patches_$(1)); do \
	  patch -s -p1 -d $$($(1)_src) < $$$$patch || { rm -f $$@; exit 1; }; \
	done
	@touch $$@

$$($(1)_rtl) $$($(1)_sdc) $$($(1)_src)/constraints/shift.sdc: $$($(1)_src)/design.json ;

# Synthesis of the patched RTL with the base settings
.PHONY: $(1)-synth-inputs
$(1)-synth-inputs: $$($(1)_src)/design.json
	@mkdir -p $$($(1)_synth)
	@{ cat tools/synth.tcl $$($(1)_dir)/src.sha256; } | sha256sum > $$($(1)_synth)/inputs.sha256.new
	@if cmp -s $$($(1)_synth)/inputs.sha256.new $$($(1)_synth)/inputs.sha256; then \
	  rm $$($(1)_synth)/inputs.sha256.new; \
	  else mv $$($(1)_synth)/inputs.sha256.new $$($(1)_synth)/inputs.sha256; fi

$$($(1)_synth)/inputs.sha256: $(1)-synth-inputs ;

$$($(1)_synth)/$(DESIGN).v: $$($(1)_synth)/inputs.sha256
	@mkdir -p $$($(1)_synth)
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $$($(1)_synth) $(THREADS) $$($(1)_sdc) $$($(1)_rtl) \
	  > $$($(1)_synth)/synth.log 2>&1 || { tail -n 40 $$($(1)_synth)/synth.log; rm -f $$@; exit 1; }
	@grep -E 'FLOW-04[0-2]' $$($(1)_synth)/synth.log || true
	@cat $$($(1)_synth)/reports/units.txt
	tclsh scripts/vt_share.tcl $$@ 25 || { rm -f $$@; exit 1; }

# Edits that the patched netlist asks of the routed netlist before it
$$($(1)_layout)/eco_patch.tcl: scripts/eco_patch.py $$(eco_routed_$(1)) $$($(1)_synth)/$(DESIGN).v
	@mkdir -p $$($(1)_layout)
	$(PYTHON) scripts/eco_patch.py --routed $$(eco_routed_$(1)) --changed $$($(1)_synth)/$(DESIGN).v \
	  --liberty '$(PLATFORM_DIR)/lib/NLDM/*SS*' --tie scan_en=0 --tie test_mode=0 --inserted 'scan_out*' \
	  --prefix $(1) --patterns 65536 $$(eco_patch_args_$(1)) --out $$@ \
	  > $$($(1)_layout)/eco_patch.log 2>&1 || { cat $$($(1)_layout)/eco_patch.log; rm -f $$@; exit 1; }
	@grep -E '^eco_patch: [0-9]' $$($(1)_layout)/eco_patch.log

# ECO stage on the start database, written as the routed stage of the
# revision, then the base's final stage on it. The stage follows the patched
# netlist, whose function its edits implement.
$$($(1)_layout)/routed.odb: $$(eco_script_$(1)) flow/eco_steps.tcl flow/settings.tcl $$(eco_start_$(1)) \
  $$($(1)_synth)/$(DESIGN).v $$($(1)_layout)/eco_patch.tcl
	@mkdir -p $$($(1)_layout)
	@date '+$(1) ECO started %F %T'
	$$($(1)_env) STAGE_SCRIPT=$$< STAGE_CHECKS="$(checks_eco)" \
	  $(PNR) $(PNR_ALLOW) --run-record $$($(1)_layout)/eco.record.json -exit tools/layout_stage.tcl \
	  > $$($(1)_layout)/eco.log 2>&1 \
	  || { tail -n 40 $$($(1)_layout)/eco.log; mv -f $$@ $$($(1)_layout)/eco.failed.odb 2>/dev/null; \
	       mv -f $$($(1)_layout)/routed.def $$($(1)_layout)/eco.failed.def 2>/dev/null; exit 1; }
	@grep -E '^(eco|route): |^The run ends' $$($(1)_layout)/eco.log || true
	@date '+$(1) ECO ended %F %T'

$$($(1)_layout)/final.odb: flow/finish.tcl flow/settings.tcl $$($(1)_layout)/routed.odb
	$$($(1)_env) STAGE_SCRIPT=$$< STAGE_CHECKS="$(checks_eco_final)" \
	  $(PNR) $(PNR_ALLOW) --run-record $$($(1)_layout)/final.record.json -exit tools/layout_stage.tcl \
	  > $$($(1)_layout)/final.log 2>&1 \
	  || { tail -n 40 $$($(1)_layout)/final.log; mv -f $$@ $$($(1)_layout)/final.failed.odb 2>/dev/null; \
	       mv -f $$($(1)_layout)/final.def $$($(1)_layout)/final.failed.def 2>/dev/null; exit 1; }
	@grep -E '^finish: |^The run ends' $$($(1)_layout)/final.log || true

$$($(1)_layout)/final.def $$($(1)_layout)/final.v $$($(1)_layout)/final.spef \
  $$($(1)_layout)/final.lef: $$($(1)_layout)/final.odb ;

$$($(1)_layout)/final.gds: $$($(1)_layout)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --platform $(PLATFORM_DIR) --top $(DESIGN) \
	  --allow-empty 'fake.*' --def $$< --out $$@ \
	  > $$($(1)_layout)/gds.log 2>&1 || { tail -n 20 $$($(1)_layout)/gds.log; rm -f $$@; exit 1; }
	@tail -n 3 $$($(1)_layout)/gds.log

# Hand-off views of the revision, as for the base
handoff-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff/$(1)/$(DESIGN)_$(corner).lib) \
  $(foreach kind,lef v spef gds,$(BUILD)/handoff/$(1)/$(DESIGN).$(kind)) \
  $(foreach mode,func shift,$(BUILD)/handoff/$(1)/$(DESIGN)_$(mode).sdc)

$$($(1)_layout)/views.sdc: $$($(1)_sdc)
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/handoff/$(1)/$(DESIGN)_%.lib: flow/finish.tcl $$($(1)_layout)/final.odb $$($(1)_layout)/final.spef \
  $$($(1)_layout)/views.sdc
	@mkdir -p $(BUILD)/handoff/$(1)
	$$($(1)_env) VIEW_CORNER=$$* VIEW_SDC=$$(abspath $$($(1)_layout)/views.sdc) VIEW_FILE=$$(abspath $$@) \
	  STAGE_SCRIPT=$$< STAGE_CHECKS="" \
	  $(PNR) $(PNR_ALLOW) --allow LPN-0006 -exit tools/layout_stage.tcl > $$($(1)_layout)/view_$$*.log 2>&1 \
	  || { tail -n 40 $$($(1)_layout)/view_$$*.log; rm -f $$@; exit 1; }

$(BUILD)/handoff/$(1)/$(DESIGN).%: $$($(1)_layout)/final.%
	@mkdir -p $(BUILD)/handoff/$(1)
	cp $$< $$@

$(BUILD)/handoff/$(1)/$(DESIGN)_%.sdc: $$($(1)_src)/constraints/%.sdc
	@mkdir -p $(BUILD)/handoff/$(1)
	cp $$< $$@

# Equivalence of the synthesized and of the final netlist against the
# patched RTL, with the revision's own synthesis stages as hints
equiv-synth-$(1): $$($(1)_synth)/$(DESIGN).v
	$$(call eq_job,$$(realpath $$($(1)_dir))/eqcheck_synth,$$(realpath $$<),$$(realpath $$($(1)_synth))/stages,$$($(1)_rtl))

equiv-$(1): $$($(1)_layout)/final.v $$($(1)_synth)/$(DESIGN).v
	$$(call eq_job,$$(realpath $$($(1)_dir))/eqcheck_final,$$(realpath $$<),$$(realpath $$($(1)_synth))/stages,$$($(1)_rtl))
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# The hand-off covers the base and both ECO revisions
handoff: handoff-eco1 handoff-eco
