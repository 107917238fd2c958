==============================================
Run metal_fill_tiles: own metal fill in tiles
==============================================

Run signoff_full2 failed the DRC deck on metal density only. The kit's
fill script places 4 um squares 2 um apart from every wire, and 1 um
squares in what is left, so the routed core took almost none. A window of
200 um in the core of that layout read as follows:

.. code-block:: text

   Metal2 drawn 10.6%, filler 1.1%; area 0.5 um clear of Metal2: 40.6%

flow/lib/metal_fill.py cuts a grid of squares to the area that is 0.5 um
clear of drawn metal (0.42 um required), keeps out of the pads, bond
pads and SRAMs, and drops pieces narrower than 0.3 um or smaller than
0.25 um2. Metal2 carries the least routing and gets 4.4 um squares at a
5.0 um pitch, the other layers 3.0 um squares at 4.0 um.

1 Results
=========

The fill was run on the sealed GDS of the last final layout (commit
fbdbac2) without the kit's metal fill, and the kit's density deck and
its Metaln:filler table (filler width and space to metal) were then run
on the result outside sign-off. The figures are listed below as shares
of the die.

.. table:: Metal density of the die before and after the fill

   ======  ========  =========  =====================================
   Layer   Before    After      Kit deck, 800 um windows
   ======  ========  =========  =====================================
   Metal1  28.8%     40.5%      pass
   Metal2  16.8%     38.5%      pass (32.6% with the 3.0 um grid)
   Metal3  34.2%     49.1%      pass
   Metal4  33.6%     50.9%      pass
   Metal5  28.6%     49.5%      pass
   ======  ========  =========  =====================================

With a 3.0 um grid on Metal2 as well, its global density stayed at 32.6%
and failed M2.j, which set the denser grid for that layer. The deck also
flagged AFil.g and GFil.g, since this test left out the kit's Activ and
GatPoly fill, which the finish stage keeps. The fill took 3.5 minutes on
one thread and the Metaln:filler table passed.

2 Filler width and space
========================

The first sign-off of the fill (the round-1 layout of run eco_two_rounds)
passed every density rule but flagged MxFil.a1 (filler at least 1.0 um
wide) and MxFil.b (0.42 um apart, corners included), for example two
pieces of one square meeting corner to corner 0.24 um apart. Pieces are
now opened to 1.0 um, and any piece that still breaks either rule is
dropped. Metal2 then stands at 36.4% of the die, and the DRC deck passed
on the final chip (run signoff_full3).

3 Open
======

The fill is judged only by sign-off's DRC of the final GDS. Floating fill
next to signal wires adds coupling that the extraction of the database
does not see, so the timing figures leave it out.
