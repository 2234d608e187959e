# ============================================================================
# mxu_tile_1250.toml : sign-off of the tile at 1.25 GHz
# ============================================================================

include = "signoff/mxu_tile_1250.limits.toml"
design  = "designs/mxu_tile_1250.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def   = "build/mxu_tile/final/mxu_tile.def"
gds   = "build/mxu_tile/final/mxu_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_tile_1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Tile port budgets
# ----------------------------------------------------------------------------

# The top keeps about 600 ps of the P1-to-S0 and S11-to-R0 paths for the
# broadcast wire and the readout select.
[[timing.port]]
name      = ["in_*", "rst_n", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Sustained ACC run of the tile bench, one ACC in every cycle
[power]
workload = "test=workload,period_ns=0.8"
