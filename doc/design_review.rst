.. ============================================================================
.. design_review.rst : review cases of Cunene-FIC and their cover
.. ============================================================================

===========================
Cunene-FIC Design Review
===========================

1 Review
========

The specification was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below comes with the case that fails, and the
specification was corrected wherever a fix was possible. Cases S1 to S4 come
from a second review, of the boot, reset and enable rules of Cunene-FIC
Interface.

The table was entered before any of the tests and runs that it names had
been made, so the status of every row is open. A row's status changes when
its run is recorded in the runs table. The bench runs are named by their
``+test=`` argument, and the other runs are the first synthesis, the first
placement, the clock report, the floorplan check and the four-state check
after reset.

2 Findings
==========

The findings and their cover are given in the table below.

====  ========  ==============================  ==============================  ==================  ======
Case  Severity  Failing case                    Fix, or reason for none         Covered by          Status
====  ========  ==============================  ==============================  ==================  ======
R1    high      The platform's SRAM model ORs   After each main reset the       ``test=reload``,    open
                each write into the old word    block writes zero into all 16   four-state check
                and starts unknown. Bitmap      banks in 256 cycles before it
                word 0 written as 0x1 keeps 63  takes table writes. The macros
                unknown bits, so an illegal     are simulated with the
                branch to slot 1 gives an       project's own models, which
                unknown verdict. A reload       replace the word as the macro
                after a main reset ORs new      does.
                tags over old ones and aborts
                good lines.

R2    high      Lines A, B, C and D with fill   A count of lines in flight for  ``test=dup`` (four  open
                ID 3 start at cycles 0, 4, 8    each ID, and a duplicate flag   lines of one ID
                and 16. With one busy bit per   that travels with the line.     back to back, and
                ID, the verdict of A clears                                     with gaps)
                the bit at cycle 13, and D
                passes although B and C are
                still in flight.

R3    high      A bank gate of drive 1 on the   Bank gates are ICGx5, and the   clock report (slew  open
                25 fF SRAM clock pin gives 209  tree counts the gate as one of  and arrival at
                ps of slew at TT, against the   its stages.                     each SRAM clock
                60 ps allowed at a clock pin,                                   pin)
                and 158 ps of delay at SS.

R4    medium    A synchronous reset cannot      Each gate enable includes its   four-state check    open
                clear registers behind a        domain's synchronous reset.     (key, window base,
                closed gate. After a boot with                                  lane state),
                key K, a main reset leaves the                                  ``test=enable``
                key gate closed and K                                           (main reset, then
                survives, so a later enable                                     an enable with no
                with no key write expands the                                   key write)
                stale key instead of being
                refused. From a random start
                the key stays unknown.

R5    medium    The protocol counter steps      The addressed word is copied    ``test=ring`` (a    open
                from 0x00FF to 0x0100 between   into a read buffer when the     read across a
                two payload bytes of one read,  index bytes are decoded, and    carry)
                and the ring reads 0x01FF.      the payload bytes come from
                                                the buffer.

R6    medium    A ring reset during byte 2 of   After a ring reset the node     ``test=resets`` (a  open
                a 19-byte tag write leaves an   neither decodes nor forwards    ring reset at each
                11-byte tail, the length of a   bytes until ``ring_in_valid``   byte of the
                key write, which can overwrite  has been low for one cycle.     longest frame)
                the key.

R7    medium    The register to register        The budgets of Cunene-FIC       first placement     open
                budget took only the            Specification, section 7.3,     (timing read
                uncertainty and OCV off the     include both.                   against the budget
                period. SDFHx1 at SS takes 66                                   when the
                ps from clock to output and 25                                  multiplier stage
                ps of setup, which leaves                                       count is chosen)
                about 734 ps, or 710 ps across
                the depth.

R8    low       After the enable is set, the    The block is active from the    ``test=enable``     open
                ready outputs stay low for      end of the expansion. The       (fills and
                about 25 cycles of key          status shows                    branches offered
                expansion while the block       ``enable_request`` and          during the
                reads as enabled, and the       ``active`` apart.               expansion)
                branch checker stalls although
                it should not stall while
                enabled.

R9    medium    Two lanes give about 38,000     None to the rule, because the   first synthesis at  open
                placed cells, so the sizing     lane count is the block's       each lane count,
                rule picks three, and the       sizing parameter within 1 to    runs table
                third lane adds no throughput.  3. No throughput is claimed
                                                for a third lane, and the
                                                counts that decide are
                                                recorded.

R10   low       At an even pin pitch ``clk``    The pin table packs the 172     floorplan check     open
                is pin 173 of 225 and lands at  fill pins west of the middle    (pin sides and
                about x = 196 of 256 um, which  at a fine pitch, so that        positions)
                adds about 45 ps of insertion   ``clk`` enters near the
                delay to the far tag banks.     middle.

R11   low       The fake SRAM Liberty has no    None possible with these        clock report        open
                internal clock latency, so the  views. The clock report states
                skew target adds 0 ps for all   that it counts 0 ps from the
                16 macros.                      typical-only view and marks
                                                the SRAM skew and hold figures
                                                as estimates.

S1    high      Ring writes during the table    Key, window base and control    ``test=reload``,    open
                clear can be lost, and a lost   writes are applied at once,     ``test=enable``
                window base lets every fill     also during the clear. A table
                pass.                           write during the clear is held
                                                until the clear ends. Status
                                                bit ``clear_done``, zeroed in
                                                the ring-side snapshot when a
                                                main reset is seen, tells the
                                                loader when to write the
                                                tables. Enable is refused
                                                until the base has been
                                                written and the clear has
                                                ended.

S2    medium    A main reset in the middle of   A main reset cancels the        ``test=resets`` (a  open
                a line leaves the fill port     current line and all lines and  main reset at each
                out of step, and the remaining  branch checks in flight, with   beat of a line,
                beats are taken as a new line.  no verdict. The source must     then a first beat
                                                resume with a first beat        in the first cycle
                                                (Cunene-FIC Interface, section  after it)
                                                8.2).

S3    medium    A refused enable could lock     A refused enable sets and       ``test=enable``     open
                the key, and clearing the       locks nothing and counts a
                enable during traffic was       protocol alarm. Once accepted,
                undefined.                      the enable stays set until the
                                                main reset, and later control
                                                writes are dropped and counted
                                                (Cunene-FIC Interface, section
                                                6.1).

S4    medium    Both ready outputs stayed high  Fixed. The ready registers are  ``test=resets``     open
                in the first cycle of a main    reset by ``rst_early``, one     (ready sampled in
                reset, so a beat or a check     flop before ``rst``, so ready   each cycle around
                could be taken into logic in    is low before the logic enters  the reset)
                reset.                          reset.
====  ========  ==============================  ==============================  ==================  ======

3 Checked and Found Sound
=========================

The review recomputed the figures in the table below and found them sound.

=====================================  =======================================
Item                                   Figure
=====================================  =======================================
Hash work per line                     nine terms and eight multiplies, one
                                       line per lane every eight cycles
Table index fields                     line index and slot fields of both
                                       tables
Fill latency                           about 10 cycles, design value now 11
Branch latency                         about 4 cycles
Fill rate                              18 GB/s
Macro area                             16,854 um2
Macro band                             201 um of macros and six channels in
                                       a 256 um core
South pins                             225
Macro power                            64 mW at full access rate
Reset length                           4 ``ring_clk`` cycles against both
                                       handshakes
SRAM hold                              about one hold buffer a pin, under the
                                       10% share (see P2)
=====================================  =======================================

4 Points Found After the Review
===============================

The points in the table below were found while the sizes and margins of the
specification were derived. They were not part of the review and are open
until the runs named cover them.

====  ========  ==============================  ==============================  ==================  ======
Case  Severity  Failing case                    Fix, or reason for none         Covered by          Status
====  ========  ==============================  ==============================  ==================  ======
P1    medium    Rows in the pin channels are    The taps in the channel rows    early sign-off run  open
                7.2 um wide, shorter than 14    are checked after insertion     (taps), floorplan
                um. The stock tap insertion     and added where they are        check
                can leave such rows beside a    missing (Cunene-FIC
                macro without taps, which       Specification, section 7.2).
                leaves a cell placed there
                with no tap in its well,
                against the 30 um tap
                distance.

P2    medium    Each SRAM input needs 50 ps of  The registers that drive a      clock report        open
                hold at all corners. If the     bank sit beside its gate        (hold-buffer share
                bank gate puts the macro clock  (Cunene-FIC Specification,      by macro group),
                well after the clock of the     section 5.3), so the two        first placement
                registers that drive it,        clocks leave the tree at one
                several hold buffers are        point.
                needed a pin. At about five a
                pin the 1,696 inputs alone
                reach the 10% hold-buffer
                share.
====  ========  ==============================  ==============================  ==================  ======
