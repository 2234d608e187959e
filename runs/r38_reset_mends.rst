.. ============================================================================
.. r38_reset_mends.rst : two reset faults of the top mended in metal
.. ============================================================================

==================================================
r38 Two reset faults of the top mended in metal
==================================================

1. Faults
=========

Release 2.2 had two faults in the top's resets, both in RTL that was laid
out and signed off.

A core reset that came just after the core had acknowledged an error clear
cleared the core's acknowledge and engaged level while its request
synchronizer, which has no reset, still showed the request. The register
side saw a short acknowledge, dropped the request and then read acknowledge
and engaged low, so it closed the transfer while the core, out of reset,
carried out the same clear again. That clear's acknowledge then closed the
next transfer, an APPLY, and so on: one LOAD for two acknowledged APPLYs, a
CTRL write acknowledged while the APPLY before it was draining, and STATUS
reading BUSY 0 with APPLIED 0 while an APPLY drained.

The core's synchronized reset falls between ``clk`` edges, through the set
pin of its synchronizer's second flop, and it was in the load enable of R4's
data and tag, 134 registers without reset. A reset falling just before the
edge that loads a result could leave part of the word loaded. The
register-port reset reached the write enable of the staging registers Q,
QINV and MU in the same way, and they keep their value through that reset.

2. Mends
========

The RTL changed at commit 8f3e000. The engaged level now follows the
synchronized request in a core reset instead of clearing, so it stays high
from the first copy to the end of an operation that the core repeats after
the reset, and a request that is still high after the reset is still
carried out again. R4's data and tag load on the last lane's valid bit
alone. The staging registers are written at the edge that completes the
write, under the acknowledge register. The crossing waivers of both top
configurations now name each reset's registers, and the interface
(sections 4 and 9) and the specification (section 4.2) state the new
outcomes.

3. Layout
=========

Three new layouts from the mended RTL were judged at global route and on
the routed top. None came near the release's layout, because global
placement, started from a netlist with other instance numbers, found a
different arrangement each time.

=======  =====================================  ============  ================  ===================================
Layout   Change                                 Overflow,     Overflow before   Other findings
                                                first route   detailed route
=======  =====================================  ============  ================  ===================================
a        the release's flow                     4             7 tracks on 5     depth guard and register port
                                                              gcells            40 to 120 um east along the south
                                                                                strip (4,073 cells there, release
                                                                                404), overflow at the strips'
                                                                                corner
b        core logic held to the west strip,     2             7 tracks on 7     wire demand 13% over layout a,
         register port to the south strip                     gcells            overflow at three channel mouths
         under column 0
c        the strips region's south part         0             1 track on 1      port skew 53.1 ps at SS against
         ending under column 0                                gcell             40 ps, a spare group astray, a
                                                                                west spare 7.9 um from the edge,
                                                                                P0 up to 74.9 um from its pins
=======  =====================================  ============  ================  ===================================

Each of these would have needed its own round of closure, with the
full-rate power 0.05 mW under its cap as well. The mends fit three of the
top's spare gates, so they were made in metal on release 2.2's routed
database instead (Sabal-MXU specification, sections 9.2 and 12.2), which
``make`` rebuilds from the release commit's own sources. The ECO script
found its points by query from named registers and ports::

   spare_west3_gate10 (INVx2_ASAP7_75t_L) taken, 16.9 um from its loads
   rebuffer5464/A from net5463 to reset_eco_lane_valid
   _16160_/A from net5463 to reset_eco_lane_valid
   spare_west0_gate3 (NOR2x1_ASAP7_75t_L) taken, 15.7 um from its loads
   _24512_/A from _13778_ to reset_eco_staging_write
   _24441_/B from _13778_ to reset_eco_staging_write
   spare_west0_gate9 (AO22x1_ASAP7_75t_L) taken, 1.3 um from its loads
   u_handshake.engaged$_DFFE_PP_/D from _15581_ to reset_eco_engaged_next
   Reset mends: 3 spare gates wired, 13 nets routed again, 0 other nets
     changed, 0 cells changed, 0 routing violations, 0 wiring faults

The inverter puts R4's enable tree on ``lane_valid[3]`` while ``res_valid``
keeps the released enable with its reset. The NOR2 makes the staging write
from the acknowledge register and ``reg_we``, and it takes over only those
loads of the write strobe that reach the 80 staging registers alone. The
AO22 gives the engaged level the synchronized request while the core is in
reset. The rerouted nets use M1 to M7. The equivalence checker proved the
routed netlist equal to the mended RTL and not equal to the release's::

   Verdict: EQUIVALENT (exit 0)          (against the RTL of 8f3e000)
   Verdict: NOT-EQUIVALENT (exit 1)      (against the release's RTL)

Sign-off's frozen check, with the release's routed DEF as its start, keeps
the ports, the clock tree, every cell and its place, the pins and the
outline. A first run of the timing, clock, crossing, equivalence and frozen
checks on the edited top gave::

   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.889 setup_slack_ns=0.054471 hold_slack_ns=0.007361

The floorplan check now allows a spare gate that a change has taken with
every pin wired, fails one wired in part (seen on a DEF with one input of a
taken gate put back on its tie net), and counts only free gates against the
reserve of 200: 220 of 223 remain.

4. Tests
========

The top bench's ``reset_core`` run ends with the case of the first fault:
after ERR_OP is set, ERRCLR = 0x1c is followed by CTRL, CTRL or by ERRCLR,
CTRL, each write presented as soon as the one before is acknowledged, with
``rst_n`` low for four ``clk`` cycles from a fall swept in quarter-cycle
steps over the 10 ns after the ERRCLR's sampling edge, with ``reg_clk``
running and stopped through the reset (180 points at 889 ps, 200 at
800 ps). Each APPLY must drop and raise ``cmd_ready`` and clear a tile's
entries, each held write must come no earlier than the handshake allows
after the transfer before it, and every STATUS read is judged by the
bench's scoreboard. On the RTL of release 2.2 the run fails at 889 and
800 ps, in 12 to 25 of each variant's points, first with "write to register
3 acknowledged while the apply transfer is open" or "CTRL write performed 2
reg_clk edges after the second ERRCLR, expected 6 or more"; with those
checks turned off in a test copy, the count of ``cmd_ready`` rises and
falls and the STATUS check fail in turn. All twelve runs pass on the mended
RTL at both periods, in about 20 s together.

The bench's rule for ``res_data`` in a core reset follows the interface:
the whole result of a cut-off READ with its tag, at one of the first two
``clk`` edges at which ``rst_n`` is low, and no other change. A copy of the
RTL that loads another word in reset still fails three runs.

``make reset-edge-sim`` runs the routed top with its extracted delays (SDF
from the timer, late values, at the slow and the fast corner) and the tile's
routed netlist behind its timing view. One simulation a point, it steps the
fall of ``rst_n`` 2 ps at a time across the edge that loads a READ's result
into R4, and the fall of ``reg_rst_n`` across the two ``reg_clk`` edges of a
write to Q, and fails on any word that is not wholly the old or the new
value, or whose register reports a timing violation. The windows cover
every register whose D input the reset reaches, with 50 ps each side. The
old and new results differ in 130 of their 134 bits. On release 2.2's
layout the reset reaches R4's D inputs over 175 ps at SS, and the check
failed::

   core, slow       95 of the points from -324 to -136 ps failed, 88 with a mixed word
   reg edge 1, slow 97 of the points from -310 to -118 ps failed, 89 with a mixed word
   core, fast       53 failed (-148 to -44 ps), reg edge 1, fast 55 failed (-160 to -52 ps)
   slow core -250 ps: 99 bits old, 31 new; slow reg edge 1 -250 ps: Q = 04030000

In every mixed point ``res_valid`` stayed low while ``res_data`` changed.
On the layout with the mends none of the 1,214 points failed, every core
point loaded the new result, and Q changed cleanly from the old to the new
word. Each run takes about 14 minutes on 4 threads. Every cell instance was
matched in the SDF, all 118,353 timing checks and 332,802 of 333,538 cell
delays applied (the rest are duplicate conditional arcs of the tiles'
clock-to-output delays), and 60,713 of 60,714 wire delays (one 0.2 ps wire
into ``u_tile_3_0`` was not applied).

5. Not checked
==============

The bench sees no internal signal, so a held write behind the clear that
meets the reset is held only to the handshake's bound of four ``reg_clk``
edges, and an early close would show only through the write after it. The
ERRCLR's sampling edge sits at one of four fixed ``clk`` phases, one per
variant, and the entries are checked in one tile per point.

The reset edge simulation uses the late SDF values only, one phase of each
clock, one data pattern and one row of one tile, and Q alone among the
staging registers. It does not step the reset's release, and the tiles run
without internal delays. A timing violation elsewhere than in the checked
word keeps the value that the register sampled.
