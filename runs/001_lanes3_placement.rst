.. ============================================================================
.. 001_lanes3_placement.rst : lane count confirmed by the placed size
.. ============================================================================

=====================================
Run 001: Three Lanes at Placement
=====================================

1 Purpose
=========

The lane count is chosen as the one whose placed design comes nearest to
48,000 components. The RTL now defaults to three lanes, and this run
placed it to confirm the choice.

2 Results
=========

The counts of the earlier runs and of this one are given in the table
below. The earlier figures come from the first synthesis of each lane count
and from the placement of the floorplan work at two lanes. This run
synthesized the current RTL at three lanes (2026-12-25) and placed it with
the flow of this folder, port buffers included.

=====  ==================  =====================  =====================
Lanes  Synthesized cells   Placed components      Distance from 48,000
=====  ==================  =====================  =====================
1      19,518              not placed             
2      30,093              36,930                 11,070
3      40,306 (first)      49,276 (this run)      1,276
       40,148 (this run)
=====  ==================  =====================  =====================

Three lanes is the nearest, so ``LANES = 3`` stands. The placed count
includes 5,733 scan flops, the taps and end caps, 214 input and 31 output
port buffers, and the repair buffers.

The placement report gave the lines below (ideal clocks, slow corner).

.. code-block:: text

   Core 262.548 x 164.160 um (1.5993:1), die 264.708 x 166.320 um
   Starting utilization 53.00 %
   worst slack max 174.41
   worst slack min 25.72
   Design area 23165 um^2 54% utilization.
   [INFO GRT-9011] Tightest area (102.6, 84.4) (104.9, 86.6) um: 120% of what detailed routing can fill; 0.8% of the die is above 100%.

The estimate's overflow cleared in five extra iterations, and timing was
met with margin, so the run went on to the clock tree and routing (run 002).
