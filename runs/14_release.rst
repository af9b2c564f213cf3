.. ----------------------------------------------------------------------
.. 14_release.rst
.. Release 1.1 run from a clean checkout, both grades
.. ----------------------------------------------------------------------

==========================================
14 Release 1.1
==========================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit 2a08ee8 with an empty home folder. It rebuilt synthesis, the
eighteen layout stages, the merged GDS and the hand-off views of both
grades, ran the project's own checks, and ran the sign-off of both
configurations side by side with their release bars. The layout came
out bit for bit as in ``13_grade_route`` (DEF 3a8d5e45, final netlist
bbad81b2). Both configurations gave ``SIGNOFF PASS``::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    pass  2 runs read the same 3 layout files

Both runs recorded the same inputs, which ``scripts/run_inputs.py``
compared:

================================== ================ ================
File                               1.25 GHz run     1.0625 GHz run
================================== ================ ================
build/flow/needlefish_bf.final.gds fcb9868cb25b0f6b fcb9868cb25b0f6b
build/flow/needlefish_bf.final.def 3a8d5e4560f38e6f 3a8d5e4560f38e6f
build/synth/needlefish_bf.synth.v  dd060199d148fd0e dd060199d148fd0e
================================== ================ ================

The make target then failed on one own check, the hand-off constraints
of each grade, which agree with sign-off within 1.14 ps at SS hold
against the project's 1 ps (``13_grade_route`` gives the cause)::

    FAIL: func SS stream hold: sign-off 32.54, hand-off 33.67
    FAIL: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

Make stopped each grade's hand-off and path targets at that failure,
so ``handoff-check-negative``, ``paths`` and ``paths-negative`` were run
afterwards in the same clone, on its sign-off folders, with the results
below. ``make signoff`` now goes on past a failing target of that list
(``make -k``).

1 Figures
=========

Every figure equals that of ``13_grade_route``, but the mutants, whose
undecided ones vary between runs.

================================ ============================== ============================== ==============
Figure                           1.25 GHz                       1.0625 GHz                     Source
================================ ============================== ============================== ==============
Setup, worst (func, SS)          +29.6 ps                       +170.6 ps                      ``slack``
Hold at SS, TT and FF            +25.4, +15.4, +9.3 ps          +25.4, +15.4, +9.3 ps          ``slack``
IR drop, VDD and VSS             1.71%, 1.63% (at most 2.05%)   1.46%, 1.39% (at most 3%)      ``ir``, ``goals``
Power at TT, workload            200.1 mW                       170.5 mW                       ``power``
Die area                         67,021.9 um2 (at most 67,022)  67,021.9 um2                   ``goals``
Workload                         280,142 cycles (0.934)         280,142 cycles (0.934)         ``bench``
Mutants, all and control         29 of 30, 19 of 20             29 of 30, 19 of 20             ``mutants``
Coverage, lines and branches     99.5%, 98.1%                   99.5%, 98.1%                   ``coverage``
Faults caught                    6 of 6                         6 of 6                         ``faults``
Views rebuilt equal              7 of 7                         7 of 7                         ``rebuilt``
Recorded figures                 pass                           pass                           ``record``
================================ ============================== ============================== ==============

The own checks of the run, one layout for both grades:

================================ ==============================================
Check                            Result
================================ ==============================================
Scan shift, 16 chains            16 of 16 pass; crossed chains and a wrong
                                 inversion fail
Clock report, SS                 insertion 261.3 ps, register skew 37.9 ps of
                                 40; weakened leaf buffers fail
Floorplan and chains             pass, utilization 54.6% of at most 56%
SLVT share                       5.6% of 32%; an all-SLVT copy fails
Outline and pins against 1.0     767 pins, 832 shapes, the L and the pin order
                                 equal; a moved pin, swapped pins and a cut
                                 LEF fail
Timing views, each grade         within 0.86 ps at SS and FF; the typical view
                                 as the slow one fails
Hand-off constraints             within 1.14 ps, missed (1 ps)
================================ ==============================================

CI (``.ci/run``) passed on a clean clone of the record's commit
a4303f8 with an empty home folder, in about 13 minutes, ending ``ci: 5
passed, 0 failed``. It was not run on 2a08ee8 itself, whose tree
differs from a4303f8 only in documents and the make target's ``-k``.

2 Release 1.0 in a checkout of its own
======================================

Release 1.0's checkout lacks the files that the lock now holds, so it
was rebuilt in a clone of 64f812b in a folder without the lock beside
it, with an empty home folder, as the README says. Its first
``make signoff SIGNOFF_FLAGS=--release`` rebuilt everything and passed
its own checks, but its sign-off was killed for memory while two other
sign-offs ran beside it. The same command, run again in that clone
alone, reused the built layout and gave::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS needlefish_bf: 30 passed; not applicable: lock, frozen, antenna, levels
    pass: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

It exited 0. Every own check passed, and its figures equal release
1.0's record: setup +42.3 ps, hold +9.7 ps at FF, 164.07 mW, 46,494
synthesized cells and 279,947 workload cycles.
