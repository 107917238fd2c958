=====================================
sdu_chip interface specification
=====================================

1 Overview
==========

sdu_chip is the spectral unmixing and sort-decision chip of a cell sorter.
For every event it receives the pulse areas of 64 detectors on the detector
bus, unmixes them into 40 signed abundances, scales each by arcsinh into a
16-bit parameter, tests the parameters against 64 hierarchical polygon gates
and sends one sort word on the sort-decision bus. Eight histograms of selected
parameters are kept on chip for the host, which configures the chip and reads
results over SPI. This document states everything that is visible at the pins
and in the registers. A testbench that drives only the pins can be written
from it.

The figures below are for the built lane count, LANES = 6. Section 9 gives the
general rule.

2 Pins
======

The chip has 70 pads. The signal pins are listed in the following table.
All signal pads are 1.2 V core-side digital pads with 3.3 V I/O supply.

.. table:: Signal pins

   ================  =====  =====  ==================================================
   Pin               Dir    Edge   Function
   ================  =====  =====  ==================================================
   clk               in     south  core clock, 120 MHz (25 MHz in test modes)
   rst_n             in     south  chip reset, active low, asynchronous assertion
   det_clk           in     west   detector bus clock, 50 MHz, DDR
   det_frame         in     west   high during the 64 words of an event
   det_data[15:0]    in     west   detector word, high half on rising edge
   sort_clk          out    east   forwarded sort clock, clk divided by two
   sort_valid        out    east   sort word valid
   sort_data[15:0]   out    east   sort word
   spi_sclk          in     south  SPI clock, 12.5 MHz at most, mode 0
   spi_cs_n          in     south  SPI chip select, active low
   spi_mosi          in     south  SPI data in
   spi_miso          out    south  SPI data out
   scan_en           in     south  scan shift enable
   test_mode         in     south  test mode, 0 in functional use
   scan_in[3:0]      in     south  scan chain inputs
   scan_out[3:0]     out    south  scan chain outputs
   stat_run          out    north  sorting active
   stat_overrun      out    north  event buffer overrun seen (sticky)
   stat_bist_done    out    north  BIST finished
   stat_bist_fail    out    north  BIST found a fault
   ================  =====  =====  ==================================================

In functional use test_mode and scan_en are 0 and scan_in is ignored. The
order of the pads on each edge is given in the chip plan.

Every output drives a board load of 10 pF, which covers one receiver input
of up to 5 pF on up to 5 cm of 50 ohm trace at about 1 pF/cm. Inputs have
edges of 1 ns. The status outputs are register outputs. Each settles within
25 ns of the rising clk edge at its pin that changes it, and is read by the
board as a level with no hold time.

The modes are set by test_mode and scan_en as listed below.

.. table:: Modes

   ============  =========  =======  ===============================================
   Mode          test_mode  scan_en  Registers
   ============  =========  =======  ===============================================
   functional    0          0        on their own clocks (clk, det_clk, spi_sclk)
   scan shift    1          1        shift the four chains from scan_in to scan_out
   scan capture  1          0        take their functional next state
   ============  =========  =======  ===============================================

In both test modes clk runs at 25 MHz, and every register, those of det_clk
and spi_sclk included, is clocked from clk through the test clock
multiplexers. Every reset then comes from rst_n without synchronization. The
tester changes inputs 5 to 15 ns after the rising clk edge at the pin and
strobes outputs 5 ns before the next rising edge.

In scan capture det_clk and spi_sclk are ignored and spi_cs_n resets nothing.
The SPI frame logic leaves reset when rst_n rises and takes one bit of
spi_mosi at every rising clk edge from then on, so a write frame of section
5.1 shifted in from the release of rst_n takes effect as in functional use.
The read data of a frame in scan capture is not specified, because the
turnaround is then only eight clk cycles. Before test_mode falls, spi_cs_n
must have been high with rst_n high for five clk cycles. The registers keep
their values when test_mode falls with rst_n high.

3 Detector bus
==============

3.1 Word and frame format
-------------------------

An event is a frame of 64 words of 32 bits, one for each detector, in
detector order 0 to 63. The pulse area is an unsigned 24-bit value in bits
23..0. Bits 31..24 are ignored.

Each det_clk cycle carries one word. Bits 31..16 are sampled on the rising
edge of det_clk and bits 15..0 on the following falling edge. det_frame is
sampled on the rising edge only, and is high for the rising edge of each of
the 64 words. det_frame must be low for at least one rising edge between
frames, so frames can start at most every 65 det_clk cycles (156 core
cycles). det_clk runs at 49.9 to 50 MHz. It runs continuously, and must make at least two rising edges
after the last beat of a frame before the first pass of that event can end
(section 6.3).

The bus is source synchronous. At the pins, det_data and det_frame change
between 0.5 ns and 4.5 ns after the det_clk edge that launches them, and are
sampled on the next edge of det_clk.

3.2 Malformed frames
--------------------

The receiver counts words from the first rising edge with det_frame high.
The cases that follow are defined.

.. table:: Frame cases

   ===========================  ===========================================================
   Case                         Outcome
   ===========================  ===========================================================
   64 words                     normal event
   more than 64 words           the first 64 words form the event, the rest are ignored;
                                the event is aborted and FRAME_ERRORS increments
   fewer than 64 words          the event is completed with stale words and aborted;
                                FRAME_ERRORS increments
   det_clk stops in a frame     the frame stays open; when det_clk runs again the frame
                                continues and is judged by its word count as above. A
                                stop before the second rising edge after the last beat
                                delays the sort word by the length of the stop
   frame while buffer is full   the whole frame is dropped; DROPS increments and the
                                OVERRUN flag is set
   frame during padding         a frame that starts while the receiver still completes a
                                short frame is dropped as above
   ===========================  ===========================================================

A short frame of n words is completed by the receiver at one word for each
det_clk cycle, so the receiver needs 64 - n det_clk cycles after det_frame
falls before it can take a new frame.

An aborted event still produces a sort word, in order, with the abort bit set
(section 4). A dropped frame produces no sort word and takes no sequence
number. A dropped frame counts in DROPS alone.

4 Sort-decision bus
===================

4.1 Sort word
-------------

One sort word is sent for every event that the unmixing lanes take,
including aborted ones, in the order of arrival. The fields are listed below.

.. table:: Sort word

   =========  ==========  =====================================================
   Bits       Field       Meaning
   =========  ==========  =====================================================
   15         abort       1 when the event was not evaluated; region bits are 0
   14..11     region      bit 11 + r is the result of SORT_REGION gate r
   10..0      sequence    event number modulo 2048, from 0 after a core reset
   =========  ==========  =====================================================

4.2 Timing
----------

sort_clk is clk divided by two (60 MHz). It runs whenever clk runs and the
core is out of reset, and is low while the core is in reset. Setting CORE_RST
may end a high phase of sort_clk after half a core period. A word is valid
for exactly one sort_clk cycle, with sort_valid high. sort_data and
sort_valid change once per sort_clk cycle, launched 1.5 core periods before
the rising edge of sort_clk at which the nozzle electronics sample them, so
the rising edge lies in the middle of the data eye. The output delay budget
is 7.5 ns against sort_clk at its pin, into 10 pF. While sort_valid is low,
sort_data holds the last word sent (0 after reset).

4.3 Latency
-----------

The sort latency of an event is counted in core cycles from the falling
det_clk edge that carries the last half word of the event (for a short frame,
from its last beat) to the rising
sort_clk edge at which its sort_valid is sampled high. At six lanes every
sort word, aborted or not, has a latency of at most 750 core cycles.

5 SPI port
==========

5.1 Frames
----------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge), most significant bit first. A frame starts when spi_cs_n falls and ends
when it rises. Every access is one 32-bit word at a 16-bit word address.

.. table:: Frame formats

   ============  ================================================================
   Access        Bits on spi_mosi (and spi_miso)
   ============  ================================================================
   write         command 0x02 (8), address (16), data (32): 56 clocks
   read          command 0x03 (8), address (16), 8 turnaround clocks, then 32
                 clocks in which the chip drives the data on spi_miso: 64 clocks
   burst write   command 0x0A (8), address (16), then any number of 32-bit words,
                 written to consecutive addresses
   burst read    command 0x0B (8), address (16), then for each word 8 turnaround
                 clocks and 32 data clocks, from consecutive addresses
   ============  ================================================================

A write takes effect only if the frame has at least 56 clocks, and in a burst
each word takes effect when its 32nd bit has been clocked in. Burst addresses
wrap from 0xFFFF to 0x0000. Clocks beyond
the formats above are ignored. A frame with another command does nothing.
spi_mosi is ignored after the address of a read. spi_miso is 0 outside the
data phase of a read.

spi_miso changes after the rising edge of spi_sclk, one full period before
the host samples it. Data bit 31 of a read is driven after the 32nd rising
edge of the frame and sampled by the host on the 33rd. Because the host samples
a full period after the change, the host's hold requirement on spi_miso is met
by any clock-to-output delay of 0 ns or more, which the output hold check
confirms at the fast corner. In a burst read, bit 31
of word k (from 0) is sampled on rising edge 33 + 40k.

5.2 Timing
----------

The timing parameters at the pins are listed below.

.. table:: SPI timing

   ==========================================  ========
   Parameter                                   Value
   ==========================================  ========
   spi_sclk period                             80 ns min
   spi_cs_n low to first rising spi_sclk       40 ns min
   last rising spi_sclk to spi_cs_n high       40 ns min
   spi_cs_n high between frames                80 ns min
   spi_cs_n high after rst_n rises             80 ns min
   input delay (mosi, cs_n), output delay      35 ns
   ==========================================  ========

5.3 Access while sorting
------------------------

Registers and histograms can be read at any time. Matrix and gate memory
accesses are refused while CTRL.RUN or STATUS.RUNNING is 1: a write is ignored, a read returns
0, and STATUS.MEM_ERR is set. An access is judged within 100 ns after its
request clock: the 24th clock of a read, the first turnaround clock of a later
burst read word, or the last clock of a written word.

6 Operation
===========

6.1 Set-up
----------

The host loads the matrix memories (coefficients and cofactors), the gate
memories, the gate headers, SORT_REGION and the histogram settings while RUN
is 0, then writes RUN = 1. The chip first copies the 40 cofactors into its
cofactor table, which takes less than 32 core cycles, and then raises
stat_run. A frame whose first beat comes while stat_run is low is ignored and
not counted. Clearing RUN stops the taking of new frames. Events already in
the buffer are finished and their sort words sent, and stat_run then falls.
A frame that starts within 100 ns of a change of stat_run may be taken or
ignored. A CTRL write takes effect within 200 ns after its last clock, and a
frame that starts within that time of the write that clears RUN may be taken
or ignored.

6.2 Datapath
------------

For detector d (0 to 63) with area A(d) and output o (0 to 39) the abundance
is

   acc(o) = sum over d of A(d) x C(o, d), exact in 46 bits, signed

   a(o) = acc(o) >>> 14, arithmetic shift, a signed 32-bit value

where C(o, d) is the signed 16-bit coefficient. The parameter P(o) is formed
from a(o) and the reciprocal cofactor R(o), a 16-bit unsigned value.

1. m = abs(a), limited to 2^31 - 1.
2. x = (m x R) >> 8, limited to 2^32 - 1. x is abs(a) / cofactor with 8
   fraction bits, where R = 65536 / cofactor.
3. If x = 0, Y = 0. Otherwise let e be the position of the leading one of x
   (0 to 31), z = x << 11, t = z[e+10 : e+8] and f = z[e+7 : e]. With
   k = 8e + t, Y = B(k) + ((D(k) x f) >> 8).
4. P = Y when a >= 0, and P = -Y otherwise, a signed 16-bit value.

B(k) = round(1024 x asinh(s(k) / 256)) with s(k) = 2^e + t x 2^(e-3), and
D(k) = B(k + 1) - B(k), where B(256) = round(1024 x asinh(2^32 / 256)). The
table is written by model/asinh_table.py and is the same in the model and in
the RTL. P lies between -17,745 and +17,745.

6.3 Schedule and throughput
---------------------------

Six lanes compute the 40 outputs in seven passes of 64 detector words. Lane
l computes output 6p + l in pass p. Outputs 40 and 41 of pass 6 are computed
and discarded. The first pass reads each word as soon as it is in the buffer.
The lanes take the next event in the cycle after the seventh pass of the
previous one ends, or as soon as its first word is in the buffer, so the
event interval at saturation is 7 x 64 = 448 core cycles.

6.4 Deadline abort
------------------

The last word of an event is readable by the lanes about 6 core cycles after
its last beat. A pass ends in the cycle in which the lanes read its last word. An event is
aborted when its first pass ends, or would end if
it were started now, more than 59 core cycles after the cycle in which its
last word became readable. An event that is already complete when the lanes
become free is judged at once, and if it is aborted it takes no lane time.
An incomplete event is judged when its first pass ends. Because det_clk and clk are asynchronous, an event
whose lateness lies within two core cycles of the limit may go either way.
At the rated interval of 448 core cycles no event is aborted. Two frames
spaced s core cycles apart (first beat to first beat) with free lanes before
the first are both evaluated when s >= 391 and the second is aborted when
s <= 386.

An event taken by the lanes is also aborted when its word 63 carries the
receiver's error mark (a malformed frame), and when the buffer is flushed
while the lanes read it (section 8).

6.5 Gates
---------

Gate g (0 to 63) has a header register and up to eight vertices. Its polygon
uses parameters X = P(hdr.xsel) and Y = P(hdr.ysel), and has n = hdr.count + 1
vertices. The point lies inside when an odd number of edges is crossed by a
ray from it in the +x direction, where edge i runs from vertex i to vertex
(i + 1) mod n and, with the vertex coordinates (x1, y1) and (x2, y2),

   crossed = (y1 > Y) != (y2 > Y) and
             ((X - x1) x (y2 - y1) < (x2 - x1) x (Y - y1)) when y2 > y1,
             ((X - x1) x (y2 - y1) > (x2 - x1) x (Y - y1)) when y2 < y1

in exact signed arithmetic. A gate passes when it is enabled, its point is
inside and, if it has a parent, the parent passes for the same event. A
parent index that is not lower than the gate's own makes the gate fail. A
disabled gate fails. Gates with fewer than three vertices never pass. A
parameter index of 40 or more, in a gate header or a histogram setting,
selects the value 0.

The gates of an event are evaluated within 264 core cycles of the last
parameter of the event.

6.6 Histograms
--------------

Histogram h (0 to 7) counts, for every evaluated event in which gate
HIST_CFG(h).gate passes, one event in bin {~P[15], P[14:8]} of parameter
HIST_CFG(h).param, when HIST_CFG(h).enable is 1. A bin holds a 32-bit count,
which from release 1.1 stops at 0xFFFFFFFF (release 1.0 wraps to 0). An
increment of a bin at 0xFFFFFFFF leaves it unchanged in either histogram of
a bank, also when increments of that bin are applied on consecutive cycles,
and only a clear returns the bin to 0, from which it counts again.
Histograms 2b and 2b + 1 share bank b. An aborted event counts in no
histogram.

Host reads and clears and the increments of a bank are applied strictly in
the order in which they reach the bank. A HIST_CLEAR write clears each
selected histogram in 256 core cycles, so a bank with both of its histograms
selected is busy for 512 cycles. Increments that reach the bank during a
clear wait and are applied after it, one per cycle, so a cleared histogram
counts them. When two events' increments wait behind a 512-cycle clear and
only one histogram of the bank counts, increments to the same bin are applied
on consecutive cycles, and all of them are counted.

A sort word leaves the chip when sort_valid rises at the pin. A host read
returns the count after every increment of every event whose
sort word left the chip before the read frame's address was complete, and may
or may not include the increments of the event whose sort word leaves during
the read frame, and never those of an event whose sort word leaves after the
read frame. A clear is ordered in the same way: the increments of an
event whose sort word leaves before the last clock of the HIST_CLEAR frame
are cleared, those of an event whose sort word leaves more than 16 core
cycles after it are counted, and in between either may happen.

A read of a bank waits behind a clear of that bank. The SPI frame timing of
section 5 leaves enough time behind a clear of one histogram, but not behind a
512-cycle clear of both histograms of a bank, so the host must not complete
the address of a read (for a burst read, its first word) of that bank within
5 us after the end of such a HIST_CLEAR frame. Histogram contents are kept through CORE_RST and DET_RST.

7 Registers
===========

7.1 Map
-------

Addresses are 16-bit word addresses. The registers are listed below. Unlisted
addresses read 0 and ignore writes.

.. table:: Register map

   ===============  ============  ====  ==============================================
   Address          Name          Acc   Fields
   ===============  ============  ====  ==============================================
   0x0000           ID            RO    0x5D0C0000 + LANES
   0x0001           CTRL          RW    [0] RUN, [1] CORE_RST, [2] DET_RST
   0x0002           STATUS        RO    [0] RUNNING, [1] OVERRUN, [2] BIST_DONE,
                                        [3] BIST_FAIL, [4] BIST_BUSY, [5] MEM_ERR
   0x0003           CLEAR         W1C   [1] clears OVERRUN, [5] clears MEM_ERR;
                                        reads 0
   0x0004           EVENTS        RO    sort words sent, 32 bits, wraps
   0x0005           ABORTS        RO    sort words sent with the abort bit, wraps
   0x0006           DROPS         RO    frames dropped, 16 bits, wraps
   0x0007           FRAME_ERRORS  RO    short and long frames, 16 bits, wraps
   0x0008           BIST_CTRL     RW    [0] START (write 1, reads 0),
                                        [7:4] INJECT_SRAM, [8] INJECT
   0x0009           BIST_RESULT   RO    [9:0] fail flag of each memory, [16] done
   0x000A           SORT_REGION   RW    [5:0], [13:8], [21:16], [29:24] gates of
                                        region bits 0 to 3
   0x0010..0x0017   HIST_CFG      RW    [5:0] param, [13:8] gate, [16] enable
   0x0018           HIST_CLEAR    WO    [7:0] histograms to clear, one bit each;
                                        reads 0
   0x0040..0x007F   GATE_HDR      RW    [5:0] xsel, [13:8] ysel, [21:16] parent,
                                        [22] has_parent, [26:24] count, [31] enable
   0x1000..0x15FF   MATRIX        RW    matrix memory m at 0x1000 + 0x200 m
   0x2000..0x23FF   GATEMEM       RW    gate memory e at 0x2000 + 0x200 e
   0x3000..0x37FF   HIST          RO    histogram h, bin i at 0x3000 + 0x100 h + i
   ===============  ============  ====  ==============================================

Bits not listed read 0 and ignore writes. Every RW register resets to 0.
OVERRUN and MEM_ERR are cleared only by rst_n
and by CLEAR. GATE_HDR, SORT_REGION and HIST_CFG must be written while RUN is
0, and a write while sorting takes effect from an event that is not
specified. The counters reset to 0 on rst_n and on
CORE_RST. A read of EVENTS or ABORTS counts every sort word that left before
its address was complete and may count those that leave during the frame. DROPS and FRAME_ERRORS are kept by the detector receiver and reset
on rst_n, CORE_RST and DET_RST.
stat_run equals STATUS.RUNNING, stat_overrun equals STATUS.OVERRUN, and
stat_bist_done and stat_bist_fail equal STATUS.BIST_DONE and BIST_FAIL.

7.2 Matrix memories
-------------------

Matrix memory m (0 to 2) serves lanes 2m and 2m + 1. Word 64p + d holds the
coefficient C(6p + 2m, d) in bits 15..0 and C(6p + 2m + 1, d) in bits
31..16, for pass p (0 to 6) and detector d. Word 448 + p holds R(6p + 2m) in
bits 15..0 and R(6p + 2m + 1) in bits 31..16. Words 455 to 511 are not used
by the datapath.

7.3 Gate memories
-----------------

Gate g is held in gate memory g mod 2. Its vertex v (0 to 7) is word
8 (g div 2) + v, with x in bits 15..0 and y in bits 31..16, both signed.
Words 256 to 511 are not used by the datapath.

7.4 Histogram memory
--------------------

Histogram h lies in bank h div 2 at words 256 (h mod 2) to
256 (h mod 2) + 255, one word for each bin.

7.5 BIST
--------

Writing BIST_CTRL.START while RUN is 0 runs a March C- test (w0; r0 w1; r1
w0; down r0 w1; down r1 w0; r0) with all-zero and all-one words on all ten
memories at once, through their BIST ports, in less than 6,000 core cycles.
BIST_BUSY is 1 meanwhile. BIST_RESULT then holds a fail flag for each memory
in the order evbuf, mtx0, mtx1, mtx2, gmem0, gmem1, hist0, hist1, hist2,
hist3, and BIST_DONE and BIST_FAIL (any flag) are set. START clears
BIST_DONE, BIST_FAIL and the fail flags. With INJECT set, the comparator of
memory INJECT_SRAM expects bit 0 inverted, which must make that memory fail.
INJECT_SRAM 10 to 15 selects no memory. A complete BIST run leaves every
memory word 0, and one that rst_n cuts leaves the contents undefined. A START
write while RUN or RUNNING is 1, or while BIST runs, is ignored. While
BIST_BUSY is 1 the host must not write CTRL, HIST_CLEAR or a memory, and
memory and histogram reads return no defined value.

8 Resets
========

The chip has four resets. The table below gives what each one clears and its
minimum length.

.. table:: Resets

   ==========  ===================================================  =================
   Reset       Clears                                               Minimum length
   ==========  ===================================================  =================
   rst_n       everything except memory contents                    100 ns with clk
                                                                    and det_clk running
   CORE_RST    core datapath, sort bus, counters EVENTS and          1 us
               ABORTS, histogram queues, event buffer
   DET_RST     detector receiver and event buffer; the event         1 us
               being read is aborted
   spi_cs_n    SPI frame logic (high between frames)                 80 ns
   ==========  ===================================================  =================

rst_n is asserted asynchronously and released synchronously in each clock
domain. The registers (CTRL, SORT_REGION, HIST_CFG, GATE_HDR, BIST_CTRL) keep
their values through CORE_RST and DET_RST. CORE_RST and DET_RST are set and
cleared by two SPI writes, which are always more than 1 us apart. CORE_RST
clears RUNNING; with RUN at 1 it rises again after CORE_RST is cleared, once
the cofactors are copied. CORE_RST and rst_n drop the increments that a bank
has not applied, those of an event whose sort word left less than 20 core
cycles before included.

The release of rst_n is counted in rising edges of clk and of det_clk at their
pins. Edge 0 of a clock is its first rising edge at least 3 ns after rst_n
rises, and rst_n rises at least 4 ns after the rising edge before it. Each
domain leaves reset after its edge 1, with the outcomes at the pins listed
below.

.. table:: Release of rst_n

   =========  ================================================================
   Clock      Outcome
   =========  ================================================================
   clk        sort_clk first rises on the falling clk edge after edge 1, and
              then on the falling edge after every odd edge (3, 5 and so on)
              until the core is reset again. sort_valid and sort_data change
              only on the even edges from edge 2 on. The first sort word
              belongs to the first frame taken after stat_run rises.
   det_clk    The receiver is ready for a frame whose first beat is on edge 3
              or later, and ignores to its end a frame with det_frame high on
              edge 2. Because rst_n also clears RUN, every frame after rst_n
              is ignored and not counted until stat_run rises (section 6.1).
   =========  ================================================================

The 3 ns setup rests on the recovery time of the first flop of each reset
synchronizer (sg13g2_sdfrbpq_1), at most 1.28 ns over the whole table of the
slow-corner Liberty of the IHP SG13G2 standard cells (1.08 V, 125 C), and on
the rising delay of the input pad, at most 0.37 ns at the same corner. The
reset gate ahead of the flop is covered by the rounding, and the clock
insertion delay, which only adds margin, is not counted. The 4 ns hold rests
on the removal time of the same flop, at most 0.03 ns, and on the clock
insertion delay of at most 3.5 ns. If rst_n rises less than 4 ns after a
rising edge or less than 3 ns before one, that edge may act as edge 0, and
every count then starts one edge earlier.

While a reset is active, no port accepts a transfer. The detector bus ignores
every beat while rst_n is low or CORE_RST or DET_RST is 1, and until the next
rising edge with det_frame low after the release. sort_valid is 0 and sort_clk
is low while rst_n is low or CORE_RST is 1. The SPI port ignores every clock
while rst_n is low or spi_cs_n is high.

After rst_n rises the SPI port also ignores spi_sclk until spi_cs_n has been
high for the time given in section 5.2. A frame that rst_n cuts short is
therefore ignored to its end. Its clocks after the release write nothing,
spi_miso stays 0 from the fall of rst_n until spi_cs_n rises, and the next
frame is taken whole. A write whose last clock comes at least 100 ns before
rst_n falls takes effect, and a later one may be lost. rst_n stops a histogram
clear in progress, which leaves its histograms partly cleared.

While CORE_RST is 1, matrix and gate memory accesses are refused as while
sorting (MEM_ERR is set), histogram reads return 0 and HIST_CLEAR writes are
ignored. Register accesses, gate headers included, are served.

A flush of the event buffer (CORE_RST or DET_RST) discards every event that
the lanes have not taken, without a sort word. With DET_RST, an event that the
lanes are reading when DET_RST is written is aborted and its sort word sent,
and events past the lanes are finished normally. The buffer takes new frames
only after the lanes have stopped reading it and both pointer sides are clear.

An event that is aborted by a flush keeps the sequence number it was given
when the lanes took it, so sequence numbers have no gap. Frames whose first
beat comes at least 1 us after the last clock of the SPI write that clears
CORE_RST or DET_RST are taken normally, and an earlier frame may be taken or
ignored.

The first access after any reset ends is served normally: the first SPI frame
after rst_n rises that starts as section 5.2 allows, the first clock after
spi_cs_n falls, the first frame on det_data whose first beat follows the
release, and the first sort word.

9 Lane count
============

The lane count is set at synthesis (LANES, 6 to 8). The number of passes is
ceil(40 / LANES), the event interval is 64 times that, and there are
ceil(LANES / 2) matrix memories with the layout of section 7.2, in which 6
is replaced by LANES, so the MATRIX window reaches 0x17FF with four memories.
The built chip has LANES = 6.
