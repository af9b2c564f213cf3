.. ----------------------------------------------------------------------
.. 15_derivative_synthesis.rst
.. First synthesis and outline of the eight-lane derivative
.. ----------------------------------------------------------------------

===============================================
15 First synthesis of the eight-lane derivative
===============================================

The derivative ``needlefish_bf8`` is the RTL of release 1.1 with
``LANES`` = 8, set by ``NF_LANES`` in ``needlefish_bf8.json``. It was
synthesized at the slow corner under its own constraints (941 ps) with
``make synth PRODUCT=needlefish_bf8`` (commit 2d0ce38), and its
outline was derived by the floorplan stage with no box width given
(``flow/floorplan.tcl``, which writes ``build/bf8/flow/outline.txt``).

Before any derivative file fed a stamp, the four-lane netlist was
synthesized again from the edited top. It came out byte for byte as
release 1.1's (dd060199), so the define changes nothing at 4 lanes.

1 Cell count
============

The counts of the synthesis log are listed below beside the plan's
estimate and the four-lane block.

=============================== ========= ========= ============= ===============
Netlist                         Target    Cells     Registers     Cell area (um2)
=============================== ========= ========= ============= ===============
four-lane, release 1.1          800 ps    53,816    13,699        26,093
four-lane, for comparison       941 ps    52,458    13,699        25,923
eight-lane derivative           941 ps    82,924    20,369        30,599
plan's estimate at 8 lanes      800 ps    85,000    -             -
=============================== ========= ========= ============= ===============

The derivative has 2,076 cells (2.4%) fewer than the estimate, which
is no large difference. The estimate added release 1.1's pipelining at
its 800 ps count, while the derivative is synthesized at 941 ps: the
four-lane RTL at 941 ps gives 2.5% fewer cells than at 800 ps, which
accounts for the whole difference. Sign-off's size check counts
82,811 cells of the 170,000 planned.

2 Outline
=========

The floorplan stage sizes the box from the cell area after the scan
flops replace the plain ones and from the macros, at 52% utilization
over the L, which is three quarters of a W x 2W box, and rounds W up
to the 0.54 um step of two rows and ten sites. The macros alone would
need 177.08 um.

=============================== ================ ================
Figure                          Four-lane        Derivative
=============================== ================ ================
Cell area after scan            9,204.5 um2      14,197.0 um2
Macro area                      18,234.5 um2     18,234.5 um2
W from the area                 187.56 um        203.91 um
W fixed                         183.06 um        204.12 um
Box                             183.06 x 366.12  204.12 x 408.24
Die area                        67,021.9 um2     83,329.9 um2
L area                          50,266.4 um2     62,497.5 um2
Utilization over the L          54.6%            51.9%
=============================== ================ ================

The four-lane box was fixed from release 1.0's netlist, so its 1.25
GHz netlist stands at 54.6%. The derivative's box is fixed at
204.12 um in ``flow/needlefish_bf8.settings.tcl``, with the same 56%
ceiling, and the floorplan check holds the placed design to both.
