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
export GDS_ALLOW_EMPTY   = fake.*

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
export MACRO_EDGE_BLOCK_UM  = 0.2
export TAPCELL_TCL          = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl

# ============================================================================
# Clock trees
# ============================================================================
# The core clock's trunk is an H-tree from the pin with 64 taps, each of
# which drives leaf buffers and copies of the clock gates. A tap more than
# half a step before the registers' mean arrival gets a buffer ahead of it,
# since the registers at the ports must lie within 37 ps of that mean. The
# tree builder works only below the ring clock's pin.
export CLOCK_PORTS           = core_clk ring_clk
export CLOCK_TRUNK_PORT      = core_clk
export CLOCK_TRUNK_LEVELS    = 6
export CLOCK_TRUNK_BUFFER    = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER     = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_FANOUT     = 32
# With gate copies of 32 registers, and taps that drove all their leaf
# buffers and gate copies themselves, 298 register clock pins were over 70 ps
# at SS, up to 83.1 ps (run signoff-2). Each gate copy now drives at most 16
# registers, and a tap with more than 12 loads drives them through buffers.
export CLOCK_GATE_FANOUT     = 16
export CLOCK_TAP_LOAD_LIMIT  = 12
export CLOCK_GATE_CELL       = ICGx4_ASAP7_75t_L
export CLOCK_MACRO_MASTERS   = fakeregfile*
export CLOCK_MACRO_BUFFER    = BUFx12f_ASAP7_75t_L
export CLOCK_MACRO_REACH_UM  = 15
export CLOCK_STRAP_LAYER     = M5
export CLOCK_WIRE_LAYER      = M5
export CLOCK_BALANCE_AIM     = mean
export CLOCK_BALANCE_STEP_PS = 25
export CLOCK_BALANCE_ROUNDS  = 2
export CLOCK_BALANCE_LEAD_PS = 0
export CLOCK_BALANCE_BUFFER  = BUFx8_ASAP7_75t_L
export CLOCK_BLOCK_LIBS      =
export TRUNK_CLOCKS          = core_clk ring_clk
export TRUNK_LAYERS          = M5 M6
export TRUNK_SHARE           = 0.95
export CLOCK_TREE_ARGS       = -sink_clustering_enable -repair_clock_nets
# The intake's valid and drop registers take the OR of the 32 mask pins from
# the whole south edge, the slice's longest path from a port (-6.5 ps at SS in
# run route-4), while their outputs keep some 50 ps. A buffer of their own
# moves their clock some 35 ps later, past the mean arrival but within the
# 37 ps that the port registers may lie from it.
export CLOCK_DELAYED_REGISTERS = u_intake.intake_valid* u_intake.intake_dropped*
export CLOCK_DELAY_BUFFER      = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL           = $(LAYOUT_SCRIPTS)/clock_htree.tcl
export POST_CTS_TCL          = $(LAYOUT_SCRIPTS)/clock_repair.tcl
export LAYOUT_SDC_FILE       = $(SDC_FILE)

# ============================================================================
# Repair after the tree
# ============================================================================
export SKIP_CTS_REPAIR_TIMING       = 1
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(LAYOUT_SCRIPTS)/route_repair.tcl
# Hold buffers that leave a path short of setup after routing are taken
# off where the hold slack at both corners allows; what then misses setup or
# a data slew limit at the slow corner is sized, and ends short of hold there
# get a buffer (ROUTE_ECO_HOLD_SETUP_PS of setup slack pays for it).
export POST_DETAIL_ROUTE_TCL        = $(LAYOUT_SCRIPTS)/route_eco.tcl
export ROUTE_ECO_SETUP_PS           = 10
export ROUTE_ECO_HOLD_PS            = 8
export ROUTE_ECO_SIZE_PS            = 5
export ROUTE_ECO_SLEW_MARGIN        = 10
export ROUTE_ECO_HOLD_CELL          = BUFx2_ASAP7_75t_R
export ROUTE_ECO_HOLD_SETUP_PS      = 40
export KEEP_PORT_BUFFERS            = 0
# Setup is repaired to 10 ps, since the sign-off extraction left the ports'
# input paths up to 5 ps worse than the flow's own.
export SETUP_SLACK_MARGIN           = 10
export HOLD_SLACK_MARGIN            = 5
export CLOCK_SETUP_HOLD_MARGIN      = -15
export CLOCK_HOLD_SETUP_MARGIN      = 30
export CLOCK_LATE_HOLD_SETUP_MARGIN = 20

# ============================================================================
# Routing layers
# ============================================================================
# Nets of the clock trunks, which reach no register, keep to M5 and M6.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Placement and scan
# ============================================================================
export SCAN_CHAINS                   = core_clk:0-18 ring_clk:19
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.05
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_RESIZE_TCL                = $(LAYOUT_SCRIPTS)/resize_pre.tcl
export POST_RESIZE_TCL               = $(LAYOUT_SCRIPTS)/scan_enable_report.tcl

# ============================================================================
# Spare cells
# ============================================================================
# Islands of 17 spares on a staggered grid, placed after global placement.
# An AO22 with one of the inverters makes the 2:1 multiplexer, which the
# library lacks.
export SPARE_MIX               = SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                               INVx1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
                               AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 \
                               XNOR2x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2
export SPARE_PITCH_UM          = 42 24
export SPARE_ORIGIN_UM         = 31.5 0
export SPARE_BLOCK_HALO_UM     = 4
export SPARE_REACH_UM          = 30
export SPARE_PLAN_REACH_UM     = 26
export SPARE_TIE_CELL          = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT        = 16
export SPARE_ISLANDS           = 30
export SPARE_AREA_SHARE        = 0.02
