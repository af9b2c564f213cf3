.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing needlefish_bf in the chip
.. ----------------------------------------------------------------------

========================================
needlefish_bf integration notes
========================================

1 Hand-off views
================

The block is delivered as the views below, built from a clean checkout
by ``make route views`` into ``build/flow`` and ``build/views``. None
of them is committed; each is rebuilt from the RTL, the constraints and
the layout scripts.

============================== ================================================
View                           File
============================== ================================================
GDS                            build/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/views/needlefish_bf.v
Abstract                       build/views/needlefish_bf.lef
Timing views, SS, TT and FF    build/views/needlefish_bf.{slow,typical,fast}.lib
Parasitics                     build/views/needlefish_bf.{slow,typical,fast}.spef
Constraints by mode            build/views/sdc/needlefish_bf.{func,shift}.sdc
Pin order                      build/views/needlefish_bf.pins.txt
============================== ================================================

Each timing view is written in a session with its own corner alone,
from constraints without the driving cells, so that the fast view keeps
the fast clock-to-output and no arc counts a driver twice. ASAP7 has
one set of RC rules, so the three parasitic files are equal. Paths
through the SRAM macros rest on the kit's typical-only views with a 10%
derate, and their figures are estimates.

2 Outline and pins
==================

The outline is an L in a box of 183.06 x 366.12 um (67,022 um2), with
the north-east quarter (91.53 x 183.06 um) notched for the network
router shared with the neighboring slice. The L covers 50,266 um2. The
abstract closes the notch with obstructions on every layer, so the
router's wiring in the notch cannot reach the block except at its pins.

The input stream's pins lie on the notch's inner edges: ``in_data`` on
the horizontal inner edge over the sample memory, each column of four
banks taking its four 32-bit slices in bank order, and ``in_valid``,
``in_last``, ``in_ready``, ``clk`` and ``rst_n`` on the vertical inner
edge next to the notch corner. They are meant to abut the router's own
pins; a top-level wire into the notch is not possible. The image stream
leaves on the west edge beside the image memory, and APB, the
interrupt, ``pclk``, ``presetn`` and the scan ports on the south edge.
Pins on vertical edges are on M4 or M6, on horizontal edges on M5 or
M7, and all lie on the routing tracks.

3 Clocks and timing
===================

``clk`` enters at the notch corner and feeds one tree, which also
clocks the SRAM macros. The project's clock report on the routed block
gives the figures below.

========================== ========== ==========
Figure                     SS         FF
========================== ========== ==========
Mean insertion delay       261 ps     149 ps
Register skew              46.2 ps    27.4 ps
Stream registers off mean  31.2 ps    16.6 ps
========================== ========== ==========

The port budgets count from the mean clock arrival at the registers,
so a top that balances its own clock to the block's insertion delay
meets them. Input and output stream ports are registered next to the
pins: 330 ps of each 941 ps period is left to the router on the input
stream, 470 ps on the image stream, and 4.5 ns of 10 ns on APB.

``pclk`` is asynchronous to ``clk``. Crossings inside the block are
synchronized and need no exception at the top. ``rst_n`` and
``presetn`` may be asserted asynchronously, and each is synchronized in
its own domain.

4 Power
=======

The supplies are VDD and VSS, with the block's top grid on M7 (straps
0.544 um wide on a 10.8 um pitch, VDD and VSS in pairs), exposed as
pins. The block uses no M8 or M9. The chip's M8 straps must cross the
block and drop vias onto the M7 straps; the IR analysis of the block
assumes M8 straps of each net every 43.2 um with vias on every second
M7 strap of that net. A coarser chip grid raises the block's drop.

5 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted with ``scan_en`` high at up to 100 MHz on
both clocks. Chains 0 to 14 hold the ``clk`` flip-flops (738 or 739
each) and chain 15 the ``pclk`` flip-flops. Every scan flip-flop of the
kit drives only its inverted output, so a chain of odd length inverts
the shifted data; ``build/flow/scan_chains.txt`` gives each chain's
length. ``scan_en`` must be 0 in operation.
