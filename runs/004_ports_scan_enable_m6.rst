.. ============================================================================
.. 004_ports_scan_enable_m6.rst : fixes for the misses of the first sign-off
.. ============================================================================

==============================================
Run 004: Port Nets, Scan Enable and M6 Pads
==============================================

1 Fixes
=======

The three layout misses of run 003 were mended at their causes in the
flow, and the block was rebuilt to GDS. The RTL had changed meanwhile (the
key expansion now ignores an enable start), so synthesis gave 40,314 cells
in place of 40,148.

- Port nets. After ``buffer_ports``, every net between a port and its
  single buffer is marked do-not-touch, so repair can no longer rebuild
  logic onto the port. Clock ports and ``scan_en``, which drive more than
  one cell, are left free.
- Scan enable. The detailed placement stage and the repair on global
  routes lift the case analysis on ``scan_en`` for ``repair_design`` and
  read the constraints again before timing repair. The tree's slews are
  then repaired like any other net's.
- M6 pads. The M5 to M8 via stacks keep at most three rows of cuts
  (``-max_rows 3``), which makes their M6 pads 0.282 um tall, against the
  1.536 um pads of 14 rows before. The deck allows 0.64 um.

2 Checks Run Again
==================

The checks that the new layout could change were run again with ``--only``
(``build/signoff/fix1``, 13 min 30 s, eight cores): size, structure, equiv,
placement, crossings, grid, lvs, rtl, electrical, parasitics, slack,
corners, macros, routing, clocks, gatesim, power, drc and ir. All of them
passed, and ``--record`` wrote ``runs/signoff.csv``. The function checks,
sdc, constrained and exceptions were not run again, since neither the
constraints nor the testbench had changed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  ir           2 of 2 items passed, 802 s
   SIGNOFF PARTIAL cunene_fic (not signed off): 19 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, frozen, antenna, sdc, constrained, exceptions, rebuilt, levels, goals, faults

3 Before and After
==================

The figures of runs 003 and 004 are compared in the table below.

================================  ===============  ===============
Figure                            Run 003          Run 004
================================  ===============  ===============
Slew misses at SS (both modes)    11 pins          0
Ports with no buffer              9                0
DRC markers judged (M6.W.2)       164              0
Setup slack, func SS              +151.4 ps        +108.7 ps
Hold slack, func FF               +5.4 ps          +9.0 ps
Clock skew (sign-off)             52.1 ps          58.1 ps
IR drop                           1.31 %           2.03 %
Power                             77.0 mW          77.0 mW
Placed cells                      46,406           46,717
Cell area                         6,375.7 um2      6,381.5 um2
================================  ===============  ===============

The IR drop rose by 0.7 points, because each M5 to M8 stack now carries
three cuts instead of 14. It stays below the limit of 3%. The setup slack
fell by 43 ps, and was 105 ps at placement against 174 ps before. The RTL
changed together with the flow, so the two causes were not separated. The
slack still leaves 12% of the period.

4 Project Checks
================

The project's own checks ran on this layout, outside the sign-off target.
The clock report at the three corners gave the table below (nominal delays
without derates, extracted parasitics), and passed.

.. code-block:: text

   corner   latency ps    skew ps   SRAM slew ps hold share %
   SS            270.5       59.7           51.9         2.80
   TT            204.5       49.6           34.5         2.80
   FF            166.9       44.5           25.2         2.80
   PASS

The Vt check counted 46,717 standard cells, all LVT (0% SLVT, limit 25%).
The floorplan check passed with the tier gap. The scan shift simulation
passed on all nine chains (5,733 flops, 1,394 shift cycles), and the
four-state check passed in its ten runs, with the two one-reset cases run
but not judged, as the interface allows.

5 Not Checked
=============

The DRC deck judged 92 of the die's 459 windows, as the command samples
them. Figures that include an SRAM clock pin are estimates, because the
fakeram views are typical only and give no internal clock latency.
