.. ============================================================================
.. 018_release_1_2.rst : release 1.2 from a clean checkout
.. ============================================================================

=====================================================
Run 018: Release 1.2 from a Clean Checkout
=====================================================

1 Run
=====

A fresh clone of commit ``b75096c``, with an empty build folder (a link into
the machine's cache), ran the release commands with eight threads:

==========================  ============  ==================================
Command                     Time          Result
==========================  ============  ==================================
``make signoff``            108 min 13 s  exit 0
``make handoff-check``      26 min 14 s   passed, all three sets of views
release run of the grade    18 min 36 s   ``SIGNOFF FAIL`` on the four rows
                                          of ``tb/pending``
``make grade-bad``          2 min 20 s    every case failed as it should
==========================  ============  ==================================

The release run of the grade was ``signoff run signoff/cunene_fic_1333.toml
--release -j 6 --out build/signoff/release_1333``, beside ``make
handoff-check``.

``make signoff`` rebuilt release 1.0 to its final DEF byte for byte (MD5
``41ad9d55``, as in Runs 011 to 013), applied the ECO of release 1.1 to its
final DEF byte for byte (MD5 ``0e726e02``, as in Run 013), and built the
1.333 GHz grade to the DEF of Run 017 byte for byte (MD5 ``3ae4d245``). It
wrote the views of all three and ran the sign-off command on each
configuration and the project's own checks on each layout.

2 Results
=========

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed
``cunene_fic_1333``          ``SIGNOFF OPEN``, 27 passed (rebuilt 4 of 4, record 19 of 19,
                             frozen 3 of 3 among them); open: bench, coverage, mutants and
                             gatesim, all on run ``test=enable,reload`` (``tb/pending``)
===========================  ==============================================================

The project's checks passed on all three layouts: those of release 1.0
(clock report, Vt mix, floorplan and scan check, scan shift, four-state),
the ECO checks of release 1.1, and the grade's checks (clock report at SS,
TT and FF, Vt mix, floorplan and scan check, scan shift through all nine
chains with the grade's table, four-state after each reset, random start
with its three listed misses, SRAM latency search with its floor).

``make handoff-check`` passed for the views of release 1.0.1, release 1.1
and the grade: every port path of both modes within 0.00 ps of each
configuration's sign-off at SS, TT and FF, and every model figure within 1%
or 2 ps of flat timing, never optimistic, with no reset arc.

The release run of the grade's configuration failed, as it must while rows
stand open: under ``--release`` nothing may be open, and the bench,
coverage, mutants and gatesim items of ``test=enable,reload`` stop on the
locked bench's own sequence check at 0.750 ns (Cunene-FIC Specification,
section 13.8). Every other check of that run passed. The grade is therefore
not signed off.

The figures of the grade's sign-off equal those of Run 017 (setup +72.1 ps,
hold +6.8 ps, IR drop 2.27%, 47,920 placed cells, 89.9 mW).

3 Excerpt
=========

.. code-block:: text

   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   ECO checks passed
   SIGNOFF OPEN cunene_fic_1333 (not signed off): 27 passed; open: bench, coverage, mutants,
   gatesim; not applicable: antenna, levels, faults
   Grade checks passed
   Sign-off and project checks passed

   release run of cunene_fic_1333:
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cunene_fic_1333 (not signed off): 27 passed; failed: bench, coverage, mutants,
   gatesim; not applicable: antenna, levels, faults
