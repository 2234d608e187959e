# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_NAME           = sabal_mxu
export DESIGN_NICKNAME       = sabal_mxu
export PLATFORM              = asap7

# ============================================================================
# Inputs
# ============================================================================

# Paths are taken from this file's own place, whichever config includes it
export SYNTH_NETLIST_FILES  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/sabal_mxu/synth/sabal_mxu.v)
export SDC_FILE             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../constraints/sabal_mxu_1250.func.sdc)

# The routed tile's abstract, layout and timing views
export TILE_FINAL_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/mxu_tile/final)
export ADDITIONAL_LEFS      := $(TILE_FINAL_DIR)/mxu_tile.lef
export ADDITIONAL_GDS       := $(TILE_FINAL_DIR)/mxu_tile.gds

# ============================================================================
# Libraries and corners
# ============================================================================

export CORNER                = WC
export ASAP7_USE_VT          = LVT SLVT

# Each corner takes the tile's view of that corner
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(TILE_FINAL_DIR)/mxu_tile_SS.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(TILE_FINAL_DIR)/mxu_tile_FF.lib

# Wire estimates, clock nets on M5
export LAYER_PARASITICS_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/layer_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/floorplan.tcl
export POST_FLOORPLAN_TCL   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts/tile_scan.tcl)
export IO_CONSTRAINTS       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pins.tcl
export MACRO_PLACEMENT_TCL  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tiles.tcl
export POST_MACRO_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/regions.tcl
export TAPCELL_TCL          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tapcell.tcl
export PDN_TCL              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pdn.tcl

# The macro placer leaves fixed tiles alone, but takes this halo as theirs
export MACRO_PLACE_HALO      = 1.08 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

# The strips are about a third full. At 0.60 the placer still packed Barrett
# lane 3 into gcells beside P0 that overflowed by a track; at 0.55 the route
# has no overflow (runs r34b and r34c).
export PLACE_DENSITY         = 0.55

# Ports get no buffers in global placement. Outside the strips region, the
# placer had put 170 operand port buffers into the channel mouths, and each
# operand bit then ran into the channel and back to its P0 register, 158 of
# the 410 tracks through the middle mouth (run r31). place_repair.tcl puts a
# buffer at the pin of each port that switches.
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_release.tcl
export POST_RESIZE_TCL      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_repair.tcl
export POST_DETAIL_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_report.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The tile clocks get their own H-tree by hand, and the tree builder works
# on the register tap, the port gates' tap, reg_clk and the nets behind the
# clock gates. clock_tree.tcl finds the gated nets and sets the list.
export PRE_CTS_TCL          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/clock_tree.tcl
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets -clk_nets {clk_registers_net reg_clk}

# The constraints are read again once the tree stands, since the port
# budgets count from its mean arrival, and timing is repaired only then.
# From there on, repair also sees the shift mode.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/post_cts.tcl
export TOP_FUNC_SDC         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../constraints/sabal_mxu_1250.func.sdc)
export TOP_SHIFT_SDC        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../constraints/sabal_mxu.shift.sdc)

# Hold margin of every end in the routed hold repair (clock_eco.tcl), with
# 25 ps kept at the crossings
export HOLD_SLACK_MARGIN     = 10

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/global_route.tcl
