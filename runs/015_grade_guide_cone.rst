.. ============================================================================
.. 015_grade_guide_cone.rst : slot guide and SLVT on the fill enable fan-out
.. ============================================================================

==================================================================
Run 015: Slot Select Guide and SLVT on the Fill Enable Fan-out
==================================================================

1 Run
=====

Run 014 had its worst path on ``fill_valid`` to the beat registers, and its
second class on the bitmap read. This run added the two placements that the
plan names for them, and changed nothing else (``make grade`` in a scratch
build folder, eight threads, working tree after commit ``13ea067``):

- The slot select logic, the 414 cells of the fan-in of ``alarm_branch`` and
  ``verdict_pass`` that the bitmap banks reach, is held in a region of
  87.4 x 77.9 um between the bitmap banks and the south edge, where the
  branch ports and their verdict registers are (``FLOW_SLOT_GUIDE``).
- At the ECO stage, the cells that ``fill_valid`` reaches and no fill data,
  address or ID port reaches (the enable fan-out ahead of the enable muxes)
  take SLVT (``FLOW_VT_CONE``): 16 of the 411 cells that ``fill_valid``
  reaches; 664 cells are shared with the data ports and keep LVT.

The sign-off ran with ``--only slack,electrical,parasitics,corners,clocks``,
all of which passed.

2 Figures
=========

=========================================  ===========  ===========
Figure                                     Run 014      Run 015
=========================================  ===========  ===========
Setup, func, SS                            +34.6 ps     +44.6 ps
Hold, func and shift, FF                   +7.7 ps      +9.0 ps
Bitmap read to the branch verdict, setup   +48.8 ps     +44.6 ps
``fill_valid`` to the beat enables, setup  +34.6 ps     +55.2 ps
GF(2^64) partial product slices, setup     +55.1 ps     +64.4 ps
Key power issue to the operands, setup     +89.9 ps     +108.0 ps
``fill_data`` to the beat data, hold FF    +13.6 ps     +21.0 ps
``fill_valid`` to the beat data, setup     +38.3 ps     +55.2 ps
SLVT cells                                 14           19
Beat data D pins behind a hold buffer      95 of 128    128 of 128
=========================================  ===========  ===========

3 Reading
=========

The SLVT enable fan-out gave the fill class 20.6 ps. The slot guide did not
help the bitmap read: its worst path, from ``g_bank[1]`` ``rd_out[48]`` to
``alarm_branch``, takes 240 ps in the macro (the fake view's 218 ps with the
10% derate) and then 13 levels of logic, about 360 ps, with short wires
inside the guide; the bank's clock arrives 60 ps after the capture register's,
behind its bank gate. The path is bound by its logic depth in LVT, not by
its placement. The guide stays, since the plan places the slot select
there and it costs the class 4.2 ps. Every beat data register now had a hold
buffer behind its enable mux: the SLVT enable fan-out made the data leg the
earlier one, and hold repair padded the shared segment.
