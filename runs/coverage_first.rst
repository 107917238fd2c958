===========================================
Run coverage_first: line and branch coverage
===========================================

The first coverage run of the eight bench runs reached 80.0% of the RTL
lines and 69.0% of its branches, against 90% for each. Nearly all of the
gap was the arcsinh table, of which the bench selected only 126 of the 256
entries.

.. code-block:: text

   OPEN  coverage     1 of 3 items passed, 1109 s
           fail lines: 80.015 % (at least 90), 1049 of 1311 covered
           fail branches: 69.006 % (at least 90), 590 of 855 covered

1 Diagnosis
===========

The unreached points are listed below by cause.

.. table:: Unreached points of the first run

   ==============================  ======  ============================================
   Place                           Points  Cause
   ==============================  ======  ============================================
   sdu_asinh_table, case items     260     the parameters of the three cases fall in
                                           few segments of the table
   sdu_asinh.v:273, limit of x     1       no abundance and cofactor gave x of 2^32
   sdu_det_rx.v:100, short frame   1       no frame of exactly 63 words
   sdu_det_rx.v:111, default       1       state codes 6 and 7 are never loaded
   sdu_det_rx.v:93, WAIT_LOW held  1       see section 3
   sdu_reset_sync.v:20, test_mode  1       the pad reset is selected only in scan
   ==============================  ======  ============================================

The table entry is k = 8e + t, from the leading one e of x and the three
bits t below it. For x of 1 to 7 those bits are partly missing, so only
entries 0, 8, 12, 16, 18, 20 and 22 can be selected below k = 24, and the
other 17 entries of that range are unreachable. Every entry from 24 to 255
is reachable.

2 Fix
=====

A ninth bench run, sweep, selects every reachable entry and the limit of x
in seven events, and checks each parameter exactly. Its case is written by
model/gen_cases.py. Each output follows one of five detectors through a
power-of-two scale of coefficient and cofactor, so that x = A 2^s for
shifts s from -1 to 8, and the areas place every mantissa at exponents 4,
14 and 23. Output 39 scales by just under 512, so the full-scale area takes
x to 2^32 - 1. A last event with areas of 1 to 14 gives x of 1 to 7. The
generator fails when an entry is missed.

Before each event the bench loads gates 0 to 19 with triangles that hold
only the lattice point of two of the model's parameters (params.hex), and
chains them in fives to the four SORT_REGION gates. A region bit is then
set exactly when the ten parameters of its chain are right. A params.hex
with one parameter moved by 1 was seen to fail the run:

.. code-block:: text

   ERROR at 1715570.6 ns [sweep]: frame 3 (event 3): region bits 1101, expected 1111

The limits run got a frame of 63 words, which must be aborted and counted
in FRAME_ERRORS. Exclusions with their reasons were added to
signoff/sdu_chip.toml for the 17 unreachable table entries, the default
state of the receiver and the scan reset bypass.

3 Result
========

The figures before and after are listed below. Without the exclusions the
second run would stand at 97.2% of lines (1274 of 1311) and 95.6% of
branches (817 of 855).

.. table:: Coverage

   ==========  ======  ======  ======
   Figure      Before  After   Needed
   ==========  ======  ======  ======
   lines       80.0%   100.0%  90%
   branches    69.0%   99.9%   90%
   ==========  ======  ======  ======

.. code-block:: text

   lines pass 100 % (at least 90), 1274 of 1274 covered
   branches pass 99.878 % (at least 90), 817 of 818 covered; not rtl/sdu_det_rx.v:93 (else)

The branch that stays open is the hold of WAIT_LOW in the detector
receiver. WAIT_LOW is entered only by reset, and frame_q is cleared by the
same reset, so on the first det_clk edge after the release the state always
moves on to IDLE. A frame that is high across the release is still
ignored, because the synchronized taking level stays low for two more
edges and the receiver then waits in SKIP for det_frame to fall. The
release_with_frames checks of the reset_soft run cover that behavior.

The sweep run takes 2.2 s of the 19.1 s that the nine bench runs take
together (2.3 ms of simulated time, most of it SPI loading).
