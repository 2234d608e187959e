.. ============================================================================
.. r22_release.rst : release 1.2 from a clean checkout of its commit
.. ============================================================================

=====================================================
r22 Release 1.2 from a clean checkout of its commit
=====================================================

1. Run
======

A fresh clone of the release commit 1a2ca01, with ``build/`` linked to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 NUM_CORES=8`` and then ``make handoff NUM_CORES=4``. The
sign-off target built both levels from the sources, signed both off with the
release bars, and ran the project's own checks. It took 40
minutes and the whole run 44. CI ran ``.ci/run`` on the same
commit from a fresh clone with an empty ``HOME``, beside the release run.

A first release commit (d52f860) held the third layout of run r19. Its CI
failed the floorplan check of the placed top, and its release run was
stopped after the tile's sign-off; run r19 gives the cause and the fix.

2. Result
=========

Both targets ended with exit 0, and both sign-off reports carry
``"release": true``. The verdict lines and the project's own checks::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 16.3% of 199454 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1936 flops
   SCAN-SHIFT PASS: 8 chains, 33143 flops
   FLAT-TIMING PASS at the slow corner      (and the fast corner)
   floorplan-top: 30 passed, 0 failed
   SDC-CHECK PASS, sabal_mxu.func.sdc on sabal_mxu.v      (and the tile's, and both shift files)
   MODEL-CHECK PASS

CI on the release commit ended with ``12 passed, 0 failed`` in 15 minutes
42 seconds, on 4 cores beside the release run.

The tile repeats: its final DEF and netlist are byte-identical to those of
release 1.1 (run r18), and its GDS differs from it only in the dates of the
library and its cells. The top's final DEF is byte-identical to that of
run r19, and so are the figures, listed below against release 1.1.

==============================  ========================  ========================
Figure                          Release 1.1 (r18)         Release 1.2 (r22)
==============================  ========================  ========================
Setup at SS, hold at FF         +36.8 ps, +4.0 ps         +36.7 ps, +2.6 ps
Power, drop VDD, drop VSS       117.2 mW, 1.860%,         117.4 mW, 1.251%,
                                0.910%                    0.698%
Mutants, control mutants        100%, 100%                100%, 100%
Lines, branches                 100%, 100%                100%, 100%
Throughput                      16.0 MACs per cycle       16.0 MACs per cycle
Port skew at SS                 7.9 ps                    10.3 ps
Crossing skew, every pair       10.4 ps                   12.3 ps
Placed cells with the tiles     199,188                   199,454
==============================  ========================  ========================

The tile gives +22.6 ps setup at SS and +12.8 ps hold at FF, 6.725 mW and a
drop of 0.121% (VDD) and 0.123% (VSS), as in runs r18 and r19.

The hand-off LEF of the top is byte-identical to release 1.1's (run r18), so
the pin names, layers and positions and the outline are unchanged. The scan
list gives chain 0 with 4,142 flops and chains 1 to 7 with 4,143.

3. Not run
==========

Nothing of ``make signoff`` or ``make handoff`` was left out. The commits
after the release commit change run records and the README's status only.
