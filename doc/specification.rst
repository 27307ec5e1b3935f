.. ============================================================================
.. specification.rst : design, floorplan and clocking of Cunene-FIC
.. ============================================================================

==========================
Cunene-FIC Specification
==========================

1 Design and Scope
==================

Cunene-FIC is the fetch integrity checker of one CPU cluster in a secure
industrial application processor. The chip has four clusters, each with its
own checker. The memory encryption engine decrypts instruction fills for the
cluster's fetch unit, and the checker taps the ciphertext beats on their way.
It proves each 64-byte line against a reference tag held on chip and checks
each branch target against a legal-entry map. The fetch unit consumes lines
speculatively and flushes when an abort arrives.

The block is one flat level, ``cunene_fic``, taken from RTL to GDS in ASAP7
at 1.125 GHz. It contains 16 SRAM macros and three hash lanes, which bring
it close to 48,000 standard cells as placed (section 9). Ports,
ring frames, registers and reset behaviour are specified in Cunene-FIC
Interface, which is the contract for verification. This document gives the
implementation behind it: units, memories, clocking, floorplan and the
derivation of the budgets.

Decryption, the origin of the key and the fetch unit itself are outside the
block. Lines and branch targets outside the protected window pass without a
check, so the code to be protected must lie inside the window. Release 1.1
adds a strict mode, in which they abort instead (section 12).

2 Function
==========

2.1 Fill path
-------------

A line arrives as four beats on the fill port (Cunene-FIC Interface,
section 3.1). Its tag is the keyed polynomial hash H over GF(2^64) of the
line address and the eight 64-bit chunks (Cunene-FIC Interface, section 3.2).

Each hash lane evaluates H in power form. The key powers K^1 to K^8 are held
in registers. A lane multiplies one term by its power each cycle and XORs
the product into an accumulator, starting with a·K^8 and ending with c6·K.
The last chunk c7 is added without a multiply. Eight multiplies at one a
cycle give one line per lane every eight cycles. The multiplier has no
feedback path and is pipelined in two stages. The RTL also has a
three-stage form, which was not needed, because the first placement met
timing (Run 001: Three Lanes at Placement).

Lines go to the lanes in turn. A lane takes the next line's first beat in
the cycle in which it issues the last product of its current line, so two
lanes sustain one line every four cycles. The block is built with three
lanes (section 9). Lines finish in acceptance order, and verdicts return in
that order.

After the ring has written the key, an accepted enable starts the key
expansion, which computes K^2 to K^8 on the multiplier of lane 0. The
expansion time and the start of the active state are given in Cunene-FIC
Interface, section 7.

2.2 Tag table and address binding
---------------------------------

The tag table holds one 64-bit tag for each of the 4,096 lines of the
256 KB window, two tags to a 128-bit word, in eight banks. The line index,
word and half are given in Cunene-FIC Interface, section 3.3. The fill
ingress checks the window and requests the tag read with the first beat, so
the tag waits in the lane for the hash.

The tag binds the line address, because the address enters H as the term
a·K^8. A spliced line (the ciphertext of one address returned for another)
therefore fails its compare. The tags stay in on-chip storage that only the
ring loads, and only before the enable. A replayed line (an older ciphertext
of the same address) fails against the tag of the current image.
The scheme follows "A Method for Memory Integrity Authentication Based on
Bloom Filter", section 3, where a stored hash resists replay only when it
is kept in trusted storage, and section 4.2, where each block is hashed
together with its address.

2.3 Verdicts
------------

The verdict tracker keeps a count of lines in flight for each of the eight
fill IDs. A first beat whose ID count is not zero is still taken and hashed.
A duplicate flag travels with that line, and the line aborts after the
verdict of the earlier line. The verdict rules, their priority and the
alarm that each one counts are given in Cunene-FIC Interface, section 3.4,
and the alarm counters in section 6.3.

2.4 Branch checker
------------------

The branch checker takes one target each cycle while the block is active and
does not stall. The bitmap holds one legal-entry bit for each of the
131,072 halfword slots of the window, in eight banks. The window test, the
slot index and the verdict are given in Cunene-FIC Interface, section 4.

2.5 Ring node and configuration
-------------------------------

The ring node runs on ``ring_clk`` and passes bytes on one node per cycle.
It decodes the frames addressed to it, which load the key, the window base
and both tables at secure boot and read the status and the alarm counters
(Cunene-FIC Interface, sections 5 and 6). Writes cross to the main domain as
a held command with a toggle handshake. Reads return a ring-side snapshot of
the main-domain state that a second handshake refreshes (Cunene-FIC
Interface, section 8.1). Key, window base, table and control writes are
taken only before the enable has been accepted.

3 Units
=======

The RTL holds the modules in the table below, one module per file in
``rtl/``. SRAMs, clock gates and synchronizers are used only through their
wrappers.

===========================  =================================================
Module                       Function
===========================  =================================================
``cunene_fic``               top, port registers
``fic_fill_ingress``         beat count, window check, lane assignment,
                             tag read request
``fic_hash_lane``            line buffer, operand select, accumulator, lane
                             clock gate (``LANES`` instances)
``fic_gf64_mul``             pipelined carry-less multiply and reduction
``fic_key_powers``           K^1 to K^8 registers and the expansion sequence
``fic_tag_table``            eight tag banks, read for fills, write from the
                             ring, clear after reset
``fic_verdict_tracker``      in-flight count per ID, verdict register, fill
                             alarms
``fic_branch_checker``       branch pipeline, eight bitmap banks, slot select
``fic_cfg_regs``             enable, strict, window base, status, alarm
                             counters (main domain)
``fic_ring_node``            byte forwarding, frame decode, read buffer
                             (ring domain)
``fic_ring_cdc``             write commands to main, snapshots to ring
``fic_sram_256x128``         wrapper of ``fakeram_256x128``
``fic_sram_256x64``          wrapper of ``fakeram_256x64``
``fic_clock_gate``           wrapper of the ASAP7 ICG cell, test enable on
                             ``scan_en``
``fic_sync``                 two-flop synchronizer, no reset
``fic_reset_sync``           reset synchronizer, gives ``rst_early`` and
                             ``rst``
===========================  =================================================

The hash lane is the largest unit. Its multiplier is about 4,100 AND and
4,200 XOR gates, so a lane was estimated at about 10,000 cells. The first
synthesis gave about 10,400 cells a lane (section 9).

4 Memories
==========

The 16 macros are the fake SRAMs of the ASAP7 platform. Their properties are
given in the table below.

==================  ===================  ==================
Property            Tag table            Bitmap
==================  ===================  ==================
Macro               ``fakeram_256x128``  ``fakeram_256x64``
Count               8                    8
Size (um)           16.72 x 84.0         16.72 x 42.0
Bank                line index 11:9      slot index 16:14
Row                 line index 8:1       slot index 13:6
Half or bit         line index 0         slot index 5:0
Input pins          138                  74
Clock pin load      25 fF                25 fF
Clock to read data  218 ps               218 ps
Setup and hold      50 ps, 50 ps         50 ps, 50 ps
Power at full rate  5 mW (estimate)      3 mW (estimate)
==================  ===================  ==================

The macros' timing views are typical only. Any figure that rests on them
(read path, setup and hold at their pins, clock latency and power) is an
estimate and is marked so in the reports. For the same reason the
constraints derate the macro instances by 10%, as sign-off requires.

All pins of both macros lie on the west edge of the macro in M4. The clock,
enable and address pins are at the north end, the write data in the middle
and the read data at the south end. The macros block M1 to M4, so M5 to M7
cross over them.

A write replaces the whole word, and a read returns the word at the next
clock edge when ``ce_in`` is high. Contents are undefined at power-up, and
the table clear after each main reset writes zero into all 16 banks at once
in 256 cycles (Cunene-FIC Interface, section 10). The platform's simulation
model ORs a write into the old word, so the project simulates the macros
with its own models in ``rtl/models/``, which replace the word as the macro
does and start from unknown contents. The wrappers hold ``ce_in`` and
``we_in`` low while ``scan_en`` is high, so shift leaves the tables intact.

5 Clocks, Resets and Test
=========================

5.1 Clocks and modes
--------------------

The two clocks are given in the table below. They are asynchronous to each
other in both modes.

============  ======  ===========================================  ==================
Clock         Period  Domain                                       Entry
============  ======  ===========================================  ==================
``clk``       889 ps  main logic and the 16 macros                 south edge, middle
``ring_clk``  10 ns   ring node and the ring side of the crossing  west edge
============  ======  ===========================================  ==================

The block is timed in the two modes given in the table below.

=========  ===========  ============  ===========  ===========================
Mode       ``clk``      ``ring_clk``  ``scan_en``  Use
=========  ===========  ============  ===========  ===========================
func       889 ps       10 ns         0            operation
shift      5 ns         5 ns          1            scan shift at 200 MHz
=========  ===========  ============  ===========  ===========================

5.2 Clock gates
---------------

The clock gates are listed in the table below. Each gate is a
``fic_clock_gate``, its test enable is ``scan_en``, and its enable includes
its domain's synchronous reset, so that gated registers are cleared by a
reset.

========================  ===========  ======  ===============================
Gate                      Count        Cell    Enable
========================  ===========  ======  ===============================
Hash lane                 ``LANES``    ICGx1   lane busy, or ``rst``
Tag bank                  8            ICGx5   that bank's ``ce``, or ``rst``
Bitmap bank               8            ICGx5   that bank's ``ce``, or ``rst``
Key registers             1            ICGx1   key write or expansion step,
                                               or ``rst``
Window base register      1            ICGx1   base write, or ``rst``
========================  ===========  ======  ===============================

A bank gate drives the 25 fF clock pin of its macro directly. An ICGx1 would
give that pin 209 ps of slew at TT, against the 60 ps that sign-off allows at
a clock pin in ASAP7, so bank gates are ICGx5, and the tree counts the gate
as one of its stages.

5.3 Clock tree
--------------

The tree is built with M5 and M6 wire parasitics. The SRAM clock pins hang
on the register tree, behind their bank gates, and not on a separate macro
tree, so that each macro is balanced against the registers that exchange
data with it. The targets are an insertion delay of at most 350 ps and a
skew within 80 ps over all main-domain flops and SRAM clock pins, counting
each macro's internal clock latency. The fake SRAM views give no such
latency, so the clock report counts 0 ps for it and marks the SRAM arrival,
skew and hold figures as estimates. The report gives insertion delay, skew
and hold-buffer share for the flops and for each macro group (tag banks,
bitmap banks).

Each macro input needs 50 ps of hold at all corners. The registers that
drive a bank's address and enables sit beside its gate in the channel, so
that their clock and the macro's clock leave the tree at one point and
differ by little more than the gate's delay. The hold buffers that remain
are budgeted in section 7.8.

5.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each passes
through a ``fic_reset_sync`` in its own domain: two synchronizer flops give
``rst_early``, and one flop more gives ``rst``. All logic uses ``rst`` as a
synchronous active-high reset, because no ASAP7 scan flop has an
asynchronous reset. The ready output registers are reset by ``rst_early``,
so ``fill_ready`` and ``br_ready`` are low before the logic behind them
enters reset. Each domain sees the other's reset through a ``fic_sync``, and
either reset clears both halves of the snapshot handshake.

Some registers that the other domain reads are kept through a reset. The
write request and the held command keep their values through a ring reset,
so a command that the ring node loads in the last ordinary ring cycle
before a ring reset still reaches the main domain, whichever synchronizer
resolves first. A frame end that the node decodes while the ring reset is
already applied is not loaded. The main reset, as the ring domain sees it,
sets the request and the held command to 0 and hides the pending state
(status bit 5) while it lasts. The main side's acknowledge follows the
request until that view of the main reset has ended and come back through
``u_reset_echo``, so the request's return to 0 is never run as a command. A
ring reset alone makes the main side acknowledge a command that is still
waiting, a table write held for the table clear, without running it. The
protocol alarm toggle of the ring node keeps its value through a ring reset
and does not change on a frame end while the ring reset is applied. The
main reset, as the ring domain sees it, sets the toggle to 0, and the main
domain ignores alarm edges until that view of the main reset has ended and
come back through a second ``fic_sync``. The held snapshot in the main
domain has no reset and changes only at the edge that raises a new snapshot
request, which the assertion ``held_with_request`` checks in every
simulation of the RTL.

What each reset does alone and together, and the minimum length of 4
``ring_clk`` cycles, are given in Cunene-FIC Interface, section 8.2. The
length is derived in section 7.7.

5.5 Scan
--------

Scan is full. The flops are swapped to scan flops after the floorplan and
stitched by location after global placement. There are eight chains in the
main domain and one in the ring domain (chain 8), so no chain mixes clocks.
No chain ends on the first flop of a synchronizer. With ``scan_en`` high,
every clock gate is enabled and the macros are disabled (Cunene-FIC
Interface, section 11). ``scan_en`` is given a buffer tree of its own.

6 Floorplan
===========

6.1 Outline and regions
-----------------------

The outline is a 1.6:1 rectangle, with the long edges north and south,
sized for 53% utilization at the start (cells, taps and macros over the
core), as derived in section 7.1. The outline was computed so from the
netlist of RTL freeze and is held since then at a die of 264.708 x 166.320
um (44,026 um2) around a core of 262.548 x 164.160 um, so that a later
netlist cannot move the macros or the pins. The floorplan script takes
these figures as given and reports the utilization that the netlist gives
inside them, and the floorplan check fails on any other outline. The regions are shown in the sketch below, which is
not to scale.

.. code-block:: text

                                        north
        +------------------------------------------------------------------+
        |+--+   +--++--+   +--++--+   +--++--+   +--++--+   +--++--+   +--+|
        ||T |   | T||T |   | T||T |   | T||T |   | T||B |   | B||B |   | B||
        ||  |   |  ||  |   |  ||  |   |  ||  |   |  |+--+   +--++--+   +--+|
        ||  |   |  ||  |   |  ||  |   |  ||  |   |  ||B |   | B||B |   | B||
        |+--+   +--++--+   +--++--+   +--++--+   +--++--+   +--++--+   +--+|
        |     ^          ^          ^          ^          ^          ^     |
        |     pin channels                                                 |
        |                                                                  |
   west |                                                                  | east
        | ring     fill       hash lanes    verdict tracker    branch      |
        | node     ingress                  key powers         checker     |
        | CDC                               cfg registers                  |
        |                                                                  |
        +------------------------------------------------------------------+
          fill ingress    fill verdict  clk rst_n  branch verdict  branch ingress
                                        south

T marks a tag macro and B a bitmap macro, with its pin edge toward the
channel beside it.

6.2 Macro band
--------------

The macros form one band along the north edge. The tag banks form four pairs
in the west and the middle, and the bitmap banks form two pair columns of
two tiers in the east. In each pair the west macro is mirrored about its
vertical axis (MY) and the east macro is not (R0), so that the pin edges of
both macros face a shared channel between them. The backs of neighbouring
pairs abut. The SRAM interface registers (address, enables and read data),
the bank clock gates and the hold buffers sit in the channels.

Neither macro is flipped north to south. The read data pins thus lie at the
south end of the band, nearest the lanes and the branch checker, which
favours the read paths and the last branch stage (section 7.5). The clock,
enable and address pins lie at the north end, beside the bank gates and the
address repeaters.

6.3 Placement of units
----------------------

The fill ingress sits in the south-west, close to its pins. The hash lanes
sit between the ingress and the tag banks, and the verdict tracker and the
key powers in the middle. The branch checker sits in the south-east under
the bitmap banks. The ring node and its crossing sit on the west edge beside
the ring pins. The floorplan script finds the units by query on their
instance names.

6.4 Pins
--------

The pin groups are placed as given in the table below. The order along the
south edge is the fetch unit's bit order, which is recorded in the pin
table (``flow/pin_table.csv``). The floorplan, the LEF and later ECOs
read the order and the positions from that one table.

======  ====  ===============================================================
Edge    Pins  Groups, in order (west to east, or south to north)
======  ====  ===============================================================
south   225   fill ingress (167), fill verdict (5), ``clk`` and ``rst_n``,
              branch verdict (6), branch ingress (45)
west    22    ring input (9), ``ring_clk`` and ``ring_rst_n``, ring output (9),
              ``ring_node_id`` (2)
east    19    ``scan_en``, ``scan_in`` (9), ``scan_out`` (9)
======  ====  ===============================================================

The south pins sit 0.48 um apart (ten M5 tracks). The 172 fill pins span
about 83 um and end 2 um west of ``clk``, which is at the middle of the
edge, and ``rst_n`` sits 2 um east of it. The branch groups are centred
80 um east of the middle, under the bitmap banks and the branch checker. At
an even pitch over the edge, ``clk`` would be pin 173 of 225 and land at
about x = 196 um, which would add about 45 ps of insertion delay to the far
tag banks. The west and east pins sit 0.96 um apart on M4, centred 40 um
below the middle of their edge, south of the macro band.

6.5 Metal layers and power grid
-------------------------------

The layers are used as given in the table below.

======  ===============================  ====================================
Layer   Signals                          Power grid
======  ===============================  ====================================
M1, M2  yes                              rails along the rows
M3, M4  yes                              none
M5, M6  yes                              straps, joined to the macros' M4
                                         supply pins
M7      yes                              none
M8, M9  no                               mesh, block supply pins on M9
======  ===============================  ====================================

The supply nets are ``VDD`` and ``VSS``. The M8/M9 mesh carries power into
the block from the chip grid.

7 Sizes and Margins
===================

The figures below are derived from the kit's views and the estimates of
section 3. No synthesis or placement had been run when they were derived,
so every figure that rests on the cell count is an estimate. The derivation
was made for two lanes. The block is built with three, and the floorplan
script recomputes the core from the synthesized area, which brings it near
the row for 48,000 cells in section 7.1. The measured sizes are recorded
with the runs.

7.1 Area and outline
--------------------

The core size is derived as given in the table below.

==============================  ==============  ==============================
Item                            Value           Derivation
==============================  ==============  ==============================
Tag macros                      11,236 um2      8 x 16.72 x 84
Bitmap macros                   5,618 um2       8 x 16.72 x 42
Macro area                      16,854 um2      sum of the two
Cell area, two lanes            4,800 um2       38,000 placed cells, estimate
Core area                       40,860 um2      (16,854 + 4,800) / 0.53
Core width                      256 um          square root of 1.6 x area
Core height                     160 um          width / 1.6
Core at 48,000 cells            263 x 164 um    same mean cell area
==============================  ==============  ==============================

The script takes the cell area from the synthesized netlist, adds the
growth of each flop into its scan flop and the taps, and recomputes width
and height from the sum.

7.2 Macro band and channels
---------------------------

The band and its channels are sized as given in the table below. The outer
backs of the band lie on the west and east core edges, and the channels
take the rest of the width.

==============================  ==============  ==============================
Item                            Value           Derivation
==============================  ==============  ==============================
Macro width in the band         200.6 um        12 columns x 16.72 (8 tag,
                                                4 bitmap of two tiers)
Channels                        6               one for each pair
Channel width                   9.216 um        (256 - 200.6) / 6, rounded
                                                down to the 0.048 um M5 pitch
Band width                      256 um          the core width
Band height                     84 um           one tag macro, or two bitmap
                                                tiers
Depth under the band            76 um           160 - 84
Rows in a channel               7.2 um          9.216 less a 1 um row halo at
                                                each pin edge
Cell room in one channel        605 um2         7.2 x 84
Tag pair channel, registers     101 um2         276 SDFHx1, at most (128 read
                                                data and 10 address and
                                                enables for each bank)
Tag pair channel, hold buffers  16 um2          276 HB1xp67, one a pin
==============================  ==============  ==============================

A tag pair's channel is thus about 20% full with one hold buffer a pin, and
about 30% full at five. A bitmap column's channel is much the same, with
296 registers and 296 input pins. The register count is an upper bound,
since a bank select ahead of the read data register would halve it. At
48,000 cells the core is 263 um wide and the channels 10.4 um. The
floorplan script stops when a channel is narrower than 4 um, and it reports
the channel width.

Rows in the channels are shorter than 14 um. The stock tap insertion can
leave such rows beside a macro without taps, so the taps in the channel
rows are checked after insertion and added where they are missing. The
early sign-off run checks the 30 um tap distance.

7.3 Timing budgets
------------------

The budgets below hold at the slow corner with 5% OCV and the specified
uncertainty. Port budgets count from the mean clock arrival at the
registers.

==============================  ==============  ==============================
Path                            Budget          Derivation
==============================  ==============  ==============================
Register to register, local     734 ps          889 less 27 uncertainty, 66
                                                clock to output, 25 setup and
                                                37 OCV (SDFHx1, LVT, SS)
Across the block's depth        about 710 ps    734 less a further 25 ps of
                                                OCV, 5% early and late on
                                                about 250 ps of unshared clock
SRAM to register                570 ps          889 less 27, 240 read (218 ps
                                                + 10%), 25 setup and 27 OCV
Register to SRAM pin            709 ps          889 less 27, 66, 50 SRAM setup
                                                and 37 OCV
Fill inputs                     437 ps inside   889 less 400 outside, 27 and
                                                25
Branch inputs                   482 ps inside   889 less 355 outside, 27 and
                                                25
Verdict and ready outputs       351 ps inside   889 less 445 outside, 27 and
                                                66
Ring ports                      4 ns outside    on ``ring_clk``, in and out
Port registers                  30 ps or 5%     of the period, from the mean
                                                clock arrival
==============================  ==============  ==============================

The inside figures of the ports are before OCV. Each fill, branch and
verdict port has its register at the pin, so no input reaches a register
through more than wire and buffers.

7.4 Fill latency
----------------

Fill latency L counts from the edge that takes the fourth beat to the first
edge at which ``fill_verdict_valid`` is sampled high, as defined in
Cunene-FIC Interface, section 3.5. The cycle-by-cycle budget is given in
the table below, with the first beat taken at edge E0. Each edge is the one
that loads the step's registers.

============================  ==========  ====================================
Step                          Edges       Note
============================  ==========  ====================================
Beats taken                   E0 to E3    port register, one beat a cycle
Line buffer                   E1 to E4    one beat a cycle
Tag read                      E1 to E5    index, repeater, SRAM, read data,
                                          held in the lane
Operands issued               E1 to E8    one a cycle, a·K^8 first, c6·K last
Multiplier, first stage       E2 to E9    partial products in two slices
Multiplier, second stage      E3 to E10   reduction, product register
Accumulate                    E4 to E11   c7 joins without a multiply
Compare                       E12         H against the stored tag
Verdict                       E13         tracker and verdict register
Verdict sampled valid         E14         at the ports
============================  ==========  ====================================

L is thus E14 - E3 = 11 cycles, against the limit of 14, which leaves
3 cycles of margin. The bench measured L = 11 in every run that reports it
(sign-off run at commit 4fe35da). With a third multiplier stage the compare
would read the accumulator input, so L would stay 11. With two lanes, the
next line of a lane would be taken at E8 and its operands would follow
those of the line before without a gap. With three lanes each lane has four
cycles to spare.

7.5 Branch latency
------------------

Branch latency is 4 cycles, against the limit of 6. The stages are given in
the table below, with the check taken at edge E0.

======  ============================  ========================================
Edge    Register                      Logic before it
======  ============================  ========================================
E0      port register                 at the south pins
E1      bank request, beside the      window test, bank enable from slot
        bank                          16:14, row 13:6, wire across the depth
E2      SRAM output register          none, the macro's own read
E3      verdict register              bank select by slot 16:14, bit select
                                      by slot 5:0, wire back to the pins
E4      verdict sampled valid         at the ports
======  ============================  ========================================

The macro's output register serves as the read data register. The bank and
bit select and the wire back across the depth thus share the 570 ps of the
SRAM-to-register budget (section 7.3). The first placement met setup with
ideal clocks (Run 001: Three Lanes at Placement), so no register was added.
One more register would stay within the limit and make the design value in
Cunene-FIC Interface, section 9, equal to 5.

7.6 Throughput
--------------

A line is four beats, so the fill port carries at most one line every
4 cycles, which is 64 B x 1.125 GHz / 4 = 18 GB/s. A lane needs 8 cycles a
line, so two lanes match the port. The branch checker takes one check every
cycle.

7.7 Reset length
----------------

A reset of 40 ns (4 ``ring_clk`` cycles) spans 4 ring edges, of which at
most one, the first or the last, lies close enough to an end of the pulse
to be metastable. ``rst`` is thus high for at least 3 ring cycles in the
ring domain and for at least 44 cycles in the main domain. Seen through the
other domain's ``fic_sync``, a main reset lasts at least 3 ring cycles and a
ring reset at least 33 main cycles. Clearing a pipeline or a handshake half
takes one cycle of ``rst``, because all registers have a synchronous reset
and all gates open in reset. The minimum length thus leaves at least
2 cycles of margin at the slowest point.

7.8 Power, IR drop and hold buffers
-----------------------------------

The power, IR and hold-buffer figures are derived as given in the table
below.

==============================  ==============  ==============================
Item                            Value           Derivation
==============================  ==============  ==============================
Macro power, full access        64 mW           8 x 5 + 8 x 3, estimate
Macro current                   91 mA           64 mW / 0.7 V
IR drop limit                   21 mV           3% of 0.7 V (TT, the corner
                                                of the power analysis)
SRAM input pins                 1,696           8 x 138 + 8 x 74
Hold buffers, one a pin         99 um2          1,696 x 0.058 um2 (HB1xp67),
                                                2% of 4,800 um2
Hold-buffer share limit         10%             about 5 buffers a pin, if
                                                nothing else needs them
==============================  ==============  ==============================

The full access rate is pessimistic for the tag table, which is read once
every 4 cycles at most. The logic power is not derived here. It comes from
the sign-off power check, which takes the activity of the workload run on
the final netlist, and the figure is recorded with the runs. The 3% is
measured from the block's M9 pins, and the drop in the chip grid above them
adds to it (see Cunene-FIC Integration Notes, section 9).

8 Targets
=========

The targets of the block are given in the table below with their limits. The
measured figures, with the runs that made them, are in the README.

=========================  =====================================================  =====================
Target                     Limit                                                  Checked by
=========================  =====================================================  =====================
Main clock                 889 ps (1.125 GHz) at SS, 0.63 V, 100 C, 5% OCV        sign-off timing
Hold                       at SS and FF                                           sign-off timing
Clock uncertainty          27 ps setup, 8 ps hold                                 sign-off timing
Ring clock                 10 ns (100 MHz), asynchronous to ``clk``               sign-off timing
Modes                      func, and shift at 200 MHz                             sign-off timing
Scan                       full, clock gates on every lane and bank               scan shift simulation
Fill input delay           400 ps                                                 sign-off timing
Branch input delay         355 ps                                                 sign-off timing
Verdict and ready outputs  445 ps                                                 sign-off timing
Ring ports                 4 ns, in and out                                       sign-off timing
Fill latency               at most 14 cycles after the last beat                  testbench latency figures
Branch latency             at most 6 cycles                                       testbench latency figures
Fill throughput            one line every 4 cycles (18 GB/s)                      ``test=workload``
Branch throughput          one check every cycle                                  ``test=workload``
SLVT cells                 at most 25% of cells, LVT unrestricted                 Vt mix script
Clock insertion delay      at most 350 ps                                         clock report
Clock skew                 80 ps over main flops and SRAM clock pins (estimate)   clock report
Hold buffers               under 10% of cell area                                 clock report
Static IR drop             3% of each rail (estimate)                             sign-off IR check
Outline                    1.6:1 at 53% starting utilization                      floorplan check
Held die                   264.708 x 166.320 um (44,020 to 44,030 um2)            floorplan check, sign-off goal
Pins                       wide ports south in the fetch unit's order, ring west  floorplan check
Layers                     signals M1 to M7, power on M8 and M9                   floorplan check
Size                       about 48,000 placed cells and 16 macros                placement, section 9
=========================  =====================================================  =====================

9 Lane Count
============

``LANES`` is the sizing parameter. The RTL accepts it within 1 to 3, and it
is set to the value whose placed cell count comes nearest 48,000. The
counts of the first synthesis at each lane value, and of the placement at
two lanes, are given in the table below.

=====  =================  ================
Lanes  Synthesized cells  Placed instances
=====  =================  ================
1      19,518             not placed
2      30,093             36,930
3      40,306             in Run 001
=====  =================  ================

A lane adds about 10,400 cells. Two lanes fall 11,070 instances short of
48,000. The placed count at three lanes comes nearer and is recorded in
Run 001: Three Lanes at Placement, so ``LANES`` is 3.

The size target is the estimate itself, about 48,000 standard cells, and
it is reported as the placed count. The sign-off limits plan the same
48,000 cells, and the sign-off size check holds the synthesized netlist
within 1.5 times that, at most 72,000 cells.

Two lanes already match the fill port, so a third lane adds no throughput.
It gives each lane four spare cycles between lines, and latency and
verdict order are the same. One lane would take a line every 8 cycles and
miss the throughput target.

10 Timing Exceptions
====================

Each exception in the constraints has a comment right above it that gives
its reason. This holds for false and multicycle paths, maximum and minimum
delays, case analysis, disabled arcs and clocks created on inner pins. No
exception is a blanket over ports, instances or clocks.

The design needs no multicycle or false path inside one clock. One that is
added later must come with a formal proof or a testbench assertion showing
that the path is never used in one cycle, and its comment names that proof
or assertion.

Paths between ``clk`` and ``ring_clk`` are asynchronous. Each direction is
bounded by ``set_max_delay -ignore_clock_latency`` of 0.889 ns, one period
of ``clk``, and its hold check is removed by ``set_false_path -hold`` on the
same paths. The reset inputs are asynchronous too, and the wire from each to
the first flop of its synchronizer is bounded in the same way, to one
``clk`` period past the port's outside budget. No full false path or clock
group is used, because it would remove the bound.

Each held bus (the write command towards ``clk``, the snapshot towards
``ring_clk``) is launched with its toggle and held until the toggle is
acknowledged. The receiver captures it behind a two-flop synchronizer, at
least two periods of its own clock after the launch, so a bound of one
``clk`` period leaves the bus settled when it is sampled. The crossings use
three schemes: a two-flop synchronizer on a toggle or a level, a held bus
qualified by such a toggle, and the reset synchronizer.

``scan_en`` is set by case analysis to 0 in func and to 1 in shift. The
static strap ``ring_node_id`` is timed as a ring port, and has no exception.

11 Verification
===============

The specification and a Python reference model (``model/``) come before the
RTL. The self-checking testbench is written from Cunene-FIC Interface and
not from the RTL. Its runs are listed in the table below.

==================  ==========================================================
Run                 Drives
==================  ==========================================================
``test=workload``   fills at full rate and a branch every cycle, both offered
                    through the key expansion, prints
                    ``fill_cycles_per_line`` and ``branch_cycles_per_check``,
                    gives the activity for power
``test=integrity``  tampered, replayed and spliced lines, lines and targets
                    just outside the window, every slot of 12 bitmap words,
                    gaps between beats, then under two more keys and
                    complementary bases a walk of every address and chunk
                    bit through each lane, with tag words at two rows of
                    every bank
``test=dup_id``     four lines of one ID back to back, starts at 0, 4, 8
                    and 16, first beats on both sides of an earlier line's
                    end
``test=enable``     enables refused during the clear, without a base and
                    with a zero key, with nothing locked, writes after the
                    enable dropped and counted, a main reset and then an
                    enable with no key write
``test=counters``   reads across counter carries, saturation of the branch
                    counter, the protocol counter past 16,384, clearing by a
                    main reset
``test=ring``       frames for other nodes, wrong lengths, reserved bits and
                    groups, over-long writes of every group and right-length
                    writes just after them, a ring reset at each of the 19
                    bytes of a tag write, a frame in the first cycle after a
                    ring reset
``test=reload``     key and base written during the clear and applied at
                    once, the key frame started in the main reset, a table
                    write held by the clear, a second write and a status
                    read behind it, a reload with other tags after a main
                    reset
``test=resets``     a main reset in mid-line with valid held high, a ring
                    reset in mid-traffic, both resets at minimum length,
                    access in the first cycle after each, counter reads
                    decoded as a main reset takes effect, at 24 offsets
``test=cdc``        a main reset at 31 offsets and a ring reset at 11
                    offsets around a window base write, which must take
                    effect whole or not at all
``test=random``     mixed traffic and ring accesses against the
                    scoreboard, with seeds 1, 2 and 3
==================  ==========================================================

The reload test's two openings are timed to fit the table clear at every
main period that the project builds, 0.750 ns and 0.889 ns. The clear takes
256 main cycles after ``rst_n`` rises, 192 ns at 0.750 ns and 227.6 ns at
0.889 ns, and a ring byte takes 10 ns.

* Key and base during the clear. The key frame (11 bytes) is queued as the
  main reset falls, so it starts while ``rst_n`` is held low for its
  4 ``ring_clk`` cycles and ends about 88 ns after ``rst_n`` rises, past the
  60 ns in which Cunene-FIC Interface, section 8.2, leaves the outcome of a
  write open. The base frame (6 bytes) follows 2 idle cycles later and
  ends about 168 ns after the rise. Both are applied at once, and when the
  clear ends the status reads 0x1C, the base reads back and the counters
  read 0.
* A table write held by the clear and a second write dropped. The bitmap
  write starts 2 cycles into the main reset and ends about 89 ns after the
  rise. The control write that is dropped as pending follows it with one
  idle cycle and ends about 139 ns after the rise, and the status read that
  must show bit 5 comes last, decoded about 179 ns after the rise, before
  the held write is applied at the end of the clear.

Release 1.1's bench queued the key frame only after the main reset had
risen, so its base write ended about 208 ns after the rise. Its control
write came behind the status read and ended about 189 ns after the rise,
less than 6 main cycles before the clear's end at 0.750 ns. Both fit the
227.6 ns clear at 0.889 ns but not the 192 ns clear at 0.750 ns, where the
bench stopped on its own sequence checks ("bench sequence: clear over before
the key and base writes", and, once that was mended, "a write completes as
a held table write clears"). The bench keeps both checks, so a write that
ends too late still stops it. The case ``tests/cases/reload_sequence_bad.py``
(``make reload-bad``) shows this with the writes delayed by 8 ring cycles
and with each of release 1.1's two sequences, and its copies of the bench
print the figures above at both periods (Run 019).

The ring crossing bench (``tb/ring_crossing_tb.sv``, ``make sim-crossing``)
has a top and a run list of its own, because the main bench is held. Its
run ``test=alarm_reset`` ends a malformed frame for this node, and one for
another node, at each of the 4 ring edges from the first that samples
``ring_rst_n`` low, and checks that each of the first three counts one
protocol alarm and the fourth none. Its run ``test=snapshot_reset`` applies
main resets at 8 phases against ``ring_clk``, with and without a ring
reset, after loading the block and counting alarms, and checks every read
during and after each reset. A main reset cannot tear a read in a
simulation of the RTL, so that run rests on the assertion
``held_with_request``. Its run ``test=write_reset`` ends a window base write
for this node at each of the same 4 edges, over a base that was written and
read back before it, and checks 1 µs later that the first three write the
new base and the fourth leaves the old one, with no protocol alarm. Its run
``test=held_table_reset`` ends a bitmap write about 85 ns after a main reset
rises, so that the write is held for the table clear, and a ring reset is
first sampled 2 ``ring_clk`` edges after the frame ends. After the clear the
block is loaded and enabled, and a branch check at a slot that the write
sets must abort and count a branch alarm, while without the ring reset the
same check passes.

Every run fails on a copy of the RTL with the three faults that the
crossing had before its mends (``make crossing-bad``): the two mended in
release 1.6 and the loss of a write whose frame ends at the third of the 4
edges. That copy also loses the held table write, so
``test=held_table_reset`` fails there only on the assertion
``held_with_request``. The same case therefore applies a second copy, in
which a ring reset no longer drops a command that waits for the clear, and
``test=held_table_reset`` fails on it with the branch check passing.

A run that prints ``fill_latency`` or ``branch_latency`` measures it
only on requests without contention. All twelve runs passed in the
sign-off run at commit 4fe35da (Cunene-FIC Design Review, section 1).
Sign-off runs the level ``cunene_fic`` in the modes func and shift. The
project's own scripts cover the scan shift simulation through all nine
chains, the four-state check after reset, the clock report, the Vt mix, the
hold-buffer share and the floorplan and scan targets. The four-state check
starts from an unknown state and applies both resets in the orders that
Cunene-FIC Interface, section 8.2 allows (Cunene-FIC Design Review,
case V1).

12 Release 1.1: Strict Window
=============================

12.1 Function
-------------

Code outside the protected window is not authenticated, so release 1.1 lets
the secure boot loader ask that fills and branch targets outside the window
abort. Control bit 1 is ``strict``, taken from the write that is accepted as
the enable and cleared only by a main reset. In strict mode a line outside
the window aborts and counts a fill alarm, and a target outside the window
aborts and counts a branch alarm. Status bit 6 shows ``strict``. The rules
are given in Cunene-FIC Interface, sections 3.4, 4, 6.1 and 6.2, and the
enable value of each setting in Cunene-FIC Integration Notes, section 6.

A line outside the window still takes a lane and is hashed, so verdict
order, fill latency and throughput are unchanged. A branch verdict still
comes exactly 4 cycles after its check. The change needs no new port, pin,
macro or clock, and it keeps the outline and the pin order.

12.2 Logic
----------

Each change is made at the register with the smallest fan-in cone, because
every cone that the ECO changes is swept and placed again (section 12.3).
The registers that change or are added are given in the table below, by
their RTL names.

=======================  =======================  ================================
Register                 Module                   Release 1.1 logic
=======================  =======================  ================================
``fill_verdict_pass``    ``fic_verdict_tracker``  ``!duplicate && (in_window ?
                                                  match : !strict)``
``alarm_fill``           ``fic_verdict_tracker``  ``valid && !duplicate &&
                                                  (in_window ? !match : strict)``
``stage2_in_window``     ``fic_branch_checker``   ``stage1_in_window | strict``
``strict`` (new)         ``fic_cfg_regs``         bit 1 of the accepted enable
                                                  write, 0 in main reset
``snapshot_held[75]``    ``fic_ring_cdc``         ``strict``, main domain
(new)
``ring_snapshot[75]``    ``fic_ring_cdc``         ``snapshot_held[75]``, ring
(new)                                             domain
=======================  =======================  ================================

The branch verdict registers (``verdict_pass`` and ``alarm_branch``) read
the 512 read-data pins of the bitmap banks through the bank and bit
selects, a cone of several hundred cells on the SRAM-to-register path that
holds the branch latency at 4 (section 7.5). Their cone must not change,
and neither must the bank requests. Instead ``stage2_in_window``, which
carries the in-window flag into the verdict stage, takes ``strict`` as
well, while the bank requests and the bank select of the read path keep
the real in-window flag. In strict mode a target outside the window thus reads no bank, finds
its bit at 0 and aborts with a branch alarm, in the same 4 cycles. The fill
verdict and alarm registers each take one more term, in cones of a few
tens of cells.

The snapshot was 75 bits wide with no spare, so status bit 6 adds one bit
to the held snapshot in each domain. The new bit is bit 75, at the top of
the snapshot, so that every older bit keeps its register and its name. It
crosses with the rest of the held snapshot, under the same scheme and bound
(section 10). ``strict`` changes only while the block is not active, but it
is timed as an ordinary register, with no exception. The change thus adds
three registers, two in the main domain and one in the ring domain, and
removes and renames none.

12.3 Implementation
-------------------

The change is made as an ECO on the routed database of release 1.0. The
release 1.0 RTL, scripts and constraints stay as they are, so that ``make``
still rebuilds the release 1.0 database. The change to the RTL, the
reference model and the testbench is carried as a patch in ``eco/``, which
``make`` applies to a copy in the build folder.

The copy is synthesized, and the fan-in cones of the changed registers
replace the old ones in the routed database, found by register name. New
cells are placed in free sites with every existing cell locked. The new
registers are scan flops, stitched into an existing chain of their own
clock, and each new clock sink joins the tree at a nearby buffer of its own
gate or of the root branch. The ECO writes a new scan chain table from its
own database (lengths, order and data sense), which the scan shift check
and the hand-off read in place of the table written at global placement.
The changed nets are routed incrementally, and the fill and the GDS are
made again.

The ECO has a sign-off configuration of its own, with the same locked
limits as release 1.0, its own targets on the size of the change, counted
as cells added plus cells removed, and a frozen table against the release
1.0 database. That table keeps the outline, the pins and their order, and
the placement of every cell but those that the ECO adds or removes and the
fill cells that they replace, each listed with its reason. Release 1.1 is
made from the ECO database, and every hand-off view is rebuilt from it.

12.4 Verification
-----------------

The reference model and the testbench take the change with the RTL. Every
bench run must write control bit 1 on purpose, because the release 1.0
bench wrote random values into bits 7:1 of its enables. The runs
``test=strict`` and ``test=strict_workload`` are added for lines and
targets outside the window in both settings, with random values in bits
7:2. The sign-off command takes at most 12 bench runs, so in release 1.1 a
run may name several tests, with a main reset between them, and
``test=enable,reload`` and ``test=resets,cdc`` each run two tests of
release 1.0 in full. The 12 runs of release 1.1 are listed in the table
below.

==============================  ===============================================
Run                             Contents
==============================  ===============================================
``test=workload``               workload, strict at 0
``test=integrity``              line integrity, strict at 0
``test=dup_id``                 fill ID already in flight
``test=enable,reload``          enable rules, then table reload
``test=counters``               alarm counters and saturation
``test=ring``                   ring frames and chain
``test=resets,cdc``             each reset alone, then the crossing
``test=random`` (seeds 1 to 3)  random traffic, three runs
``test=strict``                 verdict table and branch rule in both settings,
                                control writes, resets and counts
``test=strict_workload``        workload with strict at 1, counts and
                                throughput
==============================  ===============================================

The checks that cover the change are given with their cases in Cunene-FIC
Design Review, section 5.

13 Release 1.2: the 1.333 GHz Grade
===================================

13.1 Product
------------

Release 1.2 adds a faster grade of release 1.1 for a cluster whose fetch
unit runs at 1.333 GHz. The grade has release 1.1's function, ports and
cycle behaviour, strict window included, and is built from release 1.1's
sources (the patch ``eco/strict.patch`` applied to the release 1.0 RTL)
with no change of RTL. It is a drop-in for release 1.1: the same outline
(264.708 x 166.320 um), the same pins at the same places in the same order,
signals on M1 to M7 and power on M8 and M9, so the chip floorplan does not
change between the grades. Its names are those of release 1.1; its
sign-off configuration and locked limits are ``cunene_fic_1333``. Release
1.1 stays as it is at 1.125 GHz and keeps building, and release 1.2 holds
both grades. Cunene-FIC Interface, section 13 states that the grade's ports
and cycle behaviour equal release 1.1's.

13.2 Targets
------------

The targets of the grade are given in the table below. Each figure not named
is that of release 1.1 (section 8). The port budgets are the fetch unit's
delays outside the block, which abuts it on the same floorplan, so they stay
in picoseconds and the block's share of each port cycle shrinks by the full
139 ps (Cunene-FIC Design Review, case G1).

===================================  ====================================================  ==========================
Target                               Limit                                                 Checked by
===================================  ====================================================  ==========================
Main clock                           750 ps (1.333 GHz) at SS, 0.63 V, 100 C, 5% OCV;      sign-off timing
                                     hold at SS and FF
Clock uncertainty                    27 ps setup, 8 ps hold                                sign-off timing
Fill, branch and output budgets      400 ps, 355 ps and 445 ps outside the block           sign-off timing
Ring ports, ring clock, scan shift   4 ns, 100 MHz asynchronous, 200 MHz on both clocks    sign-off timing
Clock tree                           insertion at most 350 ps, skew at most 80 ps over     clock report
                                     main flops and SRAM clock pins, built with the
                                     45 ps bound of release 1.0
SRAM clock latency tolerated         at least 14 ps (tag banks) and 10 ps (bitmap banks)   SRAM latency search with
                                     at SS and FF, bitmap read setup counted               its floor
SLVT cells, hold buffers             at most 25% of cells; under 10% of cell area          Vt mix, clock report
Static IR drop                       3% per rail, with 5.93 mW per 256x128 and 3.56 mW     sign-off IR check
                                     per 256x64 macro (estimates)
Fill and branch latency              11 and 4 cycles, as release 1.1                       bench latency figures
Throughput                           4 cycles a line (21.3 GB/s), 1 cycle a check, in      ``test=workload``,
                                     both strict settings                                  ``test=strict_workload``
Footprint                            outline, pins, their places and order of release 1.1  sign-off ``frozen`` check
Size                                 about 48,000 cells (at most 72,000 synthesized)       sign-off size check
===================================  ====================================================  ==========================

13.3 Budgets at 750 ps
----------------------

The budgets below are derived as in section 7.3, at the slow corner with 5%
OCV and the uncertainty, from the mean clock arrival for the ports. The SRAM
read rests on the fake macro view, typical only, with its delays derated by
10% early and late in the constraints, so its budget is an estimate.

==============================  ==============  ==============================
Path                            Budget          Derivation
==============================  ==============  ==============================
Register to register, local     602 ps          750 less 27 uncertainty, 66
                                                clock to output, 25 setup and
                                                30 OCV (SDFHx1, LVT, SS)
Across the block's depth        about 577 ps    602 less a further 25 ps of
                                                OCV on unshared clock
SRAM to register                436 ps          750 less 27, 240 read (218 ps
                                                + 10%), 25 setup and 22 OCV
Register to SRAM pin            577 ps          750 less 27, 66, 50 SRAM setup
                                                and 30 OCV
Fill inputs                     298 ps inside   750 less 400 outside, 27 and
                                                25
Branch inputs                   343 ps inside   750 less 355 outside, 27 and
                                                25
Verdict and ready outputs       212 ps inside   750 less 445 outside, 27 and
                                                66
Ring ports                      4 ns outside    on ``ring_clk``, unchanged
Port registers                  37 ps or 5%     of the period, from the mean
                                                clock arrival
==============================  ==============  ==============================

The resets keep their rule: the path from each reset input to the first
stage of its synchronizer is bounded to one main period past the port's
budget, now 750 ps for ``rst_n`` and 4,750 ps for ``ring_rst_n`` in
functional mode, and 2,750 ps for both in shift mode, where the main period
of the shift constraints is 750 ps. The chip's budgets from these bounds are
given in Cunene-FIC Integration Notes, section 4.5.

13.4 Path classes
-----------------

At 889 ps the sign-off of release 1.1 has its worst setup endpoints at SS in
the four classes of the table below. Moving to 750 ps takes 139 ps from each,
which gives the estimate before any new work. The figures of release 1.1 are
read from its sign-off run in Run 013, those of the grade from its sign-off
runs in Runs 014 to 017, by ``scripts/path_classes.py``, which takes the worst
endpoint of each class from the sign-off's endpoint table.

=========================================  ===========  ===========  =========  =========
Class                                      Release 1.1  Estimate at  Grade,     Grade,
                                           at 889 ps    750 ps       Run 014    Run 017
=========================================  ===========  ===========  =========  =========
Bitmap read to slot select to              +124.9 ps    -14 ps       +48.8 ps   +72.1 ps
``alarm_branch`` and the branch verdict
``fill_valid`` to the beat enables         +129.2 ps    -12 ps       +34.6 ps   +100.3 ps
GF(2^64) partial product slices            +148.1 ps    +9 ps        +55.1 ps   +92.6 ps
Key power issue to each lane's operand     +148.2 ps    +9 ps        +89.9 ps   +117.7 ps
=========================================  ===========  ===========  =========  =========

The plan's estimate for the fill class, -12 ps, came from a slack of
+126.7 ps; the sign-off endpoint table of release 1.1 gives +129.2 ps for
``fill_valid`` to ``fill_beat_data[15]``. The grade's first implementation
(Run 014) is a new synthesis at 750 ps and new placement, tree and routing,
so every class is better than the estimate, which only subtracts the
period.

13.5 Vt and hold plan
---------------------

Every cell is LVT unless its cone is chosen for SLVT by slack, and the SLVT
share may not exceed 25% of cells. Synthesis maps to LVT alone. From the
floorplan on, the flow reads the LVT and SLVT cell LEFs and Liberty at every
corner that a stage times (``FLOW_VTS``). Each repair of a stage runs in
LVT first; then a second setup repair, which may choose SLVT, changes only
cells of the paths still short of a 60 ps setup margin (``FLOW_VT_SETUP``
and ``GRADE_VT_MARGIN``), so SLVT goes cone by cone to the paths that timing
shows short, never as a blanket swap. Hold repair never chooses SLVT. RVT
is not used: the hold buffers stay under 10% of cell area in LVT.

The fill port registers are caught between setup and hold (Cunene-FIC Design
Review, case G2): ``fill_valid`` reaches the enable of every beat register
and ``fill_data`` its data input, through the same enable mux. In release 1.1
the hold of ``fill_data`` at FF was closed with buffers behind the mux, on
the setup path of ``fill_valid``. In the grade:

- Hold delay for the fill and branch inputs goes on the data leg ahead of the
  enable mux. Each enable mux and its net to the D pin are held from
  detailed placement on (``FLOW_PORT_DATA_LEGS``), so hold repair pads the
  data leg: in Run 017 every ``fill_data`` input buffer is a delay cell
  (``HB1xp67``), 120 of the 128 legs have one or two more delay cells ahead
  of the ``AO32x1`` enable mux, and no buffer stands between a mux and its
  register.
- The enable fan-out of ``fill_valid`` takes SLVT at the ECO stage: every
  cell that ``fill_valid`` reaches, up to the registers, except the cells
  that a fill data, address or ID port also reaches (``FLOW_VT_CONE``). The
  data leg and the mux keep LVT and their hold delay.
- The port registers keep their place at the pins and their clock from the
  leaves of the tree, bounded at 45 ps of skew, so their clock stays within
  the port-register budget of section 13.3 from the mean arrival.

The setup and hold of both legs before and after are given in the run
records, and summed up in Cunene-FIC Design Review, case G2.

13.6 Implementation
-------------------

The grade is a full flow from release 1.1's sources in ``build/cunene_fic_1333``
(``make grade``), not an ECO: its own synthesis at 750 ps, floorplan, scan
swap and stitching, placement, tree, routing and a timing ECO stage on the
routed database, then fill and GDS. The floorplan, pin and grid scripts of
release 1.0 are reused with the held outline, the pin table and the grid,
and the macro band, its pairs and channels are those of release 1.0: no
report gave a cause to change them. The grid of release 1.0 holds the static
IR drop at 2.27% with the macro power raised to 5.93 and 3.56 mW (Run 017,
against 2.48% for Run 009's layout at the old power and 3% allowed), so it
was not strengthened. The
slot select logic (the fan-in of ``alarm_branch`` and ``verdict_pass`` that
the bitmap banks reach) is held in a region between the bitmap banks and the
south edge, where the branch verdict registers stay at their pins
(``FLOW_SLOT_GUIDE``). Hold repair after the tree, after global routing and
in the ECO stage also reads the shift constraints (``FLOW_SHIFT_SDC``),
because the chains stitched by location have flop-to-flop links with no
logic between them (case G4). The ECO stage then repairs hold once more
with 24 ps of hold uncertainty at the 16 SRAM clock pins alone
(``ECO_SRAM_HOLD_UNCERTAINTY``), as the compact derivative's does (section
15.6): with the constraints' 8 ps alone, the grade built from the mended
crossing of section 5.4 tolerated 10 ps of tag bank and 8 ps of bitmap bank
SRAM clock latency at FF, under the floors of 14 and 10 ps. Release 1.0's
flow finishes from an ECO stage with the same setting, because release 1.1
and the spare base keep its tree and the spare base's floors bind there.

The first synthesis at 750 ps gave 41,484 cells with 5,736 registers and
the 16 macros (41,468 standard cells in the sign-off's count; release 1.1
had 40,298), within the estimate of about 48,000 and the size check's
bound of 72,000. The floorplan gives 53.43% utilization on the held core and the
placement 53.92% (floorplan check of Run 017).

13.7 Constraints and exceptions
-------------------------------

The grade has its own constraints per mode,
``constraints/cunene_fic_1333.func.sdc`` and
``constraints/cunene_fic_1333.shift.sdc``, which equal release 1.1's but
for the main period of 750 ps, and share the common file. The port budgets
count from the mean clock arrival as in release 1.1. Every exception of
release 1.1 holds again at 750 ps, for the reasons of section 10: the
crossings between ``clk`` and ``ring_clk`` in each direction are bounded by
one main period, now 750 ps, and their hold checks are removed; the reset
inputs are bounded to one main period past their port budgets, and their
hold checks are removed. No multicycle or false path inside one clock is
added. A held bus is still captured at least two main periods after its
launch behind a two-flop synchronizer, so one period of 750 ps still leaves
it settled.

13.8 Verification
-----------------

The grade is judged by release 1.1's bench, the patched copy, at 0.750 ns
from its own design description (``designs/cunene_fic_1333.json``), with
release 1.1's twelve runs. In release 1.2 eleven runs passed, and the run
``test=enable,reload`` stopped in its second test on the bench's own check
of its sequence: the reload test wrote the key and the base over the
100 MHz ring while the table clear ran, and both writes had to end within
the clear's 256 main cycles after the main reset. At 0.750 ns the clear
lasts 192 ns and the base write ended about 208 ns after the rise, so the
bench reported "bench sequence: clear over before the key and base writes"
before it judged the design. The run, and the coverage, mutant and
gate-level checks that need it, stayed open in release 1.2.

Release 1.2.1 mends the bench, not the design: the reload test's two
openings are timed to fit the clear at 0.750 ns and 0.889 ns (section 11),
and the rest of the bench, its run list and the patch stay as they were.
All twelve runs then pass at 0.750 ns on the RTL and on the synthesized and
final netlists, and the coverage and mutant checks run on the grade's
configuration as on release 1.1's. The random start of the grade runs the
twelve runs from three drawn power-up states at 0.750 ns with no listed
miss.

14 Release 1.3: Spare Base and Identity Read
============================================

14.1 Product
------------

Release 1.1 holds no spare cells, so any later fix to it would need a new
base layer set. Release 1.3 gives release 1.1 a spare-cell base and makes
the first metal-only change on it, a read of the block's identity and
revision over the ring (Cunene-FIC Interface, section 6.4). Releases 1.0,
1.1 and the 1.333 GHz grade stay as they are and keep building byte for
byte. The grade gets no spares in this release. The two new configurations
are given in the table below.

=====================  ===============================  ===============================
Configuration          Layout                           Built from
=====================  ===============================  ===============================
``cunene_fic_spare``   release 1.1 with spare cells     ECO on release 1.1's routed
                                                        database
``cunene_fic_ident``   first metal revision, with the   metal-only ECO on the spare
                       identity read                    base's routed database
=====================  ===============================  ===============================

Both are signed off with release 1.1's locked limits, in modes ``func`` and
``shift``, and keep release 1.1's outline, pins, pin order and ports, so the
chip floorplan does not change.

14.2 Spare plan
---------------

The spares stand in groups, each of the same mix, so that a later change in
any unit finds every type nearby. The mix of one group is given in the
table below. Every spare is an LVT cell of a drive that the logic around
it uses.

==================  =====  ===================================================
Cell                Count  Inputs tied to
==================  =====  ===================================================
``INVx1``           2      TIELO
``INVx2``           2      TIELO
``BUFx2``           1      TIELO
``BUFx4``           1      TIELO
``NAND2x1``         3      TIEHI
``NOR2x1``          3      TIELO
``AOI22x1``         2      TIELO
``OAI22x1``         2      TIELO
``XOR2x1``          1      TIELO
``XNOR2x1``         1      TIELO
``SDFHx1``          1      TIELO (D, SI, SE and CLK)
``TIEHIx1``         1      --
``TIELOx1``         1      --
==================  =====  ===================================================

Every input is tied to its group's tie cells by a routed wire on M2 to M4,
every output is left open, and every cell is named ``spare_gNN_TYPE_K``
(tie cells ``spare_gNN_tiehi`` and ``spare_gNN_tielo``) and set
dont_touch. Each output is therefore at a defined level.

The groups stand at a regular pitch of 42 um over the area that the logic
occupies, the macro channels included, which leaves no logic cell more than
about 30 um from a group. The ring node, the crossing, the configuration
registers and the verdict tracker get twice that density, because late
changes fall there most often: each cluster of their registers gets its own
grid at a pitch of 29.7 um (42 um divided by the square root of 2). A grid
point that would fall in a macro moves to the middle of the nearest
channel. Where a logic cell is still beyond 27 um of a group centre (the
die's edges beside the control grid), one group is added at the middle of
the cells out of reach. This gives 38 groups: 22 on the grid, 11 over the
control logic and 5 for reach. Pitch, mix and these rules were fixed before
the identity change was mapped, and the base is not tuned to it.

=====================================  ==========================================
Figure (spare report, Run 021)          Value
=====================================  ==========================================
Groups                                 38
Spares, tie cells not counted          722 (1.54% of 46,800 placed logic cells)
Tie cells                              76
Largest distance, logic cell to the    27.8 um (limit 30 um)
nearest spare of each type
Largest distance, control register to  19.1 um (limit 21 um)
the nearest spare of each type
=====================================  ==========================================

The plan counts logic cells as placed, hold and tree buffers included, so
1% is 468 cells and the minimum count is the larger of 400 and that.

The spare flops' clock pins are tied low, not put on a leaf net of the
tree. Release 1.1 meets hold at FF by 3.4 ps and tolerates only 10 ps of
bitmap SRAM clock latency, and a sink added to a leaf net moves the leaf's
arrival, so a tied clock keeps the tree, its sinks and its report exactly
as released. A later change that uses a spare flop moves its clock pin from
the tie to a nearby leaf net on M2 to M4, chosen by its hold margin at FF and
never a port register's leaf or a bank gate output, and that change is timed
with it. The spare flops are on no scan chain, and the scan chains of
release 1.1 stay as they are.

14.3 Spare base implementation
------------------------------

The base is a scripted stage on release 1.1's final database
(``flow/spare.tcl``). The fill is taken out and every released cell locked.
The group places come from ``scripts/spare_plan.py``, which also blocks
every free site round a group under released wiring on M1 or M2, because a
spare there would find its pins shut in by wiring that the change must not
touch. The legalizer then places each group in the free sites round its
place, inside the ring region where a group lies in it. The tie nets are
routed in a scratch session opened from the DEF (``flow/held_route.tcl``),
in which every other net is made special, its wiring copied shape for shape
into special wires, so that the router can neither rip up nor move it. Only
the tie nets are routed, on M2 to M4, and their wiring is spliced into the
placed DEF (``scripts/splice_routes.py``). Released fillers come back where
no spare stands, with their names, and the finish stage fills the rest and
writes the GDS. Where the router still finds a pin shut in, or a violation
at a spare, that spare's site is blocked and the stage runs again, up to
eight rounds; the base of Run 021 routed in the first.

14.4 Metal-only rules
---------------------

A metal revision of the spare base may change V1, M2, V2, M3, V3 and M4
only. Every cell, fill included, keeps its master and place, and M1 and V4
up to the top layer stay as they are. A changed net is cut only at its
segments on M2 to M4 near the pins that change, so its wiring on other
layers stays, and only the new or changed nets are routed, in a scratch
session with every other net held. A revision uses spare cells by type and
distance, and changes no cell's master.

The identity change lies in the ring domain alone: frame decode, the length
check, the read word and the replace condition of the ring node. The
identity byte (0xC1) is fixed, so its bits come straight from the group 6
select. Each of the 8 revision bits enters the read word through its own
gate input on a spare tie, over a wire that can be moved to the other tie
on M2 to M4 alone, so a later metal revision sets any revision bit with no
new cell. Synthesis would fold these constants away, so the change is a
netlist delta in the spare types, proved by the equivalence checks against
the synthesized RTL of release 1.3. The RTL takes the revision as the
parameter ``REVISION`` of ``cunene_fic``, and the delta takes the same
value. Bits 7:4 of the revision count base layer sets (1 for the spare
base) and bits 3:0 metal revisions (1 for the first).

The metal revision is a scripted stage on the spare base's final database.
``scripts/ident_delta.py`` places the delta on spare instances, each gate on
the nearest free spare of its type to the cells that it joins, and proves
the patched netlist against the synthesis of the revision, every endpoint
with the solver, since random patterns do not reach a group 6 frame.
``flow/ident.tcl`` makes the plan's connections in the database, and
``scripts/ident_wires.py`` takes the changed nets' wiring in hand. A changed
net whose wiring lies on M2 to M4 alone is taken up and routed anew. A net
with wiring above M4 keeps it: the branch to a pin that leaves it is cut
back on M2 to M4 to the first junction or held via, and a pin that joins it
gets a tap, a net of its own in the scratch session from the pin to a
window on the nearest M2 to M4 wire of the held net, or to the via pad that
a cut left bare. ``flow/held_route.tcl`` routes the changed nets and the
taps on M2 to M4 with every other net held, and leaves a hole in the held
wire round each window. The router's violations between a tap and its host
at the window are the session's own, since the two are one net in the
layout that is kept, and ``scripts/tap_violations.py`` fails on any other.
The taps' wiring joins their hosts' when the routing is spliced in.
``scripts/metal_diff.py`` lists the shapes changed by layer and the routed
length of every changed net, and fails on a change outside V1 to M4.
``scripts/mask_diff.py`` compares the revision's GDS with the spare base's
for every layer and datatype of the kit's layer map, with the cells
flattened and the shapes merged, and writes the mask change list. It fails
on a change outside V1 to M4, on a layer that cannot be read and on a layer
that the map does not name.

14.5 Targets
------------

The targets of release 1.3 are given in the table below. Each figure not
named is that of release 1.1.

=========================  ==================================  ==================================
Target                     ``cunene_fic_spare``                ``cunene_fic_ident``
=========================  ==================================  ==================================
Sign-off                   SIGNOFF PASS, release run PASS      the same
Frozen against             release 1.1's final layout          the spare base's final layout
Kept                       outline, pins, pin order, ports,    base layers (every cell, fill
                           clock tree, every released cell     included), outline, pins, pin
                           in its place with its master        order, ports, clock tree
Cells added, removed,      spares and tie cells added, no      none
moved, resized             hold buffer, none removed, moved
                           or resized
Layers changed             routing near the tie wires          V1 to M4 only
Timing, power, IR          within the record's bounds of       main-domain figures within 2 ps
                           release 1.1, hold at FF met in      of the spare base's, ring domain
                           both modes                          met
Clock report at SS         insertion and skew within 2 ps of   equal to the spare base's
                           265.1 and 57.1 ps, under 350 and
                           80 ps
SRAM clock latency         at least 14 ps tag and 10 ps        the same
tolerated                  bitmap
Function                   release 1.1's bench, unchanged      release 1.1's bench with the
                                                               identity tests; equivalence with
                                                               the synthesized RTL of release 1.3
Own checks                 every check of release 1.1          the same
=========================  ==================================  ==================================

14.6 Verification
-----------------

The identity patch (``eco/ident.patch``, applied after ``eco/strict.patch``)
changes the ring node's RTL, the reference model and its tests, and the
testbench. The bench's ``ident`` test runs in the line
``test=ring,ident``, after the ring test and a main reset, so the bench
keeps twelve runs. It reads group 6 with zero, all-ones and random
placeholders and indices, sends every wrong payload length up to over-long
frames, group 6 writes of every length, group 7 reads and writes and frames
with reserved bits set, reads during a main reset and after a ring reset
alone, and checks the protocol alarm counter after each. It takes the
expected revision from the design's parameter. On release 1.1's RTL it
stops at the first identity read ("identity read at index 0000 with
placeholders 0000 gives 0000, expected 11c1").

15 Release 1.4: the Compact Derivative
======================================

15.1 Product
------------

Release 1.1 was laid out at the 53% starting utilization, and about half of
the area under its macro band is empty. The compact derivative
``cunene_fic_compact`` implements release 1.1's function again on an
outline at least 20% smaller, for a chip floorplan with less room for each
cluster's checker. Function, ports, names, clocks and modes are release
1.1's: the strict-window patch applied to a copy of the sources, with no
RTL change and three lanes, so the fill verdict comes 11 cycles after the
last beat, the branch verdict 4 cycles after the check, one line every 4
cycles and one check a cycle. The 16 macros are release 1.1's. The
derivative is judged by release 1.1's locked bench and signed off with its
own locked limits, which equal release 1.1's but for the die area goal of
at most 35,220 um2. Releases 1.0 to 1.3 stay as they are and keep building
byte for byte.

The derivative is a new base layer set, so it carries spare groups from the
start (section 15.5).

15.2 Outline
------------

The outline is set on the site and row grids with release 1.1's margin of
1.08 um, as the table below derives. ``flow/compact.tcl`` holds it, and the
floorplan check (``make floorplan-check-compact``) holds it and no other.

=====================================  ======================  =====================================
Item                                   Value                   Derivation
=====================================  ======================  =====================================
Site and row                           0.054 x 0.270 um        the kit's ``asap7sc7p5t`` site
Core                                   235.224 x 146.070 um    4,356 sites by 541 rows
Die                                    237.384 x 148.230 um    core and 1.08 um on each side
Die area                               35,187.4 um2            at most 35,220 um2; release 1.1's
                                                               44,026 um2 less 20.1%
Aspect                                 1.610:1 core,           long edges north and south
                                       1.601:1 die
Utilization at the floorplan           66.54%                  cells with the scan growth, taps
                                                               and macros over the core
                                                               (floorplan check)
Utilization placed                     67.63%                  the same after placement, with
                                                               the spares
Utilization routed                     68.5%                   cells, spares, taps and macros of
                                                               the final layout over the core
=====================================  ======================  =====================================

15.3 Macro band, channels and grid
----------------------------------

The band follows release 1.1's rules (section 6.2): six pairs across the
core, four of tag banks and two of bitmap columns in two tiers, each pair a
mirrored macro with its pins east, a pin channel and a plain macro with its
pins west, backs abutting, read data at the south end. The channel width
is the core width less twelve macro widths, shared by six and rounded down
to the 0.048 um M5 pitch: 5.76 um, against 10.272 um in release 1.1. Rows
stop 1.0 um short of each pin edge, so a channel row is 3.76 um long, and
2.0 um under the band, which leaves about 60 um of rows under it (80 um in
release 1.1).

Release 1.1's M5 straps stand in pairs every 5.40 um, and a 3.76 um row can
fall between two pairs, which would leave it, and the registers, bank gates
and hold buffers on it, off the grid (design review C1). The pairs repeat
every 39.2 um (two macros and a channel), so the derivative's M5 straps
repeat every 5.60 um, a seventh of that, from an offset of 2.716 um, which
puts a VSS and VDD pair at the centre of every channel: the first channel
runs from 17.812 to 23.572 um and its pair stands at 20.596 and 20.788 um.
M1 and M2 rails, M6 straps every 5.40 um, the M8 and M9 mesh and the macro
connections on M4 and M5 are release 1.1's. The floorplan check fails on
any row, in a channel or not, that a VDD strap and a VSS strap on M5 do not
both cross, and ``make floorplan-bad-compact`` shows it failing on the
derivative's floorplan with the straps moved back to release 1.1's pitch.

15.4 Pins
---------

The pins keep release 1.1's edges, groups, order, layers and pitch, from
the same pin table (``flow/pin_table.csv``), whose offsets count from the
middle of each edge. The groups therefore move with the shorter edges, as
the table below gives (table positions; the placer puts each pin on its
track within 0.05 um). Signals use M2 to M7, and M8 and M9 carry power.

=============================  ====  =====  ====================  ====================  ==========
Group                          Edge  Pins   Release 1.1, um       Compact, um           Offset, um
=============================  ====  =====  ====================  ====================  ==========
Fill ingress and verdict       S     172    x 48.274 to 130.354   x 34.612 to 116.692   x -13.662
``clk``, ``rst_n``             S     2      x 132.354, 134.354    x 118.692, 120.692    x -13.662
Branch verdict and ingress     S     51     x 200.354 to 224.354  x 186.692 to 210.692  x -13.662
Ring                           W     22     y 33.080 to 53.240    y 24.035 to 44.195    y -9.045
Scan                           E     19     y 34.520 to 51.800    y 25.475 to 42.755    y -9.045
=============================  ====  =====  ====================  ====================  ==========

The ring and scan pins stay south of the band, whose lowest edge lies at
62.928 um. The sign-off's frozen check holds the pin order against release
1.1's final layout; the outline and the pins' places are new and not held.

15.5 Spare groups
-----------------

The groups have release 1.3's mix, reach and rules (section 14.2): 19
spares and two tie cells a group, a grid over the logic with points in a
macro moved to the nearest channel, a grid at the pitch divided by the
square root of 2 over the control registers, and a group at the middle of
any logic cells still beyond 27 um. The spare base's 42 um grid gave 38
groups (1.54% of the logic cells) on release 1.1's die. The compact die
takes a 35 um grid (control grid 24.7 um), which gives 33 groups, 627
spares or 1.35% of the logic cells in Run 029 and 1.32% in Run 031.

The groups stand in the layout from the start (design review C3). A trial
global placement without them (``PLACE_STAGE=trial``) gives the logic's
places, ``scripts/spare_plan.py --early`` plans the groups over it with
every row site free but the taps', counts each logic cell that the trial
leaves inside the macro band at the nearest place outside the macros
(``--outside-macros``), and puts each group's cells on legal
sites in the rows nearest its place, at most 3.0 um of a row each. The
real global placement then creates them as fixed cells after the macros
and taps (``flow/spare_fixed.tcl``), with their tie nets in the netlist and
every cell and tie net dont_touch, so that placement, the tree, hold repair
and routing see them, and the tie nets are routed with the rest. The spare
flops' D, SI, SE and CLK are tied low and QN is open: the scan stitch
leaves them out, and the placement's hard checks allow unclocked registers
only where each is a spare flop. The same script holds the configuration
and verdict registers in an inclusive region of one 8 um square round each
group's centre, so that each lies within about 6 um of a group whatever
the trial predicted; the ring node's and the crossing's registers stay in
the ring guide. The trial's place of a register is only a guide: one
configuration register moved 42 um between the trial and the final
placement and ended 21.2 um from the nearest XOR2, over the 21 um limit,
before the region was added. The placer closes a region to every other
cell, so the squares are kept small. The spare report is a hand-off view
(``views/compact/cunene_fic_spare_report.txt``).

15.6 Implementation
-------------------

The derivative is a full flow in ``build/cunene_fic_compact`` (``make
compact``): synthesis of the patched copy at 889 ps, floorplan with the
compact outline (``FLOW_OUTLINE=compact.tcl``), scan swap, trial placement
and spare plan, global placement with the spares, scan stitch of nine
chains by location, detailed placement with port buffers, the clock tree
with release 1.0's skew bound of 45 ps, routing and the ECO stage, fill and
GDS. Hold repair reads both modes after the tree, after global routing and
in the ECO stage. A database is saved after each stage.

The SRAM clock latency that the block tolerates at FF is bound by hold at
the SRAM inputs. With the constraints' 8 ps of hold uncertainty alone, the
tag banks tolerated 13 ps, under the floor of 14 ps. The ECO stage
therefore repairs hold once more with 24 ps of hold uncertainty at the 16
SRAM clock pins alone (``ECO_SRAM_HOLD_UNCERTAINTY``), which put 268 hold
buffers at SRAM inputs and lifted the tolerance to 27 ps (tag) and 28 ps
(bitmap).

15.7 Judging a floorplan
------------------------

Global routing counts capacity at the edges of its grid cells and does not
see access to 534 macro pins on M4 beside a 3.76 um row (design review C4),
so each candidate floorplan is judged three ways before the whole block is
routed in detail:

- at placement, by the early sign-off and the floorplan check;
- by the global route after the tree and its repair (``make
  compact-global-route``), its edges over capacity counted in each channel,
  with a congestion picture (``make picture-compact-congestion``,
  OpenROAD's estimate of routing congestion from each net's bounding box,
  RUDY, over the tree's DEF, as a heat map);
- by a detailed route of the macro band alone (``make compact-band-route``,
  ``flow/band_route.tcl``): in a scratch session with the route stage's
  timing views and constraints, every net is routed globally, every net that
  reaches no macro pin is then taken out, and the rest (2,490 nets) is
  routed in detail. ``scripts/channel_report.py`` counts its markers, the
  global route's edges over capacity, the cells, hold buffers and spares,
  their density and the macro pins of each channel.

After the route stage, ``make compact-channels`` gives the same table from
the route stage's own detailed route. The attempts are recorded in Run 025.
A floorplan changes at the cause that a channel shows; three different,
well-founded floorplans that miss the die area goal, each judged so, would
keep that item open with the best figure.

15.8 Targets
------------

The targets of the derivative are given in the table below, from the
requirements' targets for the block and the plan's for the derivative.

================================  ==========================================  ==========================
Target                            Limit                                       Checked by
================================  ==========================================  ==========================
Die area, outline                 at most 35,220 um2, 1.6:1, long edges       sign-off goal, floorplan
                                  north and south                             check
Utilization                       about 68%, recorded                         floorplan check
Pins                              release 1.1's edges, groups and order,      floorplan check, frozen
                                  south pitch 0.48 um                         pin order
Main clock, SS 0.63 V 100 C       889 ps, OCV, 27 ps setup and 8 ps hold      sign-off slack
                                  uncertainty; hold at FF in both modes
Scan shift                        200 MHz on both clocks                      sign-off, scan shift
Port budgets                      fill 400, branch 355, outputs 445 ps,       sign-off
                                  ring 4 ns
Insertion delay and skew          at most 350 and 80 ps over main-domain      clock report, sign-off
                                  flops and SRAM clock pins at SS, TT, FF
SRAM clock latency tolerated      at least 14 ps (tag) and 10 ps (bitmap)     SRAM latency search
                                  at SS and FF
Hold buffers, SLVT, IR drop       under 10% of cell area, at most 25% of      clock report, Vt mix,
                                  cells, within 3% a rail at 5.0 and 3.0 mW   sign-off
                                  a macro
Latency and throughput            11 and 4 cycles, 4 cycles a line, 1 a       sign-off goals (bench)
                                  check
DRC, LVS                          no marker, 7 of 7                           sign-off
Function                          release 1.1's bench, mutants and coverage   sign-off
Spares                            about 1.5% of logic cells, no logic cell    spare report
                                  over 30 um from a spare of each type
Own checks                        every check of release 1.1                  ``make compact-checks``
Sign-off                          SIGNOFF PASS and release run PASS           sign-off command
================================  ==========================================  ==========================

15.9 Verification
-----------------

The derivative is judged by release 1.1's locked bench, the patched copy,
at 0.889 ns from release 1.1's design description
(``designs/cunene_fic_strict.json``), with its twelve runs, mutants and
coverage. Its own checks are release 1.1's: the clock report at SS, TT and
FF with the hold-buffer share, the clock report by macro group, the Vt mix,
the floorplan and scan check with its outline, the scan shift through all
nine chains, the four-state check, the random start from three drawn
states, and the SRAM latency search with its floors, and the spare report.

16 Release 1.5: the Wide-Word Derivative
========================================

16.1 Product
------------

A chip whose memory set offers a 256 x 256 macro in place of the 256 x 128
and 256 x 64 macros takes the checker as the wide-word derivative
``cunene_fic_wide``. The derivative implements release 1.1's function,
ports and cycle behaviour, strict window included, with six
``fakeram7_256x256`` macros in place of release 1.1's sixteen. With three
lanes the fill verdict comes 11 cycles after the last beat and the branch
verdict 4 cycles after the check, and the block takes one line every 4
cycles and one check a cycle. The ring frames, groups and word indices are
release 1.1's, and a ring write still replaces the whole tag or bitmap word
that it names (Cunene-FIC Interface, section 15).

The derivative keeps release 1.1's outline, pins and pin order, so it drops
into release 1.1's place on the chip floorplan. Its names are release 1.1's
(top ``cunene_fic``, clocks ``clk`` and ``ring_clk``, modes ``func`` and
``shift``), and its configuration and locked limits are named
``cunene_fic_wide``. The limits equal release 1.1's but for the macro power
(section 16.7) and the latency goals, which hold the fill and branch latency
at release 1.1's 11 and 4 cycles. The derivative is judged by release 1.1's
locked bench, unchanged. It is a new base layer set, so it carries spare
groups from the start (section 15.5). Releases 1.0 to 1.4 stay as they are
and keep building byte for byte.

16.2 Memories
-------------

The six macros are the ``fakeram7_256x256`` of the ASAP7 platform, four for
the tag table and two for the bitmap. Their properties and the places of
lines and slots in them are given in the table below.

======================  ==========================  ==========================
Property                Tag table                   Bitmap
======================  ==========================  ==========================
Master                  ``fakeram7_256x256``        ``fakeram7_256x256``
Count                   4                           2
Size (um)               33.25 x 84.0                33.25 x 84.0
Macro                   line index 11:10            slot index 16
Row                     line index 9:2              slot index 15:8
Part of the row         quarter, line index 1:0     bit, slot index 7:0
                        (64 bits)
Input pins              266                         266
Clock pin load          25 fF                       25 fF
Clock to read data      218 ps                      218 ps
Setup and hold          50 ps, 50 ps                50 ps, 50 ps
Power at full rate      12.0 mW (estimate)          12.0 mW (estimate)
======================  ==========================  ==========================

Quarter q of a row is bits 64q+63 to 64q. The macro area is 16,758 um2,
against 16,854 um2 for release 1.1's sixteen macros.

The ring addresses both tables by an 11-bit word index w. A tag word is 128
bits, the tags of lines 2w and 2w+1, and a bitmap word is 64 bits, slots 64w
to 64w+63 (Cunene-FIC Interface, sections 3.3 and 4). In these terms a word
lies in the macros as given in the table below.

==============  ==========  ==========  ============================================
Ring word       Macro       Row         Part of the row
==============  ==========  ==========  ============================================
Tag word w      w[10:9]     w[8:1]      half w[0], bits 255:128 when w[0] is 1
Bitmap word w   w[10]       w[9:2]      quarter w[1:0]
==============  ==========  ==========  ============================================

All 523 signal pins of the macro lie on M4 along its 84 um west edge, at a
pitch of 0.144 um. ``rd_out`` takes the lower 37 um (y = 0.048 to 36.792 um)
and ``wd_in`` the next 37 um (y = 39.744 to 76.488 um), and ``addr_in``,
``we_in``, ``ce_in`` and ``clk`` lie at the north end, ``clk`` last at
y = 83.712 um. VDD and VSS are M4 bars, 0.096 um wide, across the macro's
width, and they alternate every 0.384 um. The macro blocks M1 to M4, so M5
to M7 cross over it.

The macro's views are typical only, like those of release 1.1's macros, so
every figure that rests on them is an estimate, and the constraints derate
the instances of this master by 10% (section 4). A write replaces the whole
word, and in the cycle of a write the read port returns the old word. The
platform's simulation model ORs a write into the old word and drives
``rd_out`` unknown after an edge with ``ce_in`` low. The project therefore
simulates the macro with its own model in ``rtl/wide/models/``, which
replaces the word, holds ``rd_out`` while ``ce_in`` is low and starts from
unknown contents.

16.3 Read-modify-write
----------------------

The macro has no write mask, and a ring word fills only half or a quarter of
a row, so a ring table write is a read-modify-write of its row. The write
data register of the macro pair, in its pin channel, takes the ring word in
its half or quarter, then the rest of the row from the read word, and the
merged row is written back. The steps are given in the table below, with the
write command of the configuration registers (``tag_write_valid`` or
``bitmap_write_valid``, high for one cycle) registered at edge E0.

======  ==============================  ==============================================
Edge    Register or macro               Step
======  ==============================  ==============================================
E1      request registers beside the    read request, with chip enable high, write
        macro                           enable low and the row from the word index
E1      write data register             the ring word in its half or quarter, zero in
                                        the rest of the row
E2      macro                           the row is read
E3      write data register             the read word ORed in outside the ring word's
                                        half or quarter
E3      request registers beside the    write request, with chip and write enable high
        macro                           on the same row
E4      macro                           the merged row is written
======  ==============================  ==============================================

The macro select and the half or quarter are registered at E1 with the read
request. The write is busy from E1 to E4 (``rmw_read``, ``rmw_merge`` and
``rmw_write``, one cycle each), two cycles longer than in release 1.1, whose
bank wrote at E2. The write data register returns to zero at E4 and holds
zero outside a ring write, so the clear needs no data mux, and in the tag
table the register of the other pair holds zero throughout. The merge lies
on the SRAM-to-register path of 570 ps (section 7.3), and the same register
drives ``wd_in``. Setup from ``rd_out`` and hold at ``wd_in`` thus meet at
the write data registers in each channel.

A read-modify-write never meets a lookup or a second table write, for two
reasons:

- Table writes reach the main domain one at a time, through the crossing's
  write handshake (section 2.5). The main domain acknowledges a command
  when it applies it, and the ring node loads the next command only when a
  frame for this node ends with no write pending. The next command must
  therefore wait for the acknowledge to pass the ring-side synchronizer and
  for a whole frame to end. The ring carries one byte each ``ring_clk``
  cycle, and a table write frame is at least 11 bytes long (a bitmap word),
  so two table writes arrive at least 11 ``ring_clk`` cycles apart. That is
  110 ns, or more than 120 main cycles, against the 4 cycles of a
  read-modify-write.
- Table writes are taken only before the enable request is accepted
  (Cunene-FIC Interface, section 5.5). Fill reads and branch checks are
  taken only once the block is active, from the end of the key expansion
  that the accepted enable starts (Cunene-FIC Interface, section 7). The
  enable is itself a ring command, so it too arrives at least one frame
  after the last table write.

The RTL asserts this. The assertion ``rmw_alone``, in both ``fic_tag_table``
and ``fic_branch_checker``, fails when a table write or a lookup request is
present while a read-modify-write is busy, once a main reset has been
applied. It covers the cycles from E1 to E4, and not the cycle before E1 in
which the write is taken. A lookup in that cycle is excluded by the same two
reasons but is not asserted. In the tag table the write would take priority
and the read would be lost, and in the branch checker the lookup would read
the row of the write.

16.4 Clear and scan
-------------------

After each main reset the table clear writes zero into every row of all six
macros at once, in 256 cycles, as in release 1.1. The tag table's row
counter (``clear_row``) drives the rows of both tables, and the write data
registers hold zero. A table write that arrives during the clear is held
unacknowledged in the crossing, so the ring shows it pending, and it is
applied when the clear ends (Cunene-FIC Interface, section 5.5). Its read at
E2 then comes two edges after the clear's last row write. A main reset
during a read-modify-write stops it and starts the clear. A ring reset does
not reach it, because its command has already been applied.

The memory wrapper ``fic_sram_256x256`` holds ``ce_in`` and ``we_in`` low
while ``scan_en`` is high, so shift leaves the tables intact.

16.5 Lookups and the strict abort
---------------------------------

A lookup keeps release 1.1's cycles. A tag read requested at E0 is read by
its macro at E2, and its tag is registered at E3. A branch check taken at E0
is read at E2, and its verdict is registered at E3 (section 7.5). Each table
has a one-hot macro select, registered at E2 from a valid lookup and zero
otherwise, as given in the table below.

==========  ==================  =====  ==============================  ==============================
Table       Register            Bits   Set from                        Selects
==========  ==================  =====  ==============================  ==============================
Tag         ``access_select``   16     a valid read, its macro (line   one 64-bit tag from 4 x 256
                                       index 11:10) and quarter (line  bits
                                       index 1:0)
Bitmap      ``stage2_select``   2      a valid check inside the        one 256-bit word from 2 x 256
                                       window, its macro (slot index   bits, then one bit by slot
                                       16)                             index 7:0
==========  ==================  =====  ==============================  ==============================

Tags are read only for lines inside the window, so both selects come from a
valid lookup inside the window, and without one the read word is zero. A
macro's ``rd_out`` holds its last read in the project's model and is unknown
after an edge with ``ce_in`` low in the kit's model. Both models return the
old word in the cycle of a write, so after the clear that follows power-up
``rd_out`` is unknown until the macro is read. The select masks it in
either case.

The strict window's abort of a target outside the window rests on this zero
word, as in release 1.1 (section 12.2). ``stage2_in_window`` takes
``strict``, no macro is selected, the bit reads 0, and the check aborts with
a branch alarm 4 cycles after it was taken. A select by slot bits alone
would read the last word of a macro whose gate stayed closed. A legal target
followed by the same slot bits outside the window would then pass, and a
macro not yet read after the clear would give an unknown verdict
(Cunene-FIC Design Review, case D1).

The bitmap's bit select is a 256-to-1 select of the read word, in place of
release 1.1's 64-to-1 select after an 8-way bank select. It runs from the
macro outputs, which serve as the read data register, to the verdict
registers, and it shares the 570 ps of the SRAM-to-register budget with the
macro select and the wire back to the pins.

16.6 Macro band, channels and pins
----------------------------------

The band follows release 1.1's rules (section 6.2), with one tier of six
macros along the north edge. They stand in three pairs, each a mirrored
macro (MY) with its pins east, a pin channel and a plain macro (R0) with its
pins west, and the backs of neighbouring pairs abut. The two tag pairs stand
in the west and the middle, above the lanes and the tracker, and the bitmap
pair in the east, above the branch checker. The band and its channels are
sized as given in the table below.

==============================  ==============  ==================================
Item                            Value           Derivation
==============================  ==============  ==================================
Macro width in the band         199.5 um        6 x 33.25
Channels                        3               one for each pair
Widest channel on the pitch     20.976 um       (262.548 - 199.5) / 3 = 21.016,
                                                rounded down to the 0.048 um M4
                                                and M5 pitch
Channel width                   20.832 um       three M4 tracks under the widest,
                                                so that the M5 straps clear the
                                                macro and row edges
Band width                      261.996 um      from 0.044 um east of the core's
                                                west edge
Band height                     84.0 um         one macro, as in release 1.1
Rows in a channel               18.832 um       20.832 less a 1.0 um row halo at
                                                each pin edge
Cell room in one channel        1,582 um2       18.832 x 84
Signal pins facing a channel    1,046           2 x 523, every third M4 track at
                                                each pin edge
==============================  ==============  ==================================

Each channel holds its pair's request registers, bank gates, write data
register with the merge, hold buffers and read select. A tag channel reduces
2 x 256 bits to one 64-bit tag, and the bitmap channel 2 x 256 bits to the
one legal-entry bit, so the wide read data stays beside its macros. The
band is compared with release 1.1's in the table below.

==================================  ==========================  ==========================
Item                                Release 1.1                 Wide-word derivative
==================================  ==========================  ==========================
Macros in the band, columns         16, 12                      6, 6
Pin channels                        6 of 10.272 um              3 of 20.832 um
Signal pins facing a channel        534 (tag pair) or 556       1,046 on M4, at 0.144 um
                                    (bitmap column) on M4, at
                                    0.288 um
Bank clock gates, SRAM clock pins   16, 16                      6, 6
Write data registers                4 x 128 and 4 x 64 bits     3 x 256 bits
==================================  ==========================  ==========================

At each pin edge every third M4 track is a pin, twice the density of
release 1.1's macros, and global routing does not judge access to such pins
(Cunene-FIC Design Review, case C4). Each floorplan is therefore judged as
in section 15.7: at placement, by the global route's edges over capacity in
each channel, and by a detailed route of the band alone with the router's
markers by channel, before the whole block is routed. Three different,
well-founded floorplans that fail their band route would keep the item open
with the best figure and what limits it.

The grid is release 1.1's (section 6.5). Its M5 straps stand in pairs every
5.40 um, so every 18.832 um channel row is crossed by at least three pairs.
At the widest channels, 20.976 um from a centred band, one VDD strap lies
across the west end of a tag macro's supply bars, where no via joins it,
and another stands against the end of a channel row, where its rail via is
obstructed. The channels are therefore 20.832 um and the band starts
0.044 um east of the core's west edge, which clears every strap from both
edges by 0.3 um or more. The floorplan check fails a strap across the end of
a macro's supply bars.
The macros' supply pins are the M4 bars across their width, which the M5
straps cross over each macro and join through M4 to M5 vias. The grid's
macro connection names the derivative's master (Cunene-FIC Design Review,
cases D3 and D4).

The outline, the pin table and the top mesh are release 1.1's: a die of
264.708 x 166.320 um around a core of 262.548 x 164.160 um, the south pins
in the fetch unit's bit order at the 0.48 um pitch with ``clk`` at the
middle of the edge, the ring pins on the west and the scan pins on the east
(section 6.4). The ring and scan pins end at y = 53.240 um, well south of
the band. As for the 1.333 GHz grade, the sign-off's frozen check keeps the
outline, the pins and the pin order against release 1.1's final layout. The
hand-off check compares the derivative's LEF pin blocks with release 1.1's
(Cunene-FIC Design Review, case D2).

16.7 Macro power
----------------

As in release 1.1, the power of a macro at full access is an assumed figure,
set in the locked limits. It is scaled by word width from release 1.1's two
figures (section 7.8), as the table below derives.

==============================  ==============  ==================================
Item                            Value           Derivation
==============================  ==============  ==================================
From the tag macro              10 mW           5 mW per 128 bits, at 256 bits
From the bitmap macro           12 mW           3 mW per 64 bits, at 256 bits
Power of each macro             12.0 mW         the larger, taken for all six
Macro power, full access        72 mW           6 x 12.0, against 64 mW in release
                                                1.1
Macro current                   103 mA          72 mW / 0.7 V, against 91 mA
IR drop limit                   21 mV           3% of 0.7 V (TT)
SRAM input pins                 1,596           6 x 266, against 1,696
Hold buffers, one a pin         93 um2          1,596 x 0.058 um2 (HB1xp67)
==============================  ==============  ==================================

A straight line through release 1.1's two figures (1 mW and 1/32 mW a bit)
gives about 9 mW at 256 bits, so 12.0 mW is pessimistic. The current is
drawn by six macros instead of sixteen, so the static drop near the band is
computed again by the sign-off's IR check at this figure and is not carried
over from release 1.1. It stays an estimate, like every figure that rests on
the macro's views.

16.8 Targets
------------

The targets of the derivative are given in the table below, beside release
1.1's figures from Run 026. The measured figures of each configuration are
in the README.

======================  ==========================  ============================  ====================
Target                  Release 1.1, Run 026        Wide-word derivative          Checked by
======================  ==========================  ============================  ====================
Macros                  8 ``fakeram_256x128``, 8    6 ``fakeram7_256x256``        floorplan check
                        ``fakeram_256x64``
Die, outline, pins      44,026 um2, 1.6:1, south    the same, held against        die area goal,
                        225, west 22, east 19       release 1.1's final layout    frozen check,
                                                                                  hand-off check
Utilization             54.3%                       about 54%, recorded           floorplan check
Main clock              889 ps at SS 0.63 V 100 C   the same                      sign-off timing
                        with OCV, 27 and 8 ps
                        uncertainty, hold at FF
Scan shift              5 ns on both clocks         the same                      sign-off timing
Port budgets            fill 400, branch 355,       the same                      sign-off timing
                        outputs 445 ps, ring 4 ns
Insertion delay, skew   265.1 and 57.1 ps at SS     at most 350 and 80 ps over    clock report
                                                    flops and SRAM clock pins at
                                                    SS, TT and FF
SRAM clock latency      14 ps tag, 10 ps bitmap     at least 14 ps (tag) and 10   SRAM latency search
                                                    ps (bitmap) tolerated at SS   with its floors
                                                    and FF
Hold buffers, SLVT      2.82% of cell area, 0% of   under 10%, at most 25%        clock report, Vt mix
                        cells
Static IR drop          1.74% at 5.0 and 3.0 mW a   within 3% a rail at 12.0 mW   sign-off IR check
                        macro                       a macro (estimate)
Latency, throughput     11 and 4 cycles, 4 cycles   the same, with goals of 11    bench figures
                        a line, 1 a check           and 4 cycles
Spares                  none (spare base: 722       groups by section 15.5,       spare report
                        spares, 76 tie cells)       about 1.5% of logic cells
Mutants, coverage       100% and 95%, 100%          release 1.1's bars (85% and   sign-off
                                                    70%, 90%) on the
                                                    derivative's RTL
DRC, LVS                no marker, 7 of 7           the same                      sign-off
Own checks              --                          every check of release 1.1    the derivative's
                                                                                  checks
Sign-off                SIGNOFF PASS                SIGNOFF PASS and release run  sign-off command
                                                    PASS
======================  ==========================  ============================  ====================

16.9 Implementation
-------------------

The tag table, the branch checker, the memory wrapper ``fic_sram_256x256``
and the macro model are files of the derivative's own in ``rtl/wide/``,
written from release 1.1's sources with the strict-window change. They take
the place of release 1.1's tag table, branch checker, both memory wrappers
and both macro models. The other modules are release 1.1's, from the strict
patch applied to a copy, so the released RTL and the earlier layouts are
unchanged.

The derivative is a full flow in ``build/cunene_fic_wide``, from synthesis
at 889 ps to GDS, on release 1.1's outline, pin table and grid. Its band
script (``flow/macros_wide.tcl``) finds the six macros by query and tells
the tables apart by instance path (``u_tag_table`` or ``u_branch``), since
one master serves both. Every script and constraint that names release
1.1's macro masters takes the derivative's own setting: the grid's macro
cells, the SRAM derate, the SRAM latency search and its floors, and the
clock report's macro groups. Spare groups, nine scan chains, the tree, hold
repair in both modes, routing, the ECO stage, fill and GDS are as for the
compact derivative (section 15.6), and the hand-off views are rebuilt from
the derivative's layout. The trial placement of the spare plan leaves cells
inside the macros that stand back to back, and the plan counts each such
cell at the nearest place outside the macros. Its grid pitch is 32 um,
which gave 38 groups, 722 spares or 1.51% of the logic cells in Run 029,
and 37 groups, 703 spares or 1.46% in Run 031.

16.10 Verification
------------------

The derivative is judged by release 1.1's locked bench, unchanged, with its
twelve runs at 0.889 ns on the derivative's RTL. Three of its tests bear on
the new memories:

- The integrity test loads tag words whose line indices differ from a first
  one in one bit each, and bitmap words whose indices do likewise, so the
  neighbouring halves and quarters of a row hold different values. It
  checks every loaded line and every slot of each loaded bitmap word, so a
  merge into the wrong half or quarter, or one that clears the rest of the
  row, fails it.
- The strict test sends a legal target and then the same slot bits outside
  the window (case D1).
- The reload test sends a table write that the clear holds.

The four-state check and the random start from three drawn states run on
the derivative's RTL, and so do the mutants and the coverage, with release
1.1's bars. The unit testbench in ``tests/wide/`` drives the derivative's
tag table and branch checker alone. The project's own checks are release
1.1's, with these settings of the derivative:

- the clock report by macro group, with the tag and bitmap macros told apart
  by instance, since one master serves both tables,
- the SRAM latency search, with floors of 14 ps for the tag macros and
  10 ps for the bitmap macros at SS and FF, by instance,
- the floorplan check, which holds release 1.1's outline with the
  derivative's band,
- the frozen check of the outline, the pins and the pin order against
  release 1.1's final layout, and the hand-off check of the LEF pin blocks
  against release 1.1's.

The scan shift through all nine chains, the Vt mix and the spare report run
as for the compact derivative (section 15.9).
