==================
sdu_chip chip plan
==================

1 Design
========

sdu_chip is the spectral unmixing and sort-decision chip of a cell sorter,
built in IHP SG13G2 as one flat layout with a 70-pad ring, ten kit SRAMs and a
120 MHz core clock. For each event it takes the 24-bit pulse areas of 64
detectors from a source-synchronous DDR bus, unmixes them into 40 signed
abundances in six multiply-accumulate lanes, scales them by arcsinh into 16-bit
parameters, tests the parameters against 64 hierarchical polygon gates and
sends one sort word to the nozzle electronics. Eight histograms of selected
parameters are kept for the host, which configures the chip over SPI. The pins
and registers are specified in the sdu_chip interface specification.

1.1 Units
---------

The units are listed below in the order of the data flow. SRAMs, clock gates
and synchronizers sit behind wrappers. The cell counts are planning estimates,
to be replaced by the figures of the first synthesis.

.. table:: Units

   ===================  ===================  =============  ==========================================  ======
   Unit                 Module               Clock          Function                                    Cells
   ===================  ===================  =============  ==========================================  ======
   Detector receiver    sdu_det_rx           det_clk        DDR capture, framing, event write           600
   Event buffer         sdu_event_buffer     det_clk, clk   four events in u_evbuf, Gray word pointers  400
   Unmixing lanes (6)   sdu_unmix, sdu_lane  clk            24 x 16 signed multiply-accumulate each     15,000
   Arcsinh scaler       sdu_asinh            clk            cofactor table, pipelined arcsinh           5,700
   Parameter store      sdu_param_store      clk            40 x 16-bit parameters, double-buffered     4,500
   Gate engines (2)     sdu_gate_engine      clk            one polygon edge per cycle each             5,000
   Gate resolver        sdu_gate_resolve     clk            header table, parent rule, sort region      2,000
   Sort transmitter     sdu_sort_tx          clk            in-order sort words, forwarded sort_clk     200
   Histogram banks (4)  sdu_hist_bank        clk            read-modify-write with forwarding           2,000
   SPI and registers    sdu_spi, sdu_regs    spi_sclk, clk  mode 0 slave, register file, memory access  1,500
   BIST                 sdu_bist             clk            March C- through the SRAM BIST ports        1,500
   ===================  ===================  =============  ==========================================  ======

The estimates add up to 38,400 cells, more than the 34,000 first quoted for the
chip. The core is sized from the area of the first synthesis, so the difference
moves only the die estimate of section 6.

1.2 Data flow
-------------

The detector receiver captures the high half of each word on the rising edge of
det_clk and the low half on the falling edge, and writes whole words into the
event buffer memory, which holds four events. Only Gray-coded pointers and
counters cross from det_clk into the clk domain, each through a synchronizer.

Lane l computes outputs l, l + 6, l + 12 and so on, one in each pass of 64
detector words, so 40 outputs take seven passes. A lane pair reads one matrix
word per cycle with a 16-bit coefficient for each lane. The first pass reads
each word as soon as it is in the buffer. A matrix memory is read in every
cycle while sorting, so the scaler copies the 40 reciprocal cofactors from
spare matrix words into a flop table when sorting starts, and the host changes
matrices only while sorting is stopped.

When the last parameter of an event is written, the parameter store swaps its
two banks and both gate engines start. Engine 0 takes the even gates and engine
1 the odd ones, eight edges per gate and one vertex read per cycle. The gate
headers are held in flops, so both engines finish after 256 cycles. Gates 2k
and 2k + 1 finish together, so the new result of gate 2k reaches its child
2k + 1 through a same-cycle bypass. A histogram bank reads a bin on port A,
adds one and writes it on port B, and forwards a bin still in flight, so it
accepts an increment in every cycle.

Every SRAM read word is registered at the macro's pins with no logic in front,
because the kit's clock-to-output time at the slow corner is 6.4 to 6.6 ns of
the 8.333 ns period. The same register feeds the BIST comparator.

2 Event schedule and budgets
============================

The lanes take the next event in the cycle after the seventh pass of the
previous one, so at saturation the event interval is 7 x 64 = 448 core cycles
(3.73 us). The other units have time to spare within it. A frame occupies the
detector bus for 154 core cycles, the gate engines for 256 and the scaler for
42, and the buffer absorbs bursts of up to four events.

2.1 Latency
-----------

The latency from the last detector beat to the sort decision at the east pads
is budgeted below for an event that finds the lanes free. The last word is
written 1.2 cycles after its beat, on the next rising det_clk edge, and is
readable after two synchronizer flops and a compare. The sort word is queued,
waits at most a cycle for the load phase and reaches the pins 1.5 cycles after
launch.

.. table:: Latency budget at six lanes

   ==============================================  ===========
   Step                                            Core cycles
   ==============================================  ===========
   Last word written and its pointer synchronized  6
   Last word read and accumulated                  4
   Passes 2 to 7                                   384
   Multiply-accumulate drain                       6
   Scaler, last six outputs                        16
   Bank swap                                       1
   Gate engines, 256 edges and pipeline            264
   Parent resolution and sort region               4
   Sort word to the sort_clk edge at the pins      4
   Total                                           689
   ==============================================  ===========

The bound is 750 cycles (interface specification, section 4.3), which leaves
61 cycles of slack. The steps from the last read of the first pass to the pins
are budgeted at 683 cycles, and the RTL must keep to that figure because the
abort rule below spends the whole slack.

2.2 Deadline abort
------------------

An event that arrives less than 448 cycles after the previous one waits for the
lanes, and the rule of the interface specification, section 6.4, bounds that
wait. An event is aborted when its first pass ends, or would end if it were
started now, more than 59 cycles after the cycle in which its last word became
readable. The first pass ends in the cycle in which its last word is read. An
evaluated event at the limit therefore reaches the pins
6 + 59 + 683 = 748 cycles after its last beat, and 750 cycles when the
two-cycle uncertainty of the pointer crossing goes against it.

For two frames s cycles apart, the first finding the lanes free, the second is
judged 448 - s cycles late. It is aborted below s = 389, and the crossing
widens this to a band from 387 to 390 in which either outcome may occur. At the
rated interval of 448 cycles the lanes become free while the next frame is
still arriving. They read its words as they come and end its first pass in the
cycle in which its last word becomes readable, so no event is aborted.

An aborted event costs no lane time beyond its first pass. Its sort word waits
at the sort transmitter only for the words ahead of it, which leave within the
bound, and its last beat is at least 154 cycles later than theirs.

The workload run offers events slightly faster than the rated interval and
reports event_cycles (at most 448) and sort_latency_cycles (at most 750), and a
stretch at exactly 448 cycles must show no abort.

2.3 Lane count
--------------

The lane count is a synthesis parameter (LANES, 6 to 8), with ceil(40 / LANES)
passes and ceil(LANES / 2) matrix memories. Seven lanes give an interval of
6 x 64 = 384 cycles and eight lanes 5 x 64 = 320 cycles, both above the
256 cycles of the gate engines. Both need a fourth matrix memory, an eleventh
SRAM that makes the south strip 260 + 4 x 416.64 + 3 x 40 = 2,047 um long, more
than the planned core of about 1,860 um. LANES is therefore fixed from the
first synthesis before the floorplan is final.

The first synthesis at six lanes (run synth_first) gave 55,444 cells, of which
47,548 are logic cells and 7,896 flops, against the estimate of about 34,000.
The unmixing lanes are 16,865 logic cells, about 2,800 a lane, so every lane
added moves the count away from the estimate. Six lanes is the setting nearest
34,000, and the chip is built with LANES = 6, ten SRAMs and an event interval of
448 cycles. The count was not reduced by cutting function. At 55,444 cells the
design lies within the specification's ceiling of 68,000.

3 Memories
==========

The ten SRAMs are kit macros, instantiated only inside the wrappers
sdu_sram_1p512x32, sdu_sram_2p512x32 and sdu_sram_2p256x32, with A_DLY and
B_DLY tied to 1 and the bit mask to all ones. The instances are listed below,
and their memory maps are given in the interface specification, section 7.

.. table:: SRAM instances

   ==========  ===============================  ===============  =================================  =========================================
   Instance    Macro                            Size (um)        Ports and clocks                   Use
   ==========  ===============================  ===============  =================================  =========================================
   u_evbuf     RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  A write on det_clk, B read on clk  event buffer, four events
   u_mtx0..2   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  one port on clk                    coefficients and cofactors of a lane pair
   u_gmem0..1  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  one port on clk                    vertices of 32 gates
   u_hist0..3  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  A read, B write, both on clk       two 256-bin histograms
   ==========  ===============================  ===============  =================================  =========================================

The macros cover 1,097,500 um2. The kit's two-port macros have no conflict
handling between ports, so a histogram bank forwards a bin in flight, and the
event buffer reads a word only after its pointer has crossed. The matrix and
gate memories are written over SPI only while sorting is stopped. The BIST
clocks of all ten memories pass a clock gate that is open only in BIST.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The chip has four clocks, listed below under their SDC names. Setup uncertainty
is 0.25 ns and hold uncertainty 50 ps on all clocks.

.. table:: Clocks

   ========  ==========================  ====================================  ===================  =============================
   Clock     Source                      Period                                Relation             Used by
   ========  ==========================  ====================================  ===================  =============================
   clk       pad clk, southwest          8.333 ns (func, bist), 40 ns (shift)  core clock           all but the units below
   det_clk   pad det_clk, west           20 ns, both edges                     asynchronous to clk  receiver, event buffer port A
   spi_sclk  pad spi_sclk, south         80 ns                                 asynchronous to clk  SPI frame logic
   sort_clk  generated on port sort_clk  16.666 ns                             clk divided by two   sort bus at the board
   ========  ==========================  ====================================  ===================  =============================

Synchronizers carry most signals between clock domains. sdu_sync chains carry
the Gray write pointer and the Gray DROPS and FRAME_ERRORS counters out of
det_clk, the released-event pointer and RUN into det_clk, the toggle of the SPI
request and the branch of spi_cs_n that enables the frame logic, and
sdu_reset_sync releases rst_n (section 4.3). Three other schemes serve the SPI
port. The request words are held stable and sampled through a clock gate that
the synchronized toggle opens. The read word is loaded by spi_sclk at the end
of the turnaround without a synchronizer, kept safe by the maximum-delay
constraint, the turnaround length and the host's 5 us rule after a clear of
both histograms of a bank (interface specification, section 6.6). spi_cs_n
resets the frame logic asynchronously.

4.2 Output timing
-----------------

The sort_clk divider toggles on the falling edge of clk, and the sort registers
load on the rising edge 1.5 core periods before a rising sort_clk edge. Both
leave through sg13g2_IOPadOut30mA pads from one clock branch beside the east
pads, so their clock-to-output and pad delays cancel to first order, and the
rising sort_clk edge reaches the pin 1.5 x 8.333 = 12.5 ns after the data. The
output delay at the board is 7.5 ns.

The setup margin is 12.5 - 7.5 - 0.25 = 4.75 ns. The next word leaves 16.666 ns
after the last, so the hold margin against the 0 ns minimum output delay is
16.666 - 12.5 - 0.05 = 4.12 ns. The 5% derate on the unshared part of the two
paths, about 4.5 ns each (0.45 ns clock-to-output and 4.1 ns for the pad into
10 pF at the slow corner), brings these to about 4.3 ns and 3.6 ns. The sort
registers load only in alternate core cycles, so the constraints give the path
a multicycle relation with the capture edge 1.5 periods after launch.

spi_miso changes after the rising edge of spi_sclk, a full period before the
host samples it. A falling-edge launch would leave 40 - 35 = 5 ns for a path of
about 5.7 ns (0.35 ns input pad, 0.6 ns clock mux and tree, 0.45 ns
clock-to-output, 4.3 ns output pad), about -1.3 ns of slack with uncertainty
and OCV. The rising-edge launch leaves 80 - 35 = 45 ns. The host's hold time
must stay below the chip's minimum spi_sclk to spi_miso delay at the fast
corner.

4.3 Resets
----------

The resets are listed below. What each one clears and its minimum length are
given in the interface specification, section 8.

.. table:: Resets

   ========  =========  =====================================  ====================================
   Reset     Source     Reaches                                Release
   ========  =========  =====================================  ====================================
   rst_n     pad        all domains                            sdu_reset_sync in clk and in det_clk
   CORE_RST  CTRL[1]    core datapath, sort bus, buffer flush  register write in clk
   DET_RST   CTRL[2]    detector receiver, buffer flush        sdu_reset_sync in det_clk
   spi_cs_n  pad, high  SPI frame logic                        asynchronous, with spi_sclk idle
   ========  =========  =====================================  ====================================

Reset synchronizers assert asynchronously, release after two clock edges and
are bypassed in test_mode. The SPI frame logic has no synchronized release,
because spi_sclk is stopped between frames and two of its edges would be the
first two bits of the next frame, so the first frame after a reset is whole.

CORE_RST and DET_RST both flush the event buffer. The lanes abandon the event
they are reading, which is sent as an aborted sort word after a DET_RST, and
every event not yet taken is discarded. The buffer takes a new frame only after
the lanes have stopped reading and both pointer sides have cleared by
handshake, which needs well under the 1 us that these resets last.

4.4 Modes
---------

The three timing modes are listed below. Each has one SDC under constraints/.

.. table:: Modes

   =====  ========  =========  =======  ================  ==================================
   Mode   clk       test_mode  scan_en  SRAM BIST enable  det_clk and spi_sclk
   =====  ========  =========  =======  ================  ==================================
   func   8.333 ns  0          0        0                 from their pads
   bist   8.333 ns  0          0        1                 from their pads
   shift  40 ns     1          1        0                 replaced by clk through test muxes
   =====  ========  =========  =======  ================  ==================================

Clock gates are sg13g2_slgcp_1 cells inside sdu_clock_gate, with the test
enable driven by scan_en, so gated flops shift in the shift mode.

5 Pads
======

The 70 pads keep the predecessor's pinout by edge, 20 on the west, east and
south edges and 10 on the north. Inputs use sg13g2_IOPadIn. Every output
drives a 10 pF board load, one receiver input of up to 5 pF over up to 5 cm
of trace, as the interface specification states, and uses
sg13g2_IOPadOut30mA, the strongest output pad of the kit. Its Liberty limits
(2.6 pF, 1.2 ns) lie below that load, which is inside the 2 to 30 pF range of
its delay tables. No pad of the kit is rated for 10 pF. Pad instances are named after
their port (u_pad_det_data_3) and supply pads after their edge
(u_pad_vdd_north1).

A pad is 80 um wide and 180 um deep and a corner cell is 180 um square, so an
edge of 20 pads needs 20 x 80 + 2 x 180 = 1,960 um between the outer edges of
its corners. The die of 2,692 um leaves about 450 um of pad fillers on such
an edge. The west, east and north pads are spread evenly. The south signal
pads are packed from the clk pad at the west corner at an 85 um pitch, the
south VDD and VSS pads stand below the lane band, and the IOVDD and IOVSS
pads at the east end. The order is given below, and the integration notes
give every pad's position.

.. table:: Pad order

   ===  =============  =============  ==============  ==============
   Pos  West (S to N)  East (S to N)  South (W to E)  North (W to E)
   ===  =============  =============  ==============  ==============
   1    det_data[0]    sort_data[0]   clk             VDD
   2    det_data[1]    sort_data[1]   rst_n           VSS
   3    det_data[2]    sort_data[2]   spi_sclk        stat_run
   4    det_data[3]    sort_data[3]   spi_cs_n        stat_overrun
   5    det_data[4]    sort_data[4]   spi_mosi        stat_bist_done
   6    det_data[5]    sort_data[5]   spi_miso        stat_bist_fail
   7    det_data[6]    sort_data[6]   scan_en         VDD
   8    det_data[7]    sort_data[7]   test_mode       VSS
   9    VDD            VDD            scan_in[0]      IOVDD
   10   det_clk        sort_clk       scan_in[1]      IOVSS
   11   det_frame      sort_valid     scan_in[2]
   12   VSS            VSS            scan_in[3]
   13   det_data[8]    sort_data[8]   scan_out[0]
   14   det_data[9]    sort_data[9]   scan_out[1]
   15   det_data[10]   sort_data[10]  scan_out[2]
   16   det_data[11]   sort_data[11]  scan_out[3]
   17   det_data[12]   sort_data[12]  VDD
   18   det_data[13]   sort_data[13]  VSS
   19   det_data[14]   sort_data[14]  IOVDD
   20   det_data[15]   sort_data[15]  IOVSS
   ===  =============  =============  ==============  ==============

det_clk and sort_clk stand in the middle of their buses between supply pads,
which keeps their trees local. The IOVDD and IOVSS pads stand at the east
ends of the south and north edges, nearest the sort-bus drivers.

The south signal pads lie west of the south strip or below its west end.
Their wires, which carry SPI, scan and test signals only, run west on Metal3
in the band between the pads and the core, under the core ring, and enter
the core at the southwest corner. The status outputs behind the north block
reach the core the same way. Pad wires behind the west and east strips cross
the rotated macros on Metal5.

6 Floorplan
===========

The die is the square core plus 350 um on each side, made up of 30 um for the
core ring, 180 um of pads, 70 um of bond pads and a 70 um seal-ring offset. The
core is sized at the first synthesis for 53% utilization with cells and macros
counted, and is fixed at RTL freeze. With the estimate of 740,000 um2 of cells,
scan flops included, and 1,097,500 um2 of macros, the core needs
(740,000 + 1,097,500) / 0.53 = 3,467,000 um2. It is about 1,860 um square, and
the die about 2,560 um. The pad ring alone sets a minimum die of
1,960 + 2 x 140 = 2,240 um, or a core of 1,540 um, so the die stays
core-limited unless the cells shrink below about 160,000 um2.

The SRAMs block Metal1 to Metal4 and Metal5 is horizontal, so a strip of SRAMs
can be crossed only east-west on Metal5. Horizontal strips are placed where
nothing must cross north-south, and rotated strips where the traffic runs
east-west. The regions are listed below. In the OpenDB orientations given, R0
puts the macro pins on the south edge.

.. table:: Floorplan regions

   ================  =======================================  ==================  =====================================
   Region            Contents                                 Orientation         Reason
   ================  =======================================  ==================  =====================================
   South strip       u_mtx0..2, south edge, from 260 um east  MX, pins north      pins face the lane band
   Lane band         lane pairs above their matrix memory                         shortest coefficient path
   West strip        u_evbuf, west edge, mid-height           R90, pins east      det pad wires cross on Metal5
   Receiver          east of u_evbuf                                              det_clk tree kept local
   Centre            scaler, parameter store                                      between lanes, engines and histograms
   Gate engines      engines and resolver, west of u_gmem                         short vertex path
   East strip        u_gmem0..1, east edge, lower half        R270, pins west     sort pad wires cross on Metal5
   Sort transmitter  east edge, above u_gmem1                                     one clock branch beside sort_clk
   North block       u_hist0..3, two rows, north edge         R0, pins south      each bank below its own SRAM row
   Southwest corner  clock entry, resets, SPI, BIST, scan                         next to the clock and SPI pads
   ================  =======================================  ==================  =====================================

The south strip is 3 x 416.64 + 2 x 40 = 1,330 um long and ends about 270 um
short of the east edge. The north block is 2 x 685.49 + 40 = 1,411 um wide and
2 x 219.77 + 150 = 590 um high. Both rows face south. The pipelines of
u_hist2 and u_hist3 sit in the 150 um channel between the rows, fed from its
ends and through the 40 um gap of the lower row, and those of u_hist0 and
u_hist1 sit in the open core below the lower row. In the first routed layout
the rows faced a shared 100 um channel that could not hold all four
pipelines, so half of each lower bank was placed south of its SRAM and its
nets detoured around the row (run signoff_full1). Channels between macros are at least 40 um
wide, with soft blockages at their mouths. The flow places pads, macros and
pins by query from these tables.

7 Power grid
============

A core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides)
joins the five VDD and five VSS pads. TopMetal1 vertical and TopMetal2
horizontal straps cover the core, and via stacks from TopMetal1 reach the
Metal1 rails. Over the south strip and the north block, Metal5 straps cross the
vertical Metal4 supply pins of the macros. Over the rotated macros those pins
run horizontally, so TopMetal1 straps cross them with stacked vias and Metal5
stays free for the pad wires.

The VDD and VSS rings stand 5 um apart, since TopMetal2 lines over 5 um
wide need 5 um of space where they run side by side for more than 50 um
(TM2.bR, a recommended rule of the kit). Where a pad connection on
TopMetal2 passes closer than that to a strap of its own net, the
floorplan stage joins the two with metal over their common run, and it
stops on such a pair of different nets.

The grid is sized for 1.25 times the peak workload power at 2% drop per rail,
24 mV of 1.2 V. Sign-off analyses the drop at 1.0 times the workload's power,
and a static drop scales with current, so its limit is 2.0 / 1.25 = 1.6%.
Every strap, via and pad connection stays below 70% of the LEF DC current
limit at 1.25 times that power. The sizing uses the 91.1 mW of the workload
run of signoff_full3, so each rail carries 91.1 x 1.25 / 1.2 = 95 mA at 1.25
times, 19 mA through each of the five pads of a net. The sizes follow from
that current as listed below, for a lane band drawing twice the average
current density of the cell area and 30% of the power in the SRAMs.

.. table:: Power grid sizing at 1.25 x 91.1 mW

   =================  =============================================  ==================  ========================  =======
   Part               Drawn size, each net                           Current             70% of LEF limit          Drop
   =================  =============================================  ==================  ========================  =======
   Pad connection     pad core-side pins to the ring                 19 mA a pad         11.2 mA/um on TopMetal2   in ring
   Ring               10 um on TopMetal1 and TopMetal2, 5 um apart   19 mA a pad         2.6 um needed             3 mV
   TopMetal1 straps   4 um at the strap pitch, 75.6 um share         3.7 mA a strap      0.5 um needed             2.4 mV
   Via stacks, rails  stack on each rail under each TopMetal1 strap  0.06 mA a stack     0.28 mA a Via1 cut        2.6 mV
   SRAM straps        six 4 um Metal5 straps a macro                 2.9 mA a macro      3.0 um needed             1.5 mV
   =================  =============================================  ==================  ========================  =======

The drops in the table are hand estimates scaled from the first sizing by the
ratio of the currents (1.52). Their sum, about 9.5 mV or 0.8% at 1.25 times,
stays under half the 24 mV limit, and widths beyond the currents' needs are
set by the drop.

The release run signoff_release2 measured 96.96 mW on the workload, 26.6 mW
of it in the pads, with every output driving its 10 pF board load. That is
6.4% above the sizing power, or 96.96 x 1.25 / 1.2 = 101 mA a rail and
20.2 mA a pad at 1.25 times, and it raises the hand estimate of the drop to
about 10.1 mV (0.84%). Sign-off measured 0.471% (VDD) and 0.407% (VSS) at 1.0
times on the routed chip of that run, which is 0.59% and 0.51% at 1.25 times
against the limit of 2%. The project's current density check gave 35.3% of
the LEF DC limit at 1.25 times, worst element first, against 70%
(check_current on run signoff_release2). The power, drop and current density
of the release run rest on typical-corner cell, pad and SRAM models and are
estimates.

8 Clock tree
============

The clk pad is the westmost pad of the south edge, about 2.6 mm in a straight
line from the northeast sinks. A buffered trunk of double-width wire on Metal4
and Metal5 runs about 1.9 mm from the pad to a root at the core centre, north
beside the west strip and then east, so it crosses no SRAM. From the root a
branch buffer a quarter core east and west feeds two quadrant taps each, and
clock tree synthesis builds the tree below the taps. Delay buffers in front
of the early clock gates and leaf nets balance the tree, and each SRAM's BIST
clock pins are delayed to its own clock pins.

The clk pad passes a falling edge about 1.2 ns after a rising one at the slow
corner with the 1 ns board edge (1.31 against 0.13 ns, late arrivals with
the 5% derate). The falling-edge
sort_clk divider therefore has a tap of its own. Its clock inverter is fed
from the east branch buffer through two trunk buffers, and then delayed to
the mean arrival of the rising-edge sinks. The insertion budget per segment
is given below with the figures measured on the repaired chip at the slow
corner (run clock_fall_tap, flow extraction scaled as in sign-off).

.. table:: Clock insertion budget at the slow corner

   ===========================  ==========  ===========  ==================================
   Segment                      Rising      Falling tap  Basis
   ===========================  ==========  ===========  ==================================
   Pad                          0.13 ns     1.31 ns      sg13g2_IOPadIn, 1 ns board edge
   Trunk, 8 buffers             1.03 ns     1.12 ns      1.9 mm of wide wire
   Branch buffer                0.19 ns     0.20 ns      a quarter core from the root
   Quadrant tap or fall tap     0.17 ns     0.29 ns      tap, or two buffers over 422 um
   Tree, clock gates, balance   1.3-1.9 ns  0.15 ns      levels and delay chains, inverter
   Total                        2.84-3.46   3.06 ns      against the 3.5 ns limit
   ===========================  ==========  ===========  ==================================

In run clock_fall_tap the rising-edge sinks spread from 2.842 to 3.455 ns
(1% and 99% of them at 2.881 and 3.381 ns), which is 0.613 ns of skew against
the 0.6 ns target. The latest pins were the histogram SRAMs' clock pins and
the registers beside them, the earliest the BIST controller's registers. The
tree is balanced with placement parasitics, and routing moves arrivals by up
to 0.3 ns. The last-fix stage therefore trims the skew on the extracted
arrivals at the slow corner (run clock_trim). It picks the 0.5 ns window that
leaves the fewest sinks outside, takes out balance chain buffers above it and
adds 0.15 ns delay steps below it, before the repair and again after routing
when the skew is over 0.5 ns. On the release run signoff_release2 the
project's clock check, with sign-off's parasitics, measured an insertion
delay of 3.285 ns and a skew of 0.444 ns at slow and 0.496 ns at fast, the
worst corner, against the limits of 3.5 and 0.6 ns.

An SRAM clock pin fed early from a quadrant tap would arrive about
0.7 ns before the flops, over the skew limit by itself, so the SRAM pins are
balanced with the flops. The SRAM read path then keeps
8.333 - 0.25 - 0.3 - 6.6 x 1.05 - 0.1 = 0.75 ns at the slow corner, after
uncertainty, setup, the derated clock-to-output and the wire. The Liberty
fanout limit of 8 binds the tree.

9 Test
======

Full scan uses four chains with dedicated pads, balanced by flop count and
stitched by placement. The plan counted 6,300 flops, which give chains of
about 1,575 flops that load in 1,575 x 40 ns = 63 us at the 25 MHz shift
clock. The chip as built has 7,896 scan flops in four chains of 1,974, which
load in 1,974 x 40 ns = 79 us (scan_shift on run signoff_release2). The
falling-edge flops (DDR
capture and sort_clk divider) go at the head of their chain, because a
falling-edge flop behind a rising-edge flop would take the new value in the
same cycle. No chain ends on the first stage of a synchronizer. A shift
simulation of the final netlist passes a pattern through every chain (600 bits
a chain with no mismatch on run signoff_release2).

BIST runs March C- on all ten memories at once through their BIST ports
(interface specification, section 7.5), so the 512-word memories set its length
at 10 x 512 = 5,120 cycles. A result flag for each memory and the injection of
a fault into a chosen comparator are reached over SPI. BIST is simulated on the
final netlist.

10 Implementation and sign-off
==============================

The design has one level, sdu_chip, with the core module sdu_core inside the
pad ring. The sign-off configuration signoff/sdu_chip.toml includes the locked
limits and defines the modes of section 4.4. Yosys synthesizes the RTL
hierarchically, so that cells keep their module names, and the project's
OpenROAD flow runs the floorplan, scan replacement, power grid, placement, scan
stitching by location, clock tree, routing, finish (fill, seal ring, GDS,
hand-off views) and ECO stages. make saves a database after each stage and
redoes a stage when the content of its inputs changes.

The router's antenna check sees neither the wire nor the gates inside an
SRAM, and an SRAM's own wire takes up to 41% of an input's limit. So every
SRAM input, and every cell input that an SRAM output drives, has an
sg13g2_antennanp of its own on its net within 40 um of the pin (centre to
centre, Manhattan). The pins and diodes of a net are matched so that each
diode serves one pin and as many pins as possible are served. Placement
puts the diodes in before legalization, 12 um outside the macro across its
nearest edge or at the cell pin, and a diode that serves a pin is then
held in place (FIRM), so that later legalizations move other cells, not
it. After the legalization of every later stage that adds or moves a pin
of such a net, the flow (flow_settle_diodes):

#. gives a pin without a diode the nearest diode within reach that serves
   no pin, which changes nets and stays in place;
#. puts a diode for each pin still without one on the free site nearest
   its point within reach; where no site is free, a single-row cell off
   the clock nets that finds a free site within 30 um moves there and
   gives up its own (never a start cell in the ECO);
#. removes every diode of the flow that serves no pin (in the ECO a start
   diode is unconnected instead, since start cells stay).

The finish stage counts as faults a pin without a diode, a diode of the
flow that serves no pin, and a pin over its Liberty's slew or capacitance
limit on the extracted wires at either corner; the bond pins of the pads,
whose load is the board's, are counted apart, and a failed finish leaves
no database. 5_4_setup, and 7_5_close on free nets, repair slew and
capacitance when a pin is over its limit on the extracted wires. The
antenna ratios themselves are measured on the GDS (``make
check-antenna``).

The signoff command judges timing, IR drop, DRC, LVS and the figures of the
workload run. The project's scripts check clock insertion delay and skew,
current density, scan shift, the floorplan, and the absence of unknown
control outputs after reset. The figures in this plan are estimates, and the
measured ones are kept in the run records.

11 RTL freeze
=============

The RTL is frozen at commit bdea4c7. The outline below was set by the
first synthesis at six lanes and holds in run route_hist_south, whose
sign-off run signoff_full2 reads a die area of 7,246,864 um2.

.. table:: Frozen outline

   ========  ======================================  ===============
   Outline   Corners (um)                            Size (um)
   ========  ======================================  ===============
   Die       (0, 0) to (2692, 2692)                  2692 x 2692
   Core      (362.88, 362.88) to (2328.48, 2328.48)  1965.6 x 1965.6
   ========  ======================================  ===============

After freeze an RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

12 Release 1.1
==============

Release 1.1 makes a histogram bin that reaches 0xFFFFFFFF hold there
(interface specification, section 6.6). The change is made as a
functional ECO on the routed 1.0 chip, and the frozen sources of 1.0 stay
as released. The RTL and bench changes are patches in eco/, which make
applies to a copy of rtl/ and tb/, and signoff/sdu_chip_eco.toml signs off
the result against the 1.0 final database.

12.1 Change and timing
----------------------

Stage 2 of each bank computes the new count from the forwarding mux
(write history one and two cycles old, or the SRAM read register), the
incrementer and a value mux selected by the operation. The bank's stage-2
path is the chip's worst setup path in release 1.0 (hbank2, s2_hit_w2 to
read_data[26], +0.139 ns at slow). The patch takes an all-ones term from
each of the three sources before the forwarding mux and selects it with
the same hit flags. The flag then selects between count and count + 1 in
the value mux. From the hit flags the flag passes a 2-input mux and the
value mux's select, which runs beside the 32-bit forwarding mux and the
incrementer and adds no gate in series with them. From the read register
the 32-input AND (three levels) runs beside the forwarding mux and the
incrementer's carry chain. What the patch adds to the worst path is the
later select of the value mux, estimated at under 0.1 ns. The measured
slack of the changed endpoints is given in section 12.3.

12.2 Cones
----------

The changed registers and macro inputs follow from the patch. s2_value
feeds the write-history register w1_value, whose flops the synthesis
names read_data after their output, and the SRAM's write data B_DIN. The
fan-in cones of these 256 endpoints (64 a bank) are copied from the
resynthesized netlist into the database, back to registers, macros and
ports, whose names match. Everything else keeps its 1.0 logic, and the
equiv check proves the whole netlist against the resynthesized one. The
cone sizes below were counted before the ECO ran, on the resynthesized
netlist and on the 1.0 final database.

.. table:: Cones of the changed endpoints

   ===============================  =========  ==============================
   Cones                            Cells      Source
   ===============================  =========  ==============================
   Resynthesized, 1.1               1,422      355 to 357 a bank, 400 inputs
   Synthesized 1.0, same endpoints  1,084      271 a bank
   1.0 final database               1,811      with repair and hold buffers
   Of those, used only by them      1,762      removed by the ECO
   Shared with other endpoints      49         kept
   ===============================  =========  ==============================

12.3 Stage and targets
----------------------

The ECO runs as six stages, each saving its database in
build/sdu_chip_eco. The table below names them.

.. table:: Stages of the ECO

   ==========  ================================  ================================================
   Stage       Script                            Work
   ==========  ================================  ================================================
   7_1_patch   flow/sdu_chip/eco_patch.tcl       old cones out, new cones in, placement with every
                                                 start cell locked, slew, capacitance and hold
                                                 repair on global-route parasitics
   7_2_route   flow/sdu_chip/eco_held.tcl        the nets without wires routed in the patched
                                                 database with every cell locked and the other
                                                 wires held, then a free run; antenna diodes,
                                                 fill cells
   7_3_repair  flow/sdu_chip/eco_repair_trade    slew, capacitance, setup and hold repair on
               .tcl                              extracted parasitics with sign-off's corner
                                                 scaling, global routes of the changed nets
   7_4_route   as 7_2_route                      the nets of that repair routed
   7_5_close   flow/sdu_chip/eco_close.tcl       added diodes exchanged for unconnected start
                                                 diodes, setup sizing of added gates, slew,
                                                 capacitance and hold repair on the extracted
                                                 routed wires, diodes on free sites
   7_6_route   as 7_2_route                      the nets of those fixes routed
   ==========  ================================  ================================================

Both repairs change only the new cells and the cones' nets, their inputs
included; every other start cell and net is held, and no flop changes
size. The repair round also frees the nets and gates of unchanged paths
that come out of the first routing with less than 0.2 ns of setup
slack; a gate that takes another size and would then overlap a locked
neighbour gets its old size back. Setup repair sizes gates and inserts
no buffer: a buffer that it had put beside the driver of a 400 um 1.0
net read 0.09 ns better on placement estimates and 0.24 ns worse
routed (runs/eco_hold_margin.rst). The round trades surplus hold delay cells
for faster ones on paths under 0.4 ns, repairs hold to 0.1 ns and keeps
0.3 ns of setup slack on the estimate while it does: at 0 it had put a
0.66 ns delay cell on a gate shared by a changed setup path, which the
second routing then took to -0.143 ns (runs/eco_held_clock.rst).
Before hold repair it gives every free size-1 driver of the histogram
macros' write data size 2: a macro data pin reads 1.33 times its
driver's slew, and one failed at 0.652 ns against 0.595 ns behind a
nor3_1 in run eco_held_sized (runs/eco_held_sized.rst). Its setup
sizing reads the extracted wires alone, before placement estimates are
loaded for the hold repair, since a resized gate's nets would otherwise
take estimates (runs/eco_close.rst).

The closing stage 7_5_close works on the extracted wires of the routed
repair, where the repair round's routing has moved what it sized. It
first lets each antenna diode that the ECO added give way to an
unconnected diode of the removed cones within the 40 um reach, where
every pin of the net keeps a diode of its own, so that fewer cells are
added. It then sizes up added gates on paths under 0.3 ns of setup,
with every start cell held, repairs slew and capacitance on free nets
when a pin is over its limit, and repairs hold to 0.05 ns on the nets of
register paths under 0.15 ns of hold, keeping 0.2 ns of setup; a start
cell on such a path gives its pins to the hold buffers and keeps its
size. Pins left without a diode within reach take one on a free site.
Only the nets that these fixes change are routed again in 7_6_route.

A routing stage first routes the nets without wires with every other
routed net held as special wiring, but for nets with Metal1 or Metal2
shapes beside pins that the router must reach; a clock net is freed
only beside pins of new cells. A free run then finishes with the 13
clock nets of the double-width rule (trunk, branch and tap) still held,
so that they keep their 1.0 wires. The router's reader joins a turn
whose next point carries a wire extension into one diagonal segment and
stops (DRT-1010), and the router writes such turns itself: a free net
with one is routed again in the held run, and the others stay held
through the free run. The clock tree is not rebuilt. The
router moves unchanged wires beside the changed nets where it needs
room, so nets_rerouted counts more nets than the stages unrouted.

make ECO_VARIANT=inplace runs the earlier stages
(flow/sdu_chip/eco_inplace.tcl and eco_repair.tcl), which route every
wire again along the kept global routes. Their moves of unchanged wires cost unchanged
paths up to 0.32 ns of setup (runs/eco_route_hold.rst), and their
sign-off failed setup by 0.100 ns (runs/eco_route_inplace.rst). The
held stages were signed off in run eco_held_signoff (setup +0.192 ns,
one clock pin slew 151.16 ps against 150 ps at typ, since fixed), in
part in run eco_held_clock (clocks passed, setup -0.143 ns, since
fixed) and in full in run eco_held_sized (runs/eco_held_sized.rst).

Extraction rewrites every wire of the database that it runs in, ordering
the paths from each driver and dropping the router's patches. Run
eco_patch_first extracted the start database in the patch stage, and its
router then misread those rewritten wires (runs/eco_route_held.rst). So
the patch stage takes its slack before the change from the 1.0 finish
stage's corner SPEF files, and the repair round extracts in a session of
its own (flow/sdu_chip/eco_extract.tcl) and repairs there on sign-off's
corner scaling, without a global-route estimate, which had stopped the
repair with EST-0104.

The frozen figures are bounded as goals in signoff/sdu_chip_eco.toml.
The bounds below were derived from the cone counts of section 12.2
before the stage first ran. Repair grows a cone: the old cones hold
1,762 cells in the final database against 1,084 synthesized, 1.63 times
as many, and the same growth is allowed for the new cones and their
nets.

.. table:: Goals of the ECO

   =============  ======  ==============================================
   Figure         Bound   Derivation
   =============  ======  ==============================================
   cells_added    2,318   1,422 cone cells x 1.63
   cells_removed  1,762   old cone cells only for the changed endpoints
   nets_rerouted  2,970   1,422 cone nets and 400 input nets, x 1.63
   cells_moved    0       every start cell is locked
   =============  ======  ==============================================

The nets_rerouted bound assumes that only the cones' nets are routed
again. It holds no allowance for the neighbours that the router moves.

12.4 Release run
----------------

Release 1.1 is one make signoff in a fresh clone, with build/ linked to
an empty folder. It builds the 1.0 stages on 8 threads, the ECO stages
(ECO_VARIANT=held) and their GDS, signs off signoff/sdu_chip_eco.toml
with 8 jobs and runs the own checks on the ECO database. The 1.0 GDS is
a stage of its own, which the ECO does not wait for and make signoff
does not build; make signoff-1.0 builds it and signs off release 1.0.
The times below are those of the 1.0 release build and of the held
runs, whose stages ran with 8 threads and whose sign-off ran with 8
jobs; the figure for the 1.0 final database and for the ECO synthesis
and cones are estimates from the stages' logs of other runs.

.. table:: Time budget of the release run

   ==================================  ===========  ==================================  ===========
   Step                                Budget       Source of the budget                Release run
   ==================================  ===========  ==================================  ===========
   1.0 synthesis to last fix           2.26 h       release 1.0 build, 8,153 s          2.29 h
   1.0 final database, without GDS     0.05 h       estimate, as the ECO's 153-164 s    0.05 h
   ECO synthesis, cones, patch stage   0.07 h       estimate; patch stage 80 s          0.04 h
   ECO routing, repair, routing        1.03-1.31 h  7_2 1,345-1,699 s, 7_3 306-393 s,   1.22 h
                                                    7_4 1,767-2,613 s (held runs)
   ECO final database and GDS          0.51-0.55 h  eco_hold_margin, eco_held_signoff   0.60 h
   Sign-off with the own checks        1.8-1.9 h    eco_held_sized, eco_held_signoff    2.47 h
   Total                               5.8-6.1 h                                        6.66 h
   ==================================  ===========  ==================================  ===========

The last column is run signoff_release_1_1 (runs/signoff_release_1_1.rst),
whose ECO routing, GDS and sign-off shared the machine with the 1.0
configuration's GDS and sign-off from 01:28 to 04:35.

Neither of the two longest steps shrinks with more cores. Sign-off
waits for one DRC deck: in run eco_held_signoff the deck of the
maximum runset started 828 s into the sign-off, after the layout had
been prepared, and ran 5,540 s on one thread in flat mode, which the
command chooses. The GDS step waits for the kit's fill of the front-end
layers, 1,431 s on one thread; the kit's top-metal fill alone took 7 s,
so running the two apart gains nothing. The 1.0 stages run on the
thread count at which release 1.0 was built, so that the ECO starts
from the released database.

The run therefore takes the whole of a session's six hours: it is
started first in a session, nothing else runs beside it (in run
eco_route_inplace, test runs beside the sign-off were followed by the
rtl check falling back to its optimised reading), and its record is
written while it runs. Sign-off of release 1.0 and make handoff follow
it. In run signoff_release_1_1 the 1.0 configuration was signed off
beside the ECO's stages and sign-off, and its rtl check fell back in the
same way, while the ECO's passed. The step that can still shrink is the routing: each antenna round
after detailed routing is a routing run of its own, and the held run
takes eight passes.
