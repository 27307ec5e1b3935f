.. ============================================================================
.. 002_tier_gap_port_slew.rst : bitmap tier gap and output port limits
.. ============================================================================

==========================================
Run 002: Bitmap Tier Gap and Port Slew
==========================================

1 Faults
========

The earlier layout at two lanes had two known faults. Detailed routing left
four M4 spacing markers at ``rd_out[0]`` of the upper bitmap banks, where the
two tiers abut, and the placer reported outputs without a slew limit:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_04812_ inst:u_branch.g_bank\[0\].u_sram.u_macro
       bbox = (185.2200, 116.2080) - (185.2440, 116.2560) on Layer M4
   [INFO RSZ-9982] 21 output port(s) have no buffer and no limit of slew; the slowest is scan_out[3] at 278.370.

2 Causes
========

``rd_out[0]`` of ``fakeram_256x64`` is an M4 pin 0.048 um above the macro's
bottom edge, and the macro's M4 blockage covers the whole macro. With the
tiers abutting, the wire onto the pin of an upper bank runs 0.048 um from
the blockage of the lower bank, which is wide metal, and the technology
LEF's spacing table asks 0.072 um next to metal wider than 0.024 um. The
marker spans exactly that gap (116.208 to 116.256 um).

The flow put no buffer on any port, so every output was driven by the cell
that drives its internal net, scan outputs by the last flop of the chain.
The constraints set a load on the outputs but no slew limit, and Liberty's
limits stop at cell pins, so repair had nothing to hold the port edges to.

3 Fixes
=======

The lower bitmap tier now stands ``macro_tier_gap`` = 0.192 um (four M4
pitches) below the upper tier, which stays flush with the core's top edge.
That leaves 0.24 um between the pin and the blockage. ``macros.tcl`` refuses
a gap off the M4 pitch, and ``check_floorplan.py`` reads the gap from the
settings and checks it at each bitmap column. Given a setup file with a gap
of 0, the check failed as it should:

.. code-block:: text

   FAIL: u_branch.g_bank\[2\].u_sram.u_macro stands 0.192 um above its lower tier, not 0.000 um
   Floorplan check FAILED: 4 fault(s)

The detailed placement stage now runs ``buffer_ports`` on inputs and
outputs after the chains are stitched, and the common constraints hold
every output to 100 ps.

4 Results
=========

The table below compares the layouts with and without the gap, both at
three lanes from the same netlist (40,314 cells). The run without the gap
was made afterwards as a control, from a copy of the flow with
``macro_tier_gap`` at 0.

==========================  ===========================  ================
Figure                      Tiers abutting               Gap of 0.192 um
==========================  ===========================  ================
Router markers              4 (M4 spacing)               0
Marker places               y = 123.216 to 123.264 um,   none
                            banks 0, 1, 4 and 5
Outputs without a limit     21 (two lanes)               0
Port buffers                none                         210 in, 31 out
==========================  ===========================  ================

The route of the fixed layout gave the lines below.

.. code-block:: text

   [INFO GRT-9038] Overflow: 12 tracks on 12 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (75.2, 78.7) (77.5, 80.9) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   Timing after repair on global routes
   worst slack max 95.60
   worst slack min 10.03
   Router DRC markers: 0

The twelve tracks over the adjusted capacity all have free tracks left
(0.25 of every signal layer is held back), so the global route counts as
free of overflow. The 21 unlimited outputs were counted at two lanes, and
the count at three lanes without the fix was not measured.
