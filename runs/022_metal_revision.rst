.. ============================================================================
.. 022_metal_revision.rst : first metal revision, the identity read
.. ============================================================================

=====================================================
Run 022: First Metal Revision, the Identity Read
=====================================================

1 Run
=====

The metal revision (``cunene_fic_ident``) was built in the working tree by
``make ident`` from the spare base of Run 021 (final DEF MD5 ``50681fb1``),
with eight threads. The identity delta (``eco/ident.delta``) was placed on
38 spares of groups g02, g07 to g10, g15 to g17 and g23 and proved against
the synthesis of release 1.3 (``make ident-delta``). The plan's connections
were made on the spare base's database (``flow/ident.tcl``): 38 new nets and
136 pins. Of the 84 nets that changed pins, 80 lay on M2 to M4 alone and
were taken up and routed anew. One, the load value of ``read_buffer[11]``
(``_08463_``), runs on M5 and lost its flop pin, so its branch was cut back
to its held via on M4. Three pins joined nets with wiring above M4 (the ring
reset ``_08362_`` and the inverted read load ``_08381_``, each to a tap on
M2, and ``_08463_``, to a tap on the bare M4 via pad of the cut). The 83
nets and taps routed on M2 to M4 with 48,624 nets held, in 10 s; the
router's 8 violations were all between a tap and its host at the tap's
window, the session's own, and none other.

The first sign-off (``build/signoff/ident``, with ``--record``) failed on
``rebuilt``, since the views were not yet committed, and on the frozen
check's held layer M1. The second (``build/signoff/ident_try2``), with the
views committed, is given below. The rehearsal (``make rehearsal``) built
the revision again from the same base with revision 0x12, clearing bit 0
and setting bit 1, and judged its frozen and equivalence checks
(``build/signoff/rehearsal``).

2 Results
=========

The main-domain figures of the metal revision against the spare base's
(``make compare-figures-ident``) are given in the table below; all 20
slack and clock figures of both modes at SS, TT and FF lie within 0.06 ps.

================================  ==================  ==================
Figure                            Spare base          Metal revision 1
================================  ==================  ==================
Setup, func, SS                   +124.9 ps           +124.9 ps
Hold, FF, func and shift          +3.4 ps             +3.4 ps
Setup, shift, SS                  +597.2 ps           +597.2 ps
Clock insertion and skew, SS      265.1, 57.1 ps      265.1, 57.1 ps
SRAM latency tolerated            14 ps, 10 ps        14 ps, 10 ps
Power, workload at TT             76.92 mW            76.92 mW
Cells added, removed, moved,      798, 0, 0, 0        0, 0, 0, 0
resized
Wire length                       418,348 um          419,410 um
================================  ==================  ==================

The sign-off passed every check but frozen: equiv (6 of 6) and rtl
(7 of 7) prove the revision against the synthesis of release 1.3, the
bench passed 16 of 16 items with the identity test, gatesim 24 of 24,
coverage 516 of 516 lines and 218 of 218 branches, mutants 30 of 30 and
19 of 20, routing, DRC and LVS clean, goals 10 of 10 (no cell added,
removed, moved or resized). Frozen passed 18 of 19 items: base layers,
outline, pins, pin order, ports, clock tree and the held layers V4 to Pad,
and failed on M1 with 78 changes, each a V1 via ("VIA12 new at ..."),
which the check counts on its bottom layer. The item is listed in
``signoff/pending`` as a tool row, so the verdict is OPEN. The layer report
(``make metal-diff``) shows what the masks changed: V1 180 vias added and
143 removed, M2 301 and 254 shapes, V2 277 and 184, M3 419 and 185, V3 423
and 68, M4 248 and 45, nothing on M1 or above M4, and the M1 pads of all
323 changed V1 vias inside a cell pin's M1 shape, so the M1 mask is the
spare base's. The longest changed net is ``ident_load6`` (90.3 um, the
select to the nine revision and identity gates); the 38 new nets total
737 um.

The project's checks on the revision all passed: the clock report at SS,
TT and FF with the match at SS, Vt mix, floorplan and scan check, scan shift
through all nine chains, four-state, random start (36 runs with the
identity bench), the SRAM latency search with its floors, the layer report
and the figure comparison. ``make metal-diff-bad`` showed the layer report
failing on an M5 wire moved by one site and on a V1 pad moved off its pin.

``make handoff-check-ident`` first failed on the timing models: the setup
of ``ring_in``, ``ring_in_valid`` and ``ring_node_id`` was 1.2 to 2.1 ps
optimistic against flat timing at SS, TT and FF (for example ``ring_in_valid``
at SS, flat 549.47 ps against the model's 547.44 ps), since the router's
timer reads the new ring paths through the spares shorter than the sign-off
timer. The worst of these paths grew from 489.8 to 549.5 ps with the
revision. With 2.5 ps more on those setup tables (``IDENT_SETUP_MARGINS``)
the check passed at every corner (549.94 ps against 549.47 ps at SS).

The rehearsal at revision 0x12 changed two tie lines of the plan
(``spare_g08_aoi22_0/B2`` to TIEHI and ``spare_g09_aoi22_1/B2`` to TIELO).
Its equiv check passed, and its frozen check failed only on the pending
item of M1 (``make rehearsal``: "frozen: open, only in pending items:
layer/M1", "equiv: pass"). Against the spare base it changed V1 to M4 only
(83 nets); against revision 0x11, 16 nets on V1 to M4, since the changed
nets are routed anew in each revision.

3 Excerpt
=========

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  frozen       18 of 19 items passed
           fail layer/M1: 78 changes: _01792_ (VIA12 new at 16.119 54.855), ...
   PASS  goals        10 of 10 items passed
   tap violations: 8 in the report, 8 at tap windows, 0 others
   M1 pads of the 180 V1 vias added and 143 removed: 323 inside a cell pin's M1 shape, 0 outside
   compare figures: PASS, 20 figures within 2.0 ps

4 Open
======

The frozen check cannot hold M1 beside a changed V1, since every V1 via is
also counted on M1; the item stays open as a tool row with the layer report
standing in, and the metal revision's verdict is OPEN, not PASS, so its
release run was not made.
