.. ----------------------------------------------------------------------
.. 27_release.rst
.. Release 1.3: five configurations from one clone
.. ----------------------------------------------------------------------

=================
27 Release 1.3
=================

Release 1.3 is commit 8fa1f99. A fresh clone of the repository was
made beside the lock folder, and ``make route views`` was run for the
three layouts with an empty home folder and a bare environment
(``env -i PATH=... HOME=$(mktemp -d)``), at ef54c3c. The clone was then
brought to 8fa1f99, which added only the run records and the rows of
``runs/signoff.csv`` that revision 2's recording runs wrote, so that
``make release`` rebuilt nothing and signed off the five
configurations with the release bars: the frozen four-lane pair side
by side, revision 2's pair side by side, then the derivative, four
threads a run. The verdicts are in ``excerpts/27_release.txt``::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf_1250_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

``record`` passed in every run, against the rows of release 1.1's
grades (``18_four_lane_after_split``), of revision 2's recording runs
(``26_r2_eco``) and of the derivative's closure
(``20_derivative_closure``).

1 Files
=======

The frozen block's files equal release 1.1's, and both runs of each
pair read the same layout files::

    pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
    pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
    pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e
    pass  2 runs read the same 3 layout files
    pass  2 runs read the same 4 layout files

The derivative rebuilt its DEF 8ec2f6ec of release 1.2, and
``rebuilt`` passed 7 of 7 in each run, so every committed view of the
four layouts equals the rebuilt one. Revision 2's files were recorded
in ``tests/release/release_1.3_r2.txt`` and rebuilt equal in the
working tree (``make r2-release-files-check PRODUCT=needlefish_bf_r2``)::

    pass  gds  build/r2/flow/needlefish_bf.final.gds  08760ce14c1a7ba0
    pass  def  build/r2/flow/needlefish_bf.final.def  9e12e0399c03755d
    pass  netlist  build/r2/flow/needlefish_bf.final.v  dcd3e9bae5b19cb5
    pass  synth  build/r2/synth/needlefish_bf.synth.v  1043de6ce6eb6080

2 Own checks
============

Every own check of the four layouts ran, and each bad input failed:
scan shift through 16 chains (revision 2's pclk chain of 101 flops),
the clock reports (revision 2: 37.9 ps of register skew at SS against
40 ps, as release 1.1), the floorplan and chain check with the spares
left out by name, the pin order, the Vt share, the four-state reset on
the patched RTL, the gather bench, the abstract, notch-placement and
outline checks, the timing views (revision 2 within 0.86 ps of the flat
block at SS and FF in both grades) and revision 2's layout comparison.
The known misses stand:

- the four-lane hand-off constraints, 1.14 ps at SS hold against 1 ps
  in both grades (``handoff_sdc``);
- the path tables' bad input: ``FAIL gather: no max path for
  gather.return.15`` is the expected failure of ``paths-negative``.

The hand-off comparison of revision 2 did not run in the release: it
looked for the sign-off constraints under revision 2's configuration
name (``constraints/needlefish_bf_1250_r2.func.sdc``), which do not
exist, since revision 2 takes its frozen grade's. The comparison took
the grade's constraints from b429cd9 on, and was then run in the same
clone against the release runs. Both grades passed, within 0.48 ps at
SS, TT and FF in both modes, and the plain copy of the constraints
failed to read alone, as it must::

    pass: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF
    bad input, copied constraints: FAIL: openroad -no_splash -threads 4 -exit ended with 1, ...

In the release run itself the bad input of that check had failed for
the wrong reason, the missing file, so only the run after the fix
counts.

3 Figures
=========

================================ ================ ================ ================ ================ ================
Figure                           bf_1250          bf               bf_1250_r2       bf_r2            bf8
================================ ================ ================ ================ ================ ================
Period                           800 ps           941 ps           800 ps           941 ps           941 ps
Setup at SS, func                +29.6 ps         +170.6 ps        +30.2 ps         +171.2 ps        +62.5 ps
Hold, worst corner (FF)          +9.3 ps          +9.3 ps          +9.3 ps          +9.3 ps          +13.8 ps
Register skew at SS (sign-off)   35.7 ps          35.7 ps          35.7 ps          35.7 ps          37.9 ps
Power on the workload at TT      200.1 mW         170.5 mW         200.1 mW         170.5 mW         193.4 mW
Static drop, worst rail          1.71%            1.46%            1.71%            1.46%            1.56%
Cells moved (frozen)             -                -                0                0                -
================================ ================ ================ ================ ================ ================

4 Memory and time
=================

Each run's peak memory was written beside its log by
``scripts/memory_peak.py``:

=============================== ======= ======= ========== =============
Runs                            Threads Minutes Tree peak  Machine peak
=============================== ======= ======= ========== =============
needlefish_bf_1250, bf (pair)   4 + 4   44.3    17.0 GiB   29.0 GiB
needlefish_bf_1250_r2, r2       4 + 4   49.5    18.9 GiB   33.7 GiB
needlefish_bf8                  4       65.9    21.0 GiB   23.1 GiB
=============================== ======= ======= ========== =============

The machine stayed at or under 40 GiB throughout. ``make release``
took 202 minutes, with CI run beside the derivative, and exited 2 on
the four-lane hand-off miss and on revision 2's hand-off comparison,
after every step had run. The derivative's hand-off constraints passed
within 1 ps, as in release 1.2.

5 Not run or left open
======================

- The hand-off miss of 1.14 ps (``handoff_sdc``), the GDS held by
  content (``release_gds``) and the derivative's 10 crowded edges
  (``bf8_crowding``), as in release 1.2.
- The two surviving mutants (``runs/25_mutants``).
- No chip-level run.
