.. ----------------------------------------------------------------------
.. 10_paths.rst
.. Worst paths and the named risks at sign-off
.. ----------------------------------------------------------------------

==========================================
10 Worst paths and the named risks
==========================================

The timing group of the sign-off was run on the routed layout in the
build folder (``signoff run signoff/needlefish_bf.toml --only timing
--out build/signoff/timing_ref``, 12 minutes). Its eight checks passed
with the release run's figures (setup +42.3 ps at SS, hold +27.8,
+16.0 and +9.7 ps at SS, TT and FF), and the other groups were not
run::

    PASS  slack        36 of 36 items passed, 197 s
          note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram7_256x32 are estimates: the timing views are typical only
    figures: period_ns=0.941 setup_slack_ns=0.042342 hold_slack_ns=0.009741 timed_endpoints=49130 exceptions=7 excepted_endpoints=176 max_delays_ns=0.941
    SIGNOFF PARTIAL needlefish_bf (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, ...

The paths were then read in timer sessions of the project's own, one
for each mode and corner, by ``scripts/risk_paths.tcl`` in the layout
tool (4 threads, about 4 s a session), and tabulated by
``scripts/risk_summary.py``::

    PATHS_RUN=build/signoff/timing_ref PATHS_MODE=func PATHS_CORNER=SS \
      PATHS_OUT=build/paths/func_SS.tsv $(LAYOUT) scripts/risk_paths.tcl
    python3 scripts/risk_summary.py build/paths --out build/paths/summary.rst

Each session reads what sign-off's session script for that mode and
corner names (its DEF, SPEF, Liberty files, SDC and mode variables),
propagates the clocks and times with on-chip variation, as sign-off
does. It refuses to go on unless its worst setup and hold slack are
within 1 ps of sign-off's. The largest difference seen was 0.9 ps
(setup at TT), so the figures below are the own sessions', to 0.1 ps.
The script takes the sign-off folder as its parameter and was run
unchanged on the earlier whole run's folder
(``build/signoff/needlefish_bf``), with identical tables.

1 Worst paths
=============

The worst path of each mode and corner is listed below. Clock is the
slack lost to the clock, the launch latency less the capture latency
and the reconvergence credit (for hold, the reverse). Launch is the
start register's clock-to-output or, at a port, its arrival with the
external delay. Check is the setup or hold time. Every endpoint equals
sign-off's.

============== ======== ============================ ============================== ===== ====== ========== ===== ===== =======
Session        Slack    Start                        End                            Clock Launch Cells (n)  Wires Check Wire um
============== ======== ============================ ============================== ===== ====== ========== ===== ===== =======
func SS setup  +42.3    lane 0 ``d_8[0]``            lane 0 ``k2_part_9[20]``       +13.5 82.9   738.5 (23) 2.4   31.6  15.8
func SS hold   +27.8    lane 0 ``sum_cd_8[6]``       lane 0 ``sum_cd_8[1]``/SI      +0.1  44.4   0          0.1   8.6   1.1
func TT setup  +178.8   ``img_ready``                ``u_output_gate`` enable       -     676.3  81.7 (6)   23.6  42.1  182.3
func TT hold   +16.0    lane 0 ``sum_cd_8[6]``       lane 0 ``sum_cd_8[1]``/SI      +0.1  32.0   0          0.1   8.0   1.1
func FF setup  +234.9   ``img_ready``                ``u_output_gate`` enable       -     630.9  66.0 (6)   24.0  27.6  182.3
func FF hold   +9.7     ``in_data[489]``             ``edge_data[489]``             -     136.7  41.1 (3)   2.9   8.1   65.9
shift SS setup +527.9   ``rst_n``                    reset synchronizer             -     300.6  64.8 (1)   10.2  37.9  109.6
shift SS hold  +27.8    lane 0 ``sum_cd_8[6]``       lane 0 ``sum_cd_8[1]``/SI      +0.1  44.4   0          0.1   8.6   1.1
shift TT setup +654.1   ``rst_n``                    reset synchronizer             -     212.9  40.9 (1)   10.1  23.9  109.6
shift TT hold  +16.0    lane 0 ``sum_cd_8[6]``       lane 0 ``sum_cd_8[1]``/SI      +0.1  32.0   0          0.1   8.0   1.1
shift FF setup +719.7   ``rst_n``                    reset synchronizer             -     164.9  27.5 (1)   10.0  18.6  109.6
shift FF hold  +9.7     ``in_data[489]``             ``edge_data[489]``             -     136.7  41.1 (3)   2.9   8.1   65.9
============== ======== ============================ ============================== ===== ====== ========== ===== ===== =======

Slack is sign-off's, the shares are the own session's. In the shift
mode the reset bound of 941 ps is the tightest setup, and the hold
paths are those of the functional mode, since the scan input of the
lane register is timed in both. The worst setup path, from sign-off's
report::

    0.2651 ^ u_compute.g_lane[0].u_lane.d_8[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3480 v u_compute.g_lane[0].u_lane.d_8[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1.0886 ^ u_compute.g_lane[0].u_lane.k2_part_9[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.1622 ^ u_compute.g_lane[0].u_lane.k2_part_9[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0300    clock uncertainty
    0.0304    clock reconvergence pessimism
   -0.0317    library setup time
    0.0423    slack (MET)

It is a 16 x 5 slice product: a NAND2 partial product with a fanout of
15, nine full adders and a ripple of six MAJx2 and one AO32, with 16 um
of wire in all. Of the 667 setup endpoints read (at most 400 of each
path group), the 64 within 20 ps of the worst are all lane product
registers (``k1``, ``k2`` and ``k3`` slices, weight slices, the ``k3``
sum). The first other class is the delay unit's interpolation
(``left_7``, +55.2 ps).

2 Gather crossbar
=================

The lanes' rotator inputs lie at (104.3, 94.7) um, at the west edge of
the sample memory, and their products in the elbow at (77.5, 116.3).
Bank 15, in the south-east corner, is the farthest bank from the
rotators (151.5 um from its read pins, against 30.9 um for bank 1). Its
stages are listed below, setup at SS with hold at SS and FF of the same
stage.

================================== ======== ======== ======== ====== ===== ====== ===== =======
Stage (edges)                      Setup SS Hold SS  Hold FF  Clock  Cells Macro  Wires Wire um
================================== ======== ======== ======== ====== ===== ====== ===== =======
arbiter to address repeater (1-2)  +599.6   +82.7    +33.2    +36.4  105.6 0      6.6   66.2
address repeater to SRAM (2-3)     +514.2   +130.4   +24.0    +34.7  210.1 0      1.4   12.4
SRAM to read register (3-4)        +572.0   +174.7   +183.3   +20.6  35.2  239.8  9.9   66.8
read register to repeater (4-5)    +494.1   +76.2    +23.7    +27.3  235.3 0      6.9   19.0
repeater to lane select (5-6)      +402.5   +232.0   +101.7   +32.8  300.2 0      12.9  78.9
lane select to rotator (6-7)       +573.6   +77.1    +30.9    +23.9  204.5 0      5.0   13.7
================================== ======== ======== ======== ====== ===== ====== ===== =======

The shares are those of the setup path. The last stage is lane 3's
for setup and lane 0's for hold, the lanes of the worst select paths.
The read register was placed 66 um from its SRAM, beside the return
repeater, so the SRAM's own stage carries the distance, and the return
repeaters sit 10 to 75 um from their banks rather than at the notch
corner. Over all sixteen banks the worst setup is +242.4 ps (bank 13,
repeater to lane select, 67.7 um), the worst hold +63.3 ps at SS (lane
2's rotator input) and +22.5 ps at FF (bank 13, read register to
repeater). No gather path read (the worst of each stage and bank)
carries more than 115.5 um of wire.

3 Load bus
==========

Bank 15 is also the farthest on the load bus: 74.7 um from its
``in_data`` pins to the payload register's mean at (135.9, 151.5) um,
and 176.6 um on to its SRAM. Its stages are listed below.

========================================== ======== ======== ======== ===== ===== =======
Stage                                      Setup SS Hold SS  Hold FF  Cells Wires Wire um
========================================== ======== ======== ======== ===== ===== =======
``in_data`` to edge register               +352.9   +44.9    +9.9     142.1 6.8   67.6
edge and skid registers to payload         +331.6   +67.0    +22.2    411.4 30.4  88.1
payload register to bank write register    +218.3   +111.2   +44.4    484.3 41.3  144.3
bank write register to SRAM write data     +500.1   +133.8   +30.7    172.9 6.5   43.3
========================================== ======== ======== ======== ===== ===== =======

The write register stage is bound by the write valid, not the data:
it drives the write selects of all sixteen banks through a chain of
eight buffers and inverters over 144 um, and it is the worst of the
sixteen banks. The grid memory's write (+344.2 ps from the unpacker, +499.4 ps
into the macros) is not near any limit. The ``in_data`` inputs of bank
15 hold the block's least hold slack, 9.7 ps at FF, through two hold
buffers behind the port buffer.

4 Image read-modify-write and lanes
===================================

The stages of the image memory are listed below, each at its worst
macro, with the lanes' stages at their worst lane.

========================================== ======== ======== ======== =======
Stage                                      Setup SS Hold SS  Hold FF  Wire um
========================================== ======== ======== ======== =======
SRAM to read register                      +517.2   +136.2   +160.7   113.9
read register through the adder            +79.0    +108.1   +46.4    134.6
block sums through the adder               +128.2   +86.8    +38.2    66.5
write word to SRAM write data              +317.0   +81.7    +22.8    176.8
lane: weight products                      +47.9    +77.6    +34.3    16.9
lane: rotation products                    +42.1    +64.4    +28.7    15.8
lane: product sums                         +51.3    +60.2    +21.5    22.8
lane: rounding                             +55.5    +105.7   +44.3    12.5
========================================== ======== ======== ======== =======

The adder path of macro 1 runs from a read register through a
buffer, six AND-OR cells of the word select and saturation and five
full adders to the write word, and takes 832 of its 911 ps. Of its
135 um of wire, 103 um lie in two hops (57 and 46 um) inside the
select. The adder paths of macro 0 carry up to 214 um, with more
slack.

5 Checks of the scripts
=======================

The session must refuse a sign-off folder whose worst setup slack is
5 ps off its own, and the summary a set of sessions that lacks one
risk path. Both were run on doctored copies of the inputs and failed as
they should::

    Error: risk_paths.tcl, 112 worst max slack 42.058 ps differs from sign-off's 47.342 ps
    FAIL gather: no max path for gather.return.15

Not checked here: the risk paths in the shift mode (only its worst
paths were read), the scan inputs' hold paths in the risk stages (the
queries end at D pins and SRAM pins), crosstalk, and path-based
analysis. Every path through an SRAM rests on the typical-only view,
which the timer derates by 10% at every corner (240 ps late and 196 ps
early clock-to-output, 50 ps setup and hold at the pins), so the SS
setup through the macros and the FF hold at their pins are estimates.
Wire lengths are pin-to-pin Manhattan distances along the path; the
routed length of each net is in the session files.
