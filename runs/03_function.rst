.. ----------------------------------------------------------------------
.. 03_function.rst
.. RTL sign-off groups: bench, coverage and mutants
.. ----------------------------------------------------------------------

==========================================
03 Bench, coverage and mutants on the RTL
==========================================

``signoff run signoff/needlefish_bf.toml --only
lock,design,bench,coverage,mutants`` was run on RTL commit d99bfe3. All
five checks passed.

=========== ======== ==============================================
Check       Result   Figures
=========== ======== ==============================================
lock        pass     2 of 2 items
design      pass     14 of 14 items
bench       pass     11 runs, 60 s with the other checks beside it
coverage    pass     lines 99.5% (1,124 of 1,130), branches 98.1%
                     (418 of 426)
mutants     pass     bars of 26 of 30 and 14 of 20 met
=========== ======== ==============================================

The workload printed ``transmit_cycles`` 279,947 against the bound of
300,000 at 4 lanes, with ``conflict_stalls`` 0.

Four mutants survived, and each is answered by a better test or a
listed reason in the test plan:

- ``nf_unpacker.sv:412``: the reset of ``sample_wr_valid`` stuck at 0.
- ``nf_sequencer.sv:98``: bit 5 of the group count of transmit-grid
  buffer 1 stuck at 0, since only buffer 0 held a transmit of 32 groups
  or more.
- ``nf_apb_regs.sv:190``: the refusal of an issued clk-register access
  during a clk reset taken a pclk cycle later.
- ``nf_apb_regs.sv:400``: a condition of the TX_CYCLES counter for a
  malformed block while a transmit is open.

Fifteen mutants of the first draw and three of the control draw were
set aside by the command's rule, as changing only a RAM's idle pins,
unused reads or scan mode.
