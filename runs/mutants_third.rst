=============================================
Run mutants_third: the reset bypass in scan
=============================================

The mutant draw was repeated with the bench of the second record before
any change, and gave the same figures and the same survivors. It caught
23 of 30 mutants over all modules (26 needed) and 18 of 20 in control
logic (14 needed), with 3 proved equivalent.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1275 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

1 Diagnosis
===========

Survivors 20 and 23 act only with test_mode at 1. The interface
specification defines two uses of that pin. In functional use test_mode
and scan_en are 0, and in scan shift both are 1 with clk at 25 MHz and
the tester timing of section 2. It defines no capture mode (test_mode at
1, scan_en at 0), and it gives no outcome at the pins for the SPI port or
the detector bus in scan shift. The reset rules of section 8 are stated
without a mode, however. While rst_n is low, sort_clk is low, sort_valid
is 0, sort_data is 0 and the status outputs and spi_miso are 0.

Survivor 23 inverts the pad reset that the core reset synchronizer passes
on in test_mode. With rst_n low in scan shift the core then leaves reset,
so sort_clk toggles at the pin. Survivor 20 holds the select of the SPI
clock mux at 0. With rst_n low the SPI frame logic is in reset on either
clock, and with rst_n high the specification gives no SPI outcome in scan
shift, so it cannot be shown without inventing behaviour.

2 Fix
=====

A tenth run (testmode) was added. It loads the parent case, leaves
OVERRUN, DROPS and FRAME_ERRORS set and BIST_CTRL written, and lowers
rst_n in functional mode in the middle of a frame, while the sort word
of the event before it is still pending. It then switches clk to 40 ns
and raises test_mode and scan_en. For 64 shift cycles every input
(scan_in, det_clk, det_frame, det_data, spi_sclk, spi_cs_n, spi_mosi)
takes a random value 10 ns after each rising clk edge, and the outputs
are strobed 5 ns before the next one. Afterwards the inputs are left
idle, test_mode and scan_en fall, clk returns to 8.333 ns and rst_n is
held for another 120 ns before it rises. The first SPI frame must then
be taken, every register must read its reset value, and three events of
the reloaded case must give their sort words. The case is reloaded
because the specification keeps the memory contents through rst_n but
says nothing of them after scan shift.

Repeated on its own with mutant 23, the run fails at the first strobe:

.. code-block:: text

   ERROR at 445640.6 ns [testmode]: rst_n low in scan shift: sort_clk=1 sort_valid=0 sort_data=0000 spi_miso=0 status=0000
   ERROR at 445645.6 ns [testmode]: sort_clk=1 sort_valid=0 while the core is in reset
   BENCH FAIL (2 errors)

The run passes without a mutant and with mutant 20.

The draw with the new run caught survivor 23 in the testmode run and
nothing else:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1562 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

3 Result
========

The figures before and after are listed below.

.. table:: Mutants caught

   ========  ======  ======  ======
   Draw      Before  After   Needed
   ========  ======  ======  ======
   all       23/30   24/30   26/30
   control   18/20   18/20   14/20
   ========  ======  ======  ======

The bench check passed with the ten runs, which took 21.6 s together in
Verilator (testmode 1.6 s, workload 5.7 s) on a loaded machine.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1086 s

Coverage passes with the new run as well, at 100% of lines and 817 of
818 branches. The new run was not simulated on the netlists (gatesim).
In the final netlist the flops without reset shift chain data while rst_n
is low, which is why the run reloads the case and checks only outputs
that come from flops with reset.

.. code-block:: text

   PASS  coverage     22 of 22 items passed, 1342 s

4 Survivors left
================

Each remaining survivor was looked at again for a stimulus that the
specification allows. The reasons are listed below.

.. table:: Survivors

   ==========  ===================================================================
   Mutant      Reason
   ==========  ===================================================================
   3, 16       write_core_q and the write pointer synchronizer lose their reset.
               Both load from flops in reset on every clk edge, and every reset
               holds clk running for at least 12 edges. A CORE_RST also resets
               the receiver one clk edge later, so the pointer is 0 within three
               edges. Only the lanes read these flops, and they are in reset.
   7           A histogram read is also acknowledged at once with 0. The data
               must come later than the load of the read word, 7 or 8 spi_sclk
               periods (at least 67 core cycles) after the request. A clear of
               one histogram leaves the read at most about 20 cycles behind it,
               and a read behind a 512-cycle clear is barred for 5 us.
   17, 108     The read enable of a matrix or gate memory stays on during host
               writes, so the write data passes into the wrapper's read register.
               Every user of that register reads the memory first.
   20          The SPI clock mux differs only with test_mode at 1, for which
               the specification gives no outcome at the SPI pins.
   27          Histogram bin register 3 is also loaded at vertex 2 of the first
               slot. Vertex 6 of the same slot loads it again before any use.
   96          The resolve load is also allowed at count 256, where the vertex
               is 0 and the load is off anyway. No state has the sequence active
               past 256, so the mutant is equivalent, but the bounded proof stops
               at 8 cycles.
   ==========  ===================================================================

The all draw therefore stays below its bar. What is left for it is a
reading of test_mode in the specification (a capture mode, or the SPI port
in scan shift), or the RAM analysis of signoff finishing on this design
for survivors 17 and 108.
