.. ----------------------------------------------------------------------
.. releases.rst
.. Releases of needlefish_bf and how to rebuild them
.. ----------------------------------------------------------------------

========================================
needlefish_bf releases
========================================

Two products are built from one RTL. The four-lane block
``needlefish_bf`` was released as 1.0 at 1.0625 GHz and as 1.1, one
layout signed off in two speed grades. The eight-lane derivative
``needlefish_bf8`` is the same RTL with ``LANES`` = 8 at 1.0625 GHz on
an outline of its own, released with both four-lane grades in 1.2.
Revision 2 of the four-lane block, ``needlefish_bf_r2``, adds the
TRANSMIT interrupt by an ECO on release 1.1's routed database, and was
released in both grades in 1.3. Revision 3, ``needlefish_bf_r3``, adds
the OVERRUN bit by a metal-only change on revision 2, and was released
in both grades in 1.4 with the other five configurations. Revision 4,
``needlefish_bf_r4``, the power-recovered layout ``needlefish_bf_lp``
and the derivative's revision 2, ``needlefish_bf8_r2``, are new layouts
with the event handshake on their predecessors' outlines and pins, and
release 1.5 offers these four configurations alone. A release is a commit from
which ``make signoff SIGNOFF_FLAGS=--release`` (``make release`` from
1.2 on) rebuilds synthesis, layout, GDS and views and signs them off,
and each release and sign-off run has a record under ``runs/``.

The releases and the sign-off runs between them are listed below.

============================ ======= ================================== ======================
Release or run               Commit  Record                             Configurations
============================ ======= ================================== ======================
Release 1.0                  c5266f5 ``runs/11_release`` (64f812b)      ``needlefish_bf``
Release 1.1                  2a08ee8 ``runs/14_release`` (a4303f8)      ``needlefish_bf_1250``
                                                                        and ``needlefish_bf``
Four-lane block after split  9304798 ``runs/18_four_lane_after_split``  ``needlefish_bf_1250``
                                                                        and ``needlefish_bf``
Derivative, first full pass  ad58f00 ``runs/17_derivative_first_pass``  ``needlefish_bf8``
                             439f7de
Release 1.2                  69bc506 ``runs/22_release``                ``needlefish_bf_1250``,
                                                                        ``needlefish_bf`` and
                                                                        ``needlefish_bf8``
Revision 2, recording runs   ef54c3c ``runs/26_r2_eco``                 ``needlefish_bf_1250_r2``
                                                                        and ``needlefish_bf_r2``
Release 1.3                  8fa1f99 ``runs/27_release``                the five configurations
Revision 3, recording runs   27ee669 ``runs/29_r3_eco``                 ``needlefish_bf_1250_r3``
                                                                        and ``needlefish_bf_r3``
Release 1.4                  1d0bfa2 ``runs/30_release``                the seven configurations
Power-recovered, recording   a8b874a ``runs/33_lp_record``              ``needlefish_bf_lp``
Mended layouts, recording    adabd9e ``runs/36_recording``              the four configurations
                             65cce6d                                    of release 1.5
Release 1.5                  d317655 ``runs/37_release``                the four configurations
============================ ======= ================================== ======================

1 Release 1.0
=============

Release 1.0 is commit c5266f5, with its record committed at 64f812b
(``runs/11_release``). It has one configuration, ``needlefish_bf`` at
1.0625 GHz (941 ps). ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of c5266f5 with an empty home folder rebuilt everything,
ran the project's own checks and the sign-off with its release bars,
and exited 0 after 43 minutes. The verdict was::

    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels

The hand-off constraints agreed with sign-off within 0.94 ps, and
every own check passed. Setup at SS was +42.3 ps, hold at FF +9.7 ps,
the worst static drop 2.29% and the workload 279,947 cycles
(``runs/11_release``). The earlier release run of the same RTL, made
before the views were committed and the faults planted, gave
``SIGNOFF PASS needlefish_bf: 29 passed`` with the same figures
(``runs/07_release``).

2 Release 1.1
=============

Release 1.1 is commit 2a08ee8, with its record committed at a4303f8
(``runs/14_release``). Its RTL was frozen for the 1.25 GHz grade at
082bd71 (``runs/12_grade_baseline``) and laid out at 800 ps
(``runs/13_grade_route``). The one layout keeps release 1.0's outline,
pins and pin order and is signed off in the two grades below.

==================== ========== ====== ============ ========== ========== ==========
Configuration        Clock      Period Setup at SS  Worst drop Drop bound Power, TT
==================== ========== ====== ============ ========== ========== ==========
needlefish_bf_1250   1.25 GHz   800 ps +29.6 ps     1.71%      2.05%      200.1 mW
needlefish_bf        1.0625 GHz 941 ps +170.6 ps    1.46%      3%         170.5 mW
==================== ========== ====== ============ ========== ========== ==========

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 2a08ee8
with an empty home folder rebuilt synthesis, the layout stages, the
GDS and the views of both grades, and signed off both configurations
side by side::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    pass  2 runs read the same 3 layout files

Both runs read the GDS fcb9868cb25b0f6b, the DEF 3a8d5e4560f38e6f and
the netlist dd060199d148fd0e. The make target then failed on one own
check, since the hand-off constraints agree with sign-off within
1.14 ps at SS hold against the project's 1 ps::

    FAIL: func SS stream hold: sign-off 32.54, hand-off 33.67
    FAIL: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

Make stopped each grade's hand-off and path targets at that failure,
and the targets after it were run by hand in the same clone, each
rejecting its bad inputs. The miss stays open as ``handoff_sdc`` in
``tb/pending``.

Release 1.1 closed the following for the four-lane block
(``runs/13_grade_route``, ``runs/14_release``):

- the specification with its grade section, the review table with G1
  to G6, the reference model and its cases
- the RTL, the top-level testbench and the unit benches
- constraints by grade and mode, and synthesis
- floorplan, power grid, placement, scan with the chains re-ordered by
  clock leaf, clock tree, routing, ECO and fill stages, and the merged
  GDS
- CI, the views and hand-off files of both grades, and the sign-off of
  both grades on one layout
- the worst and risk paths at 800 ps

3 The four-lane block after the split
=====================================

The product split moved the four-lane numbers into their own settings
and split the sign-off configuration by layout. ``make signoff
SIGNOFF_JOBS=5`` on commit 9304798 signed off both grades again with
release 1.1's figures (``runs/18_four_lane_after_split``)::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    pass  2 runs read the same 3 layout files

The new release-file check found the DEF and netlist equal to release
1.1's and the GDS equal to its content digest::

    pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
    pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
    pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e
    release files check passed

The hand-off comparison first failed in every session because the
shared settings sourced the product's file by a path from the
project's root. With that fixed, it gave release 1.1's 1.14 ps miss in
both grades.

4 The derivative's first full pass
==================================

The derivative was synthesized at commit 2d0ce38 (82,924 cells against
an estimate of 85,000, ``runs/15_derivative_synthesis``), its outline
fixed at 204.12 x 408.24 um, and its floorplan given a 28 um image
channel in place of 14 um (``runs/16_derivative_placement``). The
layout of commit 1585b02 was routed, merged to GDS and signed off once
alone at commit ad58f00 (``runs/17_derivative_first_pass``)::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL needlefish_bf8 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check that judges the design passed. ``record`` failed because
the run table had no row for the new configuration yet. The same
layout, signed off again with ``--record`` and the goals that held its
die area, current and drop bound at commit 439f7de, gave equal figures
and wrote the derivative's first row::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS needlefish_bf8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

That run applied no release bars. The figures of the pass are listed
below against the derivative's targets (``runs/17_derivative_first_pass``).

===================================== ========================= ========================== ==============================
Target                                Specification             Measured                   Source
===================================== ========================= ========================== ==============================
Sign-off                              SIGNOFF PASS              SIGNOFF PASS, ``--record`` ``signoff run``
Transmit, 256 elements, 8 lanes       at most 160,000 cycles    149,070 cycles (0.932)     bench ``workload``
Gather latency, every bank and lane   7 cycles                  7 on all 16 banks          gather unit bench at 8 lanes
Setup at SS, 5% OCV                   slack >= 0 at 941 ps      +45.8 ps                   ``slack``
Hold at SS, TT and FF                 slack >= 0                +30.4, +19.9, +10.6 ps     ``slack``
IR drop, worst rail, static           2.00% (goal), 3%          1.55%                      ``ir``
Die area                              83,330 um2 (goal)         83,329.9 um2               ``goals``
Pin edges and order                   those of release 1.0      equal, 765 pins            ``make pin-order-check``
Cells                                 170,000 ceiling           82,900 synthesized         ``size``
DRC, LVS, routing                     clean                     0, clean, 0                ``drc``, ``lvs``, ``routing``
SLVT share                            at most 32%               5.4% of cells              ``scripts/vt_share.py``
Register skew and insertion at SS     47.1 ps, 357 ps           36.3 ps, 296.9 ps          ``make clock-report``
Scan chains                           16, shift through each    16 of 16 pass              ``make scan-sim``
Coverage, lines and branches          at least 90%              99.5%, 98.1%               ``coverage``
Mutants, all and control              85% and 70% at least      29 of 30, 19 of 20         ``mutants``
Planted faults                        each caught               6 of 6                     ``faults``
Four-lane files                       release 1.1's             equal (GDS by content)     ``make release-files-check``
===================================== ========================= ========================== ==============================

The derivative draws 193.4 mW on the workload at TT. Its first pass
closed the design file and constraints, the first synthesis, the
outline, the floorplan with its pins on release 1.0's edges and order,
placement, scan, clock tree, routing, ECO, fill and GDS, the own checks
on its routed layout, its part of CI, its section of the
specification, the review rows D1 to D5, and the figures that its lock
needed (the integration notes, section 4.2).

The derivative's path session of the shift mode read its worst setup
2.95 ps off sign-off and was refused. The sessions now take
sign-off's reference register of each clock and time the inputs of a
gate carrying one signal arc by arc, and every session of both modes
on both layouts meets sign-off's worst setup within 0.22 ps at SS
(``runs/19_path_sessions``).

5 Release 1.2
=============

Release 1.2 is commit 69bc506 (``runs/22_release``). The derivative was
closed on its own layout (``runs/20_derivative_closure``) and given its
views (``runs/21_derivative_views``). ``make release`` in a fresh clone
of 69bc506 with an empty home folder signed off the four-lane pair side
by side and then the derivative::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

The four-lane GDS (by content), DEF and netlist equalled release 1.1's,
and the derivative's seven committed views equalled the rebuilt ones.
The target ended with status 2 on the four-lane hand-off constraints'
known 1.14 ps miss; the derivative's agree within 0.93 ps.

Release 1.2 closed the following for the derivative
(``runs/20_derivative_closure``, ``runs/21_derivative_views``):

- its locked limits: die area, current and the block drop bound;
- closure of its hold buffers, with the SRAMs clocked ahead of their
  feeders, of its setup and routed hold, and of all but 10 of its
  crowded global-route edges (``bf8_crowding`` in ``tb/pending``);
- its seven kinds of hand-off view, committed and checked like the
  four-lane ones.

Release 1.2 is rebuilt as 1.1 is, in a clone of 69bc506 beside the
lock folder, with ``env -i PATH="$PATH" HOME=$(mktemp -d) make
release``; that is the run of ``runs/22_release`` (section 9.3).

6 Release 1.3
=============

Release 1.3 is commit 8fa1f99. It adds revision 2 of the four-lane
block, ``needlefish_bf_r2``, with the TRANSMIT interrupt that tells the
host that a transmit ended (ID 0x4E460204). Revision 2 is an ECO on
release 1.1's routed database: no cell of that database moved, and
its outline, pins and pin order are kept, so a chip takes it in place
of release 1.1. The eight-lane derivative does not carry the
interrupt. The release holds five configurations: the frozen
four-lane block in both grades, revision 2 in both grades and the
derivative.

The recording runs of revision 2 (``runs/26_r2_eco``) wrote its rows of
``runs/signoff.csv`` first, since ``--release`` refuses ``--record``.
``make release`` then ran in a fresh clone beside the lock folder with
an empty home folder, with each pair side by side at four threads a
run (``runs/27_release``)::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

The frozen block's files equalled release 1.1's, the derivative
rebuilt its DEF of release 1.2, and every committed view of the four
layouts equalled the rebuilt one. The machine peaked at 29.0 GiB with
the frozen pair, 33.7 GiB with revision 2's pair and 23.1 GiB with the
derivative. The target took 202 minutes and exited 2, on the frozen
block's known hand-off miss of 1.14 ps and on revision 2's hand-off
comparison, which looked for sign-off constraints under revision 2's
own name. From b429cd9 on, the comparison takes the constraints of the
frozen grade; run then in the same clone against the release runs, it
passed within 0.48 ps in both grades. The same commit recorded
revision 2's files in ``tests/release/release_1.3_r2.txt``.

Release 1.3 closed the following for revision 2
(``runs/23_r2_function``, ``runs/24_spares``, ``runs/26_r2_eco``):

- the RTL and testbench patches in ``eco/r2`` with the TRANSMIT checks
  in every bench run, and three planted faults;
- the ECO on release 1.1's database with no frozen cell moved, five
  listed gates removed, every untouched net's wiring held, and 630
  spare cells in 42 clusters;
- its own configurations of both grades with ``[frozen]`` and its
  targets;
- its seven kinds of view, committed and checked, with its hand-off
  constraints within 0.48 ps of sign-off;
- the split of the shared sign-off include, so that it holds for all
  five configurations.

Left open at release 1.3, beside the named items of ``tb/pending``
(``handoff_sdc``, ``release_gds``, ``bf8_crowding``):

- the two surviving mutants, ``rtl/nf_unpacker.sv`` line 412 and
  ``rtl/nf_sample_mem.sv`` line 67, caught by the unit benches
  (``tests/unpacker``, ``tests/sample_mem``) but not by the mutants
  check, which builds other benches against the unchanged RTL; the
  equivalence tool found each different only at an SRAM pin that no
  port reads, and a proof through the SRAM model ran out of its budget
  (``runs/25_mutants``);
- the path sessions, which hold setup to sign-off's at SS alone, since
  the layout tool's timer takes an output budget's reference register
  at its early arrival (``runs/19_path_sessions``);
- the ``in_data`` hold buffers (1,078 four-lane, 1,712 derivative),
  from a minimum input delay of 0 at the mean clock arrival, which only
  the chip can change;
- the OVERLAP layer, which the chip must define to see the L, and the
  layout tool's own legalizer, which keeps cells out of the whole box
  (integration notes, section 2.2);
- ``abstract-negative``, which rebuilds an old abstract from the git
  history;
- revision 2's clock tree and chains, those of release 1.1, so that
  the pclk chain holds 101 flip-flops against 906 or 907 in the
  others, and sign-off's ``nets_rerouted`` (224), which also counts the
  new nets;
- the derivative's lanes, not fenced, which form two loose rows
  (specification, section 10.3).

7 Release 1.4
=============

Release 1.4 is commit 1d0bfa2. It adds revision 3 of the four-lane
block, ``needlefish_bf_r3``, with IRQ_STATUS bit 4 OVERRUN, which tells
the host that a transmit's counts were lost because it served bit 3
late (ID 0x4E460304). Revision 3 is a metal-only change on revision 2's
routed database: the new logic is wired from 15 of revision 2's spare
cells, no cell or fill was added, removed, resized or moved, and only
the masks M1 to M5 and V1 to V4 change (``eco/r3/masks.txt``). Its
outline, pins and pin order are kept, so a chip takes it in place of
revision 2. The derivative carries neither TRANSMIT nor OVERRUN. The
release holds seven configurations: the frozen four-lane block,
revision 2 and revision 3, each in both grades, and the derivative.

The recording runs of revision 3 (``runs/29_r3_eco``, at 27ee669) wrote
its rows of ``runs/signoff.csv`` first. ``make release`` then ran in
one step in a fresh clone of 1d0bfa2 beside the lock folder with an
empty home folder, rebuilding every layout, with each pair side by side
at four threads a run and the derivative alone (``runs/30_release``)::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

The frozen block's files equalled release 1.1's, revision 2's release
1.3's, and the derivative rebuilt its DEF of release 1.2; every
committed view of the four layouts equalled the rebuilt one. Revision
3's files, its GDS by raw checksum since it is written without dates,
were recorded after the release in
``tests/release/release_1.4_r3.txt`` (9f7b1e8), which revision 3's own
checks read from then on. The machine peaked at 28.5 GiB with the
frozen pair, 36.7 GiB with revision 2's pair, 34.1 GiB with revision
3's pair and 24.1 GiB with the derivative. The
target took 283 minutes and exited 2, on the frozen block's known
hand-off miss of 1.14 ps alone, after every step had run; the hand-off
constraints of both revisions agreed with sign-off within 0.48 ps and
the derivative's within 0.93 ps.

Release 1.4 closed the following for revision 3
(``runs/28_r3_function``, ``runs/29_r3_eco``, ``runs/30_release``):

- the specification's section on revision 3, the interface's registers
  and host sequence, the test plan's checks and the review rows F1 to
  F4;
- the RTL and testbench patches in ``eco/r3`` with the OVERRUN checks
  in every bench run, in both grades, and seven planted faults;
- the ECO stage onto named spare cells, with every net's wiring kept
  and only the shapes over cut pins removed, the clock branch joined
  below M5, and the GDS written without dates;
- ``[frozen]`` with M6, M7, V5 and V6 kept, and cells added, removed,
  resized and moved 0, in both grades;
- the chain check and spare report, which exempt only the unused spares
  of ``eco/r3/spare_map.tsv``, with the pclk chain at 102;
- its seven kinds of view, committed and checked, with its hand-off
  constraints within 0.48 ps of sign-off.

Left open at release 1.4 are the items of release 1.3 (section 6), of
which ``handoff_sdc``, ``release_gds`` and ``bf8_crowding`` stay named
in ``tb/pending``.

8 Release 1.5
=============

Release 1.5 is commit d317655. It offers four configurations, each a
new layout with the event handshake, which no longer loses
IRQ_STATUS.ERROR when two malformed blocks are counted within a pclk
period: revision 4 of the four-lane block in both grades
(``needlefish_bf_1250_r4``, ``needlefish_bf_r4``, ID 0x4E460404), the
power-recovered layout of revision 4 (``needlefish_bf_lp``) and the
derivative's revision 2 (``needlefish_bf8_r2``, ID 0x4E460208). Each
keeps its predecessor's ports, pins, pin order and outline, so a chip
takes revision 4 in place of revision 3, the power-recovered layout in
place of revision 3 at 1.0625 GHz, and the derivative's revision 2 in
place of the derivative. The block's drop is held to 3% less the chip
grid's share at each configuration's power bound, and hold keeps a
10 ps margin at SS, TT and FF. The frozen block, revisions 2 and 3 and
the frozen derivative are no longer offered.

The recording runs (``runs/36_recording``) wrote the configurations'
rows of ``runs/signoff.csv`` first. ``make release`` then ran in a fresh
clone of d317655 beside the lock folder with an empty home folder
(``runs/37_release``), and every configuration passed::

    SIGNOFF PASS needlefish_bf_1250_r4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_lp: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8_r2: 32 passed; not applicable: antenna, levels

The frozen block rebuilt to release 1.1's files and the frozen
derivative to release 1.2's DEF, and each new layout rebuilt the DEF of
its recording run. The hand-off constraints missed the project's 1 ps
in each layout, which ``tb/pending`` lists.

9 Rebuilding a release
======================

A release is rebuilt in a clone of its own, with an empty home folder
and a bare environment. Only the runs named below were made. A recipe
that the records of this repository do not show run is not claimed to
pass.

9.1 Release 1.0
---------------

Release 1.0's checkout predates the 1.25 GHz grade's locked limits, so
it is rebuilt from its record's commit in a folder of its own, where
the lock check has nothing to compare::

    git clone REPOSITORY /some/folder/needlefish-bf-1.0
    cd /some/folder/needlefish-bf-1.0 && git checkout 64f812b
    env -i PATH="$PATH" HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--release

This recipe was run (``runs/14_release``, section 2). The first run
rebuilt everything and passed its own checks, but its sign-off was
killed for memory while two other sign-offs ran beside it. Run again
in the same clone alone, it reused the built layout, exited 0 and
gave::

    SIGNOFF PASS needlefish_bf: 30 passed; not applicable: lock, frozen, antenna, levels
    pass: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

Every own check passed, and the figures equal release 1.0's record.

9.2 Release 1.1
---------------

Release 1.1 is rebuilt in the same way from its own commit::

    git clone REPOSITORY /some/folder/needlefish-bf-1.1
    cd /some/folder/needlefish-bf-1.1 && git checkout 2a08ee8
    env -i PATH="$PATH" HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--release

The run of ``runs/14_release`` was made in a fresh clone of 2a08ee8
with an empty home folder, where the lock check passed 3 of 3 items.
It gave ``SIGNOFF PASS`` for both configurations, as in section 2,
and the make target failed on the hand-off constraints' 1.14 ps. At
2a08ee8 the target stops each grade's hand-off and path targets at
that failure, since the ``-k`` that lets them go on came with the
record (a4303f8). The recipe as written above, in a folder where the
lock check has nothing to compare, has not been run and is not
claimed to pass.

9.3 Release 1.2
---------------

Release 1.2 is rebuilt from its own commit. The lock check compares
the project with the lock folder only where the clone stands beside
it, so elsewhere ``lock`` has nothing to compare::

    git clone REPOSITORY /some/folder/needlefish-bf-1.2
    cd /some/folder/needlefish-bf-1.2 && git checkout 69bc506
    env -i PATH="$PATH" HOME=$(mktemp -d) make release

The run of ``runs/22_release`` was this recipe in a fresh clone of
69bc506 beside the lock folder, with an empty home folder. It took 90
minutes, gave ``SIGNOFF PASS`` for ``needlefish_bf_1250``,
``needlefish_bf`` and ``needlefish_bf8`` with the release bars, and
exited 2 on the known hand-off miss of 1.14 ps, after every step had
run. Its two four-lane runs side by side at seven threads each took
the machine to 47.1 GiB, so a rebuild of release 1.2 should be given
``SIGNOFF_JOBS=4`` on a machine of that size. The recipe in a folder
away from the lock folder has not been run.

9.4 Release 1.3
---------------

Release 1.3 is rebuilt from its own commit beside the lock folder::

    git clone REPOSITORY /some/folder/needlefish-bf-1.3
    cd /some/folder/needlefish-bf-1.3 && git checkout 8fa1f99
    env -i PATH="$PATH" HOME=$(mktemp -d) make release

``make release`` rebuilds every layout and runs, in order, ``make
signoff`` for the frozen pair, for ``PRODUCT=needlefish_bf_r2`` and for
``PRODUCT=needlefish_bf8``, each with ``SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4``. Each of these builds the layout and views of its
product, runs its own checks and signs off its configurations, a
pair side by side. The rebuild must reproduce the digests below, the GDS by
content with its dates zeroed.

=============== ==================== ================
Product         File                 Digest
=============== ==================== ================
needlefish_bf   GDS content          1038767d0654e48b
needlefish_bf   DEF                  3a8d5e4560f38e6f
needlefish_bf   synthesized netlist  dd060199d148fd0e
revision 2      GDS content          08760ce14c1a7ba0
revision 2      DEF                  9e12e0399c03755d
revision 2      final netlist        dcd3e9bae5b19cb5
revision 2      synthesized netlist  1043de6ce6eb6080
needlefish_bf8  DEF                  8ec2f6ec
=============== ==================== ================

The frozen block's three are checked inside its own checks
(``release-files-check``). Revision 2's table and its target came
after the release commit, so at 8fa1f99 they are checked with the
table of b429cd9, read by the release's own script, which has not
changed since::

    ref=$(mktemp) && git show b429cd9:tests/release/release_1.3_r2.txt > $ref
    python3 scripts/check_release_files.py --reference $ref

At 8fa1f99 the target exits 2 on the frozen block's hand-off miss and
on revision 2's hand-off comparison (section 6); the comparison of
revision 2 passes from b429cd9 on.

The run of ``runs/27_release`` was made in two steps in one fresh
clone beside the lock folder: ``make route views`` for the three
layouts at ef54c3c, then ``make release`` at 8fa1f99, which adds only
run records and rows of ``runs/signoff.csv`` to ef54c3c, so that it
rebuilt nothing. Revision 2's files were checked equal with ``make
r2-release-files-check PRODUCT=needlefish_bf_r2``, which came with
b429cd9 (``runs/27_release``, section 1). The recipe in one step, and the check with b429cd9's
table at 8fa1f99, have not been run.

9.5 Release 1.4
---------------

Release 1.4 is rebuilt from its own commit beside the lock folder::

    git clone REPOSITORY /some/folder/needlefish-bf-1.4
    cd /some/folder/needlefish-bf-1.4 && git checkout 1d0bfa2
    env -i PATH="$PATH" HOME=$(mktemp -d) PYTHON_EXE=/opt/eda/bin/python3 make release

``make release`` rebuilds every layout and runs, in order, ``make
signoff`` for the frozen pair, for ``PRODUCT=needlefish_bf_r2``, for
``PRODUCT=needlefish_bf_r3`` and for ``PRODUCT=needlefish_bf8``, each
with ``SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``. The rebuild must
reproduce the digests of section 9.4 and those below; revision 3's GDS
is compared by its raw SHA-256.

=============== ==================== ================
Product         File                 Digest
=============== ==================== ================
revision 3      GDS (raw)            5e86e7192d8ac512
revision 3      DEF                  1d1f4c292a97ce00
revision 3      final netlist        5325ad84308782cf
revision 3      synthesized netlist  63d690bbda402740
=============== ==================== ================

The frozen block's and revision 2's digests are checked inside the
target. Revision 3's table came after the release commit, so at 1d0bfa2
it is checked with the table of 9f7b1e8::

    ref=$(mktemp) && git show 9f7b1e8:tests/release/release_1.4_r3.txt > $ref
    python3 scripts/check_release_files.py --reference $ref

At 1d0bfa2 the target exits 2 on the frozen block's hand-off miss
(``handoff_sdc``) alone. The run of ``runs/30_release`` was this recipe
in one step, and the table of 9f7b1e8 was then checked in the same
clone.

9.6 Release 1.5
---------------

Release 1.5 is rebuilt from its own commit beside the lock folder::

    git clone REPOSITORY /some/folder/needlefish-bf-1.5
    cd /some/folder/needlefish-bf-1.5 && git checkout d317655
    env -i PATH="$PATH" HOME=$(mktemp -d) PYTHON_EXE=/opt/eda/bin/python3 make release

``make release`` rebuilds the frozen block and the frozen derivative as
references, holds them to release 1.1's and release 1.2's digests, and
signs off revision 4's pair at four threads a run, then the
power-recovered layout and the derivative's revision 2 at seven. The
rebuilt layouts must reproduce the digests below, which
``tests/release/release_1.5.txt`` holds in full; its table came after
the release commit, so at d317655 it is checked with the table of a
later commit::

    ref=$(mktemp) && git show main:tests/release/release_1.5.txt > $ref
    python3 scripts/check_release_files.py --reference $ref

The digests are listed below by their first 16 digits.

=================== ==================== ================
Layout              File                 Digest
=================== ==================== ================
revision 4          GDS (raw)            854959b87065b0a8
revision 4          DEF                  a2d4d6baca56bb70
revision 4          final netlist        d992011cac13135f
revision 4          synthesized netlist  b3df646c5605ae9b
power-recovered     GDS (raw)            b382e927b841f67c
power-recovered     DEF                  7d9b775e44426729
power-recovered     final netlist        b0e864b190837fab
power-recovered     synthesized netlist  69f90adbfb70d206
derivative's rev. 2 GDS (raw)            81071f201f538e72
derivative's rev. 2 DEF                  5387f3f7f1724ce1
derivative's rev. 2 final netlist        51e23bee6511de63
derivative's rev. 2 synthesized netlist  933447b12df6b1e4
=================== ==================== ================

At d317655 the target fails on the hand-off comparisons alone.
