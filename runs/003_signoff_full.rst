.. ============================================================================
.. 003_signoff_full.rst : first whole sign-off of the routed block
.. ============================================================================

======================================
Run 003: First Whole Sign-off
======================================

1 Run
=====

``make signoff`` emptied the build folder, rebuilt the block from synthesis
to GDS at three lanes with eight threads (1 min 10 s), and ran the sign-off
command on the result with eight cores (``build/signoff/full``). The layout
is the one of run 002, with the tier gap and the port buffers. The whole
target took 15 min 46 s.

The verdict was ``SIGNOFF FAIL``, with 26 checks passed and three failed.
The project checks that follow the command in the target did not run in
this invocation. The flow scripts had been edited while the command ran,
so the check targets started a rebuild, which stopped on a script error.
They were run on the layout of run 004 instead.

2 Misses
========

The failed items are listed in the table below with the lines of the
report.

=======================  ===================================================  ==========================================
Check and item           Report line, shortened                               Cause
=======================  ===================================================  ==========================================
electrical, slew at SS   11 pins over, worst scan_en_buf_1_23/A 0.3332 ns     scan_en tree hidden from repair by the
                         (at most 0.32), in both modes                        case analysis
electrical,              9 ports meet logic with no buffer or pad between,    logic rebuilt onto the port nets after
port_buffers             br_target[17] to [21] and 4 more                     buffering
drc, rule/M6.W.2         164 of Max. vertical width of M6 640nm, at           1.536 um M6 pads in the M5 to M8 via
                         (109.57, 35.48) and 163 more                         stacks
record, run              runs/signoff.csv has no row for cunene_fic           no recorded run yet
=======================  ===================================================  ==========================================

The slew misses lie on the inputs of the second level of the ``scan_en``
tree, which the stitch script builds at a fanout of 16 with each buffer at
the centre of its group. The functional constraints hold ``scan_en`` at 0,
so the placer's repair saw no slew on the tree, while sign-off judges slew
in both modes without the case analysis. The port buffers of
``br_target[17]`` to ``[21]`` and four more had been bypassed by setup
repair, which rebuilt 127 cones of logic and hung some of them straight on
the port nets. The M6 markers lie at every crossing of an M5 strap with an
M8 strap (x on the 5.4 um M5 pitch, y at the M8 centres 13.88 and 35.48 um),
where the stacked via kept 14 rows of cuts under the 1.6 um M8 strap and
left an M6 pad 1.536 um tall.

3 Figures
=========

The main figures of the run are given in the table below.

===============================  ==============
Figure                           Value
===============================  ==============
Setup slack, worst (func, SS)    +151.4 ps
Hold slack, worst (func, FF)     +5.4 ps
Clock latency / skew (sign-off)  233.7 / 52.1 ps
Power                            77.0 mW
IR drop                          1.31 % (9.2 mV)
Router markers                   0
DRC markers judged               164 (M6.W.2)
Synthesized cells                40,132
Placed cells (no fill or taps)   46,406
Utilization                      54.3 %
===============================  ==============

The DRC deck ran on 92 of the die's 459 windows, as the command samples
them, so markers outside those windows were not looked for.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 364 s
   FAIL  drc          3 of 4 items passed, 854 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cunene_fic (not signed off): 26 passed; failed: drc, electrical, record
