.. ============================================================================
.. integration.rst : Sabal-MXU integration notes
.. ============================================================================

=============================
Sabal-MXU integration notes
=============================

Sabal-MXU is delivered as one hard block, ``sabal_mxu``, which contains 16
placements of the hardened tile ``mxu_tile``. The core sees only the ports of
``sabal_mxu``, which the Sabal-MXU interface specification describes. These
notes give what the chip needs to place, time, clock, power and test the
block. Figures name the run that gave them. The views of release 2.2 were
written from a clean checkout in run r37. Section 9 lists what changed in
release 2.0 from release 1.2, section 10 what release 2.1 adds, and section
11 what release 2.2 adds. One
layout serves both core clocks, 1.125 GHz (889 ps) and 1.25 GHz (800 ps);
only the functional constraints differ between them.

1. Views
========

``make handoff`` writes the views of both levels from the final databases
into ``build/handoff/sabal_mxu/`` and ``build/handoff/mxu_tile/``, and a list
of every file with its size and SHA-256 checksum into
``build/handoff/MANIFEST``. The files of the top are listed below; the tile's
have the same names with ``mxu_tile`` in place of ``sabal_mxu``.

===========================  ==================================================
File                         Contents
===========================  ==================================================
``sabal_mxu.gds``            layout with the 16 tiles merged
``sabal_mxu.lef``            abstract: signal pins as placed, supply pins, the
                             whole die blocked on M1 to M9
``sabal_mxu.v``              final netlist, ``mxu_tile`` as a macro, without
                             physical-only cells
``sabal_mxu_pg.v``           final netlist with VDD and VSS ports and supply
                             connections, physical-only cells included
``sabal_mxu_SS.spef``,       parasitics of the final layout, one file a corner
``_TT.spef``, ``_FF.spef``
``sabal_mxu.func.sdc``       functional constraints at 889 ps, self-contained
``sabal_mxu.func_1250.sdc``  functional constraints at 800 ps, self-contained
``sabal_mxu.shift.sdc``      scan shift constraints, self-contained
``sabal_mxu_SS.lib``,        timing models of the routed top, one corner each
``_TT.lib``, ``_FF.lib``
``model_check.txt``          the models' port timing against the routed top's
``sabal_mxu.scan.txt``       scan ports, chain lengths and flop order
``sabal_mxu.power.txt``      supply pins, bump centres and the static drop
===========================  ==================================================

Each timing model is written in a session of its own with one corner loaded,
from the functional constraints without a driving cell, so that the fast model
carries fast delays only and no driver on a clock port enters its arcs. The
models were timed against the routed top at SS and FF on every judged port
(operand, command and register inputs, result, command, register and scan
outputs). They agree with the routed top, as the sign-off timer times it,
within 0.7 ps, against a limit of 5 ps (run r37, ``model_check.txt``),
with the 889 ps constraints; the models' arcs do not depend on the period.

The kit has one set of extraction rules, so the three SPEF files of the top
hold the same extraction, and no separate maximum-RC or minimum-RC file
exists. The corners differ in the cell libraries only.

The constraint files name no file of the flow or of the sign-off tool. Each
was read into a plain OpenROAD session with the hand-off netlist, Liberty and
SPEF, and matched every object with no unconstrained endpoint (run r37).

2. Pins and layers
==================

The core-facing interfaces are on the west edge and the register port and
scan on the south edge, at a pitch of 0.384 um within each group. The groups
are listed below (run r12). The abstract of release 2.0 is byte-identical to
that of releases 1.0.1 to 1.2 (run r24), and that of release 2.1 to release
2.0's (run r31), and that of release 2.2 to release 2.1's (run r37).

==================  =====  =====  =====  ==============================================
Interface           Pins   Edge   Layer  Place along the edge
==================  =====  =====  =====  ==============================================
``clk``, ``rst_n``  2      west   M4     middle of the edge, 128.9 and 129.3 um
command             17     west   M4     97.8 to 104.0 um
``opa_data``        128    west   M4     four groups of 32, one beside each tile row,
                                         46.0 to 248.7 um
``opb_data``        128    west   M4     104.4 to 153.9 um
result              135    west   M4     two groups, 70.6 to 178.5 um
register port       73     south  M5     41.9 to 69.6 um
scan                18     south  M5     107.3 to 133.5 um, every 1.536 um
==================  =====  =====  =====  ==============================================

Coordinates count from the die's lower-left corner. Signals route on M1 to M7
inside the block, and the abstract blocks M1 to M9 over the whole die, since
M8 carries the supply mesh and M9 its straps, so the abstract leaves no
routing resource over the block.

3. Clock
========

``clk`` enters at the middle of the west edge and ``reg_clk`` on the south
edge. Every port budget of the block counts from the mean arrival of its clock
at the block's registers, and the hand-off constraints write that reference
as one register's clock pin, whose arrival lies within 0.8 ps of the mean
at SS, TT and FF (run r37). The chip's tree must therefore deliver ``clk``
to the block's pin early by the mean arrival below, so that the block's
registers are clocked with the chip's own. The figures are those of the routed block of
release 2.2 as its sign-off measured them (run r35), and they are the same at
both core clocks. The tile clock pin arrival was read on the routed top with
the tile's timing views, midway between early and late.

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
Mean ``clk`` arrival at registers      310 ps      231 ps      186 ps
Mean ``reg_clk`` arrival at registers  299 ps      220 ps      173 ps
Tile clock pin arrival                 189-196 ps              121-125 ps
Tile insertion delay                   128 ps      93 ps       73 ps
=====================================  ==========  ==========  ==========

Sign-off's clock check counts 417 registers at the ``clk`` ports, among
them some of the Barrett lanes, and finds them within 16.5 ps of the mean at
SS, 10.4 ps at TT and 11.6 ps at FF, against 40 ps, and the register port's
within 1.7 ps of the ``reg_clk`` mean (run r35). The furthest at SS is a
command register (``u_ingress.tile_entry[3]``), 16.5 ps after the mean. The port budgets, counted from the mean, are
listed below for each core clock.

==============================  ==================  ==================
Interface                       1.125 GHz, in/out   1.25 GHz, in/out
==============================  ==================  ==================
Operands, result (``clk``)      578 ps              520 ps
Command (``clk``)               400 ps              400 ps
Register port (``reg_clk``)     2 ns                2 ns
Scan, shift (both at 10 ns)     4 ns                4 ns
==============================  ==================  ==================

The chip applies ``sabal_mxu.func.sdc`` with a 1.125 GHz core clock and
``sabal_mxu.func_1250.sdc`` with a 1.25 GHz one.

The two clocks are asynchronous in the functional mode. In the shift mode
both run at 10 ns from the tester at one phase and are timed as one clock.
The reset ports carry no clock budget: each is bounded by one period of its
own clock, and the timing models cannot carry that bound, so the chip's
constraints must bound the reset and scan input paths itself.

4. Supplies
===========

The supplies are VDD and VSS at 0.63 V (SS). The block's grid ends in an M8
and M9 mesh, and its supply pins are the M9 straps under the bumps: VDD on a
50 um grid and VSS on the same grid offset by 25 um in x, each a 16 um pad
fed across its width. ``sabal_mxu.power.txt`` lists the bump centres. The
static drop limit of 3% per rail is shared as 0.5% inside the tile and 2.5%
at the top. Power comes from the sustained ACC workload at each core clock,
an ACC in every cycle, and the drops measured at that power are listed below
(run r35). The tile's figure is that of its own bench's workload.

======================  ============  ============
Figure                  1.125 GHz     1.25 GHz
======================  ============  ============
Block power             110.47 mW     122.63 mW
Tile power              6.30 mW       7.00 mW
Top drop, worse rail    1.74%         1.93%
Tile drop, worse rail   0.15%         0.17%
======================  ============  ============

5. Resets
=========

Both resets are asynchronous at their ports and active low, and each acts on
its own domain. ``rst_n`` must be held for at least 4 ``clk`` cycles, and
``reg_clk`` need not run meanwhile. ``reg_rst_n`` must be held for at least 4
``reg_clk`` cycles, and ``clk`` must run for at least three of its cycles
within them. After a core reset the modulus must be applied again through
the register port before ``cmd_ready`` rises. The Sabal-MXU specification,
section 4.2, gives what each reset clears and keeps, and the order in which
the resets must be asserted at power-up.

6. Test
=======

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
south edge, four of 3,896 flops and four of 3,897 (run r35): a segment of
334 or 335 of the top's own flops, spare scan flops among them, and then both
chains of two tiles in one column. Chains 5 to 7 include
registers of the register port, so ``clk`` and ``reg_clk`` must shift
together. Shift runs at 100 MHz (10 ns) on both clocks, with ``scan_en`` and
``scan_mode`` at 1. ``scan_mode`` makes each synchronized reset follow its
port. The synchronizer flops are kept out of the chains. Every scan flop
passes its bit on from an inverting output, and some hops inside the tiles
pass through an inverter, so ``sabal_mxu.scan.txt`` gives each chain's
inversion count beside its length and flop order, traced from the final
netlist.

7. Cells
========

The block holds 200,502 placed cells with its 16 tiles (run r35), against the
statement of work's estimate of about 400,000: the tile synthesizes to about
8,800 cells against a planned 24,000. SLVT cells are 17.6% of all cells,
against a limit of 28% (run r35). 1,285 of the cells are spares, 325 at the
top and 60 in each tile (Sabal-MXU specification, section 12.2), and 24 are
the revision pairs. There is no macro other than the tiles.

8. Not included or not checked
==============================

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, and the tiles were traced to their pins, not inside.
* Sign-off's design-rule deck runs on the whole tile but on a sample of the
  top's windows, 151 of the die's 754 in run r35. The other windows of the
  top were not checked by the deck. Its GDS checks (every wire, via, pin and
  cell of the database present in the GDS) cover the whole top.
* The routed netlists of both levels are proved equal to their RTL in full
  (run r35), the top with its tiles compared at their pins, and sign-off
  proves each equal to its synthesis netlist (run r35). The spare flops have
  no counterpart in the RTL; their inputs are tied and their outputs reach
  only the scan chains. Every proof holds
  ``scan_en`` and ``scan_mode`` at 0, so the scan paths rest on the scan
  shift simulations. The top's proof ties the tiles' scan inputs low, as the
  RTL does, and does not look for glitches on its clocks.
* The SPEF files hold one extraction; no maximum-RC or minimum-RC corner
  exists in the kit.
* The TT timing model was written like the others but compared with the routed
  top at SS and FF only. The hand-off constraint check ran at SS only.
* The timing models cannot carry the reset ports' and the scan inputs' bounds,
  which are set by ``set_max_delay`` without clock latency.
* Power figures come from a simulation without cell delays, so glitch power
  is left out.
* The merged GDS holds each tile cell's shapes twice, from the merge, which
  does not change the layout.

9. Changes in release 2.0
=========================

Release 2.0 is the same design cycle for cycle and pin for pin, with its RTL
rebalanced for 800 ps and laid out once for both core clocks. The changes
that the chip sees are listed below, with the figures of run r24.

===================  ==========================================================
Item                 Change from release 1.2
===================  ==========================================================
Core clock           1.25 GHz as well as 1.125 GHz, with
                     ``sabal_mxu.func_1250.sdc`` for the faster one
Abstract, pins       none; the LEF is byte-identical
Netlist, layout      both levels synthesized and laid out afresh: 10,642
                     placed cells a tile (10,796 before) and 25,732 of the
                     top's own (26,718)
Scan                 four chains of 3,870 flops and four of 3,871 (one of
                     4,142 and seven of 4,143 before); tile chains of 886 and
                     885 flops, the second of which inverts
Timing at 1.125 GHz  setup at SS +44.3 ps (was +36.7), hold at FF +8.4 ps (was
                     +2.6); crossing skew at most 12.8 ps over every pair (was
                     12.3)
Clock                mean ``clk`` arrival at SS 320 ps (was 326); port
                     registers within 8.5 ps of it (was 10.3)
Power and drop       107.3 mW at 1.125 GHz (was 117.4 mW); top drop 1.42%
                     VDD and 1.08% VSS (was 1.25% and 0.70%)
===================  ==========================================================

The power-up, reset, register and command behaviour is unchanged. The
P0 registers now load in every cycle, so operands driven without a command
cost power inside the block, though no port sees them.

10. Power by workload
=====================

Release 2.1 gates the tiles' multiply stages, P1's broadcast registers and
the Barrett lanes by their valids (Sabal-MXU specification, section 11). It
is release 2.0 cycle for cycle and pin for pin: both LEFs are
byte-identical to release 2.0's (run r31). Its netlists, timing views and
parasitics are new. The figures below are those of release 2.2 (run r37),
whose spares add about 1 mW to each case.
Power was taken from the whole block, the top's routed netlist with the 16
tiles', at TT with sign-off's extracted parasitics, each over the window
from the first to the last accepted command of its case.

=====================================  =====================  =====================
Case and window                        1.125 GHz (889 ps)     1.25 GHz (800 ps)
=====================================  =====================  =====================
Full rate, 4,096 ACCs and the readout  110.8 mW, 3,697 ns     121.5 mW, 3,327 ns
Quarter load, an ACC every 4 cycles    42.6 mW, 3,697 ns      45.8 mW, 3,327 ns
Idle, 2,000 cycles between commands    16.4 mW, 1,795 ns      16.6 mW, 1,615 ns
=====================================  =====================  =====================

While the block is idle, the operand buses may move in every cycle without
a command. P0 loads them in every cycle, and the idle figures above were
taken with new random values on every command and operand pin in each
cycle, which is the worst such case. P1's gates keep those changes from the
tiles, so an idle block draws about 16.5 mW whatever the buses do, against
about 120 mW in release 2.0 with the same traffic (run r26). Sign-off's own
full-rate figure, in which each tile counts at its own bench's workload, is
110.47 mW at 1.125 GHz and 122.63 mW at 1.25 GHz, within 1% of release
2.1's 109.42 and 121.46 mW (run r35).

11. Changes in release 2.2
==========================

Release 2.2 is release 2.1 cycle for cycle and pin for pin, with a revision
register and spare cells for later metal-only changes (Sabal-MXU
specification, section 12). Both LEFs are byte-identical to release 2.1's
(run r37). The changes that the chip sees are listed below, with the
figures of run r35.

===================  ==========================================================
Item                 Change from release 2.1
===================  ==========================================================
Registers            REVISION at address 7 reads 0x0000_0022 in release 2.2
                     as laid out (RELEASE 0x22, METAL 0); it read 0 before.
                     CONFIG is unchanged (Sabal-MXU interface, section 6.8)
Spares               325 spare cells at the top (48 scan flops, 32 ``reg_clk``
                     flops, 223 gates, 22 ties) and 60 in each tile (10 scan
                     flops); every top register within 21 um of a group
Scan                 four chains of 3,896 flops and four of 3,897 (3,870 and
                     3,871 before); tile chains of 891 and 890 flops (886 and
                     885)
Timing at 1.125 GHz  setup at SS +54.5 ps (was +55.5), hold at FF +7.4 ps
                     (was +6.2)
Timing at 1.25 GHz   setup at SS +13.5 ps (was +6.3)
Clock                mean ``clk`` arrival at SS 310 ps (was 338); port
                     registers within 16.5 ps of it (was 35.3)
Power and drop       110.47 mW at 1.125 GHz (was 109.42 mW); top drop 1.74%
                     VDD and 1.08% VSS (was 1.52% and 0.79%)
===================  ==========================================================

A metal-only change on this base moves straps and connects spares in the
metal layers alone, keeps every cell in its place, and raises METAL by one.
Software reads REVISION to tell such a change from the release it was made
on. The reset mends of section 12 are the first such change.

12. Reset mends on release 2.2
==============================

Two reset faults of release 2.2's top are mended in metal on its layout
(run r38): three spare gates of the top are wired in, METAL bit 0 is moved
from its tie-low to its tie-high, 15 nets are routed again, and every cell
keeps its place (run r40). The pins, the outline and the clock tree are
those of release 2.2, and the RTL changed at commits 8f3e000 and cbf37d6.
The changes that the chip sees are listed below, with the figures of run
r40.

===================  ==========================================================
Item                 Change from release 2.2
===================  ==========================================================
Transfers            after a core reset that meets an open transfer, the
                     transfer closes only when the operation that the core
                     repeats has ended, and an acknowledge closes only its own
                     transfer (Sabal-MXU interface, section 9)
Result port          a core reset can leave in ``res_data`` and ``res_tag`` the
                     whole result of a READ that it cut off, without
                     ``res_valid`` (Sabal-MXU interface, section 4)
Register port        a write that a register-port reset cuts short is
                     performed whole or not at all
Registers            REVISION reads 0x0000_0122 (METAL 1), so software tells
                     this layout from release 2.2 (Sabal-MXU interface,
                     section 6.8)
Spares               220 free spare gates at the top (223 before); the tile's
                     are unchanged
Timing and power     unchanged: setup at SS +54.5 ps at 1.125 GHz and +13.5 ps
                     at 1.25 GHz, hold at FF +7.4 ps, 110.47 and 122.63 mW
Views                both LEFs as in release 2.2
===================  ==========================================================
