.. ============================================================================
.. r24_grade_layout.rst : one layout per level, signed off at both grades
.. ============================================================================

==============================================================
r24 One layout per level at 800 ps, signed off at both grades
==============================================================

1. Run
======

Both levels were built from the RTL of run r23 to GDS with the 800 ps
constraints (``make tile-final``, ``make top-final``) and signed off with
``--record`` in all four configurations, ``mxu_tile_1250`` and ``mxu_tile``
first, then ``sabal_mxu_1250`` and ``sabal_mxu``. The project's own checks
ran on the final layouts: flat timing at SS and FF at 800 and 889 ps, scan
shift of both levels, the four-state reset simulation, the latency count,
the SLVT share of the whole design and the top's floorplan check, then
``make handoff``. The routed top is shown below (``runs/r24_top_routed.png``).

.. image:: r24_top_routed.png
   :width: 320

2. Layouts that failed
======================

Each layout below decided a change to the flow, and the next one was built
with it.

1. The tile sized its outline from the new netlist at 58% and came out with
   182 rows, a 51.30 um die. The top built on it was 284.47 um wide, and
   ``sabal_mxu_1250`` failed its drop check, since the bump positions no
   longer fell on the M9 straps::

      ERROR ir           0 of 2 items passed, 314 s
              error drop/VDD: power.sources: ['M9', 12.4, 23.667] lies on no wire of VDD

   The tile's row count is now held at the released outline's 183 rows.
2. With that tile, the routed top missed hold at FF by 2.7 ps on two scan
   inputs in the register tree (``u_readout.q_negated[43]``, SI), whose
   capture clock the routed ECO's leaf sizing had moved after the last hold
   repair. The ECO now repairs hold again on the extracted layout. Its first
   version took the kit's delay cells, which the flow bars, and resized 358
   hold buffers into them without routing them again. The repair now
   follows the flow's dont-use list, and every new or resized cell is routed
   again; hold at FF became +9.6 ps.
3. Flat timing then failed the 15 ps pair budget on the readout crossing,
   15.4 ps at SS and 16.2 ps at FF, while the broadcast pairs lay within
   -12.6 to 9.6 ps. Every readout pair had R0 capturing later than the
   tile launched. The tile's ``out_data`` registers are clocked 4.2 ps (SS)
   and 2.6 ps (FF) before the insertion delay that its view gives, its S0
   registers 1.9 and 0.3 ps after it, and the crossing registers stood late
   on their tiles by 8.8 ps (SS) and 10.1 ps (FF) on average after the tree,
   which the register side, able only to add delay, could not take back.
   The tile now writes its boundary offsets beside its views, the top's
   crossing targets take them, and the tiles' H-tree centre buffer takes a
   size against the crossing registers' spread. A first version padded on
   the spread's mean: a delay cell on the tiles and another on the register
   tap cancelled at SS and left FF at 16.0 ps. Judged on the middle of the
   spread, the centre buffer went from BUFx16f to BUFx12 and no delay cell
   was added, and every pair came within 12.8 ps.

3. Result
=========

All four configurations gave SIGNOFF PASS. The verdict lines::

   SIGNOFF PASS mxu_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run of ``sabal_mxu_1250`` counted each tile copy at the power of
the tile's 889 ps run, which sign-off takes by default. Each top
configuration now names the tile run of its own grade, and
``sabal_mxu_1250`` was run again: SIGNOFF PASS, with 119.1 mW in place of
108.3 mW and a drop of 1.582% and 1.202%, and every other figure as before.

The main figures of sign-off are listed below.

=============================  ===============  ===============  ===============  ===============
Figure                         Tile, 889 ps     Tile, 800 ps     Top, 889 ps      Top, 800 ps
=============================  ===============  ===============  ===============  ===============
Setup at SS                    +110.7 ps        +21.7 ps         +44.3 ps         +13.3 ps
Hold at FF                     +13.8 ps         +13.8 ps         +8.4 ps          +8.4 ps
Power, workload                6.10 mW          6.77 mW          107.3 mW         119.1 mW
Drop, VDD / VSS                0.129 / 0.136%   0.143 / 0.151%   1.425 / 1.082%   1.582 / 1.202%
Port register skew             8.2 ps           8.2 ps           8.5 ps           8.5 ps
Placed cells                   10,642           10,642           25,732           25,732
Die area                       2,659.5 um²      2,659.5 um²      73,796.7 um²     73,796.7 um²
=============================  ===============  ===============  ===============  ===============

The project's own checks::

   FLAT-TIMING PASS at the slow corner      (800 ps and 889 ps)
   FLAT-TIMING PASS at the fast corner      (800 ps and 889 ps)
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.9% of 196004 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   floorplan-top: 30 passed, 0 failed

Flat timing of both levels, the worst crossing pairs (launch to capture,
midway clock arrivals)::

   SS  broadcast_pairs  2032 pairs, skew from -2.3 to 12.1 ps
   SS  readout_pairs     704 pairs, skew from -7.4 to 6.4 ps
   FF  broadcast_pairs  2032 pairs, skew from -9.3 to 5.6 ps
   FF  readout_pairs     704 pairs, skew from -2.5 to 12.8 ps

The worst paths' own skew is at most 10.0 ps (broadcast hold at SS), and
flat setup at SS is +9.4 ps at 800 ps and +41.9 ps at 889 ps.

The tile scan shift first failed, with every bit of the tile's chain 1
inverted: its 885 flops invert, and the bench held an unknown polarity in a
two-state variable, so it expected no inversion. The bench now decides by
the flop count, and make signoff passes the inversions traced through the
routed tile. With 908 given for chain 1's 909 the check fails.

4. Abstract
===========

``make handoff`` passed: the constraint checks of all three modes at both
levels and the model check, whose models agree with the routed top within
1.2 ps. The hand-off abstracts of both levels were compared with those of
release 1.2 (run r22) byte for byte, and both are identical, so the top's
outline, pin names, layers and positions and the tile's are unchanged.

5. Before and after
===================

The figures of release 1.2 (runs r19 and r22) and of this layout are
compared below. Release 1.2 was signed off at 889 ps only.

================================  ========================  ========================
Figure                            Release 1.2               Release 2.0
================================  ========================  ========================
Setup at SS, 889 ps               +36.7 ps                  +44.3 ps
Setup at SS, 800 ps               not closed (-118.7 ps     +13.3 ps
                                  placed, run r21)
Hold at FF                        +2.6 ps (scan input of a  +8.4 ps (scan input of a
                                  P0 register)              modulus copy, mu_copy)
Placed cells                      199,454                   196,004
Tile synthesized area             1,418.5 um² (889 ps)      1,403.4 um² (800 ps)
SLVT share, whole design          16.3%                     17.9%
Power, 889 ps                     117.4 mW                  107.3 mW
Power, 800 ps                     none                      119.1 mW
Top drop VDD / VSS, 889 ps        1.251 / 0.698%            1.425 / 1.082%
Crossing skew, worst paths        7.0 ps                    10.0 ps
Crossing skew, every pair         12.3 ps                   12.8 ps
Scan chains                       4,142, 4,143 x 7          3,870 x 4, 3,871 x 4
================================  ========================  ========================

CI (``.ci/run`` with an empty ``HOME``) passed 12 of 12 steps on commit
a49c33b in 16 min 47 s on 4 cores, beside a sign-off run.

6. Not run
==========

The release bars were not applied here; run r25 applies them from a clean
checkout. Sign-off's deck checked 151 of the top's 754 windows.
