.. ----------------------------------------------------------------------
.. 22_release.rst
.. Release 1.2: both four-lane grades and the eight-lane derivative
.. ----------------------------------------------------------------------

=================
22 Release 1.2
=================

Release 1.2 is commit 69bc506. ``make release`` was run in a fresh
clone of it, beside the lock folder, with an empty home folder and a
bare environment (``env -i PATH=... HOME=$(mktemp -d)``). It rebuilt
synthesis, the eighteen layout stages, the GDS and the views of both
layouts, ran each product's own checks, and signed off the four-lane
pair side by side (7 and 7 threads) and then the derivative alone (4
threads), each with the release bars. It took 90 minutes. The lines
are in ``excerpts/22_release.txt``::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf8: 31 passed; not applicable: frozen, antenna, levels

``record`` passed in each run: the release figures lie within 2% of the
rows of ``runs/signoff.csv``, written for the four-lane grades by the
runs of ``18_four_lane_after_split`` and for the derivative by the
recording run of its closed layout (``20_derivative_closure``), whose
DEF the release rebuilt bit for bit (8ec2f6ec). Sign-off refuses
``--record`` beside ``--release``, so a release writes no rows.

1 Own checks
============

Every own check ran and passed, and each bad input failed, with one
known miss: the four-lane hand-off constraints agree with sign-off
within 1.14 ps at SS hold against 1 ps in both grades, as in release
1.1 (``handoff_sdc`` in ``tb/pending``). That miss is why ``make
release`` ended with status 2; every step after it ran.

- Four-lane files against release 1.1::

      pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
      pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
      pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e
      release files check passed
      pass  2 runs read the same 3 layout files

- Derivative: ``rebuilt`` passed 7 of 7 (every committed view equals
  the rebuilt one); the timing views within 5 ps of the flat block at
  SS and FF; the hand-off constraints within 0.926 ps at SS, 0.060 ps
  at TT and 0.258 ps at FF in both modes
  (``pass: hand-off constraints against sign-off within 1.0 ps``); the
  abstract, notch-placement and outline checks; the clock report with
  its SRAM bounds; scan shift through 16 chains; the path sessions of
  both modes, each with its bad inputs failing.

2 Figures
=========

================================ ==================== ==================== ====================
Figure                           needlefish_bf_1250   needlefish_bf        needlefish_bf8
================================ ==================== ==================== ====================
Period                           800 ps               941 ps               941 ps
Setup at SS, func                +29.6 ps             +170.6 ps            +62.5 ps
Hold, worst corner (FF)          +9.3 ps              +9.3 ps              +13.8 ps
Power on the workload at TT      200.1 mW             170.5 mW             193.4 mW
Transmit, 256 elements           280,142 cycles       280,142 cycles       149,070 cycles
Synthesized cells                53,792               53,792               82,900
Die area                         67,021.9 um2         67,021.9 um2         83,329.9 um2
================================ ==================== ==================== ====================

3 Memory and time
=================

Each run's peak memory was written beside its log by
``scripts/memory_peak.py``:

================== ======= ======= ========== =============
Run                Threads Minutes Tree peak  Machine peak
================== ======= ======= ========== =============
needlefish_bf_1250 7       22.2    24.0 GiB   47.1 GiB
needlefish_bf      7       22.4    22.2 GiB   47.1 GiB
needlefish_bf8     4       43.8    21.0 GiB   23.3 GiB
================== ======= ======= ========== =============

The two four-lane runs side by side took the machine to its whole
47 GiB, with no swap; neither was killed, but the pair at 7 and 7
threads leaves no room, and a third run beside them would not fit.
The derivative alone peaked at 23.3 GiB. No run of the three at 5, 5
and 4 threads was made.

4 Not run or left open
======================

- The four-lane hand-off miss of 1.14 ps (``handoff_sdc``), and the
  GDS held by content (``release_gds``), as in release 1.1.
- The derivative's 10 global-route edges over adjusted capacity
  (``bf8_crowding``).
- The four-lane pair's memory peak reached the machine's size; a
  lower thread count for the pair was not tried.
- No rebuild of release 1.1 from 2a08ee8 was run.
