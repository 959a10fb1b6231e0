export DESIGN_NAME     = lsu
export DESIGN_NICKNAME = lsu
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../build/synth/lsu.v)
export SDC_FILE            ?= $(abspath $(FLOW_DIR)/../constraints/lsu_func.sdc)

# LIBRARIES AND CORNERS
# LVT comes first, so taps, ties and fillers are LVT.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

MACRO_NAMES            = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline follows the netlist until it is frozen: set CORE_WIDTH and CORE_HEIGHT (um) to freeze it.
# The margin is a whole number of rows and of sites.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.5
export CORE_WIDTH           ?=
export CORE_HEIGHT          ?=
export CORE_MARGIN           = 2.16
export PRE_FLOORPLAN_TCL     = $(abspath $(FLOW_DIR)/floorplan.tcl)

# MACROS AND TAPS
export LOGIC_BAND_WIDTH      = 50
export MACRO_CHANNEL         = 14
export MACRO_PLACEMENT_TCL   = $(abspath $(FLOW_DIR)/macros.tcl)
export MACRO_PLACE_HALO      = 2 2

# POWER GRID
export PDN_TCL               = $(abspath $(FLOW_DIR)/pdn.tcl)

# SCAN
export POST_FLOORPLAN_TCL            = $(abspath $(FLOW_DIR)/scan_swap.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath $(FLOW_DIR)/scan_stitch.tcl)
export SCAN_CHAINS                   = 8
export SCAN_BALANCE_PCT              = 10

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath $(FLOW_DIR)/regions.tcl)
export PRE_IO_PLACEMENT_TCL         = $(abspath $(FLOW_DIR)/pins.tcl)
export IO_PLACER_H                  = M4
export IO_PLACER_V                  = M5
export PLACE_DENSITY                = 0.60
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_DETAIL_PLACE_TCL        = $(abspath $(FLOW_DIR)/post_place.tcl)

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
