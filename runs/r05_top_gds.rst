.. ============================================================================
.. r05_top_gds.rst : top to GDS and its layout sign-off checks
.. ============================================================================

============================================
r05 Top to GDS and layout sign-off checks
============================================

1. Run
======

The placed top of r04 was taken through scan stitching, its clock tree,
repair in both modes at the slow and fast corners, routing on M2 to M7 and
the GDS merged with the tile's. The sign-off checks placement, grid, routing,
slack, clocks and electrical were run on it alone.

2. Result
=========

Those six checks passed. Global routing first failed on all 1,888 tile pins,
which sat off the top's routing tracks. The sign-off lines include::

   slack       45 of 45 items passed (func and shift at SS, TT and FF)
   setup_slack_ns 0.0276, hold_slack_ns 0.0066, clock_skew_ns 0.0169, port_skew_ns 0.00375

The project's own report of the routed top reads::

   setup_wns_ps                       23.0
   hold_wns_ps                        21.0      (SS; 7.0 at FF)
   clk_mean_arrival_ps               331.2
   tile_insertion_ps                 131.0
   p1_to_s0_skew_ps                   -3.0
   s11_to_r0_skew_ps                   0.7
   port_register_offset_ps             5.4

================================  ==========  ==========  ==============
Figure                            SS          FF          Budget
================================  ==========  ==========  ==============
Setup WNS                         +23.0 ps    +145.3 ps   at least 0
Hold WNS                          +21.0 ps    +7.0 ps     at least 0
Crossing skew, range over tiles   -7 to +5    -11 to +12  15 ps
Worst crossing hold slack         99.8 ps     47.5 ps     25 ps margin
Port register offset from mean    5.4 ps      3.2 ps      30 ps
================================  ==========  ==========  ==============

3. Diagnosis and changes
========================

The tiles now sit on a grid of 0.432 um by 2.16 um, the common step of the
sites and the M4 and M5 tracks, which narrowed the channels to 11.934 um and
11.07 um. The 16 tile clock pins hang on an H-tree of 15 buffers with equal
wire, and the top's registers branch off near its centre with two delay cells
that match the tiles' insertion delay of 131 ps read from the routed tile's
views. Repair after the tree loads the shift constraints as a second mode,
which removed 112 shift-mode hold and removal failures that a first run left.
Port buffers that setup repair had removed were put back and locked.

4. Not checked
==============

DRC, LVS, power, static drop, the function checks and flat timing of both
levels were not run on this layout, and no scan shift simulation of the top's
chains has been run.

.. image:: r05_top_routed.png
   :width: 400

The picture shows the routed top of this run.
