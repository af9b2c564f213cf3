.. ----------------------------------------------------------------------
.. 09_handoff_timing.rst
.. Stand-alone hand-off constraints and the timing views
.. ----------------------------------------------------------------------

==========================================
09 Hand-off constraints and timing views
==========================================

Both parts were run on the layout of ``07_release`` in the build folder,
against the sign-off timing group of ``10_paths``
(``build/signoff/timing_ref``, verdict line ``SIGNOFF PARTIAL``, eight
timing checks passed). Until now the hand-off SDC files were copies of
``constraints/*.sdc``. Those source sign-off's arrival procedures at
their install path and the common file by a path relative to the
project's root, so that a timer outside the checkout stops at the first
``source`` and sets no clock, budget or bound.

1 Hand-off constraints
======================

1.1 How they are written
------------------------

``flow/handoff_sdc.tcl`` reads the routed database at SS, TT and FF in
one session of the layout tool, sources the mode's constraints and
records every SDC command that the constraint files call themselves.
It writes them back in plain SDC, one file for each mode, with values
resolved, objects named (a bus whose every bit is listed as
``NAME[*]``), the constraint file's comments above each command and the
comment repeated above every exception. It adds ``set_units`` and
``set_propagated_clock``, since sign-off propagates the clocks after
reading. The file begins with a line that names the script and the mode
file, and holds no date or path, and two builds gave the same bytes.

``at_mean_arrival`` names, for each clock and corner, the register
nearest the midway mean arrival as ``-reference_pin``, and the sign-off
times one corner a session, so its register can differ from corner to
corner. One file has to serve every corner with one register, and setup
counts from the late arrival at it and hold from the early one. The
first version took the register whose early and late arrivals lie
nearest their means at all three corners
(``u_compute.u_sample_mem.g_bank[2].data[22]$_DFFE_PP_/CLK`` for
``clk``), and its ``clk`` groups lay 1.09 ps from sign-off's at TT. The
script now finds each corner's own register, nearest the midway mean,
and names the register whose early and late arrivals lie nearest those
of that register at the corner where they lie furthest:
``u_compute.u_sample_mem.g_bank[3].data[12]$_DFFE_PP_/CLK`` for ``clk``
and ``u_apb_regs.prdata[1]$_DFFE_PP_/CLK`` for ``pclk``.

The choice rests on the parasitics. Those of the layout tool's own
extraction put the clock arrivals at SS 3.6 ps earlier than sign-off's
on average, with a spread of 0.7 ps (one standard deviation) from
register to register. A register chosen on them, by either rule, lay
up to 1.9 ps from sign-off's (1.8 ps on SS hold in a first comparison).
``flow/handoff_parasitics.tcl`` therefore extracts in OpenROAD with the
platform's via resistances, which gives sign-off's SPEF byte for byte
below the header (40 s). The files were built in the build folder
with::

    make -j2 -o build/flow/17_final.odb VIEW_DIR=build/handoff/views \
      build/handoff/views/sdc/needlefish_bf.func.sdc build/handoff/views/sdc/needlefish_bf.shift.sdc

1.2 Read alone
--------------

``scripts/compare_handoff.py`` reads each hand-off SDC alone in a fresh
session started in an empty folder under ``/tmp``: the final netlist
(``build/views/needlefish_bf.v``), the LEF files, the Liberty files and
the sign-off SPEF of one corner, then only that SDC. It was run in
OpenROAD and in the layout tool, for both modes at SS, TT and FF::

    python3 scripts/compare_handoff.py --signoff build/signoff/timing_ref \
      --sdc-dir build/handoff/views/sdc --netlist build/views/needlefish_bf.v \
      --out build/handoff/compare --layout "<the layout command of tools/tools.mk>"

No warning or error was given while any of the twelve reads took its
SDC. The other messages of those sessions came from the libraries and
the netlist, as the table below shows.

=================== =========================== ============================================
Timer               Warnings while reading SDC  Other warnings in the session
=================== =========================== ============================================
OpenROAD            0 in each of 6 reads        30 STA-1212 (the kit's LVT Liberty), 1
                                                ORD-2011 (tap cell without Liberty)
Layout tool         0 in each of 6 reads        1 ORD-2011
=================== =========================== ============================================

1.3 Port slacks against sign-off
--------------------------------

Sign-off's port group slacks are taken from a session of the project's
own that reads what sign-off reads (its layout database, its SPEF and
the Liberty files it times with) and sources the committed
constraints. That session reproduced sign-off's worst setup and hold
slack and all 364 output port slacks of ``sta.tsv`` to 0.01 ps in every
mode and corner. The hand-off figures are those of the stand-alone
OpenROAD reads above. This run judged SS and FF against 1 ps and
showed TT. Since TT also came within 1 ps, the ``handoff-check`` target
now judges all three corners::

    make handoff-check handoff-check-negative HANDOFF_RUN=build/signoff/timing_ref

The func mode gave the slacks below, in ps.

============ ====== =============== =============== ========== ============== ============== ==========
Port group   Corner Setup, sign-off Setup, hand-off Difference Hold, sign-off Hold, hand-off Difference
============ ====== =============== =============== ========== ============== ============== ==========
Input stream SS              320.75          319.82      -0.93          45.46          45.03      -0.43
Input stream TT              412.21          411.41      -0.81          23.68          22.74      -0.94
Input stream FF              456.31          456.90      +0.59           9.74          10.07      +0.33
Image stream SS               69.98           69.05      -0.93         105.59         105.17      -0.43
Image stream TT              178.80          177.99      -0.81          72.31          71.38      -0.94
Image stream FF              234.93          235.52      +0.59          52.40          52.73      +0.32
APB          SS             4416.90         4416.80      -0.11          43.09          43.01      -0.08
APB          TT             4672.30         4672.35      +0.04          23.41          23.38      -0.03
APB          FF             4812.33         4812.43      +0.10          13.55          13.49      -0.06
irq          SS             5010.92         5011.02      +0.10         149.47         149.55      +0.08
irq          TT             5076.65         5076.61      -0.05          97.03          97.07      +0.03
irq          FF             5113.06         5112.96      -0.10          67.16          67.21      +0.05
Scan         SS              212.49          213.42      +0.93          30.96          30.53      -0.43
Scan         TT              328.77          329.58      +0.81          22.08          21.15      -0.93
Scan         FF              390.61          391.20      +0.59          15.54          15.87      +0.32
Reset        SS              527.91          526.98      -0.93              -              -          -
Reset        TT              654.07          653.26      -0.81              -              -          -
Reset        FF              719.72          720.30      +0.59              -              -          -
============ ====== =============== =============== ========== ============== ============== ==========

The shift mode gave the slacks below, in ps.

============ ====== =============== =============== ========== ============== ============== ==========
Port group   Corner Setup, sign-off Setup, hand-off Difference Hold, sign-off Hold, hand-off Difference
============ ====== =============== =============== ========== ============== ============== ==========
Input stream SS             9379.76         9378.82      -0.93          45.46          45.03      -0.43
Input stream TT             9471.21         9470.41      -0.81          23.68          22.74      -0.94
Input stream FF             9515.31         9515.90      +0.59           9.74          10.07      +0.33
Image stream SS             9128.98         9128.05      -0.93         105.59         105.17      -0.43
Image stream TT             9237.80         9236.99      -0.81          72.31          71.38      -0.94
Image stream FF             9293.93         9294.52      +0.59          52.40          52.73      +0.32
APB          SS             4416.90         4416.80      -0.11          43.09          43.01      -0.08
APB          TT             4672.30         4672.35      +0.04          23.41          23.38      -0.03
APB          FF             4812.33         4812.43      +0.10          13.55          13.49      -0.06
irq          SS             5010.92         5011.02      +0.10         149.47         149.55      +0.08
irq          TT             5076.65         5076.61      -0.05          97.03          97.07      +0.03
irq          FF             5113.06         5112.96      -0.10          67.16          67.21      +0.05
Scan         SS             5875.43         5875.53      +0.11          30.96          30.53      -0.43
Scan         TT             5982.99         5982.94      -0.05          22.08          21.15      -0.93
Scan         FF             6043.76         6043.65      -0.10          15.54          15.87      +0.32
Reset        SS              527.91          526.98      -0.93              -              -          -
Reset        TT              654.07          653.26      -0.81              -              -          -
Reset        FF              719.72          720.30      +0.59              -              -          -
============ ====== =============== =============== ========== ============== ============== ==========

Every difference lies within 0.94 ps, and the script ended with
``pass: hand-off constraints against sign-off within 1.0 ps at SS and
FF`` after 8 minutes. Reset
hold has no path in either, since the reset ports are false paths for
hold. The table below compares the two ways of choosing the register,
as the largest difference over all groups and both modes.

=========================================== ========= ========= =========
Reference register                          SS        TT        FF
=========================================== ========= ========= =========
Nearest the means at every corner (first)   0.64 ps   1.09 ps   0.78 ps
Nearest each corner's own register (now)    0.93 ps   0.94 ps   0.59 ps
=========================================== ========= ========= =========

In the shift mode, ``scan_en`` holds every clock gate's SE at 1. The
kit's own Liberty then stops the clock at those gates in OpenROAD, and
the hand-off's ``clk`` register lies behind one. With that Liberty
(``--kit-liberty``, shift mode at SS) the stream and image groups had
no path at all, and the committed constraints themselves missed
sign-off's worst hold by 3.1 ps. Sign-off times with a copy whose gate
arcs are freed, and the sessions above read those copies from its
folder. The layout tool passes the clock either way. Its own
slacks for the same hand-off SDC were written too, and not compared:
at SS in the func mode they lay up to 26 ps (scan setup) from
sign-off's.

1.4 Bad inputs
--------------

A plain copy of ``constraints/needlefish_bf.func.sdc`` in place of the
hand-off file failed at SS, as it would at the chip::

    Error: needlefish_bf.func.sdc, 10 couldn't read file "constraints/needlefish_bf.common.sdc": no such file or directory
    FAIL: openroad -no_splash -threads 4 -exit ended with 1, see .../bad_sdc/plain/compare/alone/func/SS.log

The hand-off file with its reference pins removed, so that budgets count
from the clock edge, failed in every group with a path, by 91 to 265 ps
(``FAIL: func SS stream setup: sign-off 320.75, hand-off 100.11``).

2 Timing views against the layout
=================================

2.1 How they are compared
-------------------------

``scripts/check_views.tcl`` runs twice for each corner in the layout
tool. The flat run reads the routed database, the Liberty of the
corner and the hand-off parasitics (``build/views/needlefish_bf.spef``).
The view run reads the Liberty view into a wrapper netlist, one
instance of ``needlefish_bf`` with every port brought out. Both read
the func mode constraints with the reference pins dropped and every
budget moved by the mean clock arrival that the flat run measures at
that corner. The model carries the block's clock latency in its arcs
and has no register to refer a budget to, so the outside registers are
taken to be clocked at the mean arrival, as a top balanced to the block
clocks them. Both runs then see the same numbers, and a difference is
the model's own. The derates stay on in the view run, since the
model's arcs hold none. Without them the view was up to 14 ps off. A
group fails past 5 ps, and a group without a path or a file that
cannot be read fails the run.

::

    make views view-check view-check-negative

The four sessions took 8 s in all.

2.2 Results
-----------

The first comparison took views written on the layout tool's own
extraction, and the flat block on the same parasitics. Its groups
agreed within 0.58 ps. Against the flat block with sign-off's SPEF,
however, the SS view gave 9.55 ps less setup slack on APB and 5.82 ps
less on the input stream, so the views are now written on the hand-off
parasitics, which equal sign-off's. The second comparison, on those
parasitics, gave the slacks below in ps. The mean arrivals were
241.03 ps (``clk``) at SS and 138.30 ps at FF.

============ ====== ================= ================= ========== ================ ================ ==========
Port group   Corner Setup, flat block Setup, Liberty    Difference Hold, flat block Hold, Liberty    Difference
============ ====== ================= ================= ========== ================ ================ ==========
Input stream SS                341.58            340.85      -0.73            66.24            66.67      +0.43
Input stream FF                468.07            467.36      -0.71            21.44            21.83      +0.38
Image stream SS                 90.89             90.82      -0.07           109.52           109.77      +0.25
Image stream FF                246.62            246.04      -0.59            45.51            45.84      +0.34
APB          SS               4413.40           4413.34      -0.06            51.56            51.71      +0.15
APB          FF               4810.22           4810.21      -0.01            18.36            18.60      +0.24
irq          SS               5002.22           5001.96      -0.26           140.77           140.78      +0.01
irq          FF               5108.23           5107.96      -0.27            62.27            62.35      +0.08
============ ====== ================= ================= ========== ================ ================ ==========

No difference reaches 1 ps, so none needs an explanation against the
5 ps bound. The reset ports lie outside the judged groups. Their bound
ignores clock latency, while the view's arcs from ``rst_n`` and
``presetn`` carry it. In the first comparison the reset group had
553.1 ps of setup slack flat and 752.8 ps through the view at SS
(734.2 and 851.5 ps at FF), so the chip must keep that bound in its
own constraints (``doc/integration.rst``, section 1).

2.3 Bad input
-------------

A slow view written by ``flow/views.tcl`` from the unmodified
constraints, driving cells included, equals the one written without
them byte for byte, since the layout tool's model leaves the input
drivers out either way. That view therefore passes, and it cannot serve
as the bad input. ``make view-check-negative`` checks the typical view
as if it were the slow one instead, and 7 of the 8 group figures
failed::

    bad input, typical view as slow: stream   setup      341.58     358.92     +17.33 FAIL
    bad input, typical view as slow: image    hold       109.52      10.72     -98.80 FAIL
    bad input, typical view as slow: Error: check_views.tcl, 189 FAIL: 7 port group slacks of needlefish_bf.typical.lib differ from the routed block's by more than 5.0 ps

3 Not run
=========

- No timer outside this machine read the hand-off files. The two
  stand-alone readers were OpenROAD and the layout tool.
- The view check ran at SS and FF in the func mode only, not at TT or
  in the shift mode, and only in the layout tool, since OpenROAD cannot
  read the layout tool's database.
- The hand-off comparison with TT judged ran on the release run
  (``runs/11_release``), not on this one.
