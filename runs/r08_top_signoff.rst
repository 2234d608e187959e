.. ============================================================================
.. r08_top_signoff.rst : whole sign-off of the top
.. ============================================================================

==============================
r08 Whole sign-off of the top
==============================

1. Run
======

The top's whole sign-off was run on the routed top of r06 with the final
testbench, after the tile's whole run of r06 had passed. The tile's function
checks were run again on the final testbench and passed (bench, coverage,
mutants and gate simulation).

2. Result
=========

The run ends in ``SIGNOFF PASS sabal_mxu: 30 passed``. Its lines include::

   mutants   all 100 % (at least 85), 30 of 30 caught
   mutants   control 100 % (at least 70), 20 of 20 caught
   lines     100 % (at least 90), 299 of 299 covered
   branches  99.02 % (at least 90), 101 of 102 covered; not rtl/mxu_reset_sync.sv:35 (cond_then)
   drc       3 of 3 items passed; the deck ran on 151 of the die's 754 windows

The figures of the run are in the table.

=========================  ===============  ===========================
Figure                     Value            Limit or target
=========================  ===============  ===========================
Setup slack (SS)           +24.3 ps         at least 0
Hold slack (FF)            +6.9 ps          at least 0
Clock skew, port skew      29.8 ps, 8.7 ps  port skew at most 30 ps
Static drop, VDD           1.67%            2.5% (top's share)
Power at the workload      108.2 mW
Placed cells of the top    26,370           34,000 ceiling
Throughput, tile readout   16.0, 4          at least 16, at most 4
=========================  ===============  ===========================

The whole run before this one, started while the bench was being extended,
passed 29 checks and failed only on the mutants, whose build met a half-edited
bench. Four survivors of an earlier mutation run (three in the depth guard and
the core's engaged level) got directed tests, and none survives now.

3. Not checked
==============

Sign-off times the top with the tile's timing views, not flat. Flat timing of
both levels (run r07) keeps every slack positive but misses the 15 ps
crossing skew budget, so the design is not signed off. The DRC deck ran on a
sample of the die's windows, as sign-off draws them.
