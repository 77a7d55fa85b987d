# ----------------------------------------------------------------------------
# layout.mk  layout flow from the netlist to GDS and views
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

# The top places the slice by the views of its routed layout, whose LEF and
# Liberty are written together.
SLICE_ABSTRACT          := build/mtu_slice/layout/abstract
LAYOUT_BLOCKS_mtu_top   := $(SLICE_ABSTRACT)/mtu_slice.lef \
                           $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/mtu_slice_$(corner).lib)

$(SLICE_ABSTRACT)/mtu_slice_%.lib: $(SLICE_ABSTRACT)/mtu_slice.lef ;

# Hooks of the clock tree stage, and the slice's GDS merged into the top's
CLOCK_SCRIPTS           := flow/scripts/clock_cells.tcl flow/scripts/clock_repair.tcl \
                           flow/scripts/repair_corners.tcl
mtu_slice_CLOCK_SCRIPTS := $(CLOCK_SCRIPTS) flow/scripts/clock_htree.tcl
mtu_top_CLOCK_SCRIPTS   := $(CLOCK_SCRIPTS) flow/mtu_top/clock_trunk.tcl
mtu_top_GDS_INPUTS      := build/mtu_slice/layout/mtu_slice.final.gds

.PHONY: layout layout-check layout-check-cases views route final

# The slice's views for the top: LEF and Liberty of each corner from the
# routed slice, and its GDS
views: abstract-mtu_slice gds-mtu_slice
route: $(addprefix route-,$(LEVEL))
final: $(addprefix final-,$(LEVEL))

layout:       $(addprefix layout-,$(LEVEL))
layout-check: $(addprefix layout-check-,$(LEVEL))

# CI runs the checks' own cases, the floorplan check on both levels, which
# builds them from synthesis through placement, and both levels through
# detailed routing, which builds the slice's views for the top.
CI_EXTRA += layout-check-cases layout-check trunk-report-cases route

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
# The views of the blocks that a level places and the constraints count as
# settings of every stage, since placement, the tree's balance and repair
# time them.
$(1)_SETTINGS := $$($(1)_CONFIG) flow/layout.mk $$(LAYOUT_BLOCKS_$(1)) \
                 $$(LAYOUT_SDC_$(1)) flow/grade.tcl
$(1)_ORFS      = $$(call need_tool,PNR_EXE)timeout $(LAYOUT_TIMEOUT) $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) \
                 WORK_HOME=$$(abspath $$($(1)_DIR)) \
                 OPENROAD_EXE=$$(PNR_EXE) \
                 NUM_CORES=$(LAYOUT_THREADS) \
                 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
                 -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.v \
                 -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan-$(1) place-$(1) layout-$(1) layout-check-$(1) abstract-$(1) \
        cts-$(1) grt-$(1) route-$(1) gds-$(1) final-$(1) trunk-report-$(1)

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1):     $$($(1)_RESULTS)/3_place.odb
cts-$(1):       $$($(1)_RESULTS)/4_cts.odb
grt-$(1):       $$($(1)_RESULTS)/5_1_grt.odb
route-$(1):     $$($(1)_RESULTS)/5_2_route.odb
gds-$(1):       $$($(1)_DIR)/$(1).final.gds
trunk-report-$(1): $$($(1)_DIR)/reports/trunk.rpt
	@cat $$<
	@! grep -q '^FAIL ' $$<
final-$(1):     $$($(1)_DIR)/$(1).final.def $$($(1)_DIR)/$(1).final.gds \
                $$($(1)_DIR)/$(1).final.png $$($(1)_DIR)/reports/trunk.rpt \
                $$($(1)_DIR)/reports/final_timing_slow.rpt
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
    flow/$(1)/macros.tcl flow/scripts/macro_edges.tcl
	$$(call run_stage,$(1),2_2_floorplan_macro,do-2_2_floorplan_macro)

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $$($(1)_SETTINGS) \
    flow/scripts/tapcell.tcl
	$$(call run_stage,$(1),2_3_floorplan_tapcell,do-2_3_floorplan_tapcell)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$($(1)_SETTINGS) \
    flow/$(1)/pdn.tcl $$(wildcard flow/$(1)/supply.tcl)
	$$(call run_stage,$(1),2_floorplan,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# placement: first placement and scan stitch, timing-driven placement,
# repair and legalization
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SETTINGS) \
    flow/scripts/scan_stitch.tcl
	$$(call run_stage,$(1),3_1_place_gp_skip_io,do-3_1_place_gp_skip_io do-3_2_place_iop)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb $$($(1)_SETTINGS)
	$$(call run_stage,$(1),3_3_place_gp,do-3_3_place_gp)

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_SETTINGS) \
    $$(wildcard flow/scripts/scan_enable_*.tcl) flow/scripts/resize_pre.tcl flow/scripts/spare_cells.tcl
	$$(call run_stage,$(1),3_4_place_resized,do-3_4_place_resized)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb $$($(1)_SETTINGS)
	$$(call run_stage,$(1),3_place,do-3_5_place_dp do-3_place do-3_place.sdc)

# clock tree: trunk, tree below its taps, macro clocks, constraints with the
# tree built and repair at both corners
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_SETTINGS) \
    $$(LAYOUT_SDC_$(1)) flow/grade.tcl $$($(1)_CLOCK_SCRIPTS)
	$$(call run_stage,$(1),4_cts,do-4_1_cts do-4_cts)

# global route with repair, then detailed route
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_SETTINGS) \
    flow/scripts/route_repair.tcl flow/scripts/repair_corners.tcl \
    $$(LAYOUT_SDC_$(1)) flow/grade.tcl
	$$(call run_stage,$(1),5_1_grt,do-5_1_grt)

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_SETTINGS) \
    flow/scripts/route_eco.tcl
	$$(call run_stage,$(1),5_2_route,do-5_2_route)

# filler cells, then the final database and DEF, written before extraction
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_2_route.odb $$($(1)_SETTINGS) \
    $$(wildcard flow/$(1)/final_rc.tcl)
	$$(call run_stage,$(1),6_final,do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v: $$($(1)_RESULTS)/6_final.odb ;

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $$($(1)_SETTINGS) $$($(1)_GDS_INPUTS)
	$$(call run_stage,$(1),6_final_gds,do-gds)

# files for sign-off and the level above
$$($(1)_DIR)/$(1).final.def: $$($(1)_RESULTS)/6_final.def
	cp $$< $$@

# The stream writer stamps the time of writing, so the copy gets fixed stamps
# and a rebuild from the same inputs gives the same bytes.
$$($(1)_DIR)/$(1).final.gds: $$($(1)_RESULTS)/6_final.gds scripts/gds_fixed_time.py
	python3 scripts/gds_fixed_time.py $$< $$@

# share of each clock trunk's wire on the trunk layers, from the final DEF;
# the report is kept when a trunk fails, and only a run that ends without
# its count line fails here
$$($(1)_DIR)/reports/trunk.rpt: $$($(1)_DIR)/$(1).final.def scripts/trunk_report.tcl $$($(1)_SETTINGS)
	$$(call need_tool,CHECK_EXE)$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) TRUNK_DEF=$$(abspath $$<) \
	  RUN_SCRIPT=$$(abspath scripts/trunk_report.tcl) RUN_LOG_NAME_STEM=6_trunk_report > $$@.log 2>&1; \
	  sed -n '/^Clock trunks/,/^trunk_report:/p' $$@.log > $$@.new; \
	  grep -q '^trunk_report: ' $$@.new || { rm -f $$@.new; echo "trunk report of $(1) did not finish ($$@.log)"; exit 1; }; \
	  mv $$@.new $$@

# timing at each corner in a session of its own, the slow corner's report
# standing for the three
$$($(1)_DIR)/reports/final_timing_slow.rpt: $$($(1)_RESULTS)/6_final.odb flow/scripts/final_timing.tcl \
    $$(LAYOUT_SDC_$(1)) flow/grade.tcl
	$$(call run_stage,$(1),final_timing,\
	  run TIMING_CORNER=slow LAYOUT_REPORT=$$(abspath $$(@D))/final_timing_slow.rpt \
	    RUN_SCRIPT=$$(abspath flow/scripts/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing_slow \
	  && $$($(1)_ORFS) run TIMING_CORNER=typical LAYOUT_REPORT=$$(abspath $$(@D))/final_timing_typical.rpt \
	    RUN_SCRIPT=$$(abspath flow/scripts/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing_typical \
	  && $$($(1)_ORFS) run TIMING_CORNER=fast LAYOUT_REPORT=$$(abspath $$(@D))/final_timing_fast.rpt \
	    RUN_SCRIPT=$$(abspath flow/scripts/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing_fast)

$$($(1)_DIR)/$(1).final.png: $$($(1)_DIR)/$(1).final.def flow/scripts/picture.tcl
	$$(call run_stage,$(1),final_picture,run $$(call need_tool,PICTURE_EXE)OPENROAD_EXE=$$(PICTURE_EXE) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(abspath $$<) LAYOUT_PICTURE=$$(abspath $$@) LAYOUT_PICTURE_WIDTH=800 RUN_SCRIPT=$$(abspath flow/scripts/picture.tcl) RUN_LOG_NAME_STEM=6_picture)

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

# views of the routed block for the level above, one corner at a time
$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/1_2_yosys.sdc \
    flow/scripts/abstract.tcl
	$$(call run_stage,$(1),abstract,\
	  run ABSTRACT_CORNER=slow ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow \
	  && $$($(1)_ORFS) run ABSTRACT_CORNER=typical ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_typical \
	  && $$($(1)_ORFS) run ABSTRACT_CORNER=fast ABSTRACT_DIR=$$(abspath $$(@D)) RUN_SCRIPT=$$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast)

# floorplan and scan targets, at the floorplan and after placement, and the
# spare cell plan on the final layout
layout-check-$(1): $$($(1)_DIR)/$(1).floorplan.def $$($(1)_DIR)/$(1).place.def $$($(1)_DIR)/$(1).final.def
	$$(call need_tool,CHECK_EXE)$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=$(1) CHECK_STAGE=floorplan CHECK_DEF=$$(abspath $$<) RUN_LOG_NAME_STEM=check_floorplan
	$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=$(1) CHECK_STAGE=placed CHECK_DEF=$$(abspath $$(word 2,$$^)) RUN_LOG_NAME_STEM=check_placed
	$$($(1)_ORFS) run OPENROAD_EXE=$$(CHECK_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=$(1) CHECK_STAGE=final CHECK_DEF=$$(abspath $$(word 3,$$^)) RUN_LOG_NAME_STEM=check_final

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

# ============================================================================
# Trunk report on its own cases
# ============================================================================
# Each case is a small routed DEF whose first line names the result expected,
# pass or fail. The report runs with the slice's settings, on the clock clk.
TRUNK_CASES     := $(sort $(wildcard tests/cases/trunk/*.def))
TRUNK_CASE_WORK := build/trunk_cases

.PHONY: trunk-report-cases

trunk-report-cases:
	@$(call need_tool,CHECK_EXE)mkdir -p $(TRUNK_CASE_WORK)
	@passed=0; failed=0; \
	for case in $(TRUNK_CASES); do \
	  name=$$(basename $$case .def); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(TRUNK_CASE_WORK)/$$name.log; \
	  $(CHECK_CASE_ORFS) DESIGN_CONFIG=$(abspath flow)/mtu_slice/config.mk \
	    WORK_HOME=$(abspath $(TRUNK_CASE_WORK)) run RUN_SCRIPT=$(abspath scripts/trunk_report.tcl) \
	    TRUNK_DEF=$(abspath $$case) TRUNK_CLOCKS=clk RUN_LOG_NAME_STEM=trunk_$$name > $$log 2>&1; \
	  status=$$?; \
	  if { [ "$$expect" = pass ] && [ $$status -eq 0 ]; } \
	     || { [ "$$expect" = fail ] && [ $$status -ne 0 ] && grep -q "^FAIL clk " $$log; }; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$name: expected $${expect:-nothing}, report exited $$status"; \
	done; \
	echo "trunk-report-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
