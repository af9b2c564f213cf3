.. ----------------------------------------------------------------------
.. 19_path_sessions.rst
.. Path sessions brought to sign-off's reading in both modes
.. ----------------------------------------------------------------------

=========================================================
19 Path sessions in both modes of both layouts
=========================================================

The derivative's path session of the shift mode at SS was refused
against the sign-off run of ``17_derivative_first_pass``::

    Error: risk_paths.tcl, 23 worst max slack 401.388 ps differs from sign-off's 398.435 ps

On both sides the worst setup path runs from ``rst_n`` to
``u_reset.u_rst_sync.stage1``, a setup check under the 941 ps bound
that ``set_max_delay -ignore_clock_latency`` sets on the reset wires.
The capture clock, uncertainty and pessimism removal do not enter it,
and the data are derated by 1.05 on both sides. The path starts at the
input delay of ``rst_n``, which counts from the clock arrival at the
reference register that ``at_mean_arrival`` of sign-off's procedures
chose. The terms of the slack are listed below in ps.

================================ ================= ================= =================
Term                             Sign-off          Session before    Session after
================================ ================= ================= =================
Reference register               ``g_bank[9]``     ``u_delay``       ``g_bank[9]``
                                 ``.data[3]``      ``.slope_10[27]`` ``.data[3]``
Its late clock arrival           323.6             320.8             323.5
Driver, port buffer and wire     171.3             171.2             171.2
Data arrival                     494.9             492.0             494.7
Library setup                    47.7              47.6              47.6
Required (941 less setup)        893.3             893.4             893.4
Slack                            +398.435          +401.388          +398.650
================================ ================= ================= =================

1 Cause
=======

The required times agree, and 2.74 of the 2.95 ps lie in the reference
register. The procedures take another branch in the layout tool's
timer, which lacks the timer calls that sign-off's branch uses. That
branch also counts the SRAM clock pins among the tree's sinks, so its
mean differs by a few fs, and among thousands of registers within 1 fs
of either mean it picks one whose early and late arrivals lie up to
3 ps from those of sign-off's choice. In each of the eight sessions
its register for ``clk`` differed from sign-off's (``nearest`` in
``sta.tsv``). The four-lane shift mode agreed within 1 ps only because
its two registers lie 0.45 ps apart at SS.

With sign-off's register in place, the four-lane func mode at SS came
out 1.04 ps off, masked until then by its own register. Its worst path,
``img_ready`` to ``u_image_mem.img_data[50]``, took 5.3 ps more in the
layout tool's timer on one AND-OR gate whose inputs carry the same
signal, because that timer times such inputs as switching together and
sign-off's times each arc alone. The same model made 5.7 ps of the
6.8 ps by which the derivative's func setup at FF was off.

2 Fix
=====

``scripts/signoff_session.tcl`` now reads sign-off's reference
register of each clock from ``sta.tsv`` and, once the constraints have
sourced sign-off's procedures, has ``at_mean_arrival`` return it. A
session whose ``sta.tsv`` names no register fails. The session also
calls ``time_inputs_apart`` of the layout hooks, which turns the model
of joint inputs off. The constraints and sign-off are unchanged. The
derivative's path tables are read in both modes again.

3 Results
=========

``make paths-negative PRODUCT=needlefish_bf8`` and ``make
paths-negative PRODUCT=needlefish_bf GRADE=needlefish_bf`` were run on
the sign-off runs of ``17_derivative_first_pass`` and
``18_four_lane_after_split``. The worst slacks of every session, against
sign-off's, are listed below in ps (before, then after).

=========== ===== ====== ===== ================= ================= ==========
Layout      Mode  Corner Check Before            After             Sign-off
=========== ===== ====== ===== ================= ================= ==========
derivative  func  SS     setup +45.522           +45.753           +45.821
derivative  func  FF     setup +235.091          +241.855          +241.854
derivative  shift SS     setup +401.388 (fails)  +398.650          +398.435
derivative  shift FF     setup not read          +649.341          +649.353
four-lane   func  SS     setup +169.974          +170.657          +170.562
four-lane   func  FF     setup +271.681          +269.806          +277.252
four-lane   shift SS     setup +534.082          +533.628          +533.611
four-lane   shift FF     setup +721.842          +720.008          +719.983
=========== ===== ====== ===== ================= ================= ==========

Hold is unchanged, within 0.03 ps of sign-off in every session. Both
bad inputs still fail::

    bad input, shifted slack: Error: risk_paths.tcl, 24 worst max slack 45.753 ps differs from sign-off's 50.821 ps
    bad input, shifted slack: Error: risk_paths.tcl, 24 worst max slack 170.657 ps differs from sign-off's 175.562 ps
    FAIL gather: no max path for gather.return.15

The derivative's stage margins of the specification (section 10.4) were
taken again from the new tables. Where a path passes gates with joint
inputs (the gather's lane selects, the load bus's bank writes), setup
at SS gained up to 18.6 ps and hold up to 19.3 ps. The paths from the
``in_data`` ports lost 2.7 ps of setup and 2.9 ps of hold with the
register.

4 Not run or left open
======================

- Setup at FF is still not held. The four-lane ``img_data`` outputs are
  the worst there, and against an output budget with a reference
  register the layout tool's timer takes the register's early arrival
  and sign-off its late one (``img_data[12]`` at +269.8 ps against
  +290.6 ps).
- The 1.25 GHz grade's sessions were run by hand on its sign-off run,
  with their tables written outside the build. They agree at SS within
  0.1 ps in both modes. At TT and FF its worst setup is the same
  ``img_data[12]`` output, 4.75 and 7.45 ps under sign-off's, so TT
  stays out of the tables.
- The risk tables of the four-lane records were not taken again.
