.. ----------------------------------------------------------------------
.. spec.rst
.. Specification of the needlefish_bf compounding slice
.. ----------------------------------------------------------------------

========================================
needlefish_bf specification
========================================

1 Design
========

needlefish_bf is one compounding slice of the reconstruction ASIC of a
ring-array ultrasound tomograph. For each transmit it adds the echo of
every receive element into every pixel of a 64 x 64 sector at the
two-leg delay, and it compounds the transmits of a frame into a 32-bit
complex image. The chip places the slice 16 times. It is one flat
hardened block in ASAP7, clocked at 1.0625 GHz (941 ps), with 24 SRAM
macros. Configuration and status use APB on their own 100 MHz clock.
Ports, block formats and registers are given in the interface
specification (``interface.rst``).

A transmit is processed in groups of four receive elements. For each
group the sample memory is loaded with four traces, while the grid
memory already holds the group's travel times. The sector is then swept
in raster order. Each cycle pairs ``LANES`` pixels with one element,
and the lanes rotate and accumulate the four elements of the group
before the image word of those pixels is read, added to and written
back.

``LANES`` is the sizing parameter of the top module. The RTL accepts 4
and 8. At 4 a cycle takes one quad (four adjacent pixels of a row); at
8 it takes a 4 x 2 block, two quads in adjacent rows.

2 Function
==========

The function is defined here bit-exactly. The reference model in
``model/`` follows this section, and the testbench compares every pixel
with it.

2.1 Sweep
---------

Pixels are (x, y), x and y from 0 to 63. A block of pixels is a quad
at ``LANES`` = 4 and a 4 x 2 block at 8. Blocks are taken in raster
order, and each block takes four rows, one per element e = 0 to 3 of
the group, in that order.

========= =================================== ================================
LANES     Block b                             Lane l takes pixel
========= =================================== ================================
4         y = b div 16, qx = b mod 16         (4 qx + l, y)
8         y = 2 (b div 16), qx = b mod 16     (4 qx + (l mod 4), y + l div 4)
========= =================================== ================================

2.2 Delay
---------

For pixel (x, y) and element e, let cx = x div 8, cy = y div 8, fx =
x mod 8 and fy = y mod 8. For each corner (i, j) of the cell, i and j
in 0 and 1, the two legs are summed into a 17-bit value:

    S(i, j) = Ttx(cx + i, cy + j) + Trx(e, cx + i, cy + j)

The sum is interpolated first down the columns and then across:

    left  = (8 - fy) S(0, 0) + fy S(0, 1)

    right = (8 - fy) S(1, 0) + fy S(1, 1)

    V     = (8 - fx) left + fx right

    T     = (V + 32) >> 6

T is the two-leg delay in 1/64 sample, 17 bits. Its integer part
``index`` = T >> 6 selects the sample and its fraction ``frac`` = T mod
64 the phasor. A pixel whose index exceeds 1,023 contributes zero for
that element and makes no sample read.

2.3 Weighted phasor
-------------------

The complex sample rate is four times the center frequency, so one
sample is a quarter period of the carrier, and a fraction f of 1/64
sample is a phase of f pi / 128. Two 64-entry tables hold

    C(f) = round(32767 cos(f pi / 128)),  S(f) = round(32767 sin(f pi / 128))

with round half away from zero. With the element's weight w (unsigned,
16 bits), the weighted phasor is

    c = (w C(frac) + 32768) >> 16,  d = (w S(frac) + 32768) >> 16

Both are 16-bit values from 0 to 32,767.

2.4 Rotation
------------

The sample a + jb (I = a, Q = b, at ``index`` of element e) is
multiplied by c + jd with three products, as in the beamforming
hardware/software partitioning paper (System on Chip Architecture,
equations 11 and 12):

    k1 = a c,  k2 = b d,  k3 = (a + b)(c + d)

    re = k1 - k2,  im = k3 - k1 - k2

The result keeps product bits 31:15, rounded:

    R = (re + 16384) >>> 15,  J = (im + 16384) >>> 15

where >>> is an arithmetic shift. R and J are 17-bit signed values.
Since the magnitude of the product is at most sqrt(2) x 32768 x 32767,
their magnitude is at most 46,341, and the 17 bits never wrap.

2.5 Accumulation and image
--------------------------

Each lane adds the R and J of the four elements of its block into a
19-bit signed sum, which cannot overflow. The image word of the pixel
then takes

    P' = sat32(P + sum)

for I and Q alike, where sat32 clamps to the range of a 32-bit signed
number. Group 0 of the first transmit of a frame writes P' = sum
without reading, so the image needs no clearing pass. Every other group
reads, adds and writes.

A full-scale echo adds at most 4 x 46,341 per group, so 256 elements
and 128 transmits of full-scale echoes stay within 32 bits
(1.52 x 10^9); saturation covers the rest.

2.6 Drain
---------

After the last group of the last transmit of a frame has written the
image, the image is sent as 2,048 beats in raster order (interface,
section 3). FRAMES then counts the frame and IRQ_STATUS.FRAME is set.

3 Units and pipeline
====================

The units, their macros and their modules are listed below.

========================= ================ ===================== ============================================
Unit                      Module           Macros                Function
========================= ================ ===================== ============================================
Unpacker                  nf_unpacker      none                  input register and skid buffer, headers,
                                                                 write ports of both memories, restart rule
Sequencer                 nf_sequencer     none                  buffer states, transmit and group counters,
                                                                 block sweep
Grid memory               nf_grid_mem      4 x fakeram7_128x64   banks by node parity, two receive and two
                                                                 transmit buffers
Delay unit                nf_delay         none                  corner reads, leg sums, interpolation, pass
                                                                 plan, lane address register
Sample memory             nf_sample_mem    16 x fakeram7_256x32  bank = index[3:0], word = {e, index[9:4]}
Gather crossbar, arbiter  nf_gather        none                  per-bank requests, return select, fixed
                                                                 seven-cycle path
Lane (x LANES)            nf_lane          none                  weighted phasor, rotation, group sum
Image memory and drain    nf_image_mem     4 x fakeram7_256x256  read-modify-write, 128-bit drain
Registers                 nf_apb_regs      none                  APB slave, handshake to clk, counters, irq
Resets                    nf_reset         none                  synchronizers, 48-cycle stretch, tree
========================= ================ ===================== ============================================

``nf_compute`` groups the sequencer, grid memory, delay unit, sample
memory, gather and lanes, which share the row pipeline. SRAMs, clock
gates and synchronizers are used only through ``nf_sram_256x32``,
``nf_sram_128x64``, ``nf_sram_256x256``, ``nf_clock_gate`` and
``nf_sync``.

3.1 Gather path
---------------

The gather path takes seven clock edges from the lane address register
to the rotator input, for every bank, whatever its distance. Each edge
below is counted from the lane address register. The last column gives
the place that the plan intends. The placer is not held to it, and in
the routed layout each bank read register lies beside its return
repeater, up to 66 um from its SRAM, and the return repeaters lie 10 to
75 um from their banks (``runs/10_paths``). Section 8 gives each
stage's slack.

===== ===================================================== ===============
Edge  Register                                              Planned place
===== ===================================================== ===============
0     lane address: index, frac, bank, pass, in-range        notch corner
1     arbiter: per-bank word and enable, per-lane bank and   notch corner
      served
2     bank address repeater, drives the macro pins           beside each bank
3     SRAM captures the address                              macro
4     bank read register                                     beside each bank
5     return repeater                                        notch corner
6     per-lane 16:1 select                                   lane
7     rotator input                                          lane
===== ===================================================== ===============

The delay unit plans each row's passes one stage ahead of the address
register. For each bank, the distinct words that the row's lanes need
are numbered in order of the lowest lane that needs them, and a lane is
served in the pass of its word's number. The row therefore takes P
passes, P being the largest number of distinct words on one bank, and
the address register holds the row for P - 1 extra cycles. Lanes that
need the same word in one pass share one read, and since all lanes of a
bank in one pass need the same word, the arbiter forms each bank's
address as an OR over its requesting lanes.

Only the delay unit and the address register stall. Later stages carry
valid bits. The rotator input register of a lane loads only in the pass
that serves the lane, and the row enters the rotator when its last pass
reaches edge 7, so every lane then holds its sample. The weighted
phasor is formed from the held address register in parallel with the
gather and meets the sample at edge 7.

3.2 Lane
--------

========= ============================================
Edge      Stage
========= ============================================
1         phasor table read
2         weight products, four-bit slices
3, 4      slice sums, in pairs and then whole
5         rounding; held to edge 7
8         a + b, c + d
9         k1, k2, k3, four-bit slices
10, 11    slice sums, in pairs and then whole
12        re, and k1 + k2
13        im
14        group sum
========= ============================================

After the fourth element of a block, the lanes' sums go to the image
memory with the block's number and flags.

Both grid buffers of a group are freed when the receive word of its
last cell is read, the transmit buffer only with the transmit's last
group. The sample memory is free two cycles after the group's last
sample read leaves the address register, so a trace write never meets
a read. ``drain_busy`` rises the cycle after the block with
``blk_frame_end`` and falls when the drain's last word leaves its read
register, so the next frame's first write cannot overwrite a word that
the drain still holds.

3.3 Image memory
----------------

The image memory is four 256 x 256 macros. A quad's word holds four
pixels, pixel p of the quad at bits 64p + 31:64p (I) and 64p + 63:64p
+ 32 (Q). Quad (qx, y) lies in macro {y[0], qx[0]} at word {y[5:1],
qx[3:1]}, so consecutive quads of a row, and the two quads of a 4 x 2
block, use different macros. A block's macros are read in the first
cycle after it arrives and written in the fifth, and the word to add to
is registered straight from the macro outputs, added at the next edge
and saturated at the one after. Blocks come at least four cycles apart
and alternate between macros, so a macro's next block comes at least
eight cycles after the one before, which leaves time to read, add and
write back without a bypass. The RTL asserts both spacings. A quad's
word is rewritten once per group, at least 2,048 cycles apart.

3.4 Unit interfaces
-------------------

All units take ``clk`` and the synchronous active-high reset ``rst``
(the pclk units ``pclk`` and ``prst``), and ``scan_en`` for their clock
gates. The signals between the top's units are listed below; each is a
register output unless the note says otherwise.

================================== ======== ==============================================
Signal                             Width    Meaning
================================== ======== ==============================================
*unpacker to nf_compute*
tx_loaded, tx_loaded_buf           1, 1     pulse: a transmit grid is complete in buffer
tx_first, tx_last, tx_groups_m1    1, 1, 6  its header fields, valid with the pulse
rx_loaded, rx_loaded_buf           1, 1     pulse: receive grids complete in buffer
rx_weights                         64       their weights, element k at 16k+15:16k
trace_loaded                       1        pulse: the sample memory holds a complete group
grid_wr_valid, _bank, _addr, _data 1,2,7,64 grid memory write; held until grid_wr_ready
sample_wr_valid, _addr, _data      1,8,512  sample memory write of one word in every bank
*nf_compute to unpacker*
grid_wr_ready                      1        the grid write is taken this cycle
                                            (combinational)
tx_buf_free, rx_buf_free           2, 2     per buffer: free for a load
sample_free                        1        the sample memory may be loaded
*nf_compute to image memory*
blk_valid                          1        pulse: the lanes' sums of one block
blk_index                          10       block number b of section 2.1
blk_overwrite                      1        write without reading (group 0 of a frame)
blk_transmit_end, blk_frame_end    1, 1     last block of a transmit, of a frame
blk_sum_i, blk_sum_q               19 L     lane l at 19l+18:19l
*image memory to nf_compute*
drain_busy                         1        a drain has not read every word yet
*status pulses and levels*
computing                          1        nf_compute: a group is in the sweep
stall_pulse                        1        nf_compute: one conflict stall cycle
tx_header                          1        unpacker: a transmit-grid header taken
block_error                        1        unpacker: a malformed block
discarding                         1        unpacker: the restart rule is discarding
draining, frame_done               1, 1     image memory: drain active, pulse at its end
================================== ======== ==============================================

A grid write addresses word {kind, buffer, node word} of bank
{ny[0], nx[0]}, where kind is 0 for receive and 1 for transmit grids and
the node word is 5 (ny div 2) + (nx div 2). A receive word holds
element k at bits 16k+15:16k, a transmit word its travel time in bits
15:0. A sample write of address {e, i[9:4]} writes bits 32k+31:32k of
the data into bank k.

4 Memories
==========

The 24 macros are listed below. Every macro is single-port, and every
read is registered next to it.

======== ================= ===== ====== ==========================================
Memory   Macro             Count Word   Contents
======== ================= ===== ====== ==========================================
Grid     fakeram7_128x64   4     64     per bank two receive and two transmit
                                        buffers of 32 words, 25 used
Sample   fakeram7_256x32   16    32     {Q, I}, 4 elements x 1,024 samples
Image    fakeram7_256x256  4     256    4 pixels x {Q, I} x 32 bits
======== ================= ===== ====== ==========================================

A cell's four corners lie in the four grid banks, so they are read in
one cycle, one read for the receive word and one for the transmit word.
A cell serves eight cycles, so loads take the idle cycles. The kit ships
no simulation model of fakeram7_128x64, so the project writes one for
all three macros (``models/``).

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks and their figures are listed below.

======= ====== ========= ========= ===================
Clock   Port   func      shift     Setup / hold margin
======= ====== ========= ========= ===================
clk     clk    941 ps    10 ns     30 / 8 ps
pclk    pclk   10 ns     10 ns     300 / 8 ps
======= ====== ========= ========= ===================

The clocks are asynchronous. In the ``func`` mode ``scan_en`` is 0; in
the ``shift`` mode it is 1 and both clocks run at 100 MHz.

5.2 Resets
----------

``rst_n`` and ``presetn`` pass a two-flop synchronizer in their own
domain and then reset flip-flops synchronously, since no ASAP7 scan
flip-flop has an asynchronous reset. The clk reset is stretched to 48
cycles after ``rst_n`` rises and distributed through one register per
unit. Every clock gate's enable includes its domain's reset, so the
reset reaches flip-flops behind a closed gate. The outcome of a reset of
one domain alone is given in the interface specification, section 5.1.

5.3 Crossings
-------------

Configuration and status cross between the domains through a
four-phase request and acknowledge handshake. The pclk side holds the
address, direction and write data stable while its request is high;
the clk side acts on a rising request seen after it leaves reset (its
copy of the previous request resets to 1), loads the read data into a
return register, and raises its acknowledge a cycle later. The return
register has no reset and is loaded only for a request, so a clk reset
cannot change it while pclk captures it. The pclk side completes the
access when it sees the acknowledge, and refuses it when it sees the clk
domain in reset first.

The events FRAME and ERROR (and TRANSMIT where it is carried) cross as
toggles, and the clk-in-reset level crosses as a synchronized level
whose rising edge in pclk sets CLK_RESET. The pclk side keeps a copy of
the synchronized toggles (``toggles_last``) and raises an event where a
toggle differs from its copy. While pclk sees the clk domain in reset
it follows the toggles without raising events, since a clk reset clears
them. The clk side registers the held request fields before it decodes
them, and the pclk side registers the return data before its read
multiplexer, so no logic sits between the domains.

In revision 4, the power-recovered layout and the derivative's revision
2, each toggle flips only when the pclk side has taken its previous
flip. ``toggles_last`` is synchronized back into clk through two
flip-flops (``u_echo_sync``), and this echo equals the toggle once pclk
has taken the flip. A toggle flips when it equals its echo. An event
that comes while the previous flip is still crossing is held as one
pending event, which flips the toggle when the echo returns, and later
events merge into it. ERRORS, FRAMES, TX_CYCLES and STALLS still count
every event in its own cycle. Two flips therefore never fall within one
pclk period, where they would cancel, and every held event sets its
IRQ_STATUS bit after the one before it. The bits are sticky, so an
event merged into a pending one loses nothing that IRQ_STATUS shows.
The bound from a count to IRQ_STATUS.ERROR is given in the interface
specification, section 2.2. In the frozen block, revisions 2 and 3 and
the frozen derivative every event flips its toggle at once, and two
ERROR events within about one pclk period can cancel.

The round trip of a flip, to pclk and its echo back, takes at most 3
pclk cycles and 3 clk cycles, under 45 ns at either grade. FRAME and
TRANSMIT events come much further apart, so they are never held:

- A drain is 2,048 image beats, so FRAME events stand at least 2,048
  clk cycles apart (1.64 us at 800 ps, 1.93 us at 941 ps).
- A transmit's last group cannot end before the next transmit's trace
  group (257 beats) has loaded behind the previous group's last sample
  read, so TRANSMIT events stand at least 257 clk cycles apart (206 ns
  at 800 ps, 242 ns at 941 ps).

FRAME is therefore set at the third pclk rising edge after the clk edge
of the drain's end, and TRANSMIT at the third after the edge that loads
TX_CYCLES and STALLS, in a zero-delay simulation, as without the
handshake. Only ERROR events, which can come on consecutive clk edges,
are held.

=============== ============== ===========================================
Signal          Direction      Scheme
=============== ============== ===========================================
rst_n           port to clk    synchronizer
presetn         port to pclk   synchronizer
request         pclk to clk    synchronizer
address, data   pclk to clk    held while request is high
acknowledge     clk to pclk    synchronizer
return data     clk to pclk    held while acknowledge is high
event toggles   clk to pclk    synchronizer
event echo      pclk to clk    synchronizer, ``u_echo_sync`` (section 14)
clk in reset    clk to pclk    synchronizer
=============== ============== ===========================================

5.4 Scan
--------

Full scan in 16 chains covers every flip-flop and clock gate. Chains 0
to 14 hold the clk flip-flops, balanced within 5%, and are stitched by
location after global placement. Chain 15 holds the pclk flip-flops. No
chain mixes clocks, and none ends on a synchronizer's first stage. The
RTL has the scan ports, with ``scan_out`` tied low until stitching.

6 Throughput
============

6.1 Cycle budget
----------------

A transmit over 256 elements is 64 groups. Each group sweeps 4,096
pixels for four elements, one row of ``LANES`` pixels a cycle, and its
trace block (a header and 256 beats) is loaded while compute waits,
since the sample memory has one buffer. The receive grids of the next
group load during the sweep. The transmit bound for L lanes is
20,000 + 1,120,000 / L cycles, and the budget below shows the margin.

============================================= ========== ==========
Item                                          L = 4      L = 8
============================================= ========== ==========
Compute, 64 x 4 x 4,096 / L                   262,144    131,072
Trace loads, 64 x 257 beats                   16,448     16,448
Pipeline fill per group, about 25 cycles      1,600      1,600
First grids of the transmit, 4 + 12 beats     16         16
Conflict stalls at half-wavelength pitch      0          0
Left for input gaps                           19,792     10,864
Bound                                         300,000    160,000
============================================= ========== ==========

6.2 Conflict budget
-------------------

The workload's pixel pitch is half a wavelength. At four samples a
period one sample is a quarter wavelength of path, so each leg changes
by at most 2 samples per pixel and the two-leg delay by at most 4.
Lanes of one row conflict only when their indices differ by 16 or more
on one bank. A quad spans at most 3 x 4 = 12 samples, and a 4 x 2 block
at most 4 sqrt(10) = 12.6, so neither conflicts at this pitch. Eight
pixels of one row would span 28 samples and conflict on 17 to 24% of
rows, which is why ``LANES`` = 8 takes two rows.

7 Floorplan
===========

The outline is an L whose bounding box is one wide by two high, with
the north-east quarter notched for the network router shared with the
neighboring slice. The macros are taller than wide and cannot be turned
(their pins and supply straps are on M4), so tall quadrants pack them.
The north arm holds the image memory, the south-west quadrant (the
elbow) the lanes, grid memory, delay unit, gather and registers, and
the south-east arm the sample memory under the notch's horizontal inner
edge. The notch carries no rows, cells, power grid or wires.

The image memory is a 2 x 2 block with its pins facing a 14 um channel
that holds the read-modify-write: 2 x 33.25 + 14 + 2 x 2 = 84.5 um wide
and 2 x 84 + 6 = 174 um high. The sample memory is a 4 x 4 array of
8.36 um banks in facing pairs around two 14 um channels, 61.4 um wide
and 174 um high. Macros carry 2 um halos, and gaps under 14 um are
blocked, since rows there get no taps. The outline is computed from the
first synthesized netlist at 52% utilization over the L and fixed at
RTL freeze.

The pins are placed by interface, as listed below. Pins on vertical
edges use M4 or M6, on horizontal edges M5 or M7.

================================== =========================================
Pins                               Edge
================================== =========================================
in_data                            notch's horizontal inner edge, each
                                   column's four 32-bit bank slices over
                                   that column, in bank order
in_valid, in_last, in_ready, clk,  notch's vertical inner edge, at the
rst_n                              notch corner
img_*                              west edge, beside the image memory
APB, irq, pclk, presetn, scan      south edge
================================== =========================================

Signals use M1 to M7. The power grid has rails on M1 and M2, straps on
M5 and M6 over the core and across every macro, and M7 straps as the
block's top grid. M8 and M9 carry chip power above the block.

The chip's power reaches the block's M7 straps through vias from its
own M8 straps. The M8 straps of each net cross the block every 43.2 um,
and their vias land on every second M7 strap of that net, 21.6 um
apart. Static IR drop is analysed with the supply fed at exactly those
points (``signoff/needlefish_bf.power.toml``, written by
``scripts/power_sources.py`` from the routed layout), not along whole
straps, which would hide the drop. The requirements give 3% per rail.
The drops of the block and of the chip grid add, so the limit is shared
between the levels, and the block is held to 3% less the chip grid's
share at a stated current on the workload at TT. The bound of each
configuration is given with its targets (sections 9.1, 10.1, 13.4 and
14.4), and the integration notes derive the chip grid's share in
section 4.

8 Timing budgets
================

This section gives the budgets and margins of the 1.0625 GHz layout of
release 1.0. Section 9 gives those of the 1.25 GHz grade, whose layout
now serves both grades.

The clock period is 941 ps. Setup is checked at SS, 0.63 V, 100 C with
5% on-chip variation on cells and nets, and hold at SS and FF. The SRAM
Liberty is typical-only (218 ps clock to output, 50 ps setup and hold),
so the macros carry a 10% derate, and the budget takes 1.45 x 218 =
316 ps at SS, the kit's SS to TT ratio.

The budget of each path class is listed below. A budget is the time
left for the launch, logic, wire, clock skew and the capturing
register's setup.

====================================== =========================================
Path                                   Budget
====================================== =========================================
register to register                   941 - 30 = 911 ps
stream input to first register         941 - 330 - 30 = 581 ps
first register to stream output        941 - 330 - 30 = 581 ps
img_ready to the image output register 941 - 470 - 30 = 441 ps
SRAM clock to its read register        941 - 30 - 316 - 50 setup margin = 545 ps
                                       for wire and logic
register to SRAM input                 941 - 30 - 50 = 861 ps
gather bank to return repeater (about  one cycle each way
135 um), repeater to lane
====================================== =========================================

The gather path gives the farthest bank (about 270 um from the lanes
around the elbow) two register stages each way, so no stage carries
more than about 140 um of wire.

8.1 Margins of the named risks
------------------------------

Three paths were named as risks of the floorplan: the return of the
farthest sample bank to its lane through the gather crossbar, the
512-bit load bus from the notch to the farthest bank, and the image
memory's 256-bit read-modify-write, which shares the cycle with the
lanes' complex multipliers. Each was timed stage by stage on the
routed layout with the sign-off corners (``runs/10_paths``, within
0.9 ps of sign-off's worst slacks). A stage's margin is its budget
less the time that it uses, which for a register stage is its setup
slack at SS. A stage from an SRAM is charged the 316 ps estimate in
place of the 240 ps that the typical view gives at SS, so its margin
is smaller than its slack. Hold is met at 0 ps after the 8 ps
uncertainty, so its margin is the hold slack.

The margins are listed below in ps, each at the worst bank, macro or
lane of the stage, with the wire of that path.

====================================== ====== ===== ====== ====== ======= =======
Stage                                  Budget Used  Margin Wire   Hold SS Hold FF
                                                           (um)
====================================== ====== ===== ====== ====== ======= =======
*Gather crossbar*
arbiter to address repeater            911    435   476    112    73      29
address repeater to SRAM               861    443   418    116    119     24
SRAM to read register                  545    76    470    20     168     175
read register to return repeater       911    460   451    11     72      23
return repeater to lane select         911    669   242    68     176     76
lane select to rotator input           911    484   427    12     63      24
*Load bus*
in_data to edge register               581    231   350    36     45      10
edge and skid to payload register      911    640   271    113    58      20
payload to bank write register         911    693   218    144    85      28
bank write register to SRAM            861    438   423    34     110     19
unpacker to grid write register        911    567   344    103    83      23
grid write register to grid SRAM       861    362   499    89     85      12
*Image read-modify-write*
SRAM to read register                  545    123   422    114    136     161
read register through the adder        911    832   79     135    108     46
write word to SRAM                     861    544   317    177    82      23
*Lanes*
weight products                        911    863   48     17     78      34
rotation products                      911    869   42     16     64      29
product sums                           911    860   51     23     60      22
====================================== ====== ===== ====== ====== ======= =======

The farthest bank from the lanes is bank 15, in the south-east corner.
The rotator inputs of the lanes were placed at the west edge of the
sample memory, so it lies 152 um from them, not the 270 um that the
plan allowed for. Its worst gather stage (return repeater to lane select)
has 402 ps of margin, and no gather path of any bank carries more than
116 um of wire, within the 140 um of the plan. The gather crossbar
therefore needs no further stage. The load bus is bound by its write
valid, which selects the write registers of all sixteen banks through
144 um of buffered wire, with 218 ps of margin. Its in_data inputs
hold the least hold margin of the block, 9.7 ps at FF (sign-off). The
image adder has the least setup margin of the three risks, 79 ps, on a
path with 135 um of wire.

8.2 Clock period
----------------

The lanes' slice products set the clock period. The worst setup path,
42.3 ps at SS (sign-off), runs from d_8 to k2_part_9 of lane 0, a 16 x 5
slice of 23 cells with 739 ps in cells, 2 ps in 16 um of wire and
13.5 ps lost to the skew between two leaves of the lane's gated clock
tree. All 64 setup endpoints within 20 ps of the worst are lane product
registers, so setup at SS would hold down to a period of about
899 ps with no other change.
Because the wire takes almost nothing, only the logic and the clock
move this path: narrower slices or a faster final adder in the slice
products, or a lane tree balanced to recover the 13.5 ps of skew. The
next class, the delay unit's interpolation (left_7, 55.2 ps), lies
13 ps behind, so a gain in the lanes alone is worth at most 13 ps of
period.

9 The 1.25 GHz grade
====================

The same slice, with the same function at ``LANES`` = 4, the same
outline, pins and pin order, is closed with ``clk`` at 1.25 GHz
(800 ps). One layout serves both grades, and it is signed off under
both configurations (``signoff/needlefish_bf_1250.toml`` and
``signoff/needlefish_bf.toml``).

9.1 Targets
-----------

The targets of the requirements hold, except those below.

================================ ======================== ========================
Target                           1.0625 GHz               1.25 GHz
================================ ======================== ========================
clk period                       941 ps                   800 ps
Crossing and reset bounds        941 ps                   800 ps
Register skew at SS (5%)         47.1 ps                  40 ps
Full-rate macro power            2, 1.5 and 6 mW          2.36, 1.77 and 7.06 mW
Static drop of the block         2.2%, up to 172 mW       2.05%, up to 205 mW
================================ ======================== ========================

Port budgets are the same absolute times in both grades: 330 ps each
way on the input stream, 470 ps on the image stream and 4.5 ns on APB.
Each drop bound is 3% less the chip grid's share at the stated current
on the workload at TT, 0.80% on VSS at 172 mW and 0.95% at 205 mW. The
bounds hold for every configuration of the grade, revisions 2 to 4
included. The locked limits hold them, with the current as a goal, and
the integration notes derive the shares in section 4.

9.2 Budgets
-----------

The budgets of section 8 become those below at 800 ps.

====================================== =========================================
Path                                   Budget
====================================== =========================================
register to register                   800 - 30 = 770 ps
stream input to first register         800 - 330 - 30 = 440 ps
first register to stream output        800 - 330 - 30 = 440 ps
img_ready to the image output register 800 - 470 - 30 = 300 ps
SRAM clock to its read register        800 - 30 - 316 - 50 setup margin = 404 ps
                                       for wire and logic
register to SRAM input                 800 - 30 - 50 = 720 ps
====================================== =========================================

9.3 What changed
----------------

Release 1.0's layout, timed at 800 ps, missed by 98.7 ps at SS in 855
endpoints (``runs/12_grade_baseline``). The lanes' slice products, the
delay unit's interpolation and the image adder were bound by logic
depth, with 15 to 27 cells and almost no wire, so each was cut in the
RTL without a change to the function:

- The lanes form every product in four-bit slices, summed in pairs and
  then whole, each at its own edge (section 3.2). The weight products
  take the idle edges 5 to 7, so the seven cycles from the address
  register to the rotator input are unchanged. The rotation takes two
  more edges, and the group sum moves from edge 12 to 14.
- The delay unit splits the leg sums from the slopes and sums each
  interpolation's three-term product in two halves, so the lane
  address register is 14 stages after the row instead of 11.
- The image memory registers the word to add to straight from the
  macro outputs, adds at the next edge and saturates at the one after,
  and writes in the fifth cycle after the block (section 3.3).

``img_ready`` reached the enable of the image output clock gate, whose
clock comes ahead of the registers' mean by the tree below the gate,
and nine drain counters. It now reaches only the data inputs of the
output registers and of a one-beat skid register beside them, and a
beat departs whenever the skid register is empty.

The layout keeps its floorplan. The power grid below M7 gained M6
straps on the chip's feed rows, M5 straps over every SRAM and M5 at
half the pitch, so that the drop at the grade's current stays within
its bound with the M7 pins and feed points unchanged. The clock tree
takes the double-width rule on every level and routes on M5 to M7,
which keeps the register skew within 40 ps. The scan chains are
re-ordered by clock leaf after the tree, which took the hold buffers
of the scan inputs from 2,731 to 397 (``runs/13_grade_route``).

9.4 Margins and the clock period
--------------------------------

The named risks were timed stage by stage on the routed layout of the
grade with the sign-off corners (``make paths``, from the sign-off run of
``runs/13_grade_route``). The margins at 800 ps are listed below in ps,
each at the worst bank, macro or lane of the stage.

====================================== ====== ===== ====== ====== ======= =======
Stage                                  Budget Used  Margin Wire   Hold SS Hold FF
                                                           (um)
====================================== ====== ===== ====== ====== ======= =======
*Gather crossbar*
arbiter to address repeater            770    567   204    173    72      32
address repeater to SRAM               720    470   250    113    100     17
SRAM to read register                  404    96    308    42     165     175
read register to return repeater       770    574   196    44     71      22
return repeater to lane select         770    611   159    91     172     77
lane select to rotator input           770    411   359    10     68      30
*Load bus*
in_data to edge register               440    241   199    65     33      14
edge and skid to payload register      770    624   146    120    53      23
payload to bank write register         770    595   175    69     80      25
bank write register to SRAM            720    447   273    41     107     19
*Image read-modify-write*
SRAM to the word to add to             404    262   142    167    179     188
word to add to through the adder       770    726   44     150    49      13
block sums through the adder           770    732   38     29     67      29
sum through the saturation             770    624   147    72     54      20
write word to SRAM                     720    570   150    171    87      15
*Lanes*
weight products                        770    735   35     16     68      32
weight sums                            770    731   39     27     72      30
rotation products                      770    735   35     19     63      29
product sums                           770    736   34     28     57      20
re and k1 + k2                         770    731   39     55     59      19
====================================== ====== ===== ====== ====== ======= =======

The gather crossbar and the load bus keep 146 ps or more at 800 ps, so
they need no further stage. The period is now set by ``img_ready``: its
worst path, +29.0 ps at SS, reaches the 128 image output registers that
it selects through six cells (167.5 ps) and 182 um of wire. The lanes'
products and sums follow within 5 to 10 ps, and the image adder within
9 ps, each with 14 to 27 cells and under 60 um of wire. Setup at SS
would therefore hold down to about 771 ps with no other change; below
that, the lanes and the image adder need further stages, and
``img_ready`` a placement of the image output registers nearer their
pin than the image macros allow.

10 The eight-lane derivative
============================

The derivative ``needlefish_bf8`` is the same slice at ``LANES`` = 8,
for a chip that needs twice the pixel rate per slice. It runs at
1.0625 GHz (941 ps) on an outline of its own. Function, ports, the 24
memories, clocks, modes, corners and port budgets are those of sections
2 to 5, and the testbench decides its function unchanged, reading the
lane count from the identification register. The top module stays
``needlefish_bf``. Its design file ``needlefish_bf8.json`` sets the
define ``NF_LANES`` to 8, whose default is 4, and the derivative is
built from its own constraints (``constraints/needlefish_bf8.*.sdc``)
and settings (``flow/needlefish_bf8.settings.tcl``) in ``build/bf8``.
The four-lane layout is not touched by any of these.

10.1 Targets
------------

The targets of the requirements hold, with those below for the
derivative.

================================ ========================= =========================
Target                           Four-lane layout          Derivative
================================ ========================= =========================
LANES                            4                         8
clk period                       800 ps (both grades)      941 ps
Transmit over 256 elements       300,000 cycles            160,000 cycles
Outline box                      183.06 x 366.12 um        204.12 x 408.24 um
Die area                         67,021.9 um2              83,329.9 um2
Register skew at SS (5%)         40 ps                     47.1 ps
Insertion delay at SS, FF        350, 200 ps               357, 204 ps
Static drop of the block         2.05% (1.25 GHz grade)    2.00% (up to 215 mW)
Cell ceiling                     100,000                   170,000
================================ ========================= =========================

Gather latency is seven cycles on all sixteen banks for each of the
eight lanes, shown by the gather unit bench at 8 lanes and by the RTL
assertion. The hold margin of 10 ps at SS and FF and the 32% SLVT
ceiling are those of the four-lane block.

10.2 Size and outline
---------------------

The first synthesis at 8 lanes gave 82,924 cells, 20,369 of them
registers, against an estimate of 85,000 (``runs/15_derivative_synthesis``).
The estimate took the four-lane block's pipelining at its 800 ps count,
and the four-lane RTL gives 2.5% fewer cells at 941 ps, which accounts
for the 2.4% difference. With the scan flops in place the cells take
14,197 um2 and the macros 18,235 um2. At 52% over the L, three quarters
of a W x 2W box, W is 203.91 um, rounded up to 204.12 um on the 0.54 um
step of two rows and ten sites. The outline is fixed at that width.

10.3 Floorplan
--------------

The three regions keep their roles, and each arm is 102.06 um wide.
The data flow fills the width that the arms gain as follows.

- North arm. The image block stays flush with the west and north
  edges. At 8 lanes the image memory has two units, and the word to
  add to, the adders and the write words of both lie between the
  columns, whose pins face them. The channel between the columns is
  therefore 28 um in place of 14, which takes the arm's extra width,
  and the right column stands 6.5 um from the notch, a gap that is
  blocked. The 14 um channel was crowded at global route with the adder
  spread along it (``runs/16_derivative_placement``).
- South-east arm. The sample array stays flush with the east edge under
  the notch. The 39.5 um strip between the elbow and the array holds the
  gather's lane side (the lane bank selects and the lane samples, which
  centre 13 to 26 um west of the array), and its bank side (the bank
  words, bank reads and return registers) lies in the array's two
  channels beside the banks.
- Elbow. The eight lanes, two quads of adjacent rows, are planned as
  two rows of four along the image block's south side. They are not
  fenced, since synthesis keeps module names on registers alone and a
  fence would hold a lane's registers and not its logic. The placer
  puts the lanes of the upper quad (0 to 3) nearest the image block
  and those of the lower quad (4 to 7) towards the south edge, as
  listed below from the routed layout (register centres, in um).

======== ============ ============
Lane     x              y
======== ============ ============
0        34.1           188.0
1        68.8           173.2
2        88.7           199.2
3        103.4          148.3
4        47.0           65.1
5        92.5           107.0
6        58.5           127.8
7        79.9           79.7
======== ============ ============

The image block's lower edge lies at y = 231 um. The upper quad's lanes
centre 148 to 199 um up and the lower quad's 65 to 128 um, so the two
quads form two loose rows rather than the planned two rows of four.
Their rotator input registers sit in the strip west of the sample
array (section 10.4), nearer the banks than the lanes' centres.

The pins keep the edges of section 7 and the order along each edge of
release 1.0, at positions that follow the outline. ``in_data`` lies
over the sample columns in bank order on the notch's horizontal edge,
the stream controls with ``clk`` and ``rst_n`` at the notch corner,
``img_*`` on the west edge beside the image block, and APB, ``irq``,
``pclk``, ``presetn`` and scan on the south edge.
``scripts/check_pin_order.py`` holds the edge of every pin and the
order along each edge to release 1.0's pin order, in CI and among the
own checks.

10.4 Gather path and load bus
-----------------------------

Every bank keeps the same registers of section 3.1 whatever its
distance, so the seven cycles hold for all sixteen banks and all eight
lanes, and the eight lanes add only width to the crossbar: eight lane
selects of sixteen returns in place of four. The placer puts the lanes'
rotator input registers in the strip west of the sample array (their
mean at x = 113 um, y = 106 um), so the farthest bank is bank 15 in the
south-east corner, 153 um from them, and the 300 um of the plan is not
reached. The load bus runs
from the notch edge down the sample array, and its farthest bank is
again bank 15, 248 um from the ``in_data`` pins through the payload
register.

The risk paths were timed stage by stage in the func mode on the
routed layout with the sign-off corners (``make paths
PRODUCT=needlefish_bf8``, from the sign-off run of the closed layout in
``runs/20_derivative_closure``, within 0.2 ps of sign-off's worst
slacks in both modes at SS and FF). The margins at 941 ps are listed
below in ps, each at the worst bank, macro or lane of the stage, with
the wire of that path.

====================================== ====== ===== ====== ====== ======= =======
Stage                                  Budget Used  Margin Wire   Hold SS Hold FF
                                                           (um)
====================================== ====== ===== ====== ====== ======= =======
*Gather crossbar*
arbiter to address repeater            911    405   506    93     75      29
address repeater to SRAM               861    356   505    43     110     22
SRAM to read register                  545    39    506    70     103     138
read register to return repeater       911    490   421    53     65      24
return repeater to lane select         911    639   272    113    173     70
lane select to rotator input           911    541   371    16     70      25
*Load bus*
in_data to edge register               581    268   313    17     62      22
edge and skid to payload register      911    684   227    161    69      26
payload to bank write register         911    701   210    142    82      34
bank write register to SRAM            861    347   514    40     107     23
*Image read-modify-write*
word to add to through the adder       911    810   101    19     57      24
block sums through the adder           911    812   99     18     62      23
write word to SRAM                     861    345   516    30     103     21
*Lanes*
weight sums                            911    845   66     24     59      22
product sums                           911    849   62     19     51      22
weight products                        911    827   84     17     63      30
rotation products                      911    815   96     17     70      32
====================================== ====== ===== ====== ====== ======= =======

The gather crossbar keeps 272 ps and the load bus 210 ps, so neither
needs a further stage at 941 ps. The lanes' sums set the period, with
62 to 66 ps and under 25 um of wire, and the image adder keeps 99 to
101 ps. In the shift mode the worst setup path is the bound on the
``rst_n`` wire, +432.6 ps at SS.

10.5 Clock
----------

The tree starts at the notch corner, which lies 306 um (Manhattan)
from each of the three far corners of the L, against 270 um in the
four-lane block. The insertion budget is that of the four-lane block
with the trunk scaled: eight buffer levels of 30 ps and 40 x 306 / 270
= 45.3 ps of trunk at SS, with a quarter more as margin, give 357 ps,
and 0.57 of it at FF gives 204 ps. Register skew is held to 5% of the
period, 47.1 ps.

Each SRAM is clocked ahead of the registers that feed it. Every macro
input has a 50 ps hold check at each corner, so a macro clocked after
its feeders takes that lateness in hold delay on each of its inputs;
at the first pass the upper image macros were 60 ps late at FF and
their write data took 2,441 hold buffers. The SRAM's clock pin has a
buffer beside it, fed by a second buffer at the driver of the tree net
chosen for it, so that no tree net carries a long stub. The net is the
lowest of five levels above the macro's nearest leaf at which the pin
is clocked at least 30 ps at SS before the earliest register that
feeds the macro's inputs (``sram_clock_lead``). The macro inputs keep
at least 431 ps of setup slack at SS on the closed layout, and the
clock report holds each SRAM clock
pin to no later than its earliest feeder and to no more than 100 ps
before the registers' mean. The routed tree meets every bound at SS
and FF (``make clock-report PRODUCT=needlefish_bf8``,
``runs/20_derivative_closure``).

=================================== ========== ========== ===========
Figure                              SS         FF         Bound
=================================== ========== ========== ===========
Mean insertion delay                302.1 ps   170.9 ps   357, 204 ps
Register skew                       41.2 ps    23.6 ps    47.1 ps
Stream register off mean            9.4 ps     7.9 ps     47.1 ps
SRAM clock pin after its feeders    -33.9 ps   -15.6 ps   0 ps
SRAM clock pin before the mean      77.9 ps    45.8 ps    100 ps
=================================== ========== ========== ===========

10.6 Power and drop
-------------------

The grid is the four-lane block's, with the same pitches, M6 pairs on
the chip's feed rows and M5 straps over every SRAM, on the larger
outline. On the closed layout the derivative draws 193.4 mW on the
workload at TT, of which the macros take 134.4 mW (an estimate, from
the stated full-rate macro power), and its block drop is 1.45% on VDD
and 1.56% on VSS with the supply fed at its own 135 points a net
(``runs/20_derivative_closure``). The 3,407 fewer hold buffers of
closure changed the total by less than 0.1 mW. The chip grid's share
grows with the current, so the block's bound is 3% less that share at
up to 215 mW, 2.00%, which the derivative's locked limits hold with the
215 mW; the integration notes, section 4.2, derive it.

11 Revision 2
=============

Revision 2 of the four-lane block raises an interrupt at the end of
every transmit. TX_CYCLES and STALLS hold the counts of the last
transmit that ended, and the end of the next transmit overwrites them.
A host that polls is not told when a transmit ends, so it cannot be
sure to read every transmit's counts before they are overwritten. The
workload's transmit takes 280,142 cycles, about 264 us at 1.0625 GHz
and 224 us at 1.25 GHz, and the host would have to read within that
time of an end that it cannot see. IRQ_STATUS.TRANSMIT tells the host
of each end, after which it has the whole of the next transmit to read
both counts.

Function, ports, addresses, block formats, timing budgets and the
layout are those of the frozen block. The eight-lane derivative does
not carry the interrupt, and its ID stays 0x4E460108.

11.1 Registers
--------------

The rows below replace those of the interface specification, section
4. Section 4.2 there sets them beside the frozen block's.

======= ============ ======= ====== ============================================
Offset  Name         Access  Clock  Contents
======= ============ ======= ====== ============================================
0x000   ID           RO      pclk   0x4E46 in bits 31:16, 2 in bits 15:8, LANES
                                    in bits 7:0 (0x4E460204)
0x01C   IRQ_STATUS   RW1C    pclk   bits 2:0 as before, bit 3 TRANSMIT (a
                                    transmit ended)
0x020   IRQ_ENABLE   RW      pclk   mask of IRQ_STATUS, bits 3:0; resets to 0
======= ============ ======= ====== ============================================

TRANSMIT is cleared by writing 1 to bit 3, and an event in the pclk
cycle of a clearing write sets the bit, as for the other bits. It
drives ``irq`` as they do (interface specification, section 4). Writing
ones to IRQ_ENABLE reads back 0xF. Addresses above IRQ_ENABLE are still
refused.

11.2 Crossing
-------------

A transmit ends in the clk cycle that loads TX_CYCLES and STALLS
(``transmit_end`` in ``nf_apb_regs``). In that cycle the register
``transmit_toggle`` changes state. It resets with clk like the FRAME
and ERROR toggles, and crosses to pclk through the same two-stage
synchronizer, ``u_toggle_sync``, widened from two bits to three. A
third bit of ``toggles_last`` detects its edge, and the event is taken
only while the pclk side does not see the clk domain in reset, so that
a clk reset that clears the toggle sets nothing.

TRANSMIT is set at the third pclk rising edge after the clk edge that
loads the counts, 20 to 30 ns later with the 10 ns pclk, so both
counts hold that transmit's values when the host sees the bit. The
last transmit of a frame ends 8 clk cycles before the frame's first
image beat when ``img_ready`` is high. The crossings table of section
5.3 gains one row.

=============== ============== ===========================================
Signal          Direction      Scheme
=============== ============== ===========================================
transmit toggle clk to pclk    synchronizer
=============== ============== ===========================================

11.3 Implementation
-------------------

The released RTL in ``rtl/`` stays frozen. Revision 2 is the patch
``eco/r2/rtl.patch`` to ``rtl/nf_apb_regs.sv``, applied to a copy of
``rtl/`` and ``tb/`` in ``build/r2/src`` by ``make r2-sources``. It
adds the six flip-flops below and changes the logic in front of
``irq``, ``prdata[3]``, ``prdata[8]`` and ``prdata[9]`` only. Every
other register keeps its name and its logic, so that a layout ECO can
copy the new registers' fan-in cones into the routed database by
register name.

====================== ====== ===========================================
Flip-flop              Clock  Function
====================== ====== ===========================================
``transmit_toggle``    clk    changes state at each transmit end
``u_toggle_sync``      pclk   two synchronizer stages, bit 2
``toggles_last[2]``    pclk   previous synchronized toggle, edge detect
``irq_status[3]``      pclk   TRANSMIT
``irq_enable[3]``      pclk   its enable
====================== ====== ===========================================

11.4 Layout
-----------

Revision 2 is a placement-preserving ECO on release 1.1's routed
database, which revision 2's build rebuilds and holds to its digests
first. The patched RTL is synthesized as the frozen RTL was, and the
fan-in cones of the six new flip-flops and of ``irq``, ``prdata[3]``, ``prdata[8]``
and ``prdata[9]`` are copied from that netlist into the database by
register name: 77 gates and an input buffer for ``pwdata[3]``. The five
gates that only the replaced next-state logic read are removed. No
frozen cell moves.

The pclk flip-flops follow ``irq_status[2]`` in the pclk chain, and
``transmit_toggle`` follows ``frame_toggle`` in chain 0, each on the
leaf net and scan enable of the register it follows, so no clock tree
is rebuilt and 16 chains still hold every scan flop. The new cells
stand in free sites under no signal wiring on M1, V1 and M2, at most
2 um from the mean of the cells they connect. Every net that the
change does not touch, the clock included, keeps its wiring, and only
the patch's nets and the spares' tie nets are routed.

Spare cells for a later metal-only change stand in 42 clusters on a
grid of 22.68 by 30.24 um over the standard-cell area, wherever 15
free sites under no signal wiring lie near a grid point. Each cluster
holds a scan flip-flop, XOR2, AO22 (a 2:1 mux with the cluster's
inverter, since the kit has no MUX2), AOI21, OAI21, BUFx2, a delay
cell, two NAND2, two NOR2, two inverters and its own TIEHI and TIELO
cells. Inputs are tied to the level of lower leakage and outputs are
open. The spare flip-flops have clock and inputs tied and are in no
chain, and the chain check leaves ``spare_*`` out by name. The 630
spare cells take 55.1 um2 and leak 35.7 nW at TT in their tied state.

The targets of revision 2 are those of release 1.1 less 2 ps of setup
and hold in each grade (+27.6 and +168.6 ps setup at SS, +23.4, +13.4
and +7.3 ps hold at SS, TT and FF), register skew within 5% of the
period at SS, the block drop within the bounds of section 9.1 (2.05%
at 1.25 GHz and 2.2% at 1.0625 GHz), and no frozen cell moved.

12 Revision 3
=============

With TRANSMIT the host reads TX_CYCLES and STALLS once for each
transmit. IRQ_STATUS bit 3 holds one event, so when the host serves it
later than the end of the next transmit, about 264 us at 1.0625 GHz
and 224 us at 1.25 GHz on the workload (section 11), the two ends
merge in the bit. The host then collects one set of counts for two
transmits, and nothing shows that the other set was lost. Revision 3
adds IRQ_STATUS bit 4 OVERRUN, which records that a transmit ended
while TRANSMIT was still pending.

Function, ports, pins, the outline, addresses, block formats and every
other register are those of revision 2. The eight-lane derivative
carries neither TRANSMIT nor OVERRUN, and its ID stays 0x4E460108. An
interrupt from OVERRUN would need an enable bit and more flip-flops,
and is left to a base revision.

12.1 Registers
--------------

The rows below replace those of section 11.1. The interface
specification, section 4.3, sets them beside revision 2's and gives
the outcome of each order of event and write.

======= ============ ======= ====== ============================================
Offset  Name         Access  Clock  Contents
======= ============ ======= ====== ============================================
0x000   ID           RO      pclk   0x4E46 in bits 31:16, 3 in bits 15:8, LANES
                                    in bits 7:0 (0x4E460304)
0x01C   IRQ_STATUS   RW1C    pclk   bits 3:0 as in revision 2, bit 4 OVERRUN
                                    (a transmit ended while TRANSMIT was set)
0x020   IRQ_ENABLE   RW      pclk   bits 3:0 as in revision 2; resets to 0
======= ============ ======= ====== ============================================

OVERRUN is set in the pclk cycle in which a transmit event arrives
while bit 3 is set and that cycle's write does not clear bit 3. The
event arrives when TRANSMIT would be set, at the third pclk rising
edge after the clk edge that loads the counts (section 11.2). The bit
is cleared by writing 1 to bit 4. A write that clears bit 3 leaves
bit 4 as it is, so an event that arrives between the host's read of
IRQ_STATUS and its clearing write still shows at the next read. In one
cycle:

- an event and a write that clears bit 4 leave bit 4 set;
- an event and a write that clears bit 3 leave bit 3 set, as in
  revision 2, and do not set bit 4, since that write acknowledged the
  earlier event.

OVERRUN has no enable bit and does not drive ``irq`` (interface
specification, section 4). ``presetn`` clears the bit. No
transmit event arrives while the pclk side sees the clk domain in
reset, so a clk reset does not set it.

The host serves the interrupt by reading IRQ_STATUS, reading
TX_CYCLES and STALLS, and writing back the bits that it read.

12.2 Logic
----------

Revision 3 is the patch ``eco/r3/rtl.patch`` to
``rtl/nf_apb_regs.sv``, applied after revision 2's to a copy of
``rtl/`` and ``tb/`` in ``build/r3/src``. It adds the OVERRUN
flip-flop and its next state on pclk, and changes the read data of
bits 4 and 8: bit 4 of an IRQ_STATUS read takes OVERRUN, and bit 8 of
an ID read becomes 1. Every other register keeps its name and its
logic.

The next state takes the transmit event from the synchronized toggle
and its previous value, as TRANSMIT does:

    event     = (toggles_seen[2] ^ toggles_last[2]) & !clk_in_reset

    set       = event & irq_status[3] & !status_clear[3]

    OVERRUN'  = !prst & (OVERRUN & !status_clear[4] | set)

where ``status_clear[n]`` is a write of IRQ_STATUS with ``pwdata[n]``
set.

12.3 Spare-to-function map
--------------------------

The logic is built from revision 2's spare cells (section 11.4).
``eco/r3/spare_map.tsv`` lists all 630 of them in their 42 clusters,
each with its use and, for a used cell, its function and the signals
on its pins. The ECO stage wires the used cells from that table. 15
cells are used, 9 of cluster x1y0 (the OVERRUN flip-flop, its next
state and a hold delay on ``pwdata[4]``) and 6 of x2y0 (the read data
of ``prdata[4]`` and ``prdata[8]``); 615 are left, 6 in x1y0, 9 in
x2y0 and 15 in each of the other 40 clusters. The used cells are listed below; a trailing
``_n`` marks a complement, and the SDFH flip-flop drives QN alone.

====================== ====================== =============================================
Spare                  Cell                   Function
====================== ====================== =============================================
spare_x1y0_sdff_0      SDFHx1_ASAP7_75t_R     OVERRUN flip-flop, QN = ``overrun_n``
spare_x1y0_xor2_0      XOR2xp5_ASAP7_75t_R    transmit toggle changed, from
                                              ``toggles_seen[2]`` and ``toggles_last[2]``
spare_x1y0_nand2_0     NAND2xp5_ASAP7_75t_R   ``event_n``: toggle changed, clk domain out
                                              of reset
spare_x1y0_nor2_0      NOR2xp33_ASAP7_75t_R   ``set``: event, TRANSMIT set, bit 3 not
                                              cleared
spare_x1y0_delay_0     HB1xp67_ASAP7_75t_R    ``pwdata[4]`` delayed for hold at FF
spare_x1y0_nand2_1     NAND2xp5_ASAP7_75t_R   bit 4 cleared, complement: IRQ_STATUS
                                              write with ``pwdata[4]``
spare_x1y0_inv_0       INVx1_ASAP7_75t_R      OVERRUN from the flip-flop's QN
spare_x1y0_aoi21_0     AOI21xp5_ASAP7_75t_R   OVERRUN kept or set, complement
spare_x1y0_nor2_1      NOR2xp33_ASAP7_75t_R   OVERRUN next state with the pclk reset
spare_x2y0_nor2_0      NOR2xp33_ASAP7_75t_R   OVERRUN on an IRQ_STATUS read
spare_x2y0_aoi21_0     AOI21xp5_ASAP7_75t_R   ``prdata[4]`` next state with revision 2's
                                              term, complement
spare_x2y0_inv_0       INVx1_ASAP7_75t_R      ``prdata[4]`` next state into its register
spare_x2y0_nand2_0     NAND2xp5_ASAP7_75t_R   ID read of bit 8, complement
spare_x2y0_inv_1       INVx1_ASAP7_75t_R      revision 2's ``prdata[8]`` next state,
                                              complement
spare_x2y0_nand2_1     NAND2xp5_ASAP7_75t_R   ``prdata[8]`` next state: ID read or
                                              revision 2's term
====================== ====================== =============================================

12.4 Layout
-----------

Revision 3 is a metal-only change. Revision 2's base layers, its cells
and fill as placed, are kept, and only wiring and via masks change, so
base wafers made for revision 2 can take revision 3.

Revision 2 stays frozen: ``eco/r2/``, its configurations and its layout
are unchanged, and revision 3's build rebuilds its routed database
and holds it to release 1.3's digests (GDS content 08760ce1, DEF 9e12e039, netlist
dcd3e9ba) before anything is read from it. The ECO stage of
``eco/r3/`` then writes revision 3's database from revision 2's as a
netlist edit onto the named spare cells of section 12.3. The final
netlist is proved equivalent to the patched RTL's synthesized netlist,
and that proof is what shows the map to be right. No cell is added,
removed, resized or moved, fill included. Revision 3's sign-off
settings hold the base layers, pins, pin order, outline and the layers
M6, M7, V5 and V6 to revision 2's DEF (``[frozen]`` in
``signoff/needlefish_bf_r3.layout.toml``).

The flip-flop's clock pin is cut from its tie and joined to the pclk
leaf net of ``irq_status[3]``, and its scan input and scan enable join
the pclk chain right after ``irq_status[3]``, on that register's scan
enable net. The pclk chain grows from 101 to 102 flip-flops, 16 chains
still hold every scan flip-flop that is in use, and no clock tree is
rebuilt. The other used cells' inputs are cut from their tie nets.

Wiring follows these rules:

- Every net keeps its wiring, touched nets included. Only the shapes
  over a pin that the change cuts off are removed.
- Each new connection is routed on its own, to an existing shape of
  its net or to a pin.
- The pclk leaf net is routed on M5 to M7. The spare flip-flop's clock
  joins the via stack of ``irq_status[3]``'s clock pin below M5, and
  the tree's layer rule is lifted for that short branch alone: it runs
  11 um up on M3 and 13 um along M2 and ends on the stack's M2 landing
  over the pin (``runs/29_r3_eco``). Its scan enable joins the same
  register's scan enable pin in the same way.
- ``pwdata[4]``, read for the first time, has its pin on M5 on the
  south edge, and its new connection starts there.

The planned wiring layers are therefore M1 to M5 with V1 to V4, and
M6, M7, V5 and V6 keep revision 2's shapes. The masks that revision 3
changes are listed for the hand-off from a layer-by-layer comparison
of the two revisions' GDS (``make r3-masks PRODUCT=needlefish_bf_r3``,
``runs/29_r3_eco``): M1, V1, M2, V2, M3, V3, M4, V4 and M5, nine masks;
no cell placement and no library cell differs. The list is committed
as ``eco/r3/masks.txt``. Revision 3's GDS is written without time
stamps, so its raw checksum rebuilds, where the frozen block's and
revision 2's are held by the digest of their content.

12.5 Targets
------------

The targets of revision 3 are release 1.3's figures of revision 2 less
2 ps of setup and hold in each grade, and the bounds of the grade
otherwise.

================================ ======================== ========================
Target                           1.25 GHz (800 ps)        1.0625 GHz (941 ps)
================================ ======================== ========================
Setup at SS, func                +28.2 ps                 +169.2 ps
Hold at SS, TT and FF            +23.4, +13.4, +7.3 ps    +23.4, +13.4, +7.3 ps
Register skew at SS (5%)         40 ps                    47.1 ps
Static drop of the block         2.05%                    2.2%
Cells added, removed, resized    0                        0
and moved
Wiring changed                   M1 to M5, V1 to V4       M1 to M5, V1 to V4
Hand-off SDC against sign-off    within 1 ps              within 1 ps
================================ ======================== ========================

The configurations are ``needlefish_bf_1250_r3`` and
``needlefish_bf_r3``, built in ``build/r3``. Their hand-off views are
the seven kinds of the frozen block, named ``needlefish_bf_r3`` and
``needlefish_bf_1250_r3`` for the 800 ps constraints (integration
notes, section 1.3). Revisions 2 and 3 are not built by ``make``. Their
scripts and patches stay in ``eco/r2`` and ``eco/r3``, and their builds
run at commit b661669.

13 Power-recovered layout
=========================

At 1.0625 GHz revision 3 draws 170.46 mW on the workload at TT
(release 1.4). Of that, 68.6 mW is the clock energy of the 24 SRAM
macros: the macro Liberty charges 1.345 pJ on each clock edge, and
every macro's clock pin toggles in every cycle, enabled or not, while
on the workload a macro is enabled on 11.4% (image) to 25.0% (sample)
of the edges (``runs/31_power_r3``). The power-recovered layout,
``needlefish_bf_lp``, is a new layout of revision 4's function for the
1.0625 GHz grade alone, in which each macro's clock passes only on its
enabled edges. A chip takes it in place of revision 3 or revision 4 at
1.0625 GHz. The 1.25 GHz grade takes revision 4's layout, which serves
both grades.

This is an RTL change after freeze, and the grouped power report of
revision 3's release layout is its reason. The report expects 116.8 mW
from the macros' duty alone, and 125.6 mW if the grid banks were
enabled in every cycle. No gain in the logic is counted in advance,
since the pipeline stages of release 1.1 stay in the RTL.

13.1 Clock gating
-----------------

Function, ports, registers, the ID (0x4E460404), images, cycle and
stall counts, gather latency, the event handshake and every order of
events are revision 4's, and revision 4's patched testbench runs on the
new RTL unchanged.
Each SRAM wrapper (``nf_sram_256x32``, ``nf_sram_128x64`` and
``nf_sram_256x256``) takes ``rst`` and ``scan_en`` and clocks its macro
through a clock gate of its own:

- The gate's enable is the macro's chip enable for the coming edge.
  The chip enable already comes from a flip-flop beside the macro in
  every unit (the sample banks' ``enable`` repeater, the grid banks'
  ``chip_enable`` and the image macros' ``macro_ce``), so it stands
  through the low phase in which the gate latches it.
- ``scan_en`` forces the gate on, so that shift clocks every macro.
- The macro sees revision 4's address, data, chip and write enables on
  every enabled edge, and no edge otherwise. Its read data then hold
  their last value, and every read register takes macro data only in
  the cycle after an enabled read, as in revision 4.
- A gate left open changes no result at the ports, so each wrapper
  asserts that on every edge of its gated clock the chip enable or
  ``scan_en`` is high (``gated_edge_enabled``), and the testbench
  fails on that assertion.

The change is the patch ``eco/lp/rtl.patch``, applied after the
patches of revisions 2 to 4 to a copy of ``rtl/`` and ``tb/`` in
``build/lp/src``. No other configuration reads it.

13.2 Clock
----------

The gate is an ICGx1, which cannot drive a macro's clock pin (about
25 fF: some 100 ps and a 200 ps slew at TT, against the 60 ps clock
slew limit). Each gate therefore drives the buffer that the flow gives
every macro (BUFx8), and gate and buffer stand beside the macro's
clock pin, near the flip-flop of the enable. A feed buffer (BUFx12f)
beside the driver of a tree net drives the wire to the gate, so that
no tree net carries a long stub. Of the five tree nets from the
nearest leaf's input upwards, each feed takes the one at which its
pin is clocked nearest the registers' mean at SS with placement
parasitics (``flow/sram_gates.tcl``). The gate's delay is thus counted
where the branch is balanced.

The chip balances its clock to the block's mean insertion delay, so
this layout keeps revision 3's (261.3 ps at SS and 149.8 ps at FF)
within 10 ps, and the router's 330 ps and the hold margins at the
notch carry over. With the tree builder's own sink clusters the new
netlist got a tree of 9 to 10 levels, 325 to 334 ps at placement,
where the frozen block's has 7 to 8 levels and 281 to 296 ps. Sink
clusters of 40 give 7 to 8 levels and 286 to 298 ps
(``runs/32_lp_layout``).

13.3 Layout
-----------

The layout is built from the patched RTL through synthesis at 941 ps,
scan insertion, floorplan, grid, placement, clock tree and routing
with the four-lane block's flow, into ``build/lp``
(``make route PRODUCT=needlefish_bf_lp``). The outline with the
notch, the pins, the pin order and the ports are those of the frozen
block, which revisions 2 to 4 keep. The sign-off holds them to the
frozen block's routed DEF (``[frozen]`` in
``signoff/needlefish_bf_lp.layout.toml``), which ``make`` rebuilds and
holds to release 1.1's digest. Macro places, channels and the power
grid are the four-lane block's. RVT is the default for data cells, and
synthesis and repair take LVT and SLVT only where a path needs them.
Revision 2's spare clusters, 750 cells in 50 clusters, are placed in
free sites once placement is legal, their logic cells held through
repair and their flip-flops in no chain. ``eco/lp/spare_map.tsv`` lists
every spare as unused, and the chain check exempts those. The routed
design is repaired back above the hold margin of 10 ps, with a margin
of 12 ps in the layout's ECO stage, since routing takes a few ps of the
margin that the repair after the clock tree leaves.

13.4 Targets
------------

The targets below are the 1.0625 GHz grade's with the power goal.

================================ ============================================
Target                           Bound
================================ ============================================
Power on the workload at TT      at most 130 mW
Setup at SS with OCV             at least 0 with the specification's margins
Hold at SS, TT and FF            at least 10 ps
Register skew at SS (5%)         47.1 ps
Mean insertion delay             within 10 ps of 261.3 ps (SS), 149.8 ps (FF)
Stream registers off the mean    47.1 ps
SRAM clock pins off the mean     47.1 ps at SS and FF
Hold buffers at SRAM inputs      at most 2,872 (revision 3)
Static drop of the block         2.35% per rail
Die area                         at most 67,022 um2 on the frozen outline
SLVT share of cells              32%
Hand-off SDC against sign-off    within 1 ps
Timing views against the block   within 5 ps
================================ ============================================

The drop bound is 3% less the chip grid's share at up to 130 mW,
0.60% on VSS, and the locked limits of the layout hold both the bound
and the current. The configuration is ``needlefish_bf_lp``, built in
``build/lp``. Its hand-off views are the seven kinds of the frozen
block, named ``needlefish_bf_lp``, with the constraints in one file for
each mode and corner (integration notes, section 1.4).

14 Revision 4 and the derivative's revision 2
=============================================

Revision 4 of the four-lane block and revision 2 of the eight-lane
derivative carry the event handshake of section 5.3, so that
IRQ_STATUS.ERROR follows every count in ERRORS. Without it, two flips of one
event toggle within about one pclk period cancel in the pclk domain,
and IRQ_STATUS.ERROR can be lost although ERRORS counts both blocks.
The power-recovered layout (section 13) carries revision 4's function.

A release offers four configurations: ``needlefish_bf_1250_r4`` and
``needlefish_bf_r4`` (revision 4 at 1.25 and 1.0625 GHz, one layout),
``needlefish_bf_lp`` and ``needlefish_bf8_r2``. For a new chip they
supersede revisions 2 and 3 and the frozen derivative.

14.1 Function
-------------

Revision 4 is revision 3 with the handshake. Its ID reads 0x4E460404,
with 4 in bits 15:8, and its registers are otherwise revision 3's,
TRANSMIT and OVERRUN included. The derivative's revision 2 is the
frozen derivative with the handshake. Its ID reads 0x4E460208, with 2
in bits 15:8, which counts the derivative's own revisions, and
IRQ_STATUS keeps bits 2:0. The interface specification, section 4.4,
sets these beside revision 3's registers.

Revision 4 is the patch ``eco/r4/rtl.patch`` to
``rtl/nf_apb_regs.sv``, applied after revisions 2's and 3's patches to
a copy of ``rtl/`` and ``tb/`` in ``build/r4/src``. The derivative's
revision 2 is the patch ``eco/bf8_r2/rtl.patch``, applied alone to a
copy in ``build/bf8_r2/src``. Each takes the event toggles out of the
counters' register, where FRAMES and ERRORS keep their logic, and
drives each toggle as below, where the event is ``frame_done``,
``block_error`` or ``transmit_end``:

    busy     = toggle ^ echo

    request  = event | pending

    toggle'  = !rst & (toggle ^ (request & !busy))

    pending' = !rst & request & busy

The flip-flops below are added, one bit for each toggle (three in
revision 4 and two in the derivative's revision 2).

====================== ====== ==============================================
Flip-flop              Clock  Function
====================== ====== ==============================================
``u_echo_sync``        clk    two synchronizer stages of ``toggles_last``,
                              the echo
``toggles_pending``    clk    an event held while its toggle's previous flip
                              is crossing
====================== ====== ==============================================

14.2 Crossing
-------------

The event crossing is that of section 5.3, with the echo as the one
added crossing, from pclk to clk through ``u_echo_sync``. Each layout's
sign-off settings list it as a synchronizer from
``u_apb_regs.toggles_last`` (``signoff/needlefish_bf_r4.layout.toml``,
``signoff/needlefish_bf8_r2.layout.toml`` and
``signoff/needlefish_bf_lp.layout.toml``). ``toggles_last`` has no
reset and follows the synchronized toggles in every pclk cycle, so the
echo stays valid through ``presetn``.

14.3 Layout
-----------

Revision 4 and the derivative's revision 2 are new layouts of their RTL
with every setting of the frozen block or of the frozen derivative
(``flow/needlefish_bf_r4.settings.tcl`` and
``flow/needlefish_bf8_r2.settings.tcl``). Each holds the ports, pins,
pin order and outline of its frozen layout, and the sign-off compares
them with that layout's routed DEF (``[frozen]`` in
``signoff/needlefish_bf_r4.layout.toml`` and
``signoff/needlefish_bf8_r2.layout.toml``). ``make`` rebuilds that DEF
and holds it to release 1.1's digest for the four-lane block and to
release 1.2's for the derivative. A chip therefore takes revision 4 in
place of the frozen block or of revisions 2 and 3, and the derivative's
revision 2 in place of the derivative, without a floorplan change.
Cells and wiring are new.

Revision 4 is closed at 800 ps like the frozen block, and one layout
serves both grades. It carries revision 2's spare clusters, 765 cells
in 51 clusters, placed as in section 13.3 and listed as unused in
``eco/r4/spare_map.tsv``. The chip balances its clock to the block's
mean insertion delay, so revision 4 keeps revision 3's (261.3 ps at SS,
149.8 ps at FF) within 10 ps, and the derivative's revision 2 keeps the
derivative's (302.1 ps at SS, 170.9 ps at FF) within 10 ps. The
derivative's SRAMs are clocked ahead of their feeders as in section
10.5.

Hold inside a block reads 4 to 6 ps worse once the block is timed in
the chip. The sign-off configurations of revision 4, of the
power-recovered layout and of the derivative's revision 2 therefore
take a hold margin of 10 ps at SS, TT and FF as a goal. Routing takes
a few ps of the margin that the repair after the clock tree leaves, so
each routed design is repaired back above it, with a margin of 12 ps
in the layout's ECO stage. The frozen block and revisions 2 and 3 are
not rebuilt, and they keep +9.3 ps of hold at FF, under the margin.

14.4 Targets
------------

The targets of the requirements hold, with those below for both grades
of revision 4 and for the derivative's revision 2.

============================= ==================== ==================== ====================
Target                        Revision 4, 800 ps   Revision 4, 941 ps   Derivative's
                                                                        revision 2, 941 ps
============================= ==================== ==================== ====================
Setup at SS, func             at least 0           at least 0           at least 0
Hold at SS, TT and FF         at least 10 ps       at least 10 ps       at least 10 ps
Register skew at SS (5%)      40 ps                47.1 ps              47.1 ps
Mean insertion delay          within 10 ps of      within 10 ps of      within 10 ps of the
                              revision 3's         revision 3's         derivative's
Stream registers off the mean 40 ps                47.1 ps              47.1 ps
SRAM clock pins off the mean  40 ps                47.1 ps              as in section 10.5
Static drop of the block      2.05%                2.2%                 2.0%
Power on the workload at TT   at most 205 mW       at most 172 mW       at most 215 mW
Die area on the held outline  at most 67,022 um2   at most 67,022 um2   at most 83,330 um2
Hand-off SDC against sign-off within 1 ps          within 1 ps          within 1 ps
Timing views against the      within 5 ps          within 5 ps          within 5 ps
block
============================= ==================== ==================== ====================

Each drop bound is 3% less the chip grid's share at the power bound
(sections 9.1 and 10.6). The locked limits of each grade hold the
drop bound and the power bound, the latter as a goal, and no
configuration repeats them. The configurations are
``needlefish_bf_1250_r4`` and ``needlefish_bf_r4``, built in
``build/r4``, and ``needlefish_bf8_r2``, built in ``build/bf8_r2``.
Their hand-off views, with the constraints in one file for each mode
and corner, are given in the integration notes, sections 1.5 and 1.6.
