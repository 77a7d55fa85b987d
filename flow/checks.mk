# ----------------------------------------------------------------------------
# checks.mk  own checks of both levels and of the top
# ----------------------------------------------------------------------------
CHECK_LEVELS  := mtu_slice mtu_top
CHECK_WORK    ?= build/checks
CHECK_PYTHON  ?= python3
CHECK_THREADS := 4

# The simulator's command lines come from the tools' make include, as
# $(call sim_rtl_command,FILE_LIST,TOP) and $(call sim_gate_command,FILE_LIST,TOP).
need_definition = $(if $($(1)),,$(error checks: $(1) is not defined))

.PHONY: checks check-cases xcheck xcheck-cases scan-shift scan-shift-cases vt-share vt-share-cases

checks:      xcheck scan-shift vt-share channels utilization reset-bounds
check-cases: xcheck-cases scan-shift-cases vt-share-cases channels-cases utilization-cases flat-timing-cases \
             reset-bounds-cases

CI_EXTRA += xcheck xcheck-cases scan-shift scan-shift-cases vt-share vt-share-cases reset-bounds reset-bounds-cases

# A case passes when its check ends as the case expects. $(1) case name,
# $(2) log, $(3) pass or fail, $(4) text that the final line must hold.
define case_verdict
status=$$?; \
verdict=$$(tail -n 1 $(2)); \
if { [ "$(3)" = pass ] && [ $$status -eq 0 ] && echo "$$verdict" | grep -q ": PASS "; } \
   || { [ "$(3)" = fail ] && [ $$status -ne 0 ] && echo "$$verdict" | grep -q ": FAIL " \
        && echo "$$verdict" | grep -qE -- "$(4)"; }; then \
  echo "PASS $(1): expected $(3), got: $$verdict"; passed=$$((passed + 1)); \
else \
  echo "FAIL $(1): expected $(3), exit $$status, got: $$verdict"; failed=$$((failed + 1)); \
fi
endef

# $(1) target name
define cases_summary
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0 && test $$passed -gt 0
endef

# ============================================================================
# Four-state reset check
# ============================================================================
XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck/*.patch))

xcheck: $(addprefix xcheck-,$(CHECK_LEVELS))

$(addprefix xcheck-,$(CHECK_LEVELS)): xcheck-%:
	$(call need_definition,sim_rtl_command)$(CHECK_PYTHON) scripts/xcheck.py --level $* \
	  --work $(CHECK_WORK)/xcheck/$* \
	  -- $(call sim_rtl_command,$(CHECK_WORK)/xcheck/$*/files.f,$*_xcheck_tb)

# Each case is a patch whose header names the level and the output that must
# turn unknown.
xcheck-cases:
	@$(call need_definition,sim_rtl_command)passed=0; failed=0; \
	for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .patch); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  work=$(CHECK_WORK)/xcheck-cases/$$name; \
	  mkdir -p $$work; \
	  $(CHECK_PYTHON) scripts/xcheck.py --level $$level --work $$work --patch $$case \
	    -- $(call sim_rtl_command,$$work/files.f,$${level}_xcheck_tb) > $$work/check.log 2>&1; \
	  $(call case_verdict,$$name,$$work/check.log,fail,unknown samples of [0-9]+ .*\b$$expect [0-9]+ of); \
	done; \
	$(call cases_summary,xcheck-cases)

# ============================================================================
# Scan shift simulation
# ============================================================================
# The netlist is written from the placed layout, whose chains the layout
# flow stitched, together with the description of those chains.
SCAN_DEF_mtu_slice ?= build/mtu_slice/layout/mtu_slice.place.def
SCAN_DEF_mtu_top   ?= build/mtu_top/layout/mtu_top.place.def
SCAN_CELLS         ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CASES         := $(sort $(wildcard tests/cases/scan/*.txt))

scan_chains = build/$(1)/layout/results/asap7/$(1)/base/scan_chains.txt
scan_work   = $(CHECK_WORK)/scan/$(1)

# $(1) level
define scan_netlist
@$(call need_definition,PNR_EXE)mkdir -p $(call scan_work,$(1))
@test -f $(SCAN_DEF_$(1)) || { echo "scan shift $(1): FAIL no placed layout $(SCAN_DEF_$(1))"; exit 1; }
@timeout 600 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(call scan_work,$(1))/flow) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(CHECK_THREADS) \
  run RUN_SCRIPT=$(abspath scripts/scan_shift.tcl) RUN_LOG_NAME_STEM=scan_netlist \
  SCAN_DEF=$(abspath $(SCAN_DEF_$(1))) SCAN_NETLIST=$(abspath $(call scan_work,$(1))/$(1).place.v) \
  > $(call scan_work,$(1))/netlist.log 2>&1 \
  || { tail -n 20 $(call scan_work,$(1))/netlist.log; \
       echo "scan shift $(1): FAIL no netlist was written from $(SCAN_DEF_$(1))"; exit 1; }
endef

scan_shift_mtu_slice = --netlist $(call scan_work,mtu_slice)/mtu_slice.place.v \
                       --chains $(call scan_chains,mtu_slice)
scan_shift_mtu_top   = --netlist $(call scan_work,mtu_top)/mtu_top.place.v \
                       --netlist $(call scan_work,mtu_slice)/mtu_slice.place.v \
                       --chains $(call scan_chains,mtu_top) \
                       --passed $(call scan_chains,mtu_slice) 4

# $(1) level, $(2) work folder, $(3) further options
scan_shift = $(CHECK_PYTHON) scripts/scan_shift.py --level $(1) $(scan_shift_$(1)) \
             --models models --cells $(SCAN_CELLS) --work $(2) $(3) \
             -- $(call sim_gate_command,$(2)/files.f,scan_shift_tb)

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift-mtu_slice:
	$(call scan_netlist,mtu_slice)
	$(call need_definition,sim_gate_command)$(call scan_shift,mtu_slice,$(call scan_work,mtu_slice)/shift)

# The top's chains 0 to 79 run through the four slices.
scan-shift-mtu_top:
	$(call scan_netlist,mtu_slice)
	$(call scan_netlist,mtu_top)
	$(call need_definition,sim_gate_command)$(call scan_shift,mtu_top,$(call scan_work,mtu_top)/shift)

# Each case changes one flop's scan input in a copy of the slice's netlist.
scan-shift-cases:
	$(call scan_netlist,mtu_slice)
	@$(call need_definition,sim_gate_command)passed=0; failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  expect=$$(sed -n 's/^expect *//p' $$case); \
	  work=$(CHECK_WORK)/scan-cases/$$name; \
	  mkdir -p $$work; \
	  $(call scan_shift,mtu_slice,$$work,--case $$case) > $$work/check.log 2>&1; \
	  $(call case_verdict,$$name,$$work/check.log,fail,$$expect); \
	done; \
	$(call cases_summary,scan-shift-cases)

# ============================================================================
# SLVT share
# ============================================================================
VT_SHARE_LAYOUT_mtu_slice ?= build/mtu_slice/layout/mtu_slice.place.def
VT_SHARE_LAYOUT_mtu_top   ?= build/mtu_top/layout/mtu_top.place.def
VT_SHARE_CASES            := $(sort $(wildcard tests/cases/vt_share/*.def))

vt-share: $(addprefix vt-share-,$(CHECK_LEVELS))

$(addprefix vt-share-,$(CHECK_LEVELS)): vt-share-%:
	$(CHECK_PYTHON) scripts/vt_share.py --level $* $(VT_SHARE_LAYOUT_$*)

# Each case's header says whether the share passes or fails.
vt-share-cases:
	@passed=0; failed=0; \
	for case in $(VT_SHARE_CASES); do \
	  name=$$(basename $$case .def); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mkdir -p $(CHECK_WORK)/vt-share-cases; \
	  log=$(CHECK_WORK)/vt-share-cases/$$name.log; \
	  $(CHECK_PYTHON) scripts/vt_share.py --level case $$case > $$log 2>&1; \
	  $(call case_verdict,$$name,$$log,$$expect,FAIL SLVT); \
	done; \
	$(call cases_summary,vt-share-cases)

# ============================================================================
# Checks on the layouts
# ============================================================================
# Each check runs in the stock flow's run target, which gives it a level's
# LEF and Liberty lists, and its own log there ends with its verdict. The
# channel and utilization checks read DEF in the open openroad. The flat
# timing runs in the place-and-route tool, because the open sta drops the
# wire of a net that crosses a slice's edge and leaves the registers behind a
# clock gate untimed in shift, where scan_en holds the gate open.
CHECK_OPENROAD ?= $(shell command -v openroad)
FLAT_EXE       ?= $(PNR_EXE)

# $(1) level whose settings are read, $(2) work folder, $(3) executable,
# $(4) script, $(5) log name, $(6) further settings
check_run = timeout 900 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2)) \
            OPENROAD_EXE=$(3) NUM_CORES=$(CHECK_THREADS) \
            run RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(5) $(6)
check_log   = $(2)/logs/asap7/$(1)/base/$(3).log

# Each case's header gives the result expected and, for a failure, the text
# that the verdict must hold.
case_expect = expect=$$(sed -n 's/^\# expect: //p' $(1)); result=$${expect%% *}; pattern=$${expect\#* }

.PHONY: channels channels-cases utilization utilization-cases flat-timing flat-timing-cases

# ============================================================================
# Channel widths
# ============================================================================
CHANNEL_DEF       ?= build/mtu_top/layout/mtu_top.place.def
CHANNEL_LIMIT_UM  := 10
CHANNEL_SETTINGS   = CHANNEL_BLOCK=mtu_slice CHANNEL_BLOCK_COUNT=4 CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM)
CHANNEL_CASES     := $(sort $(wildcard tests/cases/channels/*.def))
CHANNEL_CASE_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(abspath tests/cases/channels/blocks.lef)
channel_work       = $(CHECK_WORK)/channels

channels:
	@$(call need_definition,CHECK_OPENROAD)mkdir -p $(channel_work)
	@$(call check_run,mtu_top,$(channel_work),$(CHECK_OPENROAD),scripts/channel_widths.tcl,channels,\
	  CHANNEL_DEF=$(abspath $(CHANNEL_DEF)) $(CHANNEL_SETTINGS)) > $(channel_work)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(Channels of|result|PASS|FAIL|SKIP|channel widths: )' $(call check_log,mtu_top,$(channel_work),channels) \
	  || tail -n 20 $(channel_work)/run.log; \
	exit $$status

# The cases read the kit's drain-buffer macro and a slice outline of their
# own. The last case names a layout that is not there.
channels-cases:
	@$(call need_definition,CHECK_OPENROAD)mkdir -p $(channel_work)
	@passed=0; failed=0; \
	for case in $(CHANNEL_CASES) tests/cases/channels/missing.def; do \
	  name=$$(basename $$case .def); \
	  if [ -f $$case ]; then $(call case_expect,$$case); else result=fail; pattern="no file"; fi; \
	  $(call check_run,mtu_top,$(channel_work),$(CHECK_OPENROAD),scripts/channel_widths.tcl,case_$$name,\
	    CHANNEL_DEF=$(abspath $$case) $(CHANNEL_SETTINGS) ADDITIONAL_LEFS='$(CHANNEL_CASE_LEFS)') \
	    > $(channel_work)/case_$$name.run.log 2>&1; \
	  $(call case_verdict,$$name,$(call check_log,mtu_top,$(channel_work),case_$$name),$$result,$$pattern); \
	done; \
	$(call cases_summary,channels-cases)

# ============================================================================
# Utilization
# ============================================================================
# The starting utilization is read at the floorplan; the later one is that of
# the placed layout, or of the routed one with UTILIZATION_STAGE=final.
UTILIZATION_STAGE   ?= place
UTILIZATION_TARGETS := scripts/check_floorplan.tcl
UTILIZATION_CASES   := $(sort $(wildcard tests/cases/utilization/*.def))
utilization_work     = $(CHECK_WORK)/utilization

UTILIZATION_FLOORPLAN_mtu_slice ?= build/mtu_slice/layout/mtu_slice.floorplan.def
UTILIZATION_FLOORPLAN_mtu_top   ?= build/mtu_top/layout/mtu_top.floorplan.def
UTILIZATION_LAYOUT_mtu_slice    ?= build/mtu_slice/layout/mtu_slice.$(UTILIZATION_STAGE).def
UTILIZATION_LAYOUT_mtu_top      ?= build/mtu_top/layout/mtu_top.$(UTILIZATION_STAGE).def

# $(1) level, $(2) floorplan, $(3) later layout, $(4) log name
utilization_run = $(call check_run,$(1),$(utilization_work),$(CHECK_OPENROAD),scripts/utilization_report.tcl,$(4),\
                  UTILIZATION_LEVEL=$(1) UTILIZATION_STAGE=$(UTILIZATION_STAGE) \
                  UTILIZATION_FLOORPLAN_DEF=$(abspath $(2)) UTILIZATION_LAYOUT_DEF=$(abspath $(3)) \
                  UTILIZATION_TARGETS=$(abspath $(UTILIZATION_TARGETS)))

utilization: $(addprefix utilization-,$(CHECK_LEVELS))

$(addprefix utilization-,$(CHECK_LEVELS)): utilization-%:
	@$(call need_definition,CHECK_OPENROAD)mkdir -p $(utilization_work)
	@$(call utilization_run,$*,$(UTILIZATION_FLOORPLAN_$*),$(UTILIZATION_LAYOUT_$*),utilization) \
	  > $(utilization_work)/$*.run.log 2>&1; \
	status=$$?; \
	grep -vE '^\[(INFO|WARNING) ' $(call check_log,$*,$(utilization_work),utilization) \
	  || tail -n 20 $(utilization_work)/$*.run.log; \
	exit $$status

# Each case is a small slice layout, read as the later layout and, unless its
# header names another, as the floorplan. The last case names a layout that
# is not there.
utilization-cases:
	@$(call need_definition,CHECK_OPENROAD)mkdir -p $(utilization_work)
	@passed=0; failed=0; \
	for case in $(UTILIZATION_CASES) tests/cases/utilization/missing.def; do \
	  name=$$(basename $$case .def); \
	  if [ -f $$case ]; then $(call case_expect,$$case); else result=fail; pattern="no file"; fi; \
	  floorplan=$$(sed -n 's/^# floorplan: //p' $$case 2>/dev/null); \
	  $(call utilization_run,mtu_slice,$${floorplan:-$$case},$$case,case_$$name) > $(utilization_work)/case_$$name.run.log 2>&1; \
	  $(call case_verdict,$$name,$(call check_log,mtu_slice,$(utilization_work),case_$$name),$$result,$$pattern); \
	done; \
	$(call cases_summary,utilization-cases)

# ============================================================================
# Raw reset bounds at the slices' pins
# ============================================================================
# The top's bound at each slice's reset pin counts on the slice's insertion
# delay, so the figures in the top's constraints are held to the slice's slow
# view, with the slow corner's late derate on the slice's own path.
RESET_BOUND_SDC    := flow/constraints/mtu_top.sdc
RESET_BOUND_VIEW   ?= build/mtu_slice/layout/abstract/mtu_slice_slow.lib
RESET_BOUND_RESETS := core_rst_n:core_clk ring_rst_n:ring_clk
RESET_BOUND_DERATE := 1.10
RESET_BOUND_CASES  := $(sort $(wildcard tests/cases/reset_bounds/*.lib))
reset_bounds_run    = $(CHECK_PYTHON) scripts/reset_bounds.py --sdc $(RESET_BOUND_SDC) --view $(1) \
                      $(addprefix --reset ,$(RESET_BOUND_RESETS)) --derate $(RESET_BOUND_DERATE)

.PHONY: reset-bounds reset-bounds-cases

reset-bounds:
	$(call reset_bounds_run,$(RESET_BOUND_VIEW))

# Each case is a small view whose header says whether it passes.
reset-bounds-cases:
	@passed=0; failed=0; \
	mkdir -p $(CHECK_WORK)/reset-bounds-cases; \
	for case in $(RESET_BOUND_CASES); do \
	  name=$$(basename $$case .lib); \
	  expect=$$(sed -n 's/^ \* expect: //p' $$case); \
	  pattern=$$(sed -n 's/^ \* fails: //p' $$case); \
	  log=$(CHECK_WORK)/reset-bounds-cases/$$name.log; \
	  $(call reset_bounds_run,$$case) > $$log 2>&1; \
	  $(call case_verdict,$$name,$$log,$$expect,$$pattern); \
	done; \
	$(call cases_summary,reset-bounds-cases)

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Each level's final netlist and parasitics as a whole sign-off run writes
# them. The slice's and the top's own cells share the slice's library lists,
# which hold no view of the slice itself, so the sessions take the slice's
# flow settings. Each mode and corner is timed in a session of its own.
FLAT_MODES               := func shift
FLAT_CORNERS             := slow fast
FLAT_CLOCKS              ?= propagated
FLAT_UNANNOTATED_SHARE   := 0.0001
FLAT_CASES               := $(sort $(wildcard tests/cases/flat_timing/*.case))
flat_work                 = $(CHECK_WORK)/flat_timing

# Sign-off names the corners by the kit's SS and FF.
FLAT_SIGNOFF_CORNER_slow := SS
FLAT_SIGNOFF_CORNER_fast := FF

FLAT_NETLIST_mtu_slice ?= build/signoff/mtu_slice/layout/final.v
FLAT_NETLIST_mtu_top   ?= build/signoff/mtu_top/layout/final.v
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(FLAT_CORNERS),\
  $(eval FLAT_SPEF_$(level)_$(corner) ?= build/signoff/$(level)/parasitics/$(FLAT_SIGNOFF_CORNER_$(corner)).spef)))

# $(1) mode, $(2) corner, $(3) log name, $(4) netlists and parasitics, $(5) further settings
flat_run = $(call check_run,mtu_slice,$(flat_work),$(FLAT_EXE),scripts/flat_timing.tcl,$(3),\
           FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=mtu_top FLAT_BLOCK=mtu_slice FLAT_BLOCK_COUNT=4 \
           FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_UNANNOTATED_SHARE=$(FLAT_UNANNOTATED_SHARE) \
           FLAT_REPORT=$(abspath $(flat_work))/$(3).rpt $(4) $(5))

# The check's own constraints follow the top's and count each slice's
# observation inputs from that slice's own mean clock arrival.
# $(1) corner
flat_inputs = FLAT_SDC=$(abspath flow/constraints/mtu_top.sdc) \
              FLAT_CONSTRAINTS=$(abspath flow/constraints/mtu_top_flat.tcl) \
              FLAT_BLOCK_NETLIST=$(abspath $(FLAT_NETLIST_mtu_slice)) FLAT_TOP_NETLIST=$(abspath $(FLAT_NETLIST_mtu_top)) \
              FLAT_BLOCK_SPEF=$(if $(FLAT_SPEF_mtu_slice_$(1)),$(abspath $(FLAT_SPEF_mtu_slice_$(1)))) \
              FLAT_TOP_SPEF=$(if $(FLAT_SPEF_mtu_top_$(1)),$(abspath $(FLAT_SPEF_mtu_top_$(1))))

# After a whole sign-off run of both levels: make signoff flat-timing
flat-timing:
	@$(call need_definition,FLAT_EXE)mkdir -p $(flat_work)
	@passed=0; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(mode)_$(corner),$(call flat_inputs,$(corner))) \
	    > $(flat_work)/$(mode)_$(corner).run.log 2>&1; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  log=$(call check_log,mtu_slice,$(flat_work),$(mode)_$(corner)); \
	  if grep -q '^Flat mtu_top' $$log 2>/dev/null; then sed -n '/^Flat mtu_top/,$$p' $$log | grep -v '^wrote '; \
	  else tail -n 3 $(flat_work)/$(mode)_$(corner).run.log; fi;)) \
	$(call cases_summary,flat-timing)

# Each case times the small top and blocks of the cases' folder with the
# settings in its header.
flat_case_inputs = FLAT_SDC=tests/cases/flat_timing/case.sdc \
                   FLAT_BLOCK_NETLIST=tests/cases/flat_timing/slice.v FLAT_TOP_NETLIST=tests/cases/flat_timing/top.v \
                   FLAT_BLOCK_SPEF=tests/cases/flat_timing/slice.spef FLAT_TOP_SPEF=tests/cases/flat_timing/top.spef

flat-timing-cases:
	@$(call need_definition,FLAT_EXE)mkdir -p $(flat_work)
	@passed=0; failed=0; \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .case); \
	  $(call case_expect,$$case); \
	  settings=$$(sed -n 's/^# settings: //p' $$case); \
	  $(call flat_run,func,slow,case_$$name,$(flat_case_inputs),$$settings) > $(flat_work)/case_$$name.run.log 2>&1; \
	  $(call case_verdict,$$name,$(call check_log,mtu_slice,$(flat_work),case_$$name),$$result,$$pattern); \
	done; \
	$(call cases_summary,flat-timing-cases)

CI_EXTRA += channels channels-cases utilization utilization-cases flat-timing-cases
