.. ----------------------------------------------------------------------
.. 25_mutants.rst
.. The two surviving mutants of both layouts
.. ----------------------------------------------------------------------

======================================
25 The two surviving mutants
======================================

The mutants check of release 1.2's RTL (commit 19b0480) was run alone
for ``needlefish_bf_1250`` and ``needlefish_bf8``. Both met their bars
with one survivor in each draw, on the same two lines in both layouts::

    note: survivor 18 (all): rtl/nf_unpacker.sv:412: u_reset.rst_unpacker stuck at 0 as the condition of 'sample_wr_valid <= 1'b0;', in the logic of u_unpacker.sample_wr_valid
    note: survivor 101 (control): rtl/nf_sample_mem.sv:67: u_compute.u_gather.bank_read[10] stuck at 1 in 'write_valid | bank_read[bank]', in the logic of u_compute.u_sample_mem.g_bank[10].enable

The derivative numbers them 20 and 102.

1 Cause
=======

The first mutant loses the reset of ``sample_wr_valid``, so the beat
taken as the clk reset begins is written once more. The unit resets are
four registers of one root, so that write reaches the sample memory in
a cycle in which the memory is itself in reset, and only its idle
address and data registers take it. The second enables bank 10 in every
cycle. Its extra reads reach the return repeater only in cycles whose
data no lane takes.

Neither shows at a port of the block. The mutants check places every
mutant in one flattened copy of the top, and builds every other bench
against the unchanged RTL, so a unit testbench of one module cannot
catch a mutant there.

2 Unit testbenches
==================

Two unit testbenches now check each line at its own module's ports.
Each passes on the RTL and fails on a copy with the mutant's line
changed, as listed below. CI runs both (``make unit-unpacker`` and
``make unit-sample-mem``).

======================== ============================================ ==========================================
Testbench                Checks                                       Result on the changed copy
======================== ============================================ ==========================================
``tests/unpacker``       256 ordered writes of every trace block;     2 writes after a reset edge, with resets
                         no sample write shown after a rising edge    after beat 0, a random beat and beat 255
                         with ``rst`` asserted
``tests/sample_mem``     ``read_valid`` of every bank exactly three   5,025 bank cycles valid without a read
                         cycles after its read and never otherwise,
                         and the data of every read
======================== ============================================ ==========================================

Both were run once as extra benches of the mutants check of
``needlefish_bf_1250`` (``build/signoff/mutants-extra``). Both passed
there, and both mutants survived as before, so the configuration does
not list them.

3 Comparison with the RTL
=========================

The equivalence tool compared a synthesized copy of each changed RTL
with the RTL, with the SRAM macros as boxes compared at their pins
(``make mutant-equiv``). It found the first mutant different at the
address pin of sample bank 0, which the reset leaves idle, and the
second at the chip enable of bank 10. The lost reset of ``in_ready``,
the target's bad input, was found different at ``in_ready`` and failed
the target. The mutants therefore differ from the RTL at SRAM pins, as
expected, and are not proved equal. A proof with the sample macro's
model read as logic found no relation between the registers within its
budget and gave no answer.

4 Figures
=========

The figures of each run are listed below. The committed configuration
is unchanged, so its figures are those before the change as well.

==================== ====================== ====================== ==================================
Product              Committed              With the unit benches  Run folder
                     configuration          as extra benches
==================== ====================== ====================== ==================================
needlefish_bf_1250   29 of 30, 19 of 20     29 of 30, 19 of 20     ``build/signoff/mutants``,
                     (96.7%, 95.0%)         (96.7%, 95.0%)         ``build/signoff/mutants-extra``
needlefish_bf8       29 of 30, 19 of 20     not run                ``build/signoff/mutants-bf8``
                     (96.7%, 95.0%)
==================== ====================== ====================== ==================================

The extra benches added 29 s to the check (203 s against 174 s).

5 Not checked
=============

- Whether either mutant shows at a port under some input is not
  proved. The comparison reports the first difference that it finds,
  and that lies on an SRAM pin.
- Both mutants stay as survivors of the sign-off. The bars allow for
  them, and at a release only the design's own bench counts.
- The sign-off's rule that sets aside changes of a RAM's idle pins and
  unused reads did not take either mutant.
