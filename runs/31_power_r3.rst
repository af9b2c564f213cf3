.. ----------------------------------------------------------------------
.. 31_power_r3.rst
.. Revision 3's power by group, before SRAM clock gating
.. ----------------------------------------------------------------------

==============================
31 Revision 3's power by group
==============================

Revision 3 at 941 ps draws 170.46 mW on the workload at TT. The figure
comes from the sign-off of ``needlefish_bf_r3`` in the recording runs
of 27ee669 (``29_r3_eco``), whose layout is release 1.4's (DEF
1d1f4c29, raw GDS 5e86e719). The routed DEF read beside it is the same
file as the sign-off's own copy of the layout.

The 24 SRAM macros draw 68.6 mW at their clock pins alone, 40% of the
block. The macro Liberty charges 1.345 pJ to every rise and every fall
of ``clk``, and every macro is clocked on every cycle, while its
``ce_in`` is asserted on 11 to 25% of the cycles. This is the reason
for the RTL change after the freeze. The layout ``needlefish_bf_lp``
will gate each macro's clock by its chip enable, and with the enables
of this run the block would draw 116.8 mW.

1 Method
========

``make power-groups`` (``eco/lp/power.mk``) runs
``scripts/power_groups.py`` on the sign-off folder and the routed DEF
in 9 s, and writes ``groups.txt`` and ``groups.tsv`` into
``build/power/needlefish_bf_r3``. Each instance's internal and
switching power go to one group, and its leakage to the leakage group.
The groups are defined as follows:

=================== ==========================================================
Group               Contents
=================== ==========================================================
Macro clock pins    transitions per second of the net on each macro's ``clk``
                    pin, times the pin's energy in the macro Liberty
Stated macro power  the sign-off's ``[power] macro_mw`` for each macro (2.0,
                    1.5 and 6.0 mW), the full-rate macro power of the
                    specification, section 9.1
Other macro pins    the macros' internal power less their clock pins, plus
                    their switching power
Clock tree buffers  cells other than clock gates with an output on a clock
                    net of the DEF
Clock gates         ICG cells
Registers           cells with a flip-flop or latch in their Liberty
Hold buffers        cells named ``hold`` and a number
Combinational logic every other cell with a Liberty view
Leakage             every instance's leakage, macros included
=================== ==========================================================

The 524,935 fill and tap cells have no Liberty view and draw nothing.
The groups must add up to the sign-off total within 0.05 mW. Because
the stated macro power is taken from the configuration and not as the
difference, a row missing from the instance table shows as a miss.

After gating, each macro's clock pin draws its present power times the
duty of its ``ce_in`` net, and every other group is held as it is, so
no saving in the clock tree or the logic is counted. The duty is the
share of cycles whose ending edge is enabled, because ``ce_in`` comes
from a flip-flop and the activity comes from a simulation without cell
delays.

2 Groups
========

The groups of the run, now and as expected after gating, in mW:

==================== ========= ======== ============
Group                Instances Now      After gating
==================== ========= ======== ============
Macro clock pins     24        68.61    14.95
Stated macro power   24        62.00    62.00
Other macro pins     24        0.68     0.68
Clock tree buffers   815       6.31     6.31
Clock gates          22        0.03     0.03
Registers            13,747    17.77    17.77
Hold buffers         5,247     0.37     0.37
Combinational logic  45,518    11.54    11.54
Leakage              590,308   3.14     3.14
Sum                            170.46   116.80
==================== ========= ======== ============

The 24 added ICGx1 gates are estimated at 0.030 mW from the mean of
the 22 ICGx1 gates in the layout (1.25 uW each), for 116.83 mW in all.
If the four grid banks (``u_compute.u_grid_mem``) were enabled in every
cycle, the block would draw 125.57 mW, or 125.60 mW with the added
gates.

3 Macros
========

Every macro's ``clk`` net toggles 2.1254e9 times a second, so each
clock pin draws 2.859 mW now. The duties of ``ce_in`` and the clock pin
power expected after gating:

====================================================== ================ ======= ============
Macro                                                  Cell             Duty    After gating
====================================================== ================ ======= ============
``u_compute.u_grid_mem.g_bank[0].u_sram.u_macro``      fakeram7_128x64  0.2343  0.670 mW
``u_compute.u_grid_mem.g_bank[1].u_sram.u_macro``      fakeram7_128x64  0.2331  0.666 mW
``u_compute.u_grid_mem.g_bank[2].u_sram.u_macro``      fakeram7_128x64  0.2331  0.666 mW
``u_compute.u_grid_mem.g_bank[3].u_sram.u_macro``      fakeram7_128x64  0.2322  0.664 mW
``u_compute.u_sample_mem.g_bank[0].u_sram.u_macro``    fakeram7_256x32  0.2502  0.715 mW
``u_compute.u_sample_mem.g_bank[1].u_sram.u_macro``    fakeram7_256x32  0.2455  0.702 mW
``u_compute.u_sample_mem.g_bank[2].u_sram.u_macro``    fakeram7_256x32  0.2421  0.692 mW
``u_compute.u_sample_mem.g_bank[3].u_sram.u_macro``    fakeram7_256x32  0.2403  0.687 mW
``u_compute.u_sample_mem.g_bank[4].u_sram.u_macro``    fakeram7_256x32  0.2391  0.683 mW
``u_compute.u_sample_mem.g_bank[5].u_sram.u_macro``    fakeram7_256x32  0.2379  0.680 mW
``u_compute.u_sample_mem.g_bank[6].u_sram.u_macro``    fakeram7_256x32  0.2374  0.679 mW
``u_compute.u_sample_mem.g_bank[7].u_sram.u_macro``    fakeram7_256x32  0.2361  0.675 mW
``u_compute.u_sample_mem.g_bank[8].u_sram.u_macro``    fakeram7_256x32  0.2360  0.675 mW
``u_compute.u_sample_mem.g_bank[9].u_sram.u_macro``    fakeram7_256x32  0.2369  0.677 mW
``u_compute.u_sample_mem.g_bank[10].u_sram.u_macro``   fakeram7_256x32  0.2360  0.675 mW
``u_compute.u_sample_mem.g_bank[11].u_sram.u_macro``   fakeram7_256x32  0.2378  0.680 mW
``u_compute.u_sample_mem.g_bank[12].u_sram.u_macro``   fakeram7_256x32  0.2374  0.679 mW
``u_compute.u_sample_mem.g_bank[13].u_sram.u_macro``   fakeram7_256x32  0.2388  0.683 mW
``u_compute.u_sample_mem.g_bank[14].u_sram.u_macro``   fakeram7_256x32  0.2414  0.690 mW
``u_compute.u_sample_mem.g_bank[15].u_sram.u_macro``   fakeram7_256x32  0.2468  0.705 mW
``u_image_mem.g_macro[0].u_sram.u_macro``              fakeram7_256x256 0.1143  0.327 mW
``u_image_mem.g_macro[1].u_sram.u_macro``              fakeram7_256x256 0.1143  0.327 mW
``u_image_mem.g_macro[2].u_sram.u_macro``              fakeram7_256x256 0.1143  0.327 mW
``u_image_mem.g_macro[3].u_sram.u_macro``              fakeram7_256x256 0.1143  0.327 mW
====================================================== ================ ======= ============

The grid banks would draw 2.67 mW at their clock pins, the sample
banks 10.98 mW and the image macros 1.31 mW. The mean duty is 0.218.

4 Against the earlier estimate
==============================

The estimate made before this run was about 119 mW after gating and
128 mW with the grid banks enabled in every cycle. The data give 116.8
and 125.6 mW, about 2 mW less in both cases. The earlier figures are
what a duty of 0.25 on every macro gives (170.46 less three quarters of
68.61 mW is 119.0 mW). No macro is enabled on more than 25.0% of the
cycles, and the image macros on 11.4%.

On the same layout at 800 ps (``needlefish_bf_1250_r3``, from the same
recording runs), the groups add up to 200.07 mW and the expected figure
after gating is 136.94 mW, with a mean duty of 0.218 as at 941 ps.

5 Checks
========

The run's lines that matter, from ``excerpts/31_power_r3.txt``::

    item    total        170.5 mW on the run test=workload, mode func, corner TT
    table    internal 91.170, switching 14.145, leakage 3.142 mW; report 91.170, 14.145, 3.142 mW
    liberty  fakeram7_256x32    pin clk 1.345 pJ a transition (macro0.lib)
    stated macro power     62.000 mW from [power] macro_mw (signoff/needlefish_bf_r3.toml), sign-off total less instances.tsv 62.000 mW
    ce duty                mean 0.2179, 0.1143 to 0.2502
    PASS  groups add to 170.456 mW, the sign-off total 170.456 mW within 0.05 mW (+0.000)

The instance table adds up to the sign-off's internal, switching and
leakage figures, and the stated macro power from the configuration
equals the sign-off total less the table. The clock tree buffers and
clock gates with their leakage come to 6.345 mW and the registers to
17.775 mW, the sign-off's own clock and sequential figures.

Each bad input below was seen to fail. The first is
``make power-groups-negative``, which removes the row of
``u_image_mem.g_macro[3].u_sram.u_macro``, and the others were run by
hand:

=================================================== ==============================================
Bad input                                           Result
=================================================== ==============================================
instance table without the row of one image macro   groups add to 167.382 mW against the sign-off
                                                    total of 170.456 mW
activity file removed                               ``activity.tcl: missing``
activity file with line 5 broken                    ``line 5: not parsed``
activity file without the pins of one ``ce_in`` net ``net _029834_ has no activity`` (grid bank 0)
instance table with line 100 broken                 ``line 100: not parsed``
=================================================== ==============================================

6 Not checked
=============

- The stated macro power (62.0 mW) is held after gating. The table
  gives it without an activity, so whether it falls with the enabled
  edges is not known.
- No RTL of the gated clocks has been written, simulated, synthesized
  or timed. The delay of a gate in front of each macro clock, hold at
  the macro inputs and the clock tree's rebuild are not estimated.
- The macro model returns an unknown word after a cycle without
  ``ce_in``, and a gated macro would hold its last word instead. Whether
  the RTL reads ``rd_out`` in such a cycle was not checked.
- The duties come from one run of the workload at 941 ps, without cell
  delays, so glitches are left out. Other workloads were not run.
- The cost of the added gates is the mean of the layout's ICGx1 gates,
  whose enables and loads differ from the macros'.
- Only the TT corner was read.
- The Makefile does not include ``eco/lp/power.mk`` yet. Its two
  targets were run from a makefile that includes it alone, with the
  Makefile's shell settings.
