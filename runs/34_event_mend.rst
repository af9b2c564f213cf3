.. ----------------------------------------------------------------------
.. 34_event_mend.rst
.. Lost ERROR event: mend and function groups
.. ----------------------------------------------------------------------

=============================
34 Lost ERROR event, function
=============================

Two malformed blocks counted within about one pclk period left
IRQ_STATUS.ERROR clear and ``irq`` low, while ERRORS counted both. The
clk side flipped ``error_toggle`` once for each count, and the pclk side
finds an event as a change between two samples of the synchronized
toggle, so a second flip before the next sample put the toggle back.
Two flips must also stand further apart than a pclk period plus a
synchronizer's uncertainty in silicon. The frozen block, revisions 2
and 3 and the derivative all have this fault.

Mend
====

Each toggle now flips only once the pclk side has taken its last flip.
The pclk register ``toggles_last`` comes back into clk through a
two-flop synchronizer (``u_echo_sync``), and an event that arrives while
a flip is still crossing is held as one pending event, which flips the
toggle when the echo returns. The counters still count every event at
once. The mend is ``eco/r4/rtl.patch`` on revision 3 (revision 4, ID
0x4E460404), which the power-recovered layout also takes, and
``eco/bf8_r2/rtl.patch`` on the frozen RTL (the derivative's revision 2,
ID 0x4E460208).

The malformed run of the testbench (``eco/r4/tb.patch``,
``eco/bf8_r2/tb.patch``) now ends with 23 pairs of one-beat malformed
blocks: 0 to 12 clk cycles apart, across 1 to 6 null blocks, and with
an early ``in_last`` block second. Each pair checks ERRORS by exactly
two, IRQ_STATUS.ERROR and ``irq`` with IRQ_ENABLE 0x2, and times both
events. On the unmended RTL the run fails, as the two negative targets
show::

    $ make r4-bench-negative
    bad input, revision 3 RTL: BENCH FAIL malformed: ERROR lost to two malformed blocks 0 cycles apart
    $ make bf8-r2-bench-negative
    bad input, the frozen RTL at eight lanes: BENCH FAIL malformed: ERROR lost to two malformed blocks 0 cycles apart

On the mended RTL at 800 ps the run prints::

    FRAME set at pclk edge 3 after each of 3 frames
    ERROR set at pclk edge 3 after a first block, 5 to 6 after a held second

Function groups
===============

The groups were run on the patched copies of commit 69ad1e4 with
``signoff run ... --only lock,design,bench[,coverage,mutants] -j 8``.
The lock group failed there only because the locked limits had changed
and the copy was not yet made; it passes from commit 0ee0ba5 on.

================== ================= =================== ====================
Check              Revision 4,       Revision 4, 941 ps, Derivative's
                   800 ps            power-recovered     revision 2
================== ================= =================== ====================
design             14 of 14          14 of 14, each      14 of 14
bench              15 of 15          15 of 15, each      15 of 15
coverage, lines    99.49%            not run             99.49%
coverage, branches 98.39%            not run             98.39%
mutants            29 of 30,         not run             29 of 30,
                   control 20 of 20                      control 19 of 20
================== ================= =================== ====================

The one mutant drawn in the new logic (``error_toggle`` inverted) was
caught by the preset run. The survivors are the frozen block's:
``nf_unpacker.sv`` line 412 in both, and ``nf_sample_mem.sv`` line 67
in the derivative's revision 2. The four-state reset simulation passed
on revision 4's copy (3 passed, 0 failed), and failed with
``+break_reset`` as it must.

Planted faults
==============

Three faults of the handshake, written against each patched copy, must
fail the malformed run. Each was run alone on revision 4's and the
derivative's copy at 800 ps before it was listed:

==================== ============================================ ================
Fault                Change                                       Malformed run
==================== ============================================ ================
echo_ignored         every event flips its toggle at once         ERROR lost, 0
                                                                  cycles apart
pending_dropped      an event during a crossing is dropped        second ERROR
                                                                  lost, 0 apart
echo_of_own_toggle   the echo is taken from the clk side's own    ERROR lost, 0
                     toggles                                      cycles apart
==================== ============================================ ================

The clean copies passed the same run. The power-recovered layout lists
``echo_ignored`` beside its gate faults.
