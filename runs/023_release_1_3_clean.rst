.. ============================================================================
.. 023_release_1_3_clean.rst : release 1.3's five layouts from a clean checkout
.. ============================================================================

=========================================================
Run 023: Release 1.3's Five Layouts from a Clean Checkout
=========================================================

1 Run
=====

A fresh clone of commit ``6febbc8``, with an empty build folder (a link into
the machine's cache), ran the release commands with signoff 1.6d. ``make
signoff`` ran with seven threads, beside the CI run of the same commit for
its first 14 minutes; the release run of the spare base ran beside the
metal revision's sign-off, and that of the metal revision beside the
project checks; ``make handoff-check`` and ``make rehearsal`` then ran side
by side with seven threads each.

=====================================================  ============  ===============================
Command                                                Time          Result
=====================================================  ============  ===============================
``make signoff NUM_THREADS=7``                         182 min 24 s  exit 1: the metal revision's
                                                                     verdict is ``SIGNOFF OPEN``;
                                                                     every other step passed
release run of ``cunene_fic_spare``                    22 min 6 s    ``SIGNOFF PASS``
release run of ``cunene_fic_ident``                    19 min 12 s   ``SIGNOFF FAIL``, frozen M1
                                                                     item (pending tool row)
``make handoff-check NUM_THREADS=7``                   61 min 38 s   passed, all five sets of views
``make rehearsal NUM_THREADS=7``                       3 min 58 s    exit 0: frozen open only on
                                                                     the pending item, equiv pass
``env HOME= NUM_THREADS=7 bash .ci/run``               13 min 36 s   exit 0
=====================================================  ============  ===============================

Each release run was ``signoff run signoff/NAME.toml --release -j 7 --out
build/signoff/release_X``, with ``X`` ``spare`` and ``ident``. The release
runs of releases 1.0, 1.1 and the grade were not made again: their
configurations, sources and final DEFs are those of Run 020, whose release
runs passed.

``make signoff`` rebuilt release 1.0 to its final DEF byte for byte (MD5
``41ad9d55``), applied the ECO of release 1.1 byte for byte (``0e726e02``),
built the 1.333 GHz grade byte for byte (``3ae4d245``), all three as in
Run 020, built the spare base to the DEF of Run 021 byte for byte
(``50681fb1``) and the metal revision to final DEF MD5 ``3f3a6a3f``. It
wrote the views of all five, ran the sign-off command on each
configuration and the project's checks on each layout, and read each
verdict (``scripts/signoff_verdicts.py``), which failed on the metal
revision alone.

The frozen check's M1 item of the metal revision, a ``tool:`` row in
``signoff/pending`` since Run 022, was judged again with signoff 1.6d
(``--only frozen``, ``build/signoff/ident_frozen_retry``) as soon as the
layout was built: it still counts each changed V1 via on M1 (78 changes,
one named per net), so the row stays.

2 Results
=========

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed (frozen 5 of 5)
``cunene_fic_1333``          ``SIGNOFF PASS``, 31 passed (frozen 3 of 3)
``cunene_fic_spare``         ``SIGNOFF PASS``, 31 passed (frozen 7 of 7, rebuilt 6 of 6,
                             goals 10 of 10 with 798 cells added and none removed, moved
                             or resized, record 19 of 19); release run ``SIGNOFF PASS``
``cunene_fic_ident``         ``SIGNOFF OPEN``, 30 passed, open: frozen (18 of 19 items,
                             open item layer/M1 on the pending tool row); equiv 6 of 6,
                             rtl 7 of 7, goals 10 of 10 with no cell added, removed, moved
                             or resized, rebuilt 4 of 4, record 19 of 19; release run
                             ``SIGNOFF FAIL`` on the same item
===========================  ==============================================================

Each configuration's bench gave 16 of 16 items and its gate-level runs 24 of
24. Coverage was 100% of lines and branches (514 and 216 on releases 1.1,
the grade and the spare base; 516 and 218 on the metal revision with the
identity bench), and the default mutant draw caught 30 of 30 and 19 of 20
control mutants on every configuration, with the survivor of review row M1.

The project's checks passed on all five layouts: those of release 1.0, the
ECO checks of release 1.1, the grade's checks, the spare base's checks
(clock report at SS, TT and FF with the match to release 1.1, Vt mix,
floorplan and scan check with the spare flops listed, scan shift through
all nine chains, four-state, random start of 36 runs, SRAM latency search
with its floors, spare report) and the metal revision's (the same, with the
identity bench, the layer report and the figure comparison with the spare
base: 20 figures within 2.0 ps, the largest +0.06 ps).

The figures of the spare base and the metal revision equal those of Runs
021 and 022: setup +124.9 ps at SS, hold +3.4 ps at FF in both modes,
76.92 mW on the workload at TT, wire length 418,350 and 419,410 um.

``make handoff-check`` passed for all five sets of views (releases 1.0.1
and 1.1, the grade, the spare base and the metal revision): every port path
of both modes within 2 ps of each configuration's sign-off at SS, TT and FF
(0 beyond, differences -0.00 to +0.00 ps), and at each corner 0 of 46 model
figures optimistic, beyond 1% or 2 ps, missing or with a reset arc; the
metal revision's models with the 2.5 ps setup margin on the ring inputs of
Run 022.

The rehearsal (``make rehearsal``) built the metal revision again at
revision 0x12 from the same spare base (final DEF MD5 ``99a75ba5``): 38
gates, 13 pins moved, 18 tie pins, 80 nets routed anew, one cut and three
taps, as at 0x11. Its equivalence check passed 6 of 6 items, and its frozen
check 18 of 19, open only on the pending M1 item (77 changes). The layer
report (``scripts/metal_diff.py``, run by hand on the rehearsal's DEF)
against the spare base changed V1 to M4 only, on 83 nets; against revision
0x11 it changed 16 nets on V1 to M4 only (V1 26 vias added and 25 removed,
M2 49 and 44 shapes, V2 39 and 40, M3 56 and 60, V3 47 and 52, M4 36 and
35), with all 51 changed V1 pads inside a cell pin, since the changed nets
are routed anew in each revision.

3 Excerpt
=========

.. code-block:: text

   make signoff:
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cunene_fic_1333: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cunene_fic_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN cunene_fic_ident (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   ECO checks passed
   Grade checks passed
   Spare base checks passed
   compare figures: PASS, 20 figures within 2.0 ps
   Metal revision checks passed
   Not signed off: cunene_fic_ident: SIGNOFF OPEN
   VERDICTS FAIL: 1 of 5 runs not signed off
   Sign-off failed: verdicts

   metal revision, frozen:
   OPEN  frozen       18 of 19 items passed
           fail layer/M1: 78 changes: _01792_ (VIA12 new at 16.119 54.855), ... [open: tool: ...]

   release runs:
   SIGNOFF PASS cunene_fic_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL cunene_fic_ident (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

   make handoff-check:
   Hand-off checks of build/handoff_spare passed
   differences from sign-off: -0.00 to +0.00 ps over 1840 port sides
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   Hand-off checks of build/handoff_ident passed
   Hand-off checks passed

   make rehearsal:
   frozen: open, only in pending items: layer/M1
   equiv: pass
   CHECKS PASS: frozen equiv in build/signoff/rehearsal

4 Open
======

The metal revision is not signed off: the frozen check cannot hold M1
beside a changed V1, and every connection to a spare output, which the
spare base leaves open, needs a new V1 via on the output pin. The item
stays a ``tool:`` row, with the layer report (``make metal-diff``) standing
in; release 1.3 is therefore not declared.
