.. ============================================================================
.. 021_spare_base.rst : spare base of release 1.1 and the identity delta
.. ============================================================================

=====================================================
Run 021: Spare Base and the Identity Delta
=====================================================

1 Run
=====

The spare base (``cunene_fic_spare``) was built in the working tree by
``make spare`` from release 1.1's final layout (MD5 ``0e726e02``), with
eight threads: the group plan, placement with every released cell locked,
the tie nets routed in a scratch session with every other net held, the
splice, the DEF read and the finish stage. Its final DEF is MD5
``50681fb1``, the same with six threads. It was then signed off
(``build/signoff/spare``, with ``--record``) and given its views and the
project's checks. The first sign-off of an earlier build failed on the
frozen check's clock-tree item, which counts each spare flop as an added
register although its clock is tied, and on the grid check, since the fill
that the finish stage added after the DEF read was on no supply net. The
spare flops are now listed under ``except``, and the DEF read defines the
grid's supply rules.

The stage placed 38 groups: 722 spares and 76 tie cells, the largest move
from a group's place 5.6 um. 3,053 released fillers gave way to them. The
tie nets routed with no violation in the first round, with 48,590 nets held
as special wiring. A first build without the blocks under held wiring found
shut-in pins and shorts at spares after eight rounds of blocking sites one
violation at a time, which did not converge; blocking every free site under
released M1 or M2 wiring round a group, before the legalizer ran, routed
clean at once.

2 Results
=========

The sign-off figures of the spare base against release 1.1's (Run 013) are
given in the table below.

================================  ==================  ==================
Figure                            Release 1.1         Spare base
================================  ==================  ==================
Setup, func, SS                   +124.9 ps           +124.9 ps
Hold, FF, func and shift          +3.4 ps             +3.4 ps
Power, workload at TT             76.92 mW            76.92 mW
Static IR drop, VDD and VSS       1.51%, 1.74%        1.51%, 1.74%
Clock insertion and skew, SS      265.1, 57.1 ps      265.1, 57.1 ps
SRAM latency tolerated            14 ps, 10 ps        14 ps, 10 ps
Hold buffers                      2.82%               2.78% (larger total
                                                      cell area)
Wire length                       417,842 um          418,348 um
Cells added, removed, moved,      --                  798, 0, 0, 0
resized
Nets rerouted                     --                  76
================================  ==================  ==================

Against release 1.1's figures in ``runs/signoff.csv`` every recorded figure
of the spare base lies within 2%, the bound of the record check: the
largest change is the cell area, +1.36% from the spares, then the wire
length, +0.12%; the slacks, power and counts are equal to the last digit
but hold, 3.378 against 3.379 ps.

The sign-off of ``signoff/cunene_fic_spare.toml`` passed every check but
``rebuilt``, which failed because the views were not yet committed; frozen
passed 6 of 6 (outline, pins, pin order, ports, clock tree, placement),
goals passed, record wrote 17 figures. With the views committed, the release
run (``--release``, ``build/signoff/release_spare``) gave ``SIGNOFF PASS``
with 31 checks passed (antenna, levels and faults not applicable). The
frozen list was then moved into a file of its own that the stage writes
(``signoff/cunene_fic_spare.frozen.toml``), with every spare, tie cell and
replaced filler named; the final DEF stayed the same, and the release run
was made again on it (``build/signoff/release_spare2``).

The project's checks on the spare base all passed: the clock report at SS,
TT and FF with the match to release 1.1 at SS (265.1 against 265.1 ps and
57.1 against 57.1 ps, within 2 ps), the Vt mix, the floorplan and scan
check (38 spare flops listed, tied and on no chain), scan shift through all
nine chains with release 1.1's table, four-state after each reset, random
start (36 runs), the SRAM latency search with its floors (14 ps tag and
10 ps bitmap, met) and the spare report (count 722 against 468, worst
distance 27.8 um against 30, control 19.1 um against 21, every group full).
``make handoff-check-spare`` checked the views against this sign-off.

The checks' bad-input cases: ``make spare-report-bad`` (17 cases),
``make spare-flops-bad`` (a spare flop's scan enable on a ``scan_en`` net
fails both scan checks), and the clock match against a reference of
262.0 ps, which failed with "latency 265.1 ps at SS differs from 262.0 ps by
more than 2.0 ps".

The identity read's parts that need no layout were checked too. On the
identity RTL the bench passed 16 of 16 items, coverage was 516 of 516 lines
and 218 of 218 branches, and the default mutant draw caught 30 of 30 and
19 of 20 control mutants (the survivor of review row M1). The netlist delta
(``eco/ident.delta``, 38 spare gates, 13 pins moved) was proved against the
synthesis of release 1.3 on all 7,475 endpoints at revisions 0x11 and
0x12 (``make ident-delta``, 24 s), and ``make ident-delta-bad`` passed.

3 Excerpt
=========

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        ... cells_added 798 (at most 798), cells_removed 0 (at most 0)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          ran 258 rules
   Match at SS: latency 265.1 ps against 265.1, skew 57.1 ps against 57.1, within 2.0 ps
   spare report: PASS
   IDENT DELTA PROVED: revision 0x11, 7475 endpoints

4 Not Run
=========

In this run the metal revision's layout (``cunene_fic_ident``) was not yet
built (Run 022 built it): its stage,
which places the delta on the spare instances, cuts the changed nets at
their M2 to M4 segments and routes them with every other net held, is not
written. Three of the nets that the delta taps carry wiring above M4 (the
ring reset ``_08362_`` on M5 and M6, the inverted read load ``_08381_`` on
M5, and the load value of ``read_buffer[11]``, ``_08463_``, on M5), so they
cannot simply be routed anew on M2 to M4. Its sign-off, the rehearsal, its
views, the routed lengths and ``make signoff`` on a clean checkout with
five layouts were not run.
