.. ============================================================================
.. r13_clean_signoff.rst : make signoff and make handoff from a clean checkout
.. ============================================================================

===============================================================
r13 ``make signoff`` and ``make handoff`` from a clean checkout
===============================================================

1. Run
======

A fresh clone of commit aa69132, with ``build/`` linked to an empty cache
folder, ran ``make signoff SIGNOFF_CORES=6 NUM_CORES=8`` and then ``make
handoff NUM_CORES=4``. It synthesized both levels, took the tile and the top
to GDS, ran both whole sign-off runs with the outline goals in force, the
project's own checks, and wrote and checked the hand-off views. Its wall time
was 52 minutes, with other runs sharing the machine.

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
   FLAT-TIMING PASS (slow and fast)
   floorplan-top: 30 passed, 0 failed
   SDC-CHECK PASS (top and tile, func and shift)
   MODEL-CHECK PASS

The figures beside the README's are listed below. The top's layout is that of
run r12 (its DEF is byte-identical), and the tile's that of run r06.

==============================  ========================  =====================
Figure                          README (runs r06, r12)    Run r13
==============================  ========================  =====================
Tile setup SS, hold FF          +22.6 ps, +12.8 ps        +22.6 ps, +12.8 ps
Top setup SS, hold FF           +36.9 ps, +5.1 ps         +36.9 ps, +5.1 ps
Drop, tile and top              0.11% VDD, 1.86% VDD      0.12% VSS, 1.86% VDD
SLVT share                      15.9%                     15.9%
Crossing skew, paths and pairs  5.1 ps, 10.4 ps           5.1 ps, 10.4 ps
Die area, tile and top          2,659.5, 73,796.7 um²     2,659.5, 73,796.7 um²
Placed cells                    199,105                   199,105
Models against the layout       at most 1.2 ps            1.2 ps
==============================  ========================  =====================

Sign-off gives each level's worst rail, which for the tile is VSS at 0.116%
(VDD 0.114%). The tile's goal (at most 2,660 um²) passed in its first whole run with the
goal in force, and the record checks of both levels passed against
``runs/signoff.csv``.

3. Notes and what was not run
=============================

The tile's mutants pass with the tile's own bench counted: sign-off notes
that the top's bench alone, the tile's design bench, catches 96.7% of all
and 65.0% of the control mutants, and that only that bench binds at a
release. A release run (``--release``) of the tile on this layout failed on
that count alone, 13 of 20 control mutants. The equivalence of the final
netlists with the RTL rests on random cycles for 348 of 5,852 compare points
in the tile and 61 of 7,915 at the top. Sign-off's DRC ran on 151 of the top's
754 windows. CI was not part of this run.
