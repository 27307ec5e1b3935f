.. ============================================================================
.. 031_release_1_7.rst : release 1.7, the crossing write mend in every layout
.. ============================================================================

=============================================================
Run 031: Release 1.7, the Crossing Write Mend in Every Layout
=============================================================

1 Run
=====

The write handshake of the crossing between the ring node and the main
domain was mended in ``rtl/fic_ring_cdc.sv`` (commits ``decd405`` and
``bcc01bf``): a write whose frame ended at R0+2, where R0 is the first
``ring_clk`` edge that samples ``ring_rst_n`` low, was lost when the ring
reset's synchronizer and the request's reached the main domain on the same
edge (specification, section 5.4; design review, cases X5 to X8). The
locked strict-window patch and the identity patch apply unchanged to the
mended file, so every configuration takes the mend.

All seven layouts were built again in the working tree with seven threads,
in the two chains of ``make signoff`` (``make signoff-chain-releases`` and
``make signoff-chain-derivatives``), from the sources of commit
``0f94c3d``. Each configuration's views were copied into ``views/`` and its
frozen lists into ``signoff/``, and each was signed off with ``--record``,
four threads a run and up to three runs at a time. The project's checks
(``make signoff-checks``, run in two parts), the seven hand-off checks
(``make handoff-check``), the rehearsal and the mask comparison ran after.
The locked limits were copied again during the run, which changed no file,
and ``signoff lock`` passed on 10 of 10 files.

Five steps failed on their first run and were mended before the run went
on:

* The spare base's hand-off stopped with "FAIL tag banks tolerate 7 ps at
  FF, under the floor of 14 ps" and "bitmap banks tolerate 9 ps at FF,
  under the floor of 10 ps". Release 1.0, finished from its routed
  database, held hold at the SRAM inputs at FF by a few ps only
  (``u_tag_table.pair_wdata[3][89]`` to ``g_bank[7]`` ``wd_in[89]``), and
  release 1.1 and the spare base keep its tree. Release 1.0 now finishes
  from its ECO stage, which repairs hold once more with 24 ps of hold
  uncertainty at the 16 SRAM clock pins (``RELEASE_ECO``), as the
  derivatives' ECO stages do; it added 188 hold buffers, and the spare base
  then tolerated 16 ps (tag) and 17 ps (bitmap).
* The grade's hand-off stopped on the same floors, with 10 ps (tag) and
  8 ps (bitmap) tolerated. Its ECO stage takes the same setting
  (``GRADE_ECO``); it added 90 hold buffers, and the grade then tolerated
  18 ps on both.
* The metal revision's delta named the nets of release 1.6's spare base.
  ``scripts/ident_remap.py`` matched 36 of its 43 names to nets of the new
  base by function; one of them, the OA332 output of identity bit 6, it
  took from 97 nets of the same signature, and it was set by hand. The
  replace select, the frame check, the position decode's low term and
  identity bit 6 were drawn again for the new base's logic. The metal
  revision's wire cut then stopped twice: "ident wires: net _08452_ keeps
  1 via pads without wire and gains 0 pins", because the inverter output
  before ``read_buffer[0]`` reaches M5, so identity bit 0 now enters at the
  inverter's input; and the tap check found "Corner Spacing on M3 ...
  net:_08422_ net:ident_tap_0" at the tap on position bit 3's flop output,
  so position bits 3 and 4 now come from their inverters' nets on M2 to M4.
  The delta is proved against the revision's synthesis at 0x11 and 0x12
  (7,477 endpoints), and the stage routed 87 nets anew with one cut and two
  taps.
* The views of the grade, the spare base, the metal revision and both
  derivatives are made in a sub-make that holds the layout, and such a make
  remakes nothing on account of a changed layout. Their folders still held
  the views of the layouts built before, and the first sign-off runs of the
  grade, the compact and the wide-word derivatives, which passed, read
  those views through their copies in ``views/``. A configuration's views
  are now made afresh when the sha256 of its final DEF, netlist and GDS
  changes (``fresh_views``), and those three runs were made again from the
  new views.
* The compact derivative's new spare report failed its control rule:
  "worst 21.20 um (xor2 from u_cfg.bitmap_write_valid$_SDFF_PP0_), limit
  21 um". The register had moved 42 um between the trial placement that
  the spare plan reads and the final placement, into the strip above the
  macro band. ``flow/spare_fixed.tcl`` now holds the configuration and
  verdict registers of both derivatives in an inclusive region of one 8 um
  square round each spare group's centre. A first try with 24 um squares
  stopped global placement with "Utilization 106.500 % exceeds 100% in
  region top-level", because the placer closes a region to every other
  cell. Both derivatives were built again from global placement.

2 Results
=========

The verdicts and final DEFs (MD5, first eight digits) are given in the
table below.

===========================  ==========  ==============================================
Configuration                Final DEF   Sign-off verdict
===========================  ==========  ==============================================
``cunene_fic``               20c6d4f4    ``SIGNOFF PASS``, 29 passed (record written)
``cunene_fic_strict``        63896917    ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_1333``          cbb4c3b8    ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_spare``         68d338d7    ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_ident``         fa185a9b    ``SIGNOFF OPEN``, 29 passed, open: frozen (18
                                         of 19 items, open item layer/M1 on the pending
                                         tool row, 79 changes)
``cunene_fic_compact``       e442616b    ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_wide``          b554469d    ``SIGNOFF PASS``, 30 passed (record written)
===========================  ==========  ==============================================

The main figures against those of Run 029 are given in the table below.
Setup and hold are the sign-off command's, at SS and FF; insertion and
skew are the clock report's at SS; the SRAM latency is the hand-off
search's at FF (tag, bitmap).

===========================  ===================  ===================
Configuration                Run 029              Run 031
===========================  ===================  ===================
Release 1.0.1, setup/hold    +85.3 / +6.0 ps      +142.7 / +9.0 ps
Release 1.1                  +85.7 / +6.4 ps      +142.8 / +3.1 ps
Grade, at 750 ps             +68.3 / +9.6 ps      +83.0 / +8.4 ps
Spare base                   +85.6 / +6.7 ps      +142.5 / +3.1 ps
Metal revision               +85.8 / +5.9 ps      +142.7 / +3.2 ps
Compact derivative           +127.7 / +9.4 ps     +91.9 / +8.9 ps
Wide-word derivative         +84.7 / +9.2 ps      +67.3 / +9.2 ps
Release 1.1, insertion/skew  248.0 / 46.5 ps      250.1 / 42.5 ps
Grade, insertion/skew        259.2 / 43.5 ps      267.0 / 50.5 ps
Compact, insertion/skew      263.5 / 31.6 ps      250.7 / 49.4 ps
Wide, insertion/skew         237.9 / 59.4 ps      249.9 / 45.4 ps
Spare base, SRAM latency     17 / 15 ps           16 / 17 ps
Grade, SRAM latency          14 / 14 ps           18 / 18 ps
Compact, SRAM latency        17 / 16 ps           24 / 24 ps
Wide, SRAM latency           16 / 18 ps           16 / 19 ps
Release 1.1, hold buffers    3.30%                3.40%
Grade, IR drop               2.50%                1.98%
Release 1.1, synthesis       40,276 cells         40,416 cells
Grade, synthesis             40,798 cells         41,481 cells
Compact, spare groups        33 (627 spares)      33 (627 spares)
Wide, spare groups           38 (722 spares)      37 (703 spares)
===========================  ===================  ===================

The size check of every configuration passed against the planned 48,000
cells (at most 72,000 synthesized), with 40,334 to 41,481 cells.

The project's checks (``make signoff-checks``, run in two parts after the
sign-off runs) passed on all seven layouts: the release 1.0 checks, ``ECO
checks passed``, ``Spare base checks passed``, ``Metal revision checks
passed``, ``Grade checks passed``, ``Compact derivative checks passed`` and
``Wide-word derivative checks passed``. The spare base's clock report
compares its tree with release 1.1's, and its match was set to release
1.1's tree of this run, 250.1 and 42.5 ps at SS. The four-state check
passed on every final netlist, with the cases outside the specification (a
main reset with the ring domain never reset) reported and not judged. The
rehearsal built revision 0x12 on the new spare base; its frozen and
equivalence checks passed with the frozen M1 item on the pending row, and
its masks against the spare base and the first revision change V1, M2, V2,
M3, V3 and M4 alone. ``make ident-delta-bad`` passed (2 good runs, 6
faulty deltas). The seven hand-off checks (``make handoff-check``) passed:
every view against its configuration's sign-off, and the wide-word
derivative's abstract with release 1.1's 268 pin blocks in its order.

CI (``.ci/run`` with an empty HOME) passed its 33 steps on a fresh clone
of ``efe6341``, the commit with Run 031's views, in 20 min 14 s.

3 Function
==========

The locked bench passed its twelve runs in every sign-off run, and the
crossing bench's four runs (``test=alarm_reset``, ``test=snapshot_reset``,
``test=write_reset`` and ``test=held_table_reset``) passed as the extra
bench of all seven; ``test=write_reset`` read the new base after the write
ending at R0, R0+1 and R0+2 and the old base after the one ending at R0+3.

The draws differ from release 1.6's, because the mend changed the RTL that
they are drawn from. Every draw now holds ``~ext_product`` stuck at 1 in
the hash lane's ``term_valid``, which survives as in the wide-word
derivative's earlier draws (design review, case D5): mutant 30 of the
release draws and 25 of the wide-word derivative's. All mutants are
therefore 29 of 30 (97%) in each draw. The control mutants are 19 of 20
(95%), and 18 of 20 in the wide-word derivative's draw, with case M1's
mutant (92 of release 1.0.1's draw, 91 of the others) and, in the wide-word
derivative's, case D6's mutant 110 surviving. In each draw one control
mutant, ``~ring_rst`` stuck at 1 in the alarm toggle's logic (111 of
release 1.0.1's draw, 110 of the others, 109 of the wide-word
derivative's), is caught by the crossing bench alone.

4 Not Run
=========

The record item of each sign-off run wrote its figures rather than
comparing them. The layouts were not rebuilt from a clean checkout, and
the release runs (``--release``) were not run for release 1.7. The
congestion pictures of the two derivatives' bands were not drawn again.
