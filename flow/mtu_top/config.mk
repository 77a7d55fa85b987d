# ----------------------------------------------------------------------------
# config.mk  top layout settings for the stock flow
# ----------------------------------------------------------------------------
LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_SCRIPTS := $(abspath $(LEVEL_DIR)/../scripts)
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
SLICE_VIEWS  := $(PROJECT_ROOT)/build/mtu_slice/layout/abstract

# ============================================================================
# Design and kit
# ============================================================================
export DESIGN_NAME       = mtu_top
export DESIGN_NICKNAME   = mtu_top
export PLATFORM          = asap7
export ASAP7_USE_VT      = LVT RVT SLVT
export SDC_FILE          = $(PROJECT_ROOT)/flow/constraints/mtu_top.sdc

export CORNER            = WC
export CORNERS           = slow fast
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/mtu_slice.lef
export MACRO_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS   = $(MACRO_LEFS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS) $(SLICE_VIEWS)/mtu_slice_slow.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/mtu_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/mtu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/mtu_slice_typical.lib
export GDS_ALLOW_EMPTY   = fakeregfile.*

# ============================================================================
# Floorplan
# ============================================================================
export CORE_ASPECT          = 0.5
export CORE_MARGIN_UM       = 1.08
export TOP_EDGE_CHANNEL_UM  = 8
export TOP_SLICE_CHANNEL_UM = 8
export TOP_PORT_STRIP_UM    = 16
export TOP_MACRO_CHANNEL_UM = 21
export TOP_COLUMN_GAP_UM    = 10
export TOP_SPINE_LEAST_UM   = 40
export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/core_size.tcl
export FOOTPRINT_TCL        = $(LEVEL_DIR)/pins.tcl
export SYNCHRONIZER_MODULES = mtu_sync2 mtu_reset_sync
export RTL_DIR              = $(PROJECT_ROOT)/rtl
export POST_FLOORPLAN_TCL   = $(LAYOUT_SCRIPTS)/scan_swap.tcl

# ============================================================================
# Macros, taps and power grid
# ============================================================================
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement and scan
# ============================================================================
export SCAN_CHAINS                   = core_clk:80-82 trace_clk:83 ring_clk:84
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.10
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_RESIZE_TCL                = $(LAYOUT_SCRIPTS)/scan_enable_free.tcl
export POST_RESIZE_TCL               = $(LAYOUT_SCRIPTS)/scan_enable_report.tcl
