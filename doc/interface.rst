.. ============================================================================
.. interface.rst : ports, registers and ring frames of Cunene-FIC
.. ============================================================================

=========================
Cunene-FIC Interface
=========================

1 Design
========

Cunene-FIC checks the instruction fills and the branch targets of one CPU
cluster. Each 64-byte line of ciphertext that the memory encryption engine
passes to the fetch unit is hashed with a keyed polynomial hash over GF(2^64)
and compared with a reference tag held on chip. Each branch target is looked
up in a legal-entry bitmap. Both paths return a pass or abort verdict. A ring
node on its own clock loads the key, the window base and both tables at
secure boot and reads the alarm counters.

Addresses are 40-bit physical byte addresses. The protected window is
256 KB (4,096 lines, 131,072 halfword slots) and is aligned to its size.
Code outside the window is not authenticated. By default its lines and
branch targets pass, and in strict mode, which the loader selects with the
enable, they abort. This document gives everything seen at the ports and in
the registers, so that the block can be verified from it alone.

This document describes release 1.1, which adds strict mode. Release 1.0
had no strict mode, and its differences are listed in section 12. The metal
revision of release 1.3 adds the identity read of section 6.4, and section
14 lists its differences. The wide-word derivative of release 1.5 holds the
tables in other memories and changes nothing at the ports or in the
registers (section 15).

2 Ports
=======

All ports are listed in the table below. Inputs are sampled and outputs
change on the rising edge of the clock named in the last column.

=========================  ====  =====  ========  ==============================
Port                       Dir   Width  Clock     Description
=========================  ====  =====  ========  ==============================
``clk``                    in    1      --        main clock, 1.125 GHz
``rst_n``                  in    1      async     main reset, active low
``fill_valid``             in    1      clk       fill beat offered
``fill_ready``             out   1      clk       fill beat taken when both high
``fill_data``              in    128    clk       ciphertext beat
``fill_addr``              in    34     clk       line address, byte address 39:6
``fill_id``                in    3      clk       fill ID
``fill_verdict_valid``     out   1      clk       fill verdict present
``fill_verdict_pass``      out   1      clk       1 pass, 0 abort
``fill_verdict_id``        out   3      clk       fill ID of the verdict
``br_valid``               in    1      clk       branch check offered
``br_ready``               out   1      clk       branch check taken when both high
``br_target``              in    39     clk       halfword target, byte address 39:1
``br_tag``                 in    4      clk       request tag
``br_verdict_valid``       out   1      clk       branch verdict present
``br_verdict_pass``        out   1      clk       1 pass, 0 abort
``br_verdict_tag``         out   4      clk       request tag of the verdict
``ring_clk``               in    1      --        ring clock, 100 MHz
``ring_rst_n``             in    1      async     ring reset, active low
``ring_in``                in    8      ring_clk  byte from the previous node
``ring_in_valid``          in    1      ring_clk  ``ring_in`` holds a byte
``ring_out``               out   8      ring_clk  byte to the next node
``ring_out_valid``         out   1      ring_clk  ``ring_out`` holds a byte
``ring_node_id``           in    2      static    cluster number, strapped
``scan_en``                in    1      --        scan shift enable, 0 in use
``scan_in``                in    9      --        scan chain inputs
``scan_out``               out   9      --        scan chain outputs
=========================  ====  =====  ========  ==============================

Every ready and verdict output and ``ring_out``/``ring_out_valid`` is driven
straight from a register. No input reaches an output through logic alone.
``scan_in`` is unused and ``scan_out`` is 0 in the RTL; the chains are
connected in the layout (section 11).

3 Fill Interface
================

3.1 Beats and lines
-------------------

A beat is transferred at a rising edge of ``clk`` at which both
``fill_valid`` and ``fill_ready`` are high. A line is four beats. The first
beat of a line carries ``fill_addr`` and ``fill_id``, which are ignored on
the other three beats. Beat b (0 to 3) carries chunk 2b in bits 63:0 and
chunk 2b+1 in bits 127:64. The source never interleaves the beats of two
lines, and it may hold ``fill_valid`` low between any two beats.

``fill_ready`` is low during a main reset and until the block is active
(section 7). With ``LANES`` of 2 or more (section 3.5) it is high whenever
the block is active, because the lane that takes the next line is always
free by the time its first beat can arrive.

3.2 Hash
--------

The tag of a line is computed over GF(2^64) with the field polynomial
x^64 + x^4 + x^3 + x + 1. Bit i of a 64-bit word is the coefficient of x^i.
With the line address a (the 34 bits of ``fill_addr``, zero-extended to
64 bits), the chunks c0 to c7 and the key K:

   H = a·K^8 + c0·K^7 + c1·K^6 + c2·K^5 + c3·K^4 + c4·K^3 + c5·K^2 + c6·K + c7

Addition is bitwise XOR. A worked example is given in the test vectors of
the reference model.

3.3 Window and tag table
------------------------

The window base register holds byte address bits 39:18. A line is inside the
window when ``fill_addr[33:12]`` equals the window base. Its line index is
``fill_addr[11:0]``. The tag table holds 2,048 words of 128 bits. Line index
i is held in word i[11:1], bits 63:0 when i[0] is 0 and bits 127:64 when
i[0] is 1.

3.4 Verdict
-----------

The verdict of each line is given in the table below, where ``strict`` is
the control bit of section 6.1. The first row that applies is taken.

==============================================  =======  ==================
Line                                            Verdict  Alarm counted
==============================================  =======  ==================
Fill ID already in flight at its first beat     abort    protocol
Outside the window, ``strict`` at 1             abort    fill
Outside the window, ``strict`` at 0             pass     none
Inside the window, H equals the stored tag      pass     none
Inside the window, H differs from the tag       abort    fill
==============================================  =======  ==================

A line outside the window is taken by a lane and hashed like any other,
with no table read, so verdict order, latency and throughput are the same
in both settings.

A fill ID is in flight from the edge that takes its first beat until the
edge at which its verdict is presented (``fill_verdict_valid`` sampled
high). A first beat taken before that edge is a duplicate; one taken at that
edge or later is not. Lines of one ID may be in flight several times over.
A line with an ID already in flight is taken and hashed as usual, and its
verdict is abort.

Verdicts are presented in the order in which the lines were accepted. Each
verdict is valid for exactly one cycle (``fill_verdict_valid`` high), and
there is no back-pressure. Two fill verdicts are at least four cycles apart.
Between verdicts, ``fill_verdict_pass`` and ``fill_verdict_id`` hold the
values of the last verdict, and a main reset sets both to 0.

3.5 Latency and throughput
--------------------------

Fill latency L is the number of cycles from the edge that takes the fourth
beat to the first edge at which ``fill_verdict_valid`` is sampled high for
that line. L counts the edge at which the output is sampled valid and not
the edge that takes the input, so a path of N register stages from the
input pins to the output pins gives L = N. With the four beats taken on
consecutive edges, L is fixed at the design value of section 9 and is at
most 14. When the beats have gaps, L from the fourth beat is never larger
than this.

With ``fill_valid`` held high, a line is taken every 4 cycles (18 GB/s at
1.125 GHz). The block has ``LANES`` hash lanes, three as built, each taking
one line every 8 cycles, and lines go to the lanes in turn.

4 Branch Interface
==================

A branch check is transferred at a rising edge of ``clk`` at which both
``br_valid`` and ``br_ready`` are high. ``br_ready`` is high whenever the
block is active, so one check can be taken every cycle.

A target is inside the window when ``br_target[38:17]`` equals the window
base. Its slot is ``br_target[16:0]``. The bitmap holds 2,048 words of
64 bits, and slot s is bit s[5:0] of word s[16:6]. The verdict is given in
the table below.

==============================================  =======  ==================
Target                                          Verdict  Alarm counted
==============================================  =======  ==================
Outside the window, ``strict`` at 1             abort    branch
Outside the window, ``strict`` at 0             pass     none
Inside the window, bitmap bit 1                 pass     none
Inside the window, bitmap bit 0                 abort    branch
==============================================  =======  ==================

The verdict is presented exactly 4 cycles after the edge that takes the
check (L = 4, counted as in section 3.5), in both settings and for targets
inside and outside the window, for one cycle, in request order,
with the request's ``br_tag``. Between verdicts, ``br_verdict_pass`` and
``br_verdict_tag`` hold the last verdict's values, and a main reset sets both
to 0. Branch checks and fills are independent, and
a branch verdict and a fill verdict can be presented in the same cycle.

5 Ring Protocol
===============

5.1 Forwarding
--------------

``ring_out`` and ``ring_out_valid`` repeat ``ring_in`` and ``ring_in_valid``
one ``ring_clk`` cycle later. The only byte that a node changes is a payload
byte of a read addressed to it (section 5.4). ``ring_out`` is 0 whenever
``ring_out_valid`` is low.

A frame is a run of consecutive valid bytes, ended by a cycle with
``ring_in_valid`` low. After a ring reset the node neither forwards nor
decodes bytes, and holds ``ring_out_valid`` low, until it has seen
``ring_in_valid`` low for one cycle. A frame cut by a ring reset is
therefore discarded whole. The node leaves a ring reset three ``ring_clk``
cycles after ``ring_rst_n`` rises, so ``ring_in_valid`` must be low at the
first 4 ``ring_clk`` edges after the rise, three for the synchronizer and
one for a rise that meets a sampling edge. A frame that starts at one of the
first three edges is discarded whole and not forwarded, and one that starts
at the fourth may be taken.

5.2 Frame format
----------------

Every frame has a header byte, two index bytes (low byte first) and a
payload. Payload bytes are least significant first. The header is
given in the table below.

=====  ==========================================================
Bits   Field
=====  ==========================================================
7      1 write, 0 read
6:4    group (table in section 5.3)
3:2    reserved, must be 0
1:0    node ID; the frame is for this node when equal to ``ring_node_id``
=====  ==========================================================

Frames for other nodes are forwarded unchanged and are not checked.

5.3 Groups
----------

The groups, their payload lengths and what each access does are given in the
table below. Frame length is 3 plus the payload length.

=====  ================  =======  =====================================  ==============================
Group  Name              Payload  Write                                  Read
=====  ================  =======  =====================================  ==============================
0      control/status    1        control register (section 6.1)         status byte (section 6.2)
1      key               8        key K, bits 63:0                       zero bytes
2      window base       3        base, bits 21:0 = byte address 39:18   the base, bits 23:22 zero
3      tag word          16       tag table word at index bits 10:0      zero bytes
4      bitmap word       8        bitmap word at index bits 10:0         zero bytes
5      alarm counters    2        dropped, protocol alarm                counter at index (section 6.3)
6      identity          2        dropped, protocol alarm                identity and revision (section
                                                                         6.4), in the metal revision
7      reserved          --       dropped, protocol alarm                dropped, protocol alarm
=====  ================  =======  =====================================  ==============================

In release 1.1 and on the spare base of release 1.3 (``cunene_fic_spare``),
group 6 is reserved like group 7: every group 6 frame for this node is
dropped and counts one protocol alarm, and the placeholder bytes of a group
6 read leave the node unchanged.

The index is ignored for groups 0, 1, 2 and 6. Index bits 15:11 are ignored for
groups 3 and 4, and index values above 2 read zero in group 5.

A frame for this node whose length differs from its group's, or whose
reserved header bits are not 0, is dropped and counts one protocol alarm,
also when it has several faults. A malformed read for this node is still
forwarded, but its payload bytes are undefined. Bits 23:22 of a window base
write are ignored.

5.4 Reads
---------

A read frame carries placeholder payload bytes. When the second index byte
of a read for this node is decoded, the addressed word is copied into a read
buffer, and the payload bytes leave the node with the buffer's bytes in
place of the placeholders. A read is therefore never torn, even when the
counter steps during the frame. Reads return the ring-side snapshot of the
main-domain state (section 8), which is at most 1 µs old.

5.5 Writes
----------

A write for this node takes effect only when the frame has ended with the
right length. The command (group, index and payload) is then held and
passed to the main clock domain. A write that completes while the previous
write is still pending, including a table write held during the table clear,
is dropped and counts a protocol alarm. Status bit 5
shows a pending write; a pending write normally clears within 4
``ring_clk`` cycles.

A write frame for this node that is longer than its group's frame is
forwarded unchanged one ``ring_clk`` cycle later, like every byte that is
not a payload byte of a read for this node. When it ends, it is dropped and
counts exactly one protocol alarm, whatever its length. It changes no
register, table word or status bit, and it does not set status bit 5. A
write of the right length that follows it applies its own payload alone, so
no byte of the over-long frame can reach the key, the window base or either
table.

Writes of the key, the window base, the tag table and the bitmap, and
control writes, are applied only before the enable request is accepted.
After it, until the next main reset, they are dropped and count a protocol
alarm. Key, window base and control writes are applied at once, also while
the tables are being cleared. A table write that arrives during the table
clear is held until the clear ends and is then applied; the loader should
wait for status bit 2 before it writes the tables, because a second table
write during the clear is dropped as pending.

6 Registers
===========

6.1 Control register (group 0, write)
-------------------------------------

The control bits are given in the table below.

=====  ==========  ==========================================================
Bit    Name        Meaning
=====  ==========  ==========================================================
0      ``enable``  enable request
1      ``strict``  lines and branch targets outside the window abort
                   (sections 3.4 and 4)
7:2    --          ignored
=====  ==========  ==========================================================

An enable (bit 0 at 1) is accepted only when the key is not zero, the
window base has been written since the last main reset, and the table clear
has ended. An accepted enable starts the key expansion (section 7). A
refused enable changes no register, locks nothing and counts a protocol
alarm, so the loader can correct the state and write the enable again.
Writing bit 0 as 0 before an accepted enable has no effect. Once accepted,
the enable request stays set until the next main reset, and every later
control write is dropped and counts a protocol alarm.

``strict`` is taken from bit 1 of the write that is accepted as the enable,
and from no other write. What each event does to it is given in the table
below.

======================================  =====================================
Event                                   ``strict``
======================================  =====================================
Enable accepted                         set to bit 1 of that write
Enable refused                          unchanged
Control write with bit 0 at 0           unchanged
Control write after the accepted        unchanged (the write is dropped)
enable
Main reset (``rst_n``)                  cleared to 0
Ring reset alone (``ring_rst_n``)       unchanged
======================================  =====================================

``strict`` therefore holds from the accepted enable until the next main
reset, and it cannot change while the block is active. In release 1.0,
bits 7:1 were all ignored, so a loader written for 1.0 may set bit 1 and
must write it as 0 to keep the release 1.0 behaviour (Cunene-FIC Integration
Notes, section 6).

6.2 Status byte (group 0, read)
-------------------------------

The status bits are given in the table below. Bit 5 is the ring node's own
state, and the others come from the snapshot.

=====  ======================  ==============================================
Bit    Name                    Meaning
=====  ======================  ==============================================
0      ``enable_request``      an enable has been accepted
1      ``active``              key expansion done; fills and branches taken
2      ``clear_done``          the table clear after the last main reset ended
3      ``base_written``        the window base was written after the main reset
4      ``key_nonzero``         the key register is not zero
5      ``write_pending``       a ring write waits for the main domain
6      ``strict``              strict mode, set by the accepted enable
7      --                      0
=====  ======================  ==============================================

6.3 Alarm counters (group 5, read)
----------------------------------

Three 16-bit counters saturate at 0xFFFF. Only a main reset clears them. The
index selects the counter as given in the table below.

=====  ================  ==================================================
Index  Counter           Counts
=====  ================  ==================================================
0      ``fill_alarms``   in-window lines aborted for a tag mismatch, and in
                         strict mode lines outside the window
1      ``br_alarms``     in-window branch targets aborted, and in strict
                         mode targets outside the window
2      ``proto_alarms``  duplicate fill IDs, dropped ring writes and frames,
                         refused enables
=====  ================  ==================================================

A duplicate fill ID counts only a protocol alarm, whatever its tag and
window. Out-of-window aborts in strict mode saturate with the other alarms
of their counter. Each alarm is counted by the time its verdict is
presented. When two events of one counter fall in one cycle, both are
counted.

6.4 Identity (group 6, read)
----------------------------

In the metal revision of release 1.3 (``cunene_fic_ident``), a group 6 read
with a payload of 2 bytes returns the identity byte and then the revision
byte, and counts no alarm. The index is ignored. A group 6 write, a group 6
read with any other payload length, and every group 7 frame are dropped
and count one protocol alarm, as in release 1.1. The payload bytes of such
a read are undefined, as for any malformed read. Like any other read, a
group 6 read whose reserved header bits are not 0 is dropped and counted.
Both bytes are fixed in the ring domain, so a group 6 read of the right
length is answered during a main reset and after a ring reset alone. The
bytes are given in the table below.

=====  =============================================  ========================
Byte   Field                                          ``cunene_fic_ident``
=====  =============================================  ========================
0      identity                                       0xC1
1      revision: bits 7:4 base layer set, bits 3:0    0x11 (base layer set 1,
       metal revision                                 metal revision 1)
=====  =============================================  ========================

The identity byte is 0xC1 in every metal revision, and a later metal
revision changes the revision byte alone. On the spare base and in release
1.1 the read is dropped and counts a protocol alarm, and the placeholders
pass unchanged, so a read with zero placeholders returns 0x00 as the
identity byte there (Cunene-FIC Integration Notes, section 6).

7 Enable and Key Expansion
==========================

After an accepted enable, the block computes K^2 to K^8 from the key. The
expansion takes 17 ``clk`` cycles from the cycle in which the enable is
accepted to its end, within the bound of 32 cycles. The block is active
from its end: ``fill_ready`` and ``br_ready`` rise, and status bit 1 is set.
At the ports, the ready outputs are first sampled high at the 24th ``clk``
edge after the ``ring_clk`` edge that samples the idle cycle ending the
enable frame, or one edge later when the crossing's synchronizer resolves
late.
While the expansion runs, both ready outputs stay low, so fills and branches
offered then are simply not taken. The block stays active until the next
main reset.

8 Clocks, Crossing and Resets
=============================

8.1 Crossing
------------

Ring writes cross to the main domain as one held command with a toggle
request and acknowledge, each through a two-flop synchronizer. In the other
direction, the status, the window base and the three counters are taken
in one main-domain cycle as one snapshot, which a second handshake refreshes
continuously. Protocol alarms raised in the ring node cross as toggles and
are counted in the main domain.

8.2 Resets
----------

Both resets are asynchronous inputs, synchronized into their own domains,
and both clocks must run during either reset. Each reset must be held low
for at least 4 ``ring_clk`` cycles (40 ns). This covers the synchronizer in
each domain and the clearing of both handshakes from either side.

At power-up both resets must be applied, together or one after the other,
before any traffic, and ``ring_rst_n`` must be applied before ``rst_n`` is
released. Until a domain has been reset once, its state is
undefined, and a ring domain that was never reset can pass a random write
command to the main domain. A reset of one domain alone, as described below,
is defined only once both domains have been reset.

A reset takes effect in its domain three cycles of its clock after the
reset input is first sampled low, because of the synchronizer. Verdicts and
transfers in those cycles are ordinary. Counting E0 as the first ``clk``
edge that samples ``rst_n`` low, transfers at E0 to E2 and verdicts sampled
at E0 to E3 are ordinary. Both ready outputs are sampled low from E3. From
E4 no verdict is sampled and the verdict data reads 0. After a main reset or a ring reset,
the ring-side snapshot reads 0 until its first refresh.

A main reset (``rst_n`` alone) does the following:

* ``fill_ready`` and ``br_ready`` fall one cycle before the logic behind
  them enters reset, so no transfer is taken into logic that is in reset,
* every line in flight, including a line of which only some beats have been
  taken, is cancelled, and no verdict is given for it or for any branch
  check in flight,
* the key, the window base, the enable request, ``strict``, the active
  state and the three counters are cleared,
* a ring write in flight is dropped, and a write that completes during the
  reset is dropped and counts no alarm,
* a protocol alarm of a frame that ends while ``rst_n`` is low is not
  counted, and one whose frame ends from the rise of ``rst_n`` until 6
  ``ring_clk`` cycles after it may be counted or not,
* the table clear starts. It writes zero into every word of both tables in
  256 cycles, and sets ``clear_done`` at its end.

After a main reset, the source must start with a first beat. The beats left
over from a line cut by the reset must not be sent.

A ring reset (``ring_rst_n`` alone) clears the ring node, its read buffer
and its side of the snapshot handshake. Counting R0 as the first
``ring_clk`` edge that samples ``ring_rst_n`` low, a write whose frame ends
at R0+2 or earlier is applied as at any other time, and a frame that ends
later is cut by the reset and discarded whole. A table write that is still
held for the table clear (section 5.5) is lost. Fills and branch checks go
on unaffected, and the key, the window base, the enable, ``strict`` and the
counters keep their values.

The ring node is reset by ``ring_rst_n`` alone, so it goes on forwarding
and decoding frames through a main reset, and a write frame for this node
may start while ``rst_n`` is low. What becomes of the write depends only on
when its frame ends:

* a write whose frame ends more than one ``ring_clk`` cycle before
  ``rst_n`` rises is dropped, as above,
* one that ends from then until 6 ``ring_clk`` cycles (60 ns) after
  ``rst_n`` rises may be dropped or applied, whole either way, because the
  reset and the write command each cross a synchronizer,
* one that ends later is applied as at any other time, also when its frame
  started during the reset. During the table clear this means at once for
  the key, the window base and the control register, and held until the
  clear ends for a table write (section 5.5).

When both resets are applied together, both sets of actions take place.

``ring_clk`` may stop between frames while neither reset is applied. Fills
and branch checks do not depend on it. The bound of section 5.4 holds again
from 1 µs after it restarts.

9 Design Values
===============

The timing figures that the testbench checks are given in the table below.

=====================================  ==========================================  ===========
Figure                                 Value                                       Limit
=====================================  ==========================================  ===========
Fill latency L, back-to-back beats     11                                          at most 14
Branch latency L                       4                                           at most 6
Fill cycles per line, full rate        4                                           at most 4
Branch cycles per check, full rate     1                                           at most 1
Key expansion                          17 from the accepted enable; ready first    at most 32
                                       sampled high at the 24th ``clk`` edge
                                       after the ``ring_clk`` edge that samples
                                       the idle cycle ending the enable frame,
                                       or one edge later when the crossing's
                                       synchronizer resolves late
Table clear                            256                                         --
=====================================  ==========================================  ===========

10 Memories
===========

The tag table is eight 256 x 128 macros and the bitmap eight 256 x 64
macros. Word index bits 10:8 select the bank and bits 7:0 the row. Their
contents are undefined at power-up, and the table clear makes them zero. A
write replaces the whole word. A zero bitmap bit aborts, so a cleared table
fails safe. The latency of a tag read is internal to the block and is seen
at the ports only as part of L.

11 Scan
=======

With ``scan_en`` high, every clock gate is enabled and the memories' chip
enable and write enable are held low, so shift leaves the tables intact.
The layout has nine chains: eight in the main domain and one in the ring
domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``; chain 8 is the
ring chain. The scan flops have only an inverted output, so each chain
inverts the shifted data an odd or even number of times, as recorded with
the layout.

12 Changes from Release 1.0
===========================

Release 1.1 adds strict mode and changes no port, timing figure or frame
format. The differences seen at the interface are given in the table below.

======================================  ==============  ==============================
Item                                    Release 1.0     Release 1.1
======================================  ==============  ==============================
Control bit 1 (section 6.1)             ignored         ``strict``
Status bit 6 (section 6.2)              0               ``strict``
Line outside the window (section 3.4)   pass, no alarm  in strict mode abort and a
                                                        fill alarm, otherwise pass
Target outside the window (section 4)   pass, no alarm  in strict mode abort and a
                                                        branch alarm, otherwise pass
======================================  ==============  ==============================

With control bit 1 written as 0, release 1.1 behaves at its ports and in
its registers as release 1.0 does.

13 Release 1.2: the 1.333 GHz Grade
===================================

Release 1.2 holds two grades of release 1.1: release 1.1 itself at 1.125
GHz, and a grade at 1.333 GHz (``cunene_fic_1333``, Cunene-FIC
Specification, section 13). The grade is built from release 1.1's RTL with
no change, so its ports, frames, registers, resets and cycle behaviour equal
release 1.1's as this document gives them, in both strict settings: a fill
verdict 11 cycles after the last beat, a branch verdict 4 cycles after the
check, one line every 4 cycles and one check every cycle. Its pins, their
places and their order equal release 1.1's, and its port budgets are the
same in picoseconds (Cunene-FIC Integration Notes, section 4), so a fetch
unit that meets release 1.1's budgets meets the grade's at 1.333 GHz. Only
the main clock's period differs: 750 ps in place of 889 ps. At 1.333 GHz a
line every 4 cycles is 21.3 GB/s of fills, and the table clear after a main
reset, 256 cycles, lasts 192 ns.

Release 1.2.1 changes no port, register, frame or timing figure of either
grade. It states in section 8.2 what becomes of a write whose frame starts
during a main reset, which both grades' RTL did already, because the
testbench's reload test now starts its key frame there so that the key and
base writes fit the 192 ns clear (Cunene-FIC Specification, section 11).
A loader that writes the key and base during the clear at 1.333 GHz must
likewise end both writes within 192 ns of ``rst_n`` rising, or write them
after ``clear_done``.

14 Release 1.3: Spare Base and Identity Read
============================================

Release 1.3 holds two layouts of release 1.1 at 1.125 GHz (Cunene-FIC
Specification, section 14). The spare base (``cunene_fic_spare``) adds
spare cells to release 1.1's layout and changes nothing at the ports or in
the registers. The first metal revision (``cunene_fic_ident``) adds the
identity read of section 6.4 and changes nothing else. Pins, their places
and order, the port budgets and every other frame, register and cycle
figure equal release 1.1's. The differences are given in the table below.

=================================  =====================  ======================
Item                               Release 1.1 and the    Metal revision 1
                                   spare base             (``cunene_fic_ident``)
=================================  =====================  ======================
Group 6 read, payload of 2 bytes   dropped, protocol      identity 0xC1 and
                                   alarm, placeholders    revision 0x11, no alarm
                                   pass unchanged
Group 6 read, any other length     dropped, protocol      the same; its payload
                                   alarm                  bytes are undefined, as
                                                          for any malformed read
Group 6 write, every group 7       dropped, protocol      the same
frame                              alarm
=================================  =====================  ======================

15 Release 1.5: the Wide-Word Derivative
========================================

Release 1.5 is the wide-word derivative of release 1.1
(``cunene_fic_wide``, Cunene-FIC Specification, section 16), which holds
the tag table and the bitmap in six 256 x 256 macros in place of sixteen.
What is seen at the ports and in the ring registers is unchanged from
release 1.1 as this document gives it, in both strict settings. The ports,
pins and their order, the frames, groups and word indices, the registers,
the resets, the table clear of 256 cycles and the figures of section 9 are
release 1.1's. A ring write still replaces the whole 128-bit tag word or
64-bit bitmap word that its index names.

The memories of both releases are given in the table below (section 10 for
release 1.1).

====================  ==============================  ==================================
Item                  Release 1.1                     Release 1.5
====================  ==============================  ==================================
Tag table             eight 256 x 128 macros          four 256 x 256 macros
Bitmap                eight 256 x 64 macros           two 256 x 256 macros
Tag word w            bank w[10:8], row w[7:0], the   macro w[10:9], row w[8:1], half
                      whole row                       w[0]
Bitmap word w         bank w[10:8], row w[7:0], the   macro w[10], row w[9:2], quarter
                      whole row                       w[1:0]
Line index i          bank i[11:9], row i[8:1], half  macro i[11:10], row i[9:2],
                      i[0]                            quarter i[1:0]
Slot s                bank s[16:14], row s[13:6],     macro s[16], row s[15:8], bit
                      bit s[5:0]                      s[7:0]
Ring table write      one macro write                 read-modify-write of the row, 4
                                                      cycles
====================  ==============================  ==================================

The macro has no write mask, so a ring table write reads its row, merges the
ring word into its half or quarter and writes the row back, in 4 ``clk``
cycles. The rest of the row is kept. Table writes reach the main domain at
least one ring frame apart and only before the enable request is accepted,
while fills and branch checks are taken only once the block is active, so a
read-modify-write never meets a lookup or another write and is not seen at
the ports. Contents are undefined at power-up, and the table clear makes
every word zero. A table write that arrives during the clear is held and
applied when the clear ends, as section 5.5 gives.
