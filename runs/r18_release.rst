.. ============================================================================
.. r18_release.rst : release 1.1 from a clean checkout of its commit
.. ============================================================================

=====================================================
r18 Release 1.1 from a clean checkout of its commit
=====================================================

1. Run
======

A fresh clone of the release commit eb77073, with ``build/`` linked to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 NUM_CORES=8`` and then ``make handoff NUM_CORES=4``. The
sign-off target built the tile and the released top from the sources, signed
both off, made the ECO of release 1.1 from the released top's database and
the patch, signed it off in its own configuration, and ran the project's own
checks on both tops. It took 68 minutes and the whole run 69. CI ran
``.ci/run`` on the same commit from a fresh clone with an empty ``HOME``.

The released top's final DEF is byte-identical to run r16's, and the ECO's
final DEF to run r17's. The ECO's new cells are shown in run r17.

2. Result
=========

Both targets ended with exit 0, and all three sign-off reports carry
``"release": true``. The verdict lines and the project's own checks::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_depth_tile: 31 passed; not applicable: antenna, rebuilt, faults
   released top, then ECO top:
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases, each top)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 15.9% of 199105 cells, limit 28%
   PASS SLVT share 15.9% of 199188 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1936 flops
   SCAN-SHIFT PASS: 8 chains, 33129 flops
   SCAN-SHIFT PASS: 8 chains, 33143 flops
   FLAT-TIMING PASS at the slow corner      (and the fast corner, each top)
   floorplan-top: 30 passed, 0 failed      (each top, the ECO's with chain 6 at 4,155)
   SDC-CHECK PASS, sabal_mxu.func.sdc on sabal_mxu.v      (and the tile's, and both shift files)
   MODEL-CHECK PASS

CI on the release commit ended with ``12 passed, 0 failed`` in 13 minutes
16 seconds, with the ECO's lock, design, bench, coverage and mutants on the
patched copy as its new step.

The figures beside the README's are listed below. They equal runs r16 and
r17 in every digit shown.

==============================  ======================  =======================
Figure                          Released top (1.0.1)    ECO top (1.1)
==============================  ======================  =======================
Setup SS, hold FF               +36.9 ps, +5.1 ps       +36.8 ps, +4.0 ps
Power, drop VDD, drop VSS       117.2 mW, 1.864%,       117.2 mW, 1.860%,
                                0.909%                  0.910%
Cells added, removed, rerouted                          90, 7, 211
Mutants, control mutants        100%, 100%              100%, 100%
Lines, branches                 100%, 99.0%             100%, 100%
Throughput                      16.0 MACs per cycle     16.0 MACs per cycle
Port skew, clock skew           8.1 ps, 26.9 ps         7.9 ps, 26.9 ps
Placed cells with the tiles     199,105                 199,188
==============================  ======================  =======================

The tile gives +22.6 ps setup at SS and +12.8 ps hold at FF, 6.725 mW and a
drop of 0.121% (VDD) and 0.123% (VSS), as in run r16.

The hand-off views of the top come from the ECO's database. Its LEF is
byte-identical to release 1.0.1's (run r16), and the scan list gives chain 6
with 4,155 flops and 4,243 inversions.

3. Not run
==========

Nothing of ``make signoff`` or ``make handoff`` was left out. Commits after
the release commit change run records, the design review's wording and the
tools' table of steps only.
