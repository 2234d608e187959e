.. ============================================================================
.. r29_release.rst : release 2.1 from a clean checkout
.. ============================================================================

=====================================
r29 Release 2.1 from a clean checkout
=====================================

1. Run
======

A fresh clone of commit f8552eb beside the locked files, with ``build/``
linked to an empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--release``.
It built both levels from the sources and signed off the tiles; the tops
were signed off after the record step of section 3, and the project's own
checks and ``make handoff`` ran on the same build. The commit's sources are
those of the release; the commits after it add only documents, run records
and the record file's two new figures. The routed top is shown below
(``runs/r29_top_routed.png``).

.. image:: r29_top_routed.png
   :width: 320

2. Clean builds that failed
===========================

The layouts of run r28 were built step by step in one build folder, and the
top's placement there came from before the tile's new timing views. From a
clean checkout the top placed differently, and two release runs stopped.

1. Commit 41ab819 built a top with setup -8.9 ps at SS at 800 ps::

      u_readout.selected[167]$_DFF_P_ (clock at 366.3 ps)
        -> u_readout.u_barrett_3.qhat[14]$_DFF_P_/D (clock at 280.8 ps)
                                  -8.9   slack (VIOLATED)

   R0 stands late with the crossing registers, and lane 3's R1 bank came
   out 85 ps before it. The routed stage now adds delay cells ahead of a
   Barrett gate whose bank is short of setup while its own paths keep more
   slack (commit 5b78043): four cells on three R1 gates, setup +14.8 ps.
2. Commit 5b78043 passed the tiles' sign-off, and the top's failed::

      FAIL  slack        44 of 45 items passed, 246 s
        fail hold/shift/FF: -0.015446 ns (at least 0), u_regs.staged_clear[2]$_DFFE_PP_/QN
             to u_ingress.clear_copy[2]$_DFFE_PP_/D; 16 of 6495 endpoints miss, by 0.1532 ns in all

   The delay at reg_clk's root, 15 BUFx2 cells, stood 15 ps before clk at
   FF, and the routed repair, held by those paths' setup in the functional
   mode, put no buffer on them. With the delay back in BUFx4f, a removal
   check of the reset port came out -0.7 ps in shift mode at FF, which the
   routed stage had read 16.7 ps better from the tree stage's copy of the
   constraints. Commit f8552eb keeps reg_clk's delay in BUFx4f, reads the
   committed constraints again on the routed layout, thins hold chains
   against both modes and pads a reset pin short in removal. On the same
   build sign-off's slack check passed at both periods.

Each failed run was stopped, and the release run was made again from a new
clone with an empty build folder.

3. Release run
==============

The last clone's ``make signoff`` built both levels and signed off the
tiles of both grades and the top at 889 ps, whose record check then failed
on the two figures that run r28 had moved and that ``runs/signoff.csv``
still held from run r27::

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 3467.2, recorded as 3952.1 (within 79)
           fail excepted_endpoints: 1682, recorded as 1686 (within 0.02)

Every other check of that run passed. The two figures were recorded for
both top configurations (``--only placement,exceptions --record``), and the
top was signed off at 800 ps and then again at 889 ps with the release bars
on the same build; both compared their figures with the record file. The project's own checks and ``make handoff`` ran on
that build beside the run at 800 ps, the hand-off on the first report at
889 ps, whose figures the second repeats; the power check's ratio step was
run again once the 800 ps report stood. The verdicts and the own checks::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 18.6% of 197773 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   FLAT-TIMING FAIL: 2 crossing checks failed      (slow, both periods; and setup -4.0 ps at 800 ps)
   FLAT-TIMING FAIL: 3 crossing checks failed      (fast, both periods)
   floorplan-top: 30 passed, 0 failed
   power-ratios: pass
   SDC-CHECK PASS, sabal_mxu.func_1250.sdc on sabal_mxu.v      (and the func and shift files, both levels)
   MODEL-CHECK PASS

Both levels' LEFs are byte-identical to those of release 2.0. Global
routing of the top left 153 tracks of overflow on 126 gcell edges (release
2.0: 4), mostly in the west strip beside the operand pins, which detailed
routing cleared with no violation.

4. Against release 2.0
======================

=============================  ==================  ==================
Figure                         Release 2.0         Release 2.1
=============================  ==================  ==================
Setup at SS, 889 ps            tile +110.7, top    tile +108.5, top
                               +44.3 ps            +51.2 ps
Setup at SS, 800 ps            tile +21.7, top     tile +19.5, top
                               +13.3 ps            +11.9 ps
Hold at FF                     tile +13.8, top     tile +8.2 (a scan hop
                               +8.4 ps (a modulus  between stages), top
                               copy's scan input)  +5.2 ps (reg_clk into
                                                   clk in shift; R3 into
                                                   R4 +5.3 ps)
Crossing skew, every pair      at most 12.8 ps     broadcast -29.9 to
                                                   +15.2, readout -20.1
                                                   to +20.6 ps
Clock gates                    tile 19, top 0      tile 28, top 21
Gates' lead at SS              -                   tile 54.8 to 96.3 ps,
                                                   top 60.0 to 206.9 ps
Gates' lead at FF              -                   tile 31.4 to 53.3 ps,
                                                   top 34.1 to 130.2 ps
Placed cells                   196,004             197,773 (tile 10,614,
                                                   top 27,949)
Top hold buffers               1,958               3,323
Top clock delay cells          16                  212
Tile synthesized area          1,403.4 um²         1,404.5 um²
SLVT, whole design             17.9%               18.6%
Drop per rail, 889 ps          0.14% + 1.42%       0.15% + 1.31%
Drop per rail, 800 ps          0.15% + 1.58%       0.17% + 1.45%
Full-rate power, sign-off      107.3, 119.1 mW     109.0, 121.0 mW
=============================  ==================  ==================

Power from the power check, each figure over its window from the first to
the last accepted command, at 889 ps and at 800 ps:

===============  ==================  ==================  ================
Case             Release 2.0 (r26)   Release 2.1         Target
===============  ==================  ==================  ================
Full rate        109.7, 117.6 mW     109.2, 119.8 mW
Quarter load     115.7, 124.2 mW     41.4, 44.6 mW
Idle             112.0, 120.1 mW     15.4, 15.6 mW
Quarter / full   105.4%, 105.6%      38.0%, 37.2%        at most 40%
Idle / full      102.1%, 102.2%      14.1%, 13.1%        at most 15%
===============  ==================  ==================  ================

5. Not run or not met
=====================

* Flat timing fails on the crossing skew and on setup at SS at 800 ps
  (-4.0 ps on ``opb_data[10]`` into ``u_ingress.opb_p0[10]``), which
  sign-off's own timing of the top passes; both stay in ``tb/pending`` with
  their causes (runs r27, r28). Release 2.1 is therefore not signed off in
  full, and ``make signoff`` ends with a failure.
* Sign-off ran its record check on the top's two figures after they were
  recorded, not before: the first pass at 889 ps failed it on figures from
  run r27, and the pass at 889 ps that the verdict above gives is a second
  run on the same build.
* Sign-off's deck checked 151 of the top's 754 windows, as in earlier runs.
