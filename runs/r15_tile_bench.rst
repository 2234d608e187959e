.. ============================================================================
.. r15_tile_bench.rst : the tile's own bench as its design bench
.. ============================================================================

==============================================
r15 The tile's own bench as its design bench
==============================================

1. Cause
========

Sign-off's release bars count only a level's design bench. Up to release 1.0
the tile's design bench was the top's bench with the tile named as its
instance, and from the top's ports it caught 13 of the tile's 20 control
mutants (65%, bar 70%). The seven others were valid pipes and read enables
left out of reset, which change nothing at the top's ports, so
``make signoff SIGNOFF_FLAGS=--release`` failed at the tile (run r13).

2. Change
=========

The reference model gained a tile entry point that steps the tile's ports
edge by edge, and ``make cases`` writes three tile cases from it
(``tile_workload``, ``tile_directed``, ``tile_random``). The tile bench plays
them and checks every READ against the file and against its own prediction of
``out_data`` in every cycle. Its six runs (``workload``, ``directed``,
``random``, ``traffic``, ``reset`` and ``reset`` with a second seed) are now
the tile's design bench, and the extra bench entry is gone. The workload run
issues 4,096 ACCs in consecutive cycles with operands below q and gives the
tile's power. The layout is unchanged.

The tile's whole sign-off ran with ``--record``, and the top's power, drop and
level checks ran again with ``--record`` on the new tile power. The same run
of the tile with ``--release`` passed every check but the record, which had
the old figures at that point.

3. Result
=========

The lines below are from the tile's whole run, its report and the top's
partial run::

   PASS  coverage     3 of 3 items passed, 300 s
   PASS  mutants      2 of 2 items passed, 605 s
   lines: 100 % (at least 90), 95 of 95 covered
   branches: 100 % (at least 90), 10 of 10 covered
   all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   FIGURE acc_per_cycle 1.000
   drop/VDD: 0.12129 % (at most 0.5), 0.849 mV at clkbuf_leaf_27_clk (29.484, 46.71)
   drop/VSS: 0.12271 % (at most 0.5), 0.859 mV at clkbuf_leaf_27_clk (29.484, 46.98)
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   note: each mxu_tile counts with the 6.725 mW of its own run
   drop/VDD: 1.8641 % (at most 2.5), 13 mV at max_length14717 (29.619, 146.61)
   drop/VSS: 0.90886 % (at most 2.5), 6.36 mV at clkbuf_3_0_0_clk_registers_net (29.322, 38.88)

The figures before and after are listed below. The tile's six runs take
11.4 s together.

====================================  ===============  ===============
Figure                                r14 (top bench)  r15 (own bench)
====================================  ===============  ===============
Tile control mutants, design bench    13 of 20 (65%)   20 of 20
Tile mutants, design bench            96.7%            30 of 30
Tile lines and branches, all benches  100%, 100%       100%, 100%
Tile power                            6.171 mW         6.725 mW
Tile drop VDD, VSS                    0.114%, 0.116%   0.121%, 0.123%
Top power                             108.3 mW         117.2 mW
Top drop VDD, VSS                     1.860%, 0.905%   1.864%, 0.909%
Sum per rail VDD, VSS                 1.97%, 1.02%     1.99%, 1.03%
====================================  ===============  ===============

In run r15 the design bench is the only bench, so every r15 figure is the
design bench's alone.

The tile's own workload puts an ACC into one entry in every cycle, where the
top's workload spread its ACCs over all 16 tiles, so each tile copy now draws
9% more. The top's worst drop stays in the west strip, far from the tiles,
and moves by 0.004 points. Both shares and their sum stay within their
limits, so the power grid is unchanged.

4. Flat timing's summed parasitic entries
=========================================

Flat timing warns at each corner that 16 nets of the tiles' parasitics have
several entries that it sums. Each is the net that the top's scan stitching
runs from a tile's ``scan_out[1]`` straight back to the same tile's
``scan_in[0]``. Read with ``-path``, the tile's wires of both ports land on
that one net beside the top's wire between them, and the sum is the net's
whole wire (1.073 fF on ``u_tile_2_0``, the top's 0.751 fF and the tile's
0.123 and 0.199 fF). Nothing is counted twice, and no figure of the flat
timing reports moved: both corners' reports were byte-identical after the
change, which added only a comment to the script.

5. Not run
==========

The top's whole sign-off did not run here. It runs in the release run of
release 1.0.1, from a clean checkout.
