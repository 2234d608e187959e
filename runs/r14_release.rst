.. ============================================================================
.. r14_release.rst : release 1.0 from a clean checkout of its commit
.. ============================================================================

=====================================================
r14 Release 1.0 from a clean checkout of its commit
=====================================================

1. Run
======

A fresh clone of the release commit a547149, with ``build/`` linked to an
empty cache folder, ran ``make signoff SIGNOFF_CORES=6 NUM_CORES=8`` and then
``make handoff NUM_CORES=4``, as run r13 did on commit aa69132. Its wall time
was 51 minutes. CI ran ``.ci/run`` on the same commit from a fresh clone with
an empty ``HOME``.

The routed top is that of run r12, shown below.

.. image:: r12_top_routed.png
   :width: 480

2. Result
=========

Both targets ended with exit 0. The verdict lines::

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

CI on the release commit ended with ``11 passed, 0 failed`` in 9 minutes 11
seconds, the top's placed floorplan check included (30 passed, 0 failed).

Every figure of both sign-off reports equals run r13's, and the top's final
DEF is byte-identical, so the README's figures stand as they are:

==============================  ======================================
Figure                          Runs r13 and r14
==============================  ======================================
Tile setup SS, hold FF          +22.6 ps, +12.8 ps
Top setup SS, hold FF           +36.9 ps, +5.1 ps
Drop, tile and top              0.12% (VSS), 1.86% (VDD)
SLVT share                      15.9% of 199,105 cells
Crossing skew, paths and pairs  5.1 ps at SS, 1.0 ps at FF; 10.4 ps
Die area, tile and top          2,659.5 um², 73,796.7 um²
Models against the layout       at most 1.2 ps, limit 5 ps
==============================  ======================================

The hand-off file list of this run equals run r13's in every size and
checksum but those of the two GDS files, which differ only in the dates that
their library and structure records carry; record by record, with the dates
left out, the files are the same.

3. Hand-off checks seen to fail
===============================

The constraint check failed on a copy of the top's functional SDC with a
misspelt port, a wrong reference pin and a truncated file, for example::

   FAIL while reading: [WARNING STA-0366] port 'opa_dta*' not found.
   SDC-CHECK FAIL: 2 findings, sabal_mxu.func.sdc on sabal_mxu.v   (exit 1)

The model check failed on a fast model written without parasitics, whose
late clock-to-output was 154 ps off.

4. Not run
==========

The release bars (``SIGNOFF_FLAGS=--release``) were not part of this run. A
release run of the tile on the same layout, recorded with run r13, failed
only on the control mutants that its design bench alone catches (13 of 20),
as the README's open points state.
