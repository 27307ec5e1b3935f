.. ============================================================================
.. 020_release_1_2_1.rst : release 1.2.1 from a clean checkout
.. ============================================================================

=====================================================
Run 020: Release 1.2.1 from a Clean Checkout
=====================================================

1 Run
=====

A fresh clone of commit ``99b7426``, with an empty build folder (a link into
the machine's cache), ran the release commands. ``make signoff`` ran with
eight threads alone; then ``make handoff-check`` and the three release runs
ran side by side with four threads each (the release runs of release 1.0 and
of the grade one after the other):

=====================================  ============  ==========================
Command                                Time          Result
=====================================  ============  ==========================
``make signoff NUM_THREADS=8``         112 min 10 s  exit 0
``make handoff-check NUM_THREADS=4``   30 min 55 s   passed, all three sets
                                                     of views
release run of ``cunene_fic``          31 min 53 s   ``SIGNOFF PASS``
release run of ``cunene_fic_strict``   31 min 38 s   ``SIGNOFF PASS``
release run of ``cunene_fic_1333``     34 min 23 s   ``SIGNOFF PASS``
=====================================  ============  ==========================

Each release run was ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff/release_X``, with ``X`` ``full``, ``strict`` and ``1333``.

``make signoff`` rebuilt release 1.0 to its final DEF byte for byte (MD5
``41ad9d55``, as in Runs 011 to 013 and 018), applied the ECO of release 1.1
to its final DEF byte for byte (``0e726e02``, as in Runs 013 and 018), and
built the 1.333 GHz grade to the DEF of Runs 017 and 018 byte for byte
(``3ae4d245``). It wrote the views of all three, ran the sign-off command on
each configuration and the project's checks on each layout, and read each
verdict (``scripts/signoff_verdicts.py``).

2 Results
=========

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed (frozen 5 of 5)
``cunene_fic_1333``          ``SIGNOFF PASS``, 31 passed (rebuilt 4 of 4, record 19 of 19,
                             frozen 3 of 3, bench 16 of 16, gatesim 24 of 24, coverage
                             3 of 3, mutants 2 of 2)
===========================  ==============================================================

Each configuration's bench gave 16 of 16 items, its gate-level runs 24 of 24
(12 runs on the synthesized and 12 on the final netlist), coverage 100% of
lines and branches (512 and 216 on release 1.0, 514 and 216 on release 1.1
and the grade) and the default mutant draw 30 of 30 and, for control
mutants, 19 of 20, with the survivor of review row M1.

The project's checks passed on all three layouts: those of release 1.0
(clock report, Vt mix, floorplan and scan check, scan shift, four-state),
the ECO checks of release 1.1, and the grade's checks (clock report at SS,
TT and FF, Vt mix, floorplan and scan check, scan shift through all nine
chains with the grade's table, four-state after each reset, random start of
36 runs with no listed miss, SRAM latency search with its floor: 21 ps tag
and 14 ps bitmap against 14 and 10 ps).

``make handoff-check`` passed for the views of release 1.0.1, release 1.1
and the grade: every port path of both modes within 2 ps of each
configuration's sign-off at SS, TT and FF (0 beyond), and at each corner
0 of 46 model figures optimistic, beyond 1% or 2 ps, missing or with a reset
arc.

The layout figures equal those of Run 018: release 1.0 and 1.1 setup
+124.9 ps at SS, hold +3.4 ps at FF; the grade setup +72.1 ps at SS, hold
+6.8 ps at FF in both modes, IR drop 2.27%, 47,920 placed cells, 89.9 mW.

3 Excerpt
=========

.. code-block:: text

   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   ECO checks passed
   SIGNOFF PASS cunene_fic_1333: 31 passed; not applicable: antenna, levels, faults
   RANDOM START PASS: 36 runs, seeds 1 2 3, 15 s
   Grade checks passed
   cunene_fic: SIGNOFF PASS
   cunene_fic_strict: SIGNOFF PASS
   cunene_fic_1333: SIGNOFF PASS
   VERDICTS PASS: 3 of 3 runs signed off
   Sign-off and project checks passed, and all three configurations are signed off

   make handoff-check:
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   Hand-off checks of build/handoff_1333 passed
   Hand-off checks passed

   release runs:
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cunene_fic_1333: 31 passed; not applicable: antenna, levels, faults
