.. ----------------------------------------------------------------------
.. 02_placement.rst
.. First placement on the L floorplan
.. ----------------------------------------------------------------------

==========================================
02 First placement on the L floorplan
==========================================

The first full-size netlist (``LANES`` = 4) was placed with ``make
place``: floorplan, pins, macros, taps, power grid, scan swap, global
placement, scan stitching and detailed placement, in about 40 s on 8
threads. The outline was computed from the synthesized cell area after
scan at 52% utilization over the L.

================================= ==================
Figure                            Value
================================= ==================
Box                               182.52 x 365.04 um
Die area                          66,627 um2
L area                            49,970 um2
Cell area after scan              7,711 um2
Macro area                        18,235 um2
Utilization over the L            51.9%
Scan chains                       15 x 729 to 730 clk flip-flops, 1 x 96 pclk
SLVT share after placement        3.4% of cells
================================= ==================

.. image:: img/placement_01.png
   :width: 240

The floorplan check passed on the placed design (die, notch, halos,
blocked gaps, pins and layers, macro orientation, chains), and failed
as it should on a copy with ``clk`` moved to the south edge.

Setup at SS in ``func``, with scan flip-flops, clock gates, 5% OCV and
30 ps uncertainty, ideal clocks and placement parasitics, is listed
below for two RTL commits.

============ ========= ========== ==========================================
RTL commit   WNS (ps)  TNS (ps)   Worst path
============ ========= ========== ==========================================
9f8a5ec      -14.2     -25.6      lane 3 ``d_8[10]`` to ``k2_part_9[61]``, a
                                  ripple of 8 FAx1 carries in the first
                                  product stage
d99bfe3      -33.0     -559.7     ``img_ready`` to the image output register
                                  enables: 8 inverters of fanout tree, then
                                  OA332 and AO21 into SDFHx1
============ ========= ========== ==========================================

Both are within the 47 ps (5% of the period) that the placement stage
is allowed. The second path is the input budget of ``img_ready``
(941 - 470 - 30 = 441 ps) spent on a fanout tree to 130 enables. The
image memory was changed at 70d9133 so that ``img_ready`` reaches only
the clock gate of the output register and a few counters, which removes
that tree; the next placement shows the result.
