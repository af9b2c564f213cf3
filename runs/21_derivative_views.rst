.. ----------------------------------------------------------------------
.. 21_derivative_views.rst
.. Hand-off views of the eight-lane derivative
.. ----------------------------------------------------------------------

==========================================
21 Hand-off views of the derivative
==========================================

The derivative's hand-off views were built from its first-pass layout
(``runs/17_derivative_first_pass``) by the targets that build the
four-lane views, and checked by the same checks against its recording
sign-off run (``build/signoff/needlefish_bf8``). No layout stage was
rerun, and sign-off was not run.

1 Change
========

The view targets name their files after ``PRODUCT``, and
``flow/views.tcl`` names each Liberty library after the product and
corner (``needlefish_bf8_slow``). The cell inside every view stays
``needlefish_bf`` (``MACRO``, ``FOREIGN`` and the Liberty cell), since
that is the GDS's top cell that DRC and LVS read. ``make own-checks``
now runs the abstract, outline and view checks for either product, and
``make signoff`` builds the views and checks each grade's hand-off
constraints against its run.

The abstract's bad copies were placed at four-lane coordinates. They
are now placed from the product's box width W and from the first pin
on the notch's horizontal edge: a 1 um M3 square at the notch's centre
(3W/4, 3W/2), a 1 um M8 strip over the L at x = W/4, and a cover
0.26 um deep over that pin. The four-lane cover is unchanged, and the
square and the strip moved within the notch and the L.

``scripts/check_notch_placement.tcl`` is new. It reads the abstract
alone beside the kit's technology and cell LEFs, with the OVERLAP layer
added to the technology in memory, places an inverter in the notch of
a chip that holds the block, and requires a clean placement check and
no move by the legalizer. A second inverter moved into the L must then
be found overlapping the block. OpenROAD runs it, since the layout tool
cannot add a layer to the technology. A first version placed two
inverters in the notch, and OpenROAD's padding check then flagged the
block although its overlap check found nothing. With one inverter the
placement check was clean at each of five places in the four-lane
notch (read with the run-time technology copy of ``08_abstract``), and
at the notch's centre in both abstracts with the layer in memory.

The derivative's outline reference ``tests/outline/needlefish_bf8.txt``
was written from its views as committed in e9470aa, with the command
given in the Makefile.

2 Results
=========

The views and checks were run with::

    make views PRODUCT=needlefish_bf8
    make view-check view-check-negative PRODUCT=needlefish_bf8
    make handoff-check handoff-check-negative PRODUCT=needlefish_bf8
    make abstract-negative notch-placement notch-placement-negative PRODUCT=needlefish_bf8
    make update-views PRODUCT=needlefish_bf8
    make outline-check outline-check-negative PRODUCT=needlefish_bf8
    make own-checks PRODUCT=needlefish_bf8

``make views`` took 85 s. The views were then removed and built again,
and every file equalled the committed one. ``make own-checks`` passed,
and every bad input in it failed. Its first run merged the GDS again
from the routed DEF, and it was repeated after the notch check took its
final form (51 s).

2.1 Timing views
----------------

The timing views agreed with the flat routed block within 1.53 ps in
the func mode, as the table below shows in ps.

============ ======= ======= ========== ======= ======= ==========
Port group   SS flat SS view Difference FF flat FF view Difference
============ ======= ======= ========== ======= ======= ==========
stream setup 287.13  285.68  -1.46      440.33  438.80  -1.53
stream hold  91.82   92.61   +0.79      36.15   36.95   +0.80
image setup  114.48  114.34  -0.14      248.86  248.56  -0.30
image hold   92.21   92.21   -0.00      41.62   41.63   +0.01
apb setup    4256.47 4256.41 -0.05      4736.73 4736.79 +0.06
apb hold     45.20   45.16   -0.04      18.24   18.07   -0.17
irq setup    5007.04 5006.69 -0.34      5110.98 5110.64 -0.35
irq hold     136.31  136.38  +0.07      59.35   59.53   +0.18
============ ======= ======= ========== ======= ======= ==========

2.2 Hand-off constraints
------------------------

Both files read alone with no warning in OpenROAD and in the layout
tool, and the reference sessions reproduced sign-off's worst slacks and
all 364 output port slacks. The ``clk`` reference register is
``u_compute.u_grid_mem.read_data[177]$_DFFE_PP_/CLK``, at most
1.015 ps from each corner's own choice. The check failed at SS::

    func SS: ... output ports alone within 2.409 ps of sign-off
      stream  setup  sign-off    266.64  hand-off    269.05  difference  +2.41  FAIL
      stream  hold   sign-off     66.41  hand-off     68.42  difference  +2.01  FAIL
    FAIL: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

The largest differences of the func mode by corner are listed below,
and the shift mode gave the same. The APB and ``irq`` groups agree
within 0.02 ps at every corner.

====== =============== ===============
Corner Largest, setup  Largest, hold
====== =============== ===============
SS     2.41 ps         2.01 ps
TT     0.64 ps         0.30 ps
FF     0.04 ps         0.21 ps
====== =============== ===============

At SS every ``clk`` group is off by the same 2.41 ps in setup and
2.01 ps in hold, and the hand-off parasitics equal sign-off's SPEF
below the header. The miss therefore lies in the one reference
register that serves all three corners, as in the four-lane block
(1.14 ps).

2.3 Abstract
------------

The abstract holds 517 notch pins and keeps 39 shapes of other nets
covered in their holes (16 in the four-lane abstract). It was read
back in the abstract step and alone::

    read-back: 204.12 x 408.24 um, 767 pins, obstructions LVTN 2 LVTP 2 RVTN 2 RVTP 2 SLVTN 2 SLVTP 2 M1 2 M2 2 M3 2 M4 12 M5 76 M6 2 M7 2
    abstract check: pass
    notch: u_notch at 153.090 306.180 um, beside: u_beside at 206.118 102.060 um
    pass  the placement check is clean with a cell in the notch
    pass  the legalizer leaves the cell in the notch
    L: u_beside at 51.030 102.060 um
    pass  a cell in the L overlaps the block

The abstract step gave the ODB-0176 warning on the undefined OVERLAP
layer, as for the four-lane abstract.

2.4 Outline and pins
--------------------

The built views passed against the reference::

    pass  size in um (1): 204.120 408.240
    pass  layer and rectangles of 767 pins: 840 shapes, 75 on supply pins
    pass  pin order: 765 rows in the reference's order
    outline check: passed

2.5 Bad inputs
--------------

Each bad input failed, with the lines below.

============================ ==================================================================
Bad input                    Failure
============================ ==================================================================
Typical view as slow         7 port group slacks differ by more than 5.0 ps
Constraints copied           couldn't read file "constraints/needlefish_bf.common.sdc"
Closed abstract              notch, M8, notch pins and OVERLAP checks fail
M3 square in the notch       no obstruction inside the notch: 1 found, M3 153.09 306.18 154.09
                             307.18
M8 strip over the L          1 found, M8 51.03 0 52.03 204.12
Cover on in_data[0]          1 pins blocked, in_data[0] by M5 103.16 203.86 103.36 204.12
No OVERLAP polygon           the OVERLAP shapes (0) cover exactly the L
Unknown statement            unknown statement in MACRO needlefish_bf: PROPERTY lifetime 10
No OVERLAP, notch placement  u_notch overlaps u_block, and the legalizer moves it to x = 204.12
in_data[0] moved 0.144 um    pin in_data[0]: M5 103.392 203.920 ..., reference M5 103.248 ...
in_data[0] and [1] swapped   pin order line 135 and 136
Cut LEF                      no END LIBRARY or no SIZE
============================ ==================================================================

3 The four-lane views
=====================

The four-lane view files were removed and rebuilt with ``make views``
after the change, once before the derivative's views were committed and
once at the end. Each equalled the committed file (``cmp``), as listed
below with the first digits of its SHA-256.

============================== ================
File                           SHA-256
============================== ================
needlefish_bf.slow.lib         3f614e16fadbfd7f
needlefish_bf.typical.lib      43ea32b374c5ebf7
needlefish_bf.fast.lib         af53e9c5b5b569b0
needlefish_bf.lef              d12c2c728f07d22f
needlefish_bf.pins.txt         b3c0df96126f8bf0
needlefish_bf_1250.func.sdc    7a73073a20db6cff
needlefish_bf_1250.shift.sdc   d40da99b6a77ceb2
needlefish_bf.func.sdc         3200771cee423828
needlefish_bf.shift.sdc        a2d126d490298319
============================== ================

``view-check`` and ``view-check-negative`` passed in both grades with
their earlier figures (within 0.86 ps), and ``abstract-negative``,
``notch-placement``, ``notch-placement-negative``, ``outline-check``
and ``outline-check-negative`` passed. The hand-off comparison of the
four-lane grades was not rerun, since its files and commands are
unchanged.

4 Open and not run
==================

- The derivative's hand-off constraints differ from sign-off by up to
  2.41 ps at SS, against the project's 1 ps. The bound was kept, and
  the miss stays open.
- The views come from the first-pass layout and are to be written
  again from the closed one.
- ``make signoff PRODUCT=needlefish_bf8`` was not run, so sign-off has
  not compared the committed views with a build. No chip-level timing,
  placement or grid was run for either product.

4 Views of the closed layout
============================

.. image:: img/bf8_route_02.png
   :width: 160

The closed layout whose views are handed off (0.9 um a pixel).

The derivative's layout was closed afterwards (``20_derivative_closure``),
and its views were built again from it in a folder of their own
(``make views PRODUCT=needlefish_bf8``, 80 s) and committed with
``make update-views PRODUCT=needlefish_bf8`` (commit 79de874). The pin
order is unchanged; the abstract, the three timing views and the two
hand-off SDCs changed with the layout. The checks were run again, the
hand-off check against the closed layout's sign-off run
(``HANDOFF_RUN`` and ``PATHS_RUN`` set to that run's folder).

- Timing views against the flat block: within 0.88 ps at SS and FF in
  every port group (image hold at FF, -0.88 ps); the typical view
  handed over as the slow one fails in 7 groups.
- Hand-off constraints: the ``clk`` reference register is now
  ``u_image_mem.g_macro[1].read_register[181]$_DFF_P_/CLK``, at most
  0.823 ps from each corner's own choice, and every group of both modes
  agrees with sign-off within 0.926 ps at SS, 0.060 ps at TT and
  0.258 ps at FF; the check passes::

      func SS: ... output ports alone within 0.926 ps of sign-off
        stream  setup  sign-off    305.72  hand-off    306.64  difference  +0.93  pass
        stream  hold   sign-off     61.85  hand-off     62.53  difference  +0.68  pass
      func TT: ... output ports alone within 0.060 ps of sign-off
      func FF: ... output ports alone within 0.258 ps of sign-off

  The copied constraints still fail to read alone.
- Abstract, notch placement and outline: each passes, and each bad
  copy fails with the lines of section 2.5 (the M5 obstructions now
  number 66, against 76).

The miss of section 2.2 belonged to the first pass's layout and its
reference register; on the closed layout, which is the one handed off,
the check passes, so no open item stands for it.
