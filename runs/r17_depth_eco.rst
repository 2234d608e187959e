.. ============================================================================
.. r17_depth_eco.rst : the depth error log as an ECO on the routed top
.. ============================================================================

=====================================================
r17 The depth error log as an ECO on the routed top
=====================================================

1. Change
=========

Release 1.1 adds DEPTH_TILE and DEPTH_MULTI to STATUS (Sabal-MXU
specification, section 9.3). The patch ``eco/depth_tile`` was applied to a
copy of the sources and synthesized, and ``make eco-layout`` copied the
fan-in cones of the 24 new and 6 changed registers into the routed top of
release 1.0.1. The released sources and databases are unchanged, and
``make signoff`` still rebuilds them exactly (run r16).

The picture shows the 90 new cells (green) among the released cells of the
south-west corner, with the wires left out. The rest of the top is that of
run r12.

.. image:: r17_eco_cells.png
   :width: 480

2. Cause and fix of the first attempts
======================================

Copied back to register outputs as first planned, the cones of the log took
the depth guard's comparison of all 16 counts with them: 181 gates and about
450 nets, against the estimate's 150 cells and 250 nets. The cone copy now
stops at a net that the released layout already computes from the same
registers and ports with the same cells, which leaves 59 gates. Equivalence
of the ECO netlist with its own synthesis proves the reuse sound.

New registers at first took their nearest clock leaf. One leaf then took 10
new sinks, and the released hold slack at FF fell from 4.5 to 1.6 ps in the
stage's own timing, so each leaf now takes at most four new registers. The
review of the change then found that DEPTH_MULTI crossed without the tile's
hold (design review, F3); the published DEPTH_MULTI was added, a 14th core
flop, and the layout was made again from the patch.

The first whole sign-off run failed only its power and drop checks, because
the configuration named the workload run as ``test=workload`` while the
bench's runs on the patched copy carry the vector folder in their names.
With the run's full name, both passed in a run of those checks alone.

3. Result
=========

The lines below are from the whole sign-off run of
``signoff/sabal_mxu_depth_tile.toml`` and from the run of its power and
drop checks::

   PASS  frozen       7 of 7 items passed, 81 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  crossings    9 of 9 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  rtl          7 of 7 items passed, 317 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  goals        6 of 6 items passed, 0 s
   cells_added=90 cells_removed=7 cells_moved=0 cells_resized=0 nets_rerouted=211
   setup/func/SS: 0.03684 ns (at least 0), cmd_valid to u_ingress.opa_p0[16]$_DFFE_PP_/D
   drop/VDD: 1.8601 % (at most 2.5), 13 mV at max_length14717 (29.619, 146.61)
   drop/VSS: 0.90986 % (at most 2.5), 6.37 mV at clkbuf_3_0_0_clk_registers_net (29.322, 38.88)

Every other check of the whole run passed, the bench with its twelve runs
(7.7 s of simulation), coverage at 100% of lines and branches and mutants at
100% of all and control mutants on the patched copy. The project's own checks
on the ECO layout passed: the four-state reset simulation of the patched RTL
at four phases, the latency count (13 registers), the SLVT share (15.9% of
199,188 cells), the scan shift through all 8 chains (33,143 flops), flat
timing at SS and FF and the top's floorplan check with the ECO's chain list
(30 passed).

The figures before and after are listed below.

=================================  =====================  =====================
Figure                             Release 1.0.1          ECO (r17)
=================================  =====================  =====================
Top setup SS, FF (sign-off, func)  +36.9, +155.2 ps       +36.8, +155.1 ps
Top hold SS, FF (sign-off, func)   +22.2, +5.1 ps         +20.0, +4.0 ps
New paths, setup SS and hold FF    none                   +240.9, +13.1 ps
Flat setup SS, hold SS, hold FF    +17.7, +21.6, +4.5 ps  +17.7, +19.0, +3.3 ps
Crossing skew, paths and pairs     5.1, 10.4 ps           5.1, 10.4 ps
Cells added, removed (goals)       none                   90, 7 (150, 20)
Cells moved or resized             none                   0
Nets routed again (goal)           none                   211 (250)
Top's own placed cells, cell area  26,369, 3,354.0 um²    26,452, 3,366.6 um²
Placed cells with the tiles        199,105                199,188
Scan chain 6, the other chains     4,141                  4,155, unchanged
Top power                          117.2 mW               117.2 mW
Top drop VDD, VSS                  1.864%, 0.909%         1.860%, 0.910%
DRC violations                     0                      0
=================================  =====================  =====================

The hold at FF fell by 1.1 ps at sign-off, on the scan input of
``u_ingress.drain_count[0]``, whose clock leaf took new registers. It stays
met, and the ECO repaired only its own pins, as section 9.2 of the
specification requires. Of the released fillers, 234 were taken out near the
new cells and 184 put back; the frozen check does not count fillers.

4. Checks seen to fail
======================

The top's floorplan check failed on the ECO's layout with the released chain
lengths (chain 6 at 4,155 against 4,141 or 4,142) before it took the allowed
lengths as a setting. Two deliberate faults in a copy of the patched RTL were
shown caught: a published tile reset at the first reset edge, and a published
DEPTH_MULTI without its hold. Zero-delay bench reads do not show either, and
the RTL assertions ``log_still_as_error_falls`` and
``log_still_after_error_falls`` failed on them in the ``status``,
``reset_core`` and ``reset_min`` runs. Six other faults of the log were
caught by the bench's own checks.

5. Not run
==========

The ECO's whole sign-off ran before the power and drop checks' fix, so its
whole PASS comes from the release run of release 1.1 (run r18). The
equivalence with the patched RTL rests on random cycles for 62 of 7,987
compare points, all in the Barrett reducers that the ECO does not touch.
