.. ============================================================================
.. 019_reload_sequence.rst : the bench's reload test timed for 0.750 ns
.. ============================================================================

=====================================================
Run 019: the Reload Test Timed for 0.750 ns
=====================================================

1 Run
=====

Run 019 judges the bench of commit ``dd2ed7c`` (the reload test's two
openings timed to fit the table clear, Cunene-FIC Specification, section 11),
with ``a283806``'s pending list (no row), on the RTL and on the netlists of
Run 018's layouts, which no file of the change touches. It ran in the working
tree with four threads a configuration, the three configurations side by
side:

=========================================================  ==========================
Command                                                    Result
=========================================================  ==========================
function checks of ``cunene_fic``                          5 of 5 passed
function checks of ``cunene_fic_strict``                   5 of 5 passed
function checks of ``cunene_fic_1333`` (0.750 ns)          5 of 5 passed
gate-level runs of each configuration                      3 of 3 passed on each
``make random-start-grade``                                36 of 36 runs passed, no
                                                           listed miss
``make reload-bad``                                        16 of 16 cases as required
=========================================================  ==========================

The function checks were ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/fn_NAME``, and
the gate level ``--only lock,design,gatesim``.

PARTIAL is the verdict of any run with ``--only``; the clean-checkout runs of
release 1.2.1 are Run 020.

2 Bench, Coverage and Mutants
=============================

Coverage and the default mutant draw, before and after the change, are
given in the table below. Before is release 1.2's sign-off (Run 018); after
is this run.

======================  ==================================  ==================================
Configuration           Before (Run 018)                    After (Run 019)
======================  ==================================  ==================================
``cunene_fic``          bench 16 of 16; lines 512 of 512,   bench 16 of 16; lines 512 of 512,
(0.889 ns)              branches 216 of 216; mutants 30     branches 216 of 216; mutants 30
                        of 30, control 19 of 20             of 30, control 19 of 20
``cunene_fic_strict``   bench 16 of 16; lines 514 of 514,   bench 16 of 16; lines 514 of 514,
(0.889 ns)              branches 216 of 216; mutants 30     branches 216 of 216; mutants 30
                        of 30, control 19 of 20             of 30, control 19 of 20
``cunene_fic_1333``     ``test=enable,reload`` stopped on   bench 16 of 16; lines 514 of 514,
(0.750 ns)              the sequence check; coverage and    branches 216 of 216; mutants 30
                        mutants not run (``tb/pending``)    of 30, control 19 of 20
======================  ==================================  ==================================

The surviving control mutant is the same in every configuration: mutant 92
of release 1.0's draw and 91 of the patched copy's, ``payload_offset <
5'd16`` stuck at 1 in the ring node's frame assembly, review row M1. No
mutant that the old bench killed survives the new one. The gate-level runs
passed 24 of 24 items on each configuration (12 runs on the synthesized and
12 on the final netlist), ``test=enable,reload`` at 0.750 ns among them.

3 Sequence Figures
==================

``make reload-bad`` runs the reload test from scratch copies of the bench at
both periods, on release 1.0's bench and on the patched copy, and every
copy prints when each write of the two openings ends, against the rise of
the main reset. The figures of the bench as it is, and the cases that must
stop, are given below (release 1.0's bench; the patched copy gave the same
figures and outcomes).

==================================  ============  ============  =====================================
Copy, item                          0.750 ns      0.889 ns      Outcome
==================================  ============  ============  =====================================
as is: key write ends               88.3 ns       88.5 ns       passes at both periods
as is: base write ends              168.3 ns      168.5 ns
as is: held bitmap write ends       89.3 ns       89.3 ns
as is: dropped control write ends   139.3 ns      139.3 ns
as is: status read decoded          179.3 ns      179.3 ns
table clear ends                    192.0 ns      227.6 ns
delayed by 8 ring cycles: base      248.3 ns      248.5 ns      stops at both periods on "bench
                                                                sequence: clear over before the key
                                                                and base writes"
release 1.1's opening: base         208.3 ns      208.5 ns      stops at 0.750 ns on the same check,
                                                                passes at 0.889 ns
release 1.1's order: control write  189.3 ns      189.3 ns      stops at 0.750 ns on "bench
                                                                sequence: a write completes as a
                                                                held table write clears", passes at
                                                                0.889 ns
==================================  ============  ============  =====================================

4 Excerpt
=========

.. code-block:: text

   pass delayed at 0.750 ns: exit 1, first error: ERROR: .../delayed.sv:362: cycle 574 ring 43:
       bench sequence: clear over before the key and base writes
   pass old opening at 0.750 ns: exit 1, first error: ERROR: .../old_opening.sv:362: cycle 520
       ring 39: bench sequence: clear over before the key and base writes
   pass old opening at 0.889 ns: exit 0, BENCH PASS
   pass old order at 0.750 ns: exit 1, first error: ERROR: .../old_order.sv:362: cycle 4120
       ring 309: bench sequence: a write completes as a held table write clears
   reload sequence cases passed

   cunene_fic_1333, --only lock,design,bench,coverage,mutants:
   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 206 s
   cunene_fic_1333, --only lock,design,gatesim:
   PASS  gatesim      24 of 24 items passed, 238 s
