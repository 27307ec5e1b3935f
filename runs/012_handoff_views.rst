.. ============================================================================
.. 012_handoff_views.rst : hand-off views that reproduce the block, release 1.0.1
.. ============================================================================

=========================================================
Run 012: Hand-off Views Matching Sign-off, Release 1.0.1
=========================================================

1 Run
=====

Release 1.0 left two hand-off checks failing (review rows H1 and H2). This
run found the cause of each difference between the hand-off sessions and
sign-off on the release 1.0 layout, mended the hand-off scripts and checks,
and renewed the models. The layout is unchanged. A fresh clone of commit
``09d5d42``, with an empty build folder, then ran ``make signoff`` (40 min 42 s),
``make handoff-check`` (10 min 7 s), ``make handoff-bad`` (3 min 31 s) and ``signoff run
signoff/cunene_fic.toml --release -j 8 --out build/signoff/release``
(18 min 15 s), with eight threads. The rebuild gave the final DEF of release 1.0
byte for byte (MD5 ``41ad9d55``).

2 Causes and Fixes
==================

Functional port slacks. The hand-off SPEF was extracted by the router,
whose extraction differs from OpenROAD's, which sign-off runs: the
capacitance of single nets was up to 30% apart and the resistance about
2.5%. The hand-off session also ran in the router, which takes the branch of the
sign-off command's SDC procedures for tools without OpenSTA's inner
commands, and resolved
the budgets of ``clk`` against ``u_key_powers.key_power[378]`` where
sign-off used ``key_power[374]``. The parasitics and the constraints are now
written by OpenROAD from the final DEF with the kit's LEFs and the cut
resistances of the kit's ``setRC.tcl``. The SPEF equals sign-off's byte
for byte after its header, the reference registers are the same, and no
tolerance beyond 2 ps is needed.

Shift mode. The sign-off command times with a copy of the kit's register
view in which the condition ``ENA + !ENA * SE`` of the clock gates'
falling-only CLK to GCLK arc is taken out. With ``scan_en`` held at 1, OpenSTA
takes that condition as met and disables the unconditioned arc, so no
rising edge passes a gate. On ``scan_in[1]`` to
``g_lane[0]...op_a[58]`` (behind the lane 0 gate) the kit's view gave
``Path is unconstrained`` and report_edges showed the rising CLK to GCLK
arc "Disabled by constant", while the mended view gave a setup slack of
2,815.49 ps against sign-off's 2,816.43 ps with the old parasitics.
``scripts/timer_liberty.py`` writes the same copy, byte for byte equal to
sign-off's, and every hand-off session and check reads it.

Reset arcs. The models are written with the resets false, so they carry no
arc, and the integration notes give the chip's budget for each reset, mode
and corner (section 4.5). The model check fails on any reset arc.

Pessimistic arcs. The router's timer counts two inputs of one gate that
carry one net as switching together. On ``ring_in`` the worst path runs
through ``_47284_`` (OA332x1), whose B2 and B3 share ``_08415_``, and the
router's delay calculation added 9.8 ps to its falling arc ("Inputs that
switch together"), which the sign-off timer does not. The same term made
the hold of ``fill_valid`` and ``br_valid`` and the checks of
``ring_in_valid`` and ``ring_node_id`` pessimistic. The model sessions now
set it off (``tools/timer.tcl``). The router's and the sign-off timer still
read the same parasitics up to 0.12 ps apart on the port checks, and the
load of 5 fF falls between two points of the clock-to-output tables, which
left figures up to 0.12 ps optimistic. ``scripts/model_margin.py`` moves
every setup, hold and clock-to-output table 0.25 ps to the pessimistic side.

3 Before and After
==================

The figures of the hand-off checks are given in the table below. Before is
release 1.0 (Run 011), after is this run.

=============================================  ===========================  ===========================
Figure                                         Release 1.0                  Release 1.0.1
=============================================  ===========================  ===========================
Port sides compared, func                      306 at SS                    306, 306 and 308 at SS, TT, FF
Port sides compared, shift                     294 at SS, 12 paths missing  306, 306 and 308 at SS, TT, FF
Difference from sign-off                       -8.7 to +10.7 ps             -0.00 to +0.00 ps
Tolerance                                      17.78 ps                     2 ps
Model figures missed, SS / TT / FF             8 / 8 / 7 of 46              0 / 0 / 0 of 46
``rst_n`` setup arc at SS                      -142.00 ps                   none
``ring_in`` setup at SS, flat and model        439.92 and 448.67 ps         424.87 and 425.23 ps
``fill_valid`` hold at SS, flat and model      135.42 and 139.83 ps         133.50 and 133.68 ps
Model gap to flat timing                       -188 to +8.75 ps             +0.13 to +0.75 ps
=============================================  ===========================  ===========================

The flat figures of release 1.0.1 are lower than release 1.0's because the
flat session now reads the parasitics that sign-off reads.

The path from each reset to its first synchronizer stage, which sets the
chip's budgets, is given in the table below.

==============  ========  ========  ========
Reset           SS        TT        FF
==============  ========  ========  ========
``rst_n``       45.89 ps  31.66 ps  24.76 ps
``ring_rst_n``  41.49 ps  28.32 ps  24.28 ps
==============  ========  ========  ========

``make handoff-bad`` gave the constraint check a ``br_valid`` input delay
5 ps over the resolved one, and the model check an SS model with the
``br_valid`` setup tables 1 ps lower and one with a 40 ps setup arc from
``rst_n``. Each check failed on exactly its fault:

.. code-block:: text

   shifted delay: exit 1, misses ['func SS br_valid max: sign-off 237.92 ps, hand-off 232.92 ps']
   optimistic setup: exit 1, misses ['SS br_valid setup: flat 85.85821499999997, model 84.990051']
   reset arc: exit 1, misses ['SS rst_n setup: flat 45.89044200000001, model 40.0']
   handoff_bad: each check failed on its fault and on nothing else

4 Sign-off
==========

The command passed every check in both runs, and every project check
passed. The lines below are taken from the logs of ``make signoff``, of the
hand-off checks and of the release run.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  rtl          7 of 7 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1071 s
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults

   corner   latency ps    skew ps   SRAM slew ps hold share %
   SS            265.1       57.1           52.9         2.82
   PASS SLVT 0.00% of cells, limit 25%
   Floorplan check passed
   SCAN SHIFT PASS: 9 chains, 5733 flops, 1394 shift cycles, 1 s, 6_final
   FOUR STATE PASS: 10 runs, 4 s
   Sign-off and project checks passed

   make handoff-check:
   func at SS: 899 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   shift at SS: 899 port paths of 306 port sides, 0 beyond 2.00 ps or missing, 0 warnings
   differences from sign-off: -0.00 to +0.00 ps over 1840 port sides
   SS: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   TT: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   FF: 46 group figures, 0 optimistic, beyond 1% or 2 ps, missing or reset arcs
   Hand-off checks passed

   release run:
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1085 s
   SIGNOFF PASS cunene_fic: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of the block are those of Run 011: setup +124.9 ps at SS, hold
+3.4 ps at FF, 77.0 mW, 46,778 placed cells. The rebuilt check compared the
renewed models and the unchanged LEF in ``views/`` with the ones built again
and passed 4 of 4.

5 Not Checked
=============

The chip-level reset budgets are derived from flat timing and are not
timed at a chip. The clock gate view fault lies in the kit's Liberty, and a
chip that times shift mode with the kit's view as it ships still loses the
paths behind the gates.
