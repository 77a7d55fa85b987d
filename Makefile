# ----------------------------------------------------------------------------
# Makefile  synthesis, layout, bench and sign-off targets
# ----------------------------------------------------------------------------
include tools/tools.mk

LEVELS   := mtu_slice mtu_top
LEVEL    ?= $(LEVELS)
RTL      := $(sort $(wildcard rtl/*.v))
SIGNOFF  ?= signoff

.DEFAULT_GOAL := synth
.PHONY: synth $(addprefix synth-,$(LEVELS)) layout bench early layout-signoff ci signoff clean-synth tools-check

# ============================================================================
# Tools
# ============================================================================
tools-check:
	@test $(words $(TOOL_EXES)) -eq 4 || { echo "tools-check: a tool is not on the path" >&2; exit 1; }
	@for tool in $(TOOL_EXES); do \
	  test -x $$tool || { echo "tools-check: $$tool is not executable" >&2; exit 1; }; \
	  $$tool --version | head -n 1; \
	done

# ============================================================================
# Layout
# ============================================================================
# The layout's make file defines the layout targets, and may name a placed
# database for the early sign-off and further CI targets.
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
layout:
	@echo "layout: flow/layout.mk is not there" >&2
	@exit 1
endif

ifneq ($(wildcard flow/handoff.mk),)
include flow/handoff.mk
endif

# ============================================================================
# Own checks
# ============================================================================
# The project's own checks add their targets to CI_EXTRA, so they are read
# before the ci rule below.
ifneq ($(wildcard flow/checks.mk),)
include flow/checks.mk
endif

# ============================================================================
# Synthesis
# ============================================================================
# SYNTH_STUBS names files of port-only modules that stand as black boxes for
# RTL not yet written. They belong in build/ only.
SYNTH_STUBS ?=

synth: $(addprefix synth-,$(LEVEL))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth/synth.v

$(foreach level,$(LEVELS),build/$(level)/synth/synth.v): build/%/synth/synth.v: $(RTL) flow/constraints/%.sdc flow/grade.tcl $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(call synth_command,$*,$(@D),$(SYNTH_STUBS)) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log >&2; exit 1; }
	cat $(@D)/reports/summary.txt

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth)

# ============================================================================
# Sign-off
# ============================================================================
EARLY_INPUT_mtu_slice ?= build/mtu_slice/layout/mtu_slice.place.def
EARLY_INPUT_mtu_top   ?= build/mtu_top/layout/mtu_top.place.def
CI_EXTRA              ?=

# The benches' checks of the sign-off command, with coverage and mutants,
# each level in a folder of its own.
BENCH_CHECKS  ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS  ?= 4

bench:
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(level).bench || status=1;) \
	exit $$status

early: $(foreach level,$(LEVELS),$(EARLY_INPUT_$(level)))
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(EARLY_INPUT_$(level)) -j $(SIGNOFF_JOBS) --out build/signoff/$(level).early || status=1;) \
	exit $$status

# The routed levels are held to the sign-off command's macro, grid, routing
# and slack checks, so that an illegal macro, an unconnected supply, an
# unrouted net, a router violation or negative slack fails CI unless
# signoff/pending lists it.
LAYOUT_CHECKS        ?= macros,grid,routing,slack
LAYOUT_SIGNOFF_LEVELS ?= mtu_slice mtu_top

layout-signoff: $(addprefix final-,$(LAYOUT_SIGNOFF_LEVELS))
	status=0; \
	$(foreach level,$(LAYOUT_SIGNOFF_LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(level).layout || status=1;) \
	exit $$status

ci: bench early $(CI_EXTRA) layout-signoff

# The layouts of both levels are built first, and their floorplans and
# placements held to the floorplan targets. A whole run takes tens of
# minutes and most of the memory, so the levels run one after the other, the
# slice first. The own checks and flat timing then read the layouts and the
# runs' netlists and parasitics; every part runs even when one fails.
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs.
SIGNOFF_OWN_CHECKS ?= checks flat-timing trunk-report-mtu_slice trunk-report-mtu_top
SIGNOFF_FLAGS      ?=

signoff: final-mtu_slice views final-mtu_top layout-check
	status=0; \
	$(SIGNOFF) run signoff/mtu_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/mtu_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status
