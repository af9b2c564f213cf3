.. ----------------------------------------------------------------------
.. 30_release.rst
.. Release 1.4: seven configurations from one clone
.. ----------------------------------------------------------------------

=================
30 Release 1.4
=================

Release 1.4 is commit 1d0bfa2. A fresh clone of the repository was
made beside the lock folder, and ``make release`` was run there in one
step with an empty home folder and a bare environment
(``env -i PATH=... HOME=$(mktemp -d) PYTHON_EXE=/opt/eda/bin/python3``;
the Makefile's default ``python3`` loads the same GDS library, version
0.30.12, from the same folder). The clone began with no build folder,
so the target rebuilt synthesis, layout, GDS and views of all four
layouts, ran each product's own checks and signed off the seven
configurations with the release bars: the frozen four-lane pair side by
side, revision 2's pair side by side, revision 3's pair side by side,
then the derivative alone, four threads a run. The verdicts are in
``excerpts/30_release.txt``::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

``record`` passed in every run, against the rows of release 1.1's
grades (``18_four_lane_after_split``), of revision 2's recording runs
(``26_r2_eco``), of revision 3's recording runs (``29_r3_eco``) and of
the derivative's closure (``20_derivative_closure``). ``rebuilt``
passed 7 of 7 in every run, so every committed view of the four
layouts equals the one that the clone built.

1 Files
=======

Each product's files were held to its release by its own checks in the
clone. The frozen block's equal release 1.1's (GDS by content)::

    pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
    pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
    pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e

Revision 2's equal release 1.3's (``make route PRODUCT=needlefish_bf_r3``
rebuilds and checks it first)::

    pass  gds  build/r2/flow/needlefish_bf.final.gds  08760ce14c1a7ba0
    pass  def  build/r2/flow/needlefish_bf.final.def  9e12e0399c03755d
    pass  netlist  build/r2/flow/needlefish_bf.final.v  dcd3e9bae5b19cb5
    pass  synth  build/r2/synth/needlefish_bf.synth.v  1043de6ce6eb6080

The derivative rebuilt its DEF of release 1.2 bit for bit (SHA-256
8ec2f6ec649dd124, taken after the run), and sign-off's ``rebuilt``
found its seven views equal.

Revision 3's files are those of its recording runs (``29_r3_eco``), its
GDS by raw checksum, and are recorded in
``tests/release/release_1.4_r3.txt`` (committed at 9f7b1e8, after the
release commit); the table was checked against the clone's files::

    pass  gds  build/r3/flow/needlefish_bf.final.gds  5e86e7192d8ac512
    pass  def  build/r3/flow/needlefish_bf.final.def  1d1f4c292a97ce00
    pass  netlist  build/r3/flow/needlefish_bf.final.v  5325ad84308782cf
    pass  synth  build/r3/synth/needlefish_bf.synth.v  63d690bbda402740

Both runs of each four-lane pair read the same layout files
(``scripts/run_inputs.py``): 3 files for the frozen pair, 4 for each
revision's pair, revision 3's with revision 2's DEF as the start of its
``[frozen]`` check.

2 Revision 3 in the release
===========================

``[frozen]`` passed 8 of 8 in both grades: ``base_layers``, pins, pin
order and outline, and the layers M6, M7, V5 and V6, each with 0
changes. Its figures were cells added, removed, resized and moved 0 and
``nets_rerouted`` 35. The goals passed 13 of 13 in both grades::

    setup_slack_ns           0.030218 (at least 0.0282)    0.17122 (at least 0.1692)
    hold_slack_func_SS_ns    0.025375 (at least 0.0234)    the same
    hold_slack_func_TT_ns    0.015396 (at least 0.0134)    the same
    hold_slack_func_FF_ns    0.009254 (at least 0.0073)    the same
    clock_skew_ns            0.035708 (at most 0.04)       0.035708 (at most 0.0471)
    ir_drop_pct              1.7074 (at most 2.05)         1.4561 (at most 3)
    cells added, removed, resized, moved   0 (at most 0) each

Equivalence passed 6 of 6, the bench 15 of 15, the seven planted faults
7 of 7 and the mutants check 2 of 2 in each grade. Revision 3's own
checks ran in the clone, each beside its bad input:

- the GDS written again without dates has the same raw checksum
  (``GDS rebuilt, raw sha256 5e86e7192d8ac512``), and a copy written
  with the writer's dates differs;
- the wiring comparison with revision 2 passed, and failed on an
  untouched net less one piece (``FAIL  net clknet_leaf_2_pclk: its pins
  stayed and its wiring changed``) and on a piece added on M6
  (``FAIL  net r3_overrun_set: piece on M6, off the planned layers``);
- the mask list: ``masks changed 9: M1 M2 V1 V2 M3 V3 M4 V4 M5``, and a
  shape added on M6 failed;
- the chains: every scan flip-flop but the 41 unused spares chained,
  the pclk chain at 102, and the OVERRUN register left out failed;
- the spare report: ``clusters 42, spares 630: 15 used, 615 left``, and
  the delay cell back on its tie failed;
- the picture of the edited region.

The committed mask list (``eco/r3/masks.txt``) and the check of the
release table in revision 3's own checks came after the release commit
(bf002a3, 9f7b1e8); the clone's report equals the committed list.

3 Own checks and hand-off
=========================

Every own check of the four layouts ran, and each bad input failed:
scan shift through 16 chains (pclk chains of 96, 101 and 102 flops in
the frozen block, revision 2 and revision 3), the clock reports, the
floorplan and chain checks, the pin order, the Vt share, the
four-state reset, the gather bench, the abstract, notch-placement and
outline checks and the timing views. The hand-off constraints of both
revisions agreed with sign-off within 0.48 ps at SS, TT and FF in both
modes of both grades::

    pass: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

The derivative's agreed within 0.93 ps at SS, 0.06 ps at TT and
0.26 ps at FF in both modes.

The known misses stand:

- the frozen block's hand-off constraints, 1.14 ps at SS hold against
  1 ps in both grades (``handoff_sdc``)::

      stream  hold   sign-off     32.54  hand-off     33.67  difference  +1.14  FAIL

- the path tables' bad input, ``FAIL gather: no max path for
  gather.return.15``, is the expected failure of ``paths-negative``.

4 Figures
=========

=============================== ========== ========== ========== ========== ========== ========== ==========
Figure                          bf_1250    bf         bf_1250_r2 bf_r2      bf_1250_r3 bf_r3      bf8
=============================== ========== ========== ========== ========== ========== ========== ==========
Period                          800 ps     941 ps     800 ps     941 ps     800 ps     941 ps     941 ps
Setup at SS, func               +29.6 ps   +170.6 ps  +30.2 ps   +171.2 ps  +30.2 ps   +171.2 ps  +62.5 ps
Hold at SS, func                +25.4 ps   +25.4 ps   +25.4 ps   +25.4 ps   +25.4 ps   +25.4 ps   +33.8 ps
Hold at TT, func                +15.4 ps   +15.4 ps   +15.4 ps   +15.4 ps   +15.4 ps   +15.4 ps   +21.9 ps
Hold at FF, func                +9.3 ps    +9.3 ps    +9.3 ps    +9.3 ps    +9.3 ps    +9.3 ps    +13.8 ps
Register skew (sign-off)        35.7 ps    35.7 ps    35.7 ps    35.7 ps    35.7 ps    35.7 ps    37.9 ps
Power, workload at TT           200.1 mW   170.5 mW   200.1 mW   170.5 mW   200.1 mW   170.5 mW   193.4 mW
Static drop, worst rail         1.71%      1.46%      1.71%      1.46%      1.71%      1.46%      1.56%
Cells moved (frozen)            -          -          0          0          0          0          -
Nets rerouted (frozen)          -          -          224        224        35         35         -
=============================== ========== ========== ========== ========== ========== ========== ==========

``record`` held each run's figures to its configuration's recorded
row. Revision 3's figures equal revision 2's to the 0.1 ps and 0.1 mW
shown; its worst func setup at TT reads 0.22 ps more than revision 2's
(+102.85 against +102.63 ps at 800 ps), a path that was not read.

5 Memory and time
=================

Each run's peak memory was written beside its log by
``scripts/memory_peak.py``:

=============================== ======= ======= ========== =============
Runs                            Threads Minutes Tree peak  Machine peak
=============================== ======= ======= ========== =============
needlefish_bf_1250, bf (pair)   4 + 4   53.1    17.3 GiB   28.5 GiB
needlefish_bf_1250_r2, r2       4 + 4   44.3    19.9 GiB   36.7 GiB
needlefish_bf_1250_r3, r3       4 + 4   43.4    18.2 GiB   34.1 GiB
needlefish_bf8                  4       59.6    21.1 GiB   24.1 GiB 
=============================== ======= ======= ========== =============

The minutes are those of the longer run of a pair, and the tree peak
the larger of its two. The machine stayed at or under 40 GiB
throughout. ``make release`` took 283 minutes (4 h 44 min) and exited 2, on the
frozen block's known hand-off miss alone, after every step had run.
CI ran on another clone of 9f7b1e8 beside the derivative's run (5.7
GiB in use as it began) and passed 12 of 12 in 23.3 minutes.

6 Not run or left open
======================

- The hand-off miss of 1.14 ps (``handoff_sdc``), the GDS held by
  content (``release_gds``) and the derivative's 10 crowded edges
  (``bf8_crowding``), as in release 1.3.
- The two surviving mutants (``runs/25_mutants``).
- The path sessions hold setup to sign-off's at SS alone
  (``runs/19_path_sessions``).
- The recipe without ``PYTHON_EXE`` in the environment was not run for
  this release.
- No chip-level run.
