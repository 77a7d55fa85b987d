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
export GDS_ALLOW_EMPTY   = fake.*
export ADDITIONAL_GDS    = $(PROJECT_ROOT)/build/mtu_slice/layout/mtu_slice.final.gds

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
export MACRO_EDGE_BLOCK_UM  = 0.2
export TAPCELL_TCL          = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LEVEL_DIR)/supply.tcl

# M8 and M9 mesh: one strap of each rail every TOP_MESH_PITCH_UM, with a bump
# of each rail every TOP_BUMP_PITCH_UM. Via stacks with M9 landings stand on
# the slices' M6 pins and on the straps over the register files, and the mesh
# keeps TOP_FEED_CLEARANCE_UM from them.
export TOP_MESH_WIDTH_UM     = 1.6
export TOP_MESH_PITCH_UM     = 20
export TOP_MESH_OFFSET_UM    = 9.2
export TOP_MESH_CUT_PITCH_UM = 0.114 0.114
export TOP_BUMP_PITCH_UM     = 40
export TOP_FEED_CLEARANCE_UM = 1.1
export TOP_FEED_MACROS       = fakeregfile*

# ============================================================================
# Clock trees
# ============================================================================
# The core clock's trunk runs along the spine to the slices and to H-trees
# of the spine's and the west column's registers; the trace clock's is a root
# at the port, two halves and four taps. Taps drive leaf buffers and gate copies. The balance after the
# tree delays the top's registers by the slices' insertion delay, read from
# their slow view, less a lead. The observation inputs run straight from the
# top's pins into the slices, counted from the top's registers' mean
# arrival, and the 5% derates on the trunk that they do not share took the
# top's 60 ps of their budget; the chunk link kept over 80 ps, so the top's
# registers are aimed 35 ps before the slices' own.
export CLOCK_PORTS             = core_clk trace_clk ring_clk
export CLOCK_TRUNK_BUFFER      = BUFx24_ASAP7_75t_L
export CLOCK_SPINE_LEVELS      = 4
export CLOCK_LEAF_BUFFER       = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_FANOUT       = 32
# A gate copy drives fewer registers than a leaf buffer, since the ICGx4
# driving 32 left up to 114 ps of clock slew at the slow corner.
export CLOCK_GATE_FANOUT       = 16
export CLOCK_GATE_CELL         = ICGx4_ASAP7_75t_L
export CLOCK_TAP_LOAD_LIMIT    = 12
export CLOCK_MACRO_MASTERS     = fakeregfile*
export CLOCK_MACRO_BUFFER      = BUFx12f_ASAP7_75t_L
# A macro's clock buffer stands at the macro unless its leaf driver lies
# over 60 um away, since buffers beside the drivers left the drain buffer's
# long clock wires at 122 ps of slew.
export CLOCK_MACRO_REACH_UM    = 60
export CLOCK_STRAP_LAYER       = M5
export CLOCK_WIRE_LAYER        = M5
export CLOCK_BALANCE_AIM       = latest
export CLOCK_BALANCE_STEP_PS   = 25
export CLOCK_BALANCE_ROUNDS    = 24
export CLOCK_BALANCE_LEAD_PS   = 35
export CLOCK_BALANCE_BUFFER    = BUFx8_ASAP7_75t_L
export CLOCK_BLOCK_LIBS        = $(SLICE_VIEWS)/mtu_slice_slow.lib
export CLOCK_BLOCK_LATE_DERATE = 1.10
export TRUNK_CLOCKS         = core_clk trace_clk ring_clk
export TRUNK_LAYERS         = M6 M7
export TRUNK_SHARE          = 0.95
export CLOCK_TREE_ARGS         = -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL             = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(LAYOUT_SCRIPTS)/clock_repair.tcl
export LAYOUT_SDC_FILE         = $(SDC_FILE)

# ============================================================================
# Repair after the tree
# ============================================================================
export SKIP_CTS_REPAIR_TIMING       = 1
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(LAYOUT_SCRIPTS)/route_repair.tcl
export KEEP_PORT_BUFFERS            = 1
export PORT_BUFFER_CELL             = BUFx4_ASAP7_75t_R
# The observation inputs run from the top's pins straight into the slices,
# and their hold window is a few ps wide: the top repairs hold with a margin
# of 15 ps, against 5 in the slice.
export HOLD_SLACK_MARGIN            = 15
export CLOCK_SETUP_HOLD_MARGIN      = -15
export CLOCK_HOLD_SETUP_MARGIN      = 0
export CLOCK_LATE_HOLD_SETUP_MARGIN = 0
# The hold buffers on those inputs then cost them their setup at the slow
# corner (-2.8 ps at sign-off on the rebuilt top). After routing, each end
# short of ROUTE_ECO_SETUP_PS loses hold buffers, or takes faster ones of
# the same layout, as far as its hold at both corners keeps
# ROUTE_ECO_HOLD_PS; what is still short of ROUTE_ECO_SIZE_PS is sized.
export POST_DETAIL_ROUTE_TCL        = $(LAYOUT_SCRIPTS)/route_eco.tcl
export ROUTE_ECO_SETUP_PS           = 20
export ROUTE_ECO_HOLD_PS            = 8
export ROUTE_ECO_SIZE_PS            = 15
export ROUTE_ECO_SLEW_MARGIN        = 10
export ROUTE_ECO_HOLD_CELL          = BUFx2_ASAP7_75t_R
export ROUTE_ECO_HOLD_SETUP_PS      = 40
export ROUTE_ECO_FASTER_HOLD        = 1

# ============================================================================
# Routing layers
# ============================================================================
# Nets of the clock trunks, which reach no register, keep to M6 and M7.
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M6
export MAX_ROUTING_LAYER       = M7

# ============================================================================
# Final report
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# ============================================================================
# Placement and scan
# ============================================================================
export SCAN_CHAINS                   = core_clk:80-82 trace_clk:83 ring_clk:84
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.10
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_RESIZE_TCL                = $(LAYOUT_SCRIPTS)/resize_pre.tcl
export POST_RESIZE_TCL               = $(LAYOUT_SCRIPTS)/scan_enable_report.tcl

# ============================================================================
# Spare cells
# ============================================================================
# Islands of 12 spares on a staggered grid over the west column, the
# spine and the channels that hold logic, placed after global placement.
# An AO22 with one of the inverters makes the 2:1 multiplexer, which the
# library lacks.
export SPARE_MIX               = SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:1 \
                               INVx1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
                               XOR2x2_ASAP7_75t_R:1 XNOR2x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 \
                               BUFx2_ASAP7_75t_R:1
export SPARE_PITCH_UM          = 58 20
export SPARE_ORIGIN_UM         = 0 15
export SPARE_BLOCK_HALO_UM     = 4
export SPARE_REACH_UM          = 30
export SPARE_PLAN_REACH_UM     = 26
export SPARE_TIE_CELL          = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT        = 16
export SPARE_ISLANDS           = 44
export SPARE_AREA_SHARE        = 0.02
