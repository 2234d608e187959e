# ============================================================================
# sabal_mxu_metal.toml : metal-only revision change of the top
# ============================================================================

include = ["signoff/sabal_mxu_1250.limits.toml"]
design  = "$design"

# The design file names the patched sources of the revision change
[vars]
design = "build/sabal_mxu_metal/sabal_mxu_metal.json"
views  = "build/sabal_mxu_metal"

[files]
synth = "$views/sabal_mxu.v"
def   = "$views/sabal_mxu.def"
gds   = "$views/sabal_mxu.gds"

# ----------------------------------------------------------------------------
# Frozen since the release
# ----------------------------------------------------------------------------

# The strap's load stands one row below its tie pair, so the strap moves an
# M2 and M3 jog and its vias, and sign-off counts a V1 via on M1 too. M1 to
# M3 and the cuts between them are left free, every cell stays in place, and
# nothing from V3 up may change.
[frozen]
start  = "build/sabal_mxu/final/sabal_mxu.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision bit 8 (METAL bit 0) is strapped from its TIELO to its TIEHI in V1 to M3 alone"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sabal_mxu_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sabal_mxu.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the tiles' scan inputs, tied low in the RTL, then carry the chains, and inside each tile scan_en = 0 keeps them out of the function"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/final/mxu_tile.lef"
gds  = "build/mxu_tile/final/mxu_tile.gds"
lib  = { slow = "build/mxu_tile/final/mxu_tile_SS.lib", fast = "build/mxu_tile/final/mxu_tile_FF.lib", typical = "build/mxu_tile/final/mxu_tile_TT.lib" }
