# ----------------------------------------------------------------------------
# equiv.mk  eqcheck proofs of the layout netlists against the RTL
# ----------------------------------------------------------------------------
EQUIV_LEVELS   := mtu_slice mtu_top
EQUIV_THREADS  := 4
EQUIV_PYTHON   ?= python3
EQUIV_SCRIPT   := tools/equiv/equiv.py
EQUIV_SOURCES  := $(EQUIV_SCRIPT) tools/equiv/netlist.py tools/equiv/write_netlist.tcl \
                  tools/equiv/rtl_job.yaml tools/equiv/layout_job.yaml

.PHONY: equiv equiv-cases $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-cases-,$(EQUIV_LEVELS))

# LEVEL on the command line picks one level, as for synthesis.
equiv:       $(addprefix equiv-,$(or $(LEVEL),$(EQUIV_LEVELS)))
equiv-cases: $(addprefix equiv-cases-,$(or $(LEVEL),$(EQUIV_LEVELS)))

CI_EXTRA += equiv equiv-cases

# ============================================================================
# Settings by level
# ============================================================================
# Clocks and black boxes
EQUIV_CLOCKS_mtu_slice := core_clk ring_clk
EQUIV_CLOCKS_mtu_top   := core_clk trace_clk ring_clk
EQUIV_BOXES_mtu_slice  :=
EQUIV_BOXES_mtu_top    := mtu_slice

# Wall-clock budget of each proof in seconds, which keeps the proofs and
# cases of both levels near ten minutes of CI even where every one runs out.
# The slice's RTL proof takes about 90 s to find a changed gate.
EQUIV_BUDGET_mtu_slice      := 90
EQUIV_BUDGET_mtu_top        := 60
EQUIV_CASE_BUDGET_mtu_slice := 150
EQUIV_CASE_BUDGET_mtu_top   := 60

EQUIV_SCAN_ENABLE      := scan_en
EQUIV_SCAN_OUTPUTS     := scan_out

# The sign-off corner's libraries, as synthesis reads them
EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY  := $(foreach vt,LVT RVT SLVT,\
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# ============================================================================
# Layout database
# ============================================================================
# The stages of the layout flow in order. The proof takes the last database
# that is present and no older than the one before it. Make builds the one
# that EQUIV_STAGE names first, so CI should name the last stage it builds.
EQUIV_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_route 6_1_fill 6_final
EQUIV_STAGE  ?= 3_place

# Either level's databases may be pointed elsewhere, such as a trial layout.
EQUIV_RESULTS_mtu_slice ?= build/mtu_slice/layout/results/asap7/mtu_slice/base
EQUIV_RESULTS_mtu_top   ?= build/mtu_top/layout/results/asap7/mtu_top/base

equiv_results = $(EQUIV_RESULTS_$(1))

# $(1) level, $(2) work folder, $(3) budget, $(4) further options
equiv_command = $(EQUIV_PYTHON) -B $(EQUIV_SCRIPT) --level $(1) --work $(2) \
                --synth build/$(1)/synth --results $(call equiv_results,$(1)) \
                --stages '$(EQUIV_STAGES)' --first-stage $(EQUIV_STAGE) \
                --clocks '$(EQUIV_CLOCKS_$(1))' --boxes '$(EQUIV_BOXES_$(1))' \
                --box-clocks '$(EQUIV_CLOCKS_mtu_slice)' \
                --scan-enable $(EQUIV_SCAN_ENABLE) --scan-outputs '$(EQUIV_SCAN_OUTPUTS)' \
                --lib '$(strip $(EQUIV_LIBERTY))' --threads $(EQUIV_THREADS) --budget $(3) \
                --synth-exe '$(SYNTH_EXE)' --pnr-exe '$(PNR_EXE)' --equiv-exe '$(EQUIV_EXE)' $(4)

# ============================================================================
# Proofs
# ============================================================================
# Each level is proved in two steps: the RTL against the synthesized netlist,
# and that netlist against the one written from the layout database.
define equiv_level

equiv-$(1): build/$(1)/synth/synth.v $(call equiv_results,$(1))/$(EQUIV_STAGE).odb $(EQUIV_SOURCES)
	@$(call equiv_command,$(1),build/$(1)/equiv,$(EQUIV_BUDGET_$(1)))

equiv-cases-$(1): build/$(1)/synth/synth.v $(call equiv_results,$(1))/$(EQUIV_STAGE).odb $(EQUIV_SOURCES)
	@$(call equiv_command,$(1),build/$(1)/equiv/cases,$(EQUIV_CASE_BUDGET_$(1)),--cases '$(EQUIV_CASES)' --levels '$(EQUIV_LEVELS)')

endef

# Each case changes one gate in a copy of a level's netlist, and the proof
# that reads it has to fail.
EQUIV_CASES := $(sort $(wildcard tests/cases/equiv/*.txt))

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))
