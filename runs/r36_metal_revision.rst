.. ============================================================================
.. r36_metal_revision.rst : revision bit changed in metal on the routed top
.. ============================================================================

===================================================
r36 Revision bit changed in metal on the routed top
===================================================

1. Run
======

The test of the revision register's design (Sabal-MXU specification,
section 12.4) was made on a copy of the routed top of layout r34m, the
layout that run r35 signs off. It had been made once before on layout
r34k, with the same results. ``make metal-eco`` applied
``eco/metal_revision.patch`` (REVISION_METAL 0 to 1 in the RTL, the top
bench, the model and its tests) to a copy of the sources, moved the strap
of revision bit 8, METAL bit 0, from its tie-low to its tie-high on a copy
of the final database, routed only the two tie nets again, and wrote the
DEF, the netlist and the GDS merged with the tile's, in 17 s on 4 threads.
``make metal-eco-check`` then ran the three checks below in about 8
minutes, beside run r35's sign-off. The
copy is a test and not a release; nothing of it is handed off.

2. Results
==========

The strap script's own count and the checks gave these lines::

   _25075_/C2 moved from u_regs.g_revision\[8\].u_bit.low to u_regs.g_revision\[8\].u_bit.high
   Strap of revision bit 8 moved: 1 load pins, 2 nets routed again, 0 other nets changed,
     0 cells changed, 0 routing violations, 0 wiring faults
   PASS  frozen       20 of 20 items passed, 60 s
   frozen: pass, cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
   Verdict: EQUIVALENT (exit 0)           (the ECO netlist against the patched RTL)
   Verdict: NOT-EQUIVALENT (exit 1)       (the ECO netlist against the release's RTL)
   PASS  gatesim      24 of 24 items passed, 180 s      (the patched bench)
   FAIL  gatesim      (the release's bench, every run:)
     BENCH FAIL REVISION reads 00000122, expected 00000022, METAL bit 0 (bit 8) is 1

Sign-off's frozen check ran in its own configuration
(``signoff/sabal_mxu_metal.toml``) with the release's final DEF as its
start, keeping the ports, the clock tree, the base layers (every cell and
its place, fill included), the pins and the outline, and every layer from
V3 up. The equivalence checker proved the ECO's netlist equal to the
patched RTL with the tiles compared at their pins, and told it apart from
the release's RTL at ``reg_rdata[8]``. Sign-off's gate simulation ran the
patched top bench on the ECO's netlist in all 24 runs, and the release's
bench failed every run on REVISION, reading the changed bit.

3. Findings
===========

The strap's load, a read-mux gate, stands one row below its tie pair, so
both the old and the new strap run on M2 with an M3 jog: the change moves
wires and vias on V1, M2, V2 and M3, not on V1 and M2 alone as the plan
expected. No cell and no layer from V3 up changed, and the M1 shapes of the
cells stay as they are. In a first trial on layout r34b the GDS differed
from the release's in 7 polygons on M2, V1, V2 and M3 only, within
0.3 x 0.1 um. Sign-off counts a V1 via's landing as an M1 shape, so the
frozen table leaves M1 to M3 and their cuts free and holds the rest.

The script stops if any cell or any other net's wiring changed, or if the
router reports a violation; on a database whose bit was already strapped
it stops before any edit. A copy with one tie cell moved by a site failed
the frozen check (base layers, one cell moved). These two bad inputs were
tried on layout r34b.

4. Not checked
==============

The GDS of layout r34m's copy was not compared polygon by polygon with the
release's; that comparison was made on layout r34b. On r34m both straps, the
old and the new, run on M2 with one M3 jog and two vias on each of V1 and V2,
read from the DEF. The copy's timing,
power and drop were not signed off, since the strap changes a constant's
wire only.
