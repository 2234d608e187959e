.. ============================================================================
.. r40_metal_revision.rst : METAL raised to 1 with the reset mends
.. ============================================================================

==========================================
r40 METAL raised to 1 with the reset mends
==========================================

1. Fault and change
===================

The reset mends of run r38 are the first change made in the metal layers
alone on release 2.2, yet REVISION still read release 2.2's 0x0000_0022, so
software could not tell mended parts from release 2.2's (Sabal-MXU
interface, section 6.8). REVISION_METAL stayed 0 in the RTL, and the
revision pair of METAL bit 0 kept its strap to the tie-low cell.

The top bench, which keeps its own expected REVISION apart from the
package's, and the model now expect 0x0000_0122 (commit 8144023). On the
RTL before the change, sign-off's bench failed all 12 runs at the first read
of address 7::

   BENCH FAIL REVISION reads 00000022, expected 00000122, METAL bit 0 (bit 8) is 0
   (test workload, 134.737 ns, core cycle 152, register cycle 27)

REVISION_METAL became 1 at commit cbf37d6, after which the bench passed 16
of 16 items. In the layout, a stage after the reset mends moves the load of
revision bit 8 from its pair's tie-low to its tie-high with the strap script
of run r36 and reroutes the two tie nets::

   [INFO FLW-0993] _25075_/C2 moved from u_regs.g_revision\[8\].u_bit.low to u_regs.g_revision\[8\].u_bit.high
   [INFO FLW-0996] Strap of revision bit 8 moved to u_regs.g_revision\[8\].u_bit.high: 1 load pins,
     2 nets routed again, 0 other nets changed, 0 cells changed, 0 routing violations, 0 wiring faults

The routed netlist is EQUIVALENT to the changed RTL and NOT-EQUIVALENT to the
RTL with METAL 0, which differs at ``reg_rdata[8]`` (``make top-equiv``, the
second with a copy of the RTL whose package had METAL 0).

.. image:: r40_top_routed.png
   :width: 480

The picture shows the routed top, which looks as in run r39, since only the
two tie nets changed.

2. First sign-off
=================

The first ``make signoff SIGNOFF_FLAGS=--release`` passed both tile
configurations and failed the top's on three checks::

   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 2683 registers' next states differ from the synthesised netlist: u_regs.read_q[8]
   FAIL  gatesim      12 of 24 items passed
         fail synth/test=workload: ... BENCH FAIL REVISION reads 00000022, expected 00000122 ...
   FAIL  record       16 of 17 items passed
         fail excepted_endpoints: 1240, recorded as 1242 (within 0.02)

The top's synthesized netlist, which the configurations name, was from
before the RTL change: the top of record starts from release 2.2's database,
so no stage of ``make signoff`` rebuilt that synthesis. The routed netlist's
half of the gate-level bench passed. ``make signoff`` now synthesizes the
top first (commit 3ba18a6).

The count of endpoints under exceptions fell by two. Sign-off's timing audit
listed ``_25075_/C1``, the AO332 that feeds ``read_q[8]``, as an endpoint
while its C2 pin was tied low, and each of the two exceptions of the
register-port reset covered 84 pins; with C2 tied high the path runs through
the gate to a register that both already covered, and each covers 83. Sign-off's
exceptions check, run with ``--record`` in both top configurations, wrote
1,240 to ``runs/signoff.csv``.

3. Verdicts and own checks
==========================

The second whole run, on commit 95276ed with the working tree's documents,
passed every configuration with the release bars and every own check::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sabal_mxu: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sabal_mxu_1250: 31 passed; not applicable: antenna, rebuilt, faults
   RESET-X PASS: 5593 checks, clk phase 300 ps, reg_clk phase 1700 ps      (and three more phases)
   PASS opa_data: 2 registers in the top, 11 in the tile up to the entry, 13 in all (limit 14)
   PASS SLVT share 17.6% of 200502 cells, limit 28%
   SCAN-SHIFT PASS: 2 chains, 1781 flops
   SCAN-SHIFT PASS: 8 chains, 31172 flops
   FLAT-TIMING PASS at the slow corner      (both periods)
   FLAT-TIMING PASS at the fast corner      (both periods)
   43 passed, 0 failed                      (floorplan-top)
   reset-edge-sim: exit 0 after 1084 s      (slow and fast, 0 of 1,214 points failed)
   tile-equiv: exit 0 after 13 s, EQUIVALENT
   top-equiv: exit 0 after 21 s, EQUIVALENT

The top's frozen check, against release 2.2's routed DEF, found no cell
added, removed, resized or moved and 15 nets routed again, the 13 of the
reset mends and the two tie nets. The gate-level bench passed 24 of 24
items on the synthesized and the routed netlist, and the floorplan check
found the 12 revision pairs with one output strapped each.

4. Figures
==========

The strap leaves every figure of run r39 in place, within the rounding of
the table below, apart from the count of excepted endpoints.

==========================  ===================  ===================
Figure                      Mends (r39)          METAL 1 (r40)
==========================  ===================  ===================
REVISION                    0x0000_0022          0x0000_0122
Nets routed again           13                   15
Top setup at SS, 889 ps     +54.5 ps             +54.5 ps
Top setup at SS, 800 ps     +13.5 ps             +13.5 ps
Top hold at FF              +7.4 ps              +7.4 ps
Flat hold of res_valid, FF  +0.5 ps              +0.5 ps
Full-rate power, 889 ps     110.467 mW           110.467 mW
Full-rate power, 800 ps     122.626 mW           122.626 mW
Top drop, worse rail        1.74%, 1.93%         1.74%, 1.93%
Excepted endpoints, top     1,242                1,240
==========================  ===================  ===================

The power check, run again on the strapped layout, gave the figures below,
each over its window, with every leaf pin annotated::

   run                     window_ns   power_mw   tiles_mw     top_mw
   workload_889               3697.4    110.779    100.015     10.763
   quarter_load_889           3697.4     42.589     34.581      8.007
   idle_889                   1794.9     16.426      9.554      6.872
   power_idle_ratio_889             0.1483     0.1500  pass
   power_quarter_load_ratio_889     0.3845     0.4000  pass
   power_idle_ratio_800             0.1369     0.1500  pass
   power_quarter_load_ratio_800     0.3765     0.4000  pass
   power_signoff_889              110.4673   110.5142  pass
   power_signoff_800              122.6257   122.6746  pass

5. Hand-off and CI
==================

``make handoff`` passed after the sign-off, in 4 min 49 s, with its SDC
checks and its timing-model check (MODEL-CHECK PASS). The top's LEF is byte-
identical to run r39's, and so to the one that the same scripts write from
release 2.2's routed database; the tile's views are release 2.2's. The top's
GDS, netlists, timing views and SPEF changed with the two tie nets. A clone
of commit d6ef4f9 ran ``.ci/run`` with an empty home folder in 21 min 0 s
beside the first sign-off run, all steps passing; the commits after it
change no step that CI runs.

6. Not checked
==============

The sign-off ran on the working build, not on a fresh clone, and no fresh
clone was built in this run. The layout of record's timing, drop and power
rest on release 2.2's extraction with the 15 rerouted nets. The negative
equivalence against the RTL with METAL 0 was run by hand with ``make
top-equiv`` and is not part of ``make signoff``.
