.. ----------------------------------------------------------------------
.. 04_route.rst
.. First routed layout, from clock tree to GDS
.. ----------------------------------------------------------------------

==========================================
04 Clock tree, routing and GDS
==========================================

The placed design was taken through the clock tree, repair after the
tree with the slow and fast corners loaded, global routing, antenna
repair, detailed routing, the ECO stage, fill and the GDS merge
(``make route``, stages 10 to 17, about 2 minutes on 8 threads after
placement). Five runs decided the flow; each line below names its cause
and fix.

1. The router stopped on 3,544 macro pins off the M4 tracks, because
   the macros snapped to 0.27 um rows while M4 has a 0.048 um pitch.
   Macro origins now lie on a 2.16 um grid (``flow/macros.tcl``).
2. 753 off-track violations on M4 to M6 came from port pins spread off
   the tracks. Pins are now snapped to the tracks (``flow/pins.tcl``).
3. The first routed database (commit b4c967a) met timing in the flow,
   but the timing groups of the sign-off failed ``electrical`` on 69 SE
   pins of the ``scan_en`` tree (0.398 ns slew against 0.32 ns at SS).
   The flow never saw them, since the timer skips nets under case
   analysis. Design repair now runs with ``scan_en``'s case analysis
   lifted.
4. With that fix (410efb1) every timing and layout group passed, but
   hold at FF was only +1.4 ps (a grid SRAM's ``wd_in``), and the SRAM
   clocks arrived 22 to 56 ps after the register mean.
5. Each SRAM clock buffer is now fed one tree level higher, and hold
   repair aims at 10 ps (86145d5).

The figures of the flow and of the sign-off's timing and layout groups
are listed below for runs 3 to 5.

=================================== ============ ============ ============
Figure                              Run 3        Run 4        Run 5
=================================== ============ ============ ============
Setup at SS (sign-off)              +33.5 ps     +26.9 ps     +35.5 ps
Hold at FF (sign-off)               +4.6 ps      +1.4 ps      +9.1 ps
Hold at TT and SS (sign-off)        not read     not read     +18.0, +28.9 ps
Global-route overflow               0            0            0
Router violations                   0            0            0
electrical                          69 slews     pass         pass
DRC (deck, not stock rules)         not run      0            0
=================================== ============ ============ ============

Run 5 has 58,970 cells (about 7,400 of them hold buffers), a standard-
cell area of 8,845 um2, 43.5% utilization of the core, 535,262 um of
signal wire and 592,084 vias. The clock tree has 264 ps of latency at
SS, 44.5 ps of skew and 30 ps of clock slew at the registers, and the
registers on port paths lie within 29.5 ps of the mean.

.. image:: img/route_01.png
   :width: 240

The project's own clock report (``make clock-report``) passed at both
corners against budgets of 5% of the period for skew and 350 ps (SS)
and 200 ps (FF) for insertion delay. Register skew at SS is 46.2 ps
against 47.1 ps, so it has less than 1 ps of margin; bounding the tree
builder's skew harder did not help (12 ps changed nothing, 0 made it
64.8 ps). The report failed as it should on a copy with every second
leaf buffer cut to BUFx2 (139 ps of skew).

Not checked here: power and IR drop, which need the workload's
activity, and gate-level simulation. ASAP7 has no antenna rules, so
the antenna stage found nothing, and the ECO stage had nothing to do.
The kit ships no fakeram GDS, so the macros are empty cells in the GDS
and the decks take them as black boxes at their LEF pins.
