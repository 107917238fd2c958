===============================================
Run check_clock_parasitics: clock check on SPEF
===============================================

The clock check (scripts/check_clock.tcl, ``make check-clock``) had put the
earliest sink of run signoff_release at u_core/u_hist3/u_macro/A_BIST_CLK,
0.14 ns earlier than the last-fix stage's own view of the same layout. This
run found the cause in the check, fixed it and measured again on the
final database and sign-off parasitics of signoff_release.

1 Cause
=======

A timing session on that final database reported the path into hist3's
BIST pins twice, once with the flow's extraction and once with sign-off's
slow SPEF read as the check read it. The stages are equal up to the BIST
clock gate. Below it the BIST clock tree's nets carry pin loads alone on
sign-off's SPEF, as the excerpt below shows (load in pF, delay in ns):

.. code-block:: text

   flow SPEF      9  0.216  0.091  0.137  10.937 ^ clkbuf_2_3_0_u_core/bist_clk/X
   sign-off SPEF  9  0.020  0.030  0.093  10.822 ^ clkbuf_2_3_0_u_core/bist_clk/X

``report_parasitic_annotation`` then gave 2,237 drivers without
parasitics and 241 partly without them on sign-off's SPEF, against 609
and 0 on the flow's (ports, pads and outputs that drive nothing). The
missing ones are the trees below clock gates and clock buffers in kept
modules, whose names the tree builder writes with escaped slashes
(``clknet_0_u_core\/bist_clk``). Sign-off's extraction writes the same
names with the divider '|' and plain slashes, so they found no net in
the database and were timed without wires. The hand-off scripts already
made those names plain before reading the SPEF; the clock check did not,
and it did not look at the annotation.

2 Change
========

The renaming and the annotation check now stand in scripts/spef.tcl,
which the clock check and the hand-off scripts liberty.tcl and
output_edges.tcl source. The clock check makes the names plain when the
SPEF's divider is not '/', and fails when any driver with a load, other
than a port or a pad, has no parasitics.

3 Results
=========

The check on the final database of signoff_release with its sign-off
parasitics, after the change, gave the lines below.

.. code-block:: text

   corner slow     clock_insertion_ns 3.284 at u_core/u_hist0/u_macro/A_BIST_CLK
   corner slow     clock_skew_ns 0.444, earliest 2.840 at u_core/u_bist/check_1$_DFF_PN0_/CLK
   corner typical  clock_skew_ns 0.437, earliest 1.817 at u_core/u_gmem0/rdata[3]$_DFF_P_/CLK
   corner fast     clock_skew_ns 0.497, earliest 1.252 at u_core/u_mtx2/u_macro/A_CLK
   PASS check_clock: clock_insertion_ns 3.284 (limit 3.5), clock_skew_ns 0.497 (limit 0.6), worst of slow, typical, fast

The slow figures now equal the last-fix stage's own view (skew 0.444 ns,
latest BIST pin 3.284 ns). Insertion is 3.284 ns, not 3.205 ns, because
the BIST clock pins were the latest sinks once their wires counted. The
figures 3.205 ns and 0.519 ns in the record of signoff_release were made
by the check before the change and are wrong in the same way, as are the
figures that the check made on sign-off's SPEF in earlier records.

The check was then given a bad input: the same slow SPEF with the one
section of the net clknet_0_u_core/bist_clk deleted. It failed as below.

.. code-block:: text

   no parasitics: clkbuf_0_u_core/bist_clk/X
   FAIL check_clock: 1 drivers of .../slow_1p08V_125C.spef have no parasitics (slow)

Changing only the SPEF's divider line to '/' did not make a bad input:
the timer then found the escaped names by their path, and the check gave
the figures above.
