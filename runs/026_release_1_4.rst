.. ============================================================================
.. 026_release_1_4.rst : release 1.4 from a clean checkout
.. ============================================================================

=============================================
Run 026: Release 1.4 from a Clean Checkout
=============================================

1 Run
=====

A fresh clone of commit ``0caed09``, with an empty build folder (a link into
the machine's cache), ran the release commands with signoff 1.6d. ``make
signoff`` ran with seven threads, beside the derivative's release run in the
working tree for its first 21 minutes and the CI run of ``ae0102d`` (four
threads) for its first 22. The six parts of ``make handoff-check`` ran one
after another with two threads, each as soon as its configuration's
sign-off run had ended, beside the rest of ``make signoff``; they are the
same make targets that ``make handoff-check`` runs. ``make rehearsal`` and
``make mask-diff`` ran after ``make signoff``, with seven threads.

=====================================================  ============  ===============================
Command                                                Time          Result
=====================================================  ============  ===============================
``make signoff NUM_THREADS=7``                         218 min 0 s   failed on the verdicts alone:
                                                                     the metal revision is
                                                                     ``SIGNOFF OPEN``; every other
                                                                     step passed
``make handoff-check-views`` (release 1.0.1)           13 min 11 s   passed
``make handoff-check-views HANDOFF=build/``            11 min 34 s   passed
``handoff_strict ...`` (release 1.1)
``make handoff-check-grade``                           12 min 43 s   passed
``make handoff-check-spare``                           11 min 14 s   passed
``make handoff-check-ident``                           10 min 47 s   passed
``make handoff-check-compact``                         9 min 39 s    passed
``make rehearsal NUM_THREADS=7``                       6 min 19 s    exit 0: frozen open only on
                                                                     the pending item, equiv pass,
                                                                     masks V1 to M4 changed
``make mask-diff NUM_THREADS=7``                       5 s           passed (the list that ``make
                                                                     signoff`` wrote)
``signoff run signoff/cunene_fic_compact.toml``        20 min 47 s   ``SIGNOFF PASS``, 31 passed
``--release`` (working tree, Run 025's build)
``env HOME= NUM_THREADS=4 bash .ci/run``               22 min 11 s   exit 0, 24 of 24 steps
(``ae0102d``)
=====================================================  ============  ===============================

``make signoff`` ran from 11:11 to 14:49 UTC. The sign-off command exits 0
on OPEN, so the recipe reads each verdict; it exits 1 on the metal
revision's, and make stops with status 2.

``make signoff`` rebuilt all six layouts: the five earlier ones to the final
DEFs of Run 024 byte for byte, release 1.0 ``41ad9d55``, release 1.1
``0e726e02``, the grade ``3ae4d245``, the spare base ``50681fb1`` and the
metal revision ``3f3a6a3f``, and the compact derivative to the final DEF of
Run 025, ``e7d00e7a``, built there with eight threads. It wrote the views of
all six, ran the sign-off command on each configuration and the project's
checks on each layout, and read each verdict.

The derivative's release run (``signoff run
signoff/cunene_fic_compact.toml --release -j 8 --out
build/signoff/release_compact``) ran in the working tree at the start of
this run, on the build of Run 025, from the configuration, views and
figures that ``0caed09`` holds and a final DEF equal to this run's: it gave
``SIGNOFF PASS`` with 31 items passed, the record among them (19 of 19), in
20 min 47 s.

The ``tool:`` row of the metal revision was tried again with signoff 1.6d
before the run (``signoff run signoff/cunene_fic_ident.toml --only
frozen``): the frozen check still counts the revision's V1 vias on M1 (18
of 19 items, 78 changes), so the row stays.

2 Results
=========

The verdicts of the six configurations are given in the table below.

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed (frozen 5 of 5)
``cunene_fic_1333``          ``SIGNOFF PASS``, 31 passed (frozen 3 of 3)
``cunene_fic_spare``         ``SIGNOFF PASS``, 31 passed (frozen 7 of 7, rebuilt 6 of 6,
                             goals 10 of 10, record 19 of 19)
``cunene_fic_ident``         ``SIGNOFF OPEN``, 30 passed, open: frozen (18 of 19 items,
                             open item layer/M1 on the pending tool row, 78 changes)
``cunene_fic_compact``       ``SIGNOFF PASS``, 31 passed (frozen pin order 1 of 1, rebuilt
                             5 of 5, goals 5 of 5 with the die at 35,187.4 um2, record
                             19 of 19)
===========================  ==============================================================

The figures of the five earlier configurations equal Run 024's: setup
+124.9 ps at SS and hold +3.4 ps at FF on releases 1.0 and 1.1, the spare
base and the metal revision, +72.1 and +6.8 ps on the grade. The
derivative's equal Run 025's: setup +110.4 ps at SS, hold +9.1 ps at FF,
76.90 mW, IR drop 1.85%, 68.53% utilization, 411,259 um of wire and 48,590
placed cells. Its sign-off, quoted from ``build/signoff/compact.log``:

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cunene_fic_compact: 31 passed; not applicable: antenna, levels, faults

The project's checks passed on all six layouts: the release 1.0 checks,
``ECO checks passed``, ``Grade checks passed``, ``Spare base checks
passed``, ``Metal revision checks passed`` and ``Compact derivative checks
passed``, the last the derivative's clock report, Vt mix, floorplan check of
its outline and straps, scan shift, four-state, random start, SRAM latency
search with its floors and spare report. The rehearsal built revision 0x12
to the final DEF of Run 024 (``99a75ba5``), and its masks against the spare
base and the first revision change V1, M2, V2, M3, V3 and M4 alone.
