.. ============================================================================
.. releases.rst : release history of Cunene-FIC
.. ============================================================================

===========================
Cunene-FIC Release History
===========================

Every release of Cunene-FIC is listed below with its commit, the run that
made it from a clean checkout, what it changed and what it left open. The
run records are in ``runs/``. Each release after 1.0 keeps the outline of
RTL freeze (commit ``4fe35da``): a die of 264.708 x 166.320 um around a
core of 262.548 x 164.160 um, with the pins at the same places and in the
same order, but for the compact derivative of release 1.4, which keeps the
pins' edges and order on a smaller die. The wide-word derivative of release
1.5 keeps release 1.1's outline and pins with other macros.

The final DEFs of the layouts of release 1.7 are named by the first eight
digits of their MD5 in the table below, as Run 031 built them in the working
tree and Run 032 rebuilt them from a clean checkout of ``efe6341`` byte for
byte. Every clean-checkout run since Run 018 rebuilt each layout of its day
byte for byte; release 1.6's DEFs are listed in Run 030's record.

=====================  ===================================  ==========
Layout                 Configuration                        Final DEF
=====================  ===================================  ==========
Release 1.0            ``signoff/cunene_fic.toml``          20c6d4f4
Release 1.1            ``signoff/cunene_fic_strict.toml``   63896917
1.333 GHz grade        ``signoff/cunene_fic_1333.toml``     cbb4c3b8
Spare base             ``signoff/cunene_fic_spare.toml``    68d338d7
Metal revision 1       ``signoff/cunene_fic_ident.toml``    fa185a9b
Compact derivative     ``signoff/cunene_fic_compact.toml``  e442616b
Wide-word derivative   ``signoff/cunene_fic_wide.toml``     b554469d
=====================  ===================================  ==========

1 Release 1.0
=============

Release 1.0 is commit ``b11091e`` (Run 011, ``runs/011_release.rst``). It
is the first layout of the block: three hash lanes and 16 SRAM macros, flat
in ASAP7 at 1.125 GHz (889 ps). ``make signoff``, ``make handoff-check``
and the release run of the sign-off command were run from a clean checkout,
and the sign-off gave ``SIGNOFF PASS``. Two hand-off checks failed (review
rows H1 and H2): the functional port slacks of the constraints and the shift
mode paths did not match sign-off.

2 Release 1.0.1
===============

Release 1.0.1 is commit ``09d5d42`` (Run 012, ``runs/012_handoff_views.rst``,
recorded in ``844ecd5``). It keeps the layout of release 1.0 and mends its
hand-off views. The parasitics and constraints are written by OpenROAD from
the final DEF, as sign-off reads them, and the register view with the clock
gate condition mended is read in every hand-off session. All 899 port paths
of both modes match sign-off within 0.00 ps at SS, and every model figure is
0.13 to 0.75 ps pessimistic. Rows H1 and H2 were closed.

Left open: mutants of other draws that no port can show (review rows M1 and
M2), four of them on reasoning rather than a proof; the DRC deck judges 92
of 459 windows a run and names none; the kit's clock gate view passes no
rising edge in OpenSTA while its test enable is held (integration notes,
section 2).

3 Release 1.1
=============

Release 1.1 is commit ``5ab9220`` (Run 013, ``runs/013_strict_eco.rst``,
recorded in ``2c1354c``), signed off from a clean checkout of ``4c00d23``.
It adds the strict window (control bit 1) to the routed database of release
1.0 as an ECO: three registers and 29 cells added, 7 removed, no cell moved
or resized, on the outline and pins of release 1.0. Both configurations gave
``SIGNOFF PASS``, and the strict window's review rows E1 to E4 were closed.

Left open, beside the points of release 1.0.1: the ECO copied 14 decode
gates that the layout holds in complement, because its planner reuses only
nets of the same polarity; mutant 3 of seed 3 rests on reasoning, since its
proof stopped at its depth limit.

4 Release 1.2
=============

Release 1.2 is commit ``b75096c`` (Run 018, ``runs/018_release_1_2.rst``).
It adds a second grade of release 1.1's function at 1.333 GHz (750 ps),
built afresh from release 1.1's sources with no RTL change on release 1.1's
outline and pins, with SLVT on 143 cells (0.30%) where timing is short. The
picture below shows the grade's routed layout (``make
picture-grade``): the macro band along the north edge with the tag banks in
the west and the bitmap banks in the east, the fill and hash logic in the
south-west, the slot select guide under the bitmap banks, and the port pins
on the south edge.

.. image:: layout_1333.png
   :width: 640
   :alt: routed layout of the 1.333 GHz grade of cunene_fic

Left open: the grade's sign-off was ``SIGNOFF OPEN``. The bench's reload
test wrote the key and the base during the table clear, which at 750 ps
ends before its base write, so the test stopped on its own sequence check,
and four rows of ``tb/pending`` held the runs that need it. The slot select
guide did not shorten the bitmap read, which is bound by its logic depth
(Run 015).

5 Release 1.2.1
===============

Release 1.2.1 is commit ``99b7426`` (Run 020, ``runs/020_release_1_2_1.rst``).
It changes the bench, not the design: the reload test's two openings are
timed to fit the clear at 750 and 889 ps, and ``make reload-bad`` shows the
sequence checks failing on delayed writes. Release 1.0, release 1.1 and the
grade all gave ``SIGNOFF PASS`` from a clean checkout, with their release
runs, and ``tb/pending`` was removed. Since this release ``make signoff``
fails unless every verdict is ``SIGNOFF PASS``.

6 Release 1.3
=============

Release 1.3 is commit ``2a73605`` (Run 024,
``runs/024_release_1_3.rst``). It gives release 1.1 a base of spare cells
and makes the first metal-only change on it (Cunene-FIC Specification,
section 14).

The spare base, ``cunene_fic_spare``, is an ECO on release 1.1's routed
database. It adds 38 groups of 19 spares and 2 tie cells (722 spares, 1.54%
of the placed logic cells), routes the tie nets on M2 to M4 with every other
net held, and moves, removes or resizes no cell of release 1.1. Its timing,
power, IR drop and clock tree equal release 1.1's. The picture below shows
it with the wiring hidden (``make picture-spare``): the 38 spare
groups, in green, at a 42 um pitch in the south logic and in the macro
channels and at twice that density over the ring node and crossing in the
south-west. The spare base is signed off, and its release run passed.

.. image:: layout_spare.png
   :width: 640
   :alt: spare groups of the spare base of release 1.3

The metal revision, ``cunene_fic_ident``, adds the identity read on ring
group 6 (Cunene-FIC Interface, section 6.4). It reconnects 38 spares and
changes the masks of V1, M2, V2, M3, V3 and M4 alone, as the mask change
list from the two GDS files shows. It is proved equivalent to the
synthesized RTL of release 1.3, passes the bench, every other check of the
sign-off command and every project check, and changes no cell.

Left open: the metal revision is not signed off. The sign-off command's
frozen check names a via by its bottom layer, so each changed V1 via counts
as a change on M1, and with M1 held the item fails (``tool:`` row in
``signoff/pending``). The layer report and the mask comparison stand in for
it. The verdict is ``SIGNOFF OPEN``, its release run fails on that item, and
``make signoff`` fails on that verdict alone. The models of the metal revision carry 2.5 ps more
setup on the ring inputs, because sign-off's timer takes the slew of arcs
that a tie cell holds off at a gate output and the router's timer does not
(integration notes, section 2).

7 Release 1.4
=============

Release 1.4 is commit ``0caed09`` (Run 026, ``runs/026_release_1_4.rst``).
It adds the compact derivative, ``cunene_fic_compact``: release 1.1's
function, ports and cycle behaviour, from release 1.1's sources with no RTL
change, implemented afresh on a die of 237.384 x 148.230 um (35,187 um2,
20.1% smaller than release 1.1's) at 68.5% utilization (Cunene-FIC
Specification, section 15). It is the one release whose outline differs
from RTL freeze's; its pins keep release 1.1's edges, groups, order and
pitch, and move with the shorter edges (integration notes, section 12).

The band keeps release 1.1's six pairs with pin channels of 5.76 um, and
the M5 straps repeat every 5.6 um so that a VDD and VSS pair stands at the
centre of every channel. The derivative carries 38 spare groups from the
start, fixed before global placement, and its tie nets are routed with the
rest. One floorplan was judged, at placement, by its global route and by a
detailed route of the band alone, and it routed clean (Run 025). The
pictures below show release 1.1 and the derivative at the same scale
(``make picture`` and ``make picture-compact``).

.. image:: layout.png
   :width: 800
   :alt: routed layout of release 1.0, release 1.1's outline

.. image:: layout_compact.png
   :width: 717
   :alt: routed layout of the compact derivative of release 1.4

8 Release 1.5
=============

Release 1.5 is commit ``7c7fd5f`` (Run 028, ``runs/028_release_1_5.rst``).
It adds the wide-word derivative, ``cunene_fic_wide``: release
1.1's function, ports and cycle behaviour, strict window included, with six
``fakeram7_256x256`` macros in place of sixteen, on release 1.1's outline,
pins, pin order and grid (Cunene-FIC Specification, section 16). Its tag
table and branch checker are RTL of its own, in which a ring table write
is a read-modify-write of a 256-bit row, and its other units are release
1.1's. The band holds three mirrored pairs with channels of 20.832 um, the
tag pairs in the west and middle and the bitmap pair in the east, and 37
spare groups stand from the start. One floorplan was judged at placement,
by its global route and by a detailed route of the band alone, and it
routed clean (Run 027). The release run rebuilt all seven layouts from a
clean checkout, the earlier six byte for byte, and every configuration but
the metal revision gave ``SIGNOFF PASS``. The pictures below show release 1.1 and the derivative at the
same scale (``make picture`` and ``make picture-wide``).

.. image:: layout.png
   :width: 800
   :alt: routed layout of release 1.0, release 1.1's outline

.. image:: layout_wide.png
   :width: 800
   :alt: routed layout of the wide-word derivative of release 1.5

9 Release 1.6
=============

Release 1.6 is commit ``818f635`` (Runs 029 and 030,
``runs/029_ring_crossing.rst`` and ``runs/030_release_1_6.rst``). It mends
two faults of the crossing between the ring node and the main domain in
every configuration (Cunene-FIC Design Review, section 11). A malformed frame for this node that
ended in the last ordinary ring cycle before a ring reset took effect
counted no protocol alarm, and a main reset cleared the held snapshot while
the ring side could be taking it. The ports, registers, cycle figures,
outlines and pins are unchanged. Every layout was built again from the
mended RTL: releases 1.0.1 and 1.1, the grade and both derivatives as
before, the spare base on the new release 1.1, and the metal revision as a
metal-only change of the new spare base, whose delta was carried to the
new base's net names. The compact derivative's spare plan counts the cells
that its trial placement leaves in the macro band outside the macros, and
gives 33 groups in place of 38; the wide-word derivative's gives 38 in
place of 37. Six configurations gave ``SIGNOFF PASS`` and the metal
revision ``SIGNOFF OPEN`` on the frozen M1 tool row, as before, and a
clean checkout of ``818f635`` rebuilt every layout byte for byte (Run
030). Its final DEFs are listed in Run 030's record.

10 Release 1.7
==============

Release 1.7 is commit ``097c9e2`` (Runs 031 and 032,
``runs/031_release_1_7.rst`` and ``runs/032_release_1_7_clean.rst``).
It mends the write handshake of the crossing between the ring node and the
main domain in every configuration (Cunene-FIC Design Review, section 12).
A write whose frame ended at the third ring edge after ``ring_rst_n`` was
first sampled low was lost when the ring reset's synchronizer and the
request's reached the main domain on the same edge. The write request and
the held command now keep their values through a ring reset, and a ring
reset drops only a table write held for the table clear (Cunene-FIC
Interface, section 8.2). The ports, registers, cycle figures, outlines and
pins are unchanged.

Every layout was built again from the mended RTL. Release 1.0 now finishes
from an ECO stage that repairs hold at the SRAM inputs with 24 ps of hold
uncertainty, and so does the grade's, because both held too little hold at
FF for the SRAM latency floors; the derivatives hold their configuration and
verdict registers in small squares round their spare groups; and the metal
revision's delta was carried to the new spare base, with four of its cuts
drawn again. Six configurations gave ``SIGNOFF PASS`` and the metal revision
``SIGNOFF OPEN`` on the frozen M1 tool row, as before, and a clean checkout
of ``efe6341`` rebuilt every layout byte for byte (Run 032). Every picture
in this history is drawn from the layouts of Run 031, with the ``make picture``
targets that it names.
