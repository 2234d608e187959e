.. ============================================================================
.. r25_release.rst : release 2.0 from a clean checkout of its commit
.. ============================================================================

=====================================================
r25 Release 2.0 from a clean checkout of its commit
=====================================================

1. Run
======

A fresh clone of the release commit 2e3e337, with ``build/`` linked to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=10 NUM_CORES=8`` and then ``make handoff NUM_CORES=8``. The
sign-off target built both levels from the sources, signed off all four
configurations with the release bars, and ran the project's own checks.
The whole run took 60 minutes. CI ran ``.ci/run`` on the same commit from another fresh clone with
an empty ``HOME`` and 4 cores, beside a first release run.

That first release run used a clone in a folder beside which no locked
files stand, so sign-off judged its lock check not applicable (``not
applicable: lock``). It was stopped after the tiles' sign-off, and the run
was made again from a clone beside them, where the lock check passes.

2. Result
=========

Both targets ended with exit 0, and every sign-off report carries
``"release": true``. The verdict lines and the project's own checks::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.9% of 196004 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   FLAT-TIMING PASS at the slow corner      (800 ps and 889 ps)
   FLAT-TIMING PASS at the fast corner      (800 ps and 889 ps)
   floorplan-top: 30 passed, 0 failed
   SDC-CHECK PASS, sabal_mxu.func_1250.sdc on sabal_mxu.v      (and the func and shift files, both levels)
   MODEL-CHECK PASS

The tile's and the top's DEF and netlist are byte-identical to those of run
r24, so every figure of run r24 stands for the release. CI passed 12 of 12
steps in 16 min 59 s::

   === floorplan-top-placed: pass
   12 passed, 0 failed

3. Not run
==========

Nothing of ``make signoff`` or ``make handoff`` was left out. Sign-off's
deck checked 151 of the top's 754 windows, as in run r24.
