# ----------------------------------------------------------------------------
# config.mk  slice layout settings for the stock flow
# ----------------------------------------------------------------------------
LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_SCRIPTS := $(abspath $(LEVEL_DIR)/../scripts)
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# ============================================================================
# Design and kit
# ============================================================================
export DESIGN_NAME       = mtu_slice
export DESIGN_NICKNAME   = mtu_slice
export PLATFORM          = asap7
export ASAP7_USE_VT      = LVT RVT SLVT
export SDC_FILE          = $(PROJECT_ROOT)/flow/constraints/mtu_slice.sdc

export CORNER            = WC
export CORNERS           = slow fast
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS   = $(MACRO_LEFS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY   = fakeregfile.*

# ============================================================================
# Floorplan
# ============================================================================
export STARTING_UTILIZATION = 0.58
export CORE_ASPECT          = 0.5
export CORE_MARGIN_UM       = 1.08
export PIN_EDGE_PITCH       = 0.13
export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/core_size.tcl
export FOOTPRINT_TCL        = $(LEVEL_DIR)/pins.tcl
export SYNCHRONIZER_MODULES = mtu_sync2 mtu_reset_sync
export RTL_DIR              = $(PROJECT_ROOT)/rtl
export POST_FLOORPLAN_TCL   = $(LAYOUT_SCRIPTS)/scan_swap.tcl

# ============================================================================
# Macros, taps and power grid
# ============================================================================
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 3 3
export MACRO_ROWS_HALO_X    = 3
export MACRO_ROWS_HALO_Y    = 3
export MACRO_CHANNEL_UM     = 21
export MACRO_LINK_GAP_UM    = 24
export TAPCELL_TCL          = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Placement and scan
# ============================================================================
export SCAN_CHAINS                   = core_clk:0-18 ring_clk:19
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.10
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_RESIZE_TCL                = $(LAYOUT_SCRIPTS)/scan_enable_free.tcl
export POST_RESIZE_TCL               = $(LAYOUT_SCRIPTS)/scan_enable_report.tcl
