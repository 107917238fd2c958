=========================================================
Run rtl_round_one: RTL comparison of the round-1 layout
=========================================================

The rtl check of sign-off compares the final netlist with the RTL,
register by register. In the full sign-off of the round-1 layout of run
eco_two_rounds (stage 5_2_eco_first, sources of commit 4349560) it
reported 1,105 registers and 10 SRAM enables as not matched. The same
check passed on the last-fix layout of the same rebuild in run
signoff_full3. The round-1 database and the synthesized netlist of that
rebuild were checked again with ``signoff run --only rtl``, alone, from
the sources of commits 4349560 and be64eb2.

1 Failing run
=============

The full run read as follows.

.. code-block:: text

   registers  1105 of 7948 registers' next states differ from the RTL:
              u_core.u_hbank1.queue_entry[0][8], ... and 1100 more
   macros     10 of 2336 macro inputs differ from the RTL:
              u_core.u_mtx2.u_macro/A_MEN, u_core.u_mtx2.u_macro/A_REN, ... and 5 more
   note: 14 registers of the RTL have no partner: u_core.u_path.u_sort_tx.write_q[0],
         ..., u_core.inc_addr[26] and 9 more
   note: 8 registers of the final netlist have no partner: u_core.u_path.u_sort_tx.write_q[0],
         ..., u_core.u_path.u_unmix.valid_q[0] and 3 more

The registers not matched are the accumulators and operand registers of
the six unmixing lanes (sum_q, carry_q, area_q, acc_low_q, acc_high_q),
the queue entries of the histogram banks, and what they feed. The SRAM
enables are MEN and REN of the three matrix SRAMs and the enables of
the event buffer. Every one of them lies behind a register that the
comparison left without a partner.

2 Diagnosis
===========

The round-1 layout matches the RTL, and the failure came from the way
that the check ran in the full sign-off, not from the repair stage.

Verilog was written from the round-1 database and from the final
database, and the two were compared cell by cell, with buffers, delay
cells and inverter pairs traced through. Both hold the same 7,893
flip-flops, 190 clock gates, 10 SRAMs, 6,950 tie cells and 41,462 logic
gates, each with the same function. The final database adds 75 buffers
and delay cells and 42 antenna diodes, and 119 cells differ in size (5
of them logic gates). The only changes of connection are swaps of like
pins on six gates (nand3, nor4, o21ai and a21o) made by the second
round. No register, SRAM pin or tie changed its driver. The shift-mode
hold repair, made under test_mode = 1 and scan_en = 1, therefore
changed no function, and the database was complete when it was saved.

The netlist that sign-off exported from the database in the failing run
is identical, byte for byte, to the one exported in the reruns. The RTL
files had the same hashes, and the tool was the same version (1.6d).

The failing run's check folder holds a third reading of the RTL
(read_slang-optimised: Yosys ``synth -run coarse:fine`` and
``opt -full``, which merge and remove registers) that no passing run
made. Its counts (7,948 registers, 7,886 clocks) differ from those of
the RTL as written (7,967 and 7,895). The registers without a partner
carry the same name on both sides (sort_tx write_q[0] to [3], unmix
valid_q[0] to [3]), so the reported comparison did not pair registers by
name. The 1,105 registers and 10 enables are those behind them.

3 Reruns
========

Each run of the check on the round-1 database is listed below with the
full runs for comparison.

.. table:: rtl check runs

   =====================  =======  ==============  ==================  ============  ========
   Run                    Sources  Database        Registers           Macro inputs  Time (s)
   =====================  =======  ==============  ==================  ============  ========
   full sign-off          4349560  5_2_eco_first   1,105 of 7,948      10 of 2,336   5,317
                                                   differ              differ
   alone, 2 cores         4349560  5_2_eco_first   7,957 of 7,967      all 2,336     133
                                                   proved              proved
   alone, 2 cores         be64eb2  5_2_eco_first   7,957 of 7,967      all 2,336     141
                                                   proved              proved
   alone, 3 cores,        be64eb2  5_2_eco_first   7,957 of 7,967      all 2,336     138
   seed 7                                          proved              proved
   signoff_full3          fe32bdb  5_3_fix         7,957 of 7,967      all 2,336     3,468
                                                   proved              proved
   =====================  =======  ==============  ==================  ============  ========

The run from commit 4349560 failed only on its pending row, which named
the older failure of signoff_full2. The lines of the be64eb2 run are
given below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 141 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 10 of 26116 compare points rest on 20000 random cycles
                 (u_core.u_path.u_gate0.left_carry2_q[34], ... and 7 more)

The 10 points not proved are the top carry bits of the gate engines
(left_carry2_q[34], right_carry2_q[34]) and of the six lanes
(carry_q[40]). They showed no difference in 64 random runs of 20,000
cycles.

4 Fix
=====

The repair stage needs no change for this check. When the rtl check of
a full sign-off reports registers without a partner that have the same
name on both sides, the check is run again alone with ``--only rtl`` on
the same results before synthesis or the layout is changed. A full
sign-off should not share the machine with a running flow stage.

5 Not established
=================

The reason why the full run left the RTL as written was not found. That
reading ended 52 minutes before the optimised reading began, and the
check took 5,317 s, against 3,468 s in signoff_full3 and about 140 s
alone. The second repair round, the last-fix stage and two other
sign-off runs were running on the machine at the time. A time-out of
the proof under that load fits these times, but the report gives no
reason, and the full run was not repeated under load.
