==================================================
Run eco_two_rounds: repair stage in one session
==================================================

The flow was rebuilt from synthesis at commit bad23f1, with state
machines kept in their RTL encoding and a 0.2 ns setup margin at global
route. The route stage ended with 0 overflow, 0 router markers and clean
antennas. The repair stage (flow/sdu_chip/eco.tcl) then took the routed
database through the versions below.

1 Versions of the stage
=======================

Each version is listed below with its outcome. Slack is at the slow
corner, from the flow's extraction with the capacitance scaled by 1.12
as sign-off does, unless sign-off is named.

.. table:: Versions of the repair stage

   ==============================================  ===================================================
   Version                                         Outcome
   ==============================================  ===================================================
   Functional repair, then a second session with   second session stopped in the incremental global
   the shift constraints                           route (GRT-0183, heap underflow) on a resolver net
   One session, constraints swapped with           routed clean; sign-off read setup -0.731 ns
   delete_clock, every wire routed again along     (33 endpoints) where the repair expected +0.152,
   the kept global routes                          hold met, 13 slew and 14 capacitance misses
   Second round on the extracted routes of the     routed clean; setup -0.161 ns (one recovery
   first, in the same session                      endpoint), register hold +0.088 ns
   Last fixes (eco_fix.tcl, stage 5_3_fix): strong routed clean; setup +0.099 ns, register hold
   buffer at each driver over the slew or          +0.094 ns, no slew, capacitance or fanout miss
   capacitance limit, then sizing and hold         but the pads' board load
   ==============================================  ===================================================

The global router keeps every net's guides in the database, so the
route stage's global routes were loaded at the start of the session and
only the 3,392 nets that the first round changed got new ones. Every
wire was then routed again along the guides, which keeps the topology of
untouched nets. The earlier stage had routed every net globally again,
which lengthened the read-data nets into u_regs by 0.3 ns.

2 Diagnosis
===========

The first round sees the nets it creates only as placement estimates.
Its worst path after routing carried a sg13g2_buf_1 that the repair had
put on 262 fF:

.. code-block:: text

     7  262.2372    1.6470    1.2689    5.0092 ^ fanout15210/X (sg13g2_buf_1)

The second round extracts the routed chip and repairs again. It changed
136 cells and gave new global routes to 249 nets. What remains is
listed below.

.. code-block:: text

   timing: wns -0.161 tns -0.161 hold -2.807 (report build/sdu_chip/reports/5_2_eco.timing.rpt)
   hold 5_2_eco: registers 0.088 ns, 0 failing
   clock 5_2_eco slow: insertion 2.555 to 3.268 ns, skew 0.713 ns

The last setup miss is the recovery check of the falling-edge sort_clk
divider flop, which the core reset reaches through a chain of
sg13g2_buf_1 and sg13g2_buf_2 fanout buffers at up to 0.96 ns slew. The
slew misses stand on nets that detour around the SRAM rows, for example
a sg13g2_a22oi_1 in u_regs whose load is 291 um away across a row and
whose pin reads 4.24 ns. The repair judges such a net by a straight
estimate and leaves it. The hold column of the flow report (-2.807 ns)
is the forwarded sort_clk, whose latency mixes the two corners in one
session; register hold is met.

3 Last fixes
============

The stage eco_fix.tcl reads the repaired database in a session of its
own. It found 12 nets over the slew or capacitance limit in the
extracted view, made 4 buffer drivers sg13g2_buf_8 and put a
sg13g2_buf_8 beside each of the 8 other drivers. Sizing then closed the
recovery path, and hold repair followed. It changed 91 cells, gave new
global routes to 163 nets, and routed every wire again along the guides
(the incremental global route ran in this new session without the
GRT-0183 stop). Its step that strengthens buffers on recovery paths
found no path in the group it names, so sizing alone closed that path.

.. code-block:: text

   eco: 12 nets over the slew or capacitance limit, 4 buffers made stronger, 8 buffers added
   route: 0 DRC markers after 5_3_fix, antenna check clean
   timing: wns 0.099 tns 0.000 hold -2.878 (report build/sdu_chip/reports/5_3_fix.timing.rpt)
   hold 5_3_fix: registers 0.094 ns, 0 failing
   clock 5_3_fix slow: insertion 2.554 to 3.272 ns, skew 0.718 ns

The figures are the flow's, from the corner-scaled extraction. Sign-off
of the finished chip is in run signoff_full3.
