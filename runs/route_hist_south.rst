==================================================
Run route_hist_south: histogram rows facing south
==================================================

The first full sign-off (run signoff_full1) missed setup by 4.99 ns on the
histogram bank pipelines. This run rebuilt the chip from synthesis with a
new north block and took it through routing and finishing.

1 Cause
=======

In the first floorplan both histogram SRAM rows faced a shared 100 um
channel. Its 80 um of rows could hold about 70,000 um2 of cells at the
placement density, and the four banks need about 94,000 um2. The placer
put the rest of each lower bank south of its SRAM row, so nets inside a
bank ran around the row through the 40 um gaps. A count of the placed
cells of each bank by region showed it:

.. code-block:: text

   hbank0 in 418 out 1032
   hbank1 in 566 out 878
   hbank2 in 664 out 790
   hbank3 in 588 out 860

A channel of 200 um with the same facing rows still left about half of
each lower bank outside (657 and 684 cells in the channel), since those
banks are fed from the centre.

2 Fix
=====

Both rows now face south (R0). The upper banks sit in a 150 um channel
between the rows, fed from its ends and through the gap of the lower row,
and the lower banks sit in the open core below their own SRAMs. Every bank
is then placed whole on the pin side of its SRAM (1,452 to 1,462 cells
each, none elsewhere). The clock stage also splits the 23 gated clock nets
that the tree builder left with 16 loads, over the fanout limit of 8.

3 Results
=========

The stages of the run are listed below at the slow corner, with the
flow's own timing (nominal extraction from the routing stage on).

.. table:: Stages of route_hist_south

   ============================  =========  =========  ==============  =====================
   Stage                         WNS (ns)   TNS (ns)   Register hold   clk insertion, skew
   ============================  =========  =========  ==============  =====================
   Placement                     +0.309     0.000      --              --
   Clock tree, balanced          +0.112     0.000      +0.050 ns       2.880 to 3.593, 0.713
   Global route, before repair   -0.767     -9.853     --              --
   Global route, after repair    +0.003     0.000      +0.007 ns       --
   Routed, extracted             +0.054     0.000      -0.103 ns (21)  2.555 to 3.351, 0.796
   ============================  =========  =========  ==============  =====================

Global routing had no overflow, detailed routing ended with no marker and
the antenna check was clean. Before repair at global route the histogram
paths read -0.767 ns, against -2.284 ns in the first floorplan. The clock
skew is still over the 0.6 ns limit. Its late tail is the read-data flops
of the histogram SRAMs and the SRAM BIST clock pins, whose balance chains
were placed at the first pin of each balancing round and end in a
sg13g2_buf_4 that drives the whole unit:

.. code-block:: text

     1    0.100    0.169    0.240    3.170 ^ clock_balance_79/X (sg13g2_buf_4)
     6    0.119    0.190    0.365    3.535 ^ clock_balance_1245/X (sg13g2_buf_4)
                   0.247    0.082    3.617 ^ u_core/u_hist0/_02_/CLK (sg13g2_sdfrbpq_1)

The repair stage (run eco_signoff_parasitics) gives each chain end a
sg13g2_buf_8. Sign-off judged this routed chip in run signoff_full2:
setup -0.376 ns at slow, against -4.991 ns in the first floorplan.
