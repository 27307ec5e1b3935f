.. ============================================================================
.. 028_release_1_5.rst : release 1.5 from a clean checkout
.. ============================================================================

=============================================
Run 028: Release 1.5 from a Clean Checkout
=============================================

1 Run
=====

A fresh clone of commit ``7c7fd5f``, with an empty build folder (a link into
the machine's cache), ran the release commands with signoff 1.6d. ``make
signoff`` ran with seven threads: it made the shared inputs, built the
layouts in its two chains at once, each with seven threads, then ran the
seven sign-off runs two at a time and the project's checks of every layout.
The seven parts of ``make handoff-check`` ran one after another with two
threads, each as soon as its configuration's sign-off run had ended, beside
the rest of ``make signoff``; they are the same make targets that ``make
handoff-check`` runs. ``make rehearsal``, ``make mask-diff`` and the
derivative's release run ran beside the project's checks, once every
sign-off run had ended. A first start of the script ran in the working tree
instead of the clone, because the clone was not yet made, and was stopped
after 18 minutes; the run below started again from the clone's empty build
folder.

The commands and their times are given in the table below.

=====================================================  ============  ===============================
Command                                                Time          Result
=====================================================  ============  ===============================
``make signoff NUM_THREADS=7``                         123 min 15 s  failed on the verdicts alone:
                                                                     the metal revision is
                                                                     ``SIGNOFF OPEN``; every other
                                                                     step passed
  of which the two build chains                        44 min 48 s   releases 1.0, 1.1 and 1.3 in
                                                                     44 min 48 s, the grade and the
                                                                     two derivatives in 33 min 23 s
  of which the seven sign-off runs, two at a time      54 min 4 s    six ``SIGNOFF PASS``, the
                                                                     metal revision
                                                                     ``SIGNOFF OPEN``
``make handoff-check-views`` (release 1.0.1)           7 min 8 s     passed
``make handoff-check-views HANDOFF=build/``            6 min 52 s    passed
``handoff_strict ...`` (release 1.1)
``make handoff-check-grade``                           7 min 52 s    passed
``make handoff-check-spare``                           6 min 59 s    passed
``make handoff-check-ident``                           6 min 53 s    passed
``make handoff-check-compact``                         7 min 12 s    passed
``make handoff-check-wide``                            6 min 46 s    passed, with the abstract's
                                                                     268 pin blocks equal to
                                                                     release 1.1's
``make rehearsal NUM_THREADS=7``                       5 min 2 s     exit 0: frozen open only on
                                                                     the pending item, equiv pass,
                                                                     masks V1 to M4 changed
``make mask-diff NUM_THREADS=7``                       6 s           passed (the list that ``make
                                                                     signoff`` wrote)
``signoff run signoff/cunene_fic_wide.toml``           16 min 35 s   ``SIGNOFF PASS``, 31 passed,
``--release -j 6``                                                   record 19 of 19
``env HOME= NUM_THREADS=8 bash .ci/run``               14 min 46 s   exit 0, 31 of 31 steps
(``7c7fd5f``, before this run)
=====================================================  ============  ===============================

``make signoff`` rebuilt all seven layouts, the six earlier ones to their
final DEFs of Run 026 byte for byte, release 1.0 ``41ad9d55``, release 1.1
``0e726e02``, the grade ``3ae4d245``, the spare base ``50681fb1``, the
metal revision ``3f3a6a3f`` and the compact derivative ``e7d00e7a``, and the
wide-word derivative to the final DEF of Run 027, ``b2a88724``, which was
built there with seven threads too. It wrote the views of all seven, ran the
sign-off command on each configuration and the project's checks on each
layout, and read each verdict.

The ``tool:`` row of the metal revision was tried again by this run's
sign-off of ``signoff/cunene_fic_ident.toml``: the frozen check still counts
the revision's V1 vias on M1 (18 of 19 items, 78 changes), so the row
stays.

2 Results
=========

The verdicts of the seven configurations are given in the table below.

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed
``cunene_fic_1333``          ``SIGNOFF PASS``, 31 passed
``cunene_fic_spare``         ``SIGNOFF PASS``, 31 passed
``cunene_fic_ident``         ``SIGNOFF OPEN``, 30 passed, open: frozen (18 of 19 items,
                             open item layer/M1 on the pending tool row, 78 changes)
``cunene_fic_compact``       ``SIGNOFF PASS``, 31 passed
``cunene_fic_wide``          ``SIGNOFF PASS``, 31 passed (frozen outline, pins and pin
                             order 3 of 3, rebuilt 5 of 5, goals 6 of 6 with the die at
                             44,026 um2, record 19 of 19)
===========================  ==============================================================

The figures of the six earlier configurations equal Run 026's: setup
+124.9 ps at SS and hold +3.4 ps at FF on releases 1.0 and 1.1, the spare
base and the metal revision, +72.1 and +6.8 ps on the grade, and +110.4 and
+9.1 ps on the compact derivative. The wide-word derivative's equal Run
027's: setup +86.7 ps at SS, hold +9.4 ps at FF, 80.68 mW, IR drop 1.64%,
54.50% utilization. Its sign-off, quoted from ``build/signoff/wide.log``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cunene_fic_wide: 31 passed; not applicable: antenna, levels, faults

The project's checks passed on all seven layouts: the release 1.0 checks,
``ECO checks passed``, ``Grade checks passed``, ``Spare base checks
passed``, ``Metal revision checks passed``, ``Compact derivative checks
passed`` and ``Wide-word derivative checks passed``, the last the
derivative's clock report by macro group, Vt mix, floorplan check of release
1.1's outline with its band, scan shift through all nine chains,
four-state, random start, SRAM latency search with its floors by instance
and spare report. They took 24 minutes after the last sign-off run.
``make signoff`` ran from 17:27 to 19:31 UTC; the sign-off command exits 0
on OPEN, so the recipe reads each verdict, exits 1 on the metal revision's,
and make stops with status 2. The rehearsal built revision 0x12 to the final DEF of Run 026
(``99a75ba5``), and its masks against the spare base and the first revision
change V1, M2, V2, M3, V3 and M4 alone.
