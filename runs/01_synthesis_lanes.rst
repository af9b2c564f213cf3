.. ----------------------------------------------------------------------
.. 01_synthesis_lanes.rst
.. Cell counts of the first synthesis at 4 and 8 lanes
.. ----------------------------------------------------------------------

==========================================
01 First synthesis at 4 and 8 lanes
==========================================

The sizing rule sets ``LANES`` to the value whose first synthesized cell
count comes nearest 50,000. The full RTL was synthesized at the slow
corner at both values with ``make cell-counts`` (RTL commit 9f8a5ec and
the working tree of the units that landed with it).

=========== ========= ============ =================
LANES       Cells     Registers    Cell area (um2)
=========== ========= ============ =================
4           45,509    10,682       7,711 after scan
8           70,673    14,741       not placed
=========== ========= ============ =================

4 is 4,491 cells from 50,000 and 8 is 20,673 over it, so ``LANES`` = 4
stands. The plan's estimates (39,300 and 55,300) were low at both
values, by the registers that the seven-cycle gather path and the
two-stage products add. At 8 the block also places cleanly on a box
196.56 um wide, and the bench's workload takes 148,875 cycles against
160,000, but that size is not taken further.

Later RTL commits moved the counts a little (45,978 and 71,028 at
d99bfe3), which does not change the choice.
