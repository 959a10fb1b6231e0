export DESIGN_NAME     = lsu
export DESIGN_NICKNAME = lsu
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export LAYOUT_SCRIPTS = $(abspath $(FLOW_DIR))

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../build/synth/lsu.v)
export SDC_FILE            ?= $(abspath $(FLOW_DIR)/../constraints/lsu_func.sdc)
# The flow unsets SDC_FILE after synthesis, and the clock tree stage reads the constraints again.
export FLOW_CONSTRAINTS     = $(SDC_FILE)

# LIBRARIES AND CORNERS
# LVT comes first, so taps, ties and fillers are LVT.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

# CELLS BARRED FROM THE LAYOUT
# The platform bars every xp cell, the HB delay cells among them, so hold repair strings two to four
# BUFx2 where one delay cell does. This list bars the same cells less the HB family. The platform
# sets its own list unconditionally, so the flow is given this one on the command line.
export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* N*xp*_ASAP7* \
                               X*xp*_ASAP7* M*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG*

MACRO_NAMES            = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is frozen with the RTL, at 53% of the frozen netlist (cells after scan 7,943 um2,
# macros 20,572 um2). Cleared, CORE_WIDTH and CORE_HEIGHT let it follow the netlist again.
# The margin is a whole number of rows and of sites.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.5
export CORE_WIDTH           ?= 189.432
export CORE_HEIGHT          ?= 284.31
export CORE_MARGIN           = 2.16
export PRE_FLOORPLAN_TCL     = $(abspath $(FLOW_DIR)/floorplan.tcl)

# MACROS AND TAPS
export LOGIC_BAND_WIDTH      = 50
export MACRO_CHANNEL         = 14
export MACRO_STACK_GAP       = 0.48
export MACRO_PLACEMENT_TCL   = $(abspath $(FLOW_DIR)/macros.tcl)
export MACRO_PLACE_HALO      = 2 2
export TAG_FACE_KEEPOUT      = 4
export TAG_FACE_DENSITY      = 25

# POWER GRID
export PDN_TCL               = $(abspath $(FLOW_DIR)/pdn.tcl)

# SCAN
export POST_FLOORPLAN_TCL            = $(abspath $(FLOW_DIR)/scan_swap.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath $(FLOW_DIR)/scan_stitch.tcl)
export SCAN_CHAINS                   = 8
export SCAN_BALANCE_PCT              = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath $(FLOW_DIR)/regions.tcl)
export PRE_IO_PLACEMENT_TCL         = $(abspath $(FLOW_DIR)/pins.tcl)
export IO_PLACER_H                  = M4
export IO_PLACER_V                  = M5
export PLACE_DENSITY                = 0.60
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_DETAIL_PLACE_TCL        = $(abspath $(FLOW_DIR)/post_place.tcl)

# CLOCK TREE
# An LVT tree of BUFx12-class buffers, bounded in skew. The SRAM clock pins are detached before the
# tree is built and get buffers of their own on it after, and setup and hold are repaired once the
# constraints have been read again against the tree.
export CTS_ARGS                = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                 -root_buf BUFx12_ASAP7_75t_L -no_inverters -max_skew 40
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(abspath $(FLOW_DIR)/clock_tree_pre.tcl)
export POST_CTS_TCL            = $(abspath $(FLOW_DIR)/clock_tree_post.tcl)
export SRAM_CLOCK_BUFFER       = BUFx12_ASAP7_75t_L
export GATE_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_SLEW_MARGIN = 20

# TIMING REPAIR
# Sign-off's extraction differs from the flow's, so setup and hold keep a margin at both corners.
# On full-4 sign-off's worst hold was 3.7 ps under the flow's, and most scan hops met hold by 5 to
# 15 ps before repair, so 8 ps keeps hold positive at sign-off without buffering those hops.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 8

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL    = $(abspath $(FLOW_DIR)/global_route_pre.tcl)
export POST_GLOBAL_ROUTE_TCL   = $(abspath $(FLOW_DIR)/global_route_post.tcl)
export UPPER_LAYER_ADJUSTMENT  = 0.15
export ESCAPE_LAYER_ADJUSTMENT = 0.08
export PORT_BUFFER             = BUFx2_ASAP7_75t_L
# full-8: a hold delay cell added at this stage drove tag SRAM address pins at 409 ps in sign-off's
# extraction against the 320 ps limit; slew is repaired again after hold repair, with a 10% margin.
export GRT_SLEW_MARGIN         = 10

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(abspath $(FLOW_DIR)/detail_route_post.tcl)

# FINISH
# The kit ships no layout for the fakeram macros, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY       = fakeram.*
export PRE_FINAL_REPORT_TCL  = $(abspath $(FLOW_DIR)/final_pre.tcl)
export POST_FINAL_REPORT_TCL = $(abspath $(FLOW_DIR)/final_post.tcl)
