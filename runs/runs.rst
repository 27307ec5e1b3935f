.. ============================================================================
.. runs.rst : layout runs of Cunene-FIC
.. ============================================================================

======================
Cunene-FIC Layout Runs
======================

Every run that decided something is listed in the table below, at three
lanes, with eight threads, and on commit 5dd2490 or later with the working
files of its day. Slacks are those of the last timing of the stage
reached: the router's estimate up to routing, and the sign-off command's
extracted figures where a sign-off ran. Overflow counts gcell edges short of
tracks at the global route. DRC counts the router's markers and, after a
sign-off, the markers that the kit's deck was judged on. Area is the cell
area without fill, taps and macros, and cells are the placed components
(fill left out).

=====  ================  ==============  ======  ===  =======  ========  ======================  ========  ======
Run    Date (UTC)        Stage reached   WNS ps  TNS  Hold ps  Overflow  DRC                     Area um2  Cells
=====  ================  ==============  ======  ===  =======  ========  ======================  ========  ======
001    2026-12-25 19:49  3_place_detail  +174.4  0    +25.7    0         n/a                     6,311     49,276
002    2026-12-25 19:50  5_route         +144.0  0    +10.0    0         0 router                n/a       n/a
002b   2026-12-25 20:35  5_route         n/a     n/a  n/a      0         4 router (M4 spacing)   n/a       49,406
003    2026-12-25 19:54  sign-off        +151.4  0    +5.4     0         0 router, 164 deck      6,375.7   46,406
004    2026-12-25 20:13  sign-off        +108.7  0    +9.0     0         0 router, 0 deck        6,381.5   46,717
005    2026-12-25 20:40  sign-off        +108.7  0    +9.0     0         0 router, 0 deck        6,381.5   46,717
006    2026-12-25 21:07  sign-off        +108.7  0    +9.0     0         0 router, 0 deck        6,381.5   46,717
007    2026-12-25 21:55  sign-off        +108.7  0    +9.0     0         0 router, 0 deck        6,381.5   46,717
008    2026-12-25 22:41  sign-off        +108.7  0    +9.0     0         0 router, 0 deck        6,381.5   46,717
009    2026-12-26 00:14  sign-off        +115.2  0    +5.6     0         0 router, 0 deck        6,434.1   47,364
010    2026-12-26 00:49  sign-off        +124.9  0    +3.4     0         0 router, 0 deck        6,388.9   46,778
011    2026-12-26 01:56  release         +124.9  0    +3.4     0         0 router, 0 deck        6,388.9   46,778
012    2026-12-26 06:27  release         +124.9  0    +3.4     0         0 router, 0 deck        6,388.9   46,778
013    2026-12-26 08:18  release (ECO)   +124.9  0    +3.4     0         0 router, 0 deck        6,391.7   46,800
014    2026-12-26 10:28  sign-off, 1333  +34.6   0    +7.7     0         0 router, 0 deck        6,533.7   48,527
015    2026-12-26 10:42  slack, 1333     +44.6   0    +9.0     0         0 router, n/a           n/a       48,165
016    2026-12-26 11:02  sign-off, 1333  +65.7   0    +8.8     0         0 router, 0 deck        6,568.3   48,249
017    2026-12-26 11:16  sign-off, 1333  +72.1   0    +6.8     0         0 router, 0 deck        6,519.3   47,920
018    2026-12-26 13:57  release, all    +72.1   0    +6.8     0         0 router, 0 deck        6,519.3   47,920
019    2026-12-26 15:05  bench, all      n/a     n/a  n/a      n/a       n/a                     n/a       n/a
020    2026-12-26 17:02  release, all    +72.1   0    +6.8     0         0 router, 0 deck        6,519.3   47,920
021    2026-12-26 20:00  spare base      +124.9  0    +3.4     0         0 router, 0 deck        6,478.7   47,598
022    2026-12-26 21:00  metal revision  +124.9  0    +3.4     0         0 router, 0 deck        6,478.7   47,598
025    2026-12-27 11:11  sign-off,       +110.4  0    +9.1     0         0 router, 0 deck        6,539.7   48,590
                         compact
026    2026-12-27 14:49  release, all    +110.4  0    +9.1     0         0 router, 0 deck        6,539.7   48,590
                         (compact)
027    2026-12-27 16:52  sign-off, wide  +86.7   0    +9.4     0         0 router, 0 deck        6,617.4   48,238
028    2026-12-27 19:31  release, all    +86.7   0    +9.4     0         0 router, 0 deck        6,617.4   48,238
                         (wide)
029    2026-12-28 05:15  sign-off, all   +85.3   0    +6.0     0         0 router, 0 deck        6,412.3   46,950
                         (ring mend)
030    2026-12-28 07:30  sign-off, all   +85.3   0    +6.0     0         0 router, 0 deck        6,412.3   46,950
                         (clean)
031    2026-12-28 19:00  sign-off, all   +142.7  0    +9.0     0         0 router, 0 deck        6,425.5   47,422
                         (write mend)
032    2026-12-28 21:00  sign-off, all   +142.7  0    +9.0     0         0 router, 0 deck        6,425.5   47,422
                         (clean)
=====  ================  ==============  ======  ===  =======  ========  ======================  ========  ======

Run 002b is the control of run 002, with the bitmap tiers abutting, and
run 006 is the sign-off of run 005's layout with a second draw of mutants
and DRC windows. Runs 001 to 003 used the RTL before its change of the key
expansion, and runs 002b and 004 to 006 the RTL after it. Runs 001 and 002b
count every component, and the area of run 001 includes the taps, while
the sign-off runs leave taps out of both. A figure marked n/a was not
taken. The records are ``001_lanes3_placement.rst``,
``002_tier_gap_port_slew.rst``, ``003_signoff_full.rst``,
``004_ports_scan_enable_m6.rst``, ``005_signoff_final.rst``,
``006_signoff_seed2.rst``, ``007_signoff_pass.rst`` and
``008_signoff_clean_checkout.rst``. Run 006 failed
only on mutants, in its second draw, as its record explains. Run 007 is the
whole sign-off of the same layout with every figure recorded, and passed.
Run 008 is ``make signoff`` from a clean checkout of ``cbe6946``, which
passed the command and every project check. Run 009 rebuilt the parity trees
in synthesis so that the RTL proof decides every compare point, and Run 010
bounded the clock tree's skew. Both were whole sign-offs in the working
tree, and their records are ``009_parity_trees.rst`` and
``010_bounded_skew.rst``. Run 011 is release 1.0: ``make signoff``, ``make
handoff-check`` and the release run of the sign-off command from a clean
checkout of ``b11091e`` (``011_release.rst``). Run 012 is release 1.0.1, the same layout with hand-off views that
reproduce sign-off, from a clean checkout of ``09d5d42``
(``012_handoff_views.rst``). Run 013 is release 1.1, the strict window as an ECO on the release 1.0
layout, with both releases signed off from a clean checkout of ``4c00d23``
(``013_strict_eco.rst``).

Runs 014 to 017 are the 1.333 GHz grade of release 1.2 (``1333`` in the
table), a full flow at 750 ps from release 1.1's sources in a build folder of
its own, and their slacks are at 750 ps. Run 014 is its first layout, Run 015
added the slot select guide and SLVT on the ``fill_valid`` enable fan-out,
Run 016 let the SLVT repair aim at a 60 ps margin, and Run 017 held the port
registers' enable muxes so that hold delay goes on the data legs; Run 017 is
the grade's layout. Run 015's sign-off ran only its slack, electrical,
parasitics, corners and clocks checks. Their records are
``014_grade_first.rst``, ``015_grade_guide_cone.rst``,
``016_grade_slvt_margin.rst`` and ``017_grade_data_legs.rst``.

Run 018 is release 1.2 from a clean checkout of ``b75096c``: ``make
signoff`` rebuilt releases 1.0 and 1.1 and the grade, each to its DEF byte
for byte, and ran the sign-off command and the project's checks on all three;
``make handoff-check`` passed; the grade's release run failed on the four
rows of ``tb/pending`` (``018_release_1_2.rst``). Its row gives the grade's
figures; those of releases 1.0 and 1.1 are those of Run 013.

Run 019 judged the bench of release 1.2.1, with the reload test timed for
0.750 ns, on the RTL and on the netlists of Run 018's layouts in all three
configurations: bench, coverage, mutants and gate-level runs passed, and
the reload sequence cases failed as they must (``019_reload_sequence.rst``).
Run 020 is release 1.2.1 from a clean checkout of ``99b7426``: ``make
signoff`` rebuilt the three layouts byte for byte and gave ``SIGNOFF PASS``
on all three configurations, ``make handoff-check`` passed, and the release
runs of all three configurations passed (``020_release_1_2_1.rst``). Its row
gives the grade's figures.

Run 021 is the spare base of release 1.3, ``cunene_fic_spare``, an ECO on
release 1.1's routed layout signed off in the working tree, with the checks
of the identity read that need no layout (``021_spare_base.rst``). Its cell
count includes the 798 spares and tie cells. Run 022 is the first metal
revision on that base, ``cunene_fic_ident``, and its rehearsal at revision
0x12 (``022_metal_revision.rst``).

Run 023 is release 1.3's five layouts from a clean checkout of ``6febbc8``:
``make signoff`` rebuilt the three earlier layouts and the spare base byte
for byte and built the metal revision, gave ``SIGNOFF PASS`` on four
configurations and ``SIGNOFF OPEN`` on the metal revision (the frozen M1
tool row, judged again with signoff 1.6d), and every project check passed;
the spare base's release run passed, the metal revision's failed on the same
item, and ``make handoff-check`` and the rehearsal were run
(``023_release_1_3_clean.rst``). Its figures equal Runs 021 and 022's.

Run 024 is release 1.3 from a clean checkout of ``2a73605``: ``make
signoff`` rebuilt all five layouts to Run 023's final DEFs byte for byte,
gave ``SIGNOFF PASS`` on four configurations and ``SIGNOFF OPEN`` on the
metal revision (the frozen M1 tool row), and every project check passed,
the new mask comparison among them; the five parts of ``make
handoff-check``, the rehearsal, the mask comparison's bad-input cases and
the model path report of the ring inputs were run
(``024_release_1_3.rst``). Its figures equal Run 023's.

Run 025 is the compact derivative of release 1.4, ``cunene_fic_compact``,
built afresh from release 1.1's sources on a 35,187 um2 outline and signed
off in the working tree (``025_compact_derivative.rst``): one floorplan,
judged at placement, by its global route and by a detailed route of the
macro band alone, routed clean and gave ``SIGNOFF PASS``. Its row gives the
derivative's figures.

Run 026 is release 1.4 from a clean checkout of ``0caed09``: ``make
signoff`` rebuilt the five earlier layouts to Run 024's final DEFs and the
compact derivative to Run 025's byte for byte, gave ``SIGNOFF PASS`` on five
configurations and ``SIGNOFF OPEN`` on the metal revision (the frozen M1
tool row), and every project check passed; the six parts of ``make
handoff-check``, the rehearsal and the mask comparison passed
(``026_release_1_4.rst``). Its figures equal Runs 024 and 025's.

Run 027 is the wide-word derivative of release 1.5, ``cunene_fic_wide``,
built and signed off in the working tree (``027_wide_derivative.rst``): one
floorplan, judged at placement, by its global route and by a detailed route
of the band alone, routed clean and gave ``SIGNOFF PASS``. Its row gives the
derivative's figures.

Run 028 is release 1.5 from a clean checkout of ``7c7fd5f``: ``make
signoff`` built the seven layouts in two chains at once, rebuilt the six
earlier ones to Run 026's final DEFs and the wide-word derivative to Run
027's byte for byte, gave ``SIGNOFF PASS`` on six configurations and
``SIGNOFF OPEN`` on the metal revision (the frozen M1 tool row), and every
project check passed, in 123 minutes; the seven parts of ``make
handoff-check``, the rehearsal, the mask comparison and the derivative's
release run passed (``028_release_1_5.rst``). Its figures equal Runs 026
and 027's.

Run 029 is release 1.6, the ring crossing mend, in the working tree
(``029_ring_crossing.rst``): all seven layouts were built again from the
mended RTL, the metal revision's delta was carried to the new spare base,
and six configurations gave ``SIGNOFF PASS`` with ``--record`` and the
metal revision ``SIGNOFF OPEN`` on the frozen M1 tool row. Its row gives
release 1.0.1's figures; those of every configuration are in the record.

Run 030 is release 1.6 from a clean checkout of ``818f635``
(``030_release_1_6.rst``): the two build chains of ``make signoff`` rebuilt
all seven layouts to Run 029's final DEFs byte for byte, and the sign-off
of each configuration, without ``--record``, gave Run 029's verdicts with
every record item passed.

Run 031 is release 1.7, the crossing write mend, in the working tree
(``031_release_1_7.rst``): all seven layouts were built again from the
mended RTL, release 1.0 and the grade now finish from an ECO stage that
repairs hold at the SRAM inputs with 24 ps, the derivatives hold their
configuration and verdict registers near the spare groups, the metal
revision's delta was carried to the new spare base, and six configurations
gave ``SIGNOFF PASS`` with ``--record`` and the metal revision ``SIGNOFF
OPEN`` on the frozen M1 tool row. Its row gives release 1.0.1's figures;
those of every configuration are in the record.

Run 032 is release 1.7 from a clean checkout of ``efe6341``
(``032_release_1_7_clean.rst``): the two build chains of ``make signoff``
rebuilt all seven layouts to Run 031's final DEFs byte for byte, and the
sign-off of each configuration, without ``--record``, gave Run 031's
verdicts with every record item passed.
