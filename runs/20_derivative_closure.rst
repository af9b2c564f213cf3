.. ----------------------------------------------------------------------
.. 20_derivative_closure.rst
.. Closure of the eight-lane derivative: hold buffers, crowding, repair
.. ----------------------------------------------------------------------

=========================================
20 Closure of the eight-lane derivative
=========================================

The derivative's first pass (``17_derivative_first_pass``, layout of
commit 1585b02) signed off with +45.8 ps of setup at SS, hold +10.6 ps
at FF, 7,632 hold buffers and 55 global-route edges over their
adjusted capacity. This record takes the classes that it left open one
at a time. Each attempt below was a change of the flow or of the
derivative's settings, run from the first pass's placed database
(stages 1 to 9 unchanged) in a folder of its own, at the flow's 8
threads, through GDS in about 80 s. Figures are the layout tool's, at
the final stage with the routed extraction, unless a line says
otherwise; sign-off's figures of the adopted layout are in section 5.
The shift-mode item is closed in ``19_path_sessions``.

The adopted layout is built by commit 886d279 (``make route
PRODUCT=needlefish_bf8``); its picture is below (0.9 um a pixel).

.. image:: img/bf8_route_02.png
   :width: 160

1 Hold buffers
==============

1.1 Cause
---------

``scripts/hold_buffers.py --by-macro`` on the first pass's routed DEF
put 4,619 of the 7,632 hold buffers at SRAM inputs, and 2,441 of those
on the image macros' write data. The four-lane layout, on the same 24
macros, has 172 there::

    bus fakeram7_256x256     wd_in          2441 buffers    (four-lane: 172)
    bus fakeram7_256x32      wd_in          1635 buffers    (four-lane: 2070)
    macro u_image_mem.g_macro[0]            670 buffers
    macro u_image_mem.g_macro[1]           1206 buffers

``scripts/macro_feeds.tcl`` reads each SRAM's clock arrival against the
registers whose paths start at its inputs. At FF, after the tree and
before repair (``10_scan_order``), the upper image macros were clocked
60 ps after their earliest feeding register, and the far sample column
25 to 40 ps after; the hold slack at their inputs followed the offset
almost ps for ps::

    feeds macro                                clock     mean earliest  regs     hold
    feeds u_image_mem.g_macro[0]               258.5    196.1    195.0   266    -78.1
    feeds u_image_mem.g_macro[1]               254.4    196.1    195.0   266    -72.8
    feeds u_compute.u_sample_mem.g_bank[8]     227.0    190.6    187.6    42    -57.4
    feeds u_compute.u_sample_mem.g_bank[12]    227.9    192.7    191.0    42    -55.1
    feeds u_compute.u_sample_mem.g_bank[3]     175.7    188.2    186.2    42     -0.3

The tree stage gave each SRAM a buffer at the nearest leaf buffer that
drives registers, fed one level above it. Both kinds of macro have
their clock pin at one end of a pin edge, far from the logic: the
upper image macros' pins sit at the die's north edge, 92 and 96 um
from the nearest leaf, and the far sample banks' 46 to 58 um. So each
of those buffers drove a long wire into a 25 fF pin, and clocked its
macro late.

1.2 Attempts
------------

Each attempt kept what the one before showed. The setup and hold
columns are the final stage's at SS and FF.

=== ================================================ ====== ====== ====== ====== =========
No. Change                                           Hold   At     Setup  Hold   Register
                                                     bufs.  SRAMs  SS     FF     skew SS
=== ================================================ ====== ====== ====== ====== =========
-   first pass                                       7,632  4,619  +41.6  +11.3  36.3
1   buffer beside the pin, feed moved up the tree    4,348  687    +41.2  +11.8  54.0
    until 30 ps before the earliest feeder
2   as 1, with a second buffer at the feeding net's  6,850  3,527  +35.7  +11.0  -
    driver; three levels, 10 ps lead
3   as 2, four levels, 30 ps lead                    4,927  1,395  +37.9  +11.7  42.9
4   as 2, five levels, 30 ps lead                    4,672  948    +32.2  +11.2  37.3
5   as 4, hold repair kept off setup under 25 ps     4,671  948    +41.9  +11.1  36.8
=== ================================================ ====== ====== ====== ====== =========

- Attempt 1 met the buffer aim but failed the register skew limit
  (47.1 ps): the long wires to the pins hung on upper tree nets and
  made the registers under them late (latest register
  ``u_image_mem.second_half[79]`` at 335.5 ps, against 317.3 at the
  first pass).
- Attempt 2 puts the long wire behind a buffer of its own at the
  feeding net's driver, so a tree net carries only one more input. The
  two buffers in series made each level 10 to 20 ps later than in
  attempt 1, and three levels left the upper image macros 15 to 16 ps
  after their feeders at SS.
- Attempts 3 and 4 let the choice reach four and five levels. At five,
  the upper image macros take the fifth (-30 and -27 ps at SS),
  counting the nearest leaf's own input net as the first; in the
  adopted layout ten macros take the third, eleven the fourth and
  three the fifth.
- Attempt 4 lost setup at SS: global route's repair took the worst
  path from +32.6 to +22.2 ps. The path runs through the image adder
  into ``u_image_mem.g_unit[1].total[262]``; the image macros' earlier
  read data into the same registers asked for hold buffers there, and
  hold repair with the default setup margin of 0 put them on the
  adder's path. Attempt 5 gives the derivative's hold repair
  ``-setup_margin 25`` (``hold_repair_options``), and global route's
  repair then ends at +36.2 ps.

1.3 Adopted
-----------

Attempt 5, with the padding of section 3 and the ECO margin of
section 4, is commit b533300 with 886d279. Its counts, against the
first pass::

    hold buffers: 4225 of 94133 cells without fill and taps (4.5%)   (7632 of 97460)
      sram         623 buffers                                        (4619)
      scan         674 buffers                                        (549)
      in_data     1712 buffers                                        (1781)
      register    1216 buffers                                        (683)

At FF on the routed layout every SRAM is clocked 15.6 to 49.5 ps
before its earliest feeding register, and the worst hold slack at any
SRAM input is +23.4 ps (``macro_feeds.tcl`` on ``17_final`` with the
routed SPEF). Both aims are met: 623 SRAM-input buffers against the
four-lane block's 2,872, and 4,225 in all against 6,000. The register
class grew by 533, most on the read side of the image macros, whose
data now arrive earlier.

The clock report (``make clock-report PRODUCT=needlefish_bf8``) holds
the derivative's SRAMs to this plan: each clock pin no later than its
earliest feeder, and no more than 100 ps before the registers' mean
(the write side had at least 367 ps of setup room at the macro inputs
at the first pass). It passes at SS and FF::

    pass register skew, latest less earliest          41.2 ps  limit   47.1 ps
    pass SRAM clock pin after its earliest feeder    -33.9 ps  limit    0.0 ps
    pass SRAM clock pin before the mean               77.9 ps  limit  100.0 ps
    pass register skew, latest less earliest          23.6 ps  limit   47.1 ps   (FF)
    pass SRAM clock pin after its earliest feeder    -15.6 ps  limit    0.0 ps   (FF)
    pass SRAM clock pin before the mean               45.8 ps  limit  100.0 ps   (FF)

and fails on each bad input of ``make clock-negative
PRODUCT=needlefish_bf8``::

    bad input, weak_sram_clock: FAIL SRAM clock pin after its earliest feeder     34.1 ps  limit    0.0 ps
    bad input, sram_on_root: FAIL SRAM clock pin before the mean              200.7 ps  limit  100.0 ps

Register skew at SS rose from 36.3 to 41.2 ps (limit 47.1), with
``u_compute.u_gather.bank_word[39]`` the latest register at 325.1 ps.

2 Crowding
==========

2.1 Cause
---------

The first pass's 55 edges lay in the image channel and west of the
sample array. With the hold buffers of section 1 gone, global route
left 15 (attempt 5), of which its congestion report lists 10: five west
of the array (x 125 to 141 um, y 110 to 120 um) and five in the image
channel (x 42 to 53 um, y 263 to 295 um). Read against the placed DEF,
82 of the 85 nets over the first five and 70 of the 102 over the
others join logic cells alone, with no macro pin, hold buffer or clock
on them, and both clusters are made of the seven- and eight-input
cells (``OA332x1``, ``AO332x1``, ``OA331x1``, ``AO331x1``; 5,959 in the
design, 4,190 of them ``OA332x1``). West of the array cells stood at
440 to 460 a 10 um tile, against a median of 285.

2.2 Attempts
------------

=== ============================================== ========= ======= ======
No. Change                                         Edges     Setup   Hold
                                                   over cap. SS      FF
=== ============================================== ========= ======= ======
-   attempt 5 of section 1                         15        +41.9   +11.1
6   density capped at 50% over the image channel   132       -89.0   -
    and a 20 um strip west of the array
7   cap of 70% over the strip alone                14        -       -
8   the array's rows 8 um apart, not 2             23        -       -
9   the four cell kinds padded by one site         10        +55.1   +10.5
10  as 9, two sites                                15        +39.1   +5.2
11  as 9, with seven more multi-input kinds        11        -       -
=== ============================================== ========= ======= ======

The setup of attempt 6 is global route's, before its repair; a dash
marks a run that was not taken to the final stage or whose figure was
not read.

- Attempt 6 pushed the read-modify-write away from the image macros,
  whose pins it serves, and the channel's mouth overflowed instead.
- Attempt 8 moved the array's crowding into the channel between the
  west columns, at the widened row gap (x 149, y 100 to 104 um), and
  placement moved enough to crowd the image channel again.
- Attempt 9 cleared the array's west side and left 10 edges, all in
  the image channel beside the lower image macros (x 46 to 56 um,
  y 263 to 276 um), each with free tracks; the detailed router leaves
  no violation. Attempt 10 crowded again and left FF hold under the
  margin; attempt 11 ended with a wiring loop at the final check.

Attempt 9 is adopted (``pin_dense_masters``, ``pin_dense_padding``).
What limits it: the channel is 28 um wide between two columns of
256-bit macros, and carries the write data, read data and adders of
both image units; caps that move that logic off the macros cost more
than they free. The 10 edges are listed in ``tb/pending`` as
``bf8_crowding``.

3 Routed hold and the ECO stage
===============================

With attempt 9, FF hold came out of detailed routing under the 10 ps
margin, and the ECO stage, which mends only negative slack, left
+10.5 ps. The layout tool read FF hold 0.7 ps over sign-off at the
first pass (+11.3 against +10.6), so the derivative's ECO repairs
routed hold to 11 ps (``eco_hold_margin``), with the same setup
guard: FF hold +13.9 ps, setup at SS +55.1 ps, after 1 endpoint found
under 11 ps and the repair's buffers were routed clean.

4 Sign-off of the closed layout
===============================

The closed layout was signed off once at commit 886d279, with
``signoff run signoff/needlefish_bf8.toml -j 5 --record`` under
``scripts/memory_peak.py``, in 40.9 minutes (tree peak 20.7 GiB,
machine peak 22.7 GiB). Every check passed but ``faults``, whose five
copies of the project failed for a full disk (``No space left on
device``, under ``/var/tmp``), filled by the attempt folders of this
record. With those removed, ``faults`` alone passed 6 of 6
(``--only faults``). The lines are in ``excerpts/20_derivative_closure.txt``::

    PASS  slack        36 of 36 items passed, 557 s
    PASS  power        4 of 4 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 2260 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR faults       1 of 6 items passed, 179 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL needlefish_bf8 (not signed off): 28 passed; failed: faults; ...
    PASS  faults       6 of 6 items passed, 196 s      (--only faults)

The run wrote the derivative's rows of ``runs/signoff.csv``. Its
figures against the first pass and the locked limits:

================================ ================ ================ ==================
Figure                           First pass       Closed           Limit
================================ ================ ================ ==================
Setup at SS, func                +45.8 ps         +62.5 ps         at least 0
Hold at SS, TT, FF               +30.4, +19.9,    +33.8, +21.9,    at least 0, and
                                 +10.6 ps         +13.8 ps         the 10 ps margin
Setup at SS, shift               +398.4 ps        +432.5 ps        at least 0
Power on the workload at TT      193.4 mW         193.4 mW         at most 215 mW
Block drop, VDD / VSS            1.45 / 1.55%     1.45 / 1.56%     2.0%
Die area                         83,329.9 um2     83,329.9 um2     at most 83,330 um2
Cell area                        15,525 um2       15,226 um2       -
Wire length                      699,806 um       698,177 um       -
Clock skew and insertion         33.5, 298.3 ps   37.9, 303.5 ps   47.1 ps, -
(sign-off)
DRC, LVS, router                 0, clean, 0      0, clean, 0      clean
================================ ================ ================ ==================

The derivative's path sessions (``make paths PRODUCT=needlefish_bf8``
against this run) met sign-off's worst slacks within 0.13 ps in both
modes at SS and FF, and the stage margins of the specification,
section 10.4, are taken from them: the lanes' sums bind at +62.5 ps,
the image adder keeps +99.2 ps, the gather crossbar +272.4 ps and the
load bus +210.4 ps.

5 Four-lane block
=================

Every flow file changed here is shared with the four-lane layout, and
each change takes effect only through a setting that the derivative's
file sets. After the changes the four-lane layout was rebuilt from
synthesis (``make route``) and ``make release-files-check`` gave::

    pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
    pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
    pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e
    release files check passed

6 Not run or left open
======================

- 10 global-route edges over adjusted capacity in the image channel
  (``bf8_crowding``).
- The attempts ran on the first pass's placement; only the adopted
  settings were rebuilt from synthesis in the build folder.
- Register skew at SS is 41.2 ps against 47.1, 4.9 ps less margin than
  at the first pass.
- The ``in_data`` hold buffers (1,712) keep the cause given in the
  four-lane records: a minimum input delay of 0 at the mean clock
  arrival.
