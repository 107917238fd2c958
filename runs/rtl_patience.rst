=====================================================
Run rtl_patience: full sign-off of 1.0 at patience 16
=====================================================

The rtl check failed in three full sign-off runs and passed alone each
time (runs rtl_round_one, signoff_release and signoff_clean_clone). Its
readings of the RTL are timed from the check's start, so a reading that
waits in the job queue of a full run can pass the time-out, after which
the check falls back to the optimised reading and fails on unpaired
registers. Patience 16 (commit c2b97e0) was set from the waits measured
in full runs. This run is the whole sign-off of the 1.0 database of run
signoff_release2, with the configuration of that commit, in a clone of
its own and with nothing else of the project changed:

.. code-block:: text

   signoff run signoff/sdu_chip.toml -j 8 --out build/signoff/rtl_patience

It ran from 11:33 to 13:26. A bench compile of another run and an ECO
placement shared the machine for part of that time.

1 Result
========

The rtl check passed within the full run, and every other figure equals
that of signoff_release2.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5741 s
   PASS  drc          3 of 3 items passed, 6737 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN sdu_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The verdict is OPEN, since the two failing items stand under the rows of
signoff/pending (mutants 23 of 30, and the top_layer item whose reason
starts with 'tool:'). Setup is +0.139 ns and hold +0.079 ns, power
96.96 mW, and record passes against runs/signoff.csv.

2 The readings
==============

The times below are those of the check's folder. The check's command
files were written at 11:33:52. At 12:12, 38 minutes later, no Yosys
process ran on the machine, while two bench compiles and two DRC jobs
of the same run held cores, and the reading as written (read_slang) had
written no log yet.

.. table:: Readings of the rtl check in run rtl_patience

   ========================  ========  ===============  ===============
   Reading                   Log       After the start  Outcome
   ========================  ========  ===============  ===============
   read_verilog, as written  11:58:25  24.5 min         for-loop error
   read_slang, as written    12:32:11  58.3 min         read, compared
   optimised reading         --        --               not started
   ========================  ========  ===============  ===============

The reading as written ended 58 minutes after the start, twice the old
time-out of 24.5 to 29 minutes, and the check compared it and passed. At
patience 4 this run would have fallen back to the optimised reading, as
the three failed runs did. The longest wait now measured in a full run
is 58.3 minutes, which leaves 1.7 times or more to the time-out of 98
minutes or more.

3 Open
======

The cause rests on the times of the check's folders and the process
list, and the check itself prints no reason for a fallback. The mutants
and top_layer items stay open as in signoff_release2.
