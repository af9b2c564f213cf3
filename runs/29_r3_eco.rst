.. ----------------------------------------------------------------------
.. 29_r3_eco.rst
.. Revision 3 by a metal-only ECO on revision 2's routed database
.. ----------------------------------------------------------------------

=================================================================
29 Revision 3 by a metal-only ECO on revision 2's routed database
=================================================================

Revision 3 adds IRQ_STATUS bit 4 OVERRUN and ID revision 3
(specification, section 12) to revision 2 by wiring alone. ``make
route PRODUCT=needlefish_bf_r3`` rebuilds revision 2, holds it to
release 1.3's digests (GDS content 08760ce1, DEF 9e12e039, netlist
dcd3e9ba, synthesis 1043de6c), synthesizes the patched RTL and runs the
stages of ``eco/r3`` into ``build/r3/flow``. The layout here is that of
commit 1809ebd; the stages take under a minute after revision 2, and
the whole target 3.5 minutes with revision 2's checks.

1 Stages
========

============ ================================================================
Stage        Result
============ ================================================================
1_edit       48 pins moved by name onto 15 spare cells of clusters x1y0
             (9) and x2y0 (6) and onto the D inputs of ``prdata[4]`` and
             ``prdata[8]`` and the scan input of ``irq_enable[3]``; 15 new
             nets, 35 nets touched; no cell made, removed or resized. The
             OVERRUN register joins the pclk chain after ``irq_status[3]``:
             chains of 907 (14), 906 and 102 flops
2_pruned     wiring over the 33 cut pins taken off, with the branches that
             then served no pin: 7 nets, 107 pieces removed, 2 area patches
             where a via lost its wire; the tie net of cluster x1y0's high
             level split in two and is joined again below
3_route      70,045 nets held as special wiring, touched nets included; 14
             connection nets, each from a new pin (or a split part) to the
             nearest wired pin of its net, with that pin's own nearby vias
             lifted in the scratch copy alone, and 18 nets without wiring
             (the 15 new ones, ``pwdata[4]`` and the two next-state nets
             whose only load moved) routed whole, all on M2 to M5; the splice adds the connections' pieces to their nets and
             clips what overlaps; round 1 left 0 router violations and 0
             wiring faults on the spliced wiring
17_final     fill untouched; 0 router violations, 0 antenna violations, 0
             wiring faults; the layout tool's worst slacks equal revision 2's
             (setup +27.6 ps at SS, hold +26.5 ps at SS and +9.9 ps at FF,
             800 ps constraints)
============ ================================================================

The first build wired ``pwdata[4]`` straight to its NAND2. The layout
tool then read hold at the OVERRUN register's D input as +3.0 ps at FF,
from the port through three gates, so the cluster's delay cell
(``spare_x1y0_delay_0``) was added to the map in front of it; the same
input now reads +14.3 ps at FF.

The clock branch runs from the spare's CLK pin 11 um up on M3 and 13 um
along M2, and ends on the M2 landing of ``irq_status[3]``'s clock via
stack; the leaf net's M5 to M7 wiring is untouched. The scan enable
joins the same register's SE pin.

2 Comparison with revision 2
============================

``compare_wiring.py`` (in ``make route``), from ``build/r3/flow/wiring.txt``::

    cells_added    0
    cells_removed  0
    cells_resized  0
    cells_moved    0
    pins         unchanged
    nets_touched 35
    layer        M2       69 pieces added,   33 removed
    layer        M3       53 pieces added,   16 removed
    layer        M4       20 pieces added,    2 removed
    layer        M5        7 pieces added,    0 removed
    layer        VIA12    47 pieces added,   28 removed
    layer        VIA23    72 pieces added,   23 removed
    layer        VIA34    25 pieces added,    4 removed
    layer        VIA45    13 pieces added,    0 removed
    wiring comparison pass

Every piece removed is one that the pruning report lists (shapes over
a cut pin and the branches behind them); every net whose pins stayed
keeps its wiring piece for piece. The mask list (``make r3-masks``),
from the two revisions' GDS, layer by layer::

    placements   590308 cells, equal
    cells        261, equal
    mask         M1       19/0       39 shapes added,    20 removed
    mask         M2       20/0      174 shapes added,    70 removed
    mask         V1       21/0       39 shapes added,    20 removed
    mask         V2       25/0       66 shapes added,    17 removed
    mask         M3       30/0      141 shapes added,    34 removed
    mask         V3       35/0       24 shapes added,     3 removed
    mask         M4       40/0       57 shapes added,     5 removed
    mask         V4       45/0       13 shapes added,     0 removed
    mask         M5       50/0       20 shapes added,     0 removed
    masks changed 9: M1 M2 V1 V2 M3 V3 M4 V4 M5
    mask list pass

M1 changes with the VIA12 cells' landing pads; no M1 wire was drawn.
M6, M7, V5 and V6 keep revision 2's shapes.

3 Own checks and their bad inputs
=================================

================== ===================================== ==========================================
Check              Result                                Bad input, each seen to fail
================== ===================================== ==========================================
wiring comparison  pass (above)                          untouched ``clknet_leaf_2_pclk`` less one
                                                         piece; a piece added on M6
mask list          9 masks, all planned                  the GDS with one shape added on M6
chains             13,706 of 13,706 flops chained; 41    OVERRUN register with its scan input back
                   unused spare flops excused by the     on its tie and ``irq_status[3]`` driving
                   map; pclk chain of 102                ``irq_enable[3]``: 13,705 of 13,706, pclk
                                                         chain 101 against 102
spare report       15 used (x1y0 9, x2y0 6), 615 left;   the final DEF built before the delay cell
                   no used spare on a tie, no unused     was wired: its input still on the tie
                   one on a signal
scan shift         16 chains pass; pclk chain 102 flops, crossed chains; a wrong inversion
                   not inverting
================== ===================================== ==========================================

.. image:: img/r3_edited_01.png
   :width: 500

The edited region (``make r3-picture``): x 20 to 66 um, y 0 to 24 um,
the used spares of clusters x1y0 (left) and x2y0 (right) highlighted,
and revision 3's new nets drawn over the register block; other wiring
and fill hidden.

4 Logic checks
==============

At 1809ebd, ``signoff run signoff/needlefish_bf_1250_r3.toml --only
equiv,frozen,structure,crossings -j 4``::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  crossings    7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 93 s
            note: compared only with scan_en = 0
    PASS  frozen       8 of 8 items passed, 130 s

Its figures: ``cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 35``. Equivalence with the patched RTL's
synthesized netlist is the proof that the map is right.

5 Recording runs
================

``make signoff PRODUCT=needlefish_bf_r3 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` at 27ee669 ran the own checks, both grades' sign-off
side by side at four threads each, and the hand-off and path checks
after them; every step passed, and the runs wrote revision 3's rows of
``runs/signoff.csv`` (committed at a46df9e)::

    SIGNOFF PASS needlefish_bf_1250_r3: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf_r3: 31 passed; not applicable: antenna, levels, record

====================== ================== ================== ======================
Figure                 800 ps             941 ps             Target
====================== ================== ================== ======================
Setup at SS, func      +30.2 ps           +171.2 ps          +28.2, +169.2 ps
Hold at SS, TT, FF     +25.4, +15.4,      +25.4, +15.4,      +23.4, +13.4, +7.3 ps
                       +9.3 ps            +9.3 ps
Register skew at SS    35.7 ps            35.7 ps            40, 47.1 ps
Static drop, worst     1.71%              1.46%              2.05%, 3%
Power, workload, TT    200.1 mW           170.5 mW           -
Cells added, removed,  0, 0, 0, 0         0, 0, 0, 0         0
resized, moved
Nets rerouted          35                 35                 -
Synthesized cells      53,449             53,449             -
Committed views        7 of 7 rebuilt     7 of 7 rebuilt     every view
Hand-off SDC           within 0.48 ps     within 0.48 ps     1 ps
Timing views           within 0.86 ps     within 0.86 ps     5 ps
Run time, tree peak    51.1 min, 18.6 GiB 50.6 min, 18.1 GiB -
====================== ================== ================== ======================

The machine peaked at 32.5 GiB with both runs. Every figure equals
revision 2's of release 1.3 but the ones that count cells and nets:
the worst paths of both grades lie outside the edited logic, and the
layout tool reads the OVERRUN register's D input at +14.3 ps of hold at
FF and +47.4 ps at SS. The own clock report reads 37.9 ps of register
skew at SS on clk, as for revision 2. Excerpts of the runs and of the
own checks' bad inputs are in ``excerpts/29_r3_eco.txt``.

6 Rebuild from a clean clone
============================

In the clean clone of a46df9e in which CI ran (``ci: 12 passed, 0
failed``, 26.1 minutes, empty home folder), ``make route
PRODUCT=needlefish_bf_r3`` rebuilt the frozen block, revision 2 (both
held to their release digests) and revision 3 in 4.7 minutes, and
revision 3's files came out equal to those of this record:

=========== ===================================== ==================
File        Path                                  SHA-256, first 16
=========== ===================================== ==================
DEF         build/r3/flow/needlefish_bf.final.def 1d1f4c292a97ce00
Netlist     build/r3/flow/needlefish_bf.final.v   5325ad84308782cf
GDS, raw    build/r3/flow/needlefish_bf.final.gds 5e86e7192d8ac512
Synthesis   build/r3/synth/needlefish_bf.synth.v  63d690bbda402740
=========== ===================================== ==================

``make r3-checks PRODUCT=needlefish_bf_r3`` then passed there in 2.7
minutes, each bad input failing as listed in section 3, the GDS
written again to the same raw checksum and the dated copy differing.

7 Open
======

- Release 1.4 is not made: the seven configurations have not been
  signed off with the release bars from one clean checkout, and
  ``tests/release/release_1.4_r3.txt`` is not written.
- The own checks ``r3-gds-again`` and ``r3-spares-negative`` were added
  after the recording runs started and were run on their own on the
  same layout, here and in the clean clone (section 6); release 1.4 runs
  them in ``own-checks``.
- The wiring comparison counts 106 pieces removed where the pruning
  report lists 107: one VIA12 that the pruning took off was put back,
  identical, by a new connection to the same pin.
