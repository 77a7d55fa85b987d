# ----------------------------------------------------------------------------
# handoff.mk  hand-off views of both levels
# ----------------------------------------------------------------------------
HANDOFF_LEVELS  := mtu_slice mtu_top
HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 4

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# ============================================================================
# Views of one level
# ============================================================================
define handoff_level

handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).lef
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v
handoff-$(1): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff-$(1): $(HANDOFF_DIR)/$(1)/trunk.rpt $(HANDOFF_DIR)/$(1)/signoff/$(1).toml

# Liberty and SPEF of each corner in a session of its own, the LEF with the
# slow corner. The grade's derates stay in force, unlike the flow's own view,
# but the model writer applies them to the input checks only.
$(HANDOFF_DIR)/$(1)/$(1).lef: build/$(1)/layout/results/asap7/$(1)/base/6_final.odb \
    build/$(1)/layout/results/asap7/$(1)/base/1_2_yosys.sdc flow/scripts/handoff_views.tcl \
    $$(LAYOUT_BLOCKS_$(1))
	mkdir -p $$(@D)
	$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_ORFS) run NUM_CORES=$(HANDOFF_THREADS) \
	  HANDOFF_CORNER=$$(corner) HANDOFF_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/handoff_views.tcl) \
	  RUN_LOG_NAME_STEM=handoff_$$(corner) > $$(@D)/handoff_$$(corner).log 2>&1 \
	  || { tail -n 20 $$(@D)/handoff_$$(corner).log >&2; exit 1; };)
	$$(foreach corner,$(HANDOFF_CORNERS),test -s $$(@D)/$(1)_$$(corner).lib && test -s $$(@D)/$(1)_$$(corner).spef \
	  || { echo "handoff: no Liberty or SPEF of the $$(corner) corner" >&2; rm -f $$@; exit 1; };)
	grep -q '^ *PIN VDD *$$$$' $$@ && grep -q '^ *PIN VSS *$$$$' $$@ \
	  || { echo "handoff: $$@ has no VDD or VSS pin" >&2; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/layout/$(1).final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/layout/results/asap7/$(1)/base/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Each mode's SDC sets the mode and reads the level's own constraints, as
# sign-off does, since the budgets are computed by sign-off's helpers at read
# time and a written-out SDC would freeze them.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: flow/constraints/$(1).sdc flow/grade.tcl
	mkdir -p $$(@D)/constraints
	cp flow/constraints/$(1).sdc $$(@D)/constraints/$(1).sdc
	cp flow/grade.tcl $$(@D)/grade.tcl
	printf 'set ::SIGNOFF_MODE %s\nsource [file dirname [info script]]/constraints/$(1).sdc\n' $$* > $$@

$(HANDOFF_DIR)/$(1)/trunk.rpt: build/$(1)/layout/reports/trunk.rpt
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/signoff/$(1).toml: $(wildcard signoff/*)
	mkdir -p $$(@D)
	cp -r signoff/. $$(@D)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
