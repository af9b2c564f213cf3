.. ----------------------------------------------------------------------
.. 05_netlist_checks.rst
.. Equivalence and scan shift of the layout netlists
.. ----------------------------------------------------------------------

==========================================
05 Equivalence and scan shift
==========================================

Two checks of the project's own run on the layout netlists. ``make
equiv`` proves the netlist of the last CI stage (global placement)
equal to the RTL in functional mode, with ``scan_en`` held at 0 and
``scan_out`` not compared. ``make scan-sim`` shifts a pseudo-random
pattern through all 16 chains with ``scan_en`` at 1 and both clocks at
100 MHz, and checks that each ``scan_out`` shows it after exactly the
chain's length, inverted for chains of odd length (every ASAP7 scan
flip-flop drives only QN).

=================== ======================== ======================================= ========
Check               Input                    Result                                  Time
=================== ======================== ======================================= ========
equiv               global placement         equivalent, 24 macros compared at pins  16 s
equiv               routed netlist           equivalent                              17 s
equiv-negative      irq buffer made an       not equivalent, "difference for PO:     70-85 s
                    inverter                 irq"
scan-sim            placed netlist           16 passed, 0 failed                     1 s
scan-sim            routed netlist           16 passed, 0 failed                     1 s
scan-sim-negative   chains 5 and 6 crossed;  chains 5, 6 and 3 fail                  3 s
                    chain 3's parity wrong
=================== ======================== ======================================= ========

Not checked: glitches and clock crossings (the proof runs with the
control rule off; the sign-off's crossings check covers the structure),
and capture with ``scan_en`` at 0, which the scan bench does not
simulate.
