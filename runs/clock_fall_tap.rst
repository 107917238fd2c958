==================================================
Run clock_fall_tap: falling-edge tap, BIST pins
==================================================

The own clock check read 3.586 ns of insertion at the falling-edge
sort_clk divider flop and 0.860 ns of skew in run signoff_full3. The clk
pad passes a falling edge 1.19 ns after a rising one at the slow corner
with the 1 ns board edge (1.311 against 0.122 ns in sign-off's report),
and the divider's clock inverter hung on the south-east tap behind five
levels of tree, so it was the latest sink by 0.31 ns. The earliest sinks
were the BIST clock pins of the event buffer SRAM (2.726 ns).

1 Change
========

The tree script now takes the clock inverter of every falling-edge
register off its tap and feeds it from the branch buffer of its side
through two sg13g2_buf_16 (clock_fall_0 and clock_fall_1, 422 um), which
are trunk buffers with the trunk's wide-wire rule. After balancing, the
register is delayed to the mean arrival of the tree, and every SRAM's
BIST clock pins to the latest functional clock pin of the same SRAM.
The repair round on the routed chip repeats both alignments with the
extracted arrivals.

.. code-block:: text

   clock fall tap: u_core/u_path/u_sort_tx/_409_ from clock_branch_east, 422 um in 2 buffers
   clock fall u_core/u_path/u_sort_tx/sort_clk$_DFF_NN0_: 3.175 ns against a mean of 3.299 ns, 1 buffers
   clock bist u_core/u_evbuf/u_macro: 3.238 ns against 3.223 ns, 0 buffers

With placement parasitics the BIST pins came out later than their
SRAMs' clock pins (up to 3.600 against 3.222 ns), so the tree script
added no buffer there. On the routed chip they were earlier (hist0
2.913 against 3.436 ns).

2 First attempt
===============

In the first repair round the alignment placed each delay chain at the
centre of the SRAM, inside the macro, where legalization moved it far
from the pins. Three buffers on hist0 added 0.73 ns in place of about
0.45, and two on hist1 0.80 ns. The own clock check on that round's
database with the flow's slow extraction read:

.. code-block:: text

   corner slow     clock_insertion_ns 3.705 at u_core/u_hist1/u_macro/A_BIST_CLK
   corner slow     clock_skew_ns 0.869, earliest 2.836 at u_core/u_bist/check_1$_DFF_PN0_/CLK

The divider flop itself read 3.053 ns there, against 3.586 ns before.
The run was stopped after its first repair round. In the repair round
the chains now stand beside the driver of the pin's net, and the gap is
rounded to whole steps of 0.15 ns, which gave 6 buffers in place of 9.
