==========================================================
Run routing_retry: the top_layer item under signoff 1.6d
==========================================================

The routing check's top_layer item is pending for releases 1.0 and 1.1
with a reason that starts with 'tool:'. The sign-off command is now at
version 1.6d, so the item was tried again on the 1.0 final database of
run signoff_release2, with nothing of the project changed:

.. code-block:: text

   signoff run signoff/sdu_chip.toml -j 2 --only routing --out build/retry_routing10

1 Result
========

The check reads as before, 5 of 6 items in 294 s:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 294 s
           fail top_layer: 56 nets above Metal5: clk on TopMetal2 at 365.000 105.000 um,
                det_clk on TopMetal2 at 105.000 1295.000 um, ... and 51 more
   figures: wire_length_um=4.0728e+06

The 56 are the signal ports, whose pins stand on the bond pads of the
kit's pad cells, which have them on TopMetal2 alone. No signal wire of
the chip is above Metal5 (make check-layers). Both pending rows keep
their 'tool:' reason, which now names this run.
