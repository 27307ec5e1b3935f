.. ============================================================================
.. 008_signoff_clean_checkout.rst : make signoff from a clean checkout
.. ============================================================================

==========================================
Run 008: Sign-off from a Clean Checkout
==========================================

1 Run
=====

A fresh clone of commit ``cbe6946`` (the bench with the verdict and
tag-bank checks) ran ``make signoff`` with eight threads. The target
rebuilt the block from synthesis to GDS, ran the sign-off command and then
the project's own checks. It took 19 min 21 s in all.

2 Verdict
=========

The command passed every check, and every project check passed. The lines
below are taken from the log.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 56 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cunene_fic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   corner   latency ps    skew ps   SRAM slew ps hold share %
   SS            270.5       59.7           51.9         2.80
   TT            204.5       49.6           34.5         2.80
   FF            166.9       44.5           25.2         2.80
   PASS SLVT 0.00% of cells, limit 25%
   SCAN SHIFT PASS: 9 chains, 5733 flops, 1394 shift cycles, 0 s, 6_final
   FOUR STATE PASS: 10 runs, 4 s
   Sign-off and project checks passed

The rebuild gave the layout of run 005 again, figure for figure (setup
+108.7 ps, hold +9.0 ps, 40,298 synthesized cells, die 44,026 um2, power
77.0 mW), since only the bench had changed.

3 Not Checked
=============

The DRC deck judged its default sample of 92 of 459 windows. The mutant
check used the default draw; the draws of seeds 2 and 3 were run on the
same bench with ``--only design,bench,mutants`` and met both bars, with the
survivors listed in the design review (M1, M2). SRAM figures are estimates.
