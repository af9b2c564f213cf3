.. ----------------------------------------------------------------------
.. 24_spares.rst
.. Spare cell clusters for revision 2
.. ----------------------------------------------------------------------

=====================================
24 Spare cell clusters for revision 2
=====================================

Revision 2 of the four-lane block is a placement-preserving ECO on its
routed database. Its session reads ``17_final.odb``, removes the
fillers, adds the revision's cells and then sources
``eco/r2/spares.tcl``, which adds the spare clusters, before it routes
the new nets and puts the fill back. ``make spares`` tried the script
on a copy of the routed design rebuilt from commit 19b0480 (release
1.2's layout), in ``eco/r2/spares_trial.tcl``, which stands in for that
session. Sign-off was not run.

1 Clusters
==========

Every cluster holds the 15 RVT cells below. The kit's Liberty has no
MUX2 in any Vt, so no mux is placed, and the AO22 with one of the
cluster's inverters makes one. Each kind's inputs are tied to the level
of its lower TT leakage, by the cluster's own TIEHI or TIELO on the nets
``spare_tie_<cluster>_hi`` and ``_lo``. Outputs are left open, and the
flip-flop's CLK, D, SE and SI are tied like any other input.

====== ====================== ===== ======
Kind   Master                 Count Tie
====== ====================== ===== ======
sdff   SDFHx1_ASAP7_75t_R     1     high
xor2   XOR2xp5_ASAP7_75t_R    1     high
ao22   AO22x1_ASAP7_75t_R     1     high
aoi21  AOI21xp5_ASAP7_75t_R   1     high
oai21  OAI21xp5_ASAP7_75t_R   1     low
buf    BUFx2_ASAP7_75t_R      1     low
nand2  NAND2xp5_ASAP7_75t_R   2     low
nor2   NOR2xp33_ASAP7_75t_R   2     high
delay  HB1xp67_ASAP7_75t_R    1     low
inv    INVx1_ASAP7_75t_R      2     high
tiehi  TIEHIx1_ASAP7_75t_R    1     output
tielo  TIELOx1_ASAP7_75t_R    1     output
====== ====================== ===== ======

The grid points are 22.68 um apart in x (420 sites) and 30.24 um in y
(112 rows), and each has a 16.2 x 8.1 um window. Points within 5.4 um
of the die edge or the notch are dropped. A window takes only sites
that are free once the fill is out and that no placed cell, macro halo
(2 um), placement blockage or signal shape on M1, V1 or M2 reaches;
vias with a cut on V2 count too, since they land on M2. Each cell then
goes to the free position nearest its grid point. No other cell is
moved and no legalizer runs.

2 Result
========

The trial's lines and the report's totals were::

    trial: 519993 fillers removed
    trial: spares took 1.4 s, 90 tie nets
    trial: spares tied, unwired and no other cell moved
    trial: 0 router violations, 0 wiring faults, 0 tie nets unrouted
    clusters 45 of 66 grid points, 21 without room for one
    cells    675
    area     59.049 um2

The 675 cells are 1.04% of the block's 64,640 standard cells besides
taps and fill. Of the 21 points without a cluster, 20 lie on a macro
and one (x7y5, beside the notch) does not, and none of them has enough
free sites in its window. A cluster's cells span 1.8 x 2.4 um at the median. The
widest, x5y3, spreads over 15.9 um along the channel between two sample
SRAM columns. The report lists every cluster's grid point and the box
of its cells.

Leakage is taken from the TT Liberty in the tied state, with the
flip-flop's stored value equally likely high or low
(``eco/r2/spare_report.py``). The table below compares the first
version, which tied the NAND2 and OAI21 high and the rest low, with
the final tie levels.

=================================== ============ ========== ============
Version                             Clusters     Cells      Leakage (TT)
=================================== ============ ========== ============
First, square 22.68 um grid         44           660        49.4 nW
Tie levels of lower leakage         44           660        37.4 nW
Final, 22.68 x 30.24 um grid        45           675        38.2 nW
=================================== ============ ========== ============

The square grid left the image SRAM channel without a spare, because
its points there fell on the macros' halos and were dropped. A point on
a macro is now kept when its window reaches free rows, which puts six
clusters in that channel, and the wider y pitch keeps the count near
1%.

.. image:: img/spares_01.png
   :width: 240

3 Checks
========

The trial fails on an untied spare input, a connected output (a tie
cell's aside), a spare under a signal shape on M1, V1 or M2, or any
other cell moved, and then on a router violation or an unrouted tie
net after it routes the tie nets. ``make spares-negative`` planted a
spare inverter over the first signal wire on M2 and left one NAND2
input open, and the trial failed on each::

    bad input, wire: trial: FAIL spare_x0y0_inv_0 under the wiring of _000001_
    bad input, open: trial: FAIL spare_x0y0_nand2_0/B not tied

The chain check (``scripts/check_floorplan.py --chains``) leaves flops
named ``spare_*`` out and says why. Its output on the routed DEF is
unchanged, and ``make spare-chains`` passed the DEF with spares::

    skip  45 spare flops (spare_*) need no chain: their inputs are tied and a change that takes one stitches it in
    pass  every scan flop in one chain (13699 of 13699)
    floorplan check passed

With one spare flop renamed, ``make spare-chains-negative`` saw the
check fail::

    bad input, unchained flop: FAIL  every scan flop in one chain (13699 of 13700)

The spares were not timed or signed off, and their leakage was not read
back from the power tool. The trial's session is a stand-in, so the
revision's own script must still be run with the spares in it.
