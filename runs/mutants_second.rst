============================================
Run mutants_second: survivors after the sweep
============================================

The mutant draw was repeated with the bench of the first record. It caught
22 of 30 mutants over all modules (26 needed) and 17 of 20 in control logic
(14 needed), with 3 proved equivalent.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1444 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

1 Diagnosis
===========

Survivor 6 inverts one bit of Booth digit 6 in the cofactor multiplier,
which changes x only for a reciprocal with bits 13 to 11 at 100 or 110. No
case had such a reciprocal together with a parameter that a gate or a
histogram bin could tell apart. Survivor 109 is not the one that the first
record named. The resolution flop of gate 52 is loaded by every gate pair,
so a later gate that takes gate 52 as its parent sees the result of the
pair before it.

2 Fix
=====

The sweep run (runs/coverage_first.rst) uses reciprocals of 128 to 32768
in powers of two and checks all 40 parameters of each event exactly, and
caught survivor 6. A phase was added to the parent run in which gates 26
and 52 copy gate 0 and become the parents of gates 31 and 63, with gate 28
a copy of gate 30 and gates 54 to 60 disabled. Repeated on its own with
the mutant, the run fails:

.. code-block:: text

   ERROR at 844867.6 ns [parent]: frame 64 (event 0): region bits 1011, expected 1111

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1378 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

3 Result
========

The figures are listed below. The second column is the draw with the
sweep run alone, the third with the parent phase added as well.

.. table:: Mutants caught

   ========  ===========  ===========  ============  ======
   Draw      First rerun  With sweep   With parent   Needed
   ========  ===========  ===========  ============  ======
   all       22/30        23/30        23/30         26/30
   control   17/20        17/20        18/20         14/20
   ========  ===========  ===========  ============  ======

4 Survivors left
================

The survivors that remain are listed below with the reason each cannot be
shown at the pins by a stimulus that the specification allows.

.. table:: Survivors

   ==========  ===================================================================
   Mutant      Reason
   ==========  ===================================================================
   3, 16       write_core_q and the write pointer synchronizer lose their reset.
               Both are loaded every clk edge from flops that are themselves in
               reset, so they are 0 within two edges, and every reset (rst_n,
               CORE_RST) lasts at least 12 edges with clk running.
   7           A histogram read is also acknowledged at once with 0. The SPI port
               loads the read word eight clocks after the address, and the bank
               data replaces the 0 well before that. It would show only for a
               read behind a 512-cycle clear within the 5 us that the host must
               leave.
   17, 108     The read enable of a matrix or gate memory stays on during host
               writes, so the write data passes into the wrapper's read register.
               Writes happen only while sorting is stopped, and the lanes, the
               cofactor load, the gate engines and host reads all read the
               memory before they use that register.
   20, 23      The SPI clock mux and the core reset bypass differ only with
               test_mode at 1. The specification defines that mode only for scan
               shift, whose chains exist only in the netlist.
   27          Histogram bin register 3 is also loaded at vertex 2 of the first
               slot. Vertex 6 loads it again, and it is read only after the last
               gate, at least 200 cycles later.
   96          The resolve load is also allowed when count_q reaches 256, where
               the vertex count is 0 and the load is off anyway. The bounded
               proof stops at 8 cycles, short of the 256-cycle sequence.
   ==========  ===================================================================

Mutants 17 and 108 change only what a RAM delivers on reads that no output
uses, which signoff sets aside for kit RAMs, but its analysis did not
finish on this design. The all draw therefore stands at 23 of 30 with the
remaining survivors judged unreachable at the pins.
