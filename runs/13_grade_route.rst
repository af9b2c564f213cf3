.. ----------------------------------------------------------------------
.. 13_grade_route.rst
.. Layout at 800 ps: grid, clock tree, scan order and hold buffers
.. ----------------------------------------------------------------------

==============================================
13 Layout of the 1.25 GHz grade
==============================================

The RTL of 082bd71 was laid out at 800 ps with the stages of release
1.0 and one more, and the layout was signed off in both grades
(``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit 8ad0ff9,
whose layout commits 01cb342 to 2a08ee8 leave unchanged). The
changes below were each judged on a full route of the same netlist,
which the flow repeats exactly at its fixed eight threads in about two
minutes.

.. image:: img/route_02.png
   :width: 150

1 Power grid
============

The grade's current moves the block's own drop over its bound.
Timed with the workload at 800 ps, the first layout of the new RTL drew
201.0 mW and dropped 2.46% on VSS (2.35% on VDD) at sample bank 4,
against 2.05% (``goals``). The drop map of release 1.0 showed where it
arises:

- About 90% of the drop at the worst macro lay on the M7 straps
  themselves (14.4 of 16.0 mV). A fed strap is at 0 mV at its feed
  point and at 11 to 14 mV between feed rows, and the straps without a
  feed point carried almost nothing, because the nearest M6 pair lay 2
  to 3.4 um off each feed row.
- Below M7, one or two thin M5 straps served each 8.4 um wide sample
  macro.
- With the new netlist, a cluster of logic at (140.2, 131.5) um lost
  8 mV along 3.7 um of M1 and M2 rail between the last M5 strap and a
  macro halo.

Three changes answer these, with the M7 pins and the feed points as
they were: an M6 pair 0.544 um wide on each feed row, so that a feed
point's current spreads at once into the other M7 straps (the regular
M6 pairs move 2.7 um off the rows); M5 straps 0.216 um wide every
2.7 um over each SRAM, joined to its M4 pins and to M6, every 1.35 um
over the grid banks, which lie midway between two feed rows; and the
core's M5 straps at 2.7 um instead of 5.4 um.

============================== ================ ================
Figure                         Grid of 1.0      New grid
============================== ================ ================
Drop at 800 ps, VDD / VSS      2.35 / 2.46%     see section 5
Global-route capacity          5,302,360        5,080,497 (-4.2%)
Detailed-route wire length     560,830 um       565,458 um
Router violations              0                0
============================== ================ ================

The capacity was lost mostly on M5 (10.9%). Global route ends with no
edge short of tracks; 107 edges exceed the adjusted capacity by 116
tracks, all with free tracks.

2 Clock tree
============

At 800 ps the register skew budget is 40 ps (5% of the period). The
tree builder balanced the tree to 9 to 14 ps with its own estimate,
and routing added 25 to 30 ps, mostly on the gated branches of the
image memory in the top of the west arm (14 to 28 ps after the mean).
The skew at SS from ``make clock-report`` on each full route of the
new RTL is listed below.

============================================== ========== ============
Tree                                           Grid       Skew at SS
============================================== ========== ============
M4 to M7, rule on half the levels (release 1.0) 1.0       38.3 ps
the same, setup repaired to 25 ps              1.0        41.1 ps
M5 to M7                                       1.0        33.9 ps
M6 to M7                                       1.0        32.3 ps
M6 to M7, rule on every level                  1.0        26.8 ps
M6 to M7, rule on every level                  new        41.1 ps
M4 to M7, rule on every level                  new        40.5 ps
M5 to M7, rule on every level                  new        37.9 ps
M5 to M7, every level, gates ICGx3             new        45.0 ps
============================================== ========== ============

The double-width rule on every level and the upper layers both cut
the spread that routing adds, but the new grid's M6 feed pairs crowd
M6, so M5 to M7 serves best with it. That tree is taken. It meets the
budget by 2.1 ps, which is less margin than release 1.0 had (4.4 ps at
its own budget), so the margin stays open. Stronger clock gates, a
sink cluster of 30 um at most, and BUFx16f in the tree made the skew
worse (45.0, 46.4 and 40.3 ps; the last two on the grid of 1.0 with
the tree on M6 and M7), and -max_skew 10 in place of 20 changed
nothing. The tree builder made no copies of the gates when allowed to.
The runs on the grid of 1.0 came before the grid change, on the same
netlist.

3 Scan order and hold buffers
=============================

The hold repair keeps its 10 ps margin at SS and FF, for the 4 to 6 ps
by which hold reads worse in flat chip timing. The hold buffers of
release 1.0's layout were classed by the pins at the end of their
chains (``python3 scripts/hold_buffers.py DEF``), and their causes read
in a timer session on that layout:

====================== ============ ============ ==================================
Pins served            Release 1.0  800 ps       Cause
====================== ============ ============ ==================================
SRAM inputs            3,006        2,872        the SRAMs' 50 ps hold, and 19 ps of
                                                 clock derate of which common-path
                                                 credit returns only 4 ps
scan inputs (SI)       2,731        397          hops between flops of different
                                                 clock leaves
D behind ``in_data``   1,343        1,078        minimum input delay 0 at the mean
                                                 clock arrival, against capture on
                                                 the late arrival
other register pins    468          900          register to register, more
                                                 registers in the new RTL
all                    7,548        5,247
share of cells         12.7%        8.1%
====================== ============ ============ ==================================

On release 1.0's layout the SRAM clock pins of the 256x32 banks arrive
within 1.3 ps of the registers' mean early arrival at FF, so their
offset is not the cause. A trial on that layout that moved each SRAM's
clock buffer one tree level up, to clock it about 11 ps earlier, saved
only 250 buffers and cost 14 ps of setup, and was not kept. The SRAM hold need is set by the macros' view, and
the ``in_data`` hold need by the port budget, which the chip sets.

The scan hops were the cause that the block can remove. The chains are
stitched by location before the tree, and 8,619 of 13,683 hops joined
flops on different clock leaves, whose common-path credit is about
8 ps against 22 ps of early and late spread. A new stage,
``flow/scan_reorder.tcl``, re-orders each chain after the tree so that
the flops of one leaf are consecutive, with the same flops, ends and
lengths in each chain. On the netlist of 082bd71 with the grid of 1.0,
929 hops then crossed leaves, the scan-input hold buffers fell from
3,337 to 352 and all hold buffers from 7,780 to 5,253, and the scan
wire fell from 48,556 to 40,912 um. Scan shift passes on all 16 chains of the routed netlist
(``make scan-sim``).

4 Setup and the Vt mix
======================

The repair after global route now aims at 25 ps of setup, since setup
moved by 10 to 25 ps between global route and extraction in these runs.
SLVT is allowed wherever the repair needs it. The repair took it on the
lane products, the delay unit's sums, the image adder and the
``img_ready`` tree, 3,640 cells or 5.6% (``scripts/vt_share.py``),
against the 32% cap. Synthesis with 60 ps more setup uncertainty or
with its high effort changed the routed slack by less than the
run-to-run spread of these layouts and was not kept.

5 Sign-off
==========

Both configurations signed off on the one layout, run side by side by
``make signoff``, each in its own folder::

    SIGNOFF PASS needlefish_bf_1250: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS needlefish_bf: 30 passed; not applicable: frozen, antenna, levels, record
    pass  2 runs read the same 3 layout files

``record`` wrote the figures of this run into ``runs/signoff.csv``
(``--record``). The figures of the two runs are listed below.

============================== ======================== ========================
Figure                         1.25 GHz                 1.0625 GHz
============================== ======================== ========================
Setup at SS, func              +29.6 ps                 +170.6 ps
Hold at SS, TT, FF             +25.4, +15.4, +9.3 ps    +25.4, +15.4, +9.3 ps
Port skew at SS (of 40, 47 ps) 24.7 ps                  24.7 ps
Static drop VDD / VSS          1.71 / 1.63%             1.46 / 1.39%
Drop bound                     2.05% (goal)             3%
Power at TT, workload          200.1 mW                 170.5 mW
Mutants, all and control       29 of 30, 18 of 20       29 of 30, 19 of 20
Faults                         6 of 6                   6 of 6
============================== ======================== ========================

The worst setup path of both grades runs from ``img_ready`` to an image
output register: 6 cells and 167.5 ps, 28.6 ps of wire over 182 um, to
the 128 data inputs that the port selects. The least hold slack, +9.3 ps
at FF, is a scan input of a lane register, within the 10 ps that the
repair kept. The project's own checks passed: scan shift on all 16
chains, the clock report (register skew 37.9 ps at SS), the floorplan
and chains, the SLVT share (5.6%), the reset simulation, the gather
latency, the abstract, the outline and pins against release 1.0 and
the timing views of both grades (within 0.86 ps of the flat block).

The hand-off constraints missed their 1 ps bound in both grades: their
port slacks agree with sign-off's within 1.14 ps, at SS hold::

    FAIL: func SS stream hold: sign-off 32.54, hand-off 33.67

Each file names one reference register for all three corners, the one
whose arrivals lie nearest those of the register that each corner takes
alone, and on this tree the best such register lies 1.51 ps from them.
Moving the delays by the middle of each register's distance (1.22 ps)
and choosing the register by the distance of its port slacks measured in
a three-corner session (2.8 ps in that session's timer) did worse, so
the first rule stays and the miss is open.
