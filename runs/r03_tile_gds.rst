.. ============================================================================
.. r03_tile_gds.rst : tile to GDS and its first whole sign-off
.. ============================================================================

=========================================
r03 Tile to GDS and first whole sign-off
=========================================

1. Run
======

The placed tile of r02 was taken through scan stitching, the clock tree,
timing repair at the slow and fast corners, routing on M2 to M6, filler cells
and the GDS, and its abstract and three timing views were written, one corner
per session. The whole sign-off of the tile was then run once.

2. Result
=========

Sign-off gave SIGNOFF FAIL. Every timing, clock, electrical, layout, DRC and
LVS check passed, and every failure traces to the testbench, which did not yet
build, and to the missing record row. The report's lines include::

   setup/func/SS      pass  0.022582 ns (at least 0), q[2]$_DFF_P_/QN to u_montmul.s7_u_part0[20]$_DFF_P_/D
   hold/func/FF       pass  0.012776 ns
   slew/func/TT       pass  27.569 ps (at most 60), u_montmul.s1_t_part[3][17]$_DFF_P_/CLK; 0 of 1936 pins over
   port_skew/func/SS  pass  0.0027478 ns (at most 0.04445); 0 of 170 port registers over
   bench              error the bench does not build: %Error: tb/sabal_mxu_tb.sv:252:3: Reference to 'accumulator_model' before declaration
   record             error runs/signoff.csv has no row for mxu_tile

The figures of the run are in the table.

=========================  ===============  =============================
Figure                     Value            Limit or target
=========================  ===============  =============================
Setup slack (SS, func)     +22.6 ps         at least 0
Hold slack (FF, func)      +12.8 ps         at least 0
Clock-pin slew (TT)        27.6 ps          at most 60 ps
Clock skew                 9.1 ps
Clock latency (SS)         139 ps
Placed cells               10,796           48,000 ceiling
Cell area                  1,735.8 um²
Utilization                71.6%
Router violations, DRC     0, 0             0
LVS                        clean
=========================  ===============  =============================

3. Diagnosis and changes
========================

The clock tree and about 1,340 hold buffers, most of them on the scan inputs
at the fast corner, took the tile from 9,374 to 10,796 cells, a growth of 21%
from synthesis. A first estimate of the static drop with the M5 and M6 straps
every 5.4 um gave 2.43% on VDD at an assumed activity of 0.2 (37.7 mW), most of
it between the rails and the M5 straps. The strap pitch was halved to 2.7 um,
which lowered the estimate to 0.68% against the tile's share of 0.5%. That
figure is an estimate from the flow, not a sign-off figure.

4. Not checked
==============

Bench, coverage, mutants, gate simulation, power and the static drop were not
judged, because the testbench did not build.

.. image:: r03_tile_routed.png
   :width: 400

The picture shows the routed tile of this run.
