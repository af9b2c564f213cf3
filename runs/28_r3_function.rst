.. ----------------------------------------------------------------------
.. 28_r3_function.rst
.. Revision 3: function sign-off groups on the patched sources
.. ----------------------------------------------------------------------

==================================
28 Revision 3, function groups
==================================

Revision 3 adds IRQ_STATUS bit 4 OVERRUN, which a transmit sets when it
ends while TRANSMIT is still set, and ID revision 3. The sources were
made by ``make r3-sources`` from commit 62bf23c, which copies ``rtl/``
and ``tb/`` into ``build/r3/src`` and applies ``eco/r2/rtl.patch``,
``eco/r2/tb.patch``, ``eco/r3/rtl.patch`` and ``eco/r3/tb.patch`` in
that order. Both grades' function groups were then run on the copies::

    signoff run signoff/needlefish_bf_1250_r3.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/r3-function-1250
    signoff run signoff/needlefish_bf_r3.toml --only lock,design,bench -j 8 --out build/signoff/r3-function-941

Every check that ran passed. The verdict lines of the two reports are::

    SIGNOFF PARTIAL needlefish_bf_1250_r3 (not signed off): 6 passed; not run: gatesim, size, equiv, rtl, structure, crossings, ...
    SIGNOFF PARTIAL needlefish_bf_r3 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, ...

The results are compared with revision 2's (``23_r2_function``) below.

=========== =========================== ===========================
Check       Revision 2                  Revision 3
=========== =========================== ===========================
lock        2 of 2 items, each grade    2 of 2 items, each grade
design      14 of 14 items, each grade  14 of 14 items, each grade
bench       15 of 15 items (11 runs)    15 of 15 items (11 runs)
coverage    lines 1,164 of 1,170,       lines 1,169 of 1,175,
            branches 426 of 434         branches 428 of 436
mutants     29 of 30 (bar 26),          29 of 30 (bar 26),
            control 19 of 20 (bar 14)   control 19 of 20 (bar 14)
faults      3 of 3                      7 of 7
=========== =========================== ===========================

The workload printed ``transmit_cycles`` 280,142, as in revision 2. The
new flip-flop and its next state are fully covered, and the lines and
branches left out are revision 2's. No mutant of either draw fell in
the new logic. The two survivors are still those of the frozen block,
``nf_unpacker.sv`` line 412 (the reset of ``sample_wr_valid``) and
``nf_sample_mem.sv`` line 67 (bank 10 enabled in every cycle).

OVERRUN checks
==============

Revision 2's bench clears every TRANSMIT before the next transmit ends,
and its reads of IRQ_STATUS with a full mask already expect bit 4 at 0.
Apart from the new ID, none of its checks needed a change. Every poll
of IRQ_STATUS now also compares OVERRUN with the value the bench
expects, which is 0 in every run outside the cases below. In these
cases the host leaves TRANSMIT set after reading its counts, so that
the next transmit meets it. A write that must meet the event is placed
at the third pclk edge after the transmit's end, which is found from
the frame's first image beat, as for revision 2's clearing race.

The cases are listed below.

=========== ============= ==============================================
Run         Check point   Case
=========== ============= ==============================================
frames      1             The frame's second transmit sets OVERRUN with
                          no write in between (IRQ_STATUS 0x18).
frames      2             A write of 0x10 at the event's edge leaves
                          OVERRUN set. A write of 0x8 then clears TRANSMIT
                          and leaves OVERRUN. With OVERRUN alone and
                          IRQ_ENABLE at 0xF, irq stays low, and presetn
                          clears OVERRUN.
conflict    1             The host reads IRQ_STATUS before the event's
                          edge, reads TX_CYCLES and STALLS, and writes
                          back 0x8. OVERRUN survives (IRQ_STATUS 0x10).
fullscale   1             A write of 0x8 at the event's edge leaves
                          TRANSMIT set and OVERRUN clear. irq, with
                          TRANSMIT enabled, stays high over that edge.
fullscale   end           A clk reset after three transmits, with
                          TRANSMIT set, gives IRQ_STATUS 0xC.
=========== ============= ==============================================

Each planted fault of revision 3 failed its run, with these lines::

    overrun_on_every_transmit      BENCH FAIL workload: IRQ_STATUS 00000019, OVERRUN expected 0
    overrun_cleared_with_transmit  BENCH FAIL conflict: OVERRUN lost to a write that cleared TRANSMIT
    overrun_clear_wins             BENCH FAIL frames: OVERRUN lost to a clearing write in the cycle that sets it
    overrun_on_transmit_clear      BENCH FAIL fullscale: OVERRUN set by a transmit that ended in the cycle of a write clearing TRANSMIT
    overrun_drives_irq             BENCH FAIL frames: irq 1, expected 0, with OVERRUN pending and every enable set
    overrun_without_reset          BENCH FAIL frames: IRQ_STATUS after presetn with OVERRUN set read 00000010, expected 00000000 (mask ffffffff)
    overrun_in_reset               BENCH FAIL fullscale: IRQ_STATUS after a clk reset with TRANSMIT held read 0000001c, expected 0000000c (mask ffffffff)

The failures of ``overrun_clear_wins`` and ``overrun_on_transmit_clear``
also show that the bench's writes land at the event's edge. The 22
runs of both periods also passed in the simulator, from the same
copies. All report lines are in ``excerpts/28_r3_function.txt``.

Time in CI
==========

``make ci-r3-function`` (both runs above without ``faults``) took
4 min 30 s on a quiet machine, where revision 2's took 4 min 18 s.
Mutants take 228 s of it. With both revisions' steps, CI is expected
to take 28 to 32 minutes, so the 30-minute limit can be exceeded.

Not run
=======

Gate-level simulation, equivalence, crossings and structure need the
netlist or the layout of revision 3, which do not exist yet. OVERRUN
is not compared while the bench holds TRANSMIT, since the next event
can set it at any time then.
