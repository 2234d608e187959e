.. ============================================================================
.. r20_bench_periods.rst : both benches at 889 ps and at 800 ps
.. ============================================================================

==================================================
r20 Both benches at 889 ps and at 800 ps
==================================================

1. Failure
==========

Run at an 800 ps core period (``+period_ns=0.8``), every run of the tile's
bench passed, and the top's ``status`` run failed after the depth clear
sweep at phase 0.15::

   BENCH FAIL bench: no reg_clk edge at phase 0.50 of clk (test status, ...)

5 ns over 0.8 ns is 6.25, so the free-running ``reg_clk`` meets ``clk`` at
four phases only (137, 337, 537 and 737 ps after a ``clk`` edge). The sweep
waited up to 64 ``reg_clk`` cycles for an edge within 0.05 of the phase it
wanted and found none. The same bench failed in the same way at 0.833, 1.0,
1.111, 1.25, 0.625, 0.6 and 0.5 ns; near 0.833 ns the ratio is close to 6,
so the phase drifts too slowly for 64 cycles.

2. Fix
======

The top bench now places the edge it needs. It stretches the coming low
phase of ``reg_clk`` by less than one ``clk`` period, never shortening it, so
that the chosen edge falls at the wanted phase within 1 ps, and every later
edge moves with it, as the drift of an asynchronous clock would. The planned
edge times include the stretch, and the bench still fails with the message
above if the edge misses its phase. Four further places that depended on the
ratio of the periods were changed in the same way:

- the APPLY status sweep places each APPLY at its own phase, (n + 0.5)/8 of
  ``clk`` (at 800 ps all eight had met one phase);
- the ``apply_reset`` sweep moves the APPLY edge by 0.618 of a ``clk``
  period from step to step, so that it meets many phases at any ratio;
- the depth clear sweep runs to offset max(12, ceil(5 ns / period) + 5),
  past the latest clear cycle that its checks allow at a fast ``clk``;
- the allowance for a slow ``clk`` in the depth log's visibility follows
  the publish delay, (3 + 1) core cycles against one ``reg_clk`` period,
  instead of a fixed 889 ps. It is unchanged at 889 ps, 800 ps and 6 ns and
  stricter between 889 ps and 1.25 ns.

Two smaller changes keep runs exact. The core period is rounded to whole
picoseconds, as the clock generator runs it, so edges planned 45 ns ahead
land where they are expected. A core reset that would fall on a falling
``clk`` edge (phase 0.5 at an even period in ps) moves 1 ps later, where an
odd period already puts it, since in the same time step it raced the bench's
own edge monitor of ``cmd_ready``. No check was removed or widened, and the
tile's bench and the bench package needed no change.

3. Result
=========

Each level's configuration at both grades ran ``--only design,bench`` (and
``lock``)::

   mxu_tile         PASS  bench  9 of 9 items passed      6 of 6 runs
   sabal_mxu        PASS  bench  16 of 16 items passed    12 of 12 runs
   mxu_tile_1250    PASS  bench  9 of 9 items passed      6 of 6 runs
   sabal_mxu_1250   PASS  bench  16 of 16 items passed    12 of 12 runs

Before the fix, ``sabal_mxu_1250`` gave 15 of 16 items, with the status run
failing. The depth clear sweep's order strings of the ``status`` run, the
same at both periods::

   889 ps and 800 ps:
   depth clear sweep at clk phase 0.15, offsets -1 to 12: BBBBOAAAAAAAAA (B before the clear cycle, O on it, A after it)
   depth clear sweep at clk phase 0.50, offsets -1 to 12: BBBBOAAAAAAAAA (B before the clear cycle, O on it, A after it)
   depth clear sweep at clk phase 0.85, offsets -1 to 12: BBBBOAAAAAAAAA (B before the clear cycle, O on it, A after it)

The workload runs print ``FIGURE macs_per_cycle 16.000`` and
``FIGURE tile_read_cycles 4`` at the top and ``FIGURE acc_per_cycle 1.000``
at the tile, at both periods. At 889 ps the coverage and mutant bars still
pass with the new bench: the top 100% of lines and branches, 30 of 30
mutants and 20 of 20 control mutants; the tile 100% of lines and branches,
30 of 30 mutants and 20 of 20 control mutants.

At 889 ps ten of the top's twelve runs print the same output as before. The
``status`` and ``apply_reset`` runs differ, because their APPLY phases are
now placed. In ``apply_reset`` the first step now lands where a ``clk`` edge
catches the 0.2 ns request before the register-port reset gates it, and the
string begins ``-AAAA`` instead of ``--AAAA``; the bench accepts both, and
800 ps already gave ``-AAA``. This showed a fault of the interface text,
which said that an open request stays high until the first ``reg_clk`` edge
in reset: the request is gated by the synchronized reset at once, so a
request cut short is carried out once or lost. The text is corrected
(Sabal-MXU interface specification, section 9).

Beyond sign-off's runs, every run of both benches passed by hand at 0.889,
0.8, 0.833, 0.8333, 1.0, 0.75, 1.111, 1.2, 1.25, 0.625, 0.6 and 0.5 ns, with
further seeds and with ``reg_clk`` starting at other offsets (0.0, 0.3, 2.05
and 4.9 ns), and with the four-state simulator at seven of those periods.

4. Limits of the benches
========================

The settle time of STATUS (30 ns) and the power-on reset (12 ``reg_clk``
cycles) hold for any core period below about 10 ns, and the watchdog of
200 us holds the top bench up to a core period of about 2.2 ns (its longest
run, ``depth``, takes about 64 us at 800 ps).
