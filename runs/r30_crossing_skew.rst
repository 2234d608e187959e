.. ============================================================================
.. r30_crossing_skew.rst : flat crossing skew and operand setup closed
.. ============================================================================

=================================================
r30 Flat crossing skew and operand setup closed
=================================================

1. Run
======

Release 2.1 (run r29) missed two of the project's own flat timing checks:
the crossing skew, -29.9 to +15.2 ps on the broadcast and -20.1 to +20.6
ps on the readout against 15 ps, and setup at SS at 800 ps on the operand
inputs, -4.0 ps. This run found the cause in the clock paths' make-up and
closed both on the top alone. The tile, its views and the top's placement
are those of run r29. Each attempt rebuilt the top from the clock tree to
its final database in a working build folder that started as a copy of
run r29's clean build, with eight threads as every build of the flow. Each
was judged by flat timing at SS and FF at both periods, by the top's own
routed timing and by a dump of every crossing pair, with each register's
clock arrival. Two layouts also had sign-off's power check run on them,
and one (a9) both whole top sign-off runs. The layout kept, b5, is the one
that the release run r31 rebuilt from a clean checkout, shown below
(``runs/r31_top_routed.png``).

.. image:: r31_top_routed.png
   :width: 320

2. Cause
========

The flat dump of run r29 grouped by launching register showed each group
of crossing registers standing apart from the tiles by a different amount
at SS than at FF:

=============================  ====================  ====================  ===========
Registers                      Skew at SS (ps)       Skew at FF (ps)       SS/FF delay
=============================  ====================  ====================  ===========
P1 behind the broadcast gates  -17.4 to +4.4         -2.0 to +15.2         1.73
P1 on the register tree        -6.7 to +5.4          -23.0 to -11.0        1.53
Tile reset registers           -25.7 to +8.0         -29.9 to -5.9         1.56
R0 (readout)                   -20.1 to +5.9         +3.4 to +20.6         1.54
Tile registers                                                             1.65
=============================  ====================  ====================  ===========

A cell's delay grows about 1.8 times from FF to SS and a wire's hardly at
all, so a clock path keeps its place against the tiles at both corners only
with the tiles' share of wire, about 40 ps of a 332 ps path at SS. The
register tree left the H-tree beside its centre buffer and ran 140 um back
to the west strip, 70 ps of wire in all, and so stood 16 ps later against
the tiles at FF than at SS. The broadcast gates' tap left the root beside
the strip, and the gates and their delay cells are cells alone: 36 ps of
wire. Column 0 of the tiles, whose H-tree branch runs beside the crowded
west strip, came 7 ps after the other columns at SS once routed, which no
leaf size of the routed balance could take back. Each crossing register
was aimed at the mean of its tiles' boundary registers, while the check
holds every pair, and a tile's reset port reaches registers 14 ps apart at
SS. A leaf of the register tree clocked registers of different targets
together, a tile reset register among R0 registers and one entry bit
among the other three, whose tile registers stand 9 ps earlier.

3. Fixes
========

Commits 67d0636 and 580e3b0 hold the fixes:

* The register tap leaves the root, and the broadcast gates' tap leaves
  the feed beside it and runs back to the strip, so that both carry about
  the tiles' share of wire.
* The tile writes beside its views the earliest and latest register behind
  each boundary port, and each crossing register is aimed midway between
  the earliest and latest tile register on its ports.
* The H-tree's leaves are sized against the latest pair of tiles as well as
  the mean, which took the routed spread of the tiles from 9.7 to 2.7 ps at
  SS (b5).
* A leaf's crossing registers take one buffer for each group of targets
  within 2.5 ps, driven from the leaf's input; a register whose tile
  registers span more than 12 ps stands alone.
* The leaves are aimed 20 ps ahead of their tiles on placement, and the
  routed stage pads each one up on its extracted wires, finishing with a
  larger cell where a delay cell would overshoot.
* The routed clock sizes became a step of their own, routed before hold
  repair, which reads the constraints again on freshly extracted wires.
  The constraints pick the register from which the port budgets count when
  they are read, and a resized leaf had moved it: the operand inputs then
  came out 5.3 ps short of hold at FF in the top's own timing (a6).

4. Attempts
===========

The layouts in order, with flat timing's crossing skew at SS (the worst
corner throughout) and its worst setup at SS at 800 ps:

=====  ===========================================  ================  ===============  ===========
Build  Change                                       Broadcast at SS   Readout at SS    Setup, SS
                                                    (ps)              (ps)             800 ps
=====  ===========================================  ================  ===============  ===========
r29    release 2.1                                  -25.7 to +8.0     -20.1 to +5.9    -4.0 ps
a1     register tap off the root, broadcast tap     -18.3 to +9.8     -8.5 to +11.9    +7.8 ps
       off the feed
a3     targets per port, leaves split by side       -16.6 to +8.8     -9.8 to +13.1    -1.9 ps
a4     broadcast tap beside the centre buffer       -21.7 to +10.9    -9.4 to +14.8    +3.1 ps
a9     separate routed sizes step, routed before    -19.1 to +10.2    -6.4 to +11.9    -6.0 ps
       hold repair
b1     crossing buffers a level up, split before    -18.1 to +4.8     -10.9 to +13.3   -17.8 ps
       the taps
b2     leaves split by targets within 4 ps          -15.1 to +12.1    -6.0 to +12.3    +5.3 ps
b3     leaves aimed 20 ps early                     -17.8 to +13.8    -5.4 to +13.8    +9.1 ps
b4     wide-span registers alone                    -15.7 to +13.9    -5.0 to +12.9    +8.1 ps
b5     groups within 2.5 ps                         -14.0 to +12.2    -6.3 to +10.9    +10.6 ps
b6     b5 with the buffers below the leaf           -16.8 to +9.9     -3.0 to +7.9     +8.7 ps
b7     below or beside the leaf by the delay        -15.5 to +12.1    -4.9 to +11.3    +10.0 ps
       needed
=====  ===========================================  ================  ===============  ===========

At FF every layout kept both crossings within 12.8 ps, except a4 and a5
(-16.4 and -18.1 ps); a5 and a6 (not in the table) put a tile reset
register and an entry bit on leaves shared with other targets. Some
layouts missed elsewhere: a1, a4, b1, b6 and b7 had flat hold at FF 1.1 to
4.4 ps short on the result outputs, and a6 and a8 had the top's own hold at
FF short on the operand inputs (-5.3 and -0.9 ps), which led to the
separate sizes step of a9. In b1 the taps could not be padded
for the rest of the register tree, since the placement estimate put the
tree 14 ps later at FF than it routed, and the tiles took 20 ps of delay
instead. b6 and b7 saved 76 and 2 delay cells against b5 but left a tile
reset register 9 ps late, or the result outputs short of hold in flat
timing. a4 was dropped at once: its tap was too slow to pad, and the tiles
waited 18 ps for it.

Layout b5 is the one kept. Its figures, from the working build:

==============================  =================  =================
Figure                          Release 2.1 (r29)  b5 (r30)
==============================  =================  =================
Broadcast skew, SS              -25.7 to +8.0 ps   -14.0 to +12.2 ps
Broadcast skew, FF              -29.9 to +15.2 ps  -8.6 to +7.0 ps
Readout skew, SS                -20.1 to +5.9 ps   -6.3 to +10.9 ps
Readout skew, FF                +3.4 to +20.6 ps   -7.1 to +8.9 ps
Flat setup, SS, 800 ps          -4.0 ps            +10.6 ps
Flat hold, FF                   +8.0 ps            +8.0 ps
Top's own setup, SS, 800 ps     +11.9 ps           +10.6 ps
Top's own hold, FF              +5.2 ps            +11.6 ps
Delay cells in the clock trees  212                350
Crossing buffers                47                 179
Hold buffers                    3,323              3,600
Sign-off's power at 800 ps      121.0 mW           121.46 mW
==============================  =================  =================

Sign-off's instance power of a9 against run r29 put the cost on the delay
cells of the register tree's crossing leaves: 133 cells and 0.32 mW against
20 cells and 0.04 mW, since the crossing registers now stand on the level
of the rest of the tree and take their delay from cells; the hold buffers
added 0.12 mW. Layout b5 takes sign-off's full-rate power at 800 ps to
121.46 mW against the cap of 121.48 mW, 0.02 mW inside it. At 889 ps, a9
gave 109.36 mW against 109.45 mW.

5. Not done
===========

The rest of the register tree still stands before the tiles, its median
register by 24 ps at SS and 10 ps at FF, and the top's mean clock arrival
by 15 and 8 ps (b5), since the taps are padded only until the latest
crossing register meets its tiles. Flat timing, whose port budgets count
from the mean over both levels, therefore reads the operand inputs' setup
at SS and the result outputs' hold at FF worse than the top's own timing by
about that much; b5 passes them with +10.7 and +17.1 ps. The
whole sign-off runs of layout b5 were made in the release run (r31), not
here.
