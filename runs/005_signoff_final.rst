.. ============================================================================
.. 005_signoff_final.rst : whole sign-off of the final layout
.. ============================================================================

======================================
Run 005: Whole Sign-off, Final Layout
======================================

1 Run
=====

``make signoff`` ran once more on the flow of run 004, from an empty build
folder, and then ran every project check on the same layout. The rebuild
gave the layout of run 004 again, figure for figure. The target took
19 min 15 s: 1 min 5 s to GDS, 14 min for the sign-off command on eight
cores, and the rest for the project checks, most of it the clock report.

2 Verdict
=========

Every check of the command passed but ``record``, whose item ``listed``
failed because run 004 had recorded only the figures of its own checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 851 s
   FAIL  record       10 of 11 items passed, 0 s
           fail listed: 8 figures are not in runs/signoff.csv (--record writes them): bench_branch_cycles_per_check, ...
   SIGNOFF FAIL cunene_fic (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The eight figures come from bench, sdc, constrained and exceptions, which
were then run alone with ``--record`` (``build/signoff/record``, 6 min), and
``runs/signoff.csv`` now holds all 17 figures. The project checks all
passed: clock report, Vt mix, floorplan check, scan shift and four-state.

3 Figures
=========

The final figures are given in the two tables below. Slack is the
command's, with extracted parasitics and the derates of the constraints.

=====  ======  =================  ==================
Mode   Corner  Setup slack (ps)   Hold slack (ps)
=====  ======  =================  ==================
func   SS      +108.7             +24.9
func   TT      +237.6             +15.2
func   FF      +286.1             +9.0
shift  SS      +601.5             +24.9
shift  TT      +678.6             +15.2
shift  FF      +721.7             +9.0
=====  ======  =================  ==================

The layout figures are these.

====================================  =====================================
Figure                                Value
====================================  =====================================
Clock latency / skew (sign-off, SS)   225.5 / 58.1 ps
Clock slew at registers (TT)          24.6 ps
Port skew                             23.3 ps
Clock report, SS / TT / FF            270.5 / 204.5 / 166.9 ps insertion,
                                      59.7 / 49.6 / 44.5 ps skew
SRAM clock slew (TT, estimate)        34.5 ps
Hold buffers                          2,818 cells, 2.80 % of cell area
IR drop                               2.03 % (14.2 mV)
Power (workload, TT)                  77.0 mW, of it 70.6 mW macros
Router and DRC markers                0 and 0 (92 of 459 windows)
LVS                                   7 of 7 items passed
Synthesized cells                     40,298 (sign-off's count)
Placed cells (no fill or taps)        46,717
Cell area                             6,381.5 um2
Utilization (cells, taps, macros)     54.3 %
Die                                   264.708 x 166.320 um
Wire length                           406,811 um, 452,108 vias
====================================  =====================================

The picture ``doc/layout.png`` was drawn by ``make picture`` from the
layout of run 004, which this run rebuilt unchanged. The hand-off views of
``make handoff`` were written from the same layout, and their timing
models differ by corner as they should (clock to ``br_ready`` at the
smallest load 312.7 ps at SS, 227.4 ps at TT and 178.5 ps at FF).

No miss was left for an ECO round, so the final layout is finished from
``5_route``. The ECO stage (``make eco``) was tried once on the routed
database of this run, to see it work: it found no setup or hold miss
before or after, yet its hold repair put in 9 buffers at scan inputs,
which were routed with no marker. The round took 10 s. Its database
(``5_2_eco``) was not finished or signed off.

4 Not Checked
=============

The DRC deck judged a sample of 92 windows out of 459. The macro power is
the limits' estimate at full access, and the SRAM clock figures are
estimates, since the fakeram views are typical only.
