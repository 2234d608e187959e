.. ============================================================================
.. r19_full_layout.rst : release 1.1 folded into the sources and laid out
.. ============================================================================

===============================================================
r19 Release 1.1 folded into the sources, both levels laid out
===============================================================

1. Run
======

The four patches of release 1.1 (RTL, model, vector generator and top bench)
were applied to the sources, ``tests/cases`` was written again, and the
late-change copy, its configuration and its make and CI steps left the
repository. The top's configuration now declares the depth error log's
crossing. ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` then laid out
both levels from the merged sources at 1.125 GHz, signed both off and wrote
their figures into ``runs/signoff.csv``, and ran the project's own checks.
``make handoff`` wrote the views.

The tile's sources and constraints did not change, so its stages were taken
from the build folder as they stood, with the same content. Whether a clean
build repeats the tile's layout is answered by run r22.

The top's new flops changed its scan chains: the 14 core flops of the log
bring the top's own scan flops to 2,167, and the chains are now one of
4,142 flops and seven of 4,143.

2. Failures and fixes
=====================

Four layouts of the top were made. The first signed off at both levels, and
every own check passed but the top's floorplan check::

   FAIL P0 and R4 registers centred in the west strip (1 of 406 outside, up to 0.702 um beyond it at u_ingress.opb_p0[108]$_DFFE_PP_)

The strips region ends at the tile array, but the top's rows run on east
through the row channels. Detailed placement put ``opb_p0[108]`` at x =
30.456 um in the mouth of the channel between tile rows 1 and 2, its centre
0.027 um east of the strip's edge (31.104 um). The second layout legalized
such a register again right after detailed placement, alone, with every other
cell held and the rows east of the edge blocked for the moment. The register
moved 1.2 um, but every later stage then differed, and flat timing failed the
crossing skew budget by 0.2 ps::

   broadcast_pairs                  2032 pairs, skew from -15.2 to 13.6 ps   FAIL

The four worst pairs were ``u_ingress.tile_b[98]`` with the column-3 tiles'
``s0_b[2]``, on a register-tree leaf that the post-route clock stage could
not bring closer at both corners (its eleven registers spread from −12.7 to
−4.0 ps against their tiles at SS). The third layout made the move in the
post-route clock stage instead, on the routed database of the first layout,
and passed every check of ``make signoff``. CI on the release commit of that
layout (d52f860) then failed the floorplan check of the placed and stitched
top, which still had the register across the edge, and the release run on
it was stopped.

The fourth layout makes the move at the end of the scan stage, after its
last legalization and before the tree, and again in the post-route clock
stage, which legalizes once more (``flow/sabal_mxu/strip_registers.tcl``).
It passes the placed and the final floorplan checks and every other check::

   [INFO FLW-0947] 1 port registers legalized again inside the west strip      (scan stage)
   floorplan-top: 30 passed, 0 failed      (placed and stitched top, and final top)
   broadcast_pairs                  2032 pairs, skew from -12.3 to 1.4 ps      (FF; -8.6 to 8.9 at SS)

3. Result
=========

The verdicts and the own checks of the fourth layout. The tile's sign-off
ran once, on the first layout, with the same tile::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 16.3% of 199454 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1936 flops
   SCAN-SHIFT PASS: 8 chains, 33143 flops
   FLAT-TIMING PASS at the slow corner      (and the fast corner)
   floorplan-top: 30 passed, 0 failed
   MODEL-CHECK PASS      (make handoff, models within 1.4 ps of the routed top)

The figures of the top against release 1.1's (the ECO's top, runs r17 and
r18) are listed below. Slack is sign-off's.

==============================  ========================  ========================
Figure                          Release 1.1               Release 1.2
==============================  ========================  ========================
Setup at SS                     +36.8 ps                  +36.7 ps
Hold at FF                      +4.0 ps                   +2.6 ps
Placed cells, top               26,452                    26,718
Placed cells with the tiles     199,188                   199,454
SLVT share of all cells         15.9%                     16.3%
Power                           117.2 mW                  117.4 mW
Drop, VDD and VSS (top)         1.860%, 0.910%            1.251%, 0.698%
Crossing skew, worst paths      5.1 ps (SS), 1.0 ps (FF)  3.8 ps (SS), 7.0 ps (FF)
Crossing skew, every pair       10.4 ps                   11.9 ps (SS), 12.3 ps (FF)
Scan chain lengths              4,141 (six), 4,142,       4,142, 4,143 (seven)
                                4,155 (chain 6)
Port register skew at SS        7.9 ps                    10.3 ps
==============================  ========================  ========================

The tile is unchanged: +22.6 ps setup at SS, +12.8 ps hold at FF, 10,796
placed cells, 6.725 mW and a drop of 0.121% (VDD) and 0.123% (VSS). With
the top the drops add to 1.37% (VDD) and 0.82% (VSS), against 3%.

Setup at SS is set by the modulus copy into R1 of Barrett lane 1
(``u_readout.mu_held[3]`` to ``u_barrett_1.qhat[12]``, +36.7 ps), where
release 1.1's worst path was ``cmd_valid`` to the P0 operand enables
(+36.8 ps, now +44.2 ps with the flow's extraction). Hold at FF is set by a
scan input, ``u_ingress.tile_a[13]`` to ``opa_p0[13]/SI``, at +2.6 ps in both
modes. The top was placed afresh with the log's cells, where release 1.1
kept the placement of release 1.0.1, and the worst VDD point moved from
``max_length14717`` to ``rebuffer3559``; the grid is the same. The top's
abstract is byte-identical to release 1.1's, so every pin keeps its name,
layer and place. No cell of the final top drives nothing, by a query of the
final database (release 1.1 had one, ``rebuffer1621``).

4. Power by kind and group
==========================

Sign-off's power of each level at 889 ps, on its workload run (the tile's
own bench for the tile, the top's bench for the top, each at TT), is given
below by kind and by group. The top's figures are of its own cells; the 16
tiles are counted as macros at the tile's power.

========================  ==========  ==========
Figure                    Tile        Top
========================  ==========  ==========
Internal                  4.027 mW    6.018 mW
Switching                 2.668 mW    3.626 mW
Leakage                   0.030 mW    0.106 mW
Clock                     0.744 mW    2.085 mW
Sequential                2.805 mW    3.385 mW
Combinational             3.176 mW    4.279 mW
Tiles (16 copies)                     107.601 mW
Total                     6.725 mW    117.351 mW
========================  ==========  ==========

The kinds and the groups each add to the level's own power (6.725 mW and
9.750 mW). The tile spends 42% of its power in its flops and 11% in its
clock tree; the top's own cells spend 35% in flops and 21% in the clock tree.

5. Not run
==========

Nothing of ``make signoff`` was left out for the fourth layout; run r22
repeats it from a clean checkout. The second layout was not signed off, and
its floorplan check was not run, since its flat timing had already failed.
