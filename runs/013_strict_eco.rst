.. ============================================================================
.. 013_strict_eco.rst : strict-window ECO on the release 1.0 layout, release 1.1
.. ============================================================================

==============================================
Run 013: Strict-Window ECO, Release 1.1
==============================================

1 Change and Flow
=================

Release 1.1 adds the strict window to the final layout of release 1.0 as an
ECO (``make eco-strict``, Cunene-FIC Physical Flow, section 10). The
patched copy was synthesized, and the cone planner found three new registers and four
endpoints whose cone changed. One of them, bit 6 of the ring node's read
buffer, differs from release 1.0 only when a group 0 read is decoded, which
the random patterns never met, and the solver found it. The stage took the
final layout of release 1.0 from ``build/cunene_fic``, with eight threads,
and ``build/eco/6_final`` was finished from it. The ECO is given in the
table below, from ``build/eco/5_2_strict.eco.rpt`` and the frozen check.

=====================================  ========  ===========================================
Item                                   Count     Notes
=====================================  ========  ===========================================
Registers added                        3         ``u_cfg.strict``, ``u_ring_cdc.snapshot_held[75]``,
                                                 ``u_ring_cdc.ring_snapshot[75]``
Endpoints changed                      4         ``stage2_in_window``, ``fill_verdict_pass``,
                                                 ``alarm_fill``, ``read_buffer[6]``
Cells added                            29        26 copied gates and 3 scan flops
Cells removed                          7         1 branch, 3 fill verdict, 3 read buffer gates
Fillers replaced                       128       the finish stage placed 38 in the gaps left
Layout nets read by new gates          30        each proved equal by the solver
Nets rerouted                          104       84 whose pins changed, as the stage counts
Cells added and removed                36        goal at most 61
=====================================  ========  ===========================================

2 Slack of the Changed Paths
============================

The slack of every changed endpoint and new register is given in the table
below, in ps, from the stage's own extraction, setup at SS and hold at FF.

=============================================  ============  ===========  ===========  ==========
Endpoint                                       Setup before  Setup after  Hold before  Hold after
=============================================  ============  ===========  ===========  ==========
``u_branch.stage2_in_window``                  +589.2        +499.8       +48.3        +53.0
``u_ring_node.read_buffer[6]`` (ring_clk)      +5442.6       +5406.7      +37.5        +49.5
``u_verdict_tracker.alarm_fill``               +386.1        +397.3       +80.3        +89.6
``u_verdict_tracker.fill_verdict_pass``        +455.6        +419.0       +27.4        +54.2
``u_cfg.strict`` (new)                         n/a           +171.7       n/a          +104.4
``u_ring_cdc.snapshot_held[75]`` (new)         n/a           +373.9       n/a          +51.0
``u_ring_cdc.ring_snapshot[75]`` (new)         n/a           +705.7       n/a          +38.5
=============================================  ============  ===========  ===========  ==========

The block's worst setup slack at SS stayed at +124.9 ps and its worst hold
slack at FF at +3.4 ps in the sign-off, both on paths that the ECO did not
touch.

3 Scan Chains
=============

Two new flops joined main-domain chains and one the ring chain, so three
chains grew by one flop and their inversion flipped, as listed in the table
below.

=====  ========  ================  ================
Chain  Clock     Release 1.0       ECO
=====  ========  ================  ================
3      clk       665, odd          666, even
4      clk       664, even         665, odd
8      ring_clk  415, odd          416, even
=====  ========  ================  ================

``make scan-shift-strict`` shifted every chain of ``build/eco/6_final.v``
with the ECO's table without error (``SCAN SHIFT PASS: 9 chains, 5736
flops, 1396 shift cycles``). The same netlist with the table of global
placement failed on chains 3, 4 and 8, as it must.

4 Hand-off Views
================

Every hand-off view of release 1.1 was written from the ECO layout with the
scripts of release 1.0.1 (``make handoff HANDOFF=build/handoff_strict
HANDOFF_SOURCE=build/eco``) and committed in ``views/``. The pin blocks of
the LEF (2,167 lines, every pin in order) equal those of release 1.0.1 line
for line, and the LEF differs only in the obstructions over the new cells.
``make handoff-check`` checked the views of both releases:

.. code-block:: text

   views of release 1.0.1 (build/handoff):
   func at SS: 899 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   differences from sign-off: -0.00 to +0.00 ps over 1840 port sides
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   Hand-off checks of build/handoff passed

   views of release 1.1 (build/handoff_strict):
   func at SS: 899 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   func at TT: 897 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   func at FF: 892 port paths of 308 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   shift at SS: 899 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   shift at TT: 897 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   shift at FF: 892 port paths of 308 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   differences from sign-off: -0.00 to +0.00 ps over 1840 port sides
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   TT: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   FF: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   Hand-off checks of build/handoff_strict passed
   Hand-off checks passed

The paths from the resets to their synchronizers moved by 0.03 ps at most,
and the integration notes give the chip's reset budgets of release 1.1.

5 Sign-off
==========

A fresh clone of commit ``4c00d23``, with an empty build folder, ran
``make signoff`` (80 min 58 s), which rebuilt release 1.0, applied the ECO, wrote
the views of both releases and ran the sign-off command and the project's
checks on both layouts, then ``make handoff-check`` (47 min 35 s) and ``signoff
run signoff/cunene_fic_strict.toml --release -j 8 --out
build/signoff/release_strict`` (16 min 38 s), with eight threads. The rebuilt
release 1.0 gave its final DEF byte for byte (MD5 ``41ad9d55``), and the ECO
gave the same final DEF as its first run. The lines below are taken from the
logs.

.. code-block:: text

   make signoff, release 1.0:
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS: 9 chains, 5733 flops, 1394 shift cycles, 1 s, 6_final

   make signoff, release 1.1:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  frozen       5 of 5 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 877 s
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults
   SS            265.1       57.1           52.9         2.82
   PASS SLVT 0.00% of cells, limit 25%
   SCAN SHIFT PASS: 9 chains, 5736 flops, 1396 shift cycles, 1 s, 6_final
   FOUR STATE PASS: 10 runs, 4 s
   ECO checks passed
   Sign-off and project checks passed

   release run of release 1.1:
   PASS  frozen       5 of 5 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 987 s
   SIGNOFF PASS cunene_fic_strict: 31 passed; not applicable: antenna, levels, faults

The goals of the ECO passed with 36 cells added and removed (at most 61)
and 104 nets rerouted (at most 131), and the frozen check found no change
of outline, pins, pin order or placement beyond the listed cells. The main
figures of release 1.1 are setup +124.9 ps at SS, hold +3.4 ps at FF, shift
+599.7 ps and +3.4 ps, 46,800 placed cells, 5,736 flops, 6,391.7 um2 of
cells, IR drop 1.51% (VDD) and 1.74% (VSS), and 76.9 mW.

After the release 1.1 sign-off, the checks of the ECO layout ran each in a
make of its own, which gets no ``-o`` from the calling make, and that make
built the release 1.0 floorplan, placement and final stages and the ECO
again before the clock report, although the stamps of their inputs had not
changed. The rebuilt final DEFs and netlists of both layouts were equal to
the signed-off ones byte for byte (MD5 ``41ad9d55`` and ``0e726e02`` for
the DEFs), so the checks judged the signed-off layouts. Why make took those
stages for out of date was not found. Commits ``2bf6bd5`` and ``5ab9220``
add the floorplan and scan check and the random start to the checks of the
ECO layout and hold both layouts under each of them. ``make
eco-strict-checks`` of ``5ab9220``, which is release 1.1, then ran on the
same build without building any stage:

.. code-block:: text

   PASS SLVT 0.00% of cells, limit 25%
   Floorplan check passed
   SCAN SHIFT PASS: 9 chains, 5736 flops, 1396 shift cycles, 1 s, 6_final
   FOUR STATE PASS: 10 runs, 4 s
   RANDOM START PASS: 36 runs, seeds 1 2 3, 15 s
   ECO checks passed

Because both layouts had been built again, ``make handoff-check`` wrote the
views of both releases again before it checked them, and they were equal to
the committed ones byte for byte. The release run was made twice on this
build: once beside ``make handoff-check``, after the views that its rebuilt
check compares had been written by ``make signoff`` (16 min 38 s, the lines
above), and once after it, in the order of the release commands
(16 min 1 s, ``build/signoff/release_strict``).

Two earlier sign-offs of the ECO failed and led to the stage as it stands.
The first ran with a patch that held the RTL and model change only, so the
release 1.0 bench, which writes random values into control bit 1, drove the
new RTL, and bench, coverage, mutants, gatesim, power, ir, goals and record
failed (review row E2). It also failed electrical on six pins up to 2.7 ps
over the 320 ps slew limit at SS, on an ``INVx1`` copied from synthesis that
carries the inverted ``strict`` to three units. The stage now runs the
electrical repair with every released cell and net held, which made that
inverter an ``INVx2``. The patch now carries the testbench as well.

The cone planner's own test (``tests/cases/eco_cones_bad.py``) ran on the
release build: the planner found no change of release 1.0 against itself,
stopped on a layout copy with one ``NAND2`` made a ``NOR2``, and found the
four changed endpoints of the strict window, one of them by the solver
(``ECO CONES PASS: 3 cases``).

6 Times
=======

Synthesis of the patched copy took 5 s, the ECO stage about a minute (20 s
of it the cone planner), and fill and GDS 30 s. CI with the strict-window
steps (the patched copy's model tests, bench, mutants and coverage through
the ECO configuration) took 6 min 13 s on a clone of ``5ab9220`` and passed
11 of 11 steps.

7 Not Checked
=============

The 7,339 endpoints whose values agreed over the same leaves were taken as
unchanged on random simulation alone, and the equivalence check of the
sign-off, which proved the whole ECO netlist equal to the new synthesis,
stands for them. The frozen table names the 7 removed gates under
``except``. The 29 added cells and the 128 fillers that they replaced are
listed in the same file as comments, because the frozen check counts
neither under placement and fails on an exception that matches no change.
The planner reuses only layout nets of the same polarity, so the cone of
``read_buffer[6]`` copied 14 decode gates that exist in the layout in
complement. ASAP7 has no antenna rules, so the stage's antenna repair has
not run. The layout picture in the README is that of release 1.0, which the
ECO changes by 36 cells.
