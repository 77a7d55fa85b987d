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
# Tools and environment
# ============================================================================
# Environment variables that the build reads, each with a file that it must
# hold and what it names
BUILD_ENVIRONMENT       := FLOW_HOME PDK_ROOT PYTHON_EXE
environment_FLOW_HOME   := the flow folder of OpenROAD-flow-scripts
environment_PDK_ROOT    := the folder of the process kits, read by the sign-off command
environment_PYTHON_EXE  := the Python that runs the layout flow's helper scripts
environment_file_FLOW_HOME  = $(FLOW_HOME)/platforms/asap7
environment_file_PDK_ROOT   = $(PDK_ROOT)/asap7
environment_file_PYTHON_EXE = $(PYTHON_EXE)

unset_environment = $(foreach name,$(BUILD_ENVIRONMENT),$(if $(strip $($(name))),,$(name)))
wrong_environment = $(foreach name,$(filter-out $(unset_environment),$(BUILD_ENVIRONMENT)),\
                      $(if $(wildcard $(environment_file_$(name))),,$(name)))

# Every goal but clean-synth reads them. The check runs as make reads this
# file, so that it stops before any recipe, even with -k or -j.
ifneq ($(if $(MAKECMDGOALS),$(filter-out clean-synth,$(MAKECMDGOALS)),synth),)
ifneq ($(strip $(unset_environment) $(wrong_environment)),)
$(foreach name,$(unset_environment),\
  $(info tools-check: $(name) is not set; it names $(environment_$(name))))
$(foreach name,$(strip $(wrong_environment)),\
  $(info tools-check: $(name) is $($(name)), where $(environment_file_$(name)) is missing; it names $(environment_$(name))))
$(error tools-check: set $(strip $(unset_environment) $(wrong_environment)) in the environment and run make again)
endif
endif

tools-check:
	@test $(words $(TOOL_EXES)) -eq 4 || { echo "tools-check: a tool is not on the path" >&2; exit 1; }
	@for tool in $(TOOL_EXES); do \
	  test -x $$tool || { echo "tools-check: $$tool is not executable" >&2; exit 1; }; \
	  $$tool --version | head -n 1; \
	done
	@$(foreach name,$(BUILD_ENVIRONMENT),echo "$(name)=$($(name))";)

# The long targets check the tools first. This line comes before the
# layout's and hand-off's make files, so that make takes it first.
layout handoff: tools-check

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

ifneq ($(wildcard flow/benches.mk),)
include flow/benches.mk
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

# The routed levels are held to the sign-off command's macro, grid, routing
# and slack checks, so that an illegal macro, an unconnected supply, an
# unrouted net, a router violation or negative slack fails CI unless
# signoff/pending lists it.
LAYOUT_CHECKS        ?= macros,grid,routing,slack
LAYOUT_SIGNOFF_LEVELS ?= mtu_slice mtu_top

# $(1) level
signoff_bench  = $(SIGNOFF) run signoff/$(1).toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(1).bench
signoff_early  = $(SIGNOFF) run signoff/$(1).toml --early $(EARLY_INPUT_$(1)) -j $(SIGNOFF_JOBS) --out build/signoff/$(1).early
signoff_layout = $(SIGNOFF) run signoff/$(1).toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(1).layout

.PHONY: $(foreach level,$(LEVELS),bench-$(level) early-$(level) layout-signoff-$(level) placed-$(level))

bench:
	status=0; \
	$(foreach level,$(LEVELS),$(call signoff_bench,$(level)) || status=1;) \
	exit $$status

early: $(foreach level,$(LEVELS),$(EARLY_INPUT_$(level)))
	status=0; \
	$(foreach level,$(LEVELS),$(call signoff_early,$(level)) || status=1;) \
	exit $$status

layout-signoff: $(addprefix final-,$(LAYOUT_SIGNOFF_LEVELS))
	status=0; \
	$(foreach level,$(LAYOUT_SIGNOFF_LEVELS),$(call signoff_layout,$(level)) || status=1;) \
	exit $$status

# One level at a time, for CI's lanes
$(foreach level,$(LEVELS),$(eval placed-$(level) early-$(level): $(EARLY_INPUT_$(level))))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(call signoff_bench,$*)

$(addprefix early-,$(LEVELS)): early-%:
	$(call signoff_early,$*)

$(addprefix layout-signoff-,$(LEVELS)): layout-signoff-%: final-%
	$(call signoff_layout,$*)

# The layouts of both levels are built first, and their floorplans and
# placements held to the floorplan targets. A whole run takes tens of
# minutes and most of the memory, so the levels run one after the other, the
# slice first. The own checks and flat timing then read the layouts and the
# runs' netlists and parasitics; every part runs even when one fails.
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs.
SIGNOFF_OWN_CHECKS ?= checks flat-timing trunk-report-mtu_slice trunk-report-mtu_top
SIGNOFF_FLAGS      ?=

signoff: tools-check final-mtu_slice views final-mtu_top layout-check
	status=0; \
	$(SIGNOFF) run signoff/mtu_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/mtu_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status

# ============================================================================
# CI
# ============================================================================
# make ci runs its steps in three lanes side by side: the checks that read no
# layout, the layout flow with the checks and proofs on it, and the sign-off
# command on the layouts. A lane runs one step at a time, each step in a make
# of its own without -k or -j. A step that needs another's result waits for
# it and is not run unless that step passed, so two lanes never build one
# target. Every step runs, or is marked not run, even when others fail, and
# CI then fails. Each step's output goes to build/ci/STEP.log and is printed
# when the step ends, and its times to build/ci_times.txt.
CI_DIR         := build/ci
CI_TIMES       := build/ci_times.txt
CI_LANES       := rtl layout signoff
CI_EQUIV_STAGE := 6_final

# These targets run one level to a step, so that one level's failure still
# lets the other's check run.
CI_BY_LEVEL := layout-check route xcheck scan-shift vt-share utilization equiv equiv-cases

# Steps of each lane in order. A target that CI_EXTRA gains and no list
# names runs at the end of the layout lane, after both layouts.
CI_RTL_TARGETS    := xcheck-mtu_slice xcheck-mtu_top xcheck-cases ring-pair bench-cases \
                     vt-share-cases flat-timing-cases reset-bounds-cases equiv-cases-mtu_slice equiv-cases-mtu_top
CI_LAYOUT_STEPS   := synth-mtu_slice placed-mtu_slice route-mtu_slice views final-mtu_slice \
                     synth-mtu_top placed-mtu_top route-mtu_top final-mtu_top
CI_LAYOUT_TARGETS := layout-check-mtu_slice layout-check-mtu_top scan-shift-mtu_slice scan-shift-mtu_top \
                     scan-shift-cases vt-share-mtu_slice vt-share-mtu_top channels channels-cases \
                     utilization-mtu_slice utilization-mtu_top utilization-cases trunk-report-cases \
                     layout-check-cases reset-bounds equiv-mtu_slice equiv-mtu_top

ci_unique   = $(if $(1),$(firstword $(1)) $(call ci_unique,$(filter-out $(firstword $(1)),$(1))))
ci_targets  = $(call ci_unique,$(foreach target,$(CI_EXTRA),\
                $(if $(filter $(target),$(CI_BY_LEVEL)),$(addprefix $(target)-,$(LEVELS)),$(target))))
ci_in_order = $(foreach target,$(1),$(filter $(target),$(ci_targets)))
ci_others   = $(filter-out $(CI_RTL_TARGETS) $(CI_LAYOUT_STEPS) $(CI_LAYOUT_TARGETS),$(ci_targets))

ci_steps_rtl     = bench-mtu_top bench-mtu_slice $(call ci_in_order,$(CI_RTL_TARGETS))
ci_steps_layout  = $(CI_LAYOUT_STEPS) $(call ci_in_order,$(CI_LAYOUT_TARGETS)) early-mtu_top $(ci_others)
ci_steps_signoff = early-mtu_slice $(addprefix layout-signoff-,$(LAYOUT_SIGNOFF_LEVELS))
ci_steps         = $(foreach lane,$(CI_LANES),$(ci_steps_$(lane)))

# Steps whose results a step needs, in its own lane or another
ci_needs_placed-mtu_slice         := synth-mtu_slice
ci_needs_route-mtu_slice          := placed-mtu_slice
ci_needs_views                    := route-mtu_slice
ci_needs_final-mtu_slice          := views
ci_needs_placed-mtu_top           := synth-mtu_top views
ci_needs_route-mtu_top            := placed-mtu_top
ci_needs_final-mtu_top            := route-mtu_top
ci_needs_early-mtu_slice          := placed-mtu_slice
ci_needs_early-mtu_top            := placed-mtu_top
ci_needs_layout-signoff-mtu_slice := final-mtu_slice
ci_needs_layout-signoff-mtu_top   := final-mtu_top
ci_needs_layout-check-mtu_slice   := placed-mtu_slice
ci_needs_layout-check-mtu_top     := placed-mtu_top
ci_needs_scan-shift-mtu_slice     := placed-mtu_slice
ci_needs_scan-shift-mtu_top       := placed-mtu_slice placed-mtu_top
ci_needs_scan-shift-cases         := placed-mtu_slice
ci_needs_vt-share-mtu_slice       := placed-mtu_slice
ci_needs_vt-share-mtu_top         := placed-mtu_top
ci_needs_channels                 := placed-mtu_top
ci_needs_channels-cases           := views
ci_needs_reset-bounds             := views
ci_needs_utilization-mtu_slice    := layout-check-mtu_slice
ci_needs_utilization-mtu_top      := layout-check-mtu_top
ci_needs_equiv-mtu_slice          := final-mtu_slice
ci_needs_equiv-mtu_top            := final-mtu_top
ci_needs_equiv-cases-mtu_slice    := final-mtu_slice
ci_needs_equiv-cases-mtu_top      := final-mtu_top

# The proofs read the routed databases, which the layout lane has built.
ci_settings = $(if $(filter equiv-%,$(1)),EQUIV_STAGE=$(CI_EQUIV_STAGE))

ci_row = printf '%-26s %-8s %-8s %-8s %7s %s\n'

# $(1) step, $(2) lane
ci_run = missing=; \
  for need in $(ci_needs_$(1)); do \
    awk -v step=$$need '$$1 == step && $$NF == "pass" { found = 1 } END { exit !found }' $(CI_TIMES) \
      || missing="$$missing $$need"; \
  done; \
  start=$$(date -u +%s); \
  if [ -n "$$missing" ]; then \
    result=not-run; \
    echo "== $(1), $(2) lane: not run, since$$missing did not pass" > $(CI_DIR)/$(1).log; \
  else \
    $(MAKE) -j1 -S -Onone --no-print-directory $(1) $(call ci_settings,$(1)) > $(CI_DIR)/$(1).out 2>&1 \
      && result=pass || result=fail; \
    end=$$(date -u +%s); \
    { echo "== $(1), $(2) lane: $$result in $$((end - start)) s"; cat $(CI_DIR)/$(1).out; } > $(CI_DIR)/$(1).log; \
    rm -f $(CI_DIR)/$(1).out; \
  fi; \
  end=$$(date -u +%s); \
  cat $(CI_DIR)/$(1).log; \
  $(ci_row) $(1) $(2) $$(date -u -d @$$start +%T) $$(date -u -d @$$end +%T) $$((end - start)) $$result >> $(CI_TIMES)

# $(1) step, $(2) lane, $(3) the step before it in the lane
define ci_step
.PHONY: ci-step-$(1)
ci-step-$(1): | $(addprefix ci-step-,$(3) $(ci_needs_$(1)))
	+@$$(call ci_run,$(1),$(2))
endef

# $(1) lane, $(2) its steps from here on, $(3) the step before them
ci_lane = $(if $(2),$(eval $(call ci_step,$(firstword $(2)),$(1),$(3)))\
            $(call ci_lane,$(1),$(wordlist 2,$(words $(2)),$(2)),$(firstword $(2))))

$(foreach lane,$(CI_LANES),$(call ci_lane,$(lane),$(ci_steps_$(lane))))

.PHONY: ci-steps
ci-steps: $(addprefix ci-step-,$(ci_steps))
	@:

# The lanes bound the steps that run at once, so make needs no job count. A
# step that make itself skipped is listed as not run.
ci: tools-check
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(ci_row) step lane start end seconds result > $(CI_TIMES)
	+@$(MAKE) --no-print-directory -k -j -Orecurse ci-steps; \
	for pair in $(foreach lane,$(CI_LANES),$(addsuffix :$(lane),$(ci_steps_$(lane)))); do \
	  step=$${pair%:*}; \
	  awk -v step=$$step '$$1 == step { found = 1 } END { exit !found }' $(CI_TIMES) \
	    || $(ci_row) $$step $${pair#*:} - - - not-run >> $(CI_TIMES); \
	done; \
	missed=$$(awk 'NR > 1 && $$NF != "pass" { print $$1 }' $(CI_TIMES)); \
	test -z "$$missed" || { echo "ci: failed or not run:" $$missed >&2; exit 1; }
