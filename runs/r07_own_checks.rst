.. ============================================================================
.. r07_own_checks.rst : flat timing, top scan shift and CI
.. ============================================================================

==========================================
r07 Flat timing, top scan shift and CI
==========================================

1. Run
======

The project's own checks that sign-off does not make were run on the routed
top of r06 and its 16 routed tiles, and CI was run once from a fresh clone
with an empty home folder.

2. Result
=========

The scan shift through the top's eight chains passed: each chain of 4,141 or
4,142 flops shifted its pattern with the length and polarity of the chain
list, and the chains hold all 33,129 scan flops. A netlist copy with an
inverter added in one link, and one with a link skipped, each failed.

Flat timing of both levels, with each tile copy's own parasitics, failed on
the crossing skew budget while every slack stayed positive. Its reports
read::

   slow   broadcast_hold_slack_ps    75.5   skew   44.7 ps
   slow   readout_setup_slack_ps    236.1   skew  -43.3 ps
   fast   broadcast_hold_slack_ps    32.0   skew   21.4 ps
   fast   readout_setup_slack_ps    525.7   skew  -19.3 ps

CI ran its ten steps in 8 minutes and ended ``10 passed, 0 failed``.

3. Diagnosis
============

The top's tree was balanced to the tile's insertion delay from its slow and
fast timing views, 131 ps and 74 ps. Flat, the worst broadcast path shows the
tile's registers about 147 ps after the tile's clock pin at SS, so the tiles'
registers sit later than the top's registers that launch the broadcast and
capture the readout. The hold margin at the crossings (25 ps) still covers it,
but the 15 ps skew budget is not met. The next layout of the top should set
its register branch from the flat arrival rather than from the views.

4. Not checked
==============

The broadcast and readout skews are read on the worst path of each kind only,
not on every tile copy.
