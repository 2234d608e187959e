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

The first layout signed off at both levels, and every own check passed but
the top's floorplan check::

   FAIL P0 and R4 registers centred in the west strip (1 of 406 outside, up to 0.702 um beyond it at u_ingress.opb_p0[108]$_DFFE_PP_)

The strips region ends at the tile array, but the top's rows run on east
through the row channels. Detailed placement put ``opb_p0[108]`` at x =
30.456 um in the mouth of the channel between tile rows 1 and 2, its centre
0.027 um east of the strip's edge (31.104 um). The first fix legalized such a
register again at placement, alone, with every other cell held and the rows
east of the edge blocked for the moment. The register moved 1.2 um, but every
later stage then differed, and the second layout's flat timing failed the
crossing skew budget by 0.2 ps::

   broadcast_pairs                  2032 pairs, skew from -15.2 to 13.6 ps   FAIL

The four worst pairs were ``u_ingress.tile_b[98]`` with the column-3 tiles'
``s0_b[2]``, on a register-tree leaf that the post-route clock stage could
not bring closer at both corners (its eleven registers spread from −12.7 to
−4.0 ps against their tiles at SS). The move was therefore taken out of
placement and put into the post-route clock stage, on the routed database of
the first layout, where the register is legalized alone in the same way and
its nets are routed again with the stage's other changes
(``flow/sabal_mxu/strip_registers.tcl``). The third layout is the first up
to routing, and passes every check::

   [INFO FLW-0947] 1 port registers legalized again inside the west strip
   [INFO FLW-0961] 84 cells placed again, 157 nets routed again
   broadcast_pairs                  2032 pairs, skew from -11.1 to 11.2 ps
   floorplan-top: 30 passed, 0 failed

3. Result
=========

The verdicts and the own checks of the third layout::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 16.0% of 199336 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1936 flops
   SCAN-SHIFT PASS: 8 chains, 33143 flops
   FLAT-TIMING PASS at the slow corner      (and the fast corner)
   floorplan-top: 30 passed, 0 failed

The figures of the top against release 1.1's (the ECO's top, runs r17 and
r18) are listed below. Slack is sign-off's.

==============================  ========================  ========================
Figure                          Release 1.1               Release 1.2
==============================  ========================  ========================
Setup at SS                     +36.8 ps                  +12.7 ps
Hold at FF                      +4.0 ps                   +1.0 ps
Placed cells, top               26,452                    26,600
Placed cells with the tiles     199,188                   199,336
SLVT share of all cells         15.9%                     16.0%
Power                           117.2 mW                  117.2 mW
Drop, VDD and VSS (top)         1.860%, 0.910%            1.278%, 0.745%
Crossing skew, worst paths      5.1 ps (SS), 1.0 ps (FF)  3.7 ps (SS), 10.1 ps (FF)
Crossing skew, every pair       10.4 ps                   11.2 ps (SS), 10.3 ps (FF)
Scan chain lengths              4,141 (six), 4,142,       4,142, 4,143 (seven)
                                4,155 (chain 6)
Port register skew at SS        7.9 ps                    15.4 ps
==============================  ========================  ========================

The tile is unchanged: +22.6 ps setup at SS, +12.8 ps hold at FF, 10,796
placed cells, 6.725 mW and a drop of 0.121% (VDD) and 0.123% (VSS). With
the top the drops add to 1.40% (VDD) and 0.87% (VSS), against 3%.

Setup at SS is now set by the modulus copy into R1 of Barrett lane 0
(``u_readout.mu_held[3]`` to ``u_barrett_0.qhat[14]``, +12.7 ps), where
release 1.1's worst path was ``cmd_valid`` to the P0 operand enables
(+36.8 ps, now +37.5 ps with the flow's extraction). The strip was placed
afresh with the log's cells, where release 1.1 kept the placement of release
1.0.1, and Barrett lane 0 came out slower. Hold at FF is set by a scan input,
``u_ingress.tile_b[95]`` to ``tile_b[93]/SI``, at +1.0 ps in both modes; the
margin is small, but it is met. The worst VDD point moved from
``max_length14717`` to ``_16283_`` with the placement; the grid is the same.

4. Power by kind and group
==========================

Sign-off's power of each level at 889 ps, on its workload run (the tile's
own bench for the tile, the top's bench for the top, each at TT), is given
below by kind and by group. The top's figures are of its own cells; the 16
tiles are counted as macros at the tile's power.

========================  ==========  ==========
Figure                    Tile        Top
========================  ==========  ==========
Internal                  4.027 mW    5.871 mW
Switching                 2.668 mW    3.599 mW
Leakage                   0.030 mW    0.096 mW
Clock                     0.744 mW    2.001 mW
Sequential                2.805 mW    3.391 mW
Combinational             3.176 mW    4.175 mW
Tiles (16 copies)                     107.601 mW
Total                     6.725 mW    117.168 mW
========================  ==========  ==========

The kinds and the groups each add to the level's own power (6.725 mW and
9.567 mW). The tile spends 42% of its power in its flops and 11% in its
clock tree.

5. Not run
==========

Nothing of ``make signoff`` was left out. The own checks ran on the third
layout; the floorplan check of the second layout was not run, since its flat
timing had already failed. The second layout was not signed off.
