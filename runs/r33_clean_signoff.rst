.. ============================================================================
.. r33_clean_signoff.rst : release 2.1 signed off again from a clean checkout
.. ============================================================================

==========================================================
r33 Release 2.1 signed off again from a clean checkout
==========================================================

1. Run
======

Commit 5f3d36b adds to release 2.1 the equivalence steps of ``make
signoff`` and the record file written in run r32, and changes no source of
the design. A fresh clone of it, with ``build/`` linked to an empty cache
folder, built both levels (``make tile-final top-final top-timing``, 6 min
38 s), then ran ``make signoff SIGNOFF_FLAGS=--release`` (66 min) and
``make handoff`` (3 min). The routed top's DEF and both final netlists are
byte-identical to those of run r31, so the layout is the one shown in that
record (``runs/r31_top_routed.png``).

.. image:: r31_top_routed.png
   :width: 320

2. Verdicts and own checks
==========================

Every configuration passed with the release bars, whose record check now
compares against the figures that run r32 wrote from this layout, and every
own check passed::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 18.5% of 198174 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1771 flops
   SCAN-SHIFT PASS: 8 chains, 30964 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   floorplan-top: 30 passed, 0 failed
   tile-equiv: exit 0 after 5 s      (routed tile, EQUIVALENT)
   top-equiv: exit 0 after 10 s      (routed top, EQUIVALENT)
   power-ratios: pass

``make handoff`` passed its model and constraint checks, and both LEFs are
byte-identical to those of run r31 and so to release 2.0's. The power
check gave the figures of run r31 to the last digit printed, for example
idle over full rate 0.1435 at 889 ps and 0.1325 at 800 ps, and sign-off's
full rate 109.4151 and 121.4579 mW against caps of 109.4460 and 121.4820.

3. Not run or not met
=====================

* Sign-off's full-rate power stands 0.03 mW under its cap at 889 ps and
  0.02 mW under it at 800 ps, as in run r31.
* Sign-off's deck checked 151 of the top's 754 windows, as in earlier runs.
