# -----------------------------------------------------------------------------
# route.mk
# Clock tree to GDS and hand-off views in laypnr
# -----------------------------------------------------------------------------

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= $(or $(PYTHON_EXE),python3)
HANDOFF      := $(BUILD)/handoff/base

.PHONY: cts groute route final gds handoff

cts: $(LAYOUT)/cts.odb

groute: $(LAYOUT)/grouted.odb

route: $(LAYOUT)/routed.odb

final: $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.gds

gds: $(LAYOUT)/final.gds

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own
# database and DEF, so make restarts from the first stage that changed.
# Timing is reported, not checked, since sign-off judges it. A stage whose
# end checks fail keeps its database and DEF as NAME.failed.odb and .def
# for a look, and make does not go on from it.
checks_tree       := placement power_grid clocked
checks_restitched := placement power_grid clocked
checks_cts        := placement power_grid clocked
checks_grouted    := placement power_grid
checks_routed     := placement power_grid routed route_violations antennas
checks_final      := placement power_grid routed route_violations antennas clocked

# The FF views of the RVT XOR and XNOR cells add a non-unate arc group that
# the SS views lack. The timer keeps the groups of the first view read, which
# still time every arc, and reports each of these as an error. The end checks
# name no corner and are made at the first, the slow one (STA-1556). The
# kit's LEF has no antenna rules, which the antenna check reports (ANT-9700),
# and density rules for M5 that no routing step serves (DRT-9890).
#
# Once port delays refer to a register behind the tree, the timer counts
# input ports that drive nothing (chi_link_rxsactive and unused flit bits)
# as untimed ends (STA-9764), which OpenROAD's check_setup does not. These
# stages therefore leave the check of timed ends to the placement stage.
PNR_ALLOW := --allow STA-1122 --allow STA-1556 --allow ANT-9700 --allow DRT-9890 \
             --allow STA-9764

# route_stage(name, extra environment)
define route_stage
	@mkdir -p $(LAYOUT)
	@date '+$(1) started %F %T'
	$(LAYOUT_ENV) PLATFORM_DIR=$(PLATFORM_DIR) $(2) STAGE_SCRIPT=$< STAGE_CHECKS="$(checks_$(1))" \
	  $(PNR) $(PNR_ALLOW) --run-record $(LAYOUT)/$(1).record.json -exit tools/layout_stage.tcl \
	  > $(LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(LAYOUT)/$(1).log; mv -f $@ $(LAYOUT)/$(1).failed.odb 2>/dev/null; \
	       mv -f $(LAYOUT)/$(1).def $(LAYOUT)/$(1).failed.def 2>/dev/null; exit 1; }
	@grep -E '^(cts|scan_restitch|groute|route|finish): |^The run ends' $(LAYOUT)/$(1).log || true
	@date '+$(1) ended %F %T'
endef

$(LAYOUT)/tree.odb: flow/cts.tcl flow/corners.tcl flow/settings.tcl $(LAYOUT)/placed.odb
	$(call route_stage,tree)

$(LAYOUT)/restitched.odb: flow/scan_restitch.tcl flow/improve.tcl flow/settings.tcl $(LAYOUT)/tree.odb
	$(call route_stage,restitched)

$(LAYOUT)/cts.odb: flow/cts_repair.tcl flow/improve.tcl flow/corners.tcl flow/settings.tcl $(LAYOUT)/restitched.odb
	$(call route_stage,cts)

$(LAYOUT)/grouted.odb: flow/route.tcl flow/settings.tcl $(LAYOUT)/cts.odb
	$(call route_stage,grouted,ROUTE_STEP=global)

$(LAYOUT)/routed.odb: flow/route.tcl flow/settings.tcl $(LAYOUT)/grouted.odb
	$(call route_stage,routed,ROUTE_STEP=detailed)

$(LAYOUT)/final.odb: flow/finish.tcl flow/settings.tcl $(LAYOUT)/routed.odb
	$(call route_stage,final)

$(LAYOUT)/cts.def: $(LAYOUT)/cts.odb ;
$(LAYOUT)/grouted.def: $(LAYOUT)/grouted.odb ;
$(LAYOUT)/routed.def: $(LAYOUT)/routed.odb ;
$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.spef \
  $(LAYOUT)/final.lef: $(LAYOUT)/final.odb ;

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The register files have no layout in the kit and stay empty cells, drawn
# by their LEF pins at sign-off.
$(LAYOUT)/final.gds: $(LAYOUT)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --platform $(PLATFORM_DIR) --top $(DESIGN) \
	  --allow-empty 'fake.*' --def $< --out $@ \
	  > $(LAYOUT)/gds.log 2>&1 || { tail -n 20 $(LAYOUT)/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(LAYOUT)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEW_CORNERS := slow fast

handoff: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach kind,lef v spef gds,$(HANDOFF)/$(DESIGN).$(kind)) \
  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc)

$(LAYOUT)/views.sdc: $(LAYOUT_SDC)
	grep -v '^set_driving_cell' $< > $@

# One corner a session, see flow/finish.tcl. The model cannot hold the
# exceptions between the two clocks (LPN-0006), which are all inside the
# block, so its arcs are if anything tighter than the block.
$(HANDOFF)/$(DESIGN)_%.lib: flow/finish.tcl $(LAYOUT)/final.odb $(LAYOUT)/final.spef $(LAYOUT)/views.sdc
	@mkdir -p $(HANDOFF)
	$(LAYOUT_ENV) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* \
	  VIEW_SDC=$(abspath $(LAYOUT)/views.sdc) VIEW_FILE=$(abspath $@) \
	  STAGE_SCRIPT=$< STAGE_CHECKS="" \
	  $(PNR) $(PNR_ALLOW) --allow LPN-0006 -exit tools/layout_stage.tcl > $(LAYOUT)/view_$*.log 2>&1 \
	  || { tail -n 40 $(LAYOUT)/view_$*.log; rm -f $@; exit 1; }
	@grep -E '^finish: ' $(LAYOUT)/view_$*.log || true

$(HANDOFF)/$(DESIGN).%: $(LAYOUT)/final.%
	@mkdir -p $(HANDOFF)
	cp $< $@

# The constraints go as written, since their port budgets refer to the
# built tree through the sign-off helper that they source.
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# -----------------------------------------------------------------------------
# Equivalence of the final netlist
# -----------------------------------------------------------------------------

# Repair rebuilds some logic cones after the tree, so this proof takes longer
# than the placed one; the synthesis stages still serve as hints. With
# REVISION set, an ECO revision's final netlist is proved against its patched
# RTL, with its own synthesis stages.
REV_DIR ?= $(BUILD)/$(DESIGN)
REV_RTL ?= $(RTL_FILES)

.PHONY: equiv-final
equiv-final: $(REV_DIR)/layout/final.v $(REV_DIR)/synth/$(DESIGN).v
	$(call eq_job,$(realpath $(REV_DIR))/eqcheck_final,$(realpath $(REV_DIR)/layout/final.v),$(realpath $(REV_DIR)/synth)/stages,$(REV_RTL))
