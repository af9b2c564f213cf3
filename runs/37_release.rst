.. ----------------------------------------------------------------------
.. 37_release.rst
.. Release 1.5: the four offered configurations
.. ----------------------------------------------------------------------

==============
37 Release 1.5
==============

Release 1.5 is commit d317655. ``make release`` ran in a fresh clone of
it beside the lock folder, with an empty home folder, rebuilding every
layout from nothing. It signed off revision 4's two grades side by side
at four threads a run and then the power-recovered layout at seven,
each after rebuilding its frozen reference layout and holding it to its
release's digest. The derivative's revision 2, the target's last step,
was started by hand in the same clone while the power-recovered
layout's hand-off checks were still running, with the target's own
command (``make signoff PRODUCT=needlefish_bf8_r2
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``), and the target's own start
of that step was stopped, so that the step ran once. Every
configuration passed with the release bars::

    SIGNOFF PASS needlefish_bf_1250_r4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_r4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf_lp: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS needlefish_bf8_r2: 32 passed; not applicable: antenna, levels

The record check compared each run's main figures with the recording
runs' rows of ``runs/signoff.csv`` (``runs/36_recording``) within 2%,
and every committed view equalled the rebuilt one.

============================ ========= ========== ============ ============
Configuration                Minutes   Tree peak  Machine peak Setup at SS
============================ ========= ========== ============ ============
needlefish_bf_1250_r4        47.2      18.7 GiB   34.2 GiB     +11.0 ps
needlefish_bf_r4             47.9      18.0 GiB   34.2 GiB     +152.0 ps
needlefish_bf_lp             34.3      21.9 GiB   23.1 GiB     +47.8 ps
needlefish_bf8_r2            49.3      24.7 GiB   25.3 GiB       +45.2 ps
============================ ========= ========== ============ ============

Files
=====

The frozen block rebuilt to release 1.1's GDS content, DEF and netlist
digests (``release-files-check``), and the frozen derivative to release
1.2's DEF digest (``frozen-reference-bf8``). The new layouts rebuilt
the DEFs of their recording runs bit for bit (revision 4 a2d4d6ba,
power-recovered 7d9b775e, derivative's revision 2 5387f3f7). Their
GDS files are written without dates, so their raw digests are kept in
``tests/release/release_1.5.txt``, written by hand from this clone,
which ``make release-1.5-check`` compares.

Not met
=======

The target failed on the project's own hand-off comparisons alone,
each listed in ``tb/pending``: revision 4 at 2.82 ps (SS) and the
power-recovered layout at 1.70 ps (TT), against 1 ps, as in the
recording runs. Their path sessions and failing inputs passed. The
derivative's revision 2's hand-off comparison and path sessions were
still running when this record was written; its recording run's
comparison gave 2.52 ps at FF.
