=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and each finding was shown with a concrete failing case and fixed in the plan.
Findings C1 to C5 come from a second review of the plan made after the
interface specification was written. Findings L1 and L2 come from the first
full sign-off runs of the layout, and L1 changed the floorplan. Findings S1
to S4 come from the closing sign-off run signoff_full4, and S5 and S6 from
the release runs. Finding E1 is the functional change of release 1.1, made
as an ECO on the routed 1.0 chip. The findings are
listed below with the test or run that covers each one. Status figures are
from the release run signoff_release2 (sources of commit 8e60e9f) unless another run is
named.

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
     - passes: event_cycles 448 (signoff_release2 bench, 8e60e9f); no assertion
       on double memory requests, the request multiplexer selects one source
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
     - passes: sort_latency_cycles 737, spacing outcomes as specified
       (signoff_release2 bench, 8e60e9f)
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
     - passes (signoff_release2 bench, 8e60e9f)
   * - R4 Gate headers cost a memory read
     - A vertex fills a 32-bit word, so a header needs a word of its own and a
       gate nine reads. An engine then takes 32 x 9 = 288 cycles, and the
       extra 32 cycles come out of the latency slack.
     - Medium
     - The 64 headers are kept in flops and the gate memories hold only
       vertices, so an engine takes 256 cycles.
     - +test=workload (all 64 gates enabled, sort_latency_cycles)
     - passes: 262 cycles from the last parameter to the last gate in the unit
       run of the datapath, latency 737 (signoff_release2 bench, 8e60e9f)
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
     - done: run synth_first at LANES = 6; ten SRAMs in the final database
       and the floorplan check passes (check_final on signoff_release2)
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
     - passes (signoff_release2 bench, 8e60e9f)
   * - R7 spi_miso launched on the falling edge misses timing
     - In mode 0 the host samples 40 ns after the falling edge. With the
       35 ns output delay, 5 ns remain for about 5.7 ns of input pad, clock
       tree, clock-to-output and output pad, about -1.3 ns at the slow corner.
     - High
     - spi_miso changes after the rising edge of spi_sclk, a full period
       before the host samples it, which leaves 45 ns.
     - func setup at slow (spi_miso against 35 ns), +test=workload (SPI
       reads sampled on the rising edge)
     - passes: spi_miso +37.810 ns at slow in func, every mode's setup
       +0.139 ns or more (signoff_release2 slack, 8e60e9f); SPI reads
       in +test=workload pass (signoff_release2 bench)
   * - R8 An early clock tap for the SRAMs breaks the skew limit
     - An SRAM clock pin fed from its quadrant tap arrives about 0.7 ns before
       the flops (2.45 against 3.15 ns), over the 0.6 ns skew limit by itself,
       and each SRAM input path loses the same 0.7 ns.
     - Medium
     - SRAM clock and BIST clock pins are balanced with the flops. Without the
       tap the read path keeps about 0.75 ns at the slow corner.
     - clock skew script (SRAM clock pins included), func setup at slow
       (SRAM read and input paths)
     - passes: skew 0.444 ns at slow, 0.439 ns at typical and 0.496 ns at
       fast with the SRAM clock and BIST clock pins included (check_clock
       on signoff_release2); every mode meets setup at +0.139 ns
       (signoff_release2 slack)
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
     - passes (signoff_release2 bench, 8e60e9f)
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
     - passes (signoff_release2 bench, 8e60e9f)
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
     - passes (signoff_release2 bench, 8e60e9f)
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
     - passes (signoff_release2 bench, 8e60e9f)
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
     - passes (signoff_release2 bench, 8e60e9f)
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
     - passes: capture test (signoff_release2 bench); shift mode with
       scan_en free +0.892 ns setup at slow and +0.079 ns hold at
       fast (signoff_release2 slack, 8e60e9f)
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
     - passes: every bank placed whole beside its SRAM (check_final on
       signoff_release2), routing with 0 overflow, and sign-off setup at
       slow +0.139 ns in every mode (signoff_release2 slack, 8e60e9f),
       against -4.99 ns in signoff_full1
   * - L2 The falling-edge divider and the BIST clock pins set insertion and
       skew
     - The clk pad's falling output is about 1 ns slower than its rising
       one, so the sort_clk divider flop read 3.586 ns of insertion, and the
       event buffer SRAM's BIST clock pin arrived earliest, for 0.860 ns of
       skew at slow (run signoff_full3).
     - Medium
     - The divider flop and its clock inverter get a tap of their own, and
       the BIST clock pins are balanced with the flops (runs clock_fall_tap
       and clock_trim).
     - check_clock on the final database with sign-off's slow parasitics
     - passes: insertion 3.285 ns at slow, latest hist0's BIST clock pin
       (check_clock on signoff_release2), skew as in R8
   * - S1 Routing moves clock arrivals after the tree is balanced
     - The tree and the repair rounds balance on placement arrivals, and
       routing moves them by up to 0.3 ns: hist3's BIST clock pin at
       2.747 ns against hist0's clock pin at 3.455 ns, 0.707 ns of skew at
       slow against 0.6 ns.
     - Medium
     - A skew trim in the last-fix stage reads every clk sink's arrival from
       the extracted slow parasitics, takes balance buffers out above a
       0.5 ns window and adds delay steps below it, without moving the
       latest sink later, and runs again after its own routing (run
       clock_trim).
     - check_clock on the final database with sign-off's slow parasitics;
       setup and hold in every mode (slack)
     - passes: skew 0.444 ns after the trim on the stage's own extraction and
       on sign-off's parasitics at slow, 0.496 ns at fast; insertion
       3.285 ns; setup +0.139 ns and hold +0.079 ns in every mode and
       corner (signoff_release2)
   * - S2 Output pads judged at a load chosen under the pad's limit
     - The outputs other than the sort bus were given 2.5 pF, just under the
       30 mA pad's 2.63 pF Liberty limit, and then missed the pad's 1.2 ns
       slew limit (1.538 ns), and no table gave the board each output's
       edge at the pin.
     - Medium
     - Every output is specified at 10 pF from the board side (receiver and
       trace, interface specification), each output pad's outside pin is
       listed as a board load inside its delay tables, and the integration
       datasheet tables each output's delay and edges at slow and fast
       (section 5.3).
     - electrical check, output edges table (make handoff-doc)
     - passes: 27 output pad pins judged at 10 pF inside their tables, none
       over (signoff_release2 electrical); edges tabled in the integration
       datasheet, section 5.3, from that run
   * - S3 SRAM outputs over their load limit after the last fixes
     - Two event buffer SRAM outputs drove 125.1 fF against 64 fF. The
       last-fix stage had placed their buffers at the macro's origin, so
       the new net crossed the macro, and the flow's timer reads no
       parasitics on a module net split by an inserted buffer.
     - Medium
     - SRAM outputs are judged at 1.6 times the slow capacitance and
       buffered at the output pin, and the stage reports every one of the
       480 SRAM output pins (run clock_trim).
     - electrical check; the last-fix stage's report of the SRAM outputs
     - passes: no SRAM output over its limit at sign-off; largest of the
       480 pins 42.6 fF against 64 fF in the stage's report
       (signoff_release2)
   * - S4 The first detector frame after rst_n has no edge count
     - The interface specification gave no det_clk edge, counted from
       rst_n rising, from which a frame is taken, so the first allowed frame
       could not be tested exactly, and a bypass of the reset synchronizer
       (mutant 13) survived.
     - Medium
     - The release of rst_n is counted in clk and det_clk edges (interface
       specification, section 8). After a timed release reset_pin checks the
       sort_clk phase and sends frames that start on det_clk edges 2 and 3,
       both ignored because rst_n clears RUN, then a frame once stat_run
       is high. The functional and BIST constraints bound the paths from
       rst_n to the first synchronizer stages to the 3 ns from which
       section 8 counts edge 0.
     - +test=reset_pin (timed release, sort_clk phase, frames on det_clk
       edges 2 and 3); slack check of the 3 ns bound
     - reset_pin passes (signoff_release2 bench); mutant 13, the bypass of
       the register-domain synchronizer, still survives because every frame
       after rst_n is ignored until stat_run rises (runs/mutants_fourth);
       worst first-stage path +1.589 ns against 3 ns at slow in release
       1.1 (rst_bound)
   * - S5 A scan_en buffer over its load in the shift mode only
     - In run signoff_release the buffer u_core/fanout14089 of the scan_en
       tree, a sg13g2_buf_1, drove 341 fF at slow against 300 fF. The
       functional and BIST modes hold scan_en at 0 and do not judge the
       net; the last-fix stage searched for nets over a limit with the
       functional constraints alone.
     - Medium
     - The last-fix stage searches for nets over a limit with scan_en
       free, and restores the case analysis after it (commit 58e3a9a).
     - electrical check in the shift mode at every corner
     - passes: every pin within its limits in every mode and corner; the
       buffer is now a sg13g2_buf_8 (signoff_release2 electrical, and the
       same check alone without the stale pending row)
   * - S6 The clock check timed gated trees without their wires
     - The project's clock check read sign-off's SPEF, whose names carry
       plain slashes, against a database whose clock tree names under kept
       modules carry escaped ones, so 1,628 more drivers than on the flow's
       own SPEF had no parasitics and hist3's BIST clock pin read 0.14 ns
       early (insertion 3.205 instead
       of 3.284 ns on signoff_release).
     - Medium
     - The check makes the database's names plain before it reads the SPEF
       and fails on any loaded net without parasitics; the hand-off
       scripts share the same procedure (run check_clock_parasitics).
     - check_clock, with a bad SPEF that lacks one clock net
     - passes: the bad SPEF fails the check; on signoff_release2 every
       loaded net is annotated and the check passes as in R8 and L2
   * - E1 A full histogram bin wraps to a small count
     - At the rated interval of 448 core cycles the chip sends about 268,000
       sort words a second, so a bin that takes most events of a long
       acquisition passes 2^32 after about 4.5 hours and then reads as a
       small count. In release 1.0 a bin at 0xFFFFFFFD reads 1 after four
       increments.
     - Medium
     - Saturating increment in each histogram bank, release 1.1 (RTL patch
       eco/rtl.patch): a count of 0xFFFFFFFF holds, with the all-ones test
       taken from the memory read and from both stages of the write history
       (interface specification, section 6.6).
     - +test=saturate of the ECO configuration: bins preloaded near the
       limit through the testbench's model of the histogram SRAM cross it
       through a memory read in both histograms of every bank, and through
       the one-cycle and two-cycle write history in the even histograms,
       beside a neighbouring bin that counts on, and a clear after which
       the bins count from 0 again; also in gatesim on both netlists of the
       ECO configuration
     - passes in the release run of 1.1, signoff_release_1_1 (commit
       88b3ebb): bench 17 of 17 with the saturate run, gatesim 24 of 24 with
       it on the synthesized and final netlists, equiv 6 of 6 and rtl 7 of 7
       on the patched sources, setup +0.199 ns and hold +0.075 ns; on the 1.0
       RTL the saturate run fails (the bin reads 1); release 1.1 is not
       signed off (README, section 5)