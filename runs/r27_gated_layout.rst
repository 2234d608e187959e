.. ============================================================================
.. r27_gated_layout.rst : clock-gated RTL laid out at 800 ps and measured
.. ============================================================================

=============================================================
r27 Clock-gated RTL laid out at 800 ps, signed off, measured
=============================================================

1. Run
======

The RTL of commits 289d207 and f778ec1 gates the tile's multiply stages S1
to S9, P1's broadcast registers and R1 to R3 of each Barrett lane by the
valid of the stage before (Sabal-MXU specification, section 11). Both levels
were built to GDS with the 800 ps constraints (``make tile-final``, ``make
top-final``), the top several times while its clock structure was worked
out. The final layouts were signed off with ``--record`` in
``mxu_tile_1250``, ``mxu_tile``, ``sabal_mxu_1250`` and ``sabal_mxu``, and
measured with the power check (``make power``), flat timing at both periods,
the stage tables after the clock tree and after routing, the gates' leads,
and the scan, reset, latency, SLVT and floorplan checks. The routed top is
shown below (``runs/r27_top_routed.png``).

.. image:: r27_top_routed.png
   :width: 320

2. Layouts that failed
======================

Each layout below decided a change, and the next was built with it.

1. The first top hung every gate in the register tree. The crossing
   registers came out from -108.8 to +12.1 ps of their tiles at SS, since
   P1's gated banks stood a gate's lead behind, and the routed ECO moved a
   resized R0 leaf buffer 60 um off its registers (``u_readout.selected``
   up to 43.8 ps late). The gates went onto taps of their own, the crossing
   balance aimed at the latest register rather than the middle of the
   spread, and the ECO held clock cells and registers while legalizing.
2. With P0 on gates, sign-off's clock check (``--only clocks``) failed::

      fail port_skew/func/SS/clk: 0.085873 ns (at most 0.04), u_ingress.tag_p0[2]$_DFF_P_/CLK
           at 0.2939, mean 0.3798; 278 of 415 port registers over

   An early tap for the port gates and padding of each bank brought the
   port registers within -24.3 to +8.4 ps of their mean after the tree, but
   the routed hold repair put up to six buffers on the operand inputs::

      Startpoint: opb_data[97] (input port clocked by clk)
      Endpoint: u_ingress.opb_p0[97]$_DFF_P_
                            -38.8   slack (VIOLATED)

   P0 and R4's result went back on enables (commit f778ec1).
3. Each lane's modulus copy behind one gate of 132 registers stood far
   behind the lane's Barrett banks; after the tree ``modulus copy into R1
   to R3`` read -186.1 ps (``u_readout.mu_held[49]`` to ``qhat[14]``) and
   the routed top -109.9 ps. The copies went back on their LOAD enable.
4. Delay cells named after a gate took its escaped name, which broke
   sign-off's parasitic files (``STA-1670 ... SS.spef line 34186, syntax
   error``). They are now named with plain characters.
5. A trial with the Barrett gates back in the register tree, after the
   final layout, gave 14,335 hold buffers, setup -17.0 ps and hold -60.0 ps,
   and was dropped.

3. Final layouts
================

The worst setup path of each stage at 800 ps at SS is given below, after
the clock tree on estimated wires (``make tile-cts-stages``, ``make
top-cts-stages``) and routed with extracted wires (``make
tile-final-stages``, ``make top-final-stages``), as path delay and slack in
ps; a row of two stages gives the worse. The tile's whole routed layout has +19.0 ps and the top's +6.3 ps.

===================================  ================  ================
Stage                                After the tree    Routed
===================================  ================  ================
Tile S0, ports to input registers    89.9, +78.1       98.6, +80.2
Tile S1 to S9 gate enables           17.4, +528.0      16.6, +532.5
Tile S1, T Booth rows                654.0, +20.9      619.0, +24.9
Tile S2, S3                          623.1, +26.1      629.5, +33.9
Tile S4, m Booth rows                647.3, +17.0      639.5, +24.5
Tile S5, S6                          634.2, +26.9      626.2, +38.5
Tile S7, U Booth rows                623.9, +23.0      635.1, +26.0
Tile S8, S9                          651.4, +20.1      641.5, +32.0
Tile S10, accumulate loop            639.1, +24.2      634.5, +28.0
Tile S10 entry gates, S11 gate       14.9, +552.8      14.6, +554.8
Tile S11 to ports                    46.3, +71.1       43.9, +81.7
Top operands into P0                 111.4, +48.3      181.5, +6.3
Top command into P0                  133.3, +144.2     218.9, +72.3
Top P1 gate enables                  379.2, +65.5      371.2, +64.2
Top P1 decode and broadcast          561.1, +69.7      540.4, +93.6
Top P1 to S0 broadcast               485.4, +64.2      428.8, +103.6
Top S11 to R0 readout                451.2, +157.0     484.6, +123.7
Top R0 row select                    580.4, +90.0      573.2, +109.5
Top R1 to R3 gate enables            91.5, +328.1      211.4, +199.0
Top R1 quotient estimate             749.8, +6.1       579.0, +20.4
Top modulus copy into R1 to R3       739.2, +12.5      582.2, +22.2
Top R2, R3                           588.1, +47.2      609.5, +48.5
Top R4 to ``res_*``                  111.6, +47.0      125.6, +7.5
===================================  ================  ================

P0 has no gate-enable path, since P0 loads in every cycle. The operand
inputs lose 42 ps from the tree to routing to the hold buffers that the
routed repair adds on them. The gates' leads (``make tile-gate-leads``,
``make top-gate-leads``) are listed below.

==========================  ======  ==============  ==============
Gates                       Count   Lead at SS      Lead at FF
==========================  ======  ==============  ==============
Tile, all                   28      54.8 to 96.7    31.4 to 53.5
Top, P1 broadcast           9       142.2 to 187.4  78.9 to 103.7
Top, Barrett R1 to R3       12      26.6 to 180.8   14.9 to 111.5
==========================  ======  ==============  ==============

The lowest Barrett figure (``u_barrett_2`` R1, one register counted) is a
gate whose subtree holds a cell that the report does not walk through, so
that bank was not measured in full. The sign-off verdicts and the figures
against release 2.0 (runs r24 and r26) follow.

The four whole sign-off runs with ``--record`` ended as below, and the
project's own checks as listed after them::

   SIGNOFF PASS mxu_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 19.0% of 205601 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   floorplan-top: 30 passed, 0 failed
   FLAT-TIMING FAIL: 1 crossing checks failed      (slow, both periods; and setup -0.9 ps at 800 ps)
   FLAT-TIMING FAIL: 3 crossing checks failed      (fast, both periods)
   power-ratios: OPEN, listed in the pending list (power_signoff_889, power_signoff_800)

The SLVT share was 12.0%, 17.1%, 19.9% and 19.8% of the tile's cells after
synthesis, placement, the tree and routing, and 18.6%, 19.1% and 19.0% of
the whole design after the top's placement, tree and routing.

=============================  ==================  ==================
Figure                         Release 2.0         This run
=============================  ==================  ==================
Setup at SS, 889 ps            tile +110.7, top    tile +109.1, top
                               +44.3 ps            +36.3 ps
Setup at SS, 800 ps            tile +21.7, top     tile +20.1, top
                               +13.3 ps            +5.3 ps
Hold at FF                     tile +13.8, top     tile +12.6 (a scan
                               +8.4 ps (a modulus  input in S1), top
                               copy's scan input)  +4.1 ps (operand
                                                   input into P0)
Crossing skew, every pair      at most 12.8 ps     broadcast -25.9 to
                                                   +15.7, readout -10.8
                                                   to +16.3 ps
Clock gates                    tile 19, top 0      tile 28, top 21
Placed cells                   196,004             205,601 (tile 10,892,
                                                   top 31,329)
Top hold buffers               1,958               6,871
Tile synthesized area          1,403.4 um²         1,404.5 um²
SLVT, whole design             17.9%               19.0%
Full-rate power, sign-off      107.3, 119.1 mW     111.1, 123.3 mW
Tile power, sign-off           6.10, 6.77 mW       6.24, 6.94 mW
=============================  ==================  ==================

Power from the power check, each figure over its window from the first to
the last accepted command, at 889 ps and at 800 ps:

===============  ==================  ==================  ================
Case             Release 2.0 (r26)   This run            Target
===============  ==================  ==================  ================
Full rate        109.7, 117.6 mW     111.4, 122.3 mW
Quarter load     115.7, 124.2 mW     42.3, 45.6 mW
Idle             112.0, 120.1 mW     15.8, 16.0 mW
Quarter / full   105.4%, 105.6%      38.0%, 37.3%        at most 40%
Idle / full      102.1%, 102.2%      14.2%, 13.1%        at most 15%
===============  ==================  ==================  ================

4. Diagnosis
============

The gates do what the plan asked of them: idle power falls from 112.0 to
15.8 mW at 889 ps, and quarter load from 115.7 to 42.3 mW. P1's gates
alone hold the tiles' inputs still, so P0 loading in every cycle costs only
its own 270 registers.

Full-rate power rose instead of falling. Sign-off counts each tile at its
own bench's workload, an ACC in every cycle, in which every gate is open.
Its instance power at 800 ps, against release 2.0's, is given below in mW,
with the instance counts.

====================  ================  ================  ==========
Tile                  Release 2.0       This run          Change
====================  ================  ================  ==========
Clock gates           0.016 (19)        0.056 (28)        +0.040
Clock buffers         0.686 (103)       0.716 (100)       +0.030
Hold buffers          0.185 (1,189)     0.280 (1,447)     +0.095
Registers             2.606 (1,771)     2.597 (1,771)     -0.009
Other cells           3.276             3.286             +0.010
====================  ================  ================  ==========

The 0.165 mW a tile come to 2.65 mW over the 16 tiles, against the 2.38 mW
that 2% of 119.1 mW allows. Most of it is hold buffers between stages
behind different gates, which lose the common clock path below the gates
(review P5). The top's own figure rose from 10.76 to 12.33 mW: its
registers draw 0.92 mW less, but its clock buffers 0.58 mW more (185 to
475, with the taps and their padding), its gates 0.04 mW, its hold buffers
0.84 mW more (1,958 to 6,871) and its other cells 1.03 mW more. P1 and the
Barrett lanes hang on taps off the clock root, so a path from P0 into P1 or
from R3 into R4 shares only the root with its capture clock and pays OCV on
the rest of both trees in hold, and the P0 to P1 buffers switch with the
operands in every cycle.

The crossing skew misses 15 ps on both crossings. The routed top's own view
of the crossing registers against their tiles spans -17.9 to +14.8 ps,
and the tile's input registers spread a further few ps within each tile.
Each gated bank's subtree differs between SS and FF: ``tile_a[26]``'s bank
is 17.9 ps late at SS and 1.1 ps at FF, so no delay on its leaf serves both
corners.

5. Not run or not met
=====================

* Sign-off's full-rate power is over its cap at both grades (section 3).
* Flat timing fails: the crossing skew above, and setup of -0.9 ps at SS at
  800 ps on ``opa_data[27]`` to ``u_ingress.opa_p0[27]``, which the top's
  own timing with the tile's view gives +6.3 ps, because flat timing takes
  the port budget from a mean arrival over both levels.
* ``make handoff`` passed on these layouts (model check within 0.7 ps at
  SS), and both levels' LEFs are byte-identical to release 2.0's. No
  release was made, and ``make signoff`` was not run from a clean checkout:
  the layouts were built and signed off in the working build folder.
* The power check took the top's TT parasitics from the ``sabal_mxu_1250``
  run, which extracts the same layout as ``sabal_mxu``.
