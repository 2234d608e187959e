.. ============================================================================
.. r28_power_closure.rst : full-rate power of the gated layouts brought back
.. ============================================================================

======================================================
r28 Full-rate power of the gated layouts brought back
======================================================

1. Run
======

Run r27 left sign-off's full-rate power of the gated layouts at 111.1 mW
at 889 ps and 123.3 mW at 800 ps, against caps of 109.4 and 121.5 mW
(release 2.0's 107.3 and 119.1 mW and 2%). A first attempt there, the
Barrett gates back in the register tree, gave 14,335 hold buffers and was
dropped. This run holds the second and third attempts. The RTL is that of
run r27. Both levels were built to GDS with the 800 ps constraints in the
working build folder, the top nine times; each build was judged by its
routed timing, its hold buffers by kind, sign-off's power check alone
(``signoff run ... --only power``) and, for the last, the project's power
check and flat timing. The last routed top is shown below
(``runs/r28_top_routed.png``).

.. image:: r28_top_routed.png
   :width: 320

2. Where the power went
=======================

Sign-off's instance power of run r27's top, grouped by the driver of each
buffer, showed the two trees of the broadcast (``tile_a`` and ``tile_b``)
at 2.80 mW against 2.03 mW in release 2.0 with about the same number of
cells, and the hold buffers at 1.23 mW against 0.46 mW at 889 ps. The
stage logs gave the causes.

* After the tree, setup missed at 54 ends, all in Barrett lane 2, by up
  to 68.5 ps::

     0 | ... |  -68.474 |    -1641.8 |     54 | u_readout.u_barrett_2.partial_sum[31]$_DFF_P_/D
     [INFO RSZ-0051] Resized 12971 instances: 6524 up, 0 up match, 1861 down, 4586 VT
     [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area,
                     whichever ends fail: most of these are on paths that met.

  Lane 2's R1 bank stood about 100 ps after the other lanes (420 against
  298 to 323 ps at SS). The tree builder had driven that gate's net through pairs
  of inverters, and the bank walk of the clock scripts followed buffers
  only, so it took the first inverter for the bank's one register, found
  the bank early and padded its gate with 10 delay cells.
* Hold was repaired after the tree and again after the global route, on
  arrivals that the routed balance then moved. On the routed layout 6,146
  of the 6,871 hold buffers had more hold slack at FF than their own delay.
* 3,365 hold buffers stood on scan hops, against 449 in release 2.0. The
  gated banks stand about 20 ps before the register tree at FF, and the
  chains, stitched by place, hopped between them.
* 226 delay cells of the clock balance (BUFx4f) drew 0.67 mW at 800 ps.
* In the tile, the hold margin of 15 ps, kept for flat timing at the top,
  held 1,447 hold buffers. Flat timing of run r27 put its worst hold on a
  top port path, and the tile's own register paths time alone as they do
  flat.

3. Second attempt
=================

The second attempt took every cause at the top (commits 27663f2, c66306d,
d63992a): the bank walk follows inverters, hold is repaired once on the
extracted routed layout in both modes, setup repair before routing changes
the cells of failing paths only (``-few_cells``), each scan chain piece
walks its gated and ungated flops apart, and the delay cells are BUFx2,
about twice the delay per unit of switching energy. Its layouts in order:

=====  ==========================================  ==========  ============  ============
Build  Change                                      Setup, SS   Hold buffers  Sign-off at
                                                   800 ps      (scan hops)   800 ps
=====  ==========================================  ==========  ============  ============
a2     hold on the routed layout only              +8.3 ps     5,197         not run
                                                               (3,365)
a2b    bank walk through inverters, scan order     +4.5 ps     3,212         122.16 mW
                                                               (1,451)
a2c    setup repair on failing cells, BUFx2 delay  +10.9 ps    not counted   121.51 mW
=====  ==========================================  ==========  ============  ============

In a2b lane 2's gate took 3 delay cells, and 28 ends still failed after the
tree (-13.9 ps at a broadcast gate's enable), so 5,302 cells were sized
together. With ``-few_cells`` the tree stage resized 127 cells and the
global route stage 299; the routed repair of a2c added 4,696 hold buffers
and thinned 1,458. The second attempt left 121.51 mW at 800 ps, 0.03 mW
over the cap, with the tile at 6.935 mW.

4. Third attempt
================

The third attempt took the tile's hold margin and the layouts that followed
(commits b3dc5ed, 27663f2, c66306d). Hold repair in the tile keeps 10 ps on
the tile's own paths and 15 ps on the 125 registers behind ``in_*``,
``rst_n`` and ``scan_in``: 1,169 hold buffers, 6.888 mW at 800 ps,
setup +19.5 ps and hold +8.2 ps in sign-off. At the top, each build below
added one change.

=====  ==========================================  ==========  ===========
Build  Change                                      Setup, SS   Hold at FF
                                                   800 ps
=====  ==========================================  ==========  ===========
a3     new tile, the reset's registers as a        -18.3 ps    +12.4 ps
       crossing side of their own, crossing
       balance on the worst pairs
a4     hold buffers thinned on routed wires,       -18.9 ps    +12.6 ps
       balance on the mean again
a5     R0 registers on leaves of their own         -0.7 ps     +12.4 ps
a6     setup repair on the routed layout, before   -3.1 ps     +8.8 ps
       routing its cells
a7     the same, after routing                     +2.0 ps     +11.9 ps
a8     chains thinned to 12 ps, setup aimed at 6   +6.3 ps     +8.8 ps
=====  ==========================================  ==========  ===========

In a3 and a4, 159 operand inputs missed setup, each behind 4 to 8 hold
buffers::

   LEAF clkbuf_leaf_59_clk_registers_net 29 {{u_ingress.opb_p0[101]$_DFF_P_/D} -17.574340 6} ...

That leaf clocked 29 P0 registers and one R0 register, and the delay that
R0 needs against its tiles put P0 45 ps after the input budget's reference
at FF. R0 registers on a shared leaf now get a buffer of their own. The
last short path, lane 3's quotient estimate at -0.7 ps, is mended on the
routed layout after the hold buffers are routed. Balancing on the worst
pairs in a3 moved the broadcast extremes from -24.0 and +16.6 ps to -24.9
and +17.4 ps and was taken back.

5. Result
=========

Sign-off's power check of the last layouts gave the figures below, the top
alone (``--only power`` leaves the tiles out) and each tile at its own
bench's workload.

=============================  ==================  ==================  ==================
Figure                         Release 2.0         Run r27             This run, a8
=============================  ==================  ==================  ==================
Top alone, 889 ps              9.73 mW             11.16 mW            9.73 mW
Tile, 889 ps                   6.10 mW             6.24 mW             6.20 mW
Tile, 800 ps                   6.77 mW             6.94 mW             6.89 mW
Full rate, 889 ps              107.3 mW            111.1 mW            109.0 mW
Full rate, 800 ps              119.1 mW            123.3 mW            121.0 mW (a7 top)
Cap, 889 ps and 800 ps         -                   109.4, 121.5 mW     109.4, 121.5 mW
Top hold buffers               1,958               6,871               3,332
Tile hold buffers              1,189               1,447               1,169
Top delay cells                16                  235                 187
=============================  ==================  ==================  ==================

The top's own power at 889 ps, by kind of cell, against release 2.0 in mW,
with the counts:

==================  ================  ================  ==========
Top, 889 ps         Release 2.0       This run          Change
==================  ================  ================  ==========
Registers           4.044 (2,656)     3.227 (2,656)     -0.817
Clock cells         2.235 (185)       2.497 (399)       +0.262
Clock gates         0 (0)             0.034 (21)        +0.034
Hold buffers        0.459 (1,958)     0.671 (3,332)     +0.213
Other cells         2.989             3.303             +0.314
==================  ================  ================  ==========

The power check (``make power``, with the a8 top's TT parasitics from the
``--only power`` run) gave the figures below at 889 and 800 ps.

===============  ==================  ==================  ================
Case             Run r27             This run, a8        Target
===============  ==================  ==================  ================
Full rate        111.4, 122.3 mW     109.1, 119.8 mW
Quarter load     42.3, 45.6 mW       41.4, 44.5 mW
Idle             15.8, 16.0 mW       15.4, 15.6 mW
Quarter / full   38.0%, 37.3%        37.9%, 37.2%        at most 40%
Idle / full      14.2%, 13.1%        14.1%, 13.0%        at most 15%
===============  ==================  ==================  ================

6. Not run or not met
=====================

* Flat timing of the a8 layouts fails on the crossing skew, -26.0 to
  +17.0 ps on the broadcast and +5.6 to +20.2 ps on the readout at FF
  (-22.7 to +11.5 and -14.9 to +9.9 ps at SS), and on setup, -3.1 ps at SS
  at 800 ps on ``opb_data[35]`` into P0, where the top's own timing gives
  +6.3 ps. The attempts on the crossing skew so far: the crossing registers
  aimed 8 ps early before routing (run r27), the reset's registers as a
  side of their own, and the balance on the worst pairs, taken back. A
  gated bank's path is made of cells where the tiles' path is partly wire,
  so it stands differently against the tiles at SS and at FF, and one
  tile's registers behind ``rst_n`` spread over its gated banks. Both stay
  listed in ``tb/pending``.
* The full-rate figure at 800 ps adds the a7 top to the new tile; a8 was
  measured at 889 ps only. Sign-off in full was not run on these layouts.
  They were built step by step in one build folder, and the top's
  placement came from before the tile's new views, so a clean checkout
  gives other layouts: run r29 builds, mends and signs off those.
