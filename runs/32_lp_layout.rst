.. ----------------------------------------------------------------------
.. 32_lp_layout.rst
.. Layout of the power-recovered product and its clock
.. ----------------------------------------------------------------------

======================================================
32 Layout of the power-recovered product and its clock
======================================================

``needlefish_bf_lp`` is a new layout of revision 3's function for the
1.0625 GHz grade, with each SRAM macro's clock gated by its chip enable
(specification, section 13). ``make route PRODUCT=needlefish_bf_lp``
synthesizes the patched RTL at 941 ps and runs the four-lane block's
stages into ``build/lp/flow``. The whole target takes under two minutes
at eight threads. The layout of this record is that of commit 35c50a0,
with the clock figures of ``make clock-report`` on the routed design.
Excerpts are in ``runs/excerpts/32_lp_layout.txt``.

1 Gate at the nearest leaf
==========================

The first layout placed each gate and its pin buffer beside the leaf
buffer nearest to the macro's clock pin, as the ungated block places
its buffer, and hung the gate on one of five tree nets above that
leaf, the one whose placement arrival came nearest the register mean.
With the tree builder's own sink clusters the tree had 9 to 10 levels
and 325 to 334 ps at placement, against 7 to 8 levels and 281 to 296
ps for the frozen block, whose tree revision 3 keeps.

The cluster size was read from the clock tree stage alone on the same
placement. Clusters of 12 to 56 sinks gave 7 to 8 levels, and 40 gave
the earliest tree, 286 to 298 ps. The clock gate clones, a longer
buffer distance and a lower aim for the slew changed nothing, and
ignoring the delay behind the design's own gates left 220 ps of skew.
Clusters of 40 became the layout's setting.

Routed, that layout missed three clock bounds at SS: the mean was
292.1 ps, 30.8 ps off revision 3's 261.3 ps, the register skew was
67.5 ps, and sample bank 9's clock pin was 126.9 ps before the mean.
The gates hung on the upper levels stood beside far leaves, so each
hung a long stub on a trunk net, which delayed every register under it
and left the timer's view of the placement far from the trials'.

2 Gate beside the pin
=====================

Each gate and its pin buffer now stand beside the macro's clock pin,
near the flip-flop of the enable, and a feed buffer beside the driver
of the chosen tree net drives the wire to the gate, as the derivative
feeds its macros (``flow/sram_gates.tcl``). The trials then agreed
with the routed design, and the chosen levels put every pin within
17 ps of the mean at placement.

The spare clusters of revision 2 were then added in free sites of the
legal placement: 735 cells in 49 clusters, 64.3 um2, with 17 grid
points left without room. The clock figures of the routed layout are
below, beside revision 3's from release 1.4's layout.

=================================== ============ ============ ============ ===========
Figure                              Leaf, SS     Pin, SS      Pin, FF      Bound
=================================== ============ ============ ============ ===========
Mean insertion delay                292.1 ps     270.7 ps     154.7 ps     350, 200 ps
Off revision 3's mean               30.8 ps      9.4 ps       4.9 ps       10 ps
Register skew                       67.5 ps      36.0 ps      21.7 ps      47.1 ps
Stream register off the mean        42.2 ps      13.4 ps      10.5 ps      47.1 ps
SRAM clock pin off the mean         126.9 ps     41.6 ps      19.5 ps      47.1 ps
=================================== ============ ============ ============ ===========

The pin furthest from the mean at SS is sample bank 12's, 41.6 ps
early, whose nearest leaf is 84 um from its pin. Revision 3's figures
are 26.3 ps at SS and 24.0 ps at FF for the same pin.

3 Layout
========

The table gives the layout tool's figures of the final stage.

================================ ==================== ====================
Figure                           Revision 3           Power-recovered
================================ ==================== ====================
Synthesized cells                53,449               52,408
Cells without fill and taps      65,373               62,965
SLVT share                       5.6%                 5.4%
Hold buffers                     5,247                5,178
Hold buffers at SRAM inputs      2,872                2,422
Setup at SS, 941 ps              n/a                  +39.7 ps
Hold at SS and FF                n/a                  +28.0, +10.9 ps
Router violations                0                    0
================================ ==================== ====================

Global route left 81 gcell edges over their adjusted capacity, each
with free tracks, as the frozen block's did, and the detailed router
cleared them. The hold-buffer count at the SRAM inputs is checked
against revision 3's 2,872 by ``make lp-hold-count``.

.. image:: img/lp_route_01.png
   :width: 320

4 Not checked here
==================

The mean at SS uses 9.4 ps of the 10 ps allowed, and the margin was
not widened. The layout tool's timing is not the sign-off's, which the
recording run gives (``runs/33_lp_record``).
