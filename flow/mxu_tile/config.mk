# ============================================================================
# config.mk : flow settings of the hardened tile
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

# The netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mxu_tile/synth/mxu_tile.v
export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/rtl/, \
                               mxu_pkg.sv mxu_clock_gate.sv mxu_compressor_tree.sv mxu_booth_tree.sv \
                               mxu_montmul.sv mxu_accum.sv mxu_tile.sv)
# The layout is built to the 1.25 GHz grade's constraints, which also
# serve the 1.125 GHz grade
export SDC_FILE            = $(PROJECT_DIR)/constraints/mxu_tile_1250.func.sdc

# LVT first: it gives the taps, ties, fill and hold buffers
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# ============================================================================
# Corners and wire estimates
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock nets are estimated with M5's resistance, because the platform's clock
# estimate is close to three times that and overstates the tree's slew
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/tile_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Square core at this starting utilization. The row count is held at that
# of the first synthesis (1,418.5 um2 at 58%, 183 rows, a 51.57 um die), on
# which the top's tile grid and pins are built, and the netlist is held to
# that area instead.
export TILE_UTILIZATION = 58
export TILE_CORE_ROWS   = 183
export TILE_CORE_MARGIN = 1.08

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/tile_outline.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/tile_scan.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# Density a little above the floor that the scan flops and taps set
export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains and the scan enable tree are laid out once the cells have
# places, before the first repair
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/tile_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree stands, and timing is repaired after that
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/tile_post_cts.tcl
export TILE_FLOW_SDC          = $(PROJECT_DIR)/build/mxu_tile/sdc/mxu_tile.flow.sdc

# Hold is repaired at the fast corner, with 15 ps kept behind the input
# ports for flat timing at the top (tile_post_cts.tcl)
export HOLD_SLACK_MARGIN = 10
