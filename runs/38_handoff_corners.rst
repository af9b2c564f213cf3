.. ----------------------------------------------------------------------
.. 38_handoff_corners.rst
.. Hand-off constraints one file for each mode and corner
.. ----------------------------------------------------------------------

=================================
38 Hand-off constraints by corner
=================================

Release 1.5's hand-off constraints missed the project's 1 ps against
sign-off in every offered configuration: revision 4 by 2.82 ps at SS in
both grades, the power-recovered layout by 1.70 ps at TT and the
derivative's revision 2 by 2.52 ps at FF (``36_recording``). This
record finds the cause, gives the four ways that were tried, and the
recording runs of the one that landed. No layout changed: every
comparison below reads the sign-off runs of ``36_recording`` or the
recording runs at the end, whose layouts are the same.

Cause
=====

The hand-off parasitics equal sign-off's byte for byte below the SPEF
header (``needlefish_bf_r4.spef`` against sign-off's ``SS.spef``, which
is also its ``TT.spef`` and ``FF.spef``), so the parasitics are not the
cause.

Sign-off reads the constraints at each corner in a session of its own,
after the parasitics, and the budget helper then takes the register
whose midway clock arrival lies nearest the mean. The hand-off step of
release 1.5 ranked the registers in one session with all three corners
loaded and the constraints read before the parasitics, and took the one
register whose early and late arrivals lay nearest those of each
corner's own choice. Its own choice at SS was not sign-off's. Registers
of one midway arrival differ by some ps in their early and late
arrivals, so a shift of hundredths of a ps in the mean picks another
register. On revision 4 at SS the three orders of timing took three
registers (func mode, 941 ps):

=================================================== ======================================== ================ ===============
Session                                             Register taken at SS                     Early, late (ps)  Mean (ps)
=================================================== ======================================== ================ ===============
router, one corner, constraints before parasitics   ``u_unpacker.skid_data[222]``            239.13, 287.29   263.2103
OpenROAD, one corner, constraints before parasitics ``u_unpacker.skid_data[466]``            238.97, 287.38   263.1799
OpenROAD, one corner, in sign-off's order           ``u_compute.u_grid_mem.address[23]``     242.09, 284.33   sign-off's
=================================================== ======================================== ================ ===============

The last is sign-off's own register at SS. Release 1.5's reference
register, ``u_unpacker.sample_wr_data[78]``, lies 2.60 ps before it in
early arrival and 2.82 ps after it in late arrival at SS, which are
exactly the hold and setup differences of every ``clk`` port group in
release 1.5's comparison.

Attempts
========

1. **One register for all corners, on arrivals timed as sign-off times
   them.** A session for each corner, in sign-off's order, writes the
   register that the constraints take and every register's early and
   late arrival; it took sign-off's own register at SS, TT and FF in
   every configuration and mode. The best single register for all three
   corners then lies, in the func mode, 1.180 ps from sign-off's
   (revision 4, ``u_compute.u_grid_mem.read_data[59]``), 1.659 ps
   (derivative's revision 2, ``u_compute.u_delay.stage_block[87]``) and
   1.645 ps (power-recovered, ``u_image_mem.img_data[16]``). Sign-off's
   registers at SS, TT and FF are three different registers whose early
   and late arrivals do not scale alike from corner to corner, so no
   register tracks all three within 1 ps. This was judged from the
   arrival tables, whose differences reproduce release 1.5's miss to
   the hundredth, and not run through the comparison.
2. **A register for the -max budgets and another for the -min ones.**
   A -max budget counts from its reference pin's late arrival and a
   -min budget from its early one, so each side can take the register
   nearest on that side alone: 0.53 and 0.50 ps on revision 4. Read
   alone, the 1.25 GHz grade's file missed by 4.37 ps of setup at SS
   (0.75 ps at TT, 0.47 ps at FF): the timer keeps one reference pin for
   a port's delays on one clock edge, so the -min line, added with
   ``-add_delay``, replaced the -max line's pin, and 4.37 ps is the -min
   register's late offset at SS.
3. **Any pin of the clock tree.** On the derivative's revision 2, the
   2,496 pins of the tree's buffers and gates joined the 20,303
   registers as candidates. None lay nearer than the best register,
   1.659 ps.
4. **One file for each mode and corner (landed).** Each file is
   written in a session timed as sign-off times its corner: the
   parasitics before the constraints, and the sequential Liberty copied
   with the clock gates' delay arcs freed of their enable condition
   (``scripts/free_gate_arcs.py``), without which the shift mode's
   registers behind a gate have no clock arrival. The recorded
   constraints then name sign-off's own register at that corner. All 24
   files of the four configurations name the register of the matching
   sign-off session, and read alone against ``36_recording``'s runs
   they gave sign-off's slack in every port group of both modes at SS,
   TT and FF, to 0.00 ps.

The step runs in OpenROAD: the router runs its own branch of the budget
helper, which measures with the router's timer and took other registers
than sign-off at all three corners on revision 4
(``tools/README.rst``). The three corners of a mode run side by side in
about 70 s.

The FF file read at SS must fail (``handoff-check-wrong-corner``), and
did against ``36_recording``'s runs: stream setup 4.55 ps off
(revision 4), 3.26 ps (power-recovered) and 5.21 ps (derivative's
revision 2). The Liberty copy step must fail on a copy whose arcs are
freed already and on a library without clock gates
(``liberty-copies``, in CI).

Recording runs
==============

Each configuration whose committed files changed was signed off again
with ``make signoff PRODUCT=... SIGNOFF_FLAGS=--record``: revision 4's
two grades side by side at four threads a run and the derivative's
revision 2 at seven, each from the tree of e741914, and the
power-recovered layout at seven from the tree of 4e5a51c (which adds
only the pending list's change). Every run passed, with every committed
view, the six hand-off files of the grade among them, equal to the one
just built (11 of 11)::

    SIGNOFF PASS needlefish_bf_1250_r4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf_r4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf_lp: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf8_r2: 31 passed; not applicable: antenna, levels, record

The layouts did not change, and every figure equals that of
``36_recording`` to the last digit, so the runs wrote no new row to
``runs/signoff.csv``: setup at SS +11.0 ps (800 ps), +152.0 ps (941
ps), +47.8 ps (power-recovered) and +45.2 ps (derivative's revision 2);
FF hold +14.3, +14.3, +14.2 and +14.0 ps; drop 1.71%, 1.46%, 0.76% and
1.55%; power 199.9, 170.4, 115.5 and 193.2 mW.

The hand-off checks that follow each run gave:

======================== ======================= ========================= ================
Configuration            Hand-off, SS/TT/FF      FF file read at SS        Run
======================== ======================= ========================= ================
needlefish_bf_1250_r4    0.00, 0.00, 0.00 ps     stream setup 4.55 ps off  43.7 min
needlefish_bf_r4         0.00, 0.00, 0.00 ps     stream setup 4.55 ps off  44.0 min
needlefish_bf_lp         0.00, 0.00, 0.00 ps     stream setup 3.26 ps off  29.0 min
needlefish_bf8_r2        0.00, 0.00, 0.00 ps     stream setup 5.21 ps off  41.7 min
======================== ======================= ========================= ================

Each figure is the largest difference of any port group, setup or
hold, in either mode. Revision 4's pair peaked at 32.5 GiB on the
machine, the derivative's run at 25.9 GiB and the power-recovered
layout's at 23.5 GiB. CI on a clean clone of the tree of 4e5a51c with
an empty HOME gave ``ci: 20 passed, 0 failed`` in 30.2 minutes. The
excerpts are in ``excerpts/38_handoff_corners.txt``.

Sign-off of the committed tree on a new machine
===============================================

The recording runs' machine was replaced before their records were
committed. On the new machine, from an empty build folder, the tree of
f5d2c8c (the recording runs' trees with only documents and comments
changed) was signed off once more with ``make signoff`` and no
``--record``, so that sign-off's record check held each run to the
rows of ``runs/signoff.csv``:

======================== ============= ============== =============== ===========================
Configuration            Result        Hand-off       Minutes (peak)  DEF digest
======================== ============= ============== =============== ===========================
needlefish_bf_1250_r4    SIGNOFF PASS  0.00 ps        76.1 (33.7 GiB) a2d4d6ba, as release 1.5
needlefish_bf_r4         SIGNOFF PASS  0.00 ps        76.1 (33.7 GiB) a2d4d6ba, as release 1.5
needlefish_bf_lp         SIGNOFF PASS  0.00 ps        55.9 (24.9 GiB) 7d9b775e, as release 1.5
needlefish_bf8_r2        SIGNOFF PASS  0.00 ps        66.7 (27.0 GiB) 5387f3f7, as release 1.5
======================== ============= ============== =============== ===========================

Each run passed 32 checks, the record check among them, with the
figures of the recording runs above (setup at SS +11.0, +152.0, +47.8
and +45.2 ps; power 199.9, 170.4, 115.5 and 193.2 mW), and each
negative failed as before (the FF file read at SS: stream setup 4.55,
3.26 and 5.21 ps off). The minutes are sign-off's alone; the runs
shared the machine with CI (the derivative's) or with the next layout
build. CI on a clean clone of f5d2c8c with an empty HOME gave ``ci: 20
passed, 0 failed`` in 49.4 minutes beside the derivative's run.

Open
====

The frozen block's hand-off constraints, one file for each mode from
release 1.1, keep their 1.14 ps (``handoff_sdc``): the frozen block is
no longer offered, and the per-corner step was not run on it. The
files by corner serve timing with one corner to a session; a chip
timed with several corners in one session cannot read them as one set.
