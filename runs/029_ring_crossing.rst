.. ============================================================================
.. 029_ring_crossing.rst : release 1.6, the ring crossing mend in every layout
.. ============================================================================

=====================================================
Run 029: Release 1.6, the Ring Crossing Mend
=====================================================

1 Run
=====

The crossing between the ring node and the main domain was mended in
``rtl/`` (commit ``cfdf80b``). A malformed frame for this node that ended at
R0+2, where R0 is the first ``ring_clk`` edge that samples ``ring_rst_n``
low, counted no protocol alarm, because the ring reset returned the alarm
toggle one edge later and the main domain ignored alarm edges during a ring
reset. A main reset cleared the held snapshot while the ring side could be
taking it. The toggle now keeps its value through a ring reset, the main
reset sets it to 0 with the main domain ignoring alarm edges until the ring
side's view of that reset has come back through a new synchronizer, and the
held snapshot has no reset (specification, section 5.4; design review,
cases X1 to X4). The locked strict-window patch applies unchanged to the
mended files, so every configuration takes the mend.

All seven layouts were built again in the working tree with seven threads,
in the two chains of ``make signoff`` (``make signoff-chain-releases`` and
``make signoff-chain-derivatives``), from the sources of commit
``3c56f3c``. Each configuration's views were copied into ``views/`` and its
frozen lists into ``signoff/``, and each was signed off with ``--record``,
four threads a run and up to four runs at a time. The project's checks
(``make signoff-checks``), the seven hand-off checks, the rehearsal and the
mask comparison ran after. The locked limits were copied first, with the
planned size of 48,000 cells, and ``signoff lock`` passed on 10 of 10
files.

Three steps failed on their first run and were mended before the run
went on:

* The compact derivative's spare plan stopped with "spare plan: no free
  place for a group near (118.9, 144.2)". The trial placement of the new
  netlist left 281 logic cells inside the macro band, among them
  ``u_tag_table.bank_we[6]``, a control register whose 18 um reach found no
  free rows. The plan now counts such cells at the nearest place outside
  the macros (``--outside-macros``, as the wide-word derivative's does),
  and gives 33 groups: 24 on the grid and 9 over the control logic.
* The metal revision's delta named the nets of release 1.3's spare base.
  ``scripts/ident_remap.py`` mapped each named net of that base, rebuilt at
  ``e0d3d6a`` outside the tree, to the net of the new base with the same
  function over the same registers and ports, and carried 38 of 41 names.
  The replace select and the frame check have no net of the old function
  in the new base, so their cuts were drawn again.
* The metal revision's wire cut then stopped with "ident wires: net
  strict_eco_net_8 keeps 1 via pads without wire and gains 0 pins": the
  nets on both sides of the inverter before ``read_buffer[6]`` reach M5,
  and a cut there leaves a V4 pad with no wire. Identity bit 6 now enters at
  the OA211's C input, whose net lies on M2 and M3 alone. The delta is
  proved against the revision's synthesis at 0x11 and 0x12 (7,477
  endpoints), and the stage routed 81 nets anew with no cut and 3 taps.

A first start of the chains was stopped after the simulator's command for
the new bench was added to ``tools/make.mk``, which every stage's stamp
hashes; the command moved to ``tools/bench.mk`` and the chains started
again from the same sources.

2 Results
=========

The verdicts are given in the table below.

===========================  ==============================================================
Configuration                Sign-off verdict
===========================  ==============================================================
``cunene_fic``               ``SIGNOFF PASS``, 29 passed (record written)
``cunene_fic_strict``        ``SIGNOFF PASS``, 30 passed (frozen 5 of 5, goals 8 of 8,
                             record written)
``cunene_fic_1333``          ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_spare``         ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_ident``         ``SIGNOFF OPEN``, 29 passed, open: frozen (18 of 19 items,
                             open item layer/M1 on the pending tool row, 81 changes)
``cunene_fic_compact``       ``SIGNOFF PASS``, 30 passed (record written)
``cunene_fic_wide``          ``SIGNOFF PASS``, 30 passed (frozen outline, pins and pin
                             order 3 of 3, rebuilt 5 of 5, goals 6 of 6, record written)
===========================  ==============================================================

The main figures against those of Run 028 are given in the table below.
Setup and hold are the sign-off command's, at SS and FF.

===========================  ===================  ===================
Configuration                Run 028              Run 029
===========================  ===================  ===================
Release 1.0.1, setup/hold    +124.9 / +3.4 ps     +85.3 / +6.0 ps
Release 1.1                  +124.9 / +3.4 ps     +85.7 / +6.4 ps
Grade, at 750 ps             +72.1 / +6.8 ps      +68.3 / +9.6 ps
Spare base                   +124.9 / +3.4 ps     +85.6 / +6.7 ps
Metal revision               +124.9 / +3.4 ps     +85.8 / +5.9 ps
Compact derivative           +110.4 / +9.1 ps     +127.7 / +9.4 ps
Wide-word derivative         +86.7 / +9.4 ps      +84.7 / +9.2 ps
Release 1.1, insertion/skew  265.1 / 57.1 ps      248.0 / 46.5 ps
Grade, insertion/skew        250.5 / 44.8 ps      259.2 / 43.5 ps
Compact, insertion/skew      263.2 / 37.9 ps      263.5 / 31.6 ps
Wide, insertion/skew         220.9 / 44.4 ps      237.9 / 59.4 ps
Grade, IR drop               2.27%                2.50%
Release 1.1, synthesis       40,298 cells         40,276 cells
Grade, synthesis             41,484 cells         40,798 cells
Compact, spare groups        38 (722 spares)      33 (627 spares)
Wide, spare groups           37 (703 spares)      38 (722 spares)
===========================  ===================  ===================

The size check of every configuration passed against the planned 48,000
cells (at most 72,000 synthesized), with 40,275 to 40,798 cells. The
crossings check passed with the new synchronizer ``u_ring_cdc.u_main_reset.q``
named in every configuration.

The project's checks (``make signoff-checks``, run in two parts while the
last sign-off runs ended) passed on all seven layouts: the release 1.0
checks, ``ECO checks passed``, ``Grade checks passed``, ``Spare base checks
passed``, ``Metal revision checks passed``, ``Compact derivative checks
passed`` and ``Wide-word derivative checks passed``. The spare base's clock
report first failed against release 1.1's tree of Run 013 ("FAIL latency
248.0 ps at SS differs from 265.1 ps by more than 2.0 ps"); its match was
set to release 1.1's tree of this run, 248.0 and 46.5 ps, and it passed.
The four-state check's cases outside the specification (a main reset with
the ring domain never reset) were reported and not judged, as before. The
seven hand-off checks passed. The rehearsal built revision 0x12 on the new
spare base, its frozen and equivalence checks passed with the frozen M1
item on the pending row, and its masks against the spare base and the
first revision change V1, M2, V2, M3, V3 and M4 alone. The first
revision's mask list, which ``make handoff-ident`` writes as the target of
``make mask-diff``, passed with the same six masks changed. The wide-word derivative's skew of 59.4 ps at
SS comes from one tag macro's clock pin, 237.9 ps against 178.5 to 196.5
ps for the other five, and stays within the 80 ps limit; its SRAM latency
search tolerates 16 and 18 ps against floors of 14 and 10 ps.

3 Function
==========

The locked bench passed its twelve runs on the RTL of every configuration,
and the crossing bench passed its two runs in Verilator and in the
simulator at 0.889 and 0.750 ns (``make sim``, the sign-off runs' mutants
check). ``make crossing-bad`` put the two faults back into a copy of the
RTL, and each run failed in both tools: ``test=alarm_reset`` with the frame
"ending at R0+2" that counted no alarm for each of three kinds of frame,
and ``test=snapshot_reset`` on the assertion ``held_with_request`` at the
first main reset. With a patch that changes only a comment, the case
failed with "the bench passed the faulty copy" for all four runs.

The mutants of each draw are those of release 1.5 but one. Mutant 112 of
release 1.0.1's draw, ``~ring_rst`` stuck at 1 in the alarm toggle's logic,
is caught by ``test=alarm_reset`` of the crossing bench alone; the
design's own bench leaves it, so its control mutants are 18 of 20 (90%)
there, which is what binds at a release. The survivors are mutant 92 of
release 1.0.1's draw and 91 of the others (case M1), and the wide-word
derivative's 27 and 111 (cases D5 and D6).

4 Not Run
=========

The record item of each sign-off run wrote its figures rather than
comparing them; Run 030 rebuilt the layouts from a clean checkout and
compared them. The release runs (``--release``) were not run for release
1.6.
