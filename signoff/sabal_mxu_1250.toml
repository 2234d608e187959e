# ============================================================================
# sabal_mxu_1250.toml : sign-off of the top at 1.25 GHz
# ============================================================================

include = ["signoff/sabal_mxu_1250.limits.toml", "signoff/sabal_mxu.bumps.toml"]
design  = "designs/sabal_mxu_1250.json"

[files]
synth = "build/sabal_mxu/synth/sabal_mxu.v"
def   = "build/sabal_mxu/final/sabal_mxu.def"
gds   = "build/sabal_mxu/final/sabal_mxu.gds"

# Release 2.2's routed top with the reset mends and METAL bit 0 in metal
[frozen]
start  = "build/sabal_mxu/release/src/build/sabal_mxu/final/sabal_mxu.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the reset mends use three spare gates of release 2.2's top, and METAL bit 0 moves from its tie-low to its tie-high; both change wires alone"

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
from   = ["rst_n"]
to     = ["u_ingress.u_depth_guard.*", "u_ingress.valid_p0", "u_ingress.tile_acc", "u_ingress.tile_read",
          "u_ingress.tile_zero", "u_ingress.tile_load", "u_ingress.read_valid", "u_ingress.cmd_err",
          "u_ingress.errors", "u_ingress.depth_tile_log", "u_ingress.depth_multi", "u_ingress.depth_error_d1",
          "u_ingress.depth_error_d2", "u_ingress.depth_error_out", "u_ingress.state", "u_ingress.ready_q",
          "u_ingress.applied", "u_readout.valid_line", "u_readout.lane_valid", "u_readout.res_valid",
          "u_handshake.acknowledge", "u_handshake.engaged", "u_ingress.tile_rst_n", "u_ingress.q_copy",
          "u_ingress.qinv_copy", "u_ingress.mu_copy", "u_ingress.apply_copy", "u_ingress.clear_copy"]
modes  = ["func"]
reason = """the core reset asserts at once through its synchronizer's set pin; it reaches the synchronous resets \
of these registers, which hold them in reset for at least four clk cycles, the tile reset registers, which copy \
it, and the enable of the core's copy of the constants and transfer type, which the core takes again at its next \
copy before any use; release is synchronized"""

[[crossing]]
scheme = "other"
from   = ["reg_rst_n"]
to     = ["u_regs.ack_q", "u_regs.busy", "u_handshake.request", "u_regs.read_q", "u_regs.staged_apply",
          "u_regs.staged_clear", "u_handshake.u_sync_request.first_stage"]
modes  = ["func"]
reason = """the register-port reset asserts at once through its synchronizer's set pin; it reaches the \
synchronous resets of the acknowledge, BUSY and request registers, which hold them in reset for at least four \
reg_clk cycles, the read data register, which loads in every cycle and is zero on the bus while reg_ack is low, \
the transfer type, which is written again before a request carries it, and the request into the core's \
synchronizer, which it holds low; release is synchronized"""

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
