.. ============================================================================
.. 016_grade_slvt_margin.rst : SLVT repair on the cones short of 60 ps
.. ============================================================================

===========================================================
Run 016: SLVT Repair on the Cones Short of a 60 ps Margin
===========================================================

1 Run
=====

Run 015 left the bitmap read, which rests on the fake SRAM's typical-only
view, at +44.6 ps. This run gave the SLVT repair of each stage a setup margin
of 60 ps (``GRADE_VT_MARGIN``): after the stage's LVT repair, setup repair may
choose SLVT on the cells of the paths still short of 60 ps, and on those alone.
Everything else was as in Run 015 (``make grade`` in a scratch build folder,
eight threads). The whole sign-off ran on the layout, and its verdict was
OPEN, with only the listed rows of ``tb/pending`` failing.

2 Figures
=========

=========================================  ===========  ===========
Figure                                     Run 015      Run 016
=========================================  ===========  ===========
Setup, func, SS                            +44.6 ps     +65.7 ps
Hold, func and shift, FF                   +9.0 ps      +8.8 ps
Bitmap read to the branch verdict, setup   +44.6 ps     +74.1 ps
``fill_valid`` to the beat enables, setup  +55.2 ps     +65.7 ps
GF(2^64) partial product slices, setup     +64.4 ps     +89.2 ps
Key power issue to the operands, setup     +108.0 ps    +128.3 ps
``fill_data`` to the beat data, hold FF    +21.0 ps     +15.6 ps
``fill_valid`` to the beat data, setup     +55.2 ps     +65.7 ps
SLVT cells                                 19           147 (0.30%)
Beat data D pins behind a hold buffer      128 of 128   126 of 128
Static IR drop                             not run      2.35%
=========================================  ===========  ===========

3 Reading
=========

The repair chose 15 SLVT cells at placement, of which the tree stage's LVT
repair sized 11 back to LVT, and 142 after global routing, where the wires
are known, which the ECO stage kept. It swapped 81 enable muxes of the beat
registers (``AO32x1``) and 10 flops (``SDFHx1``) among them: the muxes are
on the fill enable path, and the faster mux then made the data leg's hold
shorter, which hold repair padded behind the mux. So the fill ports still
had the G2 hazard: their setup and hold were both won on the shared segment.
