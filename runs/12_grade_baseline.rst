.. ----------------------------------------------------------------------
.. 12_grade_baseline.rst
.. Release 1.0 timed at 800 ps, and the RTL changes it called for
.. ----------------------------------------------------------------------

==============================================
12 Baseline of the 1.25 GHz grade
==============================================

Release 1.0's routed layout (DEF d0662f1e, from c5266f5) was timed
under the grade's constraints with ``signoff run
signoff/needlefish_bf_1250.toml --only timing --out
build/signoff/base1250``::

    FAIL  slack        35 of 36 items passed, 231 s
          fail setup/func/SS: -0.098658 ns (at least 0), u_compute.g_lane[0].u_lane.d_8[0]$_DFF_P_/QN
          to u_compute.g_lane[0].u_lane.k2_part_9[20]$_DFF_P_/D; 855 of 24383 endpoints miss, by 32.57 ns in all

Hold is unchanged by the period (+27.8, +16.0 and +9.7 ps at SS, TT
and FF). The failing endpoints were grouped by register with
``scripts/slack_classes.tcl`` in a timer session on sign-off's own
setup (its worst slack within 0.3 ps of sign-off's), 869 endpoints in
39 classes. The table gives the classes of 4 ps or worse, each with the
worst path's logic cells, their delay, the wires' delay, the largest
fanout, the cells by Vt (RVT/LVT/SLVT) and the Manhattan length of its
hops.

==================================== ===== ====== ===== ======== ====== ====== ========= ===== =============
Class (end register)                 Ends  Worst  Cells Cells ps Wire   Fanout Vt        Hops  Binds
==================================== ===== ====== ===== ======== ====== ====== ========= ===== =============
lane ``k2_part_9``, ``k1_part_9``    135   -98.9  23    738      2      15     0/9/14    16    logic depth
lane ``cosine_part_2``, ``sine_*``   202   -93.1  20    727      4      20     3/9/8     17    logic depth
lane ``k3_part_9``                   97    -91.7  22    732      3      22     3/10/9    17    logic depth
lane ``k3_rounded_10``, ``k1/k2_10`` 49    -89.7  23    713      3      4      6/15/2    23    logic depth
delay ``left_7``, ``right_7``        11    -85.8  17    739      1      19     12/3/2    7     logic depth
lane ``real_11``, ``imag_11``        41    -85.5  22    716      2      2      0/13/9    12    logic depth
delay ``slope_*_6``                  18    -84.4  15    704      2      4      8/5/2     14    logic depth
delay ``delay_9``                    19    -79.9  27    718      3      5      1/15/11   19    logic depth
lane ``*_product_3``                 32    -78.0  22    711      2      4      1/15/6    31    logic depth
``img_ready`` to the output gate     1     -71.5  6     118      24     3      0/0/6     182   clock gate
image adder ``write_word``           213   -67.8  22    661      18     23     1/9/12    90    logic depth
``img_ready`` to the drain counters  19    -60.8  9     240      34     3      0/3/6     230   wire
``img_data`` output                  4     -31.1  2     92       43     2      0/2/0     200   wire
APB ``frames`` counter               6     -26.4  23    634      9      29     1/3/19    56    sizing
gather ``lane_sample``               2     -19.8  10    595      12     22     8/2/0     73    Vt
lane ``sum_ab_8``, ``sum_cd_8``      5     -17.4  16    628      7      3      9/3/0     56    Vt
lane group sums                      3     -14.7  14    660      6      49     10/4/0    12    fanout
delay ``slope_8``                    1     -13.4  15    636      3      3      10/5/0    29    Vt
image read gates, from reset         3     -12.1  8     417      61     31     4/2/2     236   wire
unpacker ``rx_weights``              3     -8.9   13    609      15     41     5/7/1     31    fanout
APB ``errors``, drain ``second_half``  4   -7.8   19    625      13     24     2/3/14    63    sizing
==================================== ===== ====== ===== ======== ====== ====== ========= ===== =============

The figures that the path record of release 1.0 foretold were met: the
lanes' slice products at -98.9 ps, the interpolation's ``left_7`` at
-85.8 ps and the image adder at -67.8 ps. The load bus's write valid
kept +87.3 ps and the gather's worst stage +101.4 ps (bank 13, repeater
to lane select), both from ``make paths PATHS_RUN=build/signoff/base1250``.
``img_ready`` into the output clock gate's enable missed by 71.5 ps at
SS, 36.9 ps to spare at TT, and nine further drain registers missed
from the same port.

1 Causes and fixes
==================

Every lane, delay-unit and image-adder class has 15 to 27 logic cells
and under 7 ps of wire, with LVT and SLVT already on most of the path,
so logic depth binds, and each is cut in the RTL (commit 082bd71):

- Lane weight products: the 16 x 15 products are formed in four-bit
  slices at edge 2, summed in pairs at edge 3 and whole at edge 4, and
  rounded at edge 5, in place of five-bit slices summed at once. The
  phasor was held idle from edge 5 to 7, so the sample still meets it
  at edge 7, and the seven cycles from the address register to the
  rotator input are unchanged.
- Lane rotation: the same four-bit slicing at edge 9, pairs at 10,
  products at 11, ``re`` and ``k1 + k2`` at 12 and ``im`` at 13, so the
  group sum moves from edge 12 to 14 and the block tags of the
  sequencer from 11 to 13 stages. Only bits 31:15 of ``re`` and ``im``
  are kept, so 32-bit sums give the same bits as the 33-bit ones.
- Delay unit: the leg sums are split from the slopes (stages 6 and 7),
  and the column and row interpolations each sum their three-term
  product in two halves (stages 8 and 9, 11 and 12), so the address
  register is 14 stages after the row instead of 11. The unit stalls
  as one, so the depth changes only the fill.
- Image adder: the word to add to is taken from the macro outputs into
  a register of its own at the read register's edge, so the word
  select leaves the adder path, and the sum and its saturation take one
  edge each. The write moves from the fourth to the fifth cycle after
  the block, and a macro's next block must come eight cycles after the
  one before. The sequencer alternates macros between consecutive
  blocks, and the RTL asserts the rule (``macro_spacing``).

``img_ready`` is bound by the tree, not by logic. A clock gate's enable
is due before the gate's own clock edge, which comes ahead of the
registers' mean by the depth of the tree below it, while the port's
budget counts from that mean. ``img_ready`` now reaches only the output
and skid registers beside the pins, and only their data inputs. A beat
departs into the skid register whenever that is empty, so the drain
counters no longer see ``img_ready``. The stream keeps the behaviour of
the interface specification, section 1: ``img_valid`` stays high and
``img_data`` stable until a beat is taken, at one beat a cycle with
``img_ready`` high.

The classes bound by Vt, sizing, fanout or wire were left to the
layout's repair, which closed every one of them (section 2).

2 After the changes
===================

The function is unchanged: the bench passed all 15 runs at 800 ps,
bit-exact, with 280,142 transmit cycles (279,947 before), and coverage
passed (``signoff run ... --only design,bench,coverage``). The gather
unit bench still shows seven cycles for every bank. The image unit
bench sent a block to a macro four cycles after the one before, which
the new pipeline does not allow, so its driver now waits four cycles
more in that case, as a new group does.

The flow was run on the new netlist with the grade's constraints
(``build/flow800b``):

============================ ============== ============== ============
Figure                       1.0 RTL        New RTL        Limit
============================ ============== ============== ============
Synthesis cells              47,365         53,816
Registers                    11,168         13,699
Placed WNS at SS             -141.4 ps      -93.2 ps
Placed WNS, registers only   -95.0 ps       -45.7 ps
Routed WNS at SS (flow)      -              +22.5 ps       0
Routed hold at FF (flow)     -              +10.4 ps       0
SLVT share                   -              6.7%           32%
Utilization over the L       51.7%          54.6%          56%
============================ ============== ============== ============

The placed worst path is ``img_ready`` to the 128 ``img_data`` output
registers, whose loads span 249 um of the west edge (81 ps of wire in
the placement estimate). It routes with +20.4 ps. The worst placed
register path, ``previous`` to ``total`` in the image adder (-45.7 ps,
202 um of hops), is a placement spread that the repair after the tree
closes. With those two aside, placed timing is within 35 ps of the
period (4.4%), so the RTL was frozen at 082bd71. Routed, the worst
internal classes are the lanes' slice products at +34.7 ps and the
weight products at +38.8 ps.

Not run here: sign-off of the new layout, which ``runs/13_grade_route``
records.
