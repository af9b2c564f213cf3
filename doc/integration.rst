.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing needlefish_bf in the chip
.. ----------------------------------------------------------------------

========================================
needlefish_bf integration notes
========================================

1 Hand-off views
================

A release offers the four configurations below, on three layouts. For
a new chip, revision 4 and the derivative's revision 2 supersede
revisions 2 and 3 and the frozen derivative.

======================== ============================= ========== ===================
Configuration            Layout                        clk        Section
======================== ============================= ========== ===================
needlefish_bf_1250_r4    revision 4, ``build/r4``      1.25 GHz   1.5
needlefish_bf_r4         revision 4, ``build/r4``      1.0625 GHz 1.5
needlefish_bf_lp         power-recovered, ``build/lp`` 1.0625 GHz 1.4
needlefish_bf8_r2        derivative's revision 2,      1.0625 GHz 1.6
                         ``build/bf8_r2``
======================== ============================= ========== ===================

Each layout is delivered as the views below, where NAME is the layout's
name and DIR its build folder, and each configuration has its own pair
of constraints. ``make route views PRODUCT=NAME`` builds them from a
clean checkout. The abstract, the timing views, the pin order and the
hand-off constraints are also committed under ``views/``, each marked
as generated, and the sign-off run compares every committed view with
the one just built. GDS, netlist and parasitics are not committed.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            DIR/flow/needlefish_bf.final.gds
Scan-inserted netlist          DIR/views/NAME.v
Abstract                       views/NAME.lef
Timing views, SS, TT and FF    views/NAME.{slow,typical,fast}.lib
Parasitics                     DIR/views/NAME.spef
Constraints                    views/CONFIGURATION.{func,shift}.{SS,TT,FF}.sdc
Pin order                      views/NAME.pins.txt
============================== ==================================================

The cell inside every view, and the GDS's top cell, is
``needlefish_bf``, so one chip library holds one layout. The frozen
block (``needlefish_bf`` at both grades, with
``needlefish_bf_1250.{func,shift}.sdc`` for 1.25 GHz) is built in the
same way into ``build/flow`` and ``build/views``. Its routed DEF is the
reference to which revision 4 and the power-recovered layout hold their
ports, pins, pin order and outline. The frozen derivative's routed DEF
is the reference of the derivative's revision 2 in the same way.
Revisions 2 and 3 are not built by
``make``. Their scripts and patches stay in ``eco/r2`` and ``eco/r3``,
and the builds of sections 1.2 and 1.3 run at commit b661669.

Each timing view is written in a session with its own corner alone,
from constraints without the driving cells, so that the fast view keeps
the fast clock-to-output. The views rest on the hand-off parasitics,
which are extracted as at sign-off. ASAP7 has one set of RC rules, so
one parasitic file serves every corner. The views are compared with the
flat routed block at SS and FF in the func mode of each grade, and
every port group must agree within 5 ps. The frozen block's agreed
within 0.86 ps (``runs/13_grade_route``).

The hand-off constraints are plain SDC and read no other file. There
is one file for each mode and corner: ``CONFIGURATION.MODE.SS.sdc``
serves the slow corner, and ``.TT`` and ``.FF`` the typical and fast
ones. Their port delays count from a named register clock pin of the
layout (``-reference_pin``), so they serve flat timing of this netlist
with its parasitics, one corner to a session, as sign-off times the
block. Each file names the register that sign-off takes at its corner,
the one whose midway clock arrival lies nearest the mean. That register
differs by corner, and registers of one midway arrival differ by some
ps in their early and late arrivals, so one register for all three
corners left the port slacks up to 2.82 ps from sign-off's. Read at its
own corner, each file gives sign-off's port slacks to 0.00 ps in every
port group (``runs/38_handoff_corners``). A file read at another corner
does not: the FF file read at SS gave the stream setup 3.3 to 5.2 ps
from sign-off's. The frozen block, revisions 2 and 3 and the frozen
derivative keep one file for each mode from their releases, with the
figures given in their sections. Note the following when the
constraints are used.

- In the shift mode ``scan_en`` is held at 1, and the kit's Liberty of
  the clock gate then passes no clock edge in OpenSTA. The sign-off
  times the shift mode with copies of that Liberty in which the gate
  passes the clock, and the hand-off step writes the same copies
  (``scripts/free_gate_arcs.py``, into ``build/handoff/liberty``). A
  flat shift-mode analysis at the chip needs them, or the stream
  budgets have no path.
- ``rst_n`` and ``presetn`` are asynchronous. The constraints bound the
  wire to each synchronizer to one functional period (800 or 941 ps)
  without clock latency and take no hold check. The timing views give these inputs setup arcs that
  count the clock latency, and timed as synchronous inputs they read
  about 200 ps more slack than the bound leaves. The chip must keep the
  bound and treat both inputs as asynchronous.

1.1 The eight-lane derivative
-----------------------------

The derivative ``needlefish_bf8`` is delivered as the same views, built
from its own layout by ``make route views PRODUCT=needlefish_bf8`` into
``build/bf8/flow`` and ``build/bf8/views``. Its file names and Liberty
library names (``needlefish_bf8_slow``, ``_typical`` and ``_fast``)
carry the product. The cell inside every view, and the GDS's top cell,
stays ``needlefish_bf``: that is the cell that sign-off's DRC and LVS
read and that the abstract's FOREIGN names, so the files delivered are
those that were signed off. The two products are alternatives, and one
chip library holds one of them. The derivative has one grade, and its
files are listed below.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/bf8/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/bf8/views/needlefish_bf8.v
Abstract                       views/needlefish_bf8.lef
Timing views, SS, TT and FF    views/needlefish_bf8.{slow,typical,fast}.lib
Parasitics                     build/bf8/views/needlefish_bf8.spef
Constraints, 1.0625 GHz        views/needlefish_bf8.{func,shift}.sdc
Pin order                      views/needlefish_bf8.pins.txt
============================== ==================================================

The committed views come from the derivative's first-pass layout
(``runs/21_derivative_views``). Its timing views agreed with the flat
routed block within 1.53 ps at SS and FF in the func mode. Its hand-off
constraints differ from sign-off's port slacks by up to 2.41 ps at SS
(setup of the ``clk`` groups), 0.64 ps at TT and 0.21 ps at FF, for the
reason given above. The notes on the shift mode and the resets apply
unchanged.

1.2 Revision 2 of the four-lane block
-------------------------------------

Revision 2 adds the TRANSMIT interrupt (specification, section 11) to
the four-lane block by an ECO on release 1.1's routed database, and is
built by ``make route views PRODUCT=needlefish_bf_r2`` into
``build/r2/flow`` and ``build/r2/views``. No cell of release 1.1 moved,
and its outline, pins and pin order are unchanged, so a chip takes
revision 2 in place of release 1.1 without a floorplan change. A chip
takes the views below for revision 2. Their files and Liberty library
names (``needlefish_bf_r2_slow``, ``_typical`` and ``_fast``) carry the
revision, and the cell inside them stays ``needlefish_bf``, so one chip
library holds either release 1.1 or revision 2.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/r2/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/r2/views/needlefish_bf_r2.v
Abstract                       views/needlefish_bf_r2.lef
Timing views, SS, TT and FF    views/needlefish_bf_r2.{slow,typical,fast}.lib
Parasitics                     build/r2/views/needlefish_bf_r2.spef
Constraints, 1.25 GHz          views/needlefish_bf_1250_r2.{func,shift}.sdc
Constraints, 1.0625 GHz        views/needlefish_bf_r2.{func,shift}.sdc
Pin order                      views/needlefish_bf_r2.pins.txt
============================== ==================================================

The constraints of revision 2 are those of its frozen grade, and the
notes on the shift mode and the resets apply unchanged. Revision 2's
timing views agreed with its flat routed block within 0.86 ps at SS
and FF, and its hand-off constraints with sign-off's port slacks within
0.48 ps at SS, TT and FF in both grades (``runs/27_release``). The pclk chain
holds 101 flip-flops and the chain of the transmit toggle 907. The
layout carries 42 clusters of spare cells named ``spare_*``, with
inputs tied and outputs open, for a later metal-only change; their
flip-flops are in no chain. The eight-lane derivative does not carry
the interrupt: its ID reads revision 1, and IRQ_STATUS and IRQ_ENABLE
stay three bits wide.

1.3 Revision 3 of the four-lane block
-------------------------------------

Revision 3 adds IRQ_STATUS bit 4 OVERRUN (specification, section 12)
to revision 2 by a metal-only change: the cells and fill of revision 2
stay as placed, and only wiring and via masks change. Its outline,
pins and pin order are revision 2's, so a chip takes revision 3 in
place of revision 2, or of release 1.1, without a floorplan change. It
is built by ``make route views PRODUCT=needlefish_bf_r3`` into
``build/r3/flow`` and ``build/r3/views``, and a chip takes the views
below. The cell inside them stays ``needlefish_bf``, so one chip
library holds one of release 1.1, revision 2 and revision 3.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/r3/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/r3/views/needlefish_bf_r3.v
Abstract                       views/needlefish_bf_r3.lef
Timing views, SS, TT and FF    views/needlefish_bf_r3.{slow,typical,fast}.lib
Parasitics                     build/r3/views/needlefish_bf_r3.spef
Constraints, 1.25 GHz          views/needlefish_bf_1250_r3.{func,shift}.sdc
Constraints, 1.0625 GHz        views/needlefish_bf_r3.{func,shift}.sdc
Pin order                      views/needlefish_bf_r3.pins.txt
============================== ==================================================

The committed views are those of the recording runs at 27ee669
(``runs/29_r3_eco``), where ``rebuilt`` found all seven equal to the
built ones in both grades; the release run of release 1.4 built them
again from a clean clone and found all seven equal in every
configuration (``runs/30_release``). The
constraints of revision 3 are those of its frozen grade, and the notes
on the shift mode and the resets apply unchanged. The masks that
revision 3 changes, from a layer-by-layer comparison of its GDS with
revision 2's (``make r3-masks PRODUCT=needlefish_bf_r3``), are M1, V1,
M2, V2, M3, V3, M4, V4 and M5; no cell placement changes. The list is
committed as ``eco/r3/masks.txt``, and every rebuild's report must
equal it.

The OVERRUN register is the spare flip-flop ``spare_x1y0_sdff_0``,
which keeps its name. It is clocked from the pclk leaf net of
``irq_status[3]`` and stitched into the pclk chain right after that
register, so the chain runs ``irq_status[3]``, ``spare_x1y0_sdff_0``
and then ``irq_enable[3]``, which followed ``irq_status[3]`` in
revision 2.
The pclk chain holds 102 flip-flops, an even count, where revision 2's
101 inverted the shifted data, so scan patterns of revision 2 do not
carry over to that chain; ``build/r3/flow/scan_chains.txt`` gives each
chain's length. The other 15 chains are revision 2's. Of the 630 spare
cells, 15 are used and 615 left, as ``eco/r3/spare_map.tsv`` lists;
the unused spare flip-flops are still in no chain.

OVERRUN has no enable bit and does not drive ``irq``, so the chip's
interrupt wiring is that of revision 2. The eight-lane derivative
carries neither TRANSMIT nor OVERRUN: its ID reads 0x4E460108, and
IRQ_STATUS and IRQ_ENABLE stay three bits wide.

1.4 Power-recovered layout
--------------------------

``needlefish_bf_lp`` is a new layout of revision 4's function for the
1.0625 GHz grade alone, in which each SRAM macro's clock is gated by
its chip enable (specification, section 13). A chip takes it in place
of revision 3 or revision 4 at 1.0625 GHz without a floorplan change.
The outline with the notch, the pins, the pin order, the ports and the
cell name ``needlefish_bf`` are the frozen block's, which revisions 2
to 4 keep, and sign-off holds them to the frozen block's routed DEF.
The 1.25 GHz grade takes revision 4's layout (section 1.5). The layout
is built by ``make route views PRODUCT=needlefish_bf_lp`` into
``build/lp/flow`` and ``build/lp/views``, and a chip takes the views
below.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/lp/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/lp/views/needlefish_bf_lp.v
Abstract                       views/needlefish_bf_lp.lef
Timing views, SS, TT and FF    views/needlefish_bf_lp.{slow,typical,fast}.lib
Parasitics                     build/lp/views/needlefish_bf_lp.spef
Constraints, 1.0625 GHz        views/needlefish_bf_lp.{func,shift}.{SS,TT,FF}.sdc
Pin order                      views/needlefish_bf_lp.pins.txt
============================== ==================================================

The chip balances its clock to the block's mean insertion delay. The
clock of this layout is a new tree, held to revision 3's mean within
10 ps at SS and FF, so the router's 330 ps in the notch and the hold
margins there carry over. The clock report on the routed layout
(``make clock-report``) holds it to the bounds below, with revision 3's
figures from release 1.4's layout as the reference.

=================================== ============== ===========================
Figure                              Revision 3     Bound of this layout
=================================== ============== ===========================
Mean insertion delay, SS            261.3 ps       within 10 ps of revision 3
Mean insertion delay, FF            149.8 ps       within 10 ps of revision 3
Register skew, SS and FF            37.9, 28.3 ps  47.1 ps
Stream register off the mean        24.0, 17.9 ps  47.1 ps
SRAM clock pin off the mean         26.3, 24.0 ps  47.1 ps
=================================== ============== ===========================

A chip that balances to revision 3's figure loses up to 10 ps from the
port budgets of the stream interfaces, and gains it in hold at the
notch. Sign-off takes a hold margin of 10 ps at SS, TT and FF inside
the layout, for the 4 to 6 ps by which hold reads worse in the chip.

Scan has 16 chains as before, 15 on clk and the pclk chain, with the
chains ordered anew, so scan patterns of revision 3 do not carry over.
``build/lp/flow/scan_chains.txt`` gives each chain. With ``scan_en``
high every SRAM clock gate is open, so shift clocks every macro. The
layout carries 750 spare cells in 50 clusters, all unused
(``eco/lp/spare_map.tsv``), whose flip-flops are in no chain.

1.5 Revision 4 of the four-lane block
-------------------------------------

Revision 4 carries the event handshake (specification, section 14), so
that IRQ_STATUS.ERROR follows every count in ERRORS within the bound of
the interface specification, section 2.2. Its registers are revision
3's, and its ID reads 0x4E460404. It is a new layout of its RTL with
every setting of the frozen block, closed at 800 ps for both grades.
Its ports, pins, pin order and outline are the frozen block's, and
sign-off holds them to the frozen block's routed DEF, so a chip takes
revision 4 in place of release 1.1, revision 2 or revision 3 without a
floorplan change. It is built by ``make route views
PRODUCT=needlefish_bf_r4`` into ``build/r4/flow`` and
``build/r4/views``, and a chip takes the views below.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/r4/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/r4/views/needlefish_bf_r4.v
Abstract                       views/needlefish_bf_r4.lef
Timing views, SS, TT and FF    views/needlefish_bf_r4.{slow,typical,fast}.lib
Parasitics                     build/r4/views/needlefish_bf_r4.spef
Constraints, 1.25 GHz          views/needlefish_bf_1250_r4.{func,shift}.{SS,TT,FF}.sdc
Constraints, 1.0625 GHz        views/needlefish_bf_r4.{func,shift}.{SS,TT,FF}.sdc
Pin order                      views/needlefish_bf_r4.pins.txt
============================== ==================================================

The constraints of revision 4 are those of its frozen grade, and the
notes on the shift mode and the resets apply unchanged. The clock is a
new tree whose mean insertion delay is held within 10 ps of revision
3's (261.3 ps at SS, 149.8 ps at FF), so a chip balanced to revision 3
needs no change. Sign-off takes the hold margin of section 1.4.
The chains are ordered anew, so scan patterns of earlier revisions do
not carry over, and ``build/r4/flow/scan_chains.txt`` gives each
chain. The layout carries revision 2's spare clusters, 765 cells in 51
clusters named ``spare_*``, all unused (``eco/r4/spare_map.tsv``),
with inputs tied, outputs open and their flip-flops in no chain. The
interrupt wiring is that of revision 2.

1.6 The derivative's revision 2
-------------------------------

The derivative's revision 2 carries the event handshake at eight lanes.
Its ID reads 0x4E460208, and its registers are the frozen derivative's,
with IRQ_STATUS and IRQ_ENABLE three bits wide. It is a new layout of
its RTL with every setting of the frozen derivative, whose ports, pins,
pin order and outline it keeps, and sign-off holds them to the frozen
derivative's routed DEF. A chip therefore takes it in place of the
derivative without a floorplan change. It is built by ``make route
views PRODUCT=needlefish_bf8_r2`` into ``build/bf8_r2/flow`` and
``build/bf8_r2/views``, and a chip takes the views below.

============================== ==================================================
View                           File
============================== ==================================================
GDS                            build/bf8_r2/flow/needlefish_bf.final.gds
Scan-inserted netlist          build/bf8_r2/views/needlefish_bf8_r2.v
Abstract                       views/needlefish_bf8_r2.lef
Timing views, SS, TT and FF    views/needlefish_bf8_r2.{slow,typical,fast}.lib
Parasitics                     build/bf8_r2/views/needlefish_bf8_r2.spef
Constraints, 1.0625 GHz        views/needlefish_bf8_r2.{func,shift}.{SS,TT,FF}.sdc
Pin order                      views/needlefish_bf8_r2.pins.txt
============================== ==================================================

The constraints are the frozen derivative's, and the notes on the
shift mode and the resets apply unchanged. The clock is a new tree
whose mean insertion delay is held within 10 ps of the derivative's
(302.1 ps at SS, 170.9 ps at FF), with the SRAMs clocked ahead of their
feeders as in section 3.1. Sign-off takes the hold margin of section
1.4. The chains are ordered anew, so scan patterns of the
derivative do not carry over, and ``build/bf8_r2/flow/scan_chains.txt``
gives each chain.

2 Outline and pins
==================

The outline is an L in a box of 183.06 x 366.12 um (67,022 um2), with
the north-east quarter (91.53 x 183.06 um) notched for the network
router shared with the neighboring slice. The L covers 50,266 um2.

The input stream's pins lie on the notch's inner edges: ``in_data`` on
the horizontal inner edge over the sample memory, each column of four
banks taking its four 32-bit slices in bank order, and ``in_valid``,
``in_last``, ``in_ready``, ``clk`` and ``rst_n`` on the vertical inner
edge next to the notch corner. The router placed in the notch reaches
them from the notch side. The image stream leaves on the west edge
beside the image memory, and APB, the interrupt, ``pclk``, ``presetn``
and the scan ports on the south edge. Pins on vertical edges are on M4
or M6, on horizontal edges on M5 or M7, and all lie on the routing
tracks.

The derivative's outline is the same L in a box of 204.12 x 408.24 um
(83,330 um2), with the north-east quarter (102.06 x 204.12 um) notched;
the L covers 62,497 um2. Its pins keep the same edges and the same
order along each edge as release 1.0, at positions that follow its
outline, and its committed pin order is ``views/needlefish_bf8.pins.txt``.
Its abstract is built in the same way, with the obstructions of the
table below and the L as one OVERLAP polygon.

2.1 Abstract
------------

The abstract gives the block's size, ``CLASS BLOCK``, every signal pin
with its routed shape and the VDD and VSS straps on M7 as supply pins.
Its obstructions cover the L alone, and nothing lies in the notch on
any layer. The table below lists the obstructions by layer.

============================== ==============================================
Layer                          Obstruction
============================== ==============================================
M1 to M3, M6, M7               the whole L
M4, M5                         the whole L, less a hole at each notch pin
LVTN to SLVTP (implants)       the whole L
V0 to V6                       none, since M1 to M7 are closed
V7, M8, V8, M9, V9, Pad        none
OVERLAP                        the L, as one polygon
============================== ==============================================

The 517 notch pins (``in_data`` on M5, the other five on M4) are 0.2 um
deep and touch the edge. On the pin's own layer the obstruction is cut
back 0.096 um (two track pitches) from the pin's three inner sides,
which leaves the 0.072 um that the kit asks between a wide shape and a
wire landing on the pin. Along ``in_data`` the holes join into one
strip 0.296 um deep. Seventeen wires of other ``in_data`` nets end
inside it between pins. They stay covered, each by an obstruction of
its own width (0.024 um), so the router keeps the minimum spacing to
them. Every other layer stays closed above and below the pins, so a
notch pin is reached on its own layer along its track from inside the
notch. The abstract carries no antenna data.

2.2 Use in the chip
-------------------

The kit's technology LEF has its OVERLAP layer commented out. The
abstract was read back and placed beside a cell in the notch with the
kit's LEF and with a run-time copy in which the layer is defined
(``runs/08_abstract``). The table below gives the results.

======================================== ============================ ============================
Case                                     Kit's technology LEF         Copy with OVERLAP defined
======================================== ============================ ============================
Reading the abstract                     warning ODB-0176, the L is   the L is kept as two
                                         dropped, the other           OVERLAP boxes
                                         obstructions are kept
``check_placement``, cell in the notch   overlap with the block       clean
OpenROAD ``detailed_placement``          cell moved out of the notch  cell stays
Layout tool's legalizer                  cell moved out of the notch  cell moved out of the notch
Cell placed FIRM in the notch            stays                        stays
======================================== ============================ ============================

In the same run OpenROAD's detailed router joined cells in the notch to
``clk`` and ``in_data[0]`` without a violation, and its grid generator
ran M8 and M9 straps across the block and the notch with 421 V7 vias
onto the M7 supply pins. OpenROAD's reader drops every obstruction that
follows an undefined layer, so the abstract states the L last. The chip
must do the following:

- Define the OVERLAP layer (``LAYER OVERLAP``, ``TYPE OVERLAP``) in a
  run-time copy of the technology LEF, so that the placement checks
  see the L and not the box.
- Legalize the router's cells in the notch with OpenROAD's
  ``detailed_placement``, or place them FIRM before running the layout
  tool named in ``tools/README.rst``, whose legalizer keeps cells out of
  the whole box.
- Route to each notch pin on the pin's own layer from the notch.
- Keep M8 and M9 for its own supply grid, which may cross the block and
  the notch freely, and join the block's M7 supply pins from M8 through
  V7 as section 4 describes.

3 Clocks and timing
===================

``clk`` enters at the notch corner and feeds one tree, which also
clocks the SRAM macros. Every level but the register nets has the
double-width rule, and the tree routes on M5 to M7. The block has one
layout for both grades, closed at 800 ps, so the figures below, from
the project's clock report on the routed block (``runs/13_grade_route``),
hold for both. The budgets are 5% of the 800 ps period.

========================== ========== ========== ==========
Figure                     SS         FF         Budget
========================== ========== ========== ==========
Mean insertion delay       261.3 ps   149.8 ps   350, 200 ps
Register skew              37.9 ps    28.3 ps    40 ps
Stream registers off mean  24.0 ps    17.9 ps    40 ps
SRAM clock pins off mean   26.3 ps    24.0 ps    40 ps
========================== ========== ========== ==========

The port budgets count from the mean clock arrival at the registers,
so a top that balances its own clock to the block's insertion delay
meets them. Input and output stream ports are registered next to the
pins. Of each period, 800 ps or 941 ps by grade, 330 ps are left to
the router on the input stream and 470 ps on the image stream, and
4.5 ns of 10 ns on APB. The hand-off constraints of each grade are in
``views/``: ``needlefish_bf_1250.{func,shift}.sdc`` for 1.25 GHz and
``needlefish_bf.{func,shift}.sdc`` for 1.0625 GHz. Those of revision 4
and the power-recovered layout, one file for each mode and corner, are
listed in sections 1.4 and 1.5.

``pclk`` is asynchronous to ``clk``. Crossings inside the block are
synchronized and need no exception at the top. ``rst_n`` and
``presetn`` may be asserted asynchronously, and each is synchronized in
its own domain. Each must stay low for at least two rising edges of
its own clock, which must run.

3.1 The eight-lane derivative
-----------------------------

The derivative's tree also starts at the notch corner, at its 941 ps
period. Its SRAMs are clocked ahead of the registers that feed them
(specification, section 10.5), so its SRAM clock pins are held to no
later than their earliest feeding register and to no more than 100 ps
before the registers' mean, not to the registers' skew bound. The
figures below are from the project's clock report on its routed block
(``runs/20_derivative_closure``).

=================================== ========== ========== ===========
Figure                              SS         FF         Bound
=================================== ========== ========== ===========
Mean insertion delay                302.1 ps   170.9 ps   357, 204 ps
Register skew                       41.2 ps    23.6 ps    47.1 ps
Stream registers off mean           9.4 ps     7.9 ps     47.1 ps
SRAM clock pins after their feeders -33.9 ps   -15.6 ps   0 ps
SRAM clock pins before the mean     77.9 ps    45.8 ps    100 ps
=================================== ========== ========== ===========

The port budgets are those of the 1.0625 GHz grade, counted from the
mean arrival at the registers, and its hand-off constraints are
``views/needlefish_bf8.{func,shift}.sdc``. Those of the derivative's
revision 2 are listed in section 1.6.

4 Power
=======

The supplies are VDD and VSS. The block's top grid is on M7, with
straps 0.544 um wide, VDD and VSS in pairs, and the straps of each net
5.4 um apart (``flow/settings.tcl``). They are exposed as pins, and are
the same as in release 1.0. Below them, M6 pairs lie on the chip's feed
rows, and M5 straps cover every SRAM. The block uses no M8 or M9, and
the chip's M8 straps cross it and drop vias onto the M7 straps.

The block's static IR analysis takes its supply from fixed feed points
on M7, which ``scripts/power_sources.py`` writes into
``signoff/needlefish_bf.power.toml``. They lie on every second M7 strap
of each net, 10.8 um apart across the block, and every 43.2 um along
the straps, where the chip's M8 straps of that net are assumed. The
chip's own drop to the feed points adds to the block's, so the
requirements' 3% per rail is shared between the two levels. The block
is held to 3% less the chip grid's share at a stated current, and the
chip's grid must keep to the rule below, which is that of release 1.0.

========================= ================================================
Item                      Rule for the chip grid
========================= ================================================
Layer                     M8 straps of each net, with V7 vias onto the
                          block's M7 supply pins
Pitch along the straps    43.2 um or less for each net, on the points of
                          the feed table
Vias across the block     on every second M7 strap of each net, 10.8 um
                          apart or closer
Drop it may add           0.71% of the supply (5.0 mV) on VDD and 0.76%
                          (5.3 mV) on VSS at the feed points, at release
                          1.0's full-rate current (164.1 mW)
========================= ================================================

4.1 Share of the drop by configuration
--------------------------------------

The chip grid's drop grows in proportion to the block's current, from
0.76% on VSS at 164.1 mW on the workload at TT. Each configuration
states the current up to which its bound holds, and its block drop is
held to 3% less the chip grid's share on VSS, the larger, at that
current. The bounds are listed below.

================================= ========== =============== ===========
Configurations                    Current    Chip grid, VSS  Block bound
================================= ========== =============== ===========
1.0625 GHz: the frozen block,     172 mW     0.80%           2.2%
revisions 2, 3 and 4
1.25 GHz: the frozen block,       205 mW     0.95%           2.05%
revisions 2, 3 and 4
power-recovered layout            130 mW     0.60%           2.35%
derivative and its revision 2     215 mW     1.00%           2.0%
================================= ========== =============== ===========

The locked limits of each configuration hold the block bound, with the
current as a goal, and no configuration repeats either as a goal of its
own. A chip grid that adds more than the rule of section 4 allows, or
a block that draws more than its stated current, can take the sum over
3%.

At the 1.25 GHz grade the frozen block draws 200.1 mW at TT (the
release run), 1.220 times release 1.0's 164.1 mW, so the unchanged chip
grid adds 6.1 mV (0.87%) on VDD and 6.5 mV (0.92%) on VSS. The drops of
the release run are listed below.

============== ============ ============ ============== ==============
Grade          Power at TT  Block VDD    Chip grid VDD  Sum, VDD / VSS
============== ============ ============ ============== ==============
1.25 GHz       200.1 mW     1.71%        0.87%          2.58 / 2.56%
1.0625 GHz     170.5 mW     1.46%        0.74%          2.20 / 2.18%
============== ============ ============ ============== ==============

The block's worst point is grid bank 0, midway between two feed rows,
where 95% of the drop lies on the M7 straps. A chip grid that adds more
at the feed points, or fewer feed points, takes the 1.25 GHz grade over
the 3% limit.

4.2 The eight-lane derivative
-----------------------------

The derivative ``needlefish_bf8`` has its own outline, 204.12 x
408.24 um (83,329.9 um2), and its own feed points, written by
``scripts/power_sources.py`` from its grid into
``signoff/needlefish_bf8.power.toml``: the same rows every 43.2 um and
every second M7 strap of each net, 135 points a net. The chip grid rule
above is unchanged. On the workload at TT the closed derivative draws
193.4 mW (``runs/20_derivative_closure``), 1.178 times release 1.0's
current, so the chip grid adds 0.84% (5.9 mV) on VDD and 0.90%
(6.3 mV) on VSS.

The block's own drop is held to 3% less the larger share. The bound is
taken at 215 mW, 11% over the first pass's current, which left room
for closure: the VSS share is then 1.00%, and the block keeps to
2.00%. The derivative's locked limits hold both (``ir_drop_pct`` at
most 2.0, ``power_mw`` at most 215), with the die area at most
83,330 um2. Closure took 3,407 hold buffers out and changed the
current by less than 0.1 mW. The drops of the closed layout are listed
below.

============== ============ ============ ============== ==============
Layout         Power at TT  Block drop   Chip grid      Sum
                            VDD / VSS    VDD / VSS      VDD / VSS
============== ============ ============ ============== ==============
Derivative     193.4 mW     1.45 / 1.56% 0.84 / 0.90%   2.29 / 2.46%
============== ============ ============ ============== ==============

The derivative's block drop is 0.44 points under its bound.

5 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted with ``scan_en`` high at up to 100 MHz on
both clocks. Chains 0 to 14 hold the ``clk`` flip-flops (906 or 907
each) and chain 15 the ``pclk`` flip-flops. Every scan flip-flop of the
kit drives only its inverted output, so a chain of odd length inverts
the shifted data; ``build/flow/scan_chains.txt`` gives each chain's
length. ``scan_en`` must be 0 in operation.

6 Estimates and what was not run
================================

The notes rest on the items below, which were estimated or not run.

======================================= ================================================
Item                                    Status
======================================= ================================================
SRAM timing                             Typical-only views of the kit with a 10%
                                        derate, so paths through macros are estimates
SRAM power, IR drop and total power     Rest on the stated full-rate macro powers
                                        (2, 1.5 and 6 mW at 1.0625 GHz, and 2.36,
                                        1.77 and 7.06 mW at 1.25 GHz), which are
                                        estimates
SRAM layout                             Black boxes in the GDS, in DRC and in LVS,
                                        since the kit ships no macro layout
Chip-level timing                       Not run. The timing views were compared with
                                        the flat block at block level only
Chip placement in the notch             Not run. Each abstract was read back alone
                                        into a small chip with a cell in the notch
Chip grid and its drop                  Not run. The rule of section 4 is derived
                                        from the block's analysis
======================================= ================================================
