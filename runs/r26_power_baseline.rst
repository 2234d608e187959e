.. ============================================================================
.. r26_power_baseline.rst : release 2.0 at full rate, quarter load and idle
.. ============================================================================

=========================================================
r26 Release 2.0 measured at full rate, quarter load, idle
=========================================================

1. Run
======

The routed layouts of release 2.0 (commit 2e3e337, the layouts of run r25)
were measured with the new power check (``make power``) before any RTL
change. Each of the three cases ran on the gate-level netlists of the top
and its 16 tiles in the locked top testbench, at 889 ps and at 800 ps, and
passed there. Power was then computed for the whole block at TT with the
tiles' and the top's TT parasitics from sign-off, over the window from the
first to the last accepted command of each case:

- ``workload``: the full-rate case of sign-off, 4,096 ACCs and the readout.
- ``quarter_load``: one ACC in every four cycles to random tiles, 1,024
  ACCs, with ``cmd_valid`` low and new random command and operand fields in
  each of the three cycles between, then the readout.
- ``idle``: a LOAD, one ACC to each of four tiles, 2,000 cycles with
  ``cmd_valid`` low and new random fields in each, then those tiles' READs.

Every leaf pin took its activity from the simulation, or from the clock
ahead of the gates. The window script (``scripts/activity_window.py``) was
seen to fail on a bad input while it was written: given the whole
simulation's files, whose bench variables differ between the two stop
runs, it stopped with "T0 falls from 326000 to 0"; it now keeps only the
device's subtree. The check's summary::

   run                     window_ns   power_mw   tiles_mw     top_mw  annotated
   workload_889               3697.4    109.708     98.816     10.892     1.0000
   quarter_load_889           3697.4    115.677     98.845     16.832     1.0000
   idle_889                   1794.9    111.972     95.203     16.769     1.0000
   workload_800               3327.2    117.588    106.199     11.389     1.0000
   quarter_load_800           3327.2    124.236    106.236     18.000     1.0000
   idle_800                   1615.2    120.115    102.186     17.929     1.0000

   power_idle_ratio_889             1.0206     0.1500  FAIL  idle / workload at 889 ps
   power_quarter_load_ratio_889     1.0544     0.4000  FAIL  quarter_load / workload at 889 ps
   power_idle_ratio_800             1.0215     0.1500  FAIL  idle / workload at 800 ps
   power_quarter_load_ratio_800     1.0565     0.4000  FAIL  quarter_load / workload at 800 ps
   power_signoff_889              107.2564   109.4460  pass  sign-off's full rate against 107.3 mW
   power_signoff_800              119.0749   121.4820  pass  sign-off's full rate against 119.1 mW
   power-ratios: FAIL

2. Diagnosis
============

The idle block draws slightly more than the full-rate block, and the
quarter-load block more still. P0 loads in every cycle, P1 copies P0 in
every cycle, every tile's S0 copies P1, and the nine multiply stages of each
tile and the Barrett lanes are clocked in every cycle. The idle fields are
random 32-bit words, while the workload's operands are residues below q,
so the idle data toggle the multipliers at least as hard as real work. The
tiles draw 95 to 106 mW in every case. This is the failure that the check
was written to show, and it is the reason for the clock gates of the next
RTL.

3. Not run
==========

No layout was built in this run.
