.. ============================================================================
.. r34_spares_layout.rst : release 2.2 layouts, spares and overflow
.. ============================================================================

=====================================================
r34 Release 2.2 layouts: spares, revision, overflow
=====================================================

1. Runs
=======

The layouts of release 2.2 were built from the revision register's RTL
(commit 54e6599) with the spare groups and revision pairs of the
specification, section 12, and the top's route was cleared of its
overflow. Each top layout took 4 to 6 minutes from the floorplan on 8
threads, and the tile 1 minute. The tile was built once (run r34a) and kept.
The layouts are listed below, with the top's setup and hold from the flow's
own timing at 800 ps and extracted wires, and the global route's overflow
as its first route reports it and after the route stage's repairs.

=====  ===============================================  ===========  ============  ==============  =====================
Run    Change                                           First route  After repair  Setup / hold    Outcome
                                                        (tracks)     (tracks)      SS, FF (ps)
=====  ===============================================  ===========  ============  ==============  =====================
r31    release 2.1                                      159          161           +10.6 / +11.6   reference
r34a   spare groups and revision pairs                  39           not read      +9.3 / +10.2    overflow in the
                                                                                                   middle mouth
r34b   ports unbuffered in global placement, mouths     1            not read      +13.1 / +11.7   a track beside lane 3
       closed to global placement                                                                  
r34c   placement density 0.55 (a copy of the checkout)  0            not read      +10.5 / +10.9   184 spare gates, the
                                                                                                   floorplan check fails
r34d   r34c rebuilt in the checkout                     0            not read      +10.5 / +10.9   the same layout
r34e   at least 220 spare gates                         0            0             +10.3 / +11.8   port names: sign-off
                                                                                                   fails (r35)
r34f   output ports keep their nets                     0            2             +12.2 / +11.4   kept
r34g   placement density 0.50                           15,019       not read                      rejected
r34h   one site of padding in global placement          1,357        not read                      rejected
r34i   every net routed again after the repairs         0            2                             rejected
r34j   a site each side of the pin-dense cells          1            2                             rejected
r34k   r34f rebuilt in the checkout                     0            2             +12.2 / +11.4   sign-off passes, flat
                                                                                                   timing fails (r35)
r34l   setup repair of the route stage moves no cells   0            0             +9.6 / +11.6    kept
       (a copy of the checkout)
r34m   r34l rebuilt in the checkout                     0            0             +9.6 / +11.6    the same DEF, signed
                                                                                                   off in run r35
=====  ===============================================  ===========  ============  ==============  =====================

The routed top of run r34m is shown below (``runs/r34_top_routed.png``).

.. image:: r34_top_routed.png
   :width: 320

2. Overflow of release 2.1
==========================

The congestion map of release 2.1's first route (run r31,
``runs/r34_congestion_r31.png``, drawn by ``make top-congestion-map`` on
run r31's database) puts 156 of its 159 tracks in the mouth of the middle
channel, where every horizontal route into that channel passes an 11 um
gap between the tile halos on M2, M4 and M6.

.. image:: r34_congestion_r31.png
   :width: 320

The cells and nets at the mouth were counted on run r31's placed, clock
tree and routed databases. The plan had put the overflow down to the hold
buffers and clock delay cells of release 2.1, but only 6 hold buffers and 2
delay cells stand within 5 um of it after the route's repair, against 67
hold buffers there in release 2.0, and 6 of the 486 nets that the report
names touch a hold buffer. The cells there had arrived by the end of
placement. The nets that cross the mouth's edge at x = 30.78 um were
classified as follows.

==================================  ===========  ===========
Nets across the mouth               Release 2.0  Release 2.1
==================================  ===========  ===========
``opb_data`` pin to P0              154          158
Barrett lane 3 quotient estimate    10           118
P1 broadcast to the tiles           122          105
Tile readout into R0                30           8
Clock nets                          9            11
In all                              356          410
==================================  ===========  ===========

Two causes stood out. The flow buffered every port at the start of global
placement, after the strips region had taken in every cell of the netlist,
so the port buffers belonged to no region and were kept out of the strips:
86 of them stood in the middle mouth and 81 in the other two, and each
operand bit ran from its pin into the channel and back to its P0 register,
16 um more wire a bit. And Barrett lane 3's quotient estimate, which sat in
the south strip in release 2.0, was placed across the mouth between the R0
registers in the channel and the modulus copy in the strip, 278 of the 573
cells within 5 um of the overflow.

3. Fixes
========

Three changes were made, each from those figures (commit 6ee7ac1).

* Ports are no longer buffered in global placement (``DONT_BUFFER_PORTS``).
  The port-buffer step after repair already put a buffer at the pin of
  every port that lacked one, and now does so for all 351 switching ports.
* The channel side of each mouth, half a channel deep, is a hard blockage
  during global placement only, and is opened again before repair.
* The placement density is 0.55 in place of 0.60. The strips are about a
  third full, and at 0.60 the placer still packed lane 3 into gcells beside
  P0 that overflowed by a track (run r34b).

The first route of layout r34f has no overflow. The repairs of the route
stage then add 1,612 buffers and resize cells, and the router fits their
nets in incrementally. After the setup repair, two gcell edges stood one
track each over their derated capacity, both with free tracks, beside
Barrett lane adders of the west strip (``runs/r34_congestion_r34k.png``,
drawn on layout r34k), and detailed routing ended with no violation.

.. image:: r34_congestion_r34k.png
   :width: 320

Four attempts were made on those two tracks. Lower density (r34g) and
padding in global placement (r34h) raised the first route's overflow to
15,019 and 1,357 tracks, with 1.9 and 1.6 times the routed demand; their
placements were not examined further. A second full route of every net
after the repairs (r34i) converged on 2 tracks again, and a site of padding
beside the full adders and wide AND-OR cells in legalization (r34j) left 1
track in the first route and 2 after repair. None of these was kept. The
setup repair's own log then showed that, besides resizing 109 cells, it
had moved 105 cells off the supply rails that sag most. With cell moves
turned off in that repair (``-skip_cell_moves``, commit 5825c5d, layout
r34l) no route of the stage overflows, first or incremental, and detailed
routing is clean. Both levels therefore reach detailed routing with no
global-route overflow. The map after the last repair of layout r34m
(``runs/r34_congestion_final.png``) holds no gcell over capacity.

.. image:: r34_congestion_final.png
   :width: 320

4. Port names
=============

With ports unbuffered in global placement, the port-buffer step moved each
output port onto a new net and left the old net, named after the port, on
the logic side. The routed netlist was correct, and the own equivalence
check passed, but sign-off read the net's name as the port's: 126
combinational loops, 126 nets with fighting drivers, 126 outputs that
differ from synthesis, and a workload that failed on the final netlist (top
sign-off of run r35 on layout r34e). The logic now moves to the new net and
the port keeps its own (commit 9f512a4, layout r34f).

5. Spares and revision pairs
============================

The floorplan check of the top passes on layouts r34k and r34m, which share
their placement (43 rules). The spares
are counted below.

===============  ======  ==========  ==============  =====  ====
Region           Groups  Scan flops  ``reg_clk``     Gates  Ties
                                     flops
===============  ======  ==========  ==============  =====  ====
West strip       9       35          0               117    9
Channels         9       9           0               54     9
South strip      4       4           32              52     4
===============  ======  ==========  ==============  =====  ====

The farthest top register stands 20.5 um from the centre of its nearest
group. The twelve revision pairs stand in the south strip beside the read
mux, whole, abutting and each with one output strapped. In synthesis and
in the floorplan stage both cells of every pair and their nets stayed,
and the bits reach the read mux as live inputs. The repair step notes them
with the spare groups' tie cells among 23 constant outputs that it leaves
alone. In the tile, five groups of a tie cell, two scan flops and nine
gates (60 cells) stand one in each quarter and one at the accumulate entry
registers, and the tile's LEF is byte-identical to release 2.1's. The tile's
chains are 891 and 890 flops long and the top's 3,896 and 3,897.

6. Tile power
=============

The tile's full-rate power at 889 ps rose from 6.20 to 6.30 mW (run r35).
Of the 0.10 mW, 0.014 mW is the spare flops' own clock pins and 0.07 mW the
clock buffers, whose ungated tree grew from 23 to 30 leaves: the tile's
ungated registers stand by its ports, and the spares' placement changed
the tree. Two attempts did not lower it. Spare flops on the clock of the
nearest gated bank, which every ACC opens, gave 6.34 mW. Spare flops held
out of the tree builder and joined to the nearest ungated leaf afterwards
gave 6.31 mW, with 27 leaves: the tree of the function's registers alone
had grown too, from the placement. Neither was kept. At the top, sign-off's
full-rate power is 110.47 mW at 889 ps and 122.62 mW at 800 ps on layouts
r34f and r34k, under the caps of 110.51 and 122.67 mW (release 2.1's
figures and 1%).

7. Flat timing of layout r34k
=============================

Layout r34k passed all four whole sign-off runs (run r35's first pass), but
the project's flat timing of both levels failed: a broadcast pair at SS
(``u_ingress.tile_b[76]`` into ``u_tile_1_2/s0_b[12]``) stood at -17.5 ps
against the 15 ps budget at both periods, and the hold of ``res_valid`` at
FF read -0.7 ps with flat port budgets. Layout r34l, whose route stage moves
no cells, passes at both corners and periods: broadcast pairs -12.5 to
+3.5 ps at SS and -3.4 to +8.6 ps at FF, readout pairs -2.9 to +8.9 ps and
-7.7 to +3.4 ps, and the hold of ``res_valid`` at FF +0.4 ps. That last
margin is small; flat timing counts the port budgets from the mean clock
arrival over both levels, and the top's register tree stands about 10 ps
before the tiles' registers at FF.

8. Not checked here
===================

Layouts r34a to r34d and r34g to r34j were judged at the global route and
by the flow's own timing, and were not signed off. The global routes'
reports of runs r34a to r34e were read from the log's final summary only,
since the router writes no report for a route without overflow and the old
reports stayed in the build folder until commit 725080d.
