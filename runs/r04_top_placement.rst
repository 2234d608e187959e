.. ============================================================================
.. r04_top_placement.rst : top through placement
.. ============================================================================

=============================
r04 Top through placement
=============================

1. Run
======

The top was synthesized with the tiles as black boxes and placed on the
derived floorplan with the routed tile's abstract and slow timing view. Timing
was read at SS with the functional constraints and ideal clocks.

2. Result
=========

The first placements spread one Barrett lane across the array (616 ps over)
and pulled the column operand's P1 registers into the south strip, and the
middle channel's mouth used 98% of its tracks. The final placement of the run
met timing with no global-route overflow.

==============================  ===============  ===============
Figure                          First placement  Final placement
==============================  ===============  ===============
WNS at SS                       -616 ps          +26.5 ps
Worst broadcast slack (P1-S0)   n/a              +125.1 ps
Worst readout slack (S11-R0)    n/a              +322.7 ps
Channel mouth track use         98%              99% (0 overflow)
Placed cells of the top         n/a              22,997
==============================  ===============  ===============

3. Diagnosis and changes
========================

Left free, the placer used the empty rows of the channels for the top's own
logic. During global placement every cell of the netlist is now held to a
region over the two strips, which is removed straight after so that the
repeaters of the broadcast can enter the channels. A soft blockage in front of
each channel mouth keeps the strip's logic out of the routing that turns into
the channels. The worst broadcast path runs from P1 register ``tile_b[97]``
to ``in_b`` of ``u_tile_0_3``, about 340 um through 14 buffers.

.. image:: r04_top_placed.png
   :width: 400

The picture shows the placed top of this run.
