=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and each finding was shown with a concrete failing case and fixed in the plan.
Findings C1 to C5 come from a second review of the plan made after the
interface specification was written. Finding L1 comes from the first full
sign-off run of the layout and changed the floorplan. The findings are listed below with the
test or run that covers each one.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 14 27 7 26 19 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1 Cofactor reads collide with coefficient reads
     - At six lanes a matrix memory is read in all 448 cycles of an event, so
       the 14 cofactors of a lane pair have no read slot. Fetching them stalls
       the lanes 7 to 14 cycles an event (interval 455 to 462), or the scaler
       uses stale cofactors.
     - High
     - The scaler copies all 40 cofactors into a flop table (about 640 flops)
       when sorting starts, and matrices change only while sorting is
       stopped.
     - +test=workload, with a different cofactor for each output and
       event_cycles at most 448
     - passes: event_cycles 448 (signoff bench, commit 01e39bc); no assertion on
       double memory requests, the request multiplexer selects one source
   * - R2 Queued events miss the 750-cycle bound
     - Two frames back to back, with last beats 154 cycles apart. The second
       waits for the lanes and reaches the pins about 985 cycles after its
       last beat, and the third and fourth of a burst about 1,280 and 1,570.
     - High
     - Each event is stamped when its last word becomes readable. An event
       too late for the bound is not unmixed, and its sort word is sent in
       order with the abort bit and no region bits, and counted.
     - +test=spacing (156, 300, 385 to 392 and 450 cycles and a five-frame
       burst), +test=workload (sort_latency_cycles)
     - passes: sort_latency_cycles 736, spacing outcomes as specified (signoff
       bench, 01e39bc)
   * - R3 A child gate reads its parent's result of the previous event
     - Gate 2k + 1 with parent 2k. Both finish in the same cycle and the
       parent's new result is stored at its end, so an event outside gate 0
       but inside gate 1 passes gate 1 whenever the event before passed
       gate 0.
     - High
     - A same-cycle bypass of the new result of gate 2k into the resolution of
       gate 2k + 1.
     - +test=parent (k = 0, 15 and 31, the parent's outcome alternating from
       event to event)
     - passes (signoff bench, 01e39bc)
   * - R4 Gate headers cost a memory read
     - A vertex fills a 32-bit word, so a header needs a word of its own and a
       gate nine reads. An engine then takes 32 x 9 = 288 cycles, and the
       extra 32 cycles come out of the latency slack.
     - Medium
     - The 64 headers are kept in flops and the gate memories hold only
       vertices, so an engine takes 256 cycles.
     - +test=workload (all 64 gates enabled, sort_latency_cycles)
     - passes: 262 cycles from the last parameter to the last gate in the unit
       run of the datapath, latency 736
   * - R5 Seven or eight lanes need an eleventh SRAM
     - A matrix word holds two coefficients, so 7 or 8 lanes need four matrix
       memories. The south strip then needs 260 + 4 x 416.64 + 3 x 40 =
       2,047 um against a core of about 1,860 um, and a lane count changed
       after the outline is fixed means a new floorplan.
     - Medium
     - The matrix memories number ceil(LANES / 2), and LANES is fixed from the
       first synthesis before the floorplan is final. The built chip has six
       lanes and ten SRAMs.
     - synthesis run, floorplan check (macro count, strip extent,
       utilization)
     - done: run synth_first at LANES = 6, floorplan check 73 items pass
   * - R6 The first SPI frame after a reset is lost
     - rst_n is released while spi_sclk is idle. A synchronized release in the
       spi_sclk domain needs two clock edges, which are the first two bits of
       the host's next frame, so the first write after each reset is lost or
       shifted. No reset length helps, because the clock is stopped.
     - High
     - The SPI frame logic is reset asynchronously while rst_n is low or
       spi_cs_n is high, and only the clk side of the handshake has
       synchronizers. The detector receiver likewise ignores beats until its
       reset has released and a frame starts.
     - +test=reset_pin, +test=reset_soft (a register written in the first frame after each reset
       and read back, and the first detector frame after each reset)
     - passes (signoff bench, 01e39bc)
   * - R7 spi_miso launched on the falling edge misses timing
     - In mode 0 the host samples 40 ns after the falling edge. With the
       35 ns output delay, 5 ns remain for about 5.7 ns of input pad, clock
       tree, clock-to-output and output pad, about -1.3 ns at the slow corner.
     - High
     - spi_miso changes after the rising edge of spi_sclk, a full period
       before the host samples it, which leaves 45 ns.
     - func setup at slow (spi_miso against 35 ns), +test=workload (SPI
       reads sampled on the rising edge)
     - placed: SPI paths +0.95 ns at slow; final sign-off timing still open
   * - R8 An early clock tap for the SRAMs breaks the skew limit
     - An SRAM clock pin fed from its quadrant tap arrives about 0.7 ns before
       the flops (2.45 against 3.15 ns), over the 0.6 ns skew limit by itself,
       and each SRAM input path loses the same 0.7 ns.
     - Medium
     - SRAM clock and BIST clock pins are balanced with the flops. Without the
       tap the read path keeps about 0.75 ns at the slow corner.
     - clock skew script (SRAM clock pins included), func setup at slow
       (SRAM read and input paths)
     - open: the clock check reads 0.860 ns skew at slow on the final
       layout with sign-off's parasitics (run signoff_full3), earliest at
       the event buffer SRAM's BIST clock pin; the SRAM read and input
       paths meet setup at +0.099 ns
   * - R9 Malformed and cut-off frames are undefined
     - A frame of fewer or more than 64 words, a frame cut off by a stopped
       det_clk, or a receiver reset in mid-frame leaves the word pointers off
       an event boundary, so later events are read shifted.
     - High
     - The interface specification (section 3.2) defines each case. A long
       frame keeps its first 64 words, a short one is completed with stale
       words at one word per det_clk cycle, and both are aborted and counted
       in FRAME_ERRORS. A stopped det_clk leaves the frame open, and a reset
       in mid-frame flushes the buffer (section 8).
     - +test=limits, +test=reset_pin, +test=reset_soft (receiver reset in mid-frame)
     - passes (signoff bench, 01e39bc)
   * - C1 The 59-cycle start rule aborts every second event at the rated
       interval
     - At a 448-cycle interval the lanes become free about 90 cycles after
       the next event's first word is readable, while its frame is still
       arriving. Judged by its start, that event is late and aborted, although
       reading its words as they arrive costs it no latency. At the rated
       throughput half the events are then aborted.
     - High
     - Lateness is judged at the end of the first pass, against the cycle in
       which the last word became readable (interface specification,
       section 6.4).
     - +test=workload (no abort in a stretch at exactly 448 cycles),
       +test=spacing (outcomes at 386 and 391 cycles)
     - passes (signoff bench, 01e39bc)
   * - C2 A receiver reset alone corrupts the event being read
     - DET_RST clears the write side while the lanes still read an event. A
       new frame then overwrites words that the lanes have yet to read, and
       the event is evaluated with mixed data.
     - High
     - A flush aborts the event being read, with its sort word sent, discards
       the pending events, and completes the pointer handshake only after the
       lanes stop reading (interface specification, section 8).
     - +test=reset_pin, +test=reset_soft (DET_RST while the lanes read an event, and a frame in
       the first cycle after the release)
     - passes (signoff bench, 01e39bc)
   * - C3 rst_n in the middle of an SPI frame restarts the frame count
     - rst_n pulses while spi_cs_n stays low and spi_sclk keeps clocking. The
       frame logic leaves reset at the release and decodes the rest of the
       frame as a new command, so data bits can write a register or memory
       word or drive spi_miso. A host rule against it does not meet the
       reset tests of the requirements.
     - High
     - After rst_n rises the frame logic stays in reset until spi_cs_n has
       been seen high in clk, so the rest of a cut frame is ignored. The host
       keeps spi_cs_n high for 80 ns after rst_n rises before the next frame
       (interface specification, sections 5.2 and 8).
     - +test=reset_frame (a 100 ns rst_n pulse released before every clock
       of a three-word burst write, a write and a read, with commands
       embedded in the data), +test=reset_pin
     - passes (signoff bench, run mutants_fourth)
   * - C4 A host write to a gate memory while the engines read it
     - The host clears RUN as an event's last beat arrives and writes a gate
       memory in the next frame. The write lands while the engines still
       read that memory, so the event is judged against a mix of old and new
       vertices.
     - Medium
     - Matrix and gate memory accesses are refused while RUN or RUNNING is
       1, with MEM_ERR set (interface specification, section 5.3).
     - +test=limits (the write lands 126 cycles before the sort word, on the
       gate that the engine reads last; refused with MEM_ERR, region bits
       as expected, and taken once RUNNING has fallen)
     - passes (signoff bench, run mutants_fourth)
   * - C5 Scan capture is timed in no mode
     - Test mode merges the det_clk, spi_sclk and clk flops on one clock,
       but only scan shift was constrained, with scan_en at 1. Capture
       paths between the merged domains, and their hold, were never
       checked, and the outcome of a capture at the pins was not specified.
     - Medium
     - Capture is specified (interface specification, section 2) and timed
       in the shift mode with scan_en left free, so that both shift and
       capture paths are checked at 25 MHz with the tester timing.
     - +test=testmode (an SPI write shifted in on clk in capture and read
       back), shift-mode setup and hold at slow and fast
     - capture test passes (signoff bench, run mutants_fourth); capture
       timing not yet shown by a sign-off timing run
   * - L1 The shared histogram channel cannot hold four pipelines
     - Two SRAM rows facing a 100 um channel leave 80 um of rows for four
       banks of about 23,500 um2 each. Placement put about half of each bank
       outside the channel, its nets detoured around the SRAM rows, and the
       routed chip missed setup by 4.99 ns with 6.7 ns of slew at the slow
       corner (run signoff_full1).
     - High
     - Both rows face south. The upper banks sit in a 150 um channel and the
       lower banks in the open core below their SRAMs, so that no bank net
       crosses an SRAM row.
     - Floorplan target script (orientation, histogram channel) and the
       routed run that follows
     - passes: every bank placed whole beside its SRAM, and sign-off setup
       at slow -0.376 ns against -4.99 ns (run signoff_full2, c8badd0);
       the read paths into u_regs that still missed were closed by the
       repair stages, +0.099 ns at slow in the flow's corner-scaled
       extraction (run eco_two_rounds)
