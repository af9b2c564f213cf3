.. ----------------------------------------------------------------------
.. 08_abstract.rst
.. L-shaped abstract and its check
.. ----------------------------------------------------------------------

==========================================
08 L-shaped abstract
==========================================

The abstract of the release run was written by
``write_abstract_lef -bloat_occupied_layers``, which closes M1 to M7
and the implant layers over the whole box, and the flow then added
obstructions over the notch on every routing and cut layer of the kit,
M8, M9 and their cuts included. The chip places the network router in
the notch, so its cells and wires overlap the block's M1 to M7
obstructions there, and the chip's M8 and M9 straps across the notch
short against the block's M8 and M9 obstructions. The obstructions on
M4 and M5 also covered every notch pin.

A small chip in OpenROAD (the block at the origin, two inverters placed
FIRM in the notch, M8 and M9 straps every 43.2 um, scripts kept in the
build folder) showed the failure on that abstract::

    [WARNING PDN-0007] VDD on M7 is partially blocked (0.0%) by obstructions on M8, M9, Pad for u_block
    [WARNING DPL-0005] Overlap check failed (1).
     u_inv (INVx1_ASAP7_75t_R) overlaps u_block (needlefish_bf)
    [ERROR DRT-0073] No access point for u_block/clk (needlefish_bf).

Change
======

``flow/abstract.tcl`` now writes the closed abstract, keeps its pins,
size and supply pins, and replaces its obstructions. Every layer that
the closed abstract blocks is blocked over the L alone. On M4 and M5
each notch pin gets a hole that is open to the notch and reaches
0.096 um past the pin's inner sides. Wires of other nets inside the
holes are taken from a second abstract written with ``-bloat_factor 0``
and stay covered at their own width. The L is stated last as an
OVERLAP polygon. The file begins with a line that names the script and
the routed stage in place of the layout tool's own stamp, and two
builds gave the same bytes. The pin order file is unchanged but for
the same first line.

``scripts/check_abstract.py`` reads the abstract strictly (an unknown
statement fails) and fails unless no obstruction lies in the notch or
on M8, M9, V7, V8 and V9, the OVERLAP shapes cover exactly the L, every
notch pin lies on a notch inner edge, and no obstruction of the pin's
layer lies within the spacing of the pin or its approach from the
notch (0.024 um to a narrow shape, 0.072 um to a wide one). It also
holds the pin order file to the abstract. ``make views`` runs it, and
``make abstract-negative`` runs it on the closed abstract, rebuilt by
the script of commit 90c969b, and on five bad copies of the new one.

Results
=======

``make -o build/flow/17_final.odb views`` rebuilt the abstract in
about 16 s and passed the check::

    obstructions: LVTN 2, LVTP 2, RVTN 2, RVTP 2, SLVTN 2, SLVTP 2, M1 2, M2 2, M3 2, M4 12, M5 21, M6 2, M7 2
    pass  no obstruction inside the notch
    pass  no obstruction on M8, M9, V7, V8, V9
    pass  517 pins match in_.*|clk|rst_n
    pass  every notch pin lies on a notch inner edge
    pass  no obstruction covers a notch pin or its approach from the notch
    abstract check: pass

The closed abstract failed the same check (``make abstract-negative``,
which ran in 2 s)::

    FAIL  the OVERLAP shapes (0) cover exactly the L
    FAIL  no obstruction inside the notch: 33 found, LVTN 0 0 183.06 366.12; ...
    FAIL  no obstruction on M8, M9, V7, V8, V9: 5 found, V7 91.53 183.06 183.06 366.12; ...
    FAIL  no obstruction covers a notch pin or its approach from the notch: 517 pins blocked, ...
    abstract check: FAIL (5 of the checks above)

The fifth failure is the first line, which was the layout tool's
stamp. Each bad copy failed for its own reason: an M3 obstruction in the
notch, an M8 strap obstruction over the L, an M5 obstruction over
``in_data[0]``, the OVERLAP polygon removed and an unknown ``PROPERTY``
statement. The same small chip was then run on both abstracts, with a
run-time copy of the technology LEF that defines the OVERLAP layer.
The table below compares them.

=============================================== ===================== =====================
Figure                                          Closed abstract       L-shaped abstract
=============================================== ===================== =====================
Obstructions inside the notch                   33                    0
Obstructions on M8, M9, V7, V8, V9              5                     0
Notch pins covered or blocked                   517 of 517            0
OVERLAP shape                                   none                  the L
Cell in the notch, ``check_placement``          overlap               clean
Cells in the notch routed to clk, in_data[0]    no access point       0 violations
V7 vias onto the M7 supply pins                 268                   421
V8 vias between the M8 and M9 straps            24                    81
=============================================== ===================== =====================

Read back beside the kit's technology and cell LEFs, in the layout tool
(in the abstract step itself and in a session of its own) and in
OpenROAD, the abstract gave one warning::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

Both kept every other obstruction, 767 pins and the size of
183.06 x 366.12 um. With the OVERLAP layer defined the warning is gone
and the L is stored as two OVERLAP boxes. An earlier build that stated
the L first lost every obstruction in OpenROAD, though not in the
layout tool, which is why the L now comes last. The placement cases
are listed in the integration notes, section on use in the chip.

Not checked
===========

Global placement of the router's cells against the L, a route to any
notch pin other than ``clk`` and ``in_data[0]``, and a DRC of the chip's
supply grid beyond the area that the detailed router checked were not
run. The abstract was built with the flow's thread setting (8) on two
cores, and no build on more cores was compared. The
views are not yet committed, so the sign-off's comparison of committed
and built views did not run, and ``make signoff`` was not run. The
abstract carries no antenna data.
