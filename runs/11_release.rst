.. ----------------------------------------------------------------------
.. 11_release.rst
.. Release 1.0 run from a clean checkout
.. ----------------------------------------------------------------------

==========================================
11 Release 1.0
==========================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit c5266f5 with an empty home folder. It rebuilt synthesis (6 s),
the seventeen layout stages (about 90 s), the merged GDS and the hand-off
views, ran the project's own checks, ran the sign-off command with its
release bars, and then checked the hand-off constraints and timed the
risk paths against the sign-off's own timing. It exited 0 after
2,575 s (43 minutes), of which the sign-off took about 28 minutes and
the hand-off comparison 8. A clean clone of the same commit passed CI
(``.ci/run``) in 542 s, ending ``ci: 5 passed, 0 failed``.

The verdict and the new checks are below. Every report line is in
``excerpts/11_release.txt``, where each deliberate bad input of an own
check is printed with the prefix ``bad input`` and is expected to fail.

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 171 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels

1 Figures
=========

Every figure equals that of the earlier release run (``07_release``)
and of the timing group behind ``10_paths``, so the layout rebuilt
exactly. The main figures are listed below.

================================ ============================== ===================
Figure                           Release 1.0                    Source
================================ ============================== ===================
Setup, worst (func, SS)          +42.3 ps                       ``slack``
Hold at SS, TT and FF            +27.8, +16.0, +9.7 ps          ``slack``
Setup, shift mode at SS          +527.9 ps                      ``slack``
IR drop, VDD and VSS             2.29% (16.0 mV), 2.24%         ``ir``
Die area                         67,021.9 um2 (at most 67,022)  ``goals``
Workload                         279,947 cycles (0.933)         ``bench``
Mutants, all and control         29 of 30, 20 of 20             ``mutants``
Coverage, lines and branches     99.5%, 98.1%                   ``coverage``
Power at TT                      164 mW, macros 134 mW          ``power``
Cells, synthesized and placed    46,429 and 59,231              ``size``
Clock at SS, insertion and skew  241.0 ps, 35.6 ps              ``make clock-report``
================================ ============================== ===================

2 Checks new in this release
============================

The results of the checks added for this release are listed below.

================================ ================================= ==================================
Check                            Result                            Bad input, result
================================ ================================= ==================================
Views rebuilt (``rebuilt``)      7 of 7 equal to the committed     none of the project's own; the
                                 views                             command's check
Outline goal (``goals``)         67,022 um2 against 67,022         none of the project's own
Planted faults (``faults``)      6 of 6 caught                     each fault is itself a bad input
Abstract check                   pass, 517 notch pins open         closed abstract and five bad
                                                                   copies: each fails
Timing views against the block   within 0.73 ps at SS and FF       typical view as slow: 7 groups
                                                                   fail
Hand-off SDC against sign-off    within 0.94 ps at SS, TT and FF,  a plain copy of the constraints
                                 0 warnings read alone             fails to read
Worst and risk paths             tables equal to ``10_paths``      a shifted slack and a missing
                                                                   path: each fails
================================ ================================= ==================================

The planted faults and the item that caught each are listed below.

===================== ====================================================== ============
Fault                 Caught by                                              Seconds
===================== ====================================================== ============
late_bank_return      ``bench:run/test=workload``, image 0 pixel (0, 0)      171 for all
first_write_added     ``bench:run/test=frames``, image 1 pixel (0, 0)        six
ready_in_reset        ``bench:run/test=rst_mid``, in_ready 1 in clk reset
late_refusal          ``bench:run/test=registers``, wait-state count
cut_scan_chain        ``make scan-sim``, ``fail: chain  9``
single_flop_request   ``crossings``, synchronizer of ``u_apb_regs.request``
===================== ====================================================== ============

3 Not run or estimated
======================

- Power, IR drop and paths through the SRAMs rest on the kit's
  typical-only SRAM views and the stated macro powers, so they are
  estimates. The SRAMs are black boxes in the GDS, DRC and LVS.
- No chip-level timing, placement or supply grid was run. The abstract
  was read back alone, and the timing views were compared with the
  flat block at SS and FF in the func mode only.
- The hand-off constraints were read by OpenROAD and the layout tool
  alone, in no other timer.
- ``frozen`` (no ECO), ``antenna`` (the kit has no antenna rules) and
  ``levels`` (no hardened block inside) were not applicable.
