.. ============================================================================
.. 024_release_1_3.rst : release 1.3 from a clean checkout
.. ============================================================================

=============================================
Run 024: Release 1.3 from a Clean Checkout
=============================================

1 Run
=====

A fresh clone of commit ``2a73605``, with an empty build folder (a link into
the machine's cache), ran the release commands with signoff 1.6d. ``make
signoff`` ran with seven threads, beside the CI run of the same commit (four
threads) for its first 17 minutes. The five parts of ``make handoff-check``
ran one after another with two threads, each as soon as its configuration's
sign-off run had ended, beside the rest of ``make signoff``; the same make
targets as ``make handoff-check`` runs were used, and its own call after
``make signoff`` was then stopped. ``make rehearsal``, ``make
mask-diff-bad`` and ``make model-paths-ident`` ran one after another with
seven threads.

=====================================================  ============  ===============================
Command                                                Time          Result
=====================================================  ============  ===============================
``make signoff NUM_THREADS=7``                         212 min 24 s  failed on the verdicts alone:
                                                                     the metal revision is
                                                                     ``SIGNOFF OPEN``; every other
                                                                     step passed
``make handoff-check-views`` (release 1.0.1)           12 min 21 s   passed
``make handoff-check-views HANDOFF=build/``            12 min 24 s   passed
``handoff_strict ...`` (release 1.1)
``make handoff-check-grade``                           12 min 22 s   passed
``make handoff-check-spare``                           11 min 38 s   passed
``make handoff-check-ident``                           9 min 52 s    passed
``make rehearsal NUM_THREADS=7``                       8 min 14 s    exit 0: frozen open only on
                                                                     the pending item, equiv pass,
                                                                     masks V1 to M4 changed
``make mask-diff-bad NUM_THREADS=7``                   8 min 25 s    every case as required
``make model-paths-ident NUM_THREADS=7``               3 min 32 s    the table of section 3
``env HOME= NUM_THREADS=4 bash .ci/run``               16 min 47 s   exit 0, 20 of 20 steps
=====================================================  ============  ===============================

No release run was made. The configurations, sources, final DEFs and views
of releases 1.0, 1.1, the grade and the spare base are those of Run 023,
whose spare base release run passed, as did the release runs of the other
three in Run 020. The metal revision's configuration gained one rebuilt
item, the mask change list, and its release run would fail on the pending
item as in Run 023.

``make signoff`` rebuilt all five layouts to the final DEFs of Run 023 byte
for byte: release 1.0 ``41ad9d55``, release 1.1 ``0e726e02``, the grade
``3ae4d245``, the spare base ``50681fb1`` and the metal revision
``3f3a6a3f``. It wrote the views of all five, ran the sign-off command on
each configuration and the project's checks on each layout, and read each
verdict, which failed on the metal revision alone. Its recipe then exits 1,
so make stops with status 2. The rehearsal built revision 0x12 to the final
DEF of Run 023 (``99a75ba5``).

2 Results
=========

The verdicts of the five configurations are given in the table below.

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 30 passed
``cunene_fic_strict``        ``SIGNOFF PASS``, 31 passed (frozen 5 of 5)
``cunene_fic_1333``          ``SIGNOFF PASS``, 31 passed (frozen 3 of 3)
``cunene_fic_spare``         ``SIGNOFF PASS``, 31 passed (frozen 7 of 7, rebuilt 6 of 6,
                             goals 10 of 10, record 19 of 19)
``cunene_fic_ident``         ``SIGNOFF OPEN``, 30 passed, open: frozen (18 of 19 items,
                             open item layer/M1 on the pending tool row, 78 changes);
                             equiv 6 of 6, rtl 7 of 7, goals 10 of 10 with no cell added,
                             removed, moved or resized, rebuilt 5 of 5 with the mask
                             change list, record 19 of 19
===========================  ==============================================================

Every figure equals Run 023's: setup +124.9 ps at SS on releases 1.0 and
1.1, the spare base and the metal revision and +72.1 ps on the grade, hold
+3.4 ps at FF (+6.8 ps on the grade), 76.92 mW on the spare base and the
metal revision, and wire length 418,348 and 419,415 um. Each bench gave 16
of 16 items and 24 of 24 gate-level runs, with 100% of lines and branches
and the default mutant draw at 100% and 95% (control).

The project's checks passed on all five layouts, the metal revision's with
the new mask comparison. The five parts of ``make handoff-check`` passed:
every port path of both modes within 2 ps of each configuration's sign-off
at SS, TT and FF, and at each corner 0 of 46 model figures optimistic,
beyond 1% or 2 ps, missing or with a reset arc.

3 Ring Input Model Margin
=========================

The metal revision's models carry 2.5 ps more setup on ``ring_in``,
``ring_in_valid`` and ``ring_node_id`` since Run 022, where they were up to
2.1 ps optimistic against flat timing. ``make model-paths-ident`` reports
the worst path from each of these ports in the router's model session and in
OpenROAD, with the same netlist, SPEF, constraints and register views. All
three end at ``u_ring_node.read_buffer[14]`` through the revision bit gate
``spare_g10_aoi22_1`` (A1 the read word, A2 tied to 1, B1 the group 6
select, B2 tied to 0, the revision bit). Up to that gate every stage agrees
within 1 ps of slew and 0.1 ps of delay: the wires' R and C come from the
same SPEF, and the pin loads and arc delays are equal. At the gate's output
the slews part, as the table below shows at SS.

=====================================  ==================  ==================
Figure at SS                           Model session, ps   OpenROAD, ps
=====================================  ==================  ==================
Slew at ``spare_g10_aoi22_1/Y``, fall  50.29               59.90
Slew of the arc A1 rise to Y fall      49.63               49.64
Slew of the arc B1 rise to Y fall      60.12               60.15
Delay of ``spare_g08_inv1_0``          29.94               31.96
Arrival from ``ring_in_valid``         4688.40             4690.36
Setup time of ``read_buffer[14]``      28.96               29.32
=====================================  ==================  ==================

Both timers list the arcs from A2, B1 and B2 as held by a constant (B2 = 0 from
the tie cell ``spare_g10_tielo``, A2 = 1 from ``spare_g10_tiehi``), so no
path runs through B1. OpenROAD, whose timer the sign-off command runs, still
takes the slew of the held B1 arcs at the output, the worst over all input
arcs. The router's timer, which writes the models, takes only the arcs that
can switch. The slower slew costs 2.0 ps at the next inverter and 0.4 ps of
setup, 2.3 ps in all at SS and TT and 1.5 ps at FF. The cause lies in the
two timers and not in how the spliced nets are read or extracted, and the
router has no setting for it, so the 2.5 ps margin stays.

4 Mask Comparison
=================

``make mask-diff`` compared the metal revision's GDS with the spare base's
for all 109 layer and datatype pairs of the kit's layer map and the region
layer, in 107 s with eight threads. V1, M2, V2, M3, V3 and M4 changed, and
every other layer, labels included, is the spare base's. The list equals the
committed view line for line, as the rebuilt check showed. The rehearsal
against the spare base changed the same six masks, and against revision
0x11 it changed them with 51 V1, 64 M2, 77 V2, 81 M3, 95 V3 and 40 M4 XOR
polygons.

``make mask-diff-bad`` passed: an M1 box added at (176.000, 79.000) failed
with "base layer M1 differs (19/0)", an M5 wire moved by 0.054 um failed
with "held layer M5 differs (50/0)", a box on 200/0 failed with "not in the
layer map", and the revision as built passed.

The GDS merge writes the DEF region ``ring_west`` as one box on 31/0, which
the kit's map does not name. The comparison failed on it as it must, and
the make target now names it (``--extra-layer 31/0=REGIONS``) and compares
it as a held layer. It is unchanged.

5 Excerpt
=========

.. code-block:: text

   make signoff:
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cunene_fic_1333: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cunene_fic_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN cunene_fic_ident (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   M1 pads of the 180 V1 vias added and 143 removed: 323 inside a cell pin's M1 shape, 0 outside
   metal diff: PASS
   mask diff: PASS, masks changed V1 M2 V2 M3 V3 M4, 34 masks held, 109 layer/datatype pairs compared in 133 s
   ECO checks passed
   Grade checks passed
   Spare base checks passed
   compare figures: PASS, 20 figures within 2.0 ps
   Metal revision checks passed
   Not signed off: cunene_fic_ident: SIGNOFF OPEN
   VERDICTS FAIL: 1 of 5 runs not signed off
   Sign-off failed: verdicts

   metal revision, frozen:
           fail layer/M1: 78 changes: _01792_ (VIA12 new at 16.119 54.855), ... [open: tool: ...]

   make handoff-check-ident:
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   timing models: PASS
   Hand-off checks of build/handoff_ident passed

   make rehearsal:
   frozen: open, only in pending items: layer/M1
   equiv: pass
   CHECKS PASS: frozen equiv in build/signoff/rehearsal
   mask diff: PASS, masks changed V1 M2 V2 M3 V3 M4, 34 masks held, 109 layer/datatype pairs compared in 120 s
   mask diff: PASS, masks changed V1 M2 V2 M3 V3 M4, 34 masks held, 109 layer/datatype pairs compared in 121 s

6 Open
======

The metal revision is not signed off. The frozen check counts each V1 via
on M1, so it cannot hold M1 beside a changed V1, and every connection to a
spare output needs a new V1 via on the output pin. The item stays a
``tool:`` row, and the layer report and the mask comparison stand in for
it. The mask comparison compares labels by string and place only, and a
shape of zero area vanishes in its merge.
