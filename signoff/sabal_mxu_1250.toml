# ============================================================================
# sabal_mxu_1250.toml : sign-off of the top at 1.25 GHz
# ============================================================================

include = ["signoff/sabal_mxu_1250.limits.toml", "signoff/sabal_mxu.bumps.toml"]
design  = "designs/sabal_mxu_1250.json"

[files]
synth = "build/sabal_mxu/synth/sabal_mxu.v"
def   = "build/sabal_mxu/final/sabal_mxu.def"
gds   = "build/sabal_mxu/final/sabal_mxu.gds"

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
# The tile's own run at the same core clock, whose power each copy counts
report = "build/signoff/mxu_tile_1250/report.json"

[power]
workload = "test=workload,period_ns=0.8"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes  = ["func"]
reason = "core reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_regs_reset_sync.u_first", "u_regs_reset_sync.u_second"]
modes  = ["func"]
reason = "register-port reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = """each reset asserts at once through its synchronizer's clear and reaches the synchronous resets and \
enables of its own domain; those registers stay in reset for at least four cycles of their clock, so a value \
taken at the asserting edge is overwritten at the next edge, and release is synchronized"""

[[crossing]]
scheme   = "synchroniser"
from     = ["u_handshake.request", "u_handshake.acknowledge", "u_handshake.engaged", "u_ingress.applied", "u_ingress.errors", "u_ingress.depth_error_out"]
gated_by = ["u_regs_reset_sync.u_second"]
reason   = "four-phase request and acknowledge, the core's engaged level and the status levels, each a single bit into a two-flop synchronizer; the request is gated by the register port's synchronized reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.depth_tile_out", "u_ingress.depth_multi_out"]
reason = "depth error log, each bit into its own two-flop synchronizer of ERR_DEPTH's depth; the core keeps the published tile still for two cycles before the published ERR_DEPTH rises and after it falls, more than the 800 ps set_max_delay bound apart, and STATUS returns the log only while the synchronized ERR_DEPTH is 1, so no read mixes two tiles"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.staged_q", "u_regs.staged_qinv", "u_regs.staged_mu", "u_regs.staged_clear", "u_regs.staged_apply"]
reason = "staging registers held stable while the request is high, copied by the core in the first cycle that the synchronized request is seen"

[[crossing]]
scheme = "reset"
from   = ["u_regs_reset_sync.u_second"]
to     = ["u_handshake.u_sync_request.first_stage"]
modes  = ["func"]
reason = "the register port's synchronized reset holds the request low at once, into the request's own two-flop synchronizer"
