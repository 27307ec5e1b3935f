.. ============================================================================
.. integration.rst : notes for the chip team on using Cunene-FIC
.. ============================================================================

=================================
Cunene-FIC Integration Notes
=================================

1 Design
========

Cunene-FIC is the fetch integrity checker of one CPU cluster. It sits beside
the fetch unit, taps the ciphertext beats that the memory encryption engine
passes on, and returns a pass or abort verdict for each 64-byte line and each
branch target. The chip has four instances, one a cluster, joined by the
configuration ring. The block is hardened flat as ``cunene_fic`` in ASAP7
and delivered as the views listed in section 2. Its ports and behaviour are
specified in Cunene-FIC Interface, and its floorplan and clocking in
Cunene-FIC Specification.

The figures in these notes are derived, and the measured ones are recorded
with the runs. Section 11 lists the figures that stay estimates after the
views exist.

These notes cover release 1.1, which adds a strict mode for code outside
the protected window (Cunene-FIC Interface, section 12). Release 1.1 is
made as an ECO on the routed database of release 1.0, and every view is
rebuilt from the ECO database. The measured figures of sections 4, 8 and 9
are those of the release 1.0 layout (Run 010) unless a section names
another.

Releases 1.6 and 1.7 mend the ring crossing in every configuration, with
no change at the ports, and every layout and view was built again for each
(Runs 029 and 031). The views in ``views/`` are Run 031's, and so are the
main figures in the table of the README. The other measured figures in
these notes are those of the runs that they name, made before the mends,
and the layouts of Run 031 differ from them by the rebuild (for example,
release 1.1's insertion delay at SS is 250.1 ps with a skew of 42.5 ps in
Run 031, against 265.1 and 57.1 ps in Run 013).

They also cover release 1.2, which holds two grades of release 1.1: release
1.1 itself at 1.125 GHz, and a grade at 1.333 GHz (``cunene_fic_1333``,
Cunene-FIC Specification, section 13) for a cluster whose fetch unit runs at
that clock. The grade has release 1.1's function, pins, pin order and port
budgets, on the same outline, so the chip floorplan is the same for both
grades. It has its own layout and its own views, and only the main clock's
period (750 ps) and the figures derived from it differ at the boundary:
the reset budgets (section 4.5), the chain lengths (section 8), and the
timing models.

2 Views
=======

The views of release 1.1 are written by ``make handoff
HANDOFF=build/handoff_strict HANDOFF_SOURCE=build/eco`` from the ECO
layout into ``build/handoff_strict/``, and those of release 1.0.1 by ``make
handoff`` from the release 1.0 layout into ``build/handoff/``. ``make
signoff`` writes both, after building the layouts. The files of one
release are listed in the table below. The LEF abstract and the three timing
models of release 1.1 are also committed in ``views/``, and those of release
1.0.1 in ``views/1.0/``, and the sign-off of each release compares its
copies with the ones it builds again. The LEF pins of the two releases are
the same, in shape and order. The GDS, netlist, parasitics and constraints
are not kept in the repository.

The views of the 1.333 GHz grade are written by ``make handoff-grade`` from
the grade's layout (``build/cunene_fic_1333``) into ``build/handoff_1333/``,
with the grade's own constraints (``constraints/cunene_fic_1333.*.sdc``);
``make signoff`` writes them after building the grade. The files are named
as in the table below. The LEF abstract and the three timing models of the
grade are committed in ``views/1333/``, and the grade's sign-off compares
them with the ones it builds again. The grade's LEF has the same pin blocks
as release 1.1's, line for line; its obstructions differ. A chip that takes
the grade reads the views of ``views/1333/`` and the grade's constraints,
and one that takes release 1.1 reads those of ``views/``: the two sets are
not mixed.

==================  ====================  ====================  ======================
Grade or release    Main clock            Committed views       Built views
==================  ====================  ====================  ======================
Release 1.0.1       889 ps (1.125 GHz)    ``views/1.0/``        ``build/handoff/``
Release 1.1         889 ps (1.125 GHz)    ``views/``            ``build/handoff_strict/``
Release 1.2 grade   750 ps (1.333 GHz)    ``views/1333/``       ``build/handoff_1333/``
Release 1.3 spare   889 ps (1.125 GHz)    ``views/spare/``      ``build/handoff_spare/``
base
Release 1.3 metal   889 ps (1.125 GHz)    ``views/ident/``      ``build/handoff_ident/``
revision 1
Release 1.4         889 ps (1.125 GHz)    ``views/compact/``    ``build/handoff_compact/``
compact derivative
==================  ====================  ====================  ======================

The spare base and the metal revision of release 1.3 are written by ``make
handoff-spare`` and ``make handoff-ident``, with release 1.1's constraints.
Both LEF abstracts have release 1.1's pin blocks, line for line, so either
drops into release 1.1's place on the chip floorplan. Beside the views of
the table below, the spare base's views hold the spare report
(``spare/cunene_fic_spare_report.txt``, committed in ``views/spare/``), with
each spare group's place and the largest distance from a logic cell to a
spare of each type, for later metal changes. The metal revision's views hold
its layer report (``metal/cunene_fic_metal_revision.txt``), with the shapes
changed on each layer and the routed length of each changed net.

The metal revision's timing models carry 2.5 ps more setup on ``ring_in``,
``ring_in_valid`` and ``ring_node_id`` than the other views' 0.25 ps margin.
The worst path of each of these ports ends at ``read_buffer[14]`` through
the revision bit gate ``spare_g10_aoi22_1``, whose tie input B2 is 0, so
that its B1 input (the group 6 select) cannot switch the output and both
timers disable the arcs from B1. The sign-off timer still takes the slew of
those arcs at the output, 59.9 ps at SS, where the router's timer, which
writes the models, takes only the slew of the arcs that can switch,
50.3 ps. Every wire, pin load and arc delay up to that gate is the same in
both. The slower slew makes the next inverter 2.0 ps slower, and the
register's setup 0.4 ps longer, so flat timing reads these paths 2.3 ps
longer than the model session at SS, 2.3 ps at TT and 1.5 ps at FF
(``make model-paths-ident``, Run 024). The difference lies in the two timers
and not in the views, so the margin stays. With it every model figure is on
the pessimistic side, within 1.3 ps at these ports.

The mask change list (``metal/cunene_fic_masks.txt``, committed in
``views/ident/``) compares the GDS of the metal revision with that of the
spare base, layer by layer for every layer of the kit's layer map, with the
cells flattened and the shapes merged. It is written by ``make mask-diff``,
which fails if a layer outside V1, M2, V2, M3, V3 and M4 differs, if a layer
cannot be read, or if a GDS holds a layer that the map does not name. Its
summary, quoted below from Run 024, is the list of masks that the revision
changes.

.. code-block:: text

   layer     purpose               GDS      state          XOR area  XOR poly  base poly   rev poly  base txt   rev txt   labels
   M1        drawing                19/0    unchanged         0.000         0     390582     390582         0         0        0
   V1        drawing                21/0    changed           0.088       273    2841090    2841127         0         0        0
   M2        drawing                20/0    changed           0.989       333     203954     204055         0         0        0
   V2        drawing                25/0    changed           0.142       437     240232     240325         0         0        0
   M3        drawing                30/0    changed           8.575       415     125760     125984         0         0        0
   V3        drawing                35/0    changed           0.210       487      99719     100074         0         0        0
   M4        drawing                40/0    changed          19.176       219      70048      70208         0         0        0
   V4        drawing                45/0    unchanged         0.000         0      81776      81776         0         0        0
   M5        drawing                50/0    unchanged         0.000         0      22456      22456         0         0        0
   Masks changed: V1 M2 V2 M3 V3 M4
   Masks held: well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 SDT SLVT LVT SRAMDRC BOUNDARY TEXT SRAMVT P_SUB Die 235/0 REGIONS
   mask diff: PASS, masks changed V1 M2 V2 M3 V3 M4, 34 masks held, 109 layer/datatype pairs compared

The base layers, M1 and V4 to the top layer are those of the spare base, so
a chip built on the spare base's base layer set takes the revision with six
new masks. The layer report (``metal/cunene_fic_metal_revision.txt``)
compares the DEFs and names the nets: 180 V1 vias added and 143 removed, all
on cell pins, and wires and vias of 83 nets on M2 to M4.

==================================  ===========================================
View                                File in ``build/handoff/``
==================================  ===========================================
GDS                                 ``gds/cunene_fic.gds``
LEF abstract                        ``lef/cunene_fic.lef``
Liberty, SS, TT and FF              ``lib/cunene_fic_SS.lib``,
                                    ``lib/cunene_fic_TT.lib``,
                                    ``lib/cunene_fic_FF.lib``
Netlist                             ``netlist/cunene_fic.v``
Parasitics                          ``spef/cunene_fic.spef``
Constraints, func, at each corner   ``sdc/cunene_fic_func_SS.sdc`` (TT, FF)
Constraints, shift, at each corner  ``sdc/cunene_fic_shift_SS.sdc`` (TT, FF)
Clock report by macro group         ``clock/cunene_fic_clock_groups.rpt``
SRAM clock latency tolerance        ``clock/cunene_fic_sram_latency.rpt``
==================================  ===========================================

The LEF takes the pin order and positions from the pin table
(``flow/pin_table.csv``), which the floorplan reads as well, so the abstract
and the layout carry the same pins. The order along the south edge is the
fetch unit's bit order and is held for the life of the block.

The Liberty models are written from the routed block in functional mode,
one corner at a time, from constraints without driving cells, so that the
chip's own drivers are counted once. Their clock-to-output times hold no
derate, and agree with flat timing once the block's derates are applied to
the model as to any cell. Two inputs of one gate that carry the same net are
timed one at a time, as the sign-off timer does. Every setup, hold and
clock-to-output table is then moved 0.25 ps to the pessimistic side,
because the router's timer and the sign-off timer read the same parasitics
up to 0.12 ps apart on these arcs. The reset inputs ``rst_n`` and
``ring_rst_n`` carry no clocked arc, and the chip holds the bound of section
4.5 on them instead. The netlist is the final one, with the nine scan chains
stitched and without fillers and taps.

The parasitics are extracted in OpenROAD from the final DEF with the kit's
LEFs, its extraction rules and the cut resistances of its ``setRC.tcl``,
which is also how the sign-off command extracts them, so the file equals the
one that sign-off reads. ASAP7 has one set of extraction rules, so one SPEF
serves every corner.

The constraints are the block's own for each mode, written from a timing
session of the routed block at each corner, in OpenROAD with these
parasitics. Every port budget of section 4 counts from the mean clock
arrival at the block's registers, and in these files it is resolved to a
plain delay from the ideal clock edge at the clock port. The arrival differs
by corner, which is why each corner has its own file, and the register and
arrival used are stated above the port delays of each clock. The files
source nothing, and they read in OpenSTA without a warning.

The kit's clock gate views (``ICGx*``) give the clock arc under the
condition ``ENA + !ENA * SE`` for its falling edge only. With the test
enable held at 1 in shift mode, OpenSTA takes that condition as met and
disables the unconditioned arc, so no rising edge passes a gate, and the
registers behind the gates are left untimed. The sign-off command times
with that condition taken out of the view, and ``scripts/timer_liberty.py``
writes the same copy of each corner's register view for the hand-off
sessions and checks. A chip timed in shift mode with the kit's view as it
ships loses these paths, so the chip's shift timing must read such a copy.

``make handoff-check`` checks the views against the routed block. It reads
the constraints of both modes at SS, TT and FF with the hand-off netlist and
parasitics in OpenSTA and compares every port slack with the sign-off run's,
within 2 ps. It compares each timing model with flat timing of the block at
its corner, for the setup and hold of every input group and the
clock-to-output of every output group, and fails on any figure that is
optimistic or more than 1% or 2 ps pessimistic, and on any arc of a reset
input. ``python3 tests/cases/handoff_bad.py`` gives the checks a shifted
port delay, an optimistic model arc and a clocked reset arc, and requires
each to fail on exactly that item. The results are recorded in Run 012 for
release 1.0.1 and in Run 013 for release 1.1.

3 Pins
======

Every signal pin is placed from the pin table (``flow/pin_table.csv``),
which the floorplan, the LEF abstract and the floorplan check all read. The
order along the south edge is the fetch unit's bit order and is held for
the life of the block. The offset is the centre of the pin from the middle
of its edge, positive toward east on the south edge and toward north on the
west and east edges. The groups are given in the table below in their order
along each edge, from west to east and from south to north.

====  =====  =====  ======================================  ====  ======================
Edge  Layer  Pitch  Pins, in order                          Pins  Offset, first to last
====  =====  =====  ======================================  ====  ======================
S     M5     0.48   ``fill_valid``, ``fill_ready``          2     -84.080 to -83.600 um
S     M5     0.48   ``fill_data[0]`` to ``[127]``           128   -83.120 to -22.160 um
S     M5     0.48   ``fill_addr[0]`` to ``[33]``            34    -21.680 to -5.840 um
S     M5     0.48   ``fill_id[0]`` to ``[2]``               3     -5.360 to -4.400 um
S     M5     0.48   ``fill_verdict_valid``,                 2     -3.920 to -3.440 um
                    ``fill_verdict_pass``
S     M5     0.48   ``fill_verdict_id[0]`` to ``[2]``       3     -2.960 to -2.000 um
S     M5     --     ``clk``                                 1     0.000 um
S     M5     --     ``rst_n``                               1     2.000 um
S     M5     0.48   ``br_verdict_valid``,                   2     68.000 to 68.480 um
                    ``br_verdict_pass``
S     M5     0.48   ``br_verdict_tag[0]`` to ``[3]``        4     68.960 to 70.400 um
S     M5     0.48   ``br_valid``, ``br_ready``              2     70.880 to 71.360 um
S     M5     0.48   ``br_target[0]`` to ``[38]``            39    71.840 to 90.080 um
S     M5     0.48   ``br_tag[0]`` to ``[3]``                4     90.560 to 92.000 um
W     M4     0.96   ``ring_in_valid``, ``ring_in[0]`` to    9     -50.080 to -42.400 um
                    ``[7]``
W     M4     0.96   ``ring_clk``, ``ring_rst_n``            2     -41.440 to -40.480 um
W     M4     0.96   ``ring_out[0]`` to ``[7]``,             9     -39.520 to -31.840 um
                    ``ring_out_valid``
W     M4     0.96   ``ring_node_id[0]`` to ``[1]``          2     -30.880 to -29.920 um
E     M4     0.96   ``scan_en``, ``scan_in[0]`` to ``[8]``  10    -48.640 to -40.000 um
E     M4     0.96   ``scan_out[0]`` to ``[8]``              9     -39.040 to -31.360 um
====  =====  =====  ======================================  ====  ======================

The north edge has no signal pins. The die is 264.708 x 166.320 um, held
since RTL freeze, so the pin positions do not move with a later netlist. The
supply pins are described in section 9.

4 Clocks and Resets
===================

The requirements at the boundary are given in the table below.

========================  ====================================================
Item                      Requirement
========================  ====================================================
``clk``                   1.125 GHz (889 ps) for release 1.1, 1.333 GHz
                          (750 ps) for the grade of release 1.2; pin near
                          the middle of the south edge
``ring_clk``              100 MHz, asynchronous to ``clk``, pin on the west
                          edge
Shift mode                both clocks at 200 MHz, ``scan_en`` high
Clocks in reset           both clocks running during either reset
Reset length              ``rst_n`` and ``ring_rst_n`` each held low for at
                          least 4 ``ring_clk`` cycles (40 ns)
Reset edges               asynchronous, synchronized inside the block
Port budgets              counted from the mean clock arrival at the block's
                          registers
========================  ====================================================

Each reset is synchronized into its own domain and seen by the other domain
through a synchronizer. A reset applied while a clock is stopped is
therefore not seen in that clock's domain, and the handshakes between the
domains can be left out of step. What each reset clears is given in
Cunene-FIC Interface, section 8.2. After ``rst_n`` is released, the block
clears both tables in 256 cycles and stays inactive until the loader has
enabled it (section 6).

The clock insertion delay inside the block is at most 350 ps by target and
is carried in the Liberty models. The port budgets (fill inputs 400 ps,
branch inputs 355 ps, verdict and ready outputs 445 ps, ring ports 4 ns)
assume that the chip's clock reaches the fetch unit's registers at the mean
arrival of ``clk`` at the block's port registers. The 1.333 GHz grade keeps
the same budgets in picoseconds, and its table clear after ``rst_n`` takes
the same 256 cycles, 192 ns. Its insertion delay is 250.5 ps at SS in its
clock report (Run 017), against 265.1 ps for release 1.0's layout, which
release 1.1 keeps, so a chip that balances its tree to one grade's views is
balanced to that grade alone.

4.1 Power-up and reset lengths
------------------------------

Both clocks must run before either reset is released. The power-up order
and the minimum lengths are given in the table below. The 40 ns covers the
two-flop synchronizer of each domain and the clearing of both handshakes
from either side.

====  ======================================================  =====================
Step  Action                                                  Minimum
====  ======================================================  =====================
1     Start ``clk`` and ``ring_clk``                          --
2     Hold ``rst_n`` and ``ring_rst_n`` low, together or one  40 ns each (4
      after the other. ``ring_rst_n`` must be applied before  ``ring_clk`` cycles)
      ``rst_n`` is released
3     Release both resets, and hold ``ring_in_valid`` low at  4 ``ring_clk`` edges
      the first 4 ``ring_clk`` edges after ``ring_rst_n``
      rises
4     Load over the ring as in section 6                      256 ``clk`` cycles of
                                                              table clear first
====  ======================================================  =====================

Until each domain has been reset once, its state is undefined, and a ring
side that was never reset can pass a random write command to the main
domain. A reset of one domain alone is defined only once both domains have
been reset. A reset takes effect three cycles of its own clock after its
input is first sampled low.

4.2 One reset alone
-------------------

What each reset alone does at the ports is given in the table below, as
specified in Cunene-FIC Interface, section 8.2.

========================  ====================================  ====================================
Ports                     ``rst_n`` alone                       ``ring_rst_n`` alone
========================  ====================================  ====================================
``fill_ready``,           low one cycle before the logic        unchanged
``br_ready``              enters reset, and until the block is
                          enabled again
``fill_verdict_valid``,   low; lines and branch checks in       unchanged, verdicts go on
``br_verdict_valid``      flight get no verdict
Verdict data              ``*_pass``, ``*_id`` and ``*_tag``    unchanged
                          set to 0
``ring_out``,             unchanged, the ring node forwards     low until ``ring_in_valid`` has
``ring_out_valid``        frames; a write in flight is dropped  been low for one cycle; a frame
                                                                cut by the reset, or one that
                                                                starts at the first 3
                                                                ``ring_clk`` edges after
                                                                ``ring_rst_n`` rises, is
                                                                discarded and not forwarded,
                                                                and one at the fourth may be
                                                                taken
Key, base, enable,        cleared; the table clear starts       unchanged; a write whose frame
``strict``, counters                                            ends by the third ``ring_clk``
                                                                edge that samples ``ring_rst_n``
                                                                low is applied, and a table
                                                                write held for the table clear
                                                                is lost
========================  ====================================  ====================================

After a main reset the fetch unit must start with a first beat (section 5).

4.3 Clock report by macro group
-------------------------------

``make handoff`` writes ``clock/cunene_fic_clock_groups.rpt`` from the
routed block at SS, TT and FF, with extracted parasitics, propagated clocks
and no OCV derates. For the tag banks and for the bitmap banks it gives the
insertion delay at the SRAM clock pins and at the registers that launch the
macros' address and write data and capture their read data, the skew over
these sinks, and the hold-buffer share of cell area in front of the
macros. The registers are found from the timing graph with ``scan_en``
low. The figures of Run 010 are given in the table below. Every figure
that includes an SRAM clock pin or its hold buffers rests on the
typical-only SRAM views, which give no internal clock latency, and is an
estimate.

======  ======  ===============  ===============  ===============  =========  ============
Group   Corner  SRAM clock pins  Launching regs   Capturing regs   Skew       Hold buffers
======  ======  ===============  ===============  ===============  =========  ============
Tag     SS      226.0 to 247.2   215.1 to 259.3   219.1 to 222.6   44.2 ps    1.17%
Tag     TT      168.8 to 182.7   157.1 to 195.1   158.5 to 163.3   38.0 ps    1.17%
Tag     FF      136.6 to 145.6   123.7 to 158.8   123.4 to 129.1   35.4 ps    1.17%
Bitmap  SS      208.0 to 257.0   224.2 to 265.1   221.2 to 223.7   57.1 ps    0.24%
Bitmap  TT      150.5 to 184.6   163.4 to 201.3   161.9 to 162.8   50.8 ps    0.24%
Bitmap  FF      118.2 to 144.1   129.0 to 164.9   127.7 to 128.3   46.6 ps    0.24%
======  ======  ===============  ===============  ===============  =========  ============

Insertion delays are in ps. Over all main-domain registers and SRAM clock
pins, the clock report of the same layout gives an insertion delay of
265.1 ps, a skew of 57.1 ps and a hold-buffer share of 2.82% at SS, against
limits of 350 ps, 80 ps and 10%.

The figures of the 1.333 GHz grade's layout (Run 017, ``make
handoff-grade``) are given in the table below, with the same estimates.

======  ======  ===============  ===============  ===============  =========  ============
Group   Corner  SRAM clock pins  Launching regs   Capturing regs   Skew       Hold buffers
======  ======  ===============  ===============  ===============  =========  ============
Tag     SS      239.9 to 250.5   215.7 to 234.7   217.4 to 221.4   34.7 ps    1.46%
Tag     TT      174.8 to 185.1   157.3 to 175.6   160.2 to 163.7   27.7 ps    1.46%
Tag     FF      137.5 to 148.1   124.0 to 142.3   127.6 to 130.7   24.2 ps    1.46%
Bitmap  SS      239.8 to 248.5   216.8 to 235.4   213.5 to 213.7   35.1 ps    0.78%
Bitmap  TT      174.9 to 181.6   157.4 to 173.5   156.2 to 156.5   25.3 ps    0.78%
Bitmap  FF      137.4 to 143.3   122.8 to 138.2   123.0 to 123.3   20.6 ps    0.78%
======  ======  ===============  ===============  ===============  =========  ============

Over all main-domain registers and SRAM clock pins, the grade's clock report
gives an insertion delay of 250.5 ps, a skew of 44.8 ps and a hold-buffer
share of 3.65% at SS.

4.4 SRAM clock latency tolerance
--------------------------------

The SRAM views carry no internal clock latency, and the skew limit counts
it. ``clock/cunene_fic_sram_latency.rpt`` gives the largest internal
latency of each macro type for which setup and hold stay met at SS and FF
and the skew over main-domain flops and SRAM clock pins stays within
80 ps. The latency is added on the wire into each SRAM clock pin, derated
by 10% early and late, in a timing session of each corner of its own with
the block's own constraints and derates. The figures of Run 010 are given in
the table below. They are estimates.

============  =========  ===========================================================
Macro type    Tolerance  Limiting check, then the next ones
============  =========  ===========================================================
Tag bank      14 ps      hold at FF into ``wd_in``; then skew at SS (40 ps), hold
                         at SS (76 ps), read setup at SS (245 ps)
Bitmap bank   10 ps      hold at FF into ``addr_in``; then skew at SS (34 ps), hold
                         at SS (55 ps), read setup at SS (119 ps)
Both types    10 ps      hold at FF into the bitmap banks' ``addr_in``
============  =========  ===========================================================

In the 1.333 GHz grade the search is a check with a floor of 14 ps for the
tag banks and 10 ps for the bitmap banks at SS and FF (``make
sram-latency-grade``), and it fails below them (Cunene-FIC Design Review,
case G3). The grade's layout tolerates the figures below (Run 017).

============  =========  ===========================================================
Macro type    Tolerance  Limiting check, then the next ones
============  =========  ===========================================================
Tag bank      21 ps      hold at FF into ``addr_in``; then skew at SS (35 ps), hold
                         at SS (87 ps), read setup at SS (137 ps)
Bitmap bank   14 ps      hold at FF into ``wd_in``; then skew at SS (37 ps), read
                         setup at SS into ``alarm_branch`` (68 ps), hold at SS
                         (80 ps)
Both types    14 ps      hold at FF into the bitmap banks' ``wd_in``
============  =========  ===========================================================

The tolerance at FF is the margin that hold repair leaves on the SRAM
inputs. The flow takes no SRAM latency as an input today. The tree builder
never sees the SRAM clock pins, the bank gates are moved up the tree by the
pins' own arrival, and the clock reports count ``SRAM_INTERNAL_LATENCY_PS``
(0 by default). When a real macro view brings a latency, it enters in two
places: its Liberty tables at each corner, which timing and hold repair
follow as they are, and ``SRAM_INTERNAL_LATENCY_PS`` for the clock reports
and the skew limit. A latency above the tolerance needs the bank gates
placed for it and a new hold repair.

4.5 Reset inputs at the chip
----------------------------

The block's constraints hold the path from each reset input to the first
stage of its synchronizer to one main period, counted past the port budget
of the reset (0 ps for ``rst_n`` and 4,000 ps for ``ring_rst_n`` in
functional mode, 2,000 ps for both in shift mode). The timing models carry
no arc for the resets, so the chip takes the bound over. It times the path
from the reset source to the block's pin with

.. code-block:: tcl

   set_max_delay BUDGET -ignore_clock_latency -from SOURCE -to [get_pins BLOCK/rst_n]

and the same for ``ring_rst_n``, where BUDGET is the bound less the path
inside the block. The budgets of each mode and corner are given in the table
below, from the model check of release 1.1 in Run 013 (path inside the block
at SS, TT and FF: 45.9, 31.6 and 24.7 ps for ``rst_n``, 41.5, 28.3 and
24.3 ps for ``ring_rst_n``). Those of release 1.0.1 (Run 012) differ by
0.03 ps at most. Hold does not apply to either reset.

==============  =====  ========  ==========  ==========  ==========
Reset           Mode   Bound     SS budget   TT budget   FF budget
==============  =====  ========  ==========  ==========  ==========
``rst_n``       func   889 ps    843.1 ps    857.4 ps    864.3 ps
``rst_n``       shift  2,889 ps  2,843.1 ps  2,857.4 ps  2,864.3 ps
``ring_rst_n``  func   4,889 ps  4,847.5 ps  4,860.7 ps  4,864.7 ps
``ring_rst_n``  shift  2,889 ps  2,847.5 ps  2,860.7 ps  2,864.7 ps
==============  =====  ========  ==========  ==========  ==========

The 1.333 GHz grade bounds the same paths by its own main period of 750 ps:
750 ps for ``rst_n`` and 4,750 ps for ``ring_rst_n`` in functional mode, and
2,750 ps for both in shift mode, where the shift constraints take 750 ps as
the main period. Its budgets are given in the table below, from the model
check of the grade's views in Run 017 (path inside the block at SS, TT and
FF: 63.45, 42.20 and 32.18 ps for ``rst_n``, 47.16, 34.36 and 29.79 ps for
``ring_rst_n``). A chip that takes the grade uses these, not release 1.1's.

==============  =====  ========  ==========  ==========  ==========
Reset, grade    Mode   Bound     SS budget   TT budget   FF budget
==============  =====  ========  ==========  ==========  ==========
``rst_n``       func   750 ps    686.5 ps    707.8 ps    717.8 ps
``rst_n``       shift  2,750 ps  2,686.5 ps  2,707.8 ps  2,717.8 ps
``ring_rst_n``  func   4,750 ps  4,702.8 ps  4,715.6 ps  4,720.2 ps
``ring_rst_n``  shift  2,750 ps  2,702.8 ps  2,715.6 ps  2,720.2 ps
==============  =====  ========  ==========  ==========  ==========

5 Fetch Unit
============

The fetch unit must keep to the rules below. The exact behaviour at the
ports is given in Cunene-FIC Interface, sections 3 and 4.

1. A line is four beats, and the address and fill ID go with the first
   beat. The beats of two lines never interleave, and gaps between beats are
   allowed.
2. A fill ID is not reused until the verdict of its earlier line has been
   presented. A line that reuses an ID in flight is aborted and counted as
   a protocol alarm.
3. Every verdict is taken in the cycle in which it is presented, because the
   verdict ports have no back-pressure. Fill verdicts come in acceptance
   order, and a branch verdict comes 4 cycles after its check, with the
   request's tag.
4. After a main reset the fetch unit restarts with a first beat. Beats left
   over from a line cut by the reset must not be sent. Lines and branch
   checks in flight at the reset get no verdict, so the fetch unit must
   treat them as flushed.
5. ``fill_ready`` and ``br_ready`` are low from the reset until the block is
   active, and no transfer is taken while they are low.
6. Lines and branch targets outside the protected window pass without a
   check, unless the loader has set strict mode (section 6), in which case
   they abort. The protected code must lie inside the window in either
   setting.

6 Loader and Secure Boot
========================

The loader configures the block over the ring after each main reset. The
sequence is given in the table below. Frame formats and register bits are
given in Cunene-FIC Interface, sections 5 and 6.

====  ==========================================  ============================
Step  Frame                                       Wait for
====  ==========================================  ============================
1     read status (group 0), repeated             ``clear_done`` (bit 2) set
2     write key (group 1, 11 bytes)               ``key_nonzero`` (bit 4)
3     write window base (group 2, 6 bytes)        ``base_written`` (bit 3)
4     write 2,048 tag words (group 3, 19 bytes)   none
5     write 2,048 bitmap words (group 4,          none
      11 bytes)
6     read ``proto_alarms`` (group 5, index 2)    0, so no write was dropped
7     write control (group 0), the enable value   none
      of the table below
8     read status, repeated                       ``active`` (bit 1) set,
                                                  ``strict`` (bit 6) as
                                                  written
====  ==========================================  ============================

The ring side zeroes ``clear_done`` in its snapshot when it sees a main
reset, so a status read from before the reset cannot show the clear as
done. A table write sent during the clear is held, and a second one is
dropped, which is why step 1 comes first. A write that completes while the
previous one is still pending is also dropped. The shortest frame with its
idle cycle takes 5 ``ring_clk`` cycles, longer than the 4 in which a pending
write normally clears, so frames sent back to back are not dropped in
normal operation. Step 6 confirms that none was lost. Step 6 is sent at
least 1 µs after the last frame of step 5 ends.

Steps 2 and 3 may also be sent during the clear, or started during the main
reset, since key and base writes are applied at once. A write whose frame
ends within 60 ns after ``rst_n`` rises may be dropped (Cunene-FIC
Interface, section 8.2), so the loader reads bits 3 and 4 before step 7,
and step 1 still comes before step 4.

A refused enable changes nothing and counts a protocol alarm. The loader
can read the status, correct the key or the base, and write the enable
again. Once accepted, the enable holds until the next main reset, and the
tables, the key and the base can no longer be written.

The enable value selects the setting, as given in the table below. Bits 7:2
are ignored and should be written as 0.

==========================  =============  ==================================
Setting                     Enable value   Outside the window
==========================  =============  ==================================
Release 1.0 behaviour       0x01           lines and branch targets pass,
                                           no alarm
Strict window               0x03           lines and branch targets abort,
                                           each counts a fill or branch alarm
==========================  =============  ==================================

Release 1.0 ignored bits 7:1 of the control byte, so a loader written for
it may set bit 1 (by writing 0xFF, for example). On release 1.1 such a
loader sets strict mode, and every fill and branch outside the window then
aborts. A loader must therefore write bit 1 as 0 for the release 1.0
behaviour. The setting is taken with the accepted enable and holds until
the next main reset, so a wrong setting can be mended only by a main reset
and a new load. A release 1.0 block takes 0x03 as a plain enable and reads
status bit 6 as 0, so a loader that writes 0x03 can tell at step 8 whether
strict mode was taken.

The loader can tell the block's revisions apart by one group 6 read with
zero placeholders (Cunene-FIC Interface, section 6.4), best before step 7
so that its alarm, if any, is seen at step 6. The outcomes are given in the
table below.

=================================  ================  ==================  ===============
Block                              Identity byte     Revision byte       ``proto_alarms``
=================================  ================  ==================  ===============
Release 1.1 or the spare base      0x00 (the         0x00 (the           one more
                                   placeholder)      placeholder)
Metal revision 1                   0xC1              0x11                unchanged
Later metal revisions              0xC1              0x1N, N the metal   unchanged
                                                     revision
=================================  ================  ==================  ===============

The block's answer never depends on the main domain, so the read may come
once the ring has been idle for the first 4 ``ring_clk`` edges after
``ring_rst_n`` rises, also during step 1. A loader that reads
the identity before step 6 expects ``proto_alarms`` at 1 on release 1.1 and
on the spare base, and at 0 on a metal revision.

With one idle cycle between frames, the tables take 2,048 x 20 +
2,048 x 12 = 65,536 ``ring_clk`` cycles, about 0.66 ms at 100 MHz. The four
checkers share one ring, so loading all four takes about 2.6 ms. Both
figures are derived from the frame lengths and have not been measured.

7 Ring Chain
============

The four checkers share one ring. The nodes are joined in a chain,
``ring_out`` and ``ring_out_valid`` of one node to ``ring_in`` and
``ring_in_valid`` of the next, and the loader closes the chain at both
ends. Each node adds one ``ring_clk`` cycle. The ring is synchronous, with
all nodes on one ``ring_clk``. The chain is given in the table below.

=========  =================  =================  ====================
Instance   ``ring_node_id``   ``ring_in`` from   ``ring_out`` to
=========  =================  =================  ====================
Cluster 0  tied to 0 (2'b00)  loader             cluster 1
Cluster 1  tied to 1 (2'b01)  cluster 0          cluster 2
Cluster 2  tied to 2 (2'b10)  cluster 1          cluster 3
Cluster 3  tied to 3 (2'b11)  cluster 2          loader
=========  =================  =================  ====================

``ring_node_id`` is a static strap, tied to the cluster number so that each
checker on the ring has its own ID. It must be stable before ``ring_rst_n``
is released and must not change while the ring runs. It is timed as a ring
port. A frame comes back to the loader four ``ring_clk`` cycles after it
was sent, with the answer of a read in the payload bytes that the addressed
node replaced (Cunene-FIC Interface, section 5.4).
With 4 ns outside the block at each end of a link, 2 ns of the 10 ns period
are left for the wire and the clock skew between two nodes.

8 Scan
======

The block has full scan in nine chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and the scan ports are on the east edge. The scan flops
have only an inverted output, so a chain passes the shifted data through
unchanged or inverted, by the count of its flops and of the inverters
between them. The chains of both releases are given in the table below, as
traced by the scan shift check. The release 1.1 ECO stitched its three new
flops into chains of their own clock (chains 3 and 4 in the main domain and
chain 8), so those three grew by one flop and their data sense changed. The
other chains are those of release 1.0.

=====  ============  ===========  ===========  ===========  ===========  =====================================
Chain  Clock         Flops 1.0    Data out     Flops 1.1    Data out     Registers
                                  1.0                       1.1
=====  ============  ===========  ===========  ===========  ===========  =====================================
0      ``clk``       664          true         664          true         main domain
1      ``clk``       665          inverted     665          inverted     main domain
2      ``clk``       665          inverted     665          inverted     main domain
3      ``clk``       665          inverted     666          true         main domain
4      ``clk``       664          true         665          inverted     main domain
5      ``clk``       665          inverted     665          inverted     main domain
6      ``clk``       665          inverted     665          inverted     main domain
7      ``clk``       665          inverted     665          inverted     main domain
8      ``ring_clk``  415          inverted     416          true         ring node and the ring side of the
                                                                         crossing
=====  ============  ===========  ===========  ===========  ===========  =====================================

``scan_en`` is high only in shift. It enables every clock gate and holds the
macros' chip enable and write enable low, so shift leaves the tables
intact. Shift runs at 200 MHz on both clocks, and the scan ports have 40%
of the period (2 ns) outside the block, in and out. The chain order is
set at placement, so the lengths and the data sense above belong to this layout and are
written again with each new one (``make scan-shift``).

The chain table of release 1.1 is written by the ECO from its own database
(``build/eco/5_2_strict.scan.rpt``), and the scan shift check of the ECO
layout reads it (``make scan-shift-strict``).

The 1.333 GHz grade has chains of its own, stitched by location at its own
global placement, with the same ports, clocks and domains. Its table is
written at that placement (``build/cunene_fic_1333/3_place_global.scan.rpt``)
and read by the scan shift check of the grade (``make scan-shift-grade``),
which traced the chains below on the grade's final netlist in Run 017. A
chip that takes the grade uses this table, not release 1.1's.

=====  ============  =====  ===========
Chain  Clock         Flops  Data out
=====  ============  =====  ===========
0-7    ``clk``       665    inverted
8      ``ring_clk``  416    true
=====  ============  =====  ===========

9 Power
=======

The supply nets are ``VDD`` and ``VSS``. Power enters through an M8/M9 mesh
whose supply pins are the M9 straps, and the chip grid must land on them.
Inside, M5/M6 straps feed the M1/M2 rails and the macros' M4 supply pins.
The connection points are given in the table below, with x measured from
the die's west edge.

====  =====  =====  ===============  =====  ========================================
Net   Layer  Width  Pitch            Count  Position
====  =====  =====  ===============  =====  ========================================
VSS   M9     1.6    21.6 um          13     vertical, x = 2.28 to 263.08 um, y =
                                            1.07 to 165.25 um
VDD   M9     1.6    21.6 um          12     vertical, 10.8 um east of each VSS strap
                                            but the last
====  =====  =====  ===============  =====  ========================================

The figures of Run 010 are given in the table below. Power is measured by
the sign-off command on the activity of the workload run (``test=workload``,
one line every 4 cycles and one branch check every cycle) at TT. The static
IR drop is measured from the M9 straps as ideal supplies, so the drop in
the chip grid up to them adds to it and must be budgeted at the chip level.

================================  ========================================
Figure                            Value
================================  ========================================
Power, total                      77.0 mW
Power, macros (estimate)          70.6 mW of it
Power, logic and clock tree       6.5 mW
Static IR drop, VDD               1.52% (10.6 mV), limit 3%
Static IR drop, VSS               1.74% (12.2 mV), limit 3%
================================  ========================================

The macro power rests on the figures assumed at full access rate, 5 mW for
each tag macro and 3 mW for each bitmap macro, and the drop follows it, so
both are estimates.

10 Keep-outs and Routing over the Block
=======================================

The block uses every metal layer over its whole area. Signals are routed
on M1 to M7 and the mesh fills M8 and M9, and the LEF abstract obstructs
each of these layers with the block's own shapes. Chip signals must
therefore not be routed over the block, and the chip grid joins it only on
the M9 straps of section 9. The core sits 1.08 um inside the die on every
side, and the block needs no halo of its own from the chip's cells, which
may abut the die edge. Wires to the pins come in on M5 along the south
edge and on M4 along the west and east edges (section 3). The fetch unit
abuts the south edge, so its pins should face the block's in the same
order.

11 Estimates
============

The figures in the table below are estimates. Those that rest on the
typical-only SRAM views stay estimates after the views are built, and the
reports mark them so. The placed cell count and the core size, estimated
here before, are measured in Run 001: Three Lanes at Placement.

==============================  ======================  ========================
Figure                          Value                   Rests on
==============================  ======================  ========================
SRAM read, setup and hold       218 ps, 50 ps, 50 ps    typical-only SRAM views
Macro internal clock latency    0 ps                    none given in the views
Latency tolerance (4.4)         14 ps tag, 10 ps        the two rows above
                                bitmap
Clock skew and hold at SRAMs    sections 4.3 and 4.4    the two rows above
Macro power                     5 mW and 3 mW a macro,  assumed at full access
                                70.6 mW in all at TT    rate
Static IR drop                  1.52% VDD, 1.74% VSS    the macro power
Boot load time                  0.66 ms a checker       frame lengths
==============================  ======================  ========================

12 Compact Derivative
=====================

The compact derivative of release 1.4 (``signoff/cunene_fic_compact.toml``)
is release 1.1's function, ports and cycle behaviour on a smaller outline,
for a chip floorplan with less room for each cluster's checker
(Cunene-FIC Specification, section 15). It is a new layout, not an ECO: a
chip takes either release 1.1 (or its spare base) or the derivative, and
reads the views of the one it takes.

==============================  ==========================  ==========================
Item                            Release 1.1                 Compact derivative
==============================  ==========================  ==========================
Die                             264.708 x 166.320 um        237.384 x 148.230 um
Die area                        44,026 um2                  35,187 um2 (-20.1%)
Core                            262.548 x 164.160 um        235.224 x 146.070 um
Utilization, cells, taps and    54.3%                       68.5%
macros over the core
Pin channels of the band        10.272 um                   5.760 um
Committed views                 ``views/``                  ``views/compact/``
Built views                     ``build/handoff_strict/``   ``build/handoff_compact/``
Spare groups                    none (spare base: 38)       38 groups, 722 spares
==============================  ==========================  ==========================

The pins keep release 1.1's edges, groups, order, layers and pitch, and
the same offsets from the middle of each edge (section 3), so each group
moves with its edge's middle. The offsets from release 1.1's places, for
the chip's floorplan and its routes to the block, are given in the table
below, with the block's lower left corner at the origin of both.

=============================  ====  ====================  ====================  ==========
Group                          Edge  Release 1.1, um       Compact, um           Offset, um
=============================  ====  ====================  ====================  ==========
Fill ingress and verdict       S     x 48.274 to 130.354   x 34.612 to 116.692   x -13.662
``clk``, ``rst_n``             S     x 132.354, 134.354    x 118.692, 120.692    x -13.662
Branch verdict and ingress     S     x 200.354 to 224.354  x 186.692 to 210.692  x -13.662
Ring                           W     y 33.080 to 53.240    y 24.035 to 44.195    y -9.045
Scan                           E     y 34.520 to 51.800    y 25.475 to 42.755    y -9.045
=============================  ====  ====================  ====================  ==========

The chip floorplan changes as follows when it takes the derivative:

- the block's placement blockage and its halo shrink to the new die; the
  north edge moves 18.09 um south and the east edge 27.324 um west, with the
  lower left corner kept;
- the fetch unit's fill and branch buses and ``clk`` end 13.662 um further
  west, and the ring chain and scan routes 9.045 um further south, each
  group in the same order and pitch;
- the M8 and M9 supply pins are the block's own mesh at release 1.1's
  pitch, cut to the new die, so the chip's straps over the block connect
  at the new places (section 9);
- the clock arrives at the same ``clk`` pin in the middle of the south
  edge; the block's insertion delay at SS is 263.2 ps, against 265.1 ps for
  release 1.1, and the chip's balancing reads the derivative's timing models;
- keep-outs and routing over the block follow section 10 within the new
  outline: M8 and M9 carry power only, and signals use up to M7.

The views are written by ``make handoff-compact``, with release 1.1's
constraints, into ``build/handoff_compact/``, and its LEF abstract, timing
models and spare report are committed in ``views/compact/``. The LEF pin
blocks hold release 1.1's pins in release 1.1's order, at the derivative's
places. The clock report by macro group and the SRAM clock latency
tolerance of the derivative are in ``clock/`` of its views: the tag banks
tolerate 27 ps and the bitmap banks 28 ps at FF, both bound by hold into
the SRAM inputs, above the floors of 14 and 10 ps (Run 025).

13 Wide-Word Derivative
=======================

The wide-word derivative of release 1.5 (``cunene_fic_wide``) is release
1.1's function, ports and cycle behaviour with six ``fakeram7_256x256``
macros in place of sixteen, for a chip whose memory set offers the 256 x 256
macro (Cunene-FIC Specification, section 16). It is a new layout on release
1.1's outline, pins, pin order and grid, so it takes release 1.1's place on
the chip floorplan, and the chip grid lands on the same M9 straps
(section 9). A chip takes either release 1.1 (or its spare base) or the
derivative, and reads the views of the one it takes. What the chip sees
change is given in the table below.

==============================  ==============================  ==============================
Item                            Release 1.1                     Wide-word derivative
==============================  ==============================  ==============================
SRAM masters                    ``fakeram_256x128``,            ``fakeram7_256x256``
                                ``fakeram_256x64``
Tag table macros                8 in ``u_tag_table``            4 in ``u_tag_table``
Bitmap macros                   8 in ``u_branch``               2 in ``u_branch``
Macro power at full access      5.0 and 3.0 mW a macro, 64 mW   12.0 mW a macro, 72 mW in all
                                in all (estimate)               (estimate)
Spare groups                    none (spare base: 38)           placed from the start
Scan chains                     section 8                       stitched at the derivative's
                                                                own placement
==============================  ==============================  ==============================

The chip's memory test must list the six ``fakeram7_256x256``, four in the
tag table and two in the bitmap, each of 256 rows of 256 bits, in place of
release 1.1's sixteen macros. A ring table write is a read-modify-write of
one row (Cunene-FIC Interface, section 15), and what the ring and the
verdicts show is release 1.1's.

The macro power is an estimate scaled by word width from release 1.1's
figures. At 256 bits the tag macro's 5 mW gives 10 mW and the bitmap
macro's 3 mW gives 12 mW. The larger is taken for all six, 72 mW in all
against 64 mW. A straight line through the two older
figures gives about 9 mW a macro, so the estimate is pessimistic. The
sign-off's IR check takes 12.0 mW for every macro, and the drop that it
reports for the derivative rests on this estimate: 1.62% on VDD (11.3 mV)
and 1.64% on VSS (11.5 mV), both at the bitmap macros, against 1.51% and
1.74% for release 1.1 (Run 027). The block draws 80.7 mW at TT in the
workload, 74.6 mW of it in the macros.

The die (264.708 x 166.320 um), the pins, their places and their order
(section 3), the M9 supply straps (section 9), the keep-outs (section 10)
and the port budgets are release 1.1's. The sign-off holds the outline, the
pins and the pin order against release 1.1's final layout, and the hand-off
check compares the derivative's LEF pin blocks with release 1.1's. The
clock report by macro group and the SRAM latency tolerance (sections 4.3 and
4.4) tell the tag and bitmap macros apart by instance, since one master
serves both tables, and the tolerance has floors of 14 ps (tag) and 10 ps
(bitmap) at SS and FF. The derivative tolerates 17 ps on both groups,
bound by hold at FF (Run 027). The derivative's chains are stitched at its own
placement, so a chip that takes it uses the derivative's chain table, not
release 1.1's.
