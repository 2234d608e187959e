# ============================================================================
# pdn.tcl : power grid of the top, M1 rails to the M9 bumps
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. scripts top_bumps.tcl]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails along the rows in the strips and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 runs over the whole die, across the tiles' M6 straps. It is also the
# top's only signal layer over the tiles, so the straps take a tenth of it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Three M9 straps of a rail lie under each bump column, so a 16 um pad feeds
# the grid across its width.
set core_x0 [plan::microns $plan::core_x0]
foreach net {VDD VSS} {
  set columns {}
  foreach bump $top_bumps {
    lassign $bump bump_net x
    if {$bump_net eq $net} {
      lappend columns $x
    }
  }
  set first [tcl::mathfunc::min {*}$columns]
  foreach shift {-5.6 0.0 5.6} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width 1.6 -pitch $bump_pitch \
      -offset [expr {$first + $shift - $core_x0}]
  }
}

# Vias from M6 up keep their cuts apart, or V6 and V8 spacing fails
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# Each tile brings its grid up to M6 straps, which the M7 straps above join
define_pdn_grid -name tiles -macro -cells [$plan::tile_master getName] -voltage_domains CORE \
  -halo [list [plan::microns $plan::halo_x] [plan::microns $plan::halo_y]]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
