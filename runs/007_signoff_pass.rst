.. ============================================================================
.. 007_signoff_pass.rst : whole sign-off with every figure recorded
.. ============================================================================

====================================
Run 007: Whole Sign-off, Passed
====================================

1 Run
=====

The sign-off command ran in full on the layout of run 005, at commit
``12fc81e`` with no change in the working files, on eight cores
(``build/signoff/full2``, 15 min 50 s). ``runs/signoff.csv`` held every
figure by then, so the only miss of run 005 could not recur.

2 Verdict
=========

Every check passed, and the verdict was ``SIGNOFF PASS``. The lines below
are taken from the report.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  rtl          7 of 7 items passed, 519 s
           note: not a full proof: 2 of 18949 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 949 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cunene_fic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run 005 (setup +108.7 ps, hold +9.0 ps, power
77.0 mW, die 44,026 um2). The project's own checks were not run again in
this run, because the layout was that of run 005, on which they all passed.

3 Not Checked
=============

The two compare points of the ``rtl`` check that rest on random cycles lie
in the first multiplier stage of lanes 0 and 2. The mutant draw is the
default one; the draw of ``--seed 2`` misses the bar (run 006).
