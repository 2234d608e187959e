# ============================================================================
# floorplan.tcl : die and core of the top from the plan
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set ::env(DIE_AREA)  [list 0 0 [plan::microns $plan::die_x1] [plan::microns $plan::die_y1]]
set ::env(CORE_AREA) [list [plan::microns $plan::core_x0] [plan::microns $plan::core_y0] \
  [plan::microns $plan::core_x1] [plan::microns $plan::core_y1]]

utl::info FLW 930 "Die $::env(DIE_AREA), core $::env(CORE_AREA)"

source [file join [file dirname [info script]] revision_keep.tcl]
