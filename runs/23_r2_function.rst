.. ----------------------------------------------------------------------
.. 23_r2_function.rst
.. Revision 2: function sign-off groups on the patched sources
.. ----------------------------------------------------------------------

==================================
23 Revision 2, function groups
==================================

The sources of revision 2 were made by ``make r2-sources`` from commit
00cea1a, which copies ``rtl/`` and ``tb/`` into ``build/r2/src`` and
applies ``eco/r2/rtl.patch`` and ``eco/r2/tb.patch``. Both grades'
function groups were then run on the copies::

    signoff run signoff/needlefish_bf_1250_r2.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/r2-function
    signoff run signoff/needlefish_bf_r2.toml --only lock,design,bench -j 8 --out build/signoff/r2-function-941

Every check that ran passed. The verdict lines of the two reports are::

    SIGNOFF PARTIAL needlefish_bf_1250_r2 (not signed off): 6 passed; not run: gatesim, size, equiv, rtl, structure, crossings, ...
    SIGNOFF PARTIAL needlefish_bf_r2 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, ...

The results are listed below.

=========== ======== ==============================================
Check       Result   Figures
=========== ======== ==============================================
lock        pass     2 of 2 items, each grade
design      pass     14 of 14 items, each grade
bench       pass     15 of 15 items, each grade (11 runs)
coverage    pass     lines 99.5% (1,164 of 1,170), branches 98.2%
                     (426 of 434)
mutants     pass     29 of 30 caught (bar 26), control 19 of 20
                     (bar 14)
faults      pass     3 of 3
=========== ======== ==============================================

The workload printed ``transmit_cycles`` 280,142, as before the change.
No mutant of either draw fell in the new logic of ``nf_apb_regs``. The
two survivors are those of the frozen block, ``nf_unpacker.sv`` line
412 (the reset of ``sample_wr_valid``) and ``nf_sample_mem.sv`` line 67
(bank 10 enabled in every cycle), neither seen at the ports.

Each planted fault of revision 2 failed its run, with these lines::

    transmit_not_enabled  BENCH FAIL registers: irq 0, expected 1, with TRANSMIT enabled
    clear_wins            BENCH FAIL registers: TRANSMIT lost to a clearing write in the cycle that sets it
    transmit_in_reset     BENCH FAIL workload: IRQ_STATUS after the closing clk reset read 0000000c, expected 00000004 (mask ffffffff)

The 22 runs of both periods also passed in the simulator, from the
same copies. ``make ci-r2-function`` (both runs above without
``faults``) took 4 min 18 s.

Not run: crossings and structure, which read a layout. The shared
settings (``signoff/needlefish_bf.common.toml``) still list
``pwdata[3]`` as an unread input and do not name
``u_apb_regs.transmit_toggle`` among the synchronizer sources, so both
must change before a layout of revision 2 is signed off. Gate-level
simulation and equivalence were not run either.
