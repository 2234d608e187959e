.. ============================================================================
.. r06_signoff.rst : whole sign-off of the tile and checks of the top
.. ============================================================================

===============================================
r06 Tile signed off, and the top's checks
===============================================

1. Run
======

With the testbench complete, the tile's whole sign-off was run again with
``--record``, and the top's checks were run on the layout of r05, rebuilt
after the readout fix.

2. Tile result
==============

The tile's run ends in ``SIGNOFF PASS mxu_tile: 26 passed``. Its lines
include::

   all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   lines    pass 100 % (at least 90), 95 of 95 covered
   drop/VDD pass 0.114 % (at most 0.5), 0.798 mV at clkbuf_leaf_27_clk (29.484, 46.71)

The first whole run had failed the control mutants at 13 of 20. The top's
bench sees the tile only through the readout, so the valid-bit resets of the
ACC, ZERO and LOAD pipes and the read enables could change nothing it
watches. A tile-level bench was added as an extra bench of the tile, driving
its ports with resets in flight at every stage and checking ``out_data`` in
every cycle, and the three reset mutants are now caught. Four survivors
remain, each on the read enables ``s9_read`` and ``s10_read``: stuck at 1
they reload registers whose value ``out_data`` only takes one cycle after a
READ, so no input sequence shows them at the tile's ports.

3. Top result
=============

Every check of the top that was run passed except the ones in the table, and
the testbench first failed to build inside sign-off while it was being
finished.

==================  ===============================  ==========================================
Check               First result                     Cause and change
==================  ===============================  ==========================================
equiv, rtl          32 tile macro inputs differ      the stitched chains drive the tiles'
                                                     scan inputs, tied low in the RTL; they are
                                                     held at 0 for the comparison, since
                                                     ``scan_en`` is 0 inside each tile
levels              the tile's report said FAIL      passes once the tile signed off
ir                  1.57% fed over the whole straps  now fed at nine points under each bump:
                                                     1.62% on VDD, 0.88% on VSS
==================  ===============================  ==========================================

The static drops of the two levels add to 0.114% + 1.62% = 1.74% on VDD,
within the 3% of the specification. The ``rtl`` check notes that 61 of 7,915
compare points of the Barrett lanes rest on 20,000 random cycles rather than
a proof.

4. Not checked
==============

The top's DRC deck ran separately and had not finished when this record was
written. Flat timing of both levels and the scan shift of the top's chains
were not run.
