.. ============================================================================
.. 032_release_1_7_clean.rst : release 1.7 rebuilt from a clean checkout
.. ============================================================================

=============================================
Run 032: Release 1.7 from a Clean Checkout
=============================================

1 Run
=====

A fresh clone of commit ``efe6341`` (Run 031's sources and views), with an
empty build folder (a link into the machine's cache) and an empty HOME, made
the shared inputs (``make build/eco/src/patched build/wide/src/assembled``)
and ran the two build chains of ``make signoff`` (``make -j 2
signoff-chain-releases signoff-chain-derivatives NUM_THREADS=7``). The
sign-off command then ran on each of the seven configurations without
``--record``, four threads a run and at most three runs at a time, so that
the record item compared each run's figures with ``runs/signoff.csv`` as
Run 031 wrote it. The clone has no lock beside it, so the lock item was
not applicable there.

The two chains took about 63 minutes, beside the hand-off checks and a CI
run of Run 031, at a lower scheduling priority. The wide-word derivative's
sign-off ran last, with eight threads.

2 Results
=========

Every final DEF equals Run 031's byte for byte, as given in the table
below (MD5, first eight digits).

===========================  ==========  ======================================
Layout                       Final DEF   Sign-off verdict
===========================  ==========  ======================================
Release 1.0.1                20c6d4f4    ``SIGNOFF PASS``, 29 passed
Release 1.1                  63896917    ``SIGNOFF PASS``, 30 passed
Grade                        cbb4c3b8    ``SIGNOFF PASS``, 30 passed
Spare base                   68d338d7    ``SIGNOFF PASS``, 30 passed
Metal revision               fa185a9b    ``SIGNOFF OPEN``, 29 passed, open:
                                         frozen M1 on the tool row (79 changes)
Compact derivative           e442616b    ``SIGNOFF PASS``, 30 passed
Wide-word derivative         b554469d    ``SIGNOFF PASS``, 30 passed
===========================  ==========  ======================================

The record item of every configuration passed, so every main figure lies
within 2% of Run 031's, and the rebuilt item found every committed view
equal to the one the clone built.

The project's checks, the hand-off checks, the rehearsal and the mask
comparison were not run again in the clone; they ran in Run 031 on the same
final DEFs. The release runs (``--release``) were not run.
