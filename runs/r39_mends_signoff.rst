.. ============================================================================
.. r39_mends_signoff.rst : the design with the reset mends signed off
.. ============================================================================

================================================
r39 The design with the reset mends signed off
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on the build of run r38: the
tile of release 2.2, release 2.2's top rebuilt from the release commit in
``build/sabal_mxu/release`` (its DEF byte-identical to a rebuild of release
2.2 made on this machine from commit ed70b11), and the reset mends wired to
its spare gates. The four sign-off runs took about 70 minutes on 12 threads and
the project's own checks about 35 minutes more (the power check about 25 of them). The picture shows the
routed top, which looks as release 2.2's, since only 13 nets changed.

.. image:: r39_top_routed.png
   :width: 480

A first whole run failed the top's record check alone, on the count of
endpoints under exceptions: 1,242 against the 1,670 recorded for release
2.2, because the reset's maximum delay no longer reaches R4 and the staging
registers. Sign-off's exceptions check, run with ``--record`` in both top
configurations, wrote the new count to ``runs/signoff.csv``, and the run
below compared every other figure with release 2.2's.

2. Verdicts and own checks
==========================

Every configuration passed with the release bars, and every own check
passed::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 31 passed; not applicable: antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.6% of 200502 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1781 flops
   SCAN-SHIFT PASS: 8 chains, 31172 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   floorplan-top: 43 passed, 0 failed
   reset-edge-sim: exit 0 after 768 s      (slow and fast, 0 of 1,214 points failed)
   tile-equiv: exit 0 after 6 s, EQUIVALENT
   top-equiv: exit 0 after 12 s, EQUIVALENT

The top's frozen check, against release 2.2's routed DEF, found no cell
added, removed, resized or moved and 13 nets routed again. The bench's
coverage is 100% of lines and branches, and the mutants were all caught.

3. Figures
==========

The mends leave every figure of release 2.2 (run r35) in place, within the
rounding of the table below, apart from the count of excepted endpoints.

==========================  ===================  ===================
Figure                      Release 2.2 (r35)    Mends (r39)
==========================  ===================  ===================
Top setup at SS, 889 ps     +54.5 ps             +54.5 ps
Top setup at SS, 800 ps     +13.5 ps             +13.5 ps
Top hold at FF              +7.4 ps              +7.4 ps
Flat hold of res_valid, FF  +0.4 ps              +0.5 ps
Full-rate power, 889 ps     110.467 mW           110.467 mW
Full-rate power, 800 ps     122.625 mW           122.626 mW
Top drop, worse rail        1.74%, 1.93%         1.74%, 1.93%
Excepted endpoints, top     1,670                1,242
==========================  ===================  ===================

The power check gave the figures below, each over its window, with every
leaf pin annotated::

   run                     window_ns   power_mw   tiles_mw     top_mw
   workload_889               3697.4    110.779    100.015     10.763
   quarter_load_889           3697.4     42.589     34.581      8.007
   idle_889                   1794.9     16.426      9.554      6.872
   power_idle_ratio_889             0.1483     0.1500  pass
   power_quarter_load_ratio_889     0.3845     0.4000  pass
   power_idle_ratio_800             0.1369     0.1500  pass
   power_quarter_load_ratio_800     0.3765     0.4000  pass
   power_signoff_889              110.4673   110.5142  pass
   power_signoff_800              122.6257   122.6746  pass

4. Hand-off and CI
==================

``make handoff`` passed after the sign-off, with its SDC checks. The top's
LEF is byte-identical to the one that the same scripts write from release
2.2's routed database, and the tile's is release 2.2's. A clone of commit
1f77264 ran ``.ci/run`` with an empty home folder in 17 min 22 s beside the
sign-off run, 13 of 13 steps passing; an earlier clone had failed the
placed top's floorplan check on the spare reach (33.0 um), which commit
dde1940 mended (run r38).

5. Not checked
==============

The sign-off ran on the working build of runs r38 and r39, not on a fresh
clone. A fresh clone of commit 5c9e16c then built both levels to GDS
(``make tile-final top-final top-timing``, release 2.2's top from its commit
included) in 7 min 4 s, with DEFs, netlists and timing reports
byte-identical to the signed-off ones and GDS files equal to them in every
record but the time stamps; sign-off was not run again on that clone. The
layout of record's timing, drop and power rest on release 2.2's extraction
with the 13 rerouted nets; no separate hold check of the three spare gates'
paths was made beyond sign-off's own.
