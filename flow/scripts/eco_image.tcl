# ============================================================================
# eco_image.tcl : the ECO's new cells in the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# New cells are those with the ECO's prefix and the new registers, named
# after the depth error log's RTL
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] && ![string match eco_fill_* $name]
      || [string match u_ingress.depth_* $name] || [string match u_regs.u_sync_depth.* $name]} {
    lappend added $inst
  }
}
if {![llength $added]} {
  utl::error FLW 1100 "No cell of the ECO found in $::env(DEF_FILE)"
}

set boxes [lmap inst $added { $inst getBBox }]
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
set x0 [expr {max(0, [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin)}]
set y0 [expr {max(0, [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin)}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / $scale} }]
utl::info FLW 1101 "[llength $added] new cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# The new cells are highlighted among the released cells around them, with
# the wires left out so that the cells show
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $added {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -area $area -width 600 $::env(IMAGE_FILE)
} false
