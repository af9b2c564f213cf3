.. ----------------------------------------------------------------------
.. 07_release.rst
.. Release run from a clean checkout
.. ----------------------------------------------------------------------

==========================================
07 Release run from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of commit 52d6689 with an
empty home folder. It rebuilt synthesis, the layout stages, the merged
GDS and the views in about 5 minutes, and the sign-off command then
took about 19 minutes on the machine's 15 cores (23 min 42 s in all).

::

    PASS  ir           2 of 2 items passed, 1186 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS needlefish_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All report lines are in ``excerpts/07_release.txt``. The figures equal
those of the second whole run (``06_signoff``), so the flow rebuilds
exactly from the committed files, and the ``record`` check found every
figure of ``runs/signoff.csv`` within 2%.

The project's own checks did not run in that pass. The first of them,
the scan shift, stopped because a clean checkout has no scan build
folder for its chain table, and the target then failed. The folder is
now made by the rule (e9e7ff5), and ``make own-checks`` was rerun in the
same checkout; every check passed and every deliberate bad input failed
(``excerpts/07_own_checks.txt``).

=============================== ===================== ==========================
Own check                       Result                Bad input, result
=============================== ===================== ==========================
Shift through the 16 chains     16 passed, 0 failed   chains crossed or parity
                                                      wrong: 3 chains fail
Clock at SS: insertion, skew    241.0 ps, 35.6 ps     weak leaf buffers: 126.9
                                                      ps of skew, fails
Clock at FF: insertion, skew    138.3 ps, 22.3 ps
Floorplan and chains, routed    passed
SLVT share                      4.4% of 59,231 cells  every cell SLVT: fails
Four-state reset                3 passed, 0 failed
Gather latency, 4 and 8 lanes   2,510 and 5,016       latency 6 or 8 expected:
                                passed                fails
=============================== ===================== ==========================

Not applicable in this run: ``frozen`` (no ECO yet), ``antenna`` (ASAP7
has no antenna rules), ``rebuilt`` (no committed view), ``levels`` (no
hardened block inside) and ``faults`` (no project-specific fault is
listed). The DRC deck ran on 141 of the die's 703 windows, as the
command draws them.

The whole release run was then repeated from a fresh clone of commit
42cddc1, which carries that fix. ``make signoff`` rebuilt everything,
ran the project's own checks (all passed, each bad input failed) and
the sign-off command, gave ``SIGNOFF PASS`` with the same 29 checks and
the same figures, and exited 0 after 27 min 1 s
(``excerpts/07_release_final.txt``).
