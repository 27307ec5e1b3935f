.. ============================================================================
.. 027_wide_derivative.rst : the wide-word derivative, RTL to sign-off
.. ============================================================================

=====================================================
Run 027: the Wide-Word Derivative
=====================================================

1 Run
=====

The wide-word derivative (``cunene_fic_wide``) was built in the working tree
by ``make wide`` and its steps with seven threads, from the scripts of
commit ``a1c8c01``, judged at placement as the specification says (section
16.6), signed off with ``--record`` (``build/signoff/wide``), given its
views (``make handoff-wide``) and the project's checks, and its
configuration, views and figures were committed in ``2cb8079``. The locked
limits were copied first, and ``signoff lock`` passed on 10 of 10 files.

The RTL of ``rtl/wide`` passed the locked bench's twelve runs in the
simulator and in Verilator on its first run (``make wide-sim``,
``make wide-sim-verilator``), and the unit bench of the two tables ran 52
of 52 runs as expected (``make wide-unit``). A copy with the merge of the
tag table or of the branch checker taken out failed the integrity test (28
and 66 checks failed), so the locked bench sees a lost merge.

One floorplan was judged: the band of section 16.6, with the two tag pairs
in the west and middle and the bitmap pair in the east, three channels of
20.832 um and release 1.1's outline, pin table and grid. Its band routed
clean at the first detailed route, and so did the whole block, so no second
floorplan was needed.

2 Floorplan Attempt 1
=====================

The figures by which the floorplan was judged are given in the table below.

=========================================  ==============================================
Step                                       Figure
=========================================  ==============================================
Floorplan check (``--outline wide``)       passed: die and core held, utilization 53.09%
                                           at the floorplan and 53.93% placed, 1,246 row
                                           segments (936 in channels) each crossed by a
                                           VDD and a VSS strap on M5, no strap across
                                           the end of a macro's supply bars
Early sign-off on the placed DEF           ``SIGNOFF PARTIAL``, 5 passed (lock, placement,
                                           constrained, exceptions, sdc), none failed
Setup at placement, ideal clocks           +67.2 ps at SS
Setup after the tree                       +61.5 ps at SS
Global route after the tree and repair     32 grid cell edges over capacity by 37 tracks,
                                           all with free tracks, 23 of them in channel 0
                                           and 7 in channel 1, at the pin edges; the
                                           tightest place 103% of what detailed routing
                                           can fill, at (51.3, 95.8) um in channel 0
Band route, 2,416 nets alone               0 markers in every channel
Route stage, whole block                   0 markers
=========================================  ==============================================

The channels after the band route (``make wide-band-route``) are given
below, quoted from ``build/cunene_fic_wide/channels_band.txt``; the route
stage's own table (``make wide-channels``) has the same figures.

.. code-block:: text

     ch  x um             y um           width  cells  hold  spare  density  macro pins  GR edges  markers
     --  ---------------  -------------  -----  -----  ----  -----  -------  ----------  --------  -------
      0   34.374- 55.206   81.22-165.22  20.83   2347   767     63    18.6%        1046        23        0
      1  121.706-142.538   81.22-165.22  20.83   2194   359     63    18.8%        1046         7        0
      2  209.038-229.870   81.22-165.22  20.83   2304   317     63    20.3%        1046         0        0
     outside the channels: 2 global route edges over capacity, 0 router markers
   total: 32 global route edges over capacity, 0 router markers

Each channel holds 1,046 macro pins at every third M4 track, twice the
density of release 1.1's, and every one was reached. The global route's
edges over capacity lie on the gcells that straddle the pin edges of the
tag macros, where the pins take the M4 tracks; the band route and the whole
route placed every wire there. Channel 0 carries the most hold buffers (767),
at the write data inputs of the first tag pair. The congestion picture
below (``make picture-wide-congestion``, ``doc/wide_congestion.png``) is
OpenROAD's estimate from each net's bounding box (RUDY) over the tree's DEF:
the macros show their blocked M1 to M4, the channels stay cool, and the
warmest place is the lower edge of the two tag macros that stand back to
back in the west, which nets between channels 0 and 1 cross.

.. image:: ../doc/wide_congestion.png
   :width: 800
   :alt: estimated routing congestion of the wide-word derivative after the clock tree

3 Changes during the Run
========================

Five changes were made while the derivative was built, each for a cause
that a report gave.

* The first floorplan had channels of 20.976 um (the widest on the pitch)
  in a centred band. The grid generator reported 110 M4 to M5 vias that it
  could not build on ``u_tag_table.g_bank[1]``, where a VDD strap lay
  across the west end of the macro's supply bars, and 126 obstructed rail
  vias where another strap stood against the end of a row in channel 1. The
  channels are now 20.832 um and the band starts 0.044 um east of the
  core's edge, so that every strap is 0.3 um or more clear of both, and the
  grid reported no failed via. The floorplan check now fails a strap across
  a bar's end (``make floorplan-bad-wide``).
* The placement's hard check counted sixteen macros; the outline file now
  gives the count.
* The spare plan stopped with no free place for a group at (95.7, 102.3)
  um, inside the two tag macros that stand back to back, because the trial
  placement leaves 154 cells inside macros. The plan now counts each such
  cell at the nearest place outside the macros (``--outside-macros``,
  release 1.4's plan unchanged without it). At the compact derivative's
  35 um pitch the 35 groups held 665 spares, 1.38% of the 48,227 logic
  cells at sign-off; at 32 um there are 37 groups, 703 spares, 1.48% of
  47,461.
* The first sign-off failed its frozen check: the start layout, release
  1.1's final DEF, holds ``fakeram_256x128`` and ``fakeram_256x64``, whose
  views the configuration did not name. Both are now named as kit macros,
  and the sign-off notes that neither is placed in the derivative.
* A hand-off started while a stage's stamp was stale rebuilt synthesis to
  global route with four threads under the first sign-off. That sign-off
  was stopped, and the derivative was rebuilt from an empty build folder
  with seven threads, the count of the release run.

4 Results
=========

``signoff run signoff/cunene_fic_wide.toml -j 8 --record`` gave ``SIGNOFF
PASS`` with 30 items passed in 14 minutes (antenna, levels and faults not
applicable; record wrote 17 figures). The figures of the derivative are
given in the table below against release 1.1's (Run 026).

================================  ==================  ======================
Figure                            Release 1.1         Wide-word derivative
================================  ==================  ======================
Macros                            16 (8 + 8)          6 ``fakeram7_256x256``
Die                               44,026 um2          44,026 um2, held
Utilization (sign-off)            54.3%               54.50%
Setup, func, SS                   +124.9 ps           +86.7 ps
Hold, func and shift, FF          +3.4 ps             +9.4 ps
Setup, shift, SS                  +599.7 ps           +615.8 ps
Clock insertion and skew, SS      265.1, 57.1 ps      220.9, 44.4 ps
SRAM latency tolerated, FF        14 ps, 10 ps        17 ps, 17 ps
Hold buffers, cell area           2.82%               2.81%
SLVT share of cells               0%                  0%
Static IR drop, VDD and VSS       1.51%, 1.74%        1.62%, 1.64%
Power, workload at TT             76.92 mW            80.68 mW (macros 74.63)
Wire length                       417,842 um          408,934 um
Placed cells                      46,800              48,238 (777 spares
                                                      and ties)
DRC markers, LVS items            0, 7 of 7           0, 7 of 7
Mutants, all and control          100%, 95%           96.7%, 90%
Lines and branches covered        100%, 100%          100%, 100%
Fill and branch latency, cycles   11, 4               11, 4
================================  ==================  ======================

The worst setup path runs from ``rd_out[0]`` of ``u_branch.g_bank[1]``
through the 256-to-1 bit select to ``u_branch.alarm_branch``, as the
specification foresaw for the bitmap read. The frozen check held the
outline, the pins and the pin order against release 1.1's final layout (0
changes each), and the abstract's 268 pin blocks equal release 1.1's in its
order (``scripts/compare_lef_pins.py``). The IR drop peaks at the bitmap
macros (11.3 mV on VDD, 11.5 mV on VSS), with 12.0 mW a macro.

``signoff run signoff/cunene_fic_wide.toml -j 8 --release`` in the working
tree, on the same layout and the committed views and figures, gave
``SIGNOFF PASS`` with 31 items passed (record 19 of 19 within 2% of
``runs/signoff.csv``) in 15 minutes. ``make handoff-check-wide`` passed: the
constraints and the timing models against the sign-off at SS, TT and FF,
and the abstract's pin blocks against release 1.1's.

The clock report gives 220.9, 167.1 and 137.0 ps of insertion and 44.4,
37.8 and 35.6 ps of skew at SS, TT and FF, under 350 and 80 ps. Every own
check passed on the derivative (``make wide-checks``): clock report, Vt mix,
floorplan and scan check, scan shift through all nine chains (5,645 flops
and 37 tied spare flops on no chain), four-state, random start (seeds 1 to
3), SRAM latency search with its floors by instance (tag 17 ps, bitmap
17 ps, both at FF, floors 14 and 10 ps), and the spare report (703 spares in
37 groups, worst 27.3 um from a logic cell against a reach of 30 um). The
DRC deck ran on 92 of the die's 459 windows.

5 Mutants
=========

The mutants bars were met (29 of 30, 18 of 20 in control logic, against
26 and 14), but three mutants survived, where release 1.1 had one.

====  ========  ===============================================  ==========================================
No.   Draw      Mutant                                           Cause
====  ========  ===============================================  ==========================================
27    all       ``fic_hash_lane.sv:183``, ``~ext_product``       The shared lane takes an external product
                stuck at 1 in ``term_valid``                     only while the key powers are expanded,
                                                                 before any line is hashed, and each line's
                                                                 first term restarts the accumulator. The
                                                                 module is release 1.1's, and the locked
                                                                 bench passes this mutant there too (12 of
                                                                 12 runs, by hand).
91    control   ``fic_ring_node.sv:191``, ``payload_offset <``   Case M1 of the design review, the survivor
                ``5'd16`` stuck at 1                             of release 1.0's draw.
110   control   ``fic_branch_checker.sv:63``, the enable of      The read-modify-write holds the ring word
                ``rmw_select`` and ``rmw_quarter`` stuck at 1    index for its four cycles, and the command
                                                                 index does not change for a ring frame, so
                                                                 no port shows it. The unit bench, whose
                                                                 index changes every cycle, fails it
                                                                 (``branch_quarters``, 3,079 checks failed,
                                                                 by hand).
====  ========  ===============================================  ==========================================

The draw differs from release 1.1's because it follows the text of the
modules. None of the three is answered by a new run of the locked bench,
which is held, and the two new ones are listed in the design review
(section 10, rows D5 and D6).

6 Not Run
=========

The release run, ``make signoff`` from a clean checkout over all seven
layouts with ``make handoff-check``, ``make rehearsal``, ``make mask-diff``
and ``--release`` on the derivative, was not part of this record. The
release run above ran in the working tree. Release 1.5 is not declared.
The SRAM figures (latency, read path, power) rest on the typical-only views
and stay estimates.
