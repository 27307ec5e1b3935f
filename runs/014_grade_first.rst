.. ============================================================================
.. 014_grade_first.rst : first implementation of the 1.333 GHz grade
.. ============================================================================

==========================================================
Run 014: First Implementation of the 1.333 GHz Grade
==========================================================

1 Run
=====

The first layout of the grade (Cunene-FIC Specification, section 13): release
1.1's patched sources synthesized at 750 ps, then the release 1.0 floorplan,
pin and grid scripts with the held outline, scan swap and stitching, placement,
tree, routing and the timing ECO stage, fill and GDS (``make grade``), with
eight threads, in the working tree after commit ``13ea067``. The flow read LVT
and SLVT from the floorplan on; setup repair in LVT, then an SLVT repair on the
paths that still failed (margin 0); hold repair also against the shift
constraints. No slot guide, no SLVT cone and no held enable muxes yet. The
whole sign-off of ``signoff/cunene_fic_1333.toml`` ran on the layout. The
layout was later rebuilt from the committed flow with those three settings
off (``GRADE_SLOT_GUIDE=`` ``GRADE_VT_CONE=`` ``GRADE_VT_MARGIN=0``
``GRADE_DATA_LEGS=``), which gave the same 48,527 cells and the same ECO
estimate of +28.9 ps; the driver counts of section 3 come from that rebuild.

2 Figures
=========

=====================================  ==================
Figure                                 Run 014
=====================================  ==================
First synthesis at 750 ps              41,484 cells with 16 macros and 5,736
                                       registers (41,468 standard cells)
Utilization, floorplan and placed      53.43% and 54.01% on the held core
Setup, func, SS                        +34.6 ps (``fill_valid`` to
                                       ``fill_beat_addr[3]``)
Hold, func and shift, FF               +7.7 ps (a scan link in the bitmap
                                       bank's write data)
Clock insertion and skew, SS           231.9 ps, 28.6 ps (sign-off)
SLVT cells                             14 of 48,527 (0.03%)
Static IR drop                         1.95% (estimated macro power)
Power                                  89.9 mW
Router DRC, deck DRC                   0, 0
Sign-off                               FAIL: bench, coverage, mutants and
                                       gatesim on run ``test=enable,reload``
                                       (the bench's own sequence check at
                                       0.750 ns), and record (no row yet);
                                       25 passed
=====================================  ==================

3 Path Classes and Fill Ports
=============================

Worst sign-off slack of each class of Cunene-FIC Specification, section 13.4,
from ``scripts/path_classes.py``, against release 1.1's sign-off (Run 013).

=========================================  ===========  ===========
Class                                      Release 1.1  Run 014
                                           at 889 ps
=========================================  ===========  ===========
Bitmap read to the branch verdict, setup   +124.9 ps    +48.8 ps
``fill_valid`` to the beat enables, setup  +129.2 ps    +34.6 ps
GF(2^64) partial product slices, setup     +148.1 ps    +55.1 ps
Key power issue to the operands, setup     +148.2 ps    +89.9 ps
``fill_data`` to the beat data, hold FF    +3.4 ps      +13.6 ps
``fill_valid`` to the beat data, setup     +129.2 ps    +38.3 ps
=========================================  ===========  ===========

Every class is better than the plan's estimate, which only takes the 139 ps
from release 1.1's slack; synthesis and repair at 750 ps rebuilt the cones.
The worst path of the block is the fill enable. Of the 128
``fill_beat_data`` registers, 95 had a hold buffer between their enable mux
and their D pin (82 ``HB1xp67``, 9 ``HB3xp67``, 3 ``HB2xp67``, 1
``HB4xp67``), on the setup path of ``fill_valid`` too, and 33 were driven
by the mux itself (``scripts/port_legs.py``). That is the hazard of
Cunene-FIC Design Review, case G2.

4 Findings
==========

- The bench runs ``test=enable,reload`` stop at 0.750 ns on the bench's own
  sequence check, "clear over before the key and base writes", in the RTL,
  gate-level and random-start runs. It is listed in ``tb/pending``
  (Cunene-FIC Specification, section 13.8).
- Shift-mode hold at FF was +10.0 ps before the shift-mode repair after the
  tree and after global routing, which then found nothing to mend: the
  functional hold repair had already padded the chain links, because the
  scan input's hold check is timed in functional mode too.
- The SLVT repair at margin 0 found few paths still failing after each LVT
  repair, so it chose only 14 SLVT cells, all after the tree.
