==================================================
Run clock_trim: skew trim and SRAM output buffers
==================================================

The own clock check read 0.707 ns of skew at the slow corner in run
signoff_full4 (latest u_hist0/u_macro/A_CLK at 3.455 ns, earliest the
BIST clock pins of hist3 and evbuf at 2.747 ns), and sign-off found two
event buffer SRAM outputs at 125.1 fF against their 64 fF limit. This run
repeats the last-fix stage on the repair round's database of
signoff_full4 (5_2_eco.odb, 6 threads in place of the flow's 8) with the
changes below. Finish and sign-off were not run on it. The release run
rebuilds every stage with them.

1 Causes
========

The late end is the SRAM clock pins of the histogram banks. Their leaf
nets sit early in the tree, so the tree script pads them with balance
chains of up to six sg13g2_buf_4. A chain is placed at the centre of the
loads' instance, which for an SRAM lies inside the macro, so the last
buffer drives a long wire to the pin. Single chain buffers measured
0.31 and 0.35 ns on hist0, against a step of 0.15 ns.

The SRAM outputs were made worse by the last-fix stage itself. A net over
a limit whose driver is not a buffer gets a sg13g2_buf_8, and the buffer
was placed at the driver's origin, which for an SRAM is the macro's lower
left corner. The new net from the pin to the buffer then crossed the
macro. The flow's timer also reads no parasitics on a net that an
inserted buffer splits inside a module (warning STA-1651 on
macro_b_dout[16], [27] and [5]), so its second round did not see the
long net.

2 Change
========

The last-fix stage now does three more things.

* SRAM output nets are judged with 60% more capacitance than the slow
  corner's (1.12 x 1.6), and a net over a limit gets its buffer at the
  output pin. Buffers of other drivers also stand at the driver's pin.
* A skew trim measures the arrival of every clk sink at the slow corner
  from the extracted parasitics, as the own check does, and picks the
  0.5 ns window that leaves the fewest sinks outside. Above the window a
  balance chain buffer with one load is taken out, while every sink below
  it stays inside. Below the window a sink gets whole 0.15 ns steps beside
  its net's driver, while the latest of its net stays inside.
* After routing the trim runs again when the skew is over 0.5 ns, with
  setup and hold repair and one more routing pass.

3 Result
========

The sink arrivals by group are listed below, from the stage's own
measurement at the slow corner (fix-stage extraction, capacitance x 1.12).

.. table:: clk arrivals at slow (ns)

   ============================  ===========  ===========  ===========  ===========  =====
   Database                      Registers    Falling      SRAM clock   SRAM BIST    Skew
   ============================  ===========  ===========  ===========  ===========  =====
   5_2_eco, before               2.835-3.386  3.058        2.848-3.443  2.883-3.277  0.608
   after the first routing       --           --           --           --           0.513
   5_3_fix, after                2.840-3.243  3.060        2.846-3.205  2.888-3.284  0.444
   signoff_full4 (own check)     2.800-3.360  --           2.854-3.455  2.747-3.187  0.707
   ============================  ===========  ===========  ===========  ===========  =====

The trim took out four chain buffers in all, three before the repair and
one after the first routing:

.. code-block:: text

   eco: clock late u_core/u_hist0/u_macro/A_CLK 3.443 ns, clock_balance_1203 taken out (0.307 ns, 1 sinks)
   eco: clock late u_core/u_hbank0/read_data[11]$_DFF_P_/CLK 3.386 ns, clock_balance_1148 taken out (0.140 ns, 97 sinks)
   eco: clock late u_core/u_hist0/a_rdata[10]$_DFF_P_/CLK 3.361 ns, clock_balance_75 taken out (0.274 ns, 5 sinks)
   eco: clock late u_core/u_hist0/u_macro/A_CLK 3.357 ns, clock_balance_5 taken out (0.345 ns, 1 sinks)

The latest sink moved from 3.443 to 3.284 ns, so insertion gains margin as
well. The SRAM pass buffered 35 output nets at their pins, and no net was
over a limit after the first routing. Of the 480 SRAM output pins, the
largest load after the stage is 42.1 fF (u_gmem0 A_DOUT[17]) against
64 fF. Setup came out at +0.126 ns and register hold at +0.099 ns in the
flow's view, against +0.103 and +0.087 ns for signoff_full4.

4 Open
======

The earliest sinks in signoff_full4 (BIST pins at 2.747 ns) were 0.14 ns
earlier than on its own repair-round database (2.883 ns), and the cause
of that move was not established. This run did not reproduce it. The
flow's timer still reads no parasitics on module nets split by an
inserted buffer, so the SRAM output figures above miss those nets, and
only sign-off measures them.
