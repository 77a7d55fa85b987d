# ----------------------------------------------------------------------------
# layout.mk  layout flow from the netlist through placement
# ----------------------------------------------------------------------------
LAYOUT_LEVELS  := mtu_slice mtu_top
LAYOUT_THREADS := 8
LAYOUT_TIMEOUT := 7200
PICTURE_EXE    := $(shell command -v openroad)
CHECK_EXE      := $(shell command -v openroad)

# A recipe that needs a tool stops when the variable names none.
need_tool = $(if $($(1)),,$(error layout: $(1) names no executable))

# The kit's list bars every scan flop. Only the SDFH twins of the swap are
# freed, so that repair may size them.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# Each level's netlist and constraints; either may be pointed elsewhere while
# the RTL is being written.
SYNTH_NETLIST_mtu_slice ?= build/mtu_slice/synth/synth.v
SYNTH_NETLIST_mtu_top   ?= build/mtu_top/synth/synth.v
LAYOUT_SDC_mtu_slice    ?= flow/constraints/mtu_slice.sdc
LAYOUT_SDC_mtu_top      ?= flow/constraints/mtu_top.sdc

# The top places the slice by the abstract of its placed layout, whose LEF
# and Liberty views are written together.
SLICE_ABSTRACT          := build/mtu_slice/layout/abstract
LAYOUT_BLOCKS_mtu_top   := $(SLICE_ABSTRACT)/mtu_slice.lef \
                           $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/mtu_slice_$(corner).lib)

$(SLICE_ABSTRACT)/mtu_slice_%.lib: $(SLICE_ABSTRACT)/mtu_slice.lef ;

.PHONY: layout layout-check layout-check-cases

layout:       $(addprefix layout-,$(LEVEL))
layout-check: $(addprefix layout-check-,$(LEVEL))

# CI runs the check's own cases, and the check on both levels, which builds
# them from synthesis through placement.
CI_EXTRA += layout-check-cases layout-check

# ============================================================================
# Stage bookkeeping
# ============================================================================
# A stage runs when a prerequisite is newer and its content differs from the
# last run's, which is kept as a list of hashes beside the results.
# $(1) level, $(2) stage name, $(3) targets and settings of the stock flow
define run_stage
	@mkdir -p $($(1)_STAMPS)
	@if test -f $@ && test -f $($(1)_STAMPS)/$(2).sha \
	    && sha256sum $^ | cmp -s - $($(1)_STAMPS)/$(2).sha; then \
	  echo "$(1) $(2): inputs unchanged"; touch $@; \
	else \
	  $($(1)_ORFS) $(3) && sha256sum $^ > $($(1)_STAMPS)/$(2).sha; \
	fi
endef

# ============================================================================
# Flow of one level
# ============================================================================
define layout_level

$(1)_DIR      := build/$(1)/layout
$(1)_RESULTS  := build/$(1)/layout/results/asap7/$(1)/base
$(1)_STAMPS   := build/$(1)/layout/stamps
$(1)_CONFIG   := flow/$(1)/config.mk
$(1)_SETTINGS := $$($(1)_CONFIG) flow/layout.mk
$(1)_ORFS      = $$(call need_tool,PNR_EXE)timeout $(LAYOUT_TIMEOUT) $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) \
                 WORK_HOME=$$(abspath $$($(1)_DIR)) \
                 OPENROAD_EXE=$$(PNR_EXE) \
                 NUM_CORES=$(LAYOUT_THREADS) \
                 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
                 -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.v \
                 -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan-$(1) place-$(1) layout-$(1) layout-check-$(1) abstract-$(1)

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1):     $$($(1)_RESULTS)/3_place.odb
abstract-$(1):  $$($(1)_DIR)/abstract/$(1).lef
layout-$(1):    $$($(1)_DIR)/$(1).place.def $$($(1)_DIR)/$(1).place.png \
                $$($(1)_DIR)/reports/place_timing.rpt

# netlist and constraints
$$($(1)_RESULTS)/1_2_yosys.v: $$(SYNTH_NETLIST_$(1))
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $$(LAYOUT_SDC_$(1)) flow/layout.mk
	@mkdir -p $$(@D)
	@echo "source $$(abspath $$(LAYOUT_SDC_$(1)))" | cmp -s - $$@ \
	  || echo "source $$(abspath $$(LAYOUT_SDC_$(1)))" > $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc \
    $$(LAYOUT_SDC_$(1)) $$(wildcard flow/constraints/*.tcl) flow/grade.tcl $$($(1)_SETTINGS) \
    $$(LAYOUT_BLOCKS_$(1))
	$$(call run_stage,$(1),1_synth,do-1_synth)

# floorplan: outline, pins, scan swap, macros, taps and grid
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_SETTINGS) \
    $$(wildcard flow/$(1)/core_size.tcl flow/$(1)/pins.tcl) \
    flow/scripts/scan_swap.tcl flow/scripts/scan_cells.tcl
	$$(call run_stage,$(1),2_1_floorplan,do-2_1_floorplan)

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_SETTINGS) \
    flow/$(1)/macros.tcl
	$$(call run_stage,$(1),2_2_floorplan_macro,do-2_2_floorplan_macro)

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $$($(1)_SETTINGS) \
    flow/scripts/tapcell.tcl
	$$(call run_stage,$(1),2_3_floorplan_tapcell,do-2_3_floorplan_tapcell)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$($(1)_SETTINGS) \
    flow/$(1)/pdn.tcl
	$$(call run_stage,$(1),2_floorplan,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# placement: first placement and scan stitch, timing-driven placement,
# repair and legalization
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SETTINGS) \
    flow/scripts/scan_stitch.tcl
	$$(call run_stage,$(1),3_1_place_gp_skip_io,do-3_1_place_gp_skip_io do-3_2_place_iop)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb $$($(1)_SETTINGS)
	$$(call run_stage,$(1),3_3_place_gp,do-3_3_place_gp)

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_SETTINGS) \
    $$(wildcard flow/scripts/scan_enable_*.tcl)
	$$(call run_stage,$(1),3_4_place_resized,do-3_4_place_resized)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb $$($(1)_SETTINGS)
	$$(call run_stage,$(1),3_place,do-3_5_place_dp do-3_place do-3_place.sdc)

# floorplan and placed DEFs, slow-corner timing and picture
$$($(1)_DIR)/$(1).floorplan.def: $$($(1)_RESULTS)/2_floorplan.odb flow/scripts/write_def.tcl
	$$(call run_stage,$(1),floorplan_def,run LAYOUT_DB=2_floorplan.odb LAYOUT_DEF=$$(abspath $$@) RUN_SCRIPT=$$(abspath flow/scripts/write_def.tcl) RUN_LOG_NAME_STEM=2_5_write_def)

$$($(1)_DIR)/$(1).place.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	$$(call run_stage,$(1),place_def,run LAYOUT_DB=3_place.odb LAYOUT_DEF=$$(abspath $$@) RUN_SCRIPT=$$(abspath flow/scripts/write_def.tcl) RUN_LOG_NAME_STEM=3_6_write_def)

$$($(1)_DIR)/reports/place_timing.rpt: $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/1_2_yosys.sdc \
    flow/scripts/place_report.tcl
	$$(call run_stage,$(1),place_report,run LAYOUT_REPORT=$$(abspath $$@) RUN_SCRIPT=$$(abspath flow/scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_7_place_report)

$$($(1)_DIR)/$(1).place.png: $$($(1)_DIR)/$(1).place.def flow/scripts/picture.tcl
	$$(call run_stage,$(1),place_picture,run $$(call need_tool,PICTURE_EXE)OPENROAD_EXE=$$(PICTURE_EXE) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(abspath $$<) LAYOUT_PICTURE=$$(abspath $$@) RUN_SCRIPT=$$(abspath flow/scripts/picture.tcl) RUN_LOG_NAME_STEM=3_8_picture)

# abstract of the placed block for the level above, one corner at a time
$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/1_2_yosys.sdc \
    flow/scripts/abstract.tcl
	$$(call run_stage,$(1),abstract,\
	  run ABSTRACT_CORNER=slow ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow \
	  && $$($(1)_ORFS) run ABSTRACT_CORNER=typical ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_typical \
	  && $$($(1)_ORFS) run ABSTRACT_CORNER=fast ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast)

# floorplan and scan targets, at the floorplan and after placement
layout-check-$(1): $$($(1)_DIR)/$(1).floorplan.def $$($(1)_DIR)/$(1).place.def
	$$(call need_tool,CHECK_EXE)$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=$(1) CHECK_STAGE=floorplan CHECK_DEF=$$(abspath $$<) RUN_LOG_NAME_STEM=check_floorplan
	$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=$(1) CHECK_STAGE=placed CHECK_DEF=$$(abspath $$(word 2,$$^)) RUN_LOG_NAME_STEM=check_placed

endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# ============================================================================
# Floorplan check on its own cases
# ============================================================================
# Each case names the stages to check and the result expected: pass, or the
# name of a target that must fail. A level line picks the top's settings and
# builder, and settings lines override flow settings.
CHECK_CASE_DIR   := tests/cases/floorplan
CHECK_CASE_WORK  := build/check_cases
CHECK_CASES      := $(filter-out %/build_case.tcl %/build_top_case.tcl,$(sort $(wildcard $(CHECK_CASE_DIR)/*.tcl)))
CHECK_CASE_LEF   := $(abspath $(CHECK_CASE_WORK))/mtu_slice_case.lef
CHECK_CASE_ORFS   = timeout 600 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    WORK_HOME=$(abspath $(CHECK_CASE_WORK)) \
                    OPENROAD_EXE=$(CHECK_EXE) NUM_CORES=$(LAYOUT_THREADS)

layout-check-cases:
	@$(call need_tool,CHECK_EXE)mkdir -p $(CHECK_CASE_WORK)
	@passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  stages=$$(sed -n 's/^# stage: //p' $$case); \
	  settings=$$(sed -n 's/^# settings: //p' $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  level=$${level:-mtu_slice}; \
	  if [ $$level = mtu_top ]; then \
	    builder=build_top_case.tcl; \
	    settings="$$settings ADDITIONAL_LEFS=$(CHECK_CASE_LEF) CASE_BLOCK_LEF=$(CHECK_CASE_LEF)"; \
	  else \
	    builder=build_case.tcl; \
	  fi; \
	  orfs="$(CHECK_CASE_ORFS) DESIGN_CONFIG=$(abspath flow)/$$level/config.mk"; \
	  def=$(abspath $(CHECK_CASE_WORK))/$$name.def; \
	  if [ -z "$$expect" ] || [ -z "$$stages" ]; then \
	    echo "FAIL $$name: no expect or stage line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $$orfs run RUN_SCRIPT=$(abspath $(CHECK_CASE_DIR))/$$builder $$settings \
	      CASE_FILE=$(abspath $$case) CASE_DEF=$$def RUN_LOG_NAME_STEM=build_$$name \
	      > $(CHECK_CASE_WORK)/build_$$name.log 2>&1; then \
	    echo "FAIL $$name: the case was not built ($(CHECK_CASE_WORK)/build_$$name.log)"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  for stage in $$stages; do \
	    log=$(CHECK_CASE_WORK)/$$name.$$stage.log; \
	    $$orfs run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	      CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_DEF=$$def $$settings \
	      RUN_LOG_NAME_STEM=check_$${name}_$$stage > $$log 2>&1; \
	    status=$$?; \
	    if [ "$$expect" = pass ]; then \
	      test $$status -eq 0 && verdict=PASS || verdict=FAIL; \
	    else \
	      test $$status -ne 0 && grep -q "^FAIL $$expect " $$log && verdict=PASS || verdict=FAIL; \
	    fi; \
	    echo "$$verdict $$name ($$stage): expected $$expect, check exited $$status"; \
	    if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "layout-check-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
