.. ----------------------------------------------------------------------
.. 35_mended_layouts.rst
.. Layouts of revision 4, the derivative's revision 2, lp
.. ----------------------------------------------------------------------

=========================
35 Layouts with the mend
=========================

The event handshake changes RTL, so every product that carries it is
laid out anew: revision 4 (``make route PRODUCT=needlefish_bf_r4``,
``build/r4``), the derivative's revision 2 (``PRODUCT=needlefish_bf8_r2``,
``build/bf8_r2``) and the power-recovered layout on revision 4's RTL
(``PRODUCT=needlefish_bf_lp``). Each keeps the frozen layout's ports,
pins, pin order and outline, and sign-off checks them under [frozen]
against the frozen block's DEF (release 1.1's digest 3a8d5e45, rebuilt
by ``make frozen-reference``) or the derivative's (release 1.2's
8ec2f6ec, ``make frozen-reference-bf8``). Revisions 2 and 3 are no
longer built. Each route took under three minutes at eight threads.
The figures below are those of the layout tool's own timer unless a
row says otherwise.

.. image:: img/r4_route_01.png
   :width: 150

Revision 4 at 800 ps
====================

With the frozen block's settings, revision 4's netlist (53,473 cells)
came out of the repair behind the tree at -104.4 ps at SS and routed at
-52.0 ps. The missed ends were the lanes' k-product registers
(``k3_part_9``, ``k2_part_9``) and the image read registers
(``u_image_mem.img_data``), each about 50 ps short. The repair's log
said why it stopped::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed. Fewer steps were taken, ...

The same netlist before the mend (revision 3's RTL) had routed at
+19.4 ps, and the frozen block at +27.6 ps, so the miss comes from
where this placement left those paths, not from the handshake's few
cells. The repair behind the tree now runs at high effort with 20
times the area for each per cent of the period (``repair_reach`` in the
layout hooks, ``repair_area_per_period`` in the settings). Two settings
were tried on the same placement:

=============================== =============== ============== ============
Repair behind the tree          After the tree  Global route   Routed
=============================== =============== ============== ============
default                         -104.4 ps       -80.4 ps       -52.0 ps
area weight 20, close reachable -52.7 ps        not run        not run
high effort, area weight 20     -35.3 ps        +0.8 ps        +11.7 ps
frozen block, default           -46.3 ps        not recorded   +27.6 ps
=============================== =============== ============== ============

In the routed layout the clock report then put sample bank 3's clock
pin 40.0 ps before the registers' mean at SS, over the 40 ps bound by
less than 0.05 ps. Its buffer stands beside its leaf and is fed one
level above it. Two changes of the tree were tried and dropped, since
each moved the whole layout: choosing each SRAM's level from estimated
arrivals (skew 45.6 ps, one pin 50.8 ps off) and hanging bank 3 on its
leaf's own input (skew 43.5 ps). The routed design now resizes that one
buffer in the ECO stage (``eco_resize``), which left every other cell
in place:

=================== ================ ================ ================
Bank 3's buffer     Bank 3 at SS     Worst SRAM pin   Register skew
=================== ================ ================ ================
BUFx8 (as built)    -40.0 ps         40.0 ps, FAIL    38.7 ps
BUFx6f              -43.3 ps         43.3 ps, FAIL    38.7 ps
BUFx4               -23.0 ps         39.3 ps (bank 7) 38.7 ps
=================== ================ ================ ================

The own checks of ``make own-checks PRODUCT=needlefish_bf_r4`` passed:
16 chains shift (the pclk chain has 102 flops), the clock report at SS
(mean 262.2 ps, 0.9 ps off revision 3's 261.3 ps) and FF (153.7 ps, 3.9
ps off 149.8 ps), SLVT 5.5% of cells, the abstract, notch and outline
checks, and the views within 5 ps of the routed block at SS and FF.
Revision 2's spare clusters give 765 cells in 51 clusters, all listed
unused in ``eco/r4/spare_map.tsv``.

Hold margin
===========

The ECO stage now repairs hold on the routed design to 12 ps in all
three layouts (``eco_hold_margin``), since routing took the 10 ps left
by the repair behind the tree down to about 9 ps at sign-off in the
power-recovered layout of release 1.4. A route of the power-recovered
layout on revision 3's RTL with this margin read +14.2 ps as sign-off's
worst hold (``signoff run ... --only slack``), against +8.7 ps before.

=================== =============== =============== ===============
FF hold             Routed          After the ECO   Hold buffers
=================== =============== =============== ===============
Revision 4          +10.8 ps        +14.5 ps        5,586
Power-recovered     +10.3 ps        +14.6 ps        5,356
Derivative's rev. 2 +11.2 ps        +12.3 ps        4,662
=================== =============== =============== ===============

Power-recovered layout and derivative
=====================================

The power-recovered layout on revision 4's RTL routed at +42.1 ps at
SS with its settings unchanged. Its clock report holds revision 3's
mean within 4.1 ps at SS and 1.6 ps at FF, with skew 34.8 ps, and 1,839
hold buffers stand at SRAM inputs (at most 2,872). It has 750 spare
cells in 50 clusters, and ``eco/lp/spare_map.tsv`` was listed again
from the new DEF.

The derivative's revision 2 routed at +41.7 ps at SS, with skew 42.0
ps. Its mean insertion delay is 292.1 ps at SS, exactly 10.0 ps under
the frozen derivative's 302.1 ps, which is on the bound of its own
check, and 172.8 ps at FF (1.9 ps off 170.9 ps). Global route leaves 8
edges over their adjusted capacity, all with free tracks, as the
frozen derivative's 10 (``bf8_crowding``).

Not run here
============

No gate-level simulation was run outside sign-off. The chip-level
effect of the new layouts (a top timed with their views) was not run.
