==============================
sdu_chip integration datasheet
==============================

1 Design
========

sdu_chip is the spectral unmixing and sort-decision chip of a cell sorter, a
full chip in IHP SG13G2 with a 70-pad ring on a die of 2692 x 2692 um. It
takes the detector bus on the west edge and drives the sort-decision bus on
the east edge. SPI, reset, scan and the core clock are on the south edge and
the status outputs on the north edge. Its function, registers and pin
protocols are specified in the sdu_chip interface specification. This
datasheet gives what the board and package need: the die and pads, the
electrical and timing conditions at the pins, the supply current and its IR
drop, and the views handed over.

Figures that were measured name the run that made them. Run signoff_release2
is the full sign-off of release 1.0, from the sources of commit 8e60e9f. It
rebuilt the last-fix and finish stages on the earlier stages of run
signoff_release, which had built every stage in a fresh clone from the same
inputs. Every table and picture of this datasheet belongs to release 1.0
but the slack at the pins (section 5.2), which is release 1.1's under the
constraints that bound the release of rst_n to 3 ns (run rst_bound).
Release 1.1 changes the histogram banks' logic alone (saturating bins)
and keeps the pads, pins and outline. make handoff builds its views from
the ECO database (section 7), and its other tables replace these once its
release run has signed it off.

2 Die and pad ring
==================

2.1 Outline
-----------

All coordinates are in um from the lower-left corner of the die. The outline
and the rings around the core are listed below.

.. table:: Outline

   ==============================  ===============================================
   Item                            Value
   ==============================  ===============================================
   Die                             2692 x 2692 um, 7.247 mm2
   Core                            1965.6 x 1965.6 um from (362.88, 362.88)
   Seal ring, every metal layer    4.2 um wide, 32.2 to 36.4 um inside the die edge
   Seal ring, passivation          4.2 um wide, 25.0 to 29.2 um inside the die edge
   Bond pads                       70 x 70 um, 70 to 140 um inside the die edge
   Pad cells                       80 x 180 um, 140 to 320 um inside the die edge
   Corner cells                    180 x 180 um
   Bond pad metal                  TopMetal2
   ==============================  ===============================================

The seal ring is the kit's own, drawn at the die edge of the final GDS, and
the GDS also carries the kit's fill. The bond pads stand on the outer edge of
their pad cells, centred on them, so bond pad and pad share one coordinate
along the edge. The pitch of the pad centres along each edge is listed below.

.. begin pad_ring

.. table:: Pad ring (from the final database of run signoff_release2)

   =====  ====  ==============  ==============
   Edge   Pads  Pitch min (um)  Pitch max (um)
   =====  ====  ==============  ==============
   West   20    101.0           102.0
   East   20    101.0           102.0
   North  10    193.0           194.0
   South  20    85.0            407.0
   =====  ====  ==============  ==============

.. end pad_ring

The west and east edges are spread evenly. On the south edge the 16 signal
pads are packed at an 85 um pitch from the clk pad at the west end, and the
core and I/O supply pairs stand apart further east.

2.2 Pad order
-------------

The 70 pads are listed below in the order of the inherited pinout, edge by
edge and each edge from its south or west end. The table is generated from
the final database by scripts/handoff/pad_table.tcl (``make handoff-doc``),
which also writes it as sdu_chip_pads.csv among the hand-off views. It must
not be edited by hand.

.. begin pads

.. table:: Pad order (from the final database of run signoff_release2)

   =====  ===  ===============  ====================  ===================  ==============  ===========  =====
   Edge   Pos  Pad centre (um)  Bond pad centre (um)  Pad cell             Signal          Direction    Drive
   =====  ===  ===============  ====================  ===================  ==============  ===========  =====
   West   1    230.0, 381.0     105.0, 381.0          sg13g2_IOPadIn       det_data[0]     Input        --
   West   2    230.0, 483.0     105.0, 483.0          sg13g2_IOPadIn       det_data[1]     Input        --
   West   3    230.0, 584.0     105.0, 584.0          sg13g2_IOPadIn       det_data[2]     Input        --
   West   4    230.0, 686.0     105.0, 686.0          sg13g2_IOPadIn       det_data[3]     Input        --
   West   5    230.0, 787.0     105.0, 787.0          sg13g2_IOPadIn       det_data[4]     Input        --
   West   6    230.0, 889.0     105.0, 889.0          sg13g2_IOPadIn       det_data[5]     Input        --
   West   7    230.0, 990.0     105.0, 990.0          sg13g2_IOPadIn       det_data[6]     Input        --
   West   8    230.0, 1092.0    105.0, 1092.0         sg13g2_IOPadIn       det_data[7]     Input        --
   West   9    230.0, 1193.0    105.0, 1193.0         sg13g2_IOPadVdd      VDD             Core supply  1.2 V
   West   10   230.0, 1295.0    105.0, 1295.0         sg13g2_IOPadIn       det_clk         Input        --
   West   11   230.0, 1396.0    105.0, 1396.0         sg13g2_IOPadIn       det_frame       Input        --
   West   12   230.0, 1498.0    105.0, 1498.0         sg13g2_IOPadVss      VSS             Core ground  --
   West   13   230.0, 1599.0    105.0, 1599.0         sg13g2_IOPadIn       det_data[8]     Input        --
   West   14   230.0, 1701.0    105.0, 1701.0         sg13g2_IOPadIn       det_data[9]     Input        --
   West   15   230.0, 1802.0    105.0, 1802.0         sg13g2_IOPadIn       det_data[10]    Input        --
   West   16   230.0, 1904.0    105.0, 1904.0         sg13g2_IOPadIn       det_data[11]    Input        --
   West   17   230.0, 2005.0    105.0, 2005.0         sg13g2_IOPadIn       det_data[12]    Input        --
   West   18   230.0, 2107.0    105.0, 2107.0         sg13g2_IOPadIn       det_data[13]    Input        --
   West   19   230.0, 2208.0    105.0, 2208.0         sg13g2_IOPadIn       det_data[14]    Input        --
   West   20   230.0, 2310.0    105.0, 2310.0         sg13g2_IOPadIn       det_data[15]    Input        --
   East   1    2462.0, 381.0    2587.0, 381.0         sg13g2_IOPadOut30mA  sort_data[0]    Output       30 mA
   East   2    2462.0, 483.0    2587.0, 483.0         sg13g2_IOPadOut30mA  sort_data[1]    Output       30 mA
   East   3    2462.0, 584.0    2587.0, 584.0         sg13g2_IOPadOut30mA  sort_data[2]    Output       30 mA
   East   4    2462.0, 686.0    2587.0, 686.0         sg13g2_IOPadOut30mA  sort_data[3]    Output       30 mA
   East   5    2462.0, 787.0    2587.0, 787.0         sg13g2_IOPadOut30mA  sort_data[4]    Output       30 mA
   East   6    2462.0, 889.0    2587.0, 889.0         sg13g2_IOPadOut30mA  sort_data[5]    Output       30 mA
   East   7    2462.0, 990.0    2587.0, 990.0         sg13g2_IOPadOut30mA  sort_data[6]    Output       30 mA
   East   8    2462.0, 1092.0   2587.0, 1092.0        sg13g2_IOPadOut30mA  sort_data[7]    Output       30 mA
   East   9    2462.0, 1193.0   2587.0, 1193.0        sg13g2_IOPadVdd      VDD             Core supply  1.2 V
   East   10   2462.0, 1295.0   2587.0, 1295.0        sg13g2_IOPadOut30mA  sort_clk        Output       30 mA
   East   11   2462.0, 1396.0   2587.0, 1396.0        sg13g2_IOPadOut30mA  sort_valid      Output       30 mA
   East   12   2462.0, 1498.0   2587.0, 1498.0        sg13g2_IOPadVss      VSS             Core ground  --
   East   13   2462.0, 1599.0   2587.0, 1599.0        sg13g2_IOPadOut30mA  sort_data[8]    Output       30 mA
   East   14   2462.0, 1701.0   2587.0, 1701.0        sg13g2_IOPadOut30mA  sort_data[9]    Output       30 mA
   East   15   2462.0, 1802.0   2587.0, 1802.0        sg13g2_IOPadOut30mA  sort_data[10]   Output       30 mA
   East   16   2462.0, 1904.0   2587.0, 1904.0        sg13g2_IOPadOut30mA  sort_data[11]   Output       30 mA
   East   17   2462.0, 2005.0   2587.0, 2005.0        sg13g2_IOPadOut30mA  sort_data[12]   Output       30 mA
   East   18   2462.0, 2107.0   2587.0, 2107.0        sg13g2_IOPadOut30mA  sort_data[13]   Output       30 mA
   East   19   2462.0, 2208.0   2587.0, 2208.0        sg13g2_IOPadOut30mA  sort_data[14]   Output       30 mA
   East   20   2462.0, 2310.0   2587.0, 2310.0        sg13g2_IOPadOut30mA  sort_data[15]   Output       30 mA
   North  1    473.0, 2462.0    473.0, 2587.0         sg13g2_IOPadVdd      VDD             Core supply  1.2 V
   North  2    667.0, 2462.0    667.0, 2587.0         sg13g2_IOPadVss      VSS             Core ground  --
   North  3    861.0, 2462.0    861.0, 2587.0         sg13g2_IOPadOut30mA  stat_run        Output       30 mA
   North  4    1055.0, 2462.0   1055.0, 2587.0        sg13g2_IOPadOut30mA  stat_overrun    Output       30 mA
   North  5    1249.0, 2462.0   1249.0, 2587.0        sg13g2_IOPadOut30mA  stat_bist_done  Output       30 mA
   North  6    1442.0, 2462.0   1442.0, 2587.0        sg13g2_IOPadOut30mA  stat_bist_fail  Output       30 mA
   North  7    1636.0, 2462.0   1636.0, 2587.0        sg13g2_IOPadVdd      VDD             Core supply  1.2 V
   North  8    1830.0, 2462.0   1830.0, 2587.0        sg13g2_IOPadVss      VSS             Core ground  --
   North  9    2024.0, 2462.0   2024.0, 2587.0        sg13g2_IOPadIOVdd    IOVDD           I/O supply   3.3 V
   North  10   2218.0, 2462.0   2218.0, 2587.0        sg13g2_IOPadIOVss    IOVSS           I/O ground   --
   South  1    365.0, 230.0     365.0, 105.0          sg13g2_IOPadIn       clk             Input        --
   South  2    450.0, 230.0     450.0, 105.0          sg13g2_IOPadIn       rst_n           Input        --
   South  3    535.0, 230.0     535.0, 105.0          sg13g2_IOPadIn       spi_sclk        Input        --
   South  4    620.0, 230.0     620.0, 105.0          sg13g2_IOPadIn       spi_cs_n        Input        --
   South  5    705.0, 230.0     705.0, 105.0          sg13g2_IOPadIn       spi_mosi        Input        --
   South  6    790.0, 230.0     790.0, 105.0          sg13g2_IOPadOut30mA  spi_miso        Output       30 mA
   South  7    875.0, 230.0     875.0, 105.0          sg13g2_IOPadIn       scan_en         Input        --
   South  8    960.0, 230.0     960.0, 105.0          sg13g2_IOPadIn       test_mode       Input        --
   South  9    1045.0, 230.0    1045.0, 105.0         sg13g2_IOPadIn       scan_in[0]      Input        --
   South  10   1130.0, 230.0    1130.0, 105.0         sg13g2_IOPadIn       scan_in[1]      Input        --
   South  11   1215.0, 230.0    1215.0, 105.0         sg13g2_IOPadIn       scan_in[2]      Input        --
   South  12   1300.0, 230.0    1300.0, 105.0         sg13g2_IOPadIn       scan_in[3]      Input        --
   South  13   1385.0, 230.0    1385.0, 105.0         sg13g2_IOPadOut30mA  scan_out[0]     Output       30 mA
   South  14   1470.0, 230.0    1470.0, 105.0         sg13g2_IOPadOut30mA  scan_out[1]     Output       30 mA
   South  15   1555.0, 230.0    1555.0, 105.0         sg13g2_IOPadOut30mA  scan_out[2]     Output       30 mA
   South  16   1640.0, 230.0    1640.0, 105.0         sg13g2_IOPadOut30mA  scan_out[3]     Output       30 mA
   South  17   1735.0, 230.0    1735.0, 105.0         sg13g2_IOPadVdd      VDD             Core supply  1.2 V
   South  18   1835.0, 230.0    1835.0, 105.0         sg13g2_IOPadVss      VSS             Core ground  --
   South  19   2242.0, 230.0    2242.0, 105.0         sg13g2_IOPadIOVdd    IOVDD           I/O supply   3.3 V
   South  20   2332.0, 230.0    2332.0, 105.0         sg13g2_IOPadIOVss    IOVSS           I/O ground   --
   =====  ===  ===============  ====================  ===================  ==============  ===========  =====

.. end pads

3 Electrical conditions at the pins
===================================

3.1 Supplies
------------

The core runs from VDD at 1.2 V and the pad drivers from IOVDD at 3.3 V. The
supply pads are listed below. Every VDD and VSS pad feeds both the pad ring's
core rails and the core ring.

.. table:: Supply pads

   =====  ========  ====  ==========================================
   Net    Voltage   Pads  Edges
   =====  ========  ====  ==========================================
   VDD    1.2 V     5     west, east and south one each, north two
   VSS    0 V       5     west, east and south one each, north two
   IOVDD  3.3 V     2     north and south
   IOVSS  0 V       2     north and south
   =====  ========  ====  ==========================================

Timing is analysed at the three corners below, each with its own cell, pad
and SRAM models. The fast SRAM models of the kit are characterized at -55 C.

.. table:: Corners

   ========  ==========  =======  ==========  ============
   Corner    VDD         IOVDD    Junction    Name
   ========  ==========  =======  ==========  ============
   Slow      1.08 V      3.0 V    125 C       slow_1p08V_125C
   Typical   1.20 V      3.3 V    25 C        typ_1p20V_25C
   Fast      1.32 V      3.6 V    -40 C       fast_1p32V_m40C
   ========  ==========  =======  ==========  ============

3.2 Inputs and outputs
----------------------

Every input is sg13g2_IOPadIn and must be driven from the board with an edge
of at most 1 ns. Every output is sg13g2_IOPadOut30mA and is timed into the
board load of 10 pF that the sdu_chip interface specification (section 2)
fixes for every output. The delay and the edges of the output pads at that
load are given in section 5.3.

4 Clocks and resets at the pins
===============================

4.1 Clocks
----------

The clocks at the pins are listed below. Each input clock must have an edge
of at most 1 ns at the pin. The timing assumes a 50% duty cycle and leaves
0.25 ns of setup and 50 ps of hold uncertainty on every clock for jitter.

.. table:: Clocks

   ========  ===  ==============  ========  =========================================
   Pin       Dir  Frequency       Period    Use
   ========  ===  ==============  ========  =========================================
   clk       in   120 MHz         8.333 ns  core clock
   clk       in   25 MHz          40 ns     scan shift and capture (test_mode 1)
   det_clk   in   49.9 to 50 MHz  20 ns     detector bus, data on both edges
   spi_sclk  in   12.5 MHz max    80 ns     SPI mode 0
   sort_clk  out  60 MHz          16.67 ns  clk divided by two, from its falling edge
   ========  ===  ==============  ========  =========================================

det_clk and spi_sclk are asynchronous to clk. sort_clk runs whenever clk
runs and the core is out of reset, and is low while the core is in reset.

4.2 Resets
----------

The minimum lengths of the resets are listed below (sdu_chip interface
specification, section 8).

.. table:: Resets

   ==========  ========================  =======================================================
   Reset       Minimum length            Condition
   ==========  ========================  =======================================================
   rst_n       100 ns                    clk and det_clk running
   CORE_RST    1 us                      set and cleared by two SPI writes
   DET_RST     1 us                      set and cleared by two SPI writes
   spi_cs_n    80 ns high                between frames
   ==========  ========================  =======================================================

rst_n is asserted asynchronously and released synchronously inside each
clock domain, so the board needs no relation between rst_n and any clock. A
board that counts clock edges from the release counts them from the first
rising edge at least 3 ns after rst_n rises (sdu_chip interface
specification, section 8); the functional and BIST constraints hold every
path from rst_n to the first stage of a reset synchronizer to those 3 ns,
recovery included (section 5.1). In scan shift (test_mode 1) rst_n drives
every register reset directly.

5 Timing at the pins
====================

5.1 Budgets
-----------

The board side of every interface is described by the budgets below, which
the constraints of each mode apply at the pins.

.. table:: Budgets at the pins

   ==========  ===========================  ======================================================
   Mode        Pins                         Budget
   ==========  ===========================  ======================================================
   func, bist  det_data[15:0], det_frame    change 0.5 to 4.5 ns after each det_clk edge
   func, bist  sort_valid, sort_data[15:0]  output delay 7.5 ns max, 0 ns min, to rising sort_clk
   func, bist  spi_mosi, spi_cs_n           change 0 to 35 ns after falling spi_sclk
   func, bist  spi_miso                     output delay 35 ns max, 0 ns min, to rising spi_sclk
   func, bist  stat_*, scan_out[3:0]        settled 25 ns after the clk edge, no hold
   func, bist  rst_n                        asynchronous; released within 3 ns at the first stage
                                            of each reset synchronizer, 8.333 ns elsewhere
   shift       tester inputs                change 5 to 15 ns after rising clk
   shift       every output                 strobed 5 ns before the next rising clk
   shift       rst_n                        asynchronous, released inside the chip within 20 ns
   ==========  ===========================  ======================================================

The tester inputs of shift mode are det_frame, det_data[15:0], spi_mosi,
spi_cs_n, scan_en and scan_in[3:0]. A sort word is launched 1.5 core
periods before the rising sort_clk edge that samples it and holds for a
whole sort_clk period. The shift constraints time scan shift and capture,
with scan_en driven by the tester like the other inputs.

5.2 Slack
---------

The worst slack of every interface of release 1.1, as sign-off measured it
with extracted parasitics and 5% on-chip variation on its final database
(run rst_bound), is listed below. It is generated from sign-off's timing
results by scripts/handoff/pin_timing.tcl. A figure is the
worst slack of the paths that start at an input pin or end at an output pin
of the group, and recovery and removal at spi_cs_n and rst_n count as setup
and hold. A dash means that no such path was reported: the status and scan
outputs have no hold requirement in the functional modes, rst_n is bounded
by a maximum delay alone, and in shift mode the worst hold path at the
detector registers starts inside the chip. The worst rst_n path of the
functional and BIST modes ends at the first stage of the core reset
synchronizer against the 3 ns bound: 1.411 ns with recovery at the slow
corner.

.. begin pin_timing

.. table:: Worst slack at the pins (run rst_bound)

   =====  ===============  ===============  ===============  ==============  ==============
   Mode   Pins             Setup slow (ns)  Setup fast (ns)  Hold slow (ns)  Hold fast (ns)
   =====  ===============  ===============  ===============  ==============  ==============
   func   det_data[15:0]   +2.014           +3.629           +0.749          +0.104
   func   det_frame        +3.538           +4.118           +0.478          +0.479
   func   sort_data[15:0]  +4.983           +5.099           +1.871          +2.637
   func   sort_valid       +5.226           +5.179           +1.868          +2.645
   func   spi_cs_n         +2.188           +3.384           +40.782         +40.619
   func   spi_mosi         +2.710           +3.551           +38.984         +39.506
   func   spi_miso         +37.810          +41.769          +5.948          +2.268
   func   stat_*           +16.086          +21.152          --              --
   func   rst_n            +1.589           +2.435           --              --
   func   scan_out[3:0]    +15.691          +21.053          --              --
   bist   det_data[15:0]   +2.014           +3.629           +0.749          +0.104
   bist   det_frame        +3.538           +4.118           +0.478          +0.479
   bist   sort_data[15:0]  +4.983           +5.099           +1.871          +2.637
   bist   sort_valid       +5.226           +5.179           +1.868          +2.645
   bist   spi_cs_n         +2.188           +3.384           +40.782         +40.619
   bist   spi_mosi         +2.710           +3.551           +38.984         +39.506
   bist   spi_miso         +37.810          +41.769          +5.948          +2.268
   bist   stat_*           +16.086          +21.152          --              --
   bist   rst_n            +1.589           +2.435           --              --
   bist   scan_out[3:0]    +15.691          +21.053          --              --
   shift  det_data[15:0]   +3.112           +4.206           --              --
   shift  det_frame        +24.592          +24.342          +3.260          +4.179
   shift  sort_clk         +5.457           +10.419          +27.527         +23.332
   shift  sort_data[15:0]  +26.495          +31.146          +6.868          +2.744
   shift  sort_valid       +26.737          +31.226          +6.865          +2.751
   shift  spi_cs_n         +25.570          +24.742          +2.500          +3.858
   shift  spi_mosi         +24.078          +24.184          +2.473          +3.807
   shift  spi_miso         +26.299          +31.070          +7.315          +2.901
   shift  stat_*           +25.836          +30.902          +7.018          +2.828
   shift  rst_n            +12.585          +17.032          --              --
   shift  scan_en          +0.764           +3.485           +4.361          +4.400
   shift  scan_in[3:0]     +5.424           +5.064           +2.542          +3.843
   shift  scan_out[3:0]    +25.441          +30.803          +7.175          +2.853
   =====  ===============  ===============  ===============  ==============  ==============

.. end pin_timing

The bist mode differs from func only in the BIST clock gate, which is held
open, so the two give the same figures at the pins.

5.3 Output edges
----------------

The 10 pF board load lies inside the 2 to 30 pF range of the delay tables of
sg13g2_IOPadOut30mA, so the delay and the edges of every output are looked
up in those tables and not extrapolated. The load lies above the pad's own
Liberty limits, 2.6 pF of load at the slow corner (9.7 pF at the fast
corner) and 1.2 ns of output transition, and no pad of the kit is rated for
it. Sign-off therefore holds the outside pin of each output pad to the range
of the pad's tables instead of those limits, so the output transition at
10 pF is given here but not judged.

The delay of each output pad from its core-side input (c2p) to its outside
pin (pad), and the rise and fall times at the outside pin, are listed below.
The table is generated by scripts/handoff/output_edges.tcl and
scripts/handoff/output_edge_table.tcl (``make handoff-doc``). OpenSTA's delay
calculator looks each arc up in the pad's tables at the load of the
functional constraints, with the input slew at c2p that the final database
and the parasitics of the sign-off run give. The slow rows hold the late
figures and the fast rows the early ones. Delays are taken at 50% and
transition times from 10 to 90% of the swing. A row of several pins gives
one value where every pin agrees within 10 ps, and the range otherwise. The
generator stops when an output is missing from its results or when a load or
input slew lies outside the pad's tables.

.. begin output_edges

.. table:: Output edges at the pin (run signoff_release2)

   ===============  ======  =========  ================  =================  ==================  ==============  ==============
   Pins             Corner  Load (pF)  Slew at c2p (ns)  Delay rising (ns)  Delay falling (ns)  Rise time (ns)  Fall time (ns)
   ===============  ======  =========  ================  =================  ==================  ==============  ==============
   sort_clk         slow    10.0       1.134 to 1.382    4.743              3.991               2.439           2.546
   sort_valid       slow    10.0       0.350 to 0.415    4.249              3.923               2.439           2.545
   sort_data[15:0]  slow    10.0       0.108 to 0.683    4.114 to 4.382     3.907 to 3.945      2.439           2.545
   spi_miso         slow    10.0       0.181 to 0.197    4.146              3.908               2.439           2.544
   stat_*           slow    10.0       0.231 to 0.310    4.173 to 4.198     3.918               2.439           2.545
   scan_out[3:0]    slow    10.0       0.199 to 1.405    4.154 to 4.755     3.909 to 3.993      2.439           2.547
   sort_clk         fast    10.0       0.405 to 0.490    1.990              1.480               1.181           1.220
   sort_valid       fast    10.0       0.134 to 0.155    1.852              1.460               1.181           1.220
   sort_data[15:0]  fast    10.0       0.066 to 0.253    1.819 to 1.892     1.451 to 1.468      1.181           1.219
   spi_miso         fast    10.0       0.096             1.830              1.456               1.181           1.220
   stat_*           fast    10.0       0.118 to 0.193    1.838 to 1.867     1.458               1.181           1.220
   scan_out[3:0]    fast    10.0       0.109 to 0.488    1.834 to 1.989     1.457 to 1.480      1.181           1.220
   ===============  ======  =========  ================  =================  ==================  ==============  ==============

.. end output_edges

Run signoff_release2 timed every output into the 10 pF of the table, and its
electrical check held each output pad's board load to the pad's table range
without judging the slew against the pad's Liberty limit.

6 Power, IR drop and current density
====================================

6.1 Workload
------------

The supply current is that of the testbench's sustained workload (run
``+test=workload``): back-to-back events at the rated interval of 448 core
cycles, random detector data, all 64 gates enabled and every histogram
counting. Sign-off takes the switching activity of the gate-level simulation
of that run over the window that the [power] table of the sign-off
configuration names, from the run's workload start to its workload end
(5,336,406 to 5,520,329 ns in run signoff_release2, 183.9 us or about 49
events), and computes the power at the typical corner. The power it gave is
listed below by group.

.. begin power

.. table:: Workload power (run signoff_release2)

   =========================  ==========  ======
   Group                      Power (mW)  Share
   =========================  ==========  ======
   Clock network              24.8        25.6%
   Registers                  16.4        16.9%
   Combinational logic        14.2        14.7%
   SRAMs                      14.9        15.4%
   Pads                       26.6        27.4%
   Total                      97.0        100.0%
   of which internal          59.7        61.5%
   of which switching         37.3        38.4%
   of which leakage           0.019       0.02%
   Core supply (IR analysis)  70.3        72.5%
   =========================  ==========  ======

.. end power

Run signoff_release2 computed the pad power with 10 pF on every output,
against 2.5 pF on the outputs other than the sort bus in the runs before it,
so the pad power rose from 19.3 to 26.6 mW. The IR
analysis takes the core supply alone, since the pads' own current does not
flow through the core grid.

6.2 Static IR drop
------------------

The grid is sized for 1.25 times the workload power with at most 2% static
drop per rail. Sign-off solves the static drop at 1.0 times the workload
power, with ideal supplies at the five bond pad pins of each rail. A static
drop scales with the current, so the drop at 1.25 times is the solved drop
times 1.25. The worst drop of each rail is listed below, with the worst cell
that draws current and its location. The table and the picture are
generated from sign-off's IR results by scripts/handoff/ir_report.py.

.. begin ir_drop

.. table:: Static IR drop per rail (run signoff_release2)

   ====  ==================  ===================  =====  ============================================  =============
   Rail  Drop at 1.0 x (mV)  Drop at 1.25 x (mV)  Limit  Worst instance                                Location (um)
   ====  ==================  ===================  =====  ============================================  =============
   VDD   5.65 (0.47%)        7.07 (0.59%)         2%     u_core/u_reg_reset_sync/stage_q[1]$_DFF_PN0_  957.2, 585.4
   VSS   4.89 (0.41%)        6.11 (0.51%)         2%     u_core/u_path/u_unmix/u_lane3/_5167_          666.5, 582.4
   ====  ==================  ===================  =====  ============================================  =============

.. end ir_drop

The drop over the die at 1.25 times the workload power is shown below, with
the worst drop of each 20 um tile, the SRAM and pad outlines, and one colour
scale for both rails.

.. image:: sdu_chip_ir_drop.png
   :width: 100%
   :alt: Static IR drop of VDD and VSS over the die, run signoff_release2

In run signoff_release2 the drop is largest in the lane band just above the
matrix SRAMs of the south strip, west of the south supply pads.

6.3 Current density
-------------------

Every segment of the solved grid carries a current. At 1.25 times the
workload power, that current is divided by the width of the narrower shape
at the segment, or by the cuts of the via array, and compared with the DC
average limit of its layer in the kit's technology LEF. Every class of
element must stay below 70% of that limit. The classes, worst first, are
listed below with their worst segment. The table is generated by
scripts/check_current.py (``make handoff-doc``, or ``make check-current``
for the verdict alone) from sign-off's IR results and the final database.

.. begin current

.. table:: Current density at 1.25 x the workload power, run signoff_release2

   ====================  ========  ==============  =======================================================
   Class                 Segments  Share of limit  Worst element
   ====================  ========  ==============  =======================================================
   Metal1 rails          679225    35.3%           VDD Metal1 (344.55, 948.78) 0.155 mA over 0.44 um
   pad u_pad_vdd_west0   36        11.4%           VDD Metal4 (287.90, 1152.50) 3.596 mA over 15.80 um
   pad u_pad_vdd_east0   35        9.0%            VDD Metal4 (2404.10, 1152.50) 2.831 mA over 15.80 um
   pad u_pad_vss_west0   253       7.8%            VSS TopMetal1 (309.00, 1498.00) 21.100 mA over 18.00 um
   Metal5 straps         12438     7.7%            VDD Metal5 (1947.13, 535.38) 0.615 mA over 4.00 um
   Metal4 straps         7548      7.1%            VSS Metal4 (417.90, 1503.10) 0.627 mA over 4.42 um
   Metal4 I/O ring       426       6.2%            VSS Metal4 (2381.90, 990.00) 1.964 mA over 15.80 um
   Metal3 I/O ring       426       6.2%            VSS Metal3 (2403.00, 990.00) 2.236 mA over 18.00 um
   Metal5 I/O ring       426       6.2%            VSS Metal5 (2383.00, 990.00) 2.236 mA over 18.00 um
   TopMetal2 straps      8291      5.0%            VDD TopMetal2 (341.88, 1421.28) 6.463 mA over 8.00 um
   pad u_pad_vss_east0   27        4.6%            VSS Metal4 (2381.90, 1498.00) 1.460 mA over 15.80 um
   Via1 vias             11937     4.6%            VSS Via1 (854.07, 1723.68) 0.018 mA a cut, 10 cuts
   Via2 vias             13112     4.6%            VSS Via2 (854.28, 1723.68) 0.018 mA a cut, 10 cuts
   Via3 vias             13112     4.6%            VSS Via3 (854.28, 1723.68) 0.018 mA a cut, 10 cuts
   Via4 vias             28762     4.6%            VSS Via4 (854.28, 1723.68) 0.018 mA a cut, 10 cuts
   TopMetal2 I/O ring    2968      4.0%            VSS TopMetal2 (312.92, 1549.65) 2.126 mA over 3.33 um
   TopMetal1 ring        683       3.9%            VDD TopMetal1 (341.88, 1197.42) 5.779 mA over 10.00 um
   TopVia1 vias          13965     3.3%            VSS TopVia1 (854.28, 1723.68) 0.046 mA a cut, 4 cuts
   TopMetal1 I/O ring    862       3.2%            VSS TopMetal1 (2383.00, 1599.00) 8.731 mA over 18.00 um
   TopMetal1 straps      12053     2.8%            VSS TopMetal1 (369.18, 1485.42) 1.684 mA over 4.00 um
   Metal2 straps         1860      2.6%            VDD Metal2 (339.62, 948.78) 0.015 mA over 0.29 um
   pad u_pad_vss_south0  28        2.5%            VSS Metal4 (1835.00, 310.10) 0.802 mA over 15.80 um
   pad u_pad_vdd_north0  28        2.5%            VDD Metal4 (431.00, 2404.10) 0.798 mA over 15.80 um
   TopVia2 vias          2353      2.5%            VSS TopVia2 (354.88, 937.44) 0.245 mA a cut, 5 cuts
   TopMetal2 ring        806       2.1%            VDD TopMetal2 (2251.88, 341.88) 3.344 mA over 10.00 um
   pad u_pad_vdd_south0  33        1.8%            VDD Metal4 (1735.00, 287.90) 0.574 mA over 15.80 um
   pad u_pad_vss_north0  23        1.6%            VSS Metal4 (624.00, 2381.90) 0.492 mA over 15.80 um
   pad u_pad_vdd_north1  28        1.3%            VDD Metal4 (1636.00, 2404.10) 0.409 mA over 15.80 um
   pad u_pad_vss_north1  23        1.2%            VSS Metal4 (1830.00, 2381.90) 0.386 mA over 15.80 um
   Metal3 straps         2480      0.8%            VDD Metal3 (339.62, 948.78) 0.003 mA over 0.20 um
   TopVia2 I/O ring      732       0.8%            VSS TopVia2 (309.00, 1548.00) 0.078 mA a cut, 9 cuts
   ====================  ========  ==============  =======================================================

.. end current

The rails are the Metal1 follow-pin rails of the cell rows. The Metal2 to
Metal4 straps are the landing shapes of the via stacks down to the rails and
to the SRAM supply pins. Each pad class holds the supply pins of
one core supply pad, its bond pad and its connections to the core ring. The
I/O ring classes hold the core rails that run through every other I/O cell
and corner, and their connections to the core ring. Segments that end on a
cell or macro pin, into which the grid feeds, are not judged.

6.4 Power grid
--------------

The power grid is shown below without cells and signal wires: the core ring
and its pad connections, the TopMetal1 straps (blue) and TopMetal2 straps
(yellow) over the core, the Metal5 straps (green) over the upright SRAM rows,
and the TopMetal1 straps over the turned SRAMs of the west and east edges.
Pad cells and SRAMs are drawn as outlines. The Metal1 rails are left out. The
picture is generated from the final database of run signoff_release2 by
scripts/handoff/grid_def.tcl and flow/lib/picture.py (``make handoff-doc``).

.. image:: sdu_chip_grid.png
   :width: 100%
   :alt: Power grid of sdu_chip, final database of run signoff_release2

7 Hand-off views
================

``make handoff`` builds the views listed below into build/handoff/ from the
final database and GDS (HANDOFF_DB, HANDOFF_GDS, by default those of
release 1.1, build/sdu_chip_eco/6_final.odb and .gds) and from the
extraction of a sign-off run (HANDOFF_SIGNOFF, by default
build/signoff/sdu_chip_eco, where ``make signoff`` leaves it). Release
1.0's views take HANDOFF_DB=build/sdu_chip/6_final.odb,
HANDOFF_GDS=build/sdu_chip/6_final.gds and
HANDOFF_SIGNOFF=build/signoff/sdu_chip, where ``make signoff-1.0``
leaves it. ``make signoff`` does not build them. A view that cannot be
made stops the build. SHA256SUMS and SOURCES name the inputs and the
commit.

.. table:: Hand-off views

   ===========================  ==============================================================
   File                         Content
   ===========================  ==============================================================
   sdu_chip.gds                 final layout with seal ring and fill, a copy of 6_final.gds
   sdu_chip.lef                 abstract: outline, bond pad pins, blockages on every layer
   sdu_chip.v                   gate-level netlist without supplies and physical-only cells
   sdu_chip_pg.v                gate-level netlist with supply connections, every cell
   sdu_chip_pads.csv            pad order and positions, as in section 2.2
   sdu_chip_slow.spef           sign-off's parasitics, slow corner
   sdu_chip_typical.spef        sign-off's parasitics, typical corner
   sdu_chip_fast.spef           sign-off's parasitics, fast corner
   sdu_chip_func.sdc            functional mode
   sdu_chip_bist.sdc            BIST mode
   sdu_chip_shift.sdc           scan shift and capture mode
   sdu_chip_slow.lib            timing model, slow corner, functional mode
   sdu_chip_typical.lib         timing model, typical corner, functional mode
   sdu_chip_fast.lib            timing model, fast corner, functional mode
   ===========================  ==============================================================

The views of release 1.0 were built from run signoff_release2. Those of
release 1.1 were built with ``make handoff`` (76 s) from the final
database and GDS of run rst_bound, which rebuilt the stages of the
release run signoff_release_1_1 with the 3 ns bound on rst_n, and from
the parasitics of its timing sign-off, in the run's clone
(runs/rst_bound.rst). The release run read SIGNOFF OPEN, so release 1.1
is not signed off. The table below says how the two sets compare, file
by file. The SDC row compares the views of run rst_bound with those that
the same database gives under the constraints before the bound, which
the release run found equal to release 1.0's.

.. table:: Views by release

   ===========================  =====================================================
   File                         Release 1.1 (rst_bound) against release 1.0
   ===========================  =====================================================
   sdu_chip_pads.csv            same
   sdu_chip_func.sdc, _bist     adds the 3 ns bound from rst_n to the first stages
                                of the three reset synchronizers
   sdu_chip_shift.sdc           same
   sdu_chip.lef                 same outline and pins; blockages differ
   sdu_chip.v, sdu_chip_pg.v    the changed cones of the four histogram banks
   sdu_chip_*.spef              new extraction
   sdu_chip_*.lib               same pins; area and timing values differ
   sdu_chip.gds                 new layout
   ===========================  =====================================================

The netlist without supplies leaves out the cells that have no signal pin:
fill cells, pad fillers, corners and the supply pads. The SPEF files use the
divider ``|``, and the names that the clock tree builder gave with slashes
are plain names there, as in the netlists.

Each SDC is written by OpenSTA's write_sdc after the mode's constraint file
is read on the final database with propagated clocks, so it is flat and holds
every file that the mode sources. It is not a copy of the mode file.

Each timing model is written by OpenSTA's write_timing_model in a session of
its own, which reads that corner's cell, pad and SRAM libraries, the final
database, the corner's SPEF and the functional constraints. With several
corners loaded in one session the fast model was written with the slow
delays. The writer sets port delays, port loads and derates aside, so the
models hold no on-chip variation, and the setup, hold and clock-to-output
values hold for the 1 ns input edge of the constraints. The constraints set
no driving cell, so nothing else shapes the input slew. The forwarded
sort_clk is modelled as an output of clk's falling edge, because as a
generated clock on its own port it would be timed against itself. The output
delays are tables over the load, from the pad's own load axis.

The views and the tables of this datasheet are built after ``make signoff``
from its final database and sign-off folder:

.. code-block:: text

   make handoff HANDOFF_RUN=signoff_release2
   make handoff-doc HANDOFF_RUN=signoff_release2

``make handoff-doc`` rewrites the generated tables of this file and its two
pictures. HANDOFF_PENDING fills the rows of the named pins with the name of
the run whose figures are to replace them.

8 Not covered
=============

The following is not covered by the figures above.

* The workload power, and so the IR drop and the current density, rest on
  the typical corner alone: typical cell, pad and SRAM models at 1.20 V and
  25 C. They are estimates for the slow and fast corners.
* The switching activity comes from a gate-level simulation without cell
  delays, so glitch power is left out.
* The IR drop is static. Dynamic drop, the package, the bond wires and the
  board are not analysed, and the supplies are ideal at the bond pads.
  IOVDD and IOVSS are not analysed, and the pads' own current is left out.
* The current density is the DC average limit only. Segments that end on a
  cell or macro pin are not judged.
* The SRAMs, pad cells, corners, pad fillers and bond pads are black boxes
  to sign-off's DRC and LVS, which leave their insides to the kit.
* Antenna rules are not checked at the inputs of the output pads and bond
  pads, for which the kit's LEF gives no gate area.
* The output transition of every output at 10 pF is not judged against a
  limit (section 5.3).
* The timing models cover the functional mode only, without on-chip
  variation.
* The chip is not signed off. Run signoff_release2 ended with SIGNOFF FAIL:
  the electrical check failed only on a pending row that had nothing left
  under it (every pin is within its limits, and the check passed alone
  once the row was removed), and the mutant draw and the top_layer item
  stay open (README, section 4).
