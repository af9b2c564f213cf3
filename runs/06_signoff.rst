.. ----------------------------------------------------------------------
.. 06_signoff.rst
.. First whole sign-off runs and the IR-drop fix
.. ----------------------------------------------------------------------

==========================================
06 Whole sign-off and the IR-drop fix
==========================================

The first whole sign-off run (``signoff run signoff/needlefish_bf.toml``
on commit 5afb571, about 20 minutes on 12 cores) passed every check but
``ir``. The other failures were only rows of ``signoff/pending`` under
which nothing failed any longer. The report's lines are in
``excerpts/06_signoff_first.txt``.

::

    OPEN  ir           0 of 2 items passed, 985 s
          fail drop/VDD: 3.7439 % (at most 3), 26.2 mV at u_compute.u_sample_mem.g_bank[4].u_sram.u_macro (147.02, 159.408)
          fail drop/VSS: 3.6061 % (at most 3), 25.2 mV at u_compute.u_sample_mem.g_bank[4].u_sram.u_macro (147.02, 159.024)

The drop map, read from the analysis's voltage file in tiles of 20 um,
showed the whole south-east arm 17 to 26 mV down, even beside the feed
points, against 6 to 10 mV in the north arm. The sixteen sample banks
draw 32 mW there on a narrow arm. The current file put the largest
currents on the M7 straps and on the M6-to-M7 vias next to each feed
point (up to 3.7 mA on one), so the drop was the M7 straps' own
resistance (0.74 ohm/um at 0.544 um) over the 21.6 um between fed
straps. M7 cannot be widened, since the deck's M7.W.2 allows at most
0.64 um. The M7 pitch was therefore halved from 10.8 to 5.4 um, which
doubles the straps and, with the feed rule of the specification (every
second strap of a net), the feed points. The outline was fixed at the
same commit (RTL freeze, box 183.06 um wide).

The second whole run (commit 7ac622d, ``excerpts/06_signoff_second.txt``)
passed every check. Only the pending rows failed, and they were then
cleared. Its figures were recorded in ``runs/signoff.csv``.

=============================== ============== ==============
Figure                          First run      Second run
=============================== ============== ==============
IR drop, VDD                    3.74%          2.29%
IR drop, VSS                    3.61%          2.24%
Setup slack, SS                 +35.5 ps       +42.3 ps
Hold slack, FF / TT / SS        +9.1 ps        +9.7 / +16.0 / +27.8 ps
Clock skew, latency at SS       44.5, 264 ps   34.8, 245 ps
Cell area                       8,845 um2      8,857 um2
Signal wire                     535,262 um     544,300 um
Power on the workload, TT       164.1 mW       164.1 mW
DRC markers outside stock rules 0              0
=============================== ============== ==============

Both runs judged the gate-level bench on the synthesized and the final
netlist from three random starts and from all ones (22 passes), the
power of the workload with 100% of 234,788 pins annotated, and the
transmit bound at 0.933 of its limit. Power and IR rest on the SRAMs'
stated 2, 1.5 and 6 mW and on their typical-only Liberty, so they are
estimates. The kit has no antenna rules, and no ``[[fault]]``,
``[[rebuilt]]`` or ``[frozen]`` entry applies yet, so those checks were
not applicable.
