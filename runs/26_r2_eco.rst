.. ----------------------------------------------------------------------
.. 26_r2_eco.rst
.. Revision 2 by ECO on release 1.1's routed database
.. ----------------------------------------------------------------------

=====================================================
26 Revision 2 by ECO on release 1.1's routed database
=====================================================

Revision 2 adds the TRANSMIT interrupt (specification, section 11) to
the frozen four-lane block. ``make route PRODUCT=needlefish_bf_r2``
rebuilds release 1.1's database, holds it to its digests (DEF
3a8d5e4560f38e6f), synthesizes the patched RTL and runs the ECO stages
of ``eco/r2`` into ``build/r2/flow``. The layout here is that of commit
ef54c3c; the stages take about 90 seconds after the base.

1 Stages
========

The stages and what each gave are listed below.

============ ================================================================
Stage        Result
============ ================================================================
cones        6 new registers and 4 changed ones; 77 cone cells and one input
             buffer (``pwdata[3]``) copied by register name from the patched
             netlist; 5 gates of the old next-state logic left without a load
1_edit       new registers chained after ``irq_status[2]`` (pclk chain, 96 to
             101 flops) and ``frame_toggle`` (chain 0, 906 to 907), on those
             registers' leaf nets and scan enables; 135 nets touched
2_place      84 new cells in free sites under no M1, V1 or M2 signal wiring,
             0.55 um from their targets on average, 2.02 um at most; 42
             spare clusters of 15 cells (630 cells, 55.1 um2, 35.7 nW of
             leakage at TT)
3_route      69,828 untouched nets held as special wiring; the 135 touched
             nets and 84 spare tie nets routed; round 1 left 2 violations
             against held wiring, round 2 with two keep-outs left none
17_final     fill back, 0 router violations, 0 antenna violations, 0 wiring
             faults; timing of the layout tool equal to release 1.1's
============ ================================================================

The layout comparison against release 1.1's DEF (``r2-checks``)::

    cells_added          714
    cells_removed        5
    cells_moved          0
    nets_added           168
    nets_rerouted        51
    nets_reconnected     51
    untouched_rerouted   0
    pass: no base cell moved, every removed cell listed

Every rerouted net of the frozen block is one whose pins changed, the
two touched clock leaf nets (``clknet_leaf_1_pclk`` and
``clknet_leaf_112_clk``) among them. Wiring changed on M1 to M7 and on
every via layer, on those nets alone. Sign-off's own figure
``nets_rerouted`` reads 224, since it also counts the new nets.

.. image:: img/r2_spares_01.png
   :width: 300

The spare clusters are drawn in yellow; clusters stand on a 22.68 by
30.24 um grid wherever 15 free, unwired sites lie near a grid point.

2 What failed on the way
========================

- The first held route left two violations of a patch wire against a
  held one on M2 (corner spacing and end of line between ``net3310``
  and ``net692``), which the router had not seen, since special wiring
  is not held to those rules. A first mending by the router on the real
  wiring cleared them but moved the via of the pclk trunk
  ``clknet_1_0__f_pclk``, so the mending was dropped. Each violation now
  becomes a keep-out of the next held round, which routes clean.
- A spare flip-flop ended beside a held wire's end on M2
  (``Lef58EolKeepOut``), so the spares keep 36 nm from signal shapes.
- The first final session lost the grid's connection rules, which a DEF
  does not carry, and the fill's supply pins were on no net (``grid``).
- The first recording runs failed ``parasitics``, ``power`` and ``ir``:
  the new registers' instance names were stored with plain brackets,
  while the frozen block's are escaped, so the DEF named them apart
  from the netlist and 13 of their nets read no parasitics. Escaped as
  the others, all three checks pass.

3 Sign-off
==========

The first recording runs of both configurations (4 threads each, side
by side, 47 minutes, machine peak 38.6 GiB with CI beside them) passed
every check but the three above, among them ``frozen`` (placement,
pins, pin order, outline, with the 5 listed removals), ``equiv``,
``rtl``, ``structure``, ``crossings`` (the transmit toggle listed in
revision 2's include alone), ``lvs``, ``drc``, ``bench``, ``coverage``
(99.5% of lines, 98.2% of branches), ``mutants`` (29 of 30, 19 of 20)
and ``faults`` (3 of 3). The second recording runs took the layout of
ef54c3c through ``timing``, ``power``, ``ir`` and ``frozen``, each
passing (13 minutes, machine peak 27.7 GiB); their ``goals`` failed
only on the bench and area figures that such a partial run does not
measure. Power on the workload at TT is 200.07 mW at 1.25 GHz and
170.46 mW at 1.0625 GHz. The rows of both configurations in
``runs/signoff.csv`` come from these two pairs of runs.

================================ ======================= ======================= =======================
Figure                           Target                  1.25 GHz                1.0625 GHz
================================ ======================= ======================= =======================
Setup at SS, func                +27.6 ps, +168.6 ps     +30.2 ps                +171.2 ps
Hold at SS, TT and FF            +23.4, +13.4, +7.3 ps   +25.4, +15.4, +9.3 ps   +25.4, +15.4, +9.3 ps
Register skew at SS, sign-off    40 ps, 47.1 ps          35.7 ps                 35.7 ps
Cells moved                      0                       0                       0
Static drop, worst rail          2.05%, 3%               1.71%                   1.46%
================================ ======================= ======================= =======================

4 Not run or left open
======================

- The hand-off checks after sign-off (``handoff-check``, ``paths``) ran
  in the release run alone.
- The held route relies on the router treating special wiring as
  fixed; the final checks are made on the spliced, real wiring.
