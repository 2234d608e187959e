.. ============================================================================
.. r21_grade_placement.rst : both levels placed at 800 ps, paths against it
.. ============================================================================

=====================================================================
r21 Release 1.2 placed at 800 ps, and its paths against that period
=====================================================================

1. Run
======

The RTL of release 1.2 was synthesized and placed at both levels with the
constraints of the 1.25 GHz grade (``make GRADE=1250 tile-place tile-stages``
and ``make GRADE=1250 top-scan top-stages``), with scan flops swapped in,
the chains stitched, clock gates, 5% OCV and 27 ps of setup uncertainty. The
clocks are ideal, since no tree is built before the tree stage. The top reads
the routed tile of run r19 through its abstract and SS timing view. No stage
after placement was run at 800 ps.

``make tile-stages`` gave the same table for the tile placed at 889 ps, and
``make top-slack-list`` timed the routed top of run r19 and both levels flat
at 889 ps and again on the same layout with the 800 ps constraints. Every
figure below is at SS.

The tile's netlist at 800 ps is larger than at 889 ps, and at the flow's 58%
it would have sized the tile at 185 rows, a die of 52.11 um (2,715 um²) over
the 2,660 um² goal, which would move the top's tile grid. The grade's tile
therefore starts at 59%, which keeps the outline of 183 rows and 51.57 um.

2. Tile
=======

The synthesized tile against its area budget (design review, G1) is given
below.

=============  ==========  ============  ===========  ===============================
Period         Cells       Cell area     SLVT share   Share of the 49.41 um core
=============  ==========  ============  ===========  ===============================
889 ps         8,898       1,418.5 um²   15.1%        58.1%
800 ps         9,122       1,441.9 um²   20.8%        59.1%, 23.4 um² over the budget
=============  ==========  ============  ===========  ===============================

The worst setup path of each stage of the placed tile is listed below, with
estimated wires. Path delay runs from the launching register's output to the
capturing pin.

===============================  ====================  ====================
Stage                            889 ps: path, slack   800 ps: path, slack
===============================  ====================  ====================
S1, T byte products              749.6, +25.2          642.9, +42.4
S2, T carry-save                 162.9, +590.0         137.0, +518.1
S3, T carry-propagate add        731.7, +42.7          644.5, +31.0
S4, m byte products              732.7, +31.1          589.8, +34.3
S5, m carry-save                 148.7, +594.3         151.3, +499.9
S6, m carry-propagate add        753.6, +26.5          627.7, +50.9
S7, U byte products              740.0, +24.6          661.3, +24.1
S8, U carry-save                 253.0, +495.7         265.8, +380.9
S9, U carry-propagate add        747.1, +34.3          639.9, +36.0
S10, accumulate loop             657.2, +106.3         592.0, +93.8
S10, read register               325.7, +449.3         358.2, +326.5
S11, read data register          18.2, +743.9          12.7, +653.9
===============================  ====================  ====================

The placed tile meets 800 ps with +24.1 ps and no failing endpoint of 3,937,
and hold at SS is +7.1 ps. Synthesis at 800 ps bought that with about 100 ps
off every byte-product and carry-propagate stage, paid in area and SLVT: the
placed tile holds 9,646 cells at 67.1% of its core, and 28.1% of them are
SLVT, over the limit of 28%. At 889 ps the same stages leave +17.6 to +39.1 ps
once routed (section 4), so the routed tile will lose part of this margin.

3. Top
======

The placed and stitched top at 800 ps is shown below (``runs/r21_top_placed_800.png``).

.. image:: r21_top_placed_800.png
   :width: 320

The worst setup path of each interface and stage is listed below.

===================================  ==========  ===========
Interface or stage                   Path (ps)   Slack (ps)
===================================  ==========  ===========
Operands in, to P0                   116.8       +105.0
``cmd_valid`` to P0 operand enables  208.5       +131.5
Command in, to P0                    212.6       +122.5
``cmd_ready``, ``cmd_err`` out       181.8       +141.0
Results out, from R4                 101.3       +81.6
P1 to S0 broadcast                   479.4       +82.9
S11 to R0 readout                    352.7       +261.8
R0 row select                        596.4       +89.3
R1 quotient estimate                 648.2       +21.7
Modulus copy into R1 to R3           646.5       +34.9
R2 multiply-subtract                 632.0       +36.9
R3 remainder and correction          619.4       +36.5
Register port                        506.7       +2,436.2
Crossings, clk to reg_clk            24.8        +688.7
Crossings, reg_clk to clk            142.8       +558.8
Scan out of a tile to its port       456.1       −118.7
===================================  ==========  ===========

The one failing endpoint is ``u_tile_3_3/scan_out[0]`` to ``scan_out[7]``
in the functional mode, against 40% of the period outside. The placed top of
release 1.2 has it at −65.4 ps at 889 ps too, and the routed top meets it, so
the later stages repair it. The placed figures are optimistic: the clocks are
ideal and no hold buffer is in yet, and the ``cmd_valid`` enables that read
+131.5 ps here read −44.8 ps on the routed layout (section 4). The top holds
24,207 cells, 31.6% of them SLVT (18.4% at 889 ps), also over the limit of
28%, and global placement ended at an overflow of 0.097.

4. Paths short of 800 ps
========================

``make top-slack-list`` lists every path with under 89 ps of setup slack at
889 ps, each with its slack on the same routed layout under the 800 ps
constraints, in ``build/sabal_mxu/final/slack_top.txt`` (routed top with the
tile's view) and ``slack_flat.txt`` (both levels flat). The summary of the
flat list is below, worst first, with the worst slack before and after.

==================================  =======  ========  ========  =======
Interface or stage                  Paths    889 ps    800 ps    Failing
==================================  =======  ========  ========  =======
Tile S7, U byte products            1,056    +17.7     −71.3     1,056
Tile S4, m byte products            368      +23.0     −66.0     368
Tile S1, T byte products            1,248    +23.2     −65.8     1,248
Tile S6, m carry-propagate add      48       +25.5     −63.5     48
R3 remainder and correction         117      +27.7     −61.3     117
R1 to R3 from the modulus copy      54       +28.1     −60.9     54
Tile S3, T carry-propagate add      176      +32.4     −56.6     176
Tile S9, U carry-propagate add      48       +39.1     −49.9     48
``cmd_valid`` to P0 operand         68       +39.2     −49.8     68
enables
Command in, ``cmd_valid`` to P0     5        +44.9     −44.1     5
R1 quotient estimate                6        +50.7     −38.3     6
R2 multiply-subtract                20       +64.4     −24.6     20
R0 row select                       3        +69.2     −19.8     3
Tile S10, accumulate loop           562      +74.4     −14.6     562
Operands in, to P0                  251      +32.9     +1.9      0
Results out, from R4                5        +78.5     +47.5     0
==================================  =======  ========  ========  =======

In all, 4,035 paths are under +89 ps at 889 ps and 3,779 of them fail at
800 ps. A few lines of the flat list::

   stage                                before    after     path   start -> end
   tile S7 U byte products                17.7    -71.3    742.5   u_tile_3_1/q[2]$_DFF_P_/QN -> u_tile_3_1/u_montmul.s7_u_part0[20]$_DFF_P_/D
   R3 remainder and correction            27.7    -61.3    710.5   u_readout.u_barrett_0.partial_carry[11]$_DFF_P_/QN -> u_readout.u_barrett_0.result[31]$_DFF_P_/D
   modulus copy into R1 to R3             28.1    -60.9    733.4   u_readout.mu_held[3]$_DFFE_PP_/QN -> u_readout.u_barrett_1.qhat[12]$_DFF_P_/D
   cmd_valid to P0 operand enables        39.2    -49.8    355.3   cmd_valid -> u_ingress.opa_p0[65]$_DFFE_PP_/D

The routed top with the tile's view gives the same top groups with 488
paths, 248 of them failing at 800 ps, and reads 5 ps better than flat
timing on the command paths (``cmd_valid`` to the P0 operand enables
+44.2 ps before, −44.8 ps after). Tile paths appear only in flat timing.

The two known misses of the design review (G2) are there. ``cmd_valid`` to
the P0 operand enables had +36.8 ps in release 1.1 and has +39.2 ps flat in
this layout (+44.2 ps in the routed top); at 800 ps it fails by 49.8 ps. The
worst Barrett paths are R3's remainder and correction (+27.7 ps) and the
modulus copy ``mu_held`` into R1's quotient estimate (+28.1 ps), which fail
by 61.3 ps and 60.9 ps; sign-off's own timer gives the modulus copy +36.7 ps
at 889 ps. R1 from the row select and R2 follow at −38.3 and −24.6 ps. The
command's other P0 registers fail too (−44.1 ps), since they share
``cmd_valid`` with the operand enables. The operands and results pass at
800 ps, because their outside budget falls with the period.

5. Not run
==========

No tree, routing or sign-off was run at 800 ps, so no hold, drop or power
figure of the grade exists yet. The SLVT share of both placements is over the
limit; the grade's synthesis must bring it back. The flat figures at 800 ps
are those of the 889 ps layout; a tile laid out at 800 ps will differ.
