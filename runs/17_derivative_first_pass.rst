.. ----------------------------------------------------------------------
.. 17_derivative_first_pass.rst
.. First full pass of the eight-lane derivative through sign-off
.. ----------------------------------------------------------------------

===================================================
17 First full pass of the eight-lane derivative
===================================================

The derivative's layout of ``16_derivative_placement`` (28 um image
channel) was taken through scan re-ordering, the clock tree, repair,
global and detailed routing, the ECO and fill stages and the GDS merge
with the four-lane stages, by ``make route PRODUCT=needlefish_bf8``
(commit 1585b02, in about four minutes). It was then signed off once,
alone, with ``signoff run signoff/needlefish_bf8.toml -j 4 --out
build/signoff/needlefish_bf8`` (commit ad58f00, before the goals of
section 4 were added), in 81 minutes::

    PASS  slack        36 of 36 items passed, 1271 s
    PASS  ir           2 of 2 items passed, 2156 s
    PASS  drc          3 of 3 items passed, 4356 s
    PASS  faults       6 of 6 items passed, 539 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for needlefish_bf8: run once with --record, and commit it
    SIGNOFF FAIL needlefish_bf8 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check that judges the design passed. The one failing item is of
one class: ``record`` compares a run's main figures with the committed
table, which had no row for the new configuration. The figures of this
pass are the first row, written by the run of section 5.

The routed layout is shown below (``flow/picture.tcl``, 0.9 um a
pixel), with the image block in the north arm, the sample array under
the notch and the grid banks in the elbow.

.. image:: img/bf8_route_01.png
   :width: 160

1 Figures
=========

The figures of the run are listed below, against the derivative's
targets.

================================ ========================== ==============================
Figure                           Measured                   Target
================================ ========================== ==============================
Setup, worst (func, SS)          +45.8 ps                   at least 0
Hold at SS, TT and FF            +30.4, +19.9, +10.6 ps     at least 0, 10 ps margin
Workload                         149,070 cycles (0.932)     at most 160,000
Conflict stalls, workload        0                          -
Lanes read from the ID register  8                          8
Coverage, lines and branches     99.5%, 98.1%               at least 90%
Mutants, all and control         29 of 30, 19 of 20         26 of 30, 14 of 20
Planted faults                   6 of 6                     each caught
Cells, synthesized and placed    82,900 and 97,436          ceiling 170,000
Cell area                        15,525 um2                 -
Die area                         83,329.9 um2               fixed outline
Wire length                      699,806 um                 -
DRC, LVS, router                 0, clean, 0                clean
Power at TT, workload            193.4 mW (macros 134.5)    estimate
Static drop, VDD and VSS         1.45%, 1.55%               3%, and the bound of section 4
Clock skew and slew (sign-off)   33.5 ps, 32.3 ps           47.1 ps, 60 ps
================================ ========================== ==============================

The two mutant survivors are those of the four-lane block:
``rtl/nf_unpacker.sv`` line 412 and ``rtl/nf_sample_mem.sv`` line 67,
neither seen at the ports. The planted faults were caught in the
derivative's own build, the scan cut in its routed netlist and the
one-flop synchronizer in its own linked DEF.

2 Own checks
============

The project's own checks were run on the routed derivative, with the
results below.

================================ ==============================================
Check                            Result
================================ ==============================================
Scan shift, 16 chains            16 of 16 pass, 1,351 or 1,352 flops on chains
                                 0 to 14 and 96 on chain 15; crossed chains and a
                                 wrong inversion fail
Clock report, SS and FF          insertion 296.9 and 175.2 ps (357, 204), register
                                 skew 36.3 and 27.1 ps (47.1); weakened leaf
                                 buffers fail
Floorplan and chains             pass, utilization 51.9% of at most 56%
Pin edges and order              765 pins on release 1.0's edges and in its
                                 order; scan_en moved to the west edge fails
SLVT share                       5.4% of 32%
Gather latency at 8 lanes        7 edges on all 16 banks, alone, shared and in
                                 conflict, 5,016 checks pass (``make
                                 unit-gather``)
Equivalence at 8 lanes           proved, the netlist after global placement
Risk paths, func                 gather +236.7 ps, load bus +208.4 ps, image adder
                                 +54.1 ps, lanes +45.5 ps at SS (spec 10.4)
================================ ==============================================

The hold buffers were counted by the pins they serve
(``scripts/hold_buffers.py``): 7,632 of 97,460 cells (7.8%), against
5,247 in the four-lane layout. 4,619 serve SRAM inputs (2,546 at the
image macros, 2,038 at the sample banks), 1,781 the ``in_data`` inputs,
549 scan inputs and 683 register paths. The clock pins of image macros
0 and 1 (the upper row) arrive 23.8 and 21.7 ps after the registers'
mean at FF, which adds to each of their 50 ps hold checks, so an
earlier clock for them is the first lever of closure.

3 The four-lane block beside it
===============================

The product split, the settings moved into the four-lane file and the
image channel setting reran every four-lane stage. The rebuilt netlist,
placed DEF and routed DEF equal release 1.1's (dd060199, 00ef14cb,
3a8d5e45), every committed four-lane view equals the rebuilt one, and
the GDS gives the content digest of ``tests/release/release_1.1.txt``
(``make release-files-check``). CI (``.ci/run``) passed on clean
clones with an empty home folder, ending ``ci: 10 passed, 0 failed``:
of commit 5e4b1fd in 19 minutes with a sign-off run going beside it,
and of 96b6c28, with the settings as they now stand, in 16 minutes
alone.

4 Figures for the lock
======================

The derivative's lock takes the figures below, derived in the
integration notes, section 4.2. Until it does,
``signoff/needlefish_bf8.toml`` holds them as goals.

================================ ==============================
Figure                           Value
================================ ==============================
Die area of the fixed outline    83,329.9 um2 (at most 83,330)
Power on the workload at TT      193.4 mW
Chip grid share at that current  0.84% on VDD, 0.90% on VSS
Block bound, 3% in all           2.00% at up to 215 mW
================================ ==============================

5 The recording run
===================

The same layout was signed off again with the goals of section 4 and
``--record`` (``signoff run signoff/needlefish_bf8.toml -j 4 --record``,
commit 439f7de), with the four-lane sign-off running beside it for its
first half. It read the same DEF (e35a5563) and netlist (94194909),
gave the same figures, passed the seven goals, and wrote the
derivative's first row of ``runs/signoff.csv``::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 369 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS needlefish_bf8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

This is no release: it ran without the release bars, the derivative
has no hand-off views, and its outline and drop bound are goals of the
project, not yet locked limits. The derivative's layout was rebuilt
afterwards from the final settings and came out with the same DEF.

6 Not run or left open
======================

- No hand-off views (abstract, Liberty, SDC) were written for the
  derivative, and no ``[[rebuilt]]`` entry stands in its configuration.
- The risk paths of the shift mode were not read (spec 10.4).
- Global routing leaves no edge short of tracks, but 55 edges over
  their adjusted capacity in the image channel and the south-east arm,
  which the detailed router resolves. A target density of 0.60 brings
  them to 2 but takes hold at FF under the margin
  (``16_derivative_placement``, section 5).
- Hold at FF is +10.6 ps at sign-off, 0.6 ps over the 10 ps margin.
- Figures through the SRAMs, power and drop rest on the kit's
  typical-only SRAM views and the stated macro power, so they are
  estimates.
