.. ----------------------------------------------------------------------
.. 33_lp_record.rst
.. Recording sign-off run of the power-recovered layout
.. ----------------------------------------------------------------------

=======================================================
33 Recording sign-off run of the power-recovered layout
=======================================================

The layout of ``runs/32_lp_layout`` (commit a8b874a) was signed off in
a recording run, ``make signoff PRODUCT=needlefish_bf_lp
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``, which also ran the product's
own checks before sign-off and the hand-off and path checks after it.
Sign-off gave SIGNOFF PASS with 31 checks passed and wrote the layout's
18 figures to ``runs/signoff.csv``. It took 24.5 minutes at seven
threads, and its process tree peaked at 24.0 GiB. Excerpts are in
``runs/excerpts/33_lp_record.txt``::

    PASS  power        4 of 4 items passed, 634 s
    PASS  faults       3 of 3 items passed, 118 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS needlefish_bf_lp: 31 passed; not applicable: antenna, levels, record

1 Power
=======

The layout draws 115.28 mW on the workload at TT, against the goal of
130 mW and revision 3's 170.46 mW. The groups below come from
``make power-groups`` on both sign-off runs. The macro clock pins take
14.95 mW, the figure that the report of ``runs/31_power_r3`` expected
from the macros' duty. The logic of the layout sized for 941 ps draws
1.5 mW less than revision 3's, measured, not counted in advance.

======================== ============ ============ ============
Group                    Revision 3   This layout  Difference
======================== ============ ============ ============
Macro clock pins         68.61 mW     14.95 mW     -53.66 mW
Stated macro power       62.00 mW     62.00 mW     0
Other macro pins         0.68 mW      0.30 mW      -0.38 mW
Clock tree buffers       6.31 mW      6.05 mW      -0.26 mW
Clock gates              0.03 mW      0.05 mW      +0.02 mW
Registers                17.77 mW     17.93 mW     +0.16 mW
Hold buffers             0.37 mW      0.35 mW      -0.02 mW
Combinational logic      11.54 mW     10.52 mW     -1.02 mW
Leakage                  3.14 mW      3.13 mW      -0.01 mW
Total                    170.46 mW    115.28 mW    -55.18 mW
======================== ============ ============ ============

Each macro's clock pin toggled on the workload exactly as often as its
chip enable was high: 23.2 to 23.4% of cycles for the grid banks, 23.6
to 25.0% for the sample banks and 11.4% for the image macros.

2 Sign-off figures
==================

The table sets the layout's sign-off figures beside revision 3's in
the 1.0625 GHz grade.

================================ ============== ============== ==============
Figure                           Revision 3     This layout    Bound
================================ ============== ============== ==============
Setup at SS, func                +171.2 ps      +46.6 ps       0
Hold at SS, TT and FF            +25.4, +15.4,  +27.8, +16.5,  0
                                 +9.3 ps        +8.7 ps
Register skew at SS              35.7 ps        34.4 ps        47.1 ps
Mean clock arrival, SS           260.9 ps       270.0 ps       within 10 ps
Mean clock arrival, FF           150.0 ps       154.7 ps       within 10 ps
Clock slew at TT                 n/a            37.2 ps        60 ps
Static drop, worst rail          1.46%          0.77%          3%
Cell area                        10,231 um2     10,006 um2     n/a
Placed cells                     65,349         62,965         100,000
================================ ============== ============== ==============

``frozen`` held ports, pins, pin order and outline to revision 3's DEF
with 0 changes. Equivalence and the RTL proof covered every output,
register and the 2,052 macro inputs. Coverage reached 99.5% of lines
and 97.7% of branches, and the testbench caught 29 of 30 mutants and
all 20 in control logic. The survivor is the frozen block's known
mutant at ``nf_unpacker.sv`` line 412. The three planted faults of the
gates failed their named runs: a gate held open and an enable a cycle
late each tripped the wrappers' assertion in the workload run, and a
gate without its scan override failed ``make lp-gate-unit``.

3 Own checks
============

Every own check passed and failed on its bad input, among them scan
shift through the 16 chains, the clock report against revision 3's
mean, the hold count at the SRAM inputs (2,422 of at most 2,872), the
gates' testbench, the abstract with a cell in the notch, the outline
and pin order against release 1.0's, and the timing views within 0.80
ps of the flat block at SS and FF.

4 Open
======

The hand-off constraints lie within 0.92 ps of sign-off at SS and 0.13
ps at FF, but 1.90 ps at TT, against 1 ps (``lp_handoff_sdc`` in
``tb/pending``). Their clk reference is an SRAM clock pin, which the
reference search means to leave out but does not. A trial with the
macros left out still found no register within 1.68 ps of each
corner's own choice, because registers of equal midway arrival differ
in their early and late arrivals. The search is shared with the other
products, whose committed views would move with it, so it was not
changed here.

The layout has not yet been signed off with the release bars. That is
release 1.5's run.
