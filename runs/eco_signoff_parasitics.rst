=========================================================
Run eco_signoff_parasitics: repair stage on the routed chip
=========================================================

The repair stage (eco.tcl and eco_route.tcl) took the routed database of
run route_hist_south and the misses of run signoff_full2. Its result is
the final database of this floorplan, judged by sign-off's timing and
routing checks (``--only timing,routing``, figures recorded in
runs/signoff.csv).

1 Attempts
==========

Four versions of the stage were run before the one kept.

.. table:: Versions of the repair stage

   ================================================  ====================================================
   Version                                           Outcome
   ================================================  ====================================================
   Chains moved to their loads, repair on the        setup -1.022 ns, skew 0.708 ns (flow, nominal); the
   nominal extraction, every net routed again        moved cells left long nets that the repair never saw
   Repair on global routes after moving chains       stopped, the nominal view was 0.57 ns optimistic
   Corner parasitics, only changed nets routed       DRT-1010 (non-orthogonal wire) on untouched nets
   Corner parasitics, shift hold, all routed again   kept
   A last repair on the new routes, changed and      DRT-1010 on two untouched Metal4 nets; dropped
   SRAM nets routed again
   ================================================  ====================================================

The corner parasitics scale the extracted capacitance by 1.12 and 0.88,
as sign-off does. With them the flow read sign-off's own worst setup
slack on the routed chip (-0.376 ns), and on the repaired chip
(-0.671 ns) as well.

2 Results
=========

The figures of sign-off before and after the stage are listed below, all
at the slow corner unless named.

.. table:: Sign-off before and after the repair stage

   =========================================  ================  ========================
   Figure                                     signoff_full2     eco_signoff_parasitics
   =========================================  ================  ========================
   Setup, func                                -0.376 ns (32)    -0.671 ns (51)
   Hold, func                                 -0.085 ns (5)     -0.102 ns (2)
   Hold, shift                                -0.282 ns (44)    met
   Hold at histogram SRAM data pins           -0.085 ns         met
   Slew and capacitance misses                12, 14            10, 22
   det_clk port register spread               1.30 ns           1.15 ns
   Clock pins over 150 ps at typical          12                2
   Router markers, antennas                   0, clean          0, clean
   =========================================  ================  ========================

Shift-mode hold, the SRAM data pins and the clock slew were closed. Setup
and the electrical misses are worse, because routing every net again
after the repair gave the read-data nets from the histogram banks into
u_regs longer routes than the ones the repair had seen:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.67123 ns (at least 0), u_core/u_hbank1/_1977_/Q to u_core/u_regs/_2374_/D; 51 of 16945 endpoints miss
   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core/u_regs/_1859_/A2 4.158 ns (at most 2.507)

The delay chain in front of the rising-edge detector port registers (66
buffers) did not bring their spread under 0.6 ns, and it left two port
hold misses. The arrivals that sign-off compares at the falling-edge
registers still have to be read from its report.

3 Open
======

The stage needs a last repair on the final routes without a full
routing, and the incremental detailed route of this design stops on
wires into the rotated SRAM pins (DRT-1010). The own checks on the final
database passed for scan shift (four chains of 1,974 flops), the
floorplan and scan targets and the routing layers; check_clock failed
(insertion 3.605 ns, skew 0.884 ns at slow). On the final GDS of this
stage (``--only lvs,antenna,ir``) LVS passed 27 of 27 items, the antenna
check passed and the IR drop was 0.47% on VDD and 0.40% on VSS. DRC,
gate-level simulation and the rtl check were not run on it.
