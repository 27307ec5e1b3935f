.. ============================================================================
.. 006_signoff_seed2.rst : second draw of mutants and DRC windows
.. ============================================================================

==========================================
Run 006: Sign-off with a Second Draw
==========================================

1 Run
=====

The sign-off command ran once more on the layout of run 005 with
``--seed 2`` (``build/signoff/seed2``, 17 min 20 s, eight cores). The seed
draws other mutants and another sample of DRC windows, so the run looks at
what run 005 left out. It is a probe, not a second sign-off of a changed
layout.

2 Results
=========

Every layout, timing and deck check passed again, the DRC deck on 92 other
windows of the 459. ``record`` passed with all 17 figures within 2% of
``runs/signoff.csv``. The mutant check failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1032 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL cunene_fic (not signed off): 28 passed; failed: mutants

The draw of run 005 (the default seed) caught every mutant of ``all``
(100%) and 95% of ``control``. This draw caught 83.3% and 80%. The
survivors are listed in the table below.

======  =======  ==================================================================================
Number  Draw     Change that the testbench did not catch
======  =======  ==================================================================================
8       all      ``rtl/fic_ring_cdc.sv:114``, bit 53 of the reset value of ``snapshot_held`` inverted
18      all      address bit 0 of a write to ``u_tag_table.bank_row`` inverted
23, 28  all      ``rtl/fic_gf64_mul.sv:64``, a partial product inverted in lane 2
27      all      ``rtl/fic_gf64_mul.sv:64``, ``terms[31]`` inverted in lane 1
96      control  ``rtl/fic_key_powers.sv:65``, ``source_b[0]`` stuck at 0
106     control  ``rtl/fic_ring_cdc.sv:100``, the write request test inverted
107     control  ``rtl/fic_verdict_tracker.sv:107``, bit 0 of the reset value of ``fill_verdict_pass``
109     control  ``rtl/fic_hash_lane.sv:83``, ``beat_valid`` stuck at 1 in lane 1
======  =======  ==================================================================================

Three of the survivors change the hash of lanes 1 and 2 only, which
suggests that the testbench rarely sends lines to the lanes after the
first. The weakness lies in the testbench, and none of it was mended here.
The mutants of the default seed all pass, and the pending list holds no
row for a check that passes, so this draw is recorded here alone.

3 Further DRC Draws
===================

The DRC deck alone then ran with ``--seed 3`` and ``--seed 4``
(``build/signoff/drc_seed3`` and ``drc_seed4``, 9 min 41 s and 9 min 17 s),
each on 92 more windows, and passed both times. With the default seed and
seed 2 that makes four draws of 92 windows, whose overlap was not
measured, so part of the die is still unjudged by the deck.
