.. ============================================================================
.. r23_grade_rtl.rst : RTL of the 1.25 GHz grade, synthesized and placed
.. ============================================================================

==========================================================
r23 RTL of the 1.25 GHz grade, synthesized and placed
==========================================================

1. Run
======

Run r21 timed release 1.2 at 800 ps. The tile synthesized to 1,441.9 um²
against its budget of 1,418.5 um², both placements were over the SLVT limit
of 28%, and 3,779 flat paths failed. This run changed the RTL for speed
(Sabal-MXU specification, section 10.2), synthesized both levels at 800 ps
and placed them with the 800 ps constraints (``make tile-place tile-stages``
and ``make top-scan top-stages``), with scan flops swapped in, the chains
stitched, clock gates, 5% OCV and 27 ps of setup uncertainty. Clocks are
ideal at placement. Every figure is at SS.

2. Tile
=======

The first attempt reduced all 32 partial products of each multiply with
3:2 compressors, in eight levels. Synthesis gave 1,484.7 um², worse than
release 1.2, with a worst estimated slack of -38.8 ps in S4 and S1: eight
levels of the kit's full adder take about 500 ps at SS. It was not placed.
The multiplies were then written as radix-4 Booth rows (17 digits, one row
each, a sign constant, and ``T_hi`` for U), reduced to two rows in six
levels, with the carry-propagate adds split into a low and a high half over
the next two stages. Synthesis at 800 ps gave the figures below.

=====================  ==========  ============  ==========  ===========
Tile at 800 ps         Cells       Cell area     Registers   SLVT share
=====================  ==========  ============  ==========  ===========
Release 1.2 (r21)      9,122       1,441.9 um²   1,936       20.8%
Compressors only       9,784       1,484.7 um²   1,771       18.1%
Booth rows             8,874       1,403.4 um²   1,771       14.2%
=====================  ==========  ============  ==========  ===========

The tile's outline is sized from its netlist at 58%, and 1,403.4 um² rounds
to 182 rows, a die of 51.30 um. The first layout of the top on that tile
came out 284.47 um wide against 286.2 um, its M9 straps moved off the bump
positions, and sign-off's drop check stopped with "power.sources ... lies
on no wire of VDD". The row count is now held at the released outline's
183 rows (51.57 um), which the netlist fills to 57.5%, within the floorplan
check's window around 58%.

The SLVT share of the tile at each stage is listed below.

=================================  ==========  ===========
Tile stage                         Cells       SLVT share
=================================  ==========  ===========
Synthesis                          8,874       14.2%
Placement, repaired                9,403       16.2%
Clock tree, repaired               10,610      20.3%
Routed and filled                  10,642      19.4%
=================================  ==========  ===========

The worst path of each stage of the placed tile is given below, with
estimated wires. The placed tile meets 800 ps with +5.6 ps and no failing
endpoint.

===============================  ===========  ==========
Stage                            Path (ps)    Slack (ps)
===============================  ===========  ==========
S1, T Booth rows to two          652.8        +14.8
S2, T low half of the add        656.1        +28.1
S3, T high half, rounding        634.1        +32.9
S4, m Booth rows to two          625.8        +21.1
S5, m low half of the add        616.0        +52.8
S6, m high half of the add       627.1        +48.2
S7, U Booth rows to two          660.8        +5.6
S8, U carry of the low half      637.3        +36.2
S9, U high half of the add       642.8        +31.1
S10, accumulate loop             600.0        +86.0
S11, output to the pins          52.4         +92.9
===============================  ===========  ==========

Every stage now sits within about 90 ps of the period, since synthesis
spends spare time on area: the adds that had 380 to 580 ps to spare in the
carry-save stages now hold half of a carry-propagate add each.

3. Top
======

The top's changes are listed in the specification, section 10.2. Synthesis
at 800 ps with the tile as a black box gave the figures below.

=====================  ==========  ============  ==========  ===========
Top at 800 ps          Cells       Cell area     Registers   SLVT share
=====================  ==========  ============  ==========  ===========
Release 1.2 RTL        13,661      1,915.8 um²   2,195       18.1%
Grade RTL              13,334      1,966.1 um²   2,656       7.3%
=====================  ==========  ============  ==========  ===========

The top gains 461 registers, mostly the lanes' own copies of the modulus
constants and their triples, and loses the 270 enables of P0. Its scan
chains therefore hold 3,870 and 3,871 flops (16 tile segments of 885 and
886, and 328 or 329 of the top's own). The placed top holds 21,979 cells of
its own with 14.6% SLVT, and the placed design 16.0% of 172,427 cells.

The first placement of the top failed by -129.8 ps, on the scan output of
the last tile of chain 4 to ``scan_out[4]`` in the functional mode, as in
run r21: the repeaters that the scan stage puts on the new chain nets are
sized for slew alone. A setup pass now follows them, and the placed top
meets 800 ps with +56.5 ps. The worst path of each interface and stage is
given below.

===================================  ==========  ===========
Interface or stage                   Path (ps)   Slack (ps)
===================================  ==========  ===========
Operands in, to P0                   88.8        +119.3
Command in, to P0                    127.9       +204.3
``cmd_ready``, ``cmd_err`` out       184.0       +126.2
Results out, from R4                 100.3       +76.3
P1 to S0 broadcast                   500.3       +95.8
S11 to R0 readout                    541.9       +98.7
R0 row select                        588.5       +95.1
R1 quotient estimate                 628.4       +63.8
Modulus copy into R1 to R3           626.3       +56.5
R2 multiply-subtract                 606.7       +75.8
R3 remainder and correction          619.9       +61.3
Scan out of a tile to its port       242.3       +89.3
===================================  ==========  ===========

4. Function
===========

Both benches pass at 889 and 800 ps in all four configurations with the new
RTL, and sign-off's coverage and mutant checks pass at both levels. The
mutants left two survivors on the tile and one on the top:

- ``u_montmul.s2_t_low[11]`` stuck at 0 in the ``T_lo ≠ 0`` test, which
  random products almost never reach. The tile's directed case gained 32
  ACCs with a single bit of ``T_lo`` set, and the mutant is killed.
- The Booth digit 0 of q held at "one": q is odd, so that digit is always
  one and the mutant cannot be told apart with a valid modulus.
- Bit 8 of R1's first compressor row in lane 3 stuck at 0. Two entries on
  which it decides the result were appended to the top's directed case
  (design review, V1); the same blind spot remains for the other bits and
  lanes.

The tile's netlist count from operands to an entry stays 13, and the
four-state reset simulation passes at its four phases.

5. Not run
==========

No tree or routing was run in this record; run r24 continues from these
placements.
