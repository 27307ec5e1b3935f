.. ============================================================================
.. 030_release_1_6.rst : release 1.6 rebuilt from a clean checkout
.. ============================================================================

=============================================
Run 030: Release 1.6 from a Clean Checkout
=============================================

1 Run
=====

A fresh clone of commit ``818f635``, with an empty build folder (a link into
the machine's cache) and an empty HOME, made the shared inputs and ran the
two build chains of ``make signoff`` (``make -j 2 signoff-chain-releases
signoff-chain-derivatives NUM_THREADS=7``). The sign-off command then ran on
each of the seven configurations without ``--record``, four threads a run
and at most three runs at a time, so that the record item compared each
run's figures with ``runs/signoff.csv`` as Run 029 wrote it. The clone has
no lock beside it, so the lock item was not applicable there; ``signoff
lock`` passed in the working tree.

The two chains took 65 min 26 s, beside a CI run and the first sign-off
runs. The first sign-off run of the grade was stopped by the kernel for
want of memory while four sign-off runs and a hand-off build ran at once,
and it was started again with at most three runs at a time. A first run
of the spare base, started beside them, was stopped for the same reason
and started again.

2 Results
=========

Every final DEF equals Run 029's byte for byte, as given in the table
below (MD5, first eight digits).

===========================  ==========  ======================================
Layout                       Final DEF   Sign-off verdict
===========================  ==========  ======================================
Release 1.0.1                1d67e1c6    ``SIGNOFF PASS``, 29 passed
Release 1.1                  c6523d59    ``SIGNOFF PASS``, 30 passed
Grade                        26e68ba3    ``SIGNOFF PASS``, 30 passed
Spare base                   e2a34aa2    ``SIGNOFF PASS``, 30 passed
Metal revision               26629c5f    ``SIGNOFF OPEN``, 29 passed, open:
                                         frozen M1 on the tool row
Compact derivative           24b139ca    ``SIGNOFF PASS``, 30 passed
Wide-word derivative         9910e41d    ``SIGNOFF PASS``, 30 passed
===========================  ==========  ======================================

The wide-word derivative's sign-off in the clone, quoted from its log:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cunene_fic_wide: 30 passed; not applicable: lock, antenna, levels, faults

The record item of every configuration passed, so every main figure lies
within 2% of Run 029's, and the rebuilt item found every committed view
equal to the one the clone built. The project's checks, the hand-off
checks, the rehearsal and the mask comparison were not run again in the
clone; they ran in Run 029 on the same final DEFs. The release runs
(``--release``) were not run.
