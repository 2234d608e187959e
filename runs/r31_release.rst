.. ============================================================================
.. r31_release.rst : release 2.1 signed off from a clean checkout
.. ============================================================================

==================================================
r31 Release 2.1 signed off from a clean checkout
==================================================

1. Run
======

A fresh clone of commit 8cf14b8 beside the locked files, with ``build/``
linked to an empty cache folder, built both levels (``make tile-final
top-final top-timing``) and then ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on that build. The build
took 6 min. Its tile is identical to that of run r29 and its top to layout
b5 of run r30 (the netlists compare equal). Commit 8cf14b8 holds the sources
of the release and the record file with the top's figures of layout b5,
written by sign-off's record option in run r30; the commits after it add
only documents and run records. The routed top is shown below
(``runs/r31_top_routed.png``).

.. image:: r31_top_routed.png
   :width: 320

2. Verdicts and own checks
==========================

Every configuration passed with the release bars, the record check
included, every own check passed, and ``make handoff`` passed (MODEL-CHECK
and SDC-CHECK of every constraint file)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 18.5% of 198174 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   floorplan-top: 30 passed, 0 failed
   power-ratios: pass

CI ran on commit 8cf14b8 from a fresh clone with an empty home folder and
passed 12 of 12 steps in 15 min 9 s, beside the release run.

3. Against release 2.0 and run r29
==================================

=============================  ==================  ==================  ==================
Figure                         Release 2.0         Run r29             Release 2.1 (r31)
=============================  ==================  ==================  ==================
Setup at SS, 889 ps            tile +110.7, top    tile +108.5, top    tile +108.5, top
                               +44.3 ps            +51.2 ps            +55.5 ps
Setup at SS, 800 ps            tile +21.7, top     tile +19.5, top     tile +19.5, top
                               +13.3 ps            +11.9 ps            +6.3 ps
Hold at FF                     tile +13.8, top     tile +8.2, top      tile +8.2 (a scan
                               +8.4 ps (a modulus  +5.2 ps (reg_clk    hop into S2), top
                               copy's scan input)  into clk in shift)  +6.2 ps (reg_clk
                                                                       into clk in shift;
                                                                       R3 into R4 +6.6 ps)
Crossing skew, every pair,     at most 12.8 ps     broadcast -29.9 to  broadcast -14.0 to
flat, SS and FF                                    +15.2, readout      +12.2, readout
                                                   -20.1 to +20.6 ps   -7.1 to +10.9 ps
Flat setup, SS, 800 ps         met                 -4.0 ps             +10.6 ps
Clock gates                    tile 19, top 0      tile 28, top 21     tile 28, top 21
Gates' lead at SS              -                   tile 54.8 to 96.3,  tile 54.8 to 96.3,
                                                   top 60.0 to 206.9   top 60.1 to 208.0
                                                   ps                  ps
Gates' lead at FF              -                   tile 31.4 to 53.3,  tile 31.4 to 53.3,
                                                   top 34.1 to 130.2   top 34.1 to 130.8
                                                   ps                  ps
Placed cells                   196,004             197,773             198,174 (tile
                                                                       10,614, top
                                                                       28,350)
Top hold buffers               1,958               3,323               3,600
Top clock delay cells          16                  212                 350
Tile synthesized area          1,403.4 um²         1,404.5 um²         1,404.5 um²
SLVT, whole design             17.9%               18.6%               18.5%
Drop per rail, 889 ps          0.14% + 1.42%       0.15% + 1.31%       0.15% + 1.52%
Drop per rail, 800 ps          0.15% + 1.58%       0.17% + 1.45%       0.17% + 1.68%
Full-rate power, sign-off      107.3, 119.1 mW     109.0, 121.0 mW     109.42, 121.46 mW
=============================  ==================  ==================  ==================

Power from the power check, each figure over its window from the first to
the last accepted command, at 889 ps and at 800 ps:

===============  ==================  ==================  ==================  ================
Case             Release 2.0 (r26)   Run r29             Release 2.1 (r31)   Target
===============  ==================  ==================  ==================  ================
Full rate        109.7, 117.6 mW     109.2, 119.8 mW     109.6, 120.3 mW
Quarter load     115.7, 124.2 mW     41.4, 44.6 mW       41.8, 44.9 mW
Idle             112.0, 120.1 mW     15.4, 15.6 mW       15.7, 15.9 mW
Quarter / full   105.4%, 105.6%      38.0%, 37.2%        38.1%, 37.3%        at most 40%
Idle / full      102.1%, 102.2%      14.1%, 13.1%        14.3%, 13.2%        at most 15%
===============  ==================  ==================  ==================  ================

Both levels' LEFs are byte-identical to those of release 2.0. Global
routing of the top left 159 tracks of overflow on 127 gcell edges, mostly
in the west strip, which detailed routing cleared with no violation.

4. Not run or not met
=====================

* Sign-off's full-rate power passes its cap by 0.03 mW at 889 ps and
  0.02 mW at 800 ps.
* The record file's top figures were written on the build of run r30, an
  incremental build from run r29's clean placement, and this run compared
  against them; the netlists of both builds are identical.
* Sign-off's deck checked a sample of the top's windows, as in earlier
  runs.
