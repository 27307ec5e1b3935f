.. ============================================================================
.. 017_grade_data_legs.rst : held enable muxes, hold on the data legs
.. ============================================================================

==============================================================
Run 017: Held Enable Muxes, Hold Delay on the Data Legs
==============================================================

1 Run
=====

In Run 016 the beat registers' enable muxes were SLVT and hold buffers sat
behind them. This run holds, at detailed placement, each gate that a data
port's input buffer feeds into a register's D pin, with its net to the D pin
(``FLOW_PORT_DATA_LEGS`` over ``fill_data``, ``fill_addr``, ``fill_id``,
``br_target`` and ``br_tag``): 208 enable muxes. No repair then buffers
between a mux and its register or changes the mux's flavour, so hold delay
goes on the data leg ahead of the mux, and SLVT stays on the enable fan-out.
Everything else was as in Run 016. This is the grade's layout: ``make grade``
in ``build/cunene_fic_1333`` with eight threads (DEF MD5 ``3ae4d245``); a
second build with the flow of commit ``26eca86`` in a scratch folder gave the
same DEF byte for byte.
The whole sign-off ran with ``--record``; its verdict was OPEN, with only the
listed rows of ``tb/pending`` failing (bench, coverage, mutants and gatesim on
``test=enable,reload``), 25 checks passed, and the figures were written to
``runs/signoff.csv``.

2 Figures
=========

=========================================  ===========  ===========
Figure                                     Run 016      Run 017
=========================================  ===========  ===========
Setup, func, SS                            +65.7 ps     +72.1 ps
Setup, func, TT and FF                     --           +159.8, +187.2 ps
Setup, shift, SS                           --           +439.5 ps
Hold, func and shift, FF                   +8.8 ps      +6.8 ps
Hold, func, SS and TT                      --           +30.0, +16.5 ps
Bitmap read to the branch verdict, setup   +74.1 ps     +72.1 ps
``fill_valid`` to the beat enables, setup  +65.7 ps     +100.3 ps
``fill_valid`` to the beat enables, hold   +34.9 ps     +20.0 ps
GF(2^64) partial product slices, setup     +89.2 ps     +92.6 ps
Key power issue to the operands, setup     +128.3 ps    +117.7 ps
``fill_data`` to the beat data, setup SS   +78.8 ps     +124.7 ps
``fill_data`` to the beat data, hold FF    +15.6 ps     +15.4 ps
SLVT cells                                 147 (0.30%)  143 (0.30%)
Beat data D pins behind a hold buffer      126 of 128   0 of 128
Clock insertion and skew, SS (sign-off)    217.5, 27.1  225.6, 28.1 ps
Static IR drop                             2.35%        2.27%
Power                                      89.8 mW      89.9 mW
Cell area, placed cells                    6,568.3 um2  6,519.3 um2, 47,920
Router DRC, deck DRC                       0, 0         0, 0
=========================================  ===========  ===========

The worst hold of the block, +6.8 ps at FF in both modes, is a scan link:
``u_branch.pair_wdata[1][55]`` to the scan input of ``u_branch.bank_row[4][1]``.

3 Reading
=========

Every beat data register is now driven by its own LVT ``AO32x1`` enable mux,
and the 39 branch target registers likewise; the fill data's hold at FF is
made on the data leg, ahead of the mux, and holds at +15.4 ps, while
``fill_valid`` has +100.3 ps of setup at SS and +20.0 ps of hold at FF. The
worst setup path of the block is the bitmap read at +72.1 ps. The fill port
registers take their clock from the leaves of the tree built with the 45 ps
bound; the tree's skew over all main-domain flops and SRAM clock pins is
28.1 ps at SS in sign-off.

Two more draws of the kit's DRC deck ran on the same layout, ``signoff run
signoff/cunene_fic_1333.toml --only drc --seed 2`` and ``--seed 3``, and both
passed (3 of 3 items each, 92 windows a draw). The report names no window, so
how far the three draws overlap is not known.

4 Sign-off excerpt
==================

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  sdc          21 of 21 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cunene_fic_1333 (not signed off): 25 passed; open: bench, coverage,
   mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
