.. ============================================================================
.. r16_release.rst : release 1.0.1 from a clean checkout of its commit
.. ============================================================================

=======================================================
r16 Release 1.0.1 from a clean checkout of its commit
=======================================================

1. Run
======

A fresh clone of the release commit 917fee0, with ``build/`` linked to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 NUM_CORES=8`` and then ``make handoff NUM_CORES=4``. The
sign-off target took 40 minutes and the whole run 41. CI ran ``.ci/run`` on
the same commit from a fresh clone with an empty ``HOME``.

The layout is that of release 1.0 (run r12), shown below. The top's final
DEF of this run is byte-identical to run r14's.

.. image:: r12_top_routed.png
   :width: 480

2. Result
=========

Both targets ended with exit 0. Both sign-off runs applied the release bars,
and their reports carry ``"release": true``. The verdict lines and the
project's own checks::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS opb_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 15.9% of 199105 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1936 flops
   SCAN-SHIFT PASS: 8 chains, 33129 flops
   FLAT-TIMING PASS at the slow corner
   FLAT-TIMING PASS at the fast corner
   floorplan-top: 30 passed, 0 failed
   SDC-CHECK PASS, sabal_mxu.func.sdc on sabal_mxu.v      (and the tile's, and both shift files)
   MODEL-CHECK PASS

The release bars that failed in release 1.0 now pass on the tile's own bench
alone: mutants 100% and control mutants 100% (20 of 20), lines and branches
100%. CI on the release commit ended with ``11 passed, 0 failed`` in 8
minutes 38 seconds.

The figures beside the README's are listed below. They equal runs r14 and
r15 in every digit shown.

==============================  ======================================
Figure                          Run r16
==============================  ======================================
Tile setup SS, hold FF          +22.6 ps, +12.8 ps
Top setup SS, hold FF           +36.9 ps, +5.1 ps
Tile power, top power           6.725 mW, 117.2 mW
Drop VDD, tile and top          0.121% and 1.864%, 1.99% together
Drop VSS, tile and top          0.123% and 0.909%, 1.03% together
Throughput, tile readout        16.0 MACs per cycle, 4 cycles
Tile ACCs per cycle             1.000
SLVT share                      15.9% of 199,105 cells
Port skew, clock skew (top)     8.1 ps, 26.9 ps
Die area, tile and top          2,659.5 um², 73,796.7 um²
==============================  ======================================

The hand-off file list equals run r14's in every size and checksum but four
files. The two supply lists carry the new power and drop figures, and the two
GDS files differ in the dates of their records.

3. Not run
==========

Nothing of ``make signoff`` or ``make handoff`` was left out. The ECO of
release 1.1 in ``eco/`` is not part of this commit's sign-off.
