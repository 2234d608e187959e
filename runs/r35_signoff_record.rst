.. ============================================================================
.. r35_signoff_record.rst : release 2.2 layouts signed off and recorded
.. ============================================================================

==================================================
r35 Release 2.2 layouts signed off and recorded
==================================================

1. Runs
=======

``make signoff SIGNOFF_FLAGS=--record`` ran three times on the checkout's
build, each time all four configurations one after the other and then the
project's own checks.

* On layout r34e the tiles passed and the top failed structure,
  equivalence, power and drop: its output ports had lost their nets' names
  (run r34, section 4). The run was stopped after the top's configuration.
* On layout r34k all four configurations passed, and the own checks found
  flat timing failing at SS (a broadcast pair at -17.5 ps against 15 ps)
  and at FF (hold of ``res_valid`` at -0.7 ps). The run was stopped during
  the power check (run r34, section 7).
* On layout r34m, the release's layout, all four configurations passed and
  every own check passed, as listed below. Sign-off's record option wrote
  ``runs/signoff.csv`` from this run.

2. Verdicts and own checks
==========================

The lines of the third run are given below::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sabal_mxu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.6% of 200502 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1781 flops
   SCAN-SHIFT PASS: 8 chains, 31172 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   floorplan-top: 43 passed, 0 failed
   tile-equiv: Verdict: EQUIVALENT (exit 0), 4 s
   top-equiv: Verdict: EQUIVALENT (exit 0), 9 s
   power-ratios: pass

The run took 51 minutes, sign-off on 10 threads, with the top's route
stage rebuilt first for a comment of its script, beside the metal-only test
of run r36. CI passed 13 of 13 steps in 12 min 56 s on commit 9f512a4 from a fresh
clone with an empty home folder. An earlier CI run on commit 3712566 was
cut short when its top early sign-off was stopped by hand together with
run r35's first pass, and is not counted.

3. Against release 2.1
======================

The figures of release 2.1 come from runs r31 and r32, those of release 2.2
from this run on layout r34m unless the table names another.

=============================  ==================  ==================
Figure                         Release 2.1         Release 2.2
=============================  ==================  ==================
Setup at SS, 889 ps            tile +108.5, top    tile +115.3, top
                               +55.5 ps            +54.5 ps
Setup at SS, 800 ps            tile +19.5, top     tile +26.3, top
                               +6.3 ps             +13.5 ps
Hold at FF                     tile +8.2 (a scan   tile +8.5 (a scan
                               hop into S2), top   hop into S11), top
                               +6.2 ps (reg_clk    +7.4 ps (reg_clk
                               into clk in         into clk in
                               shift)              shift; R3 into R4
                                                   +7.6 ps)
Crossing skew, every pair,     broadcast -14.0 to  broadcast -12.5 to
flat, SS and FF                +12.2, readout      +8.6, readout -7.7
                               -7.1 to +10.9 ps    to +8.9 ps
Global-route overflow          top 159 tracks,     top 0, tile 0, in
                               tile 1 (r31)        every route of the
                                                   stage
Spare cells, top               none                48 scan flops, 32
                                                   ``reg_clk`` flops,
                                                   223 gates, 22 ties
Spare cells, tile              none                10 scan flops, 45
                                                   gates, 5 ties
Placed cells                   198,174 (tile       200,502 (tile
                               10,614, top         10,819, top
                               28,350)             27,398)
Tile synthesized area          1,404.5 um²         1,404.5 um², the
                                                   same netlist
SLVT share                     18.5%               17.6%
Chain lengths                  top 3,870 and       top 3,896 and
                               3,871, tile 886     3,897, tile 891
                               and 885             and 890
Drop at 889 ps, VDD and VSS    tile 0.153, 0.141;  tile 0.151, 0.139;
                               top 1.518, 0.793%   top 1.739, 1.080%
Drop at 800 ps, VDD and VSS    tile 0.171, 0.157;  tile 0.168, 0.154;
                               top 1.680, 0.880%   top 1.928, 1.196%
Sign-off's full-rate power     109.42, 121.46 mW   110.47, 122.63 mW
(889, 800 ps)                                      (caps 110.51,
                                                   122.67)
Idle / full rate (889, 800)    14.3%, 13.2%        14.8%, 13.7% (r37)
Quarter / full rate            38.1%, 37.3%        38.4%, 37.7% (r37)
Top cell area, wire length     3,494.5 um²,        3,419.1 um²,
                               343,740 um          281,210 um
=============================  ==================  ==================

4. Notes
========

The top's wire fell by a fifth, since the operand bits no longer run into
the channel mouths and back, and its cell area by 75 um², the spares'
48.2 um² included. The setup of the top at 800 ps rose from +6.3 to
+13.5 ps. The top's drop rose by about 0.2% on VDD at both periods; its
worst point moved to the clock gates by the west edge (1.674, 138.51 um),
where release 2.1's was a logic cell of the west strip (29.835, 183.33 um).

The tile's full-rate power rose from 6.20 to 6.30 mW at 889 ps and from 6.89
to 7.00 mW at 800 ps, most of it in its reshaped clock tree (run r34,
section 6), and the top counts it 16 times. Sign-off's full-rate figure
thereby stands 0.05 mW under its cap at both periods.

The floorplan check's new rules were each seen to fail, before the layouts
existed, on DEFs that added spares and revision pairs to copies of run r31's
layouts and then broke one rule each: a revision pair with a cell removed
(bit 5), a pair parted by 0.108 um (bit 3), a whole group removed (21
registers then beyond 25 um, the farthest at 27.4 um), a register moved
99.2 um from every group, and one fault for each of the other rules; on
the tile, a quarter group removed, the loop's group moved 12 um and a
quarter group moved out of its quarter.

The power check of the third pass reused the gate-level simulation built in
the second pass from layout r34k's netlists, since that simulation does not
depend on the netlists it reads, and it read 99.87% of the pins annotated
against 100% in a fresh build. Its ratios (14.9% and 13.7% idle, 38.5% and
37.7% at quarter load) are therefore not counted; the table gives those of
the release run r37, which built the simulation from layout r34m's netlists
in a clean checkout. Sign-off's own full-rate figures are not affected.

Sign-off's mutants and coverage passed on both levels with the REVISION
register in the RTL. Sign-off's design-rule deck ran on 151 of the top's 754
windows, as before; the other windows were not checked by the deck.
