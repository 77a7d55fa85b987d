# ----------------------------------------------------------------------------
# benches.mk  ring pair bench and bad-input cases of the benches
# ----------------------------------------------------------------------------
# The case verdict and summary come from the own checks' make include.
ifndef case_verdict
$(error benches: flow/checks.mk must be read before flow/benches.mk)
endif

BENCH_WORK    ?= build/benches
BENCH_PYTHON  ?= python3
BENCH_DESIGN  := designs/mtu_top.json
SLICE_DESIGN  := designs/mtu_slice.json

.PHONY: ring-pair bench-cases ring-pair-cases scan-func-cases ring-bridge-cases ring-bridge-slice-cases \
        ring-bridge-top-cases

CI_EXTRA += ring-pair bench-cases

# $(1) title, $(2) work folder, $(3) testbench top, $(4) further options,
# $(5) design description if not the top's
bench_run = $(BENCH_PYTHON) scripts/bench_run.py --title $(1) --design $(or $(5),$(BENCH_DESIGN)) \
            --work $(2) $(4) -- $(call sim_rtl_command,$(2)/files.f,$(3))

# ============================================================================
# Two units on one ring
# ============================================================================
RING_PAIR_BENCH   := --bench tb/mtu_ring_master.sv --bench tb/mtu_ring_pair_tb.sv \
                     --summary '^(unit [0-9]+: round trip|accesses |ring resets in flight)'
RING_PAIR_CASES   := $(sort $(wildcard tests/cases/ring_pair/*.patch))

ring-pair:
	@$(call need_definition,sim_rtl_command)mkdir -p $(BENCH_WORK)/ring-pair
	@$(call bench_run,ring-pair,$(BENCH_WORK)/ring-pair,mtu_ring_pair_tb,$(RING_PAIR_BENCH))

# ============================================================================
# Scan outputs in func
# ============================================================================
# The top's testbench with its scan_func run. The files are the design's
# bench files.
SCAN_FUNC_BENCH   := --plusarg +test=scan_func --summary '^scan_in changed'
SCAN_FUNC_CASES   := $(sort $(wildcard tests/cases/scan_func/*.patch))

# ============================================================================
# Short target reset during a ring access
# ============================================================================
# Each level's testbench with its bridge_reset run, on the files of its own
# design.
RING_BRIDGE_BENCH := --plusarg +test=bridge_reset --summary '^bridge reset'
RING_BRIDGE_CASES := $(sort $(wildcard tests/cases/ring_bridge/*.patch))

# ============================================================================
# Bad-input cases
# ============================================================================
# Each case is a patch of the RTL, applied to a copy in the work folder. Its
# header gives the result expected and, for a failure, the text that the
# verdict must hold.
bench-cases: ring-pair-cases scan-func-cases ring-bridge-cases

# $(1) target name, $(2) cases, $(3) testbench top, $(4) further options,
# $(5) design description if not the top's
define bench_cases
@$(call need_definition,sim_rtl_command)passed=0; failed=0; \
for case in $(2); do \
  name=$$(basename $$case .patch); \
  $(call case_expect,$$case); \
  work=$(BENCH_WORK)/$(1)/$$name; \
  mkdir -p $$work; \
  $(call bench_run,$(1),$$work,$(3),$(4) --patch $$case,$(5)) > $$work/check.log 2>&1; \
  $(call case_verdict,$$name,$$work/check.log,$$result,$$pattern); \
done; \
$(call cases_summary,$(1))
endef

ring-pair-cases:
	$(call bench_cases,ring-pair-cases,$(RING_PAIR_CASES),mtu_ring_pair_tb,$(RING_PAIR_BENCH))

scan-func-cases:
	$(call bench_cases,scan-func-cases,$(SCAN_FUNC_CASES),mtu_top_tb,$(SCAN_FUNC_BENCH))

ring-bridge-cases: ring-bridge-slice-cases ring-bridge-top-cases

ring-bridge-slice-cases:
	$(call bench_cases,ring-bridge-slice-cases,$(RING_BRIDGE_CASES),mtu_slice_tb,$(RING_BRIDGE_BENCH),$(SLICE_DESIGN))

ring-bridge-top-cases:
	$(call bench_cases,ring-bridge-top-cases,$(RING_BRIDGE_CASES),mtu_top_tb,$(RING_BRIDGE_BENCH))
