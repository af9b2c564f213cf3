.. ----------------------------------------------------------------------
.. 18_four_lane_after_split.rst
.. Both four-lane configurations after the split by product
.. ----------------------------------------------------------------------

==============================================
18 The four-lane block after the product split
==============================================

The product split moved the four-lane numbers into their own settings,
split the sign-off configuration into a shared include and one include
for each layout, and added the derivative's files beside the four-lane
ones. ``make signoff SIGNOFF_JOBS=5`` was then run on the four-lane
block (commit 9304798), which rebuilt every stage whose stamp had
changed, ran the own checks, and signed off both grades side by side,
with the derivative's sign-off running beside them::

    SIGNOFF PASS needlefish_bf_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS needlefish_bf: 31 passed; not applicable: frozen, antenna, levels
    pass  2 runs read the same 3 layout files

Both configurations passed the same 31 checks, with the same three not
applicable, as in release 1.1, and gave its figures. ``record`` passed 20 of 20 items in each, and
the main figures are listed below against ``14_release``.

================================ ===================== =====================
Figure                           1.25 GHz              1.0625 GHz
================================ ===================== =====================
Setup, worst (func, SS)          +29.6 ps (as 1.1)     +170.6 ps (as 1.1)
Hold at SS, TT and FF            +25.4, +15.4, +9.3 ps +25.4, +15.4, +9.3 ps
Static drop, worst rail          1.71%                 1.46%
Power at TT, workload            200.1 mW              170.5 mW
Workload                         280,142 cycles        280,142 cycles
Mutants, all and control         29 of 30, 19 of 20    29 of 30, 19 of 20
================================ ===================== =====================

The survivors are release 1.1's, ``rtl/nf_unpacker.sv`` line 412 and
``rtl/nf_sample_mem.sv`` line 67. The own checks passed, among them the
new release-file check::

    pass  gds  build/flow/needlefish_bf.final.gds  1038767d0654e48b
    pass  def  build/flow/needlefish_bf.final.def  3a8d5e4560f38e6f
    pass  netlist  build/synth/needlefish_bf.synth.v  dd060199d148fd0e
    release files check passed

1 A fault of the split
======================

The hand-off comparison failed in every session, for a reason of the
split rather than of the constraints::

    Error: port_slacks.tcl, 12 couldn't read file "flow/needlefish_bf.settings.tcl": no such file or directory

The comparison's sessions source ``flow/settings.tcl`` from other
folders, and the shared settings sourced the product's file by a path
from the project's root. They now source it from their own folder. Its
bad input had passed for the same wrong reason, since every session
failed, so it was run again: the copied constraints now fail because
they cannot source their shared file when read alone, as intended.

The change reran every four-lane stage. The netlist, placed DEF and
routed DEF came out again as release 1.1's, and every committed view
equalled the rebuilt one. The hand-off comparison then gave release
1.1's miss exactly, in both grades::

    FAIL: func SS stream hold: sign-off 32.54, hand-off 33.67
    FAIL: hand-off constraints against sign-off within 1.0 ps at SS and TT and FF

That miss stays open in ``tb/pending`` as ``handoff_sdc``. The worst
and risk paths of both grades passed with their bad inputs.
