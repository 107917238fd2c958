=========================================================
Run signoff_clean_clone: release 1.0 sources, fresh clone
=========================================================

The release 1.0 sources (commit 0b95ca1) were cloned afresh into a new
folder whose build/ linked to an empty folder, and ``make signoff`` ran
there. It built every stage from synthesis to the sealed, filled GDS
between 06:23 and 09:19, then ran sign-off with 8 cores and the project's
own checks. The stages gave the same figures as in run signoff_release2,
with setup +0.139 ns and a skew of 0.444 ns in the fix stage's own view.
The logs and result folders of this run are not kept. This record holds
the verdict lines, the figures and the times of the rtl check's folder.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 5996 s
           fail registers: 90 of 7952 registers' next states differ from the RTL: u_core.u_hbank1.queue_entry[0][8], ... and 85 more
           fail macros: 10 of 2336 macro inputs differ from the RTL: u_core.u_mtx2.u_macro/A_MEN, u_core.u_mtx2.u_macro/A_REN, ... and 5 more
           note: 12 registers of the RTL have no partner: u_core.inc_addr[17], u_core.u_path.u_event_buffer.read_q[2], u_core.u_path.u_event_buffer.write_q[8], u_core.inc_addr[26], u_core.u_path.u_unmix.late_q[1] and 7 more
           note: 6 registers of the final netlist have no partner: u_core.u_path.u_unmix.late_q[0], ... and 1 more
   SIGNOFF FAIL sdu_chip (not signed off): 26 passed; failed: rtl; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

1 Results
=========

Apart from the rtl and electrical checks, every figure equals that of
signoff_release2. Setup is +0.139 ns and hold +0.079 ns, the IR drop
0.471% on VDD, the workload power 97.0 mW, and DRC reports 0 violations
with seal ring and fill. LVS passed 26 of 26, crossings 18 of 18 and
gatesim 22 of 22. The two checks whose result differs from
signoff_release2 are listed below.

.. table:: Checks that differ from run signoff_release2

   ==========  ==================================  =====================
   Check       signoff_release2                    signoff_clean_clone
   ==========  ==================================  =====================
   rtl         pass, 7 of 7, 4,983 s               fail, 4 of 6, 5,996 s
   electrical  fail, 28 of 29, stale pending row   pass, 28 of 28
   ==========  ==================================  =====================

The electrical check passed because the sources already lack the pending
row that signoff_release2 failed on (commit d6a9583). The project's own
checks all passed, with the figures listed below.

.. table:: Own checks of run signoff_clean_clone

   ==============  ======  ======================================================
   Check           Result  Figure
   ==============  ======  ======================================================
   scan_shift      pass    4 chains of 1,974 flops
   reset_x         pass    control outputs known after reset
   check_clock     pass    insertion 3.285 ns (3.5), skew 0.496 ns (0.6)
   check_current   pass    35.3% of the LEF limit at 1.25 times
   check_layers    pass    no signal wire above Metal5
   check_final     pass    floorplan and scan targets, utilization 0.591
   ==============  ======  ======================================================

2 The rtl check
===============

The rtl check failed as in runs rtl_round_one and signoff_release. The
optimised reading of the RTL left registers of the same name on both
sides without a partner (u_core.u_path.u_unmix.late_q). The check started
at about 09:19. Its folder showed the reading as written through slang
(read_slang) done by 09:22, Yosys's own reader (read_verilog) stopping
at 09:48, and the optimised reading at 10:55, whose unpaired registers
fill points.txt. Yosys's own reader stopped on this line:

.. code-block:: text

   rtl/sdu_gate_engine.v:93: ERROR: Right hand side of 1st expression of procedural for-loop is not constant!

The check was then run alone on the same results with ``signoff run
signoff/sdu_chip.toml -j 4 --only rtl``, while nothing else ran on the
machine. It passed 7 of 7 items in 139 s on the reading as written, with
10 points resting on random cycles.

3 Cause
=======

This is the third full run in which the rtl check failed this way,
after rtl_round_one and signoff_release, while signoff_release2 passed.
The folders of the two earlier release runs are kept on the build
machine. Their times are listed below with those of this run, in
minutes after the check's start. The start is the time at which the
check wrote its command files, and the other times are those of the
reading folders' logs.

.. table:: Readings of the rtl check in full runs at -j 8

   ===================  ===========  ==========  ============  =========  ========  ======
   Run                  Check start  read_slang  read_verilog  Optimised  Check     Result
   ===================  ===========  ==========  ============  =========  ========  ======
   signoff_release      22:38:12     22.6        56.9          95         5,832 s   fail
   signoff_release2     03:36:52     24.1        21.4          --         4,983 s   pass
   signoff_clean_clone  about 09:19  3 or less   about 29      about 96   5,996 s   fail
   ===================  ===========  ==========  ============  =========  ========  ======

Alone, both readings finish within about two minutes. The memory and load
log of signoff_release2 shows a load average of 2 to 3 between 03:44 and
03:58, with no Yosys process among the four largest. The readings
therefore waited rather than ran slowly, in the command's job queue as
far as the folders show. The conclusion is that the readings' time-out
counts from the check's start, so that time spent waiting in the queue
of a full run counts against it. When one reading ends after the
time-out, which at patience 4 lies between 24.5 and 29 minutes, the
check falls back to the optimised reading. Its register names do not all
pair with the final netlist, and the check fails. In this run the
reading through slang was done early, and Yosys's own reader alone ended
late.

The for-loop at sdu_gate_engine.v line 93 stops only Yosys's own reader.
The check compares on the slang reading, which passes, so no RTL change
is made for it.

4 Fix
=====

Sign-off now runs with patience 16 in signoff/sdu_chip.toml (commit
c2b97e0), with the reasoning in a comment beside it. At patience 4 the
time-out lies between 24.5 and 29 minutes, so 16 gives 98 minutes or
more, 1.7 times the longest wait measured (56.9 minutes in
signoff_release). The check's runs on the results of this run and the
run that tests the fix are listed below.

.. table:: rtl check before and after the fix

   ==========================  ========  =====  ==================  =============
   Run of the check            Patience  Cores  Reading compared    Result
   ==========================  ========  =====  ==================  =============
   full sign-off, this run     4         8      optimised           fail, 5,996 s
   alone, same results         --        4      as written (slang)  pass, 139 s
   rtl_patience, 1.0 database  16        8      as written (slang)  pass, 5,741 s
   ==========================  ========  =====  ==================  =============

Run rtl_patience, a full sign-off of the 1.0 database with patience 16,
passed the rtl check within the full run, with the reading as written
ending 58 minutes after the check's start (runs/rtl_patience.rst).

5 Not checked or open
=====================

What is open or was not checked is listed below.

* rtl: failed in the full run and passed alone. With the fix it passed
  within the full run rtl_patience.
* That the time-out counts from the check's start, queue included, is
  concluded from the times in the check's folders. The check's own lines
  give no reason for the fallback.
* The logs and result folders of this run are not kept, so its figures
  cannot be read again.
* mutants and routing top_layer are open with the figures of
  signoff_release2.
* Figures of power, IR drop and current density rest on typical-corner
  cell, pad and SRAM models and are estimates.
