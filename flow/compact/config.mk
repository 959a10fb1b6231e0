# COMPACT DERIVATIVE (RELEASE 1.3)
# Release 1.0's settings (flow/config.mk) with the derivative's outline, macro arrangement, pin order,
# grid and L2 band. Every setting that differs from release 1.0 says so.

export DESIGN_NAME     = lsu
export DESIGN_NICKNAME = lsu
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
# The derivative's own scripts stand in flow/compact; the rest are release 1.0's, in flow/.
export LAYOUT_SCRIPTS = $(abspath $(FLOW_DIR)/..)
COMPACT_SCRIPTS = $(abspath $(FLOW_DIR))

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../../build/compact/synth/lsu.v)
export SDC_FILE            ?= $(abspath $(FLOW_DIR)/../../constraints/lsu_func.sdc)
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
# The outline is the derivative's slot, set in whole sites and rows: the largest core of 3,118 sites by
# 943 rows (168.372 x 254.61 um) that keeps the die (2.16 um margin) within 80% of release 1.0's
# 55,922.6 um2 and its height over width within 1.47 to 1.53. It replaces release 1.0's 53% starting
# utilization: the frozen netlist (cells after scan and macros) fills 66.5% of it. The floorplan step
# stops when the die would exceed DIE_AREA_LIMIT or leave DIE_ASPECT.
export FLOORPLAN_UTILIZATION = 66.5
export FLOORPLAN_ASPECT      = 1.512
export CORE_SITES           ?= 3118
export CORE_ROWS            ?= 943
export CORE_MARGIN           = 2.16
export DIE_AREA_LIMIT        = 44738
export DIE_ASPECT            = 1.47 1.53
export PRE_FLOORPLAN_TCL     = $(COMPACT_SCRIPTS)/floorplan.tcl

# MACROS AND TAPS
# MACRO_ARRANGEMENT names one of the arrangements in flow/compact/macros.tcl. LOGIC_BAND_WIDTH is the
# narrowest west band that the floorplan check accepts.
export MACRO_ARRANGEMENT    ?= pipes
export LOGIC_BAND_WIDTH      = 24
export MACRO_CHANNEL         = 14
export MACRO_STACK_GAP       = 0.48
export MACRO_PLACEMENT_TCL   = $(COMPACT_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export TAG_FACE_KEEPOUT      = 4
# The stock trial of "pipes" overflowed in front of the west tag column's face (runs/compact-trial.rst),
# so the faces get release 1.0's partial blockage.
export TAG_FACE_DENSITY     ?= 25
export PIN_ORDER_FILE        = $(COMPACT_SCRIPTS)/pin_order_$(MACRO_ARRANGEMENT).txt

# POWER GRID
export PDN_TCL               = $(COMPACT_SCRIPTS)/pdn.tcl

# SCAN
export POST_FLOORPLAN_TCL            = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
export SCAN_BALANCE_PCT              = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMPACT_SCRIPTS)/regions.tcl
export PRE_IO_PLACEMENT_TCL         = $(LAYOUT_SCRIPTS)/pins.tcl
export IO_PLACER_H                  = M4
export IO_PLACER_V                  = M5
export PLACE_DENSITY                = 0.60
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_DETAIL_PLACE_TCL        = $(LAYOUT_SCRIPTS)/post_place.tcl

# CLOCK TREE
# An LVT tree of BUFx12-class buffers, bounded in skew. The SRAM clock pins are detached before the
# tree is built and get buffers of their own on it after, and setup and hold are repaired once the
# constraints have been read again against the tree.
export CTS_ARGS                = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                 -root_buf BUFx12_ASAP7_75t_L -no_inverters -max_skew 40
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(LAYOUT_SCRIPTS)/clock_tree_pre.tcl
# The derivative's own step first joins the clock buffers of the L2 band to its group, then runs release
# 1.0's (flow/compact/clock_tree_post.tcl).
export POST_CTS_TCL            = $(COMPACT_SCRIPTS)/clock_tree_post.tcl
export SRAM_CLOCK_BUFFER       = BUFx12_ASAP7_75t_L
export GATE_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_SLEW_MARGIN = 20
# The SRAM clock branches hang on nets at least 15 ps ahead of the registers' mean, as the 975 MHz grade
# found necessary for its tag SRAMs (g975-1), from the start.
export SRAM_CLOCK_LEAD         = 15
# In the stock trial the store queue's hit flags and clock gate enables, which capture from the
# completion port, missed by up to 84 ps, and the gates were clocked well ahead of their registers: the
# grade's three bounded rounds of gate delay and its delay of early port registers (g975-2 to g975-4).
export GATE_DELAY_ROUNDS      ?= 3
export GATE_DELAY_LATE        ?= 25
export PORT_REGISTER_EARLY    ?= 20

# TIMING REPAIR
# Sign-off's extraction differs from the flow's, so setup and hold keep a margin at both corners.
# On full-4 sign-off's worst hold was 3.7 ps under the flow's, and most scan hops met hold by 5 to
# 15 ps before repair, so 8 ps keeps hold positive at sign-off without buffering those hops.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 8

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL    = $(LAYOUT_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(LAYOUT_SCRIPTS)/global_route_post.tcl
# The stock trial (a quarter of each layer's tracks kept back) overflowed on M6 in front of the tag
# faces, as release 1.0 did, so the derivative takes release 1.0's reserves.
export UPPER_LAYER_ADJUSTMENT ?= 0.15
export ESCAPE_LAYER_ADJUSTMENT ?= 0.08
export PORT_BUFFER             = BUFx2_ASAP7_75t_L

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/detail_route_post.tcl

# FINISH
# The kit ships no layout for the fakeram macros, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY       = fakeram.*
export PRE_FINAL_REPORT_TCL  = $(LAYOUT_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/final_post.tcl
