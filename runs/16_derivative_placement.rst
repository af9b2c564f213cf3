.. ----------------------------------------------------------------------
.. 16_derivative_placement.rst
.. Placed classes of the derivative and the wider image channel
.. ----------------------------------------------------------------------

==============================================
16 Placement of the eight-lane derivative
==============================================

The derivative was placed at 941 ps on its fixed outline with the
four-lane stages and settings, its own box aside (commit 1585b02 with
a 14 um image channel, then the same with 28 um). Placed timing is the
layout tool's at SS with placement parasitics, scan flops, clock gates,
5% OCV and the 30 ps uncertainty, from ``make place
PRODUCT=needlefish_bf8``. The classes are those of
``scripts/slack_classes.tcl`` on the detailed-placed stage.

1 First placement, 14 um image channel
======================================

One endpoint missed, and the class table held one class::

    class                        endpoints  worst_ps  cells  cell_ps  wire_ps  max_fanout  rvt lvt slvt  hops_um
    u_image_mem.g_unit[*].total  1          -23.7     24     742.8    18.0     3           0   0   24    155.0

The path runs from the word to add to (``previous``) through the 33-bit
adder to ``total``, all SLVT, with 155 um of hops. At 8 lanes the image
memory has two units, so the 14 um channel between the image columns
holds twice the read-modify-write of the four-lane block, and the
placer spread the adder's cells along the channel to find room. The
same run, routed, showed the channel crowded: global routing left no
edge short of tracks, but 18 edges over their adjusted capacity (the
share of tracks that the layer adjustments leave to the global
router), all in the channel between y = 233 and 263 um, on vertical
edges. The detailed router left no violation,
with setup +65.5 ps at SS and hold +2.4 ps at FF, under the 10 ps
margin.

2 Fix
=====

The north arm is 102.06 um wide, 17.6 um more than the image block
with a 14 um channel. That width went to the channel, which is now
28 um (``image_channel`` in ``flow/needlefish_bf8.settings.tcl``); the
right column's east edge stands 6.5 um from the notch, a gap that the
macro stage blocks. No RTL changed.

3 Second placement, 28 um image channel
=======================================

No endpoint missed: the worst placed slack is +17.1 ps. The classes
within 5% of the period (47 ps) are listed below, 107 endpoints in
18 classes, of which the worst eight. Vt gives the cells as
RVT/LVT/SLVT, and hops the Manhattan length of the path in um.

==================================== ===== ====== ===== ======== ====== ====== ========= ===== ============
Class (end register)                 Ends  Worst  Cells Cells ps Wire   Fanout Vt        Hops  Binds
==================================== ===== ====== ===== ======== ====== ====== ========= ===== ============
delay ``leg_6``                      5     17.1   20    781      6      26     13/4/3    54    depth, fanout
lane ``k1_part_9``                   30    17.6   25    803      2      21     3/8/14    21    logic depth
lane ``k2_part_9``                   15    23.9   24    737      2      6      3/9/12    23    logic depth
lane ``k3_pair_10``                  4     25.4   20    744      2      3      15/5/0    22    depth, RVT
lane ``sine_part_2``                 13    26.8   22    723      2      10     3/9/10    21    logic depth
lane ``k1_pair_10``                  2     31.7   21    742      2      3      16/5/0    21    depth, RVT
delay ``left_9``                     1     34.4   19    746      2      4      13/4/2    20    depth, RVT
image adder ``total``                2     35.5   20    711      8      5      0/6/14    54    logic depth
==================================== ===== ====== ===== ======== ====== ====== ========= ===== ============

The picture shows the detailed-placed registers of the second run
coloured by unit (``scripts/unit_map.py``, 0.64 um a pixel, the macros
in light grey and the notch in dark grey): the image memory's in purple
up the 28 um channel, each lane in its own colour in the elbow, the
delay unit's in green beside the grid banks, and the gather and
sample-bank registers in red and yellow in the south-east arm, with the
unpacker's in cyan under the notch.

.. image:: img/bf8_units_01.png
   :width: 160

The image adder moved from -23.7 to +35.5 ps, with 54 um of hops in
place of 155. The lanes' slice products and the delay unit now lead,
as in the four-lane block, bound by logic depth with under 7 ps of
wire. Placed timing at SS is thus within 5% of the period with margin,
and the run went on to the clock tree and routing (``17_derivative_first_pass``).

4 Before and after
==================

The two runs are compared below, each at the stage named.

======================================= ================ ================
Figure                                  14 um channel    28 um channel
======================================= ================ ================
Placed, worst setup at SS               -23.7 ps         +17.1 ps
Placed, failing endpoints               1                0
Global route, over adjusted capacity    18 edges         55 edges
Detailed route, violations              0                0
Routed, setup at SS                     +65.5 ps         +41.6 ps
Routed, hold at SS and FF               +12.9, +2.4 ps   +30.6, +11.3 ps
======================================= ================ ================

Neither run had an edge short of tracks at global route. The wider
channel did not end the crowding there: the edges over adjusted
capacity moved to the middle of the channel (x = 44 to 58 um, y = 263
to 303 um), with four more in the south-east arm, and rose to 55, since
the placer fills the wider channel to the same density. The detailed
router resolves them, as it resolves the four-lane block's 107, but
less crowding in the channel is the next step before closure. The routed setup margin fell by 24 ps while hold at FF rose
above the 10 ps margin. Unchecked here: the hold margin at SS and FF
after routing is the layout tool's, not sign-off's, which is in the
first full pass.

5 Target density, judged at global route
========================================

After the first full pass, the channel's crowding was traced to the
placer's target density, which lets the channel fill to 0.65 while the
elbow stays below it. The derivative was placed and routed globally
again in a scratch checkout with lower targets, all else as in the
second placement. The detailed route was run at 0.60 alone.

============== ==================== ================== ====================
Target density Edges over adjusted  Setup at SS after  Routed hold at FF,
               capacity             global route       setup at SS
============== ==================== ================== ====================
0.65 (as run)  55                   +36.5 ps           +11.3, +41.6 ps
0.60           2                    +29.1 ps           +9.5, +38.3 ps
0.58           5                    +35.8 ps           not routed
0.55           10                   +35.6 ps           not routed
============== ==================== ================== ====================

The crowding does not fall in step with the target, no run had an
edge short of tracks, and at 0.60 the
routed hold at FF drops under the 10 ps margin, so the layout of the
first full pass keeps 0.65. A target density of the derivative's own,
with hold repaired to the margin after routing, is left to closure.

