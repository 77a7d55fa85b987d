# ----------------------------------------------------------------------------
# checks.mk  reset, scan shift and threshold checks of both levels
# ----------------------------------------------------------------------------
CHECK_LEVELS  := mtu_slice mtu_top
CHECK_WORK    ?= build/checks
CHECK_PYTHON  ?= python3
CHECK_THREADS := 4

# The simulator's command lines come from the tools' make include, as
# $(call sim_rtl_command,FILE_LIST,TOP) and $(call sim_gate_command,FILE_LIST,TOP).
need_definition = $(if $($(1)),,$(error checks: $(1) is not defined))

.PHONY: checks check-cases xcheck xcheck-cases scan-shift scan-shift-cases vt-share vt-share-cases

checks:      xcheck scan-shift vt-share
check-cases: xcheck-cases scan-shift-cases vt-share-cases

CI_EXTRA += xcheck xcheck-cases scan-shift scan-shift-cases vt-share vt-share-cases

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
XCHECK_CASES := $(sort $(wildcard tests/xcheck/*.patch))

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
SCAN_CASES         := $(sort $(wildcard tests/scan/*.txt))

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
