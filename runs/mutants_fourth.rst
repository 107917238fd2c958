=================================================
Run mutants_fourth: frame enable and scan capture
=================================================

The SPI frame logic now stays in reset after rst_n rises until spi_cs_n
has been seen high in clk, and the interface specification defines scan
capture (test_mode 1, scan_en 0). The bench gained an eleventh run
(reset_frame), a capture write in the testmode run and a gate memory write
while RUNNING in the limits run. The changed frame logic moved the draw. It
caught 23 of 30 mutants over all modules (26 needed) and 19 of 20 in
control logic (14 needed). Two mutants of the first draw and one of the
second were proved equivalent and replaced.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1803 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

1 Bench changes
===============

Two runs failed on the new frame logic before the bench was changed. The
first frame after rst_n in reset_pin and testmode started 1 ns after the
release, so the frame was ignored and the register read back 0.

.. code-block:: text

   ERROR at 656783.5 ns [reset_pin]: register 000a reads 00000000, expected 01020304 (mask 3f3f3f3f)
   ERROR at 458086.6 ns [testmode]: register 000a reads 00000000, expected 0a0b0c0d (mask 3f3f3f3f)

The SPI host of the bench now starts a frame only after spi_cs_n has been
high for 80 ns counted from the later of its rise and the rise of rst_n,
which is the new rule of the specification. Both runs then pass.

The reset_frame run drives a three-word burst write, a write and a read,
and for every clock position of each frame pulses rst_n for 100 ns with
clk and det_clk running, released 30 ns before the next rising spi_sclk
edge, while spi_cs_n stays low and spi_sclk runs to the end of the frame.
The data of each frame holds commands (a burst write to the second burst
target, and reads that would drive spi_miso), which a frame logic
restarted at the release would decode. After each cut frame the next frame
reads back the targets. In a scratch copy of the RTL with the frame enable
removed the run fails at the first position:

.. code-block:: text

   ERROR at 38840.0 ns [reset_frame]: burst cut before clock 1: word 0 reads 0a210100, held 11111111, sent 0a210100
   ERROR at 1730640.0 ns [reset_frame]: spi_miso is 1 in a frame cut by rst_n before clock 81

The limits run clears RUN as the last beat of an event arrives and writes
gate memory 0 in the next frame, 126 core cycles before the sort word,
while the engine has still to read gate 62, which drives every region
bit. The write is refused with MEM_ERR set and is taken once RUNNING has
fallen. In a scratch copy that opens the memories while RUNNING is 1, the
event's region bits read 0000 against 1111.

The testmode run ends with a scan capture: rst_n is released with
test_mode 1 and scan_en 0, a write to GATE_HDR 17 is shifted in on
spi_mosi at one bit per clk cycle of 40 ns with spi_sclk low, and the
register is read back in functional mode. It catches mutant 21, the select
of the SPI clock multiplexer stuck at 0 (survivor 20 of the third record):

.. code-block:: text

   ERROR at 1069808.9 ns [testmode]: register 0051 reads 00000000, expected 83050402 (mask 877f3f3f)

2 Result
========

The figures before and after are listed below.

.. table:: Mutants caught

   ========  ======================  ======================  ======
   Draw      mutants_third           mutants_fourth          Needed
   ========  ======================  ======================  ======
   all       24/30                   23/30                   26/30
   control   18/20                   19/20                   14/20
   ========  ======================  ======================  ======

The draw over all modules changed with the frame logic, so the two columns
do not hold the same mutants. Survivors 3, 7, 17, 27 and 108 are those of
the third record, 18 is its survivor 16, and 13 and 28 are new.

3 Survivors left
================

No stimulus that the specification allows shows any of the survivors
below.

.. table:: Survivors

   ==========  ===================================================================
   Mutant      Reason
   ==========  ===================================================================
   3, 18       write_core_q and the write pointer synchronizer lose their reset.
               Both load from flops in reset on every clk edge, and every reset
               holds clk running for at least 12 edges.
   7           A histogram read is also acknowledged at once with 0. The data
               must come later than the load of the read word, at least 67
               core cycles after the request, which no allowed clear order
               reaches. Reads in scan capture are not specified.
   13          The register-domain reset synchronizer (reg_rst_n) passes its
               reset straight through, so the registers and the SPI side leave
               reset two clk edges early. No specified outcome depends on that
               edge. The first SPI frame waits 80 ns, no frame is taken before
               RUN is written after rst_n, and a frame within 1 us of a soft
               reset release may go either way. The interface specification
               now counts the release of rst_n in clk and det_clk edges, and
               reset_pin checks the sort_clk phase and frames on det_clk edges
               2 and 3 after a timed release. A scratch copy of the RTL with
               this bypass still passed reset_pin, and one with the same bypass
               of the core synchronizer failed it on the sort_clk phase.
   17, 108     The read enable of a matrix or gate memory stays on during host
               writes, so the write data passes into the wrapper's read
               register. Every user of that register reads the memory first.
   27          Histogram bin register 3 is also loaded at vertex 2 of the first
               slot. Vertex 6 of the same slot loads it again before any use.
   28          The resolve load ignores active_q and the final count. The count
               rests at 0 or 257 while idle and is 256 at the final count,
               never at vertex 7, so the mutant is equivalent, but the proof
               does not finish.
   ==========  ===================================================================

The all draw stays below its bar, and the pending row for mutants stands
with these figures.

4 Bench
=======

The bench and coverage checks pass with the eleven runs, which took 25.0 s
together in Verilator (reset_frame 4.1 s, workload 6.2 s). The largest sort
latency moved from 736 to 737 cycles because every first frame after rst_n
now starts 80 ns later, which shifts the detector phase of the workload.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3057 s
   PASS  coverage     22 of 22 items passed, 3058 s
   figures: bench_event_cycles=448 bench_sort_latency_cycles=737

Coverage is 1279 of 1279 lines and 820 of 821 branches. The new runs were
not simulated on the netlists (gatesim), and the capture timing of the
shift mode was not run here.
