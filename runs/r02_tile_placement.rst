.. ============================================================================
.. r02_tile_placement.rst : tile through placement
.. ============================================================================

=================================
r02 Tile through placement
=================================

1. Run
======

The tile netlist was taken through the floorplan, the scan flop swap, the
power grid and global and detailed placement with repair. The outline is a
square sized from the netlist's cell area at 58% utilization. Placed timing
was read at SS with the functional constraints, 5% OCV, 27 ps setup
uncertainty, the scan flops and the clock gates in, and ideal clocks.

2. Result
=========

The table compares the runs.

======================  ==========  =============  ==========  ==========  ===========
Run                     Placed      Growth from    WNS (ps)    Hold (ps)   SLVT share
                        cells       synthesis
======================  ==========  =============  ==========  ==========  ===========
ENTRIES 8               8,654       +4.9%          +48.3       n/a         17.1%
ENTRIES 16, in_b north  9,359       +5.2%          +42.0       +9.3        19.6%
ENTRIES 16, in_b east   9,374       +5.4%          +25.9       +3.9        20.4%
======================  ==========  =============  ==========  ==========  ===========

The worst paths of the last run lie inside the multiplier stages::

   u_montmul.s1_t_part[1][39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.06  807.15   25.91 (MET)
   u_montmul.s7_u_part[3][39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.90  805.89   27.01 (MET)
   u_montmul.s6_m[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          832.00  804.89   27.11 (MET)

The outline is 51.57 um square. Utilization rose from 58.1% at the floorplan
to 65.7% after the scan swap and repair.

3. Diagnosis and change
=======================

The first placement put the column operand on the north edge. The plan brings
each column operand down the vertical channel east of its tile column, so the
pins were moved to the east edge, facing that channel. The worst slack moved
from +42.0 to +25.9 ps, on multiplier paths that start at the east-side
operand registers, and stays well inside the 5% target (-45 ps). No RTL change
was needed.

The growth from synthesis to placement is about 5%, before the clock tree and
hold buffers. With 16 tiles and the top's own cells the placed design is
therefore near 165,000 cells, and about 190,000 with the tree and hold buffers
at the plan's 11% to 17% growth.

4. Not checked
==============

Clock tree, routing and hold at FF were not run here. The scan chains were
not stitched, and ``scan_en`` drove the scan flops without a buffer tree.

.. image:: r02_tile_placed.png
   :width: 400

The placed tile (last run above, from the placed DEF) is shown in the picture.
