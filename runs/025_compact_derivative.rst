.. ============================================================================
.. 025_compact_derivative.rst : the compact derivative, floorplan to sign-off
.. ============================================================================

=====================================================
Run 025: the Compact Derivative
=====================================================

1 Run
=====

The compact derivative (``cunene_fic_compact``) was built in the working
tree with eight threads by ``make compact`` and its steps, from the scripts
of commit ``1bc923d``, judged floorplan by floorplan as the specification
says (section 15.7), signed off with ``--record`` (``build/signoff/compact``),
given its views (``make handoff-compact``) and the project's checks, and its
configuration, views and figures were committed in ``f29d733``. The locked
limits were copied first, and ``signoff lock`` passed on 9 of 9 files.

One floorplan was judged, the plan's example outline: a core of 4,356
sites by 541 rows in a die of 237.384 x 148.230 um (35,187.4 um2), with
release 1.1's band, pin table and grid but for the M5 straps, which repeat
every 5.6 um and put a pair at the centre of every channel. It met the
die area goal and routed clean at every step, so no second floorplan was
needed, and no smaller outline was tried.

2 Floorplan Attempt 1
=====================

The figures by which the floorplan was judged are given in the table below.

=========================================  ==============================================
Step                                       Figure
=========================================  ==============================================
Floorplan check                            passed: die and core held, utilization 66.54%
                                           at the floorplan and 67.63% placed, 2,138 row
                                           segments (1,872 in channels) each crossed by a
                                           VDD and a VSS strap on M5
Early sign-off on the placed DEF           ``SIGNOFF PARTIAL``, 5 passed (lock, placement,
                                           constrained, exceptions, sdc), none failed
Setup at placement, ideal clocks           +103.6 ps at SS
Global route after the tree and repair     12 grid cell edges over capacity by one track
                                           each, all with free tracks, at 11 places of
                                           its congestion report, 4 of them in channels;
                                           the tightest place 102% of what detailed
                                           routing can fill, at (65.0, 58.1) um, under
                                           pair 1's east macro
Band route, 2,490 nets alone               0 markers in every channel
Route stage, whole block                   0 markers (the router's detailed route took
                                           6 s)
=========================================  ==============================================

The channels after the band route (``make compact-band-route``) are given
below, quoted from ``build/cunene_fic_compact/channels_band.txt``; the
route stage's own table (``make compact-channels``) has the same figures.
Channels 4 to 7 are the two tiers of the two bitmap columns.

.. code-block:: text

     ch  x um             y um           width  cells  hold  spare  density  macro pins  GR edges  markers
     --  ---------------  -------------  -----  -----  ----  -----  -------  ----------  --------  -------
      0   17.812- 23.572   63.12-147.12   5.76   1031   348     42    37.2%         534         0        0
      1   57.012- 62.772   63.12-147.12   5.76   1207   423     63    44.4%         534         1        0
      2   96.212-101.972   63.12-147.12   5.76   1179   283     63    46.5%         534         2        0
      3  135.412-141.172   63.12-147.12   5.76    894   313     84    34.2%         534         0        0
      4  174.612-180.372   62.93-104.93   5.76   1015   310     21    69.9%         278         1        0
      5  174.612-180.372  105.12-147.12   5.76    686   207     42    50.2%         278         0        0
      6  213.812-219.572   62.93-104.93   5.76    393   146     21    31.0%         278         0        0
      7  213.812-219.572  105.12-147.12   5.76    508   174     21    41.3%         278         0        0
     outside the channels: 7 global route edges over capacity, 0 router markers
   total: 11 global route edges over capacity, 0 router markers

The densest channel row area is the lower tier of the first bitmap column
(channel 4, 69.9%), where the read data of two banks meets the slot select;
it routed clean. The congestion picture below (``make
picture-compact-congestion``, ``doc/compact_congestion.png``) is OpenROAD's
estimate from each net's bounding box (RUDY) over the tree's DEF: the
macros show their blocked M1 to M4, the channels stay cool, and the warmest
logic lies along the band's lower edge under tag pairs 1 and 2, where the
global route's tightest place is.

.. image:: ../doc/compact_congestion.png
   :width: 717
   :alt: estimated routing congestion of the compact derivative after the clock tree

3 Changes during the Run
========================

Three changes were made while the derivative was built, each for a cause
that a report gave.

* The spare plan at release 1.3's 42 um pitch gave 31 groups on the
  smaller die, 589 spares or 1.24% of the logic cells, with the worst
  logic cell 28.6 um from a spare. The spare base's 38 groups at 1.54%
  came from the same logic on a die 25% larger, so the derivative's grid
  pitch is 35 um, which gives 38 groups: 722 spares, 1.51% of 47,792
  logic cells, worst 25.0 um to a logic cell and 15.7 um to a control
  register.
* The SRAM latency search failed its floor: the tag banks tolerated 13 ps
  at FF, bound by hold at ``wd_in[9]`` of a tag bank. The ECO stage now
  repairs hold once more with 24 ps of hold uncertainty at the SRAM clock
  pins alone (``ECO_SRAM_HOLD_UNCERTAINTY``), which added 268 hold buffers
  at SRAM inputs; the tolerance rose to 27 ps (tag) and 28 ps (bitmap).
* The band route's first session read no timing views and left 1,283
  markers on release 1.0's band alone, which routes clean; with the route
  stage's views and constraints, both bands route clean
  (``doc/design_review.rst``, section 9).

4 Results
=========

``signoff run signoff/cunene_fic_compact.toml -j 8 --record`` gave
``SIGNOFF PASS`` with 30 items passed in 24 minutes (antenna, levels,
faults and record not applicable; record wrote 17 figures). The figures of
the derivative are given in the table below against release 1.1's (Run
024).

================================  ==================  ==================
Figure                            Release 1.1         Compact derivative
================================  ==================  ==================
Die                               44,026 um2          35,187.4 um2
Utilization (sign-off)            54.3%               68.53%
Setup, func, SS                   +124.9 ps           +110.4 ps
Hold, func and shift, FF          +3.4 ps             +9.1 ps
Setup, shift, SS                  +599.7 ps           +591.3 ps
Clock insertion and skew, SS      265.1, 57.1 ps      263.2, 37.9 ps
SRAM latency tolerated, FF        14 ps, 10 ps        27 ps, 28 ps
Hold buffers, cell area           2.82%               3.97%
SLVT share of cells               0%                  0%
Static IR drop, VDD and VSS       1.51%, 1.74%        1.61%, 1.85%
Power, workload at TT             76.92 mW            76.90 mW
Wire length                       417,842 um          411,259 um
Placed cells                      46,800              48,590 (798 spares
                                                      and ties)
DRC markers, LVS items            0, 7 of 7           0, 7 of 7
Mutants, all and control          100%, 95%           100%, 95%
Lines and branches covered        100%, 100%          100%, 100%
Fill and branch latency, cycles   11, 4               11, 4
================================  ==================  ==================

The clock report gives 263.2, 192.4 and 152.2 ps of insertion and 37.9,
30.2 and 27.1 ps of skew at SS, TT and FF, under 350 and 80 ps. Every own
check passed on the derivative: clock report, Vt mix, floorplan and scan
check, scan shift through all nine chains (5,736 flops), four-state, random
start (36 runs, seeds 1 to 3), SRAM latency search with its floors, and the
spare report. The DRC deck ran on 72 of the die's 360 windows.
