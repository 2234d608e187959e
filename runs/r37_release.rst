.. ============================================================================
.. r37_release.rst : release 2.2 signed off from a clean checkout
.. ============================================================================

==================================================
r37 Release 2.2 signed off from a clean checkout
==================================================

1. Run
======

A fresh clone of commit 01ffcd1 beside the locked files, with ``build/``
linked to an empty cache folder, built both levels (``make tile-final
top-final top-timing``) in 3 min 56 s and then ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on that build. The DEFs and
netlists of both levels are byte-identical to those of layout r34m, which
run r35 recorded. Commit 01ffcd1 holds the sources of the release and the
record file written by run r35; the commits after it add only documents
and run records.

2. Verdicts and own checks
==========================

Every configuration passed with the release bars, the record check
against run r35's figures included, every own check passed, and ``make
handoff`` passed. The sign-off took 52 minutes on 12 threads::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.6% of 200502 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1781 flops
   SCAN-SHIFT PASS: 8 chains, 31172 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   floorplan-top: 43 passed, 0 failed
   tile-equiv: exit 0 after 3 s, EQUIVALENT
   top-equiv: exit 0 after 10 s, EQUIVALENT
   power-ratios: pass

The power check gave the figures below, each over its window, with every
leaf pin annotated::

   run                     window_ns   power_mw   tiles_mw     top_mw
   workload_889               3697.4    110.778    100.015     10.763
   quarter_load_889           3697.4     42.588     34.581      8.007
   idle_889                   1794.9     16.425      9.554      6.872
   workload_800               3327.2    121.531    110.148     11.383
   quarter_load_800           3327.2     45.758     37.438      8.321
   idle_800                   1615.2     16.634      9.578      7.055
   power_idle_ratio_889             0.1483     0.1500  pass
   power_quarter_load_ratio_889     0.3844     0.4000  pass
   power_idle_ratio_800             0.1369     0.1500  pass
   power_quarter_load_ratio_800     0.3765     0.4000  pass
   power_signoff_889              110.4670   110.5142  pass
   power_signoff_800              122.6254   122.6746  pass

3. Hand-off
===========

``make handoff`` wrote the views of both levels and checked them. Both
LEFs are byte-identical to release 2.1's (run r31's hand-off). The timing
models agree with the routed top within 0.7 ps at SS and FF on every judged
port group (MODEL-CHECK PASS, limit 5 ps), every hand-off constraint file
passed its check on its netlist (SDC-CHECK PASS, six files), and the
constraints' reference pins lie within 0.80 ps (``clk``) and 0.16 ps
(``reg_clk``, and the tile's ``clk``) of their clocks' mean arrivals at SS,
TT and FF.

CI ran on the release commit from a fresh clone with an empty home folder
and passed 13 of 13 steps in 9 min 35 s.

4. Not checked
==============

The DRC deck ran on 151 of the top's 754 windows, as in every release
since 2.0. The metal-only test of run r36 was not repeated on this build,
whose layout is the one it was made on.
