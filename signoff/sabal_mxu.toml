# ============================================================================
# sabal_mxu.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/sabal_mxu.limits.toml"
design  = "designs/sabal_mxu.json"

[files]
synth = "build/sabal_mxu/synth/sabal_mxu.v"
def   = "build/sabal_mxu/final/sabal_mxu.def"
gds   = "build/sabal_mxu/final/sabal_mxu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sabal_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sabal_mxu.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/final/mxu_tile.lef"
gds  = "build/mxu_tile/final/mxu_tile.gds"
lib  = { slow = "build/mxu_tile/final/mxu_tile_SS.lib", fast = "build/mxu_tile/final/mxu_tile_FF.lib", typical = "build/mxu_tile/final/mxu_tile_TT.lib" }

[power]
workload = "test=workload"
