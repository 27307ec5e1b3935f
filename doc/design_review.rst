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

The table was written before any of the tests and runs that it names had
been made. Its status column now gives the run that covered each row. The
bench runs are named by their ``+test=`` argument, and the other runs are
the first synthesis, the first placement, the clock report, the floorplan
check and the four-state check after reset.

The bench runs, the mutants and the coverage were judged by the sign-off
command at commit 4fe35da, limited to its lock, design, bench, mutants and
coverage checks. All five passed, with the results given in the table
below. The other checks of the command were not part of that run, so its
verdict was partial.

================  ====================  ============================================
Check             Limit                 Result
================  ====================  ============================================
lock              --                    2 of 2 items, the locked limits file
                                        unchanged
design            --                    14 of 14 items, 12 bench runs
bench             every item            16 of 16 items: the twelve runs
                                        (``test=random`` with seeds 1, 2 and 3), the
                                        single ``dut`` instance, both clock periods
                                        and the reset
mutants, all      85%                   30 of 30 caught (100%), one more proved
                                        equivalent
mutants, control  70%                   19 of 20 caught (95%), three more proved
                                        equivalent, two set aside by the command's
                                        rule (RAM idle pins, unused reads, word
                                        order or scan mode), survivor 92 (case M1)
coverage          90% of lines and of   lines 500 of 500 and branches 210 of 210
                  branches              (100%)
================  ====================  ============================================

The first synthesis at each lane count and the first placement are recorded
in Run 001: Three Lanes at Placement. The clock report, the floorplan
check, the four-state check and the sign-off placement check, which
includes the tap distance, ran on the layout of Run 004: Port Nets, Scan
Enable and M6 Pads, and all passed there. That layout was built from the
RTL of commit 4fe35da.

2 Findings
==========

The findings and their cover are given in the table below.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
R1    high      The platform's SRAM model ORs   After each main reset the       ``test=reload`` (a        ``test=reload`` passed,
                each write into the old word    block writes zero into all 16   reload with other tags    sign-off run at 4fe35da.
                and starts unknown. Bitmap      banks in 256 cycles before it   after a main reset),      Four-state check passed,
                word 0 written as 0x1 keeps 63  takes table writes. The macros  four-state check          Run 004.
                unknown bits, so an illegal     are simulated with the
                branch to slot 1 gives an       project's own models, which
                unknown verdict. A reload       replace the word as the macro
                after a main reset ORs new      does.
                tags over old ones and aborts
                good lines.

R2    high      Lines A, B, C and D with fill   A count of lines in flight for  ``test=dup_id`` (four     passed, sign-off run at
                ID 3 start at cycles 0, 4, 8    each ID, and a duplicate flag   lines of one ID back to   4fe35da
                and 16. With one busy bit per   that travels with the line.     back, and starts at 0,
                ID, the verdict of A clears                                     4, 8 and 16)
                the bit at cycle 13, and D
                passes although B and C are
                still in flight.

R3    high      A bank gate of drive 1 on the   Bank gates are ICGx5, and the   clock report (slew and    passed, Run 004 (largest
                25 fF SRAM clock pin gives 209  tree counts the gate as one of  arrival at each SRAM      SRAM clock slew 34.5 ps
                ps of slew at TT, against the   its stages.                     clock pin)                at TT, 51.9 ps at SS)
                60 ps allowed at a clock pin,
                and 158 ps of delay at SS.

R4    medium    A synchronous reset cannot      Each gate enable includes its   four-state check (key,    ``test=enable`` passed,
                clear registers behind a        domain's synchronous reset.     window base, lane         sign-off run at 4fe35da.
                closed gate. After a boot with                                  state), ``test=enable``   Four-state check passed,
                key K, a main reset leaves the                                  (a main reset, then an    Run 004.
                key gate closed and K                                           enable with no key
                survives, so a later enable                                     write)
                with no key write expands the
                stale key instead of being
                refused. From a random start
                the key stays unknown.

R5    medium    The protocol counter steps      The addressed word is copied    ``test=counters`` (reads  passed, sign-off run at
                from 0x00FF to 0x0100 between   into a read buffer when the     across counter carries)   4fe35da
                two payload bytes of one read,  index bytes are decoded, and
                and the ring reads 0x01FF.      the payload bytes come from
                                                the buffer.

R6    medium    A ring reset during byte 2 of   After a ring reset the node     ``test=ring`` (a ring     passed, sign-off run at
                a 19-byte tag write leaves an   neither decodes nor forwards    reset at each of the 19   4fe35da
                11-byte tail, the length of a   bytes until ``ring_in_valid``   bytes of a tag write)
                key write, which can overwrite  has been low for one cycle.
                the key.

R7    medium    The register to register        The budgets of Cunene-FIC       first placement (timing   met in Run 001 (174.41
                budget took only the            Specification, section 7.3,     read against the budget   ps of worst setup slack
                uncertainty and OCV off the     include both.                   when the multiplier       at placement, ideal
                period. SDFHx1 at SS takes 66                                   stage count is chosen)    clocks) and Run 004
                ps from clock to output and 25                                                            (+108.7 ps at sign-off),
                ps of setup, which leaves                                                                 so the multiplier keeps
                about 734 ps, or 710 ps across                                                            two stages
                the depth.

R8    low       After the enable is set, the    The block is active from the    ``test=enable`` and       passed, sign-off run at
                ready outputs stay low for the  end of the expansion. The       ``test=workload`` (fills  4fe35da
                key expansion while the block   status shows                    and branches offered
                reads as enabled, and the       ``enable_request`` and          during the expansion)
                branch checker stalls although  ``active`` apart.
                it should not stall while
                enabled.

R9    medium    Two lanes give about 38,000     None to the rule, because the   first synthesis at each   counts recorded in Run
                placed cells, so the sizing     lane count is the block's       lane count, placement at  001, ``LANES`` is 3
                rule picks three, and the       sizing parameter within 1 to    two and three lanes
                third lane adds no throughput.  3. No throughput is claimed
                                                for a third lane, and the
                                                counts that decide are
                                                recorded.

R10   low       At an even pin pitch ``clk``    The pin table packs the 172     floorplan check (pin      passed, Run 004
                is pin 173 of 225 and lands at  fill pins west of the middle    sides and positions)
                about x = 196 of 256 um, which  at a fine pitch, so that
                adds about 45 ps of insertion   ``clk`` enters near the
                delay to the far tag banks.     middle.

R11   low       The fake SRAM Liberty has no    None possible with these        clock report              passed, Run 004 (0 ps
                internal clock latency, so the  views. The clock report states                            counted, SRAM figures
                skew target adds 0 ps for all   that it counts 0 ps from the                              marked as estimates)
                16 macros.                      typical-only view and marks
                                                the SRAM skew and hold figures
                                                as estimates.

S1    high      Ring writes during the table    Key, window base and control    ``test=reload`` (key and  passed, sign-off run at
                clear can be lost, and a lost   writes are applied at once,     base written during the   4fe35da
                window base lets every fill     also during the clear. A table  clear, a table write
                pass.                           write during the clear is held  held by the clear and a
                                                until the clear ends. Status    second one dropped),
                                                bit ``clear_done``, zeroed in   ``test=enable`` (refused
                                                the ring-side snapshot when a   during the clear and
                                                main reset is seen, tells the   without a base)
                                                loader when to write the
                                                tables. Enable is refused
                                                until the base has been
                                                written and the clear has
                                                ended.

S2    medium    A main reset in the middle of   A main reset cancels the        ``test=resets`` (a main   passed, sign-off run at
                a line leaves the fill port     current line and all lines and  reset in mid-line with    4fe35da
                out of step, and the remaining  branch checks in flight, with   valid held high, then
                beats are taken as a new line.  no verdict. The source must     access in the first
                                                resume with a first beat        cycle after it)
                                                (Cunene-FIC Interface, section
                                                8.2).

S3    medium    A refused enable could lock     A refused enable sets and       ``test=enable`` (refused  passed, sign-off run at
                the key, and clearing the       locks nothing and counts a      enables lock nothing,     4fe35da
                enable during traffic was       protocol alarm. Once accepted,  writes after the enable
                undefined.                      the enable stays set until the  dropped and counted)
                                                main reset, and later control
                                                writes are dropped and counted
                                                (Cunene-FIC Interface, section
                                                6.1).

S4    medium    Both ready outputs stayed high  Fixed. The ready registers are  ``test=resets`` (ready    passed, sign-off run at
                in the first cycle of a main    reset by ``rst_early``, one     falls before the logic    4fe35da
                reset, so a beat or a check     flop before ``rst``, so ready   enters reset)
                could be taken into logic in    is low before the logic enters
                reset.                          reset.
====  ========  ==============================  ==============================  ========================  ========================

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

The points in the table below were found after the review. P1 and P2 came
up while the sizes and margins of the specification were derived, V1 and
M1, M2, C1 and C2 came from the runs, W1 and W2 from reading the RTL, and
W3, W4 and H1 to H3 from the release checks and the hand-off views. A
weakness that has no fix is listed with its reason and stays in the table.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
P1    medium    Rows in the pin channels are    The taps in the channel rows    sign-off placement check  passed, Run 004 (both
                7.2 um wide, shorter than 14    are checked after insertion     (taps), floorplan check   checks)
                um. The stock tap insertion     and added where they are
                can leave such rows beside a    missing (Cunene-FIC
                macro without taps, which       Specification, section 7.2).
                leaves a cell placed there
                with no tap in its well,
                against the 30 um tap
                distance.

P2    medium    Each SRAM input needs 50 ps of  The registers that drive a      clock report              passed, Run 004
                hold at all corners. If the     bank sit beside its gate        (hold-buffer share by     (hold-buffer share 2.80%
                bank gate puts the macro clock  (Cunene-FIC Specification,      macro group), first       at each corner, limit
                well after the clock of the     section 5.3), so the two        placement                 10%)
                registers that drive it,        clocks leave the tree at one
                several hold buffers are        point.
                needed a pin. At about five a
                pin the 1,696 inputs alone
                reach the 10% hold-buffer
                share.

V1    medium    The four-state check on the     Cunene-FIC Interface, section   four-state check (the     passed, Run 004 (six
                placed netlist applied only     8.2 now requires both resets    three power-up orders)    runs judged, the four
                ``rst_n`` from an unknown       at power-up. The four-state                               one-reset runs not
                power-up state. The ring side,  check runs main after ring,                               judged)
                never reset, held an unknown    ring after main and both
                write request that crossed      together. It still runs the
                into the main domain, so        two power-up cases with one
                ``fill_ready`` and              reset only and prints their
                ``br_ready`` went unknown       results as outside the
                after the table clear. In       specification.
                silicon a ring side that was
                never reset could pass a
                random write command.

M1    low       Mutant 92 holds                 None in the design. Cunene-FIC  ``test=ring`` (over-long  outcome passed in
                ``payload_offset < 5'd16`` at   Interface, section 5.5 now      write frame), mutants of  ``test=ring``; mutant 92
                1 in the write assembly of      states what an over-long write  the default draw          survives with this
                ``fic_ring_node``               frame does at the ports: it is                            reason, listed (Run 010)
                (``u_ring_node.assemble``) and  dropped whole, counts a
                survives the twelve bench       protocol alarm and changes no
                runs.                           register. The mutant stays
                                                unobservable, because only a
                                                frame of exactly its group's
                                                length loads a command, and
                                                such a frame writes every byte
                                                that its group uses. The stale
                                                bytes above a group's length
                                                reach the held command but are
                                                never used for that group.

W1    low       The RTL assertions in           Each of the three modules has   random start (``make      passed, 36 of 36 runs;
                ``fic_fill_ingress``,           a flag for simulation only,     random-start``): the      with the flag taken out
                ``fic_hash_lane`` and           set by the first cycle with     twelve bench runs from    of a copy, 24 of 36 fail
                ``fic_verdict_tracker`` were    ``rst`` high, and the           three drawn power-up      on the assertions
                disabled only by ``rst``. From  assertions check only once it   states, seeds 1 to 3,
                a random start ``rst`` is       is set. The flag is tested in   assertions on
                itself random until the reset   the antecedent, where its
                synchronizer has been clocked   sampled value counts, since
                with ``rst_n`` low, and         under ``disable iff`` it
                ``one_result_at_a_time`` and    already reads high at the edge
                ``no_ext_while_hashing`` fired  that applies the reset. The
                in the first two cycles.        synthesized netlist is
                                                unchanged byte for byte.

W2    low       With ``LANES`` = 1,             None, because ``LANES`` is 3    none                      not built
                ``fill_ready`` would alternate  and one lane is not built.
                before a late fourth beat,
                unlike the rule of Cunene-FIC
                Interface, section 3.1 for two
                lanes or more.

M2    medium    Other mutant draws left         None in the design. New bench   mutants, draws of the     bars met in all three
                survivors that no bench run     cases killed mutant 8 of seed   default seed, seed 2 and  draws; default 30 of 30
                had shown at the ports: in      2 (a counter read as a main     seed 3 (sign-off          and 19 of 20, seed 2 27
                seed 2, mutants 8, 23, 27, 28,  reset acts, ``test=resets``)    ``--only                  of 30 and 17 of 20, seed
                96, 106 and 109, and in seed    and mutants 28 and 95 of seed   design,bench,mutants``)   3 28 of 30 and 19 of 20
                3, mutants 17, 18, 28, 95 and   3 (protocol alarms past 16,384                            (Run 010)
                110.                            in ``test=counters``, a tag
                                                row loaded in all eight banks
                                                in ``test=integrity``).
                                                Mutants 23, 27, 28, 17 and 18
                                                invert one partial product or
                                                one bit of the carry-less
                                                product of lane 1 or 2, which
                                                adds the same constant to
                                                every product of that lane. A
                                                tag XORs exactly eight
                                                products of its lane, so the
                                                constant cancels and no input
                                                can show it. The walk of every
                                                chunk and address bit through
                                                each lane under two more keys,
                                                added to ``test=integrity``,
                                                confirms it. Mutants 96, 106,
                                                109 and 110 are shown
                                                unobservable by reasoning on
                                                reachable states, not by a
                                                proof (Run 010), and stay
                                                listed as misses.

C1    low       The sign-off RTL proof left     Synthesis rebuilds parity       sign-off ``rtl`` check    passed, 18,949 of 18,949
                two compare points, first-      trees (Run 009). 40,434                                   points proved (Runs 009,
                stage parities of the field     synthesized cells against                                 010)
                multiplier in lanes 0 and 2,    40,298.
                to 20,000 random cycles.
                Synthesis had built each
                parity as a tree of full-adder
                sums ordered by arrival, which
                shared no inner node with the
                RTL's XOR tree.

C2    medium    On the netlist of Run 009 the   The tree's skew is bounded at   clock report, SRAM        passed, 57.1 ps at SS
                tree builder spent skew on      45 ps (Run 010).                latency search            (Run 010)
                purpose to help setup, and the
                register skew reached 76.0 ps
                at SS in the clock report and
                80.3 ps with the sign-off
                parasitics, against the 80 ps
                limit that must also hold the
                SRAMs' internal latency.

W3    low       The testbench prints its pass   None in the design. The         random start, ``make      listed
                line even after an RTL          project's runners               sim``
                assertion has fired. Only the   (``scripts/bench_runs.sh``,
                simulator's exit code shows     ``scripts/random_start.sh``)
                the failure.                    fail a run on a nonzero exit
                                                code as well as on the last
                                                line.

W4    low       A mutant draw can pick faults   None. The draws are judged as   mutants, three draws      listed
                that no port can show. The      they come, and each survivor
                draw of seed 2 catches 27 of    carries its reason in row M2.
                30 with a bar of 85%, so one
                more such fault would fail the
                bar, and no bench change could
                mend it.

H1    medium    The timing models miss flat     Fixed. The router's timer       ``make handoff-check``    passed at SS, TT and FF
                timing of the routed block by   times two inputs of one gate    (timing models),          (Run 012), 0 of 46
                more than 1% or 2 ps on 8, 8    on one net as switching         ``tests/cases/            figures missed at each
                and 7 of 46 group figures at    together (9.8 ps on an          handoff_bad.py``          corner, resets without
                SS, TT and FF. ``rst_n`` gets   OA332x1 at SS), which the                                 arcs; the check failed
                a clocked setup arc of -142 ps  sign-off timer does not, and                              on an optimistic arc
                at SS against 46.0 ps flat,     the models were written so.                               and on a reset arc
                which is optimistic, and the    They now time such inputs one
                other misses are pessimistic    at a time and take a 0.25 ps
                by 2.2 to 8.7 ps.               margin for the 0.12 ps that
                                                the two timers still differ.
                                                The resets carry no arc, and
                                                the integration notes give
                                                the chip's bound (section
                                                4.5).

H2    low       In shift mode the hand-off      Fixed. The kit's clock gate     ``make handoff-check``    passed, 899 port paths
                constraints leave the           view gives its falling-only     (constraints),            of each mode within
                registers behind the clock      clock arc a condition that a    ``tests/cases/            0.01 ps of sign-off at
                gates untimed, and 12 scan      held test enable meets, and     handoff_bad.py``          SS (897 TT, 892 FF)
                port paths have no slack at     OpenSTA then disables the                                 (Run 012); the check
                SS. The functional port slacks  default arc. Sign-off times                               failed on a shifted
                differ from sign-off by -8.7    with the condition taken out,                             port delay
                to +10.7 ps, because the        and the hand-off sessions now
                router extracts its own         read the same view. The
                parasitics and resolves the     parasitics and constraints are
                budgets against another         written in OpenROAD on the
                register near the mean clock    final DEF, as sign-off does.
                arrival.

H3    medium    The SRAM views carry no         None until a real view exists.  SRAM latency search       estimate, listed (Run
                internal clock latency. With    The tolerance is written with   (``make sram-latency``)   010)
                one added at the SRAM clock     the hand-off views, and the
                pins, hold at FF into the       integration notes say where a
                macros' address and write-data  real latency enters the flow.
                pins fails above 14 ps for the  A larger latency needs the
                tag banks and 10 ps for the     bank gates placed for it and a
                bitmap banks.                   new hold repair.

====  ========  ==============================  ==============================  ========================  ========================

5 Strict Window of Release 1.1
==============================

Cases E1 to E4 come from a review of the strict-window change of release
1.1 (Cunene-FIC Specification, section 12) against the released interface
and RTL, made before the change. The change was planned with their fixes.
The rows name the release 1.1 bench runs, the ECO run (Run 013), the
``frozen`` check of the ECO sign-off (``signoff/cunene_fic_strict.toml``)
and the scan shift run on the ECO database, with their results.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
E1    high      Strict logic in the branch      ``stage2_in_window`` takes      Run 013 (size of the      passed (Run 013): 4
                verdict registers changes       ``in_window | strict``, and     change, slack of the      cones changed, none of
                their whole cone, which is the  the bank requests and the bank  branch path before and    them the verdict or
                bitmap read path. That path     select keep the real flag. A    after the ECO),           alarm registers, setup
                ORs eight 64-bit bank outputs   target outside the window in    ``test=strict`` (targets  of ``stage2_in_window``
                and selects one bit of 64,      strict mode reads no bank,      outside the window in     +589.2 to +499.8 ps;
                several hundred cells between   finds its bit at 0 and aborts.  both settings, verdict 4  ``test=strict`` passed
                the macros and the verdict      The verdict registers and the   cycles after the check)
                registers, and it holds the     read path keep their logic
                branch latency at 4. The ECO    (Cunene-FIC Specification,
                would place it again.           section 12.2).

E2    high      Release 1.0 ignores control     Release 1.1 states the change   ``test=strict`` and       passed, both runs (Run
                bits 7:1, and its bench writes  of interface (Cunene-FIC        ``test=strict_workload``  013)
                random values there with each   Interface, sections 6.1 and     (both settings, random
                enable. A loader written the    12). Bits 7:2 stay ignored,     values in bits 7:2)
                same way sets ``strict`` on     the integration notes give the
                release 1.1 with half of its    enable value of each setting,
                enables, and every fetch        and the bench writes bit 1 on
                outside the window then         purpose.
                aborts.

E3    medium    A cone swap removes the old     The frozen table of the ECO     ``frozen`` check of the   passed (Run 013): 7
                gates of the fill verdict and   sign-off lists every cell that  ECO sign-off, size of     removed cells listed, 36
                alarm registers, and a frozen   the ECO adds or removes under   the change in Run 013     cells added and removed
                placement check that allows no  ``except``, each with its                                 against a goal of 61
                removed cell fails on them.     reason, and the size target of
                                                the change counts cells added
                                                and removed.

E4    medium    The change adds three flops,    The ECO writes a new chain      scan shift simulation     passed, 9 chains with
                ``strict`` and two snapshot     table from its own database     through every chain on    the ECO's table; the
                bits, one of them in chain 8.   (lengths, order and data        the ECO database, with    placement table fails
                The scan shift check reads      sense), and the scan shift      the chain table that the  on chains 3, 4 and 8
                chain lengths and data sense    check and the hand-off read     ECO writes                (Run 013)
                from the table written at       it.
                global placement, which the
                ECO does not run again, so
                chain 8 is one flop longer
                than its table says and its
                data sense flips.
====  ========  ==============================  ==============================  ========================  ========================

6 The 1.333 GHz Grade of Release 1.2
====================================

Cases G1 to G5 come from a review of the grade's plan and limits against the
requirements, the released project and release 1.1's sign-off, made before
the grade was built. The plan and the grade's limits were corrected with
their fixes. The rows name the grade's runs (Runs 014 to 017), its sign-off
(``signoff/cunene_fic_1333.toml``), its own checks (``make grade-checks``)
and their bad-input cases (``tests/cases/grade_bad.py``), with their
results.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
G1    high      Port budgets scaled with the    The grade keeps 400, 355 and    The sign-off's ``sdc``    passed (Run 017): sdc 21
                period (45%, 40% and 50% of     445 ps, in its limits and its   and ``slack`` checks on   of 21, slack 36 of 36,
                750 ps: 337.5, 300 and 375 ps)  constraints, and the fill       the grade                 ``fill_valid`` to the
                ease the delays outside the     class is planned at -12 ps                                beat enables +34.6 ps in
                block, which the abutting       (Cunene-FIC Specification,                                Run 014 and +100.3 ps in
                fetch unit still needs, and     sections 13.2 and 13.4).                                  Run 017
                the sign-off takes a limit
                only as a floor.

G2    high      ``fill_valid`` to the beat      Hold delay goes on the data     Setup at SS and hold at   passed (Run 017):
                enables and ``fill_data`` to    leg ahead of the enable mux:    FF of both legs in each   ``fill_valid`` setup
                the same D pins share a         the mux and its net to the D    run record, and the       +100.3 ps, ``fill_data``
                segment. Release 1.1 closed     pin are held, so no repair      drivers of the beat       hold +15.4 ps, 128 of
                FF hold at +3.4 ps with         buffers behind it or changes    registers' D pins         128 beat data D pins
                buffers behind the mux, on the  its flavour. SLVT goes on the   (``port_legs.py``)        driven by their LVT
                setup path. An SLVT cell there  ``fill_valid`` fan-out ahead                              mux; Run 014 had 95 of
                or a later register clock       of the muxes, and the port                                128 behind a hold buffer
                moves the failure from one      registers stay at their pins                              and Run 016 126 of 128
                check to the other.             on the tree's leaves
                                                (Specification, section 13.5).

G3    high      Useful skew up to 80 ps uses    The tree keeps its 45 ps        The SRAM latency search   passed (Run 017): 21 ps
                the SRAM clock latency margin:  bound; the tolerated latency    with its floor on the     (tag) and 14 ps (bitmap)
                the fake view gives 0 ps of     has a floor of 14 ps (tag) and  grade's routed layout     at FF, both limited by
                internal latency, and with      10 ps (bitmap) at SS and FF,    (``make                   hold; setup of the
                skew spent to 80 ps and the     with the bitmap read setup      sram-latency-grade``),    bitmap read 46 ps at SS;
                bitmap read near 0 ps the       counted, and the search fails   and its bad-input case    skew 28.1 ps; the case
                tolerated latency falls to      below it.                       (a floor of 400 ps)       with 400 ps fails
                about 0 while every check
                passes.

G4    medium    Hold repair after the tree      Hold repair after the tree,     Shift-mode hold at FF     passed (Run 017): shift
                and after global routing reads  after global routing and in     after each repair stage   hold +10.0 ps before and
                only the functional             the ECO stage also reads the    (the stage logs) and in   after the shift repair
                constraints, where ``scan_en``  shift constraints               the sign-off              at the tree and at
                is 0, so hold on new            (``FLOW_SHIFT_SDC``).                                     global routing, +7.3 ps
                flop-to-flop chain links at                                                               at the ECO stage; sign-
                FF is first seen at sign-off.                                                             off shift hold at FF
                                                                                                          +6.8 ps. The functional
                                                                                                          repair had already mended
                                                                                                          the links, whose scan
                                                                                                          input hold is timed in
                                                                                                          func mode too.

G5    high      SLVT cells cannot enter the     Every step that reads cells     The Vt check, scan        passed (Run 017): SLVT
                layout through the reused       takes each flavour in use:      shift, four-state, LVS    143 of 47,920 (0.30%),
                scripts: setup reads only LVT,  cell LEF and Liberty at every   and the GDS merge on the  scan shift 9 chains,
                the scan shift, four-state and  corner (``FLOW_VTS``), the      grade's layout, and the   four-state after each
                GDS merge know only LVT         register views, the GDS merge,  bad-input cases (30%      reset, LVS 7 of 7, DRC 3
                masters, so repair has no SLVT  the scan shift and four-state   SLVT fails the Vt check;  of 3; the bad-input
                master, the Vt check passes at  models, the floorplan check     a flop with no model      cases fail as they
                0%, and an SLVT cell that gets  and the picture; the scan swap  fails the scan shift and  should (Run 018)
                in stops those checks.          keeps each flop's flavour.      the four-state check)
====  ========  ==============================  ==============================  ========================  ========================

In release 1.2 the grade also met a limit that no review case named: the
bench could not judge its reload test at 0.750 ns. Section 7 gives the case
and its fix in release 1.2.1.

7 The Reload Sequence at 750 ps, Release 1.2.1
==============================================

Case R1 was found in the grade's first bench run at 0.750 ns (Run 014),
which stopped on the bench's own sequence check; it kept the grade's
sign-off OPEN through release 1.2. Case R2 was found once R1's fix was in,
when the same test went on to its next part. Both are faults of the bench's
stimulus, not of the design; the RTL and the layouts do not change.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
R1    high      The reload test queues the key  The key frame is queued as the  ``test=enable,reload``    passed (Run 019): key
                and base writes after the main  main reset falls, so it starts  at 0.750 and 0.889 ns on  and base end 88.3 and
                reset rises, and its base       in the reset and ends 88 ns     every configuration;      168.3 ps after the rise
                write ends about 208 ns after   after the rise, past the 60 ns  ``make reload-bad``: the  at 0.750 ns; the delayed
                the rise, after the 192 ns      in which a write's outcome is   writes delayed by 8       copy and release 1.1's
                clear at 0.750 ns. The bench    open (Cunene-FIC Interface,     ring cycles, and release  opening stop on "bench
                stops on "bench sequence:       section 8.2, which now states   1.1's opening at          sequence: clear over
                clear over before the key and   this); the base follows. The    0.750 ns, must stop on    before the key and base
                base writes" before it judges   sequence check stays.           the sequence check        writes"; the grade's
                the design, so the run, the                                                               bench 16 of 16,
                coverage, the mutants and the                                                             coverage 100% and 100%,
                gate-level runs of the test                                                               mutants 30 of 30 and
                stay open on the grade.                                                                   19 of 20
R2    high      In the part with a table write  The dropped control write is    ``test=enable,reload``    passed (Run 019):
                held by the clear, the second   queued right behind the held    at both periods;          control write 139.3 ns
                write, which must be dropped    bitmap write and the status     ``make reload-bad``:      and status read 179.3 ns
                as pending, comes behind the    read comes last, so both end    release 1.1's order at    after the rise at
                status read and ends about      well inside the clear; the      0.750 ns must stop on     0.750 ns; release 1.1's
                189 ns after the rise, less     status read still sees bit 5    "a write completes as a   order stops on that
                than 6 main cycles before the   set.                            held table write          check
                clear's end at 0.750 ns. The                                    clears"
                bench stops on "bench
                sequence: a write completes as
                a held table write clears".
====  ========  ==============================  ==============================  ========================  ========================

The grade's sign-off runs the new bench on the RTL and on both netlists
(Run 020).

8 The Spare Base and the Identity Change, Release 1.3
=====================================================

Cases S1 to S5 were found when the plan of release 1.3 (Cunene-FIC
Specification, section 14) was reviewed before its first script, and the
plan was corrected before the stages were written. The cases and what covers
them are given in the table below. The spare base was built and signed off
in Run 021, and the metal revision and its rehearsal in Run 022. Run 023
built and judged both layouts and the rehearsal again from a clean checkout
of ``6febbc8``, with the same results in every row: the spare base signed
off with its release run, and the metal revision open on the M1 item of
row S1 alone, which signoff 1.6d still counts. Run 024, from a clean checkout
of ``2a73605``, repeated them.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
S1    high      The router rips up every net    Only the new or changed nets    the frozen check of both  passed on the spare base
                that it reroutes and moves      are routed, on M2 to M4, in a   layouts, with base and    (Run 021, frozen 6 of
                neighbouring wires and clock    scratch session from the DEF    held layers on the metal  6); on the revision
                trunks, so a cut net loses its  with every other net held as    revision, and its         (Run 022) 18 of 19
                wiring above M4 and the held    special wiring, and the wiring  main-domain figures       items, V4 to Pad held,
                layers change, with timing      is spliced into the DEF. A net  against the spare base's  20 figures within
                moved too.                      with wiring above M4 is cut                               0.06 ps; the M1 item is
                                                only at its M2 to M4 branch,                              open on a tool row (V1
                                                and reached by taps.                                      vias counted on M1)
S2    high      Synthesis folds the identity    The change is a netlist delta   equiv and rtl of          passed (Runs 021 and
                and revision constants, so a    in spare types                  the metal revision, the   022): the delta proved
                0 bit gets no gate and a later  (``eco/ident.delta``), each     delta's proof at 0x11     on 7,475 endpoints at
                flip needs a new cell; the      revision bit an AOI22 input on  and 0x12, the             both revisions, equiv
                resynthesized cones use types   a spare tie, proved by the      rehearsal's equivalence   6 of 6 and rtl 7 of 7
                that no group holds.            solver against the synthesized  check, and ``make         on the revision, equiv
                                                RTL of release 1.3.             ident-delta-bad``         on the rehearsal, six
                                                                                                          bad deltas fail
S3    medium    A uniform pitch leaves one or   Only the revision bits are      the spare report          passed (Runs 021 and
                two groups near the ring node,  programmable and the identity   (distance by type,        022): worst 27.8 um to
                so the change would draw gates  byte comes from the select;     groups by region) and     any logic cell and
                from groups up to about         the control logic gets twice    the layer report's        19.1 um to any control
                150 um away.                    the density by a general rule   routed length of each     register; 38 delta
                                                fixed before the change was     changed net               gates from 9 groups;
                                                mapped.                                                   longest changed net
                                                                                                          90.3 um, new nets
                                                                                                          737 um in all
S4    high      Release 1.1 meets hold at FF    The spare flops' clocks are     the sign-off of both      passed (Runs 021 and
                by 3.4 ps and tolerates 10 ps   tied, so no leaf net gains a    layouts in both modes     022): hold +3.4 ps at
                of bitmap SRAM clock latency;   sink; a later change that uses  and the SRAM latency      FF in both modes,
                a spare flop on a leaf moves    one chooses its leaf by FF      search on their layouts   tolerance 14 ps tag and
                its arrival with no fix         hold margin, never a port                                 10 ps bitmap (floors
                allowed.                        register's leaf or a bank gate                            met), no hold buffer
                                                output.                                                   added
S5    medium    The 45 ps bound of the tree     The base is held to release     the clock report of both  passed (Runs 021 and
                builder is a setting, not a     1.1's clock report at SS        new layouts with          022): 265.1 and 57.1 ps
                figure of the base, and         within 2 ps (265.1 ps and       ``CLOCK_REPORT_MATCH``    at SS on both; a
                release 1.1 already shows       57.1 ps), under the limits of                             reference of 262.0 ps
                57.1 ps of skew at SS.          350 and 80 ps.                                            fails with "latency
                                                                                                          265.1 ps at SS differs
                                                                                                          from 262.0 ps by more
                                                                                                          than 2.0 ps"
====  ========  ==============================  ==============================  ========================  ========================

Three points were found while the layouts were built. The floorplan and
scan check and the scan shift trace counted the spare flops as flops in no
chain, and the check of each flop's clock failed on their tied clocks. Both
checks now list a flop named as a spare whose D, SI, SE and CLK are on tie
cells and whose QN is open, and fail on any other, as
``make spare-flops-bad`` shows with a spare flop's scan enable moved to a
``scan_en`` net. The signature simulation of the cone planner
(``scripts/eco_cones.py``) found no changed endpoint between the spare base
and the synthesis of release 1.3, because a group 6 frame is too rare for
its random patterns, so the delta's script proves every endpoint with the
solver. The frozen check counts every V1 via on M1, its bottom layer, so no
metal revision that reconnects a cell pin can pass it with M1 held; the
item is a tool row in ``signoff/pending``, and the layer report
(``scripts/metal_diff.py``) shows the M1 pads of all changed V1 vias inside
cell pins, so the M1 mask does not change.

Run 024 added the mask comparison (``scripts/mask_diff.py``), which
compares the GDS files of the spare base and the metal revision layer by
layer with the cells flattened and the shapes merged. It found V1, M2, V2,
M3, V3 and M4 changed and every other layer of the kit's map unchanged, on
the revision and on the rehearsal, and ``make mask-diff-bad`` shows it
failing on an added M1 box, an M5 wire moved by a site and a layer that the
map does not name. Its weaknesses are listed here. Labels are compared by
string and place only, shapes of zero area vanish in the merge, and a layer
that the kit's map lists after V9 (the Vt, SDT and boundary layers) is
reported as a held layer rather than a base layer, although either fails the
check. The GDS merge writes the DEF region ``ring_west`` on 31/0, which the
map does not name, so the make target names it and compares it as a held
layer.

Run 024 also traced the metal revision's 2.5 ps model margin on the ring
inputs (``make model-paths-ident``). Every wire, pin load and arc delay of
the worst paths agrees between the model session and flat timing up to the
revision bit gate ``spare_g10_aoi22_1``. Its B2 input is tied to 0, so both
timers disable the arcs from B1, but the sign-off timer still takes their
slew at the gate's output and the router's timer does not. The cause lies in
the two timers, so the margin stays.

9 The Compact Derivative, Release 1.4
=====================================

Cases C1 to C5 were found when the plan of the compact derivative
(Cunene-FIC Specification, section 15) was reviewed before its first
script, and the plan was corrected before the stages were written. The
cases and what covers them are given in the table below. The derivative
was built, judged and signed off in Run 025, and Run 026 built and judged it
again from a clean checkout of ``0caed09``, with the same results in every
row.

====  ========  ==============================  ==============================  ========================  ========================
Case  Severity  Failing case                    Fix, or reason for none         Covered by                Status
====  ========  ==============================  ==============================  ========================  ========================
C1    high      Release 1.1's M5 pairs every    The M5 straps repeat every      the floorplan check's     passed (Run 025): 2,138
                5.40 um miss the first 3.76 um  5.60 um, a seventh of the       strap section, ``make     row segments, 1,872 in
                channel row (18.81 to 22.57     band's 39.2 um repeat, from     floorplan-bad-compact``,  channels, each crossed
                um), which leaves its           2.716 um, so a VDD and VSS      and the sign-off's grid   by both nets; the case
                registers, bank gates and hold  pair stands at the centre of    and IR items              at release 1.1's pitch
                buffers off the grid.           every channel; the floorplan                              fails on 963 rows, the
                                                check fails on any row that a                             first at (18.846,
                                                VDD and a VSS strap on M5 do                              61.020); grid and IR
                                                not both cross.                                           in the sign-off
C2    medium    The plan's 237.4 x 148.4 um     The outline is set on the site  the sign-off's die area   passed (Run 025): die
                die is 35,230 um2, over the     and row grids: 4,356 sites by   goal and the floorplan    35,187.4 um2, the check
                goal of 35,220 um2, and whole   541 rows, a core of 235.224 x   check                     holds 237.384 x 148.230
                rows keep it over.              146.070 um in a die of                                    um and fails on a die
                                                237.384 x 148.230 um.                                     two sites and rows
                                                                                                          larger
C3    medium    Spares placed after routing     The groups are fixed cells      the spare report of the   passed (Run 025): 38
                take leftover free runs at 68%  after the macros and taps,      derivative and its        groups, 722 spares
                utilization, and placement,     planned on a trial placement    sign-off                  (1.51%), worst 25.0 um
                the tree, hold repair and       by release 1.3's mix, reach                               to any logic cell and
                routing never see them.         and rules, with their tie nets                            15.7 um to any control
                                                in the netlist, routed with                               register
                                                the rest.
C4    medium    Global route does not see       Each floorplan is judged at     the run record of the     passed (Run 025): the
                access to 534 M4 pins beside a  placement, by the global        floorplan attempts and    first floorplan routed
                3.76 um row; Run 002 had no     route's edges over capacity in  ``make                    the band alone with no
                overflow and yet four M4        each channel with a congestion  compact-band-route``,     marker and the whole
                markers at ``rd_out[0]``.       picture, and by a detailed      ``make                    block with none; 11
                                                route of the band alone with    compact-channels``        global route edges over
                                                its markers by channel.                                   capacity, 4 in channels
C5    medium    Three bitmap tiers take 126.4   The example is dropped; the     the floorplan record and  passed (Run 025): two
                um of a 146.07 um core, and     band keeps release 1.1's two    the floorplan check's     tiers at 62.928 and
                tiers of 3, 3 and 2 are no      tiers, which fit.               macro section             105.120 um, 0.192 um
                arrangement that the macro                                                                apart
                script or check can describe.
====  ========  ==============================  ==============================  ========================  ========================

Three points were found while the derivative was built. The placement's
hard checks failed on the spare flops as unclocked registers, since their
clocks are tied; they now pass an unclocked register only where each
listed pin is a spare flop's clock, and fail on any other. With the
constraints' 8 ps of hold uncertainty alone, hold at the tag banks' data
inputs at FF let the tag banks tolerate 13 ps of SRAM clock latency, under
the floor of 14 ps, so the ECO stage repairs hold at the SRAM inputs with
16 ps more (specification, section 15.6). A first scratch session of the
band route read no timing views and constraints, and the router, with no
clock nets known, left 1,283 markers on release 1.0's band alone and
215,420 on the whole compact block, both of which route clean with the
views; the band route therefore reads the route stage's views and
constraints, and release 1.0's band alone then routed clean too.

10 The Wide-Word Derivative, Release 1.5
========================================

Cases D1 to D4 were found when the design of the wide-word derivative was
reviewed against the released RTL of the tag table, the branch checker and
the crossing, Cunene-FIC Interface and Specification, the strict-window
change, the locked bench, the sign-off configurations of the 1.333 GHz
grade and the compact derivative, and the kit's views of the macros. The
design was corrected with their fixes, which Cunene-FIC Specification,
section 16, states. The cases and what covers them are given
in the table below. The rows name the bench runs by their ``+test=``
argument, the project's checks, and the derivative's floorplan and sign-off
record (Run 027).

====  ========  ==================================  ==================================  ==============================
Case  Severity  Failing case                        Fix, or reason for none             Covered by
====  ========  ==================================  ==================================  ==============================
D1    high      Release 1.1's strict change sets    The macro select of each table is   ``test=strict`` of the locked
                ``stage2_in_window`` to             one-hot, registered from a valid    bench, which sends exactly
                ``stage1_in_window | strict`` and   lookup (inside the window for the   this pair, on the derivative's
                relies on a zero read word without  bitmap) and zero otherwise, so the  RTL, and the four-state check
                a lookup, which holds because its   read word is zero without a         and the mutants on the
                bank select is one-hot from a       lookup. The specification states    derivative's RTL
                valid lookup inside the window and  that the strict abort rests on
                masks every bank's data. A          this zero word (section 16.5).
                256-to-1 select that takes the
                macro from slot bit 16 and the bit
                from slot bits 7:0 alone reads the
                ``rd_out`` of a macro whose gate
                stayed closed, which still holds
                the last lookup's word. A legal
                target at slot s followed by the
                same slot bits with one base bit
                flipped then passes with no alarm,
                and a macro not yet read after the
                clear gives an unknown verdict.

D2    medium    Keeping only the pin order and the  As for the 1.333 GHz grade, the     the frozen items ``outline``,
                die area goal, as the compact       sign-off's frozen check keeps the   ``pins`` and ``pin_order`` of
                derivative does because its pins    outline, the pins and the pin       the derivative's sign-off, and
                move, lets a pin table one 0.48 um  order against release 1.1's final   the hand-off check of its LEF
                step off, or another aspect at the  layout, and the hand-off check      pin blocks (Run 027)
                same area, pass. The block would    compares the derivative's LEF pin
                then no longer drop into release    blocks with release 1.1's.
                1.1's place.

D3    medium    The SRAM latency search, its        The derivative groups its macros    the SRAM latency search with
                floors (``fakeram_256x128 14        by instance (``u_tag_table`` and    both floors by instance, the
                fakeram_256x64 10``) and the clock  ``u_branch``) in the search, its    clock report by macro group,
                report's macro groups select        floors and the clock report, and    and the sign-off's grid and
                macros by master. With six          names its own master in the grid's  timing items (Run 027)
                ``fakeram7_256x256`` they find no   macro cells and the derate.
                clock pin, or, set to the one
                master, judge tag and bitmap
                latency together against one
                floor. The grid's macro cells and
                the 10% SRAM derate of the common
                constraints also name the old
                masters and would match nothing.

D4    medium    The first pin figures of the        The specification gives the long    the floorplan check's macro
                derivative put 525 pins on a short  edge, 523 signal pins and 1,046     section and the sign-off's
                edge of the macro. The LEF puts     facing each channel, the order of   grid item (Run 027)
                the 523 signal pins on the 84 um    the pins with the control pins at
                west edge (x = 0 to 0.024 um, y =   the north end, and the M5 straps
                0.048 to 83.736 um), with VDD and   over each macro as its supply
                VSS as M4 bars across the width. A  connection (sections 16.2 and
                band script written for a short     16.6).
                edge would turn the macros and
                need 504 um of width.
====  ========  ==================================  ==================================  ==============================

These points were checked in the same review and found sound: the mapping of
lines, slots and ring word indices onto the macros, the macro size and
area, channels of about 21 um (20.976 um on the M4 and M5 pitch),
utilization near 54%, and the read-modify-write against a lookup, a second
write, a write held during the clear, the first write after the clear, a
main or ring reset during a write, and scan shift. So were the 256-to-1
select and the merge within the SRAM-to-register budget, hold at the macro
inputs and skew with six SRAM clock pins, the macro power of 12.0 mW as a
pessimistic estimate (a straight line through the two older macros' figures
gives about 9 mW), and the locked bench's ability to judge the merge, since
its integrity test loads neighbouring tag and bitmap words and checks every
loaded line and slot. The time of the release run was not judged.

The derivative was built, judged and signed off in Run 027, in the working
tree, and Run 028 built and judged it again from a clean checkout of
``7c7fd5f``, with the same results in every row. Its status by case is
given in the table below.

====  ==========================================================================
Case  Status
====  ==========================================================================
D1    passed (Run 027): ``test=strict`` and every other run of the locked bench
      pass on the derivative's RTL, in the simulator and in Verilator, the
      four-state check passed, and the unit bench's ``branch_d1`` run sends
      the pair right after a lookup, after idle cycles and before any lookup
D2    passed (Run 027): frozen ``outline``, ``pins`` and ``pin_order`` 0
      changes each against release 1.1's final layout; the abstract's 268 pin
      blocks equal release 1.1's in its order, and the comparison fails on a
      moved pin and a swapped order (``make lef-pins-bad``)
D3    passed (Run 027): tag macros 17 ps and bitmap macros 17 ps tolerated at
      FF, against floors of 14 and 10 ps by instance; the clock report's
      groups by instance; the sign-off's grid (7 of 7) and slack (36 of 36)
      items; ``tests/cases/sram_groups_bad.py`` 6 of 6 cases
D4    passed (Run 027): the floorplan check's macro section passed, and fails on
      a strap across the end of a macro's supply bars (``make
      floorplan-bad-wide``); the sign-off's grid item 7 of 7
D5    listed: mutant 27 of the derivative's draw survives (Run 027, section 5)
D6    listed: mutant 110 survives the locked bench and fails the unit bench
====  ==========================================================================

Two mutants survived the derivative's draw that no run of the locked bench
can catch, and the bench is held, so they are listed as cases of their own.
D5 (low) is ``~ext_product`` stuck at 1 in the hash lane's ``term_valid``
(release 1.1's module, unchanged): the shared lane takes an external product
only while the key powers are expanded, before any line is hashed, and each
line's first term restarts the accumulator, so no port shows it; the locked
bench passes the same mutant on release 1.1's sources too. D6 (low) is the
enable of ``rmw_select`` and ``rmw_quarter`` stuck at 1 in the branch
checker: the read-modify-write keeps the ring word index for its four
cycles, and the command index holds for a ring frame, so no port shows it;
the unit bench, whose index changes every cycle, fails on it. The design was
not changed for either.

Four weaknesses were found in the project's checks while the derivative was
built, and none was changed. The hand-off constraint check reads the timer's
warnings only after its marker, so a timer that black-boxes a macro whose
Liberty it lacks only warns there; the derivative's timer views do hold the
macro's view. The channel report takes an empty congestion or marker file as
no overflow and no markers. The unit bench does not drive ``scan_en`` high,
change ``strict`` or ``window_base`` while checks are in flight, or send a
tag and a bitmap write in one cycle. The spare plan's count of cells that a
trial placement leaves inside the macros moves each to the nearest place
outside them, which the legalizer need not choose.

11 The Ring Crossing, Release 1.6
=================================

Cases X1 and X2 are faults of the crossing between the ring node and the
main domain, found after release 1.5 in ``fic_ring_node`` and
``fic_ring_cdc``, which every configuration carries. Both were mended in
the RTL of release 1.0.1, and the strict-window patch, the identity patch
and the wide-word derivative's sources take the mend from it. Cases X3 and
X4 were found while the mend was designed. The cases and what covers them
are given in the table below. The rows name the crossing bench's runs by
their ``+test=`` argument.

====  ========  ==================================  ==================================  ==============================
Case  Severity  Failing case                        Fix, or reason for none             Covered by
====  ========  ==================================  ==================================  ==============================
X1    medium    A malformed frame for this node     The ring node keeps its alarm       ``test=alarm_reset`` of the
                that ends at R0+2, where R0 is the  toggle through a ring reset and     crossing bench at R0 to R0+3,
                first ``ring_clk`` edge that        does not toggle it on a frame end   for four kinds of frame;
                samples ``ring_rst_n`` low, counts  while the ring reset is applied.    mutant 112 of release 1.0.1's
                no protocol alarm. The node         The main domain no longer ignores   draw (``~ring_rst`` stuck at
                toggles at that edge and its reset  alarm edges during a ring reset     1) is caught by it alone
                returns the toggle at the next,     (Cunene-FIC Specification,
                while the main domain ignored       section 5.4).
                alarm edges from the same edge on.
                A ring master could hide a bad
                frame behind a ring reset pulse.

X2    medium    A main reset cleared the held       The held snapshot has no reset and  ``test=snapshot_reset`` with
                snapshot in its first cycle,        changes only at the edge that       the assertion
                whatever the state of the           raises a new request. The ring      ``held_with_request``, which
                snapshot handshake, so the ring     side zeroes its own copy in either  fires at the first main reset
                side could capture bits that were   reset, so nothing reads the held    on the old RTL
                still changing, and a read in the   word before its first load.
                next two ring cycles could return
                a word that never existed.

X3    medium    Keeping the toggle through a ring   The main reset, as the ring domain  the four-state check on the
                reset leaves it unknown at          sees it, sets the toggle to 0.      RTL and on every final
                power-up if nothing else sets it.   Both clocks run in either reset     netlist
                                                    (Cunene-FIC Interface, section
                                                    8.2).

X4    medium    That clear of the toggle can reach  The main domain ignores alarm       reasoning alone: the window
                the main domain up to about 45 ns   edges until the ring side's view    needs a reset of the minimum
                after ``rst_n`` falls when the      of the main reset has ended and     length and a late-resolving
                ring synchronizer resolves late,    come back through a second          synchronizer, which a
                later than ``rst`` falls after a    synchronizer (``u_reset_echo``).    simulation of the RTL does not
                reset of the minimum 40 ns, and                                         give; the sign-off's crossings
                would then count as an alarm.                                           check judges the new
                                                                                        synchronizer
====  ========  ==================================  ==================================  ==============================

The crossing bench cannot show X2 at the ports, because in a simulation of
the RTL every bit settles at the edge that changes it and a capture is never
torn. The case therefore rests on the assertion, which the sign-off's
bench and mutant runs, Verilator and the simulator all evaluate. With
assertions switched off, or on a netlist, the snapshot run passes the old
RTL. The crossing bench reads ``proto_alarms`` alone of the counters, with
the fill and branch inputs idle, and takes the expected ``strict`` status
bit from its first read, so a copy that never sets it would pass as release
1.0. It sends no write that ends near either reset, and its main resets
of 45 ns never open X4's window.

The status by case, from Run 029, is given in the table below.

====  ==========================================================================
Case  Status
====  ==========================================================================
X1    passed (Run 029): ``test=alarm_reset`` counts one alarm for frames ending
      at R0, R0+1 and R0+2 and none at R0+3, for four kinds of frame, on the
      RTL of every configuration, in Verilator and the simulator; it fails at
      R0+2 on the old crossing (``make crossing-bad``)
X2    passed (Run 029): ``held_with_request`` holds in every run of both
      benches on the RTL of every configuration, and fires at the first main
      reset of ``test=snapshot_reset`` on the old crossing
X3    passed (Run 029): the four-state check passed on the RTL and on the
      final netlist of every layout, with the cases that the specification
      allows
X4    listed: reasoning alone; the sign-off's crossings check passed with the
      new synchronizer named in every configuration
====  ==========================================================================

12 The Ring Crossing Writes, After Release 1.6
==============================================

Case X5 is a fault of the write handshake of the crossing, found after
release 1.6 in ``fic_ring_cdc``, which every configuration carries. It is
mended in the RTL of release 1.0.1, to which the strict-window patch and
the identity patch apply unchanged. Cases X6 to X8 were found while the
mend was designed. The cases are given in the table below.

====  ========  ==================================  ==================================  ==============================
Case  Severity  Failing case                        Fix, or reason for none             Covered by
====  ========  ==================================  ==================================  ==============================
X5    medium    A write whose frame ends at R0+2    The write request and the held      ``test=write_reset`` of the
                is lost. The request toggles at     command keep their values through   crossing bench at R0 to R0+3;
                that edge and the ring reset        a ring reset, and a ring reset      ``make crossing-bad``
                returns it at the next, while the   alone no longer makes the main
                main side followed the request      side follow the request
                during a ring reset. Both changes   (Cunene-FIC Specification,
                cross separate synchronizers.       section 5.4).

X6    medium    With the request kept, a table      A ring reset alone makes the main   ``test=held_table_reset``; it
                write held for the table clear      side acknowledge a command that     fails on the second copy of
                would survive a ring reset, which   still waits, without running it.    ``make crossing-bad``
                Cunene-FIC Interface, section 8.2,
                excludes.

X7    medium    With the request kept, a frame end  The request is not loaded while     the locked bench's
                that the node decodes at R0+3,      the ring reset is applied.          ``test=cdc`` and ``test=ring``
                while the ring reset is already                                         failed on a first version of
                applied, would be loaded.                                               the mend; ``test=write_reset``
                                                                                        at R0+3

X8    medium    Cleared only when both resets       The main reset, as the ring domain  the four-state check on the
                overlapped, the request stayed      sees it, clears the request, and    RTL and on a placed netlist,
                unknown at power-up when the        the main side follows it until      whose cases apply the resets
                resets come one after the other,    that view has come back through     one after the other; the
                which Cunene-FIC Interface,         ``u_reset_echo``. The ring side     locked bench's ``test=cdc``
                section 8.2, allows. A first        hides the pending state while the   and the crossing bench's
                version of the mend failed the      view lasts, because the             ``test=snapshot_reset``
                four-state check on the grade's     acknowledge follows some cycles
                placed netlist, with                later.
                ``fill_ready`` and ``br_ready``
                unknown.

====  ========  ==================================  ==================================  ==============================

The status by case is given in the table below. All seven layouts were
built from the mended RTL and signed off in Run 031 (release 1.7).

====  ==========================================================================
Case  Status
====  ==========================================================================
X5    passed on the RTL of release 1.0.1, of release 1.1, of the metal
      revision and of the wide-word derivative, in Verilator at 0.889 and
      0.750 ns, and in ``make sim`` (Verilator and the simulator) on release
      1.0.1's RTL; fails at R0+2 on the old crossing. Run 031: the crossing
      bench's four runs, ``test=write_reset`` among them, passed as the
      extra bench of all seven sign-off runs
X6    passed on the same RTL; fails on the copy that keeps a held write.
      Run 031: ``test=held_table_reset`` passed in all seven sign-off runs
X7    passed: the locked bench's twelve runs pass on the mended RTL, and in
      all seven sign-off runs of Run 031
X8    passed: the four-state check passed on the RTL of release 1.0.1 and on
      its placed netlist, all five cases; in Run 031 it passed on the final
      netlist of each of the seven layouts (``make signoff-checks``), with
      the cases outside the specification reported and not judged
====  ==========================================================================

The draws of Run 031 differ from release 1.6's, because the mend changed
the RTL that they are drawn from. Each draw now holds case D5's mutant,
``~ext_product`` stuck at 1 in the hash lane's ``term_valid`` (mutant 30 of
the release draws and 25 of the wide-word derivative's), and it survives
for the reason given under D5: the shared lane takes an external product
only while the key powers are expanded, before any line is hashed, and
each line's first term restarts the accumulator. The locked bench is held,
so no run was added for it. Case M1's mutant survives as before, and the
wide-word derivative's mutant 110 is case D6's.

``test=write_reset`` runs one ``clk`` phase for each end edge, and the
fault depended on two synchronizers resolving on the same ``clk`` edge, so
no phase sweep is made. ``test=held_table_reset`` runs one timing, at
0.889 ns in ``make sim`` and at both periods in the sign-off's extra bench.
