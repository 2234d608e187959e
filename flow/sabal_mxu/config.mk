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
export SDC_FILE             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../constraints/sabal_mxu.func.sdc)

# The routed tile's abstract and its slow-corner view
export ADDITIONAL_LEFS      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/mxu_tile/final/mxu_tile.lef)
export ADDITIONAL_LIBS      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/mxu_tile/final/mxu_tile_SS.lib)

# ============================================================================
# Libraries
# ============================================================================

export CORNER                = WC
export ASAP7_USE_VT          = LVT SLVT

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

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_release.tcl
export POST_RESIZE_TCL      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_repair.tcl
export POST_DETAIL_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_report.tcl

# ============================================================================
# Reports
# ============================================================================

export PRE_FINAL_REPORT_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/layer_rc.tcl
