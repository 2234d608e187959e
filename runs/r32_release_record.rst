.. ============================================================================
.. r32_release_record.rst : release 2.1 layouts recorded, staged and proved
.. ============================================================================

=========================================================
r32 Release 2.1 layouts recorded, staged and proved
=========================================================

1. Run
======

Run r31 signed off release 2.1 with the release bars, which compare the
layout's figures with ``runs/signoff.csv``. Sign-off refuses its record
option together with those bars, and the top's rows of that file had been
written by runs of a few checks on the identical layout of run r30. This
run took the build of run r31 (commit 8cf14b8, the sources of release 2.1)
as it stood and made, in order:

* four whole sign-off runs with ``--record``, one configuration at a time
  (``mxu_tile``, ``mxu_tile_1250``, ``sabal_mxu``, ``sabal_mxu_1250``);
* the stage tables of both levels after the clock tree and after routing at
  800 ps (``make tile-cts-stages tile-final-stages``, ``make top-cts-stages
  top-final-stages``) and the tile's gate leads (``make tile-gate-leads``);
* the project's new equivalence runs on the routed netlists of both levels
  (``make tile-equiv`` and ``make top-equiv`` with the final netlists), and
  the top's on its placed and stitched netlist as CI runs it.

No stage of either layout was rebuilt, so the routed top is the one shown
in run r31's record (``runs/r31_top_routed.png``).

.. image:: r31_top_routed.png
   :width: 320

2. Whole sign-off with the record option
========================================

Every configuration passed, and each run wrote its figures to the record
file::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sabal_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sabal_mxu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The runs took 6, 6, 28 and 27 min. The record file changed in the rows
listed below. The tile's rows had still held the gated tile of run r27,
since the tile was never recorded after run r28 changed it, and the top's
wire length came from run r30's build, whose netlist equals the release's
but whose routes differ slightly. Run r31's record check had passed against
the older figures within its tolerances. The other rows were written again
with the values they held.

==========================  =======================  =====================
Figure                      Before (runs r27, r30)   Release layout
==========================  =======================  =====================
Tile cell area              1,716.5 um²              1,691.2 um²
Tile wire length            38,528 um                38,344 um
Tile hold at FF             +12.6 ps                 +8.2 ps
Tile setup, 889 / 800 ps    +109.1 / +20.1 ps        +108.5 / +19.5 ps
Tile power, 889 / 800 ps    6.24 / 6.94 mW           6.20 / 6.89 mW
Top wire length             346,797 um               343,740 um
==========================  =======================  =====================

3. Stage tables
===============

The worst setup path of each stage of the tile at 800 ps at SS is given
below, after the clock tree with estimated wires and routed with extracted
wires, as path delay and slack in ps.

=================================  ================  ================
Tile stage                         After the tree    Routed
=================================  ================  ================
S0, ports to input registers       100.4, +77.0      126.0, +57.4
Synchronous reset                  160.1, +16.9      159.4, +19.0
S1 to S9 gate enables              16.8, +528.3      16.6, +532.9
S1, T Booth rows to two            654.1, +20.9      618.0, +24.5
S2, T low-half add                 623.0, +26.3      616.2, +35.7
S3, T high-half add, rounding      636.4, +29.0      628.6, +36.5
S4, m Booth rows to two            646.1, +16.2      643.8, +19.7
S5, m low-half add                 616.7, +35.7      607.1, +48.0
S6, m high-half add                634.5, +26.1      625.3, +38.7
S7, U Booth rows to two            627.7, +24.2      635.8, +25.5
S8, U low-half carry               638.9, +25.5      633.6, +32.2
S9, U high-half add                642.5, +28.6      641.8, +30.5
S9, entry enables and controls     120.9, +513.1     124.0, +517.4
S10, entry gate enables            14.9, +552.8      14.6, +555.1
S10, accumulate loop               639.0, +24.0      632.4, +29.3
S10, read register                 311.2, +366.8     308.4, +369.3
S11, output gate enable            12.2, +603.7      12.1, +606.9
S11, output register to pins       46.1, +70.5       43.9, +80.4
Modulus registers                  140.1, +506.8     133.1, +509.6
=================================  ================  ================

The top's stages follow, timed with the tile's view. P0 loads in every
cycle, so it has no gate-enable path; its row is the only control register
of P0, ``valid_p0``. After routing no endpoint of the modulus copies has its
worst path from the copies themselves, so that row is empty there.

=================================  ================  ================
Top stage                          After the tree    Routed
=================================  ================  ================
Operands in, to P0                 144.5, +39.7      132.6, +22.6
Command in, to P0                  133.7, +146.2     166.5, +103.7
P0 command register                74.8, +553.5      82.5, +559.3
P1 broadcast gate enables          420.7, +51.5      413.3, +76.3
P1 decode and broadcast            542.3, +45.1      615.0, +44.2
P1 depth guard                     549.7, +122.6     564.0, +100.3
P1 to S0 broadcast                 508.1, +46.0      461.3, +66.2
S11 to R0 readout                  466.5, +113.5     464.8, +134.9
R0 row decode                      425.7, +241.5     487.9, +158.1
R0 row select                      574.2, +48.1      592.5, +120.9
R1 to R3 lane gate enables         95.4, +278.9      165.7, +287.8
R1 quotient estimate               619.2, +39.9      626.0, +10.6
Modulus copy into R1 to R3         627.2, +15.0      -
R2 multiply-subtract               601.9, +29.9      599.8, +23.0
R3 remainder and correction        615.8, +15.3      602.0, +28.7
R4 result register enable          385.3, +277.0     364.7, +299.7
Readout pipes, modulus copies      612.0, +24.3      611.3, +24.8
R4 to ``res_*``                    128.5, +45.5      132.6, +29.7
=================================  ================  ================

Sign-off's own extraction gives the routed R1 path (``selected[121]`` to
``u_barrett_2.qhat[10]``) +6.3 ps, the top's figure at 800 ps. The gates'
leads on the routed layouts are given below, in ps.

==========================  ======  ==============  ==============
Gates                       Count   Lead at SS      Lead at FF
==========================  ======  ==============  ==============
Tile, all                   28      54.8 to 96.3    31.4 to 53.3
Top, P1 broadcast           9       105.3 to 162.5  62.0 to 90.2
Top, Barrett R1 to R3       12      60.1 to 208.0   34.1 to 130.8
==========================  ======  ==============  ==============

4. Equivalence
==============

The project's equivalence runs proved, with ``scan_en`` (and at the top
``scan_mode``) held at 0:

* the routed tile netlist equal to the tile's RTL, in 4 s;
* the routed top netlist equal to the top's RTL with the 16 tiles compared
  at their pins and their scan inputs tied low as the RTL ties them, in
  14 s;
* the top's netlist after placement and scan stitching equal to its RTL in
  the same way, in 11 s.

The top's job lists both clocks and so does not look for glitches on clocks
and resets; sign-off's crossing check covers the crossings. A copy of the
routed top netlist with one ``AND2x2`` turned into an ``OR2x2``
(``_16022_``) ended not equivalent (exit 1), so the check fails on a bad
netlist.

CI, which now runs the top's equivalence as its thirteenth step, passed 13
of 13 steps in 15 min 18 s on commit fe1048a from a fresh clone with an
empty home folder.

5. Not run or not met
=====================

* ``make signoff`` and ``make handoff`` were not run again; run r31 is the
  release run of these layouts. The whole sign-off runs here were made on
  run r31's build folder, not on a fresh clone.
* Sign-off's full-rate power still stands 0.03 mW under its cap at 889 ps
  and 0.02 mW under it at 800 ps.
