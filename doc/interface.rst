.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, block formats and registers of needlefish_bf
.. ----------------------------------------------------------------------

========================================
needlefish_bf interface
========================================

1 Ports
=======

The block has two clock domains. Every port of the ``clk`` domain except
``img_ready`` is driven by, or captured in, a register next to the pin.
``img_ready`` reaches only the data inputs of the image output registers
and of a one-beat skid register beside them.
The ports are listed below by interface.

============== ===== ======= ====== ==============================================
Port           Dir   Width   Clock  Function
============== ===== ======= ====== ==============================================
clk            in    1              main clock, 1.25 GHz (800 ps) or 1.0625 GHz (941 ps)
rst_n          in    1       async  main reset, active low
in_valid       in    1       clk    input beat valid
in_last        in    1       clk    last beat of a block
in_data        in    512     clk    input beat
in_ready       out   1       clk    input beat accepted when high with in_valid
img_valid      out   1       clk    image beat valid
img_last       out   1       clk    last beat of an image
img_data       out   128     clk    two pixels, see section 3
img_ready      in    1       clk    image beat taken when high with img_valid
pclk           in    1              APB clock, 100 MHz, asynchronous to clk
presetn        in    1       async  APB reset, active low
paddr          in    12      pclk   byte address, bits 1:0 ignored
psel           in    1       pclk   APB select
penable        in    1       pclk   APB access phase
pwrite         in    1       pclk   write when high
pwdata         in    32      pclk   write data
prdata         out   32      pclk   read data, valid with pready
pready         out   1       pclk   access complete
pslverr        out   1       pclk   access refused, valid with pready
irq            out   1       pclk   interrupt, a level
scan_en        in    1       both   scan shift enable, 0 in operation
scan_in        in    16      both   scan chain inputs
scan_out       out   16      both   scan chain outputs
============== ===== ======= ====== ==============================================

A transfer on either stream takes place on a rising edge of ``clk`` at
which valid and ready are both high. The sender must hold a beat stable
until it is taken. ``in_ready`` may fall without a beat being taken.

The eight-lane derivative ``needlefish_bf8`` has the same ports with
the same widths, and runs ``clk`` at 1.0625 GHz (941 ps) only. Its lane
count changes no port, block format or register field. It is seen in
the ID register (section 4) and in the counts of a transmit's cycles
and stalls (TX_CYCLES and STALLS).

2 Input blocks
==============

The input stream carries blocks. A block is a header beat followed by
its payload, and ``in_last`` is set on its final beat. The header's
bits 3:0 give the block type, and the rest of the header is listed per
type below. Bits not named are ignored.

====== ================== ======== =========================================
Type   Block              Beats    Header fields
====== ================== ======== =========================================
0      null               1        none
1      transmit grid      1 + 3    bit 8 first transmit of frame, bit 9 last
                                   transmit of frame, bits 21:16 group count
                                   minus one
2      receive grids      1 + 11   bits 16k+31:16k+16, apodization weight of
                                   element k of the group (k = 0 to 3)
3      trace group        1 + 256  none
====== ================== ======== =========================================

Travel times are 16-bit unsigned numbers in units of 1/64 sample. A grid
has 9 x 9 nodes, one for every 8 x 8 pixels, numbered n = 9 ny + nx
with nx and ny from 0 to 8. Node (nx, ny) lies at pixel (8 nx, 8 ny), so
the last row and column of nodes lie one pixel beyond the sector.

The payload of each block type is laid out as follows.

============== ===================================================================
Block          Payload beat p (from 0)
============== ===================================================================
transmit grid  node n = 32 p + j at bits 16j+15:16j, j = 0 to 31; nodes past 80
               are ignored
receive grids  node n = 8 p + j at bits 64j+63:64j, j = 0 to 7, holding element k
               at bits 16k+15:16k of that field; nodes past 80 are ignored
trace group    element e = p[7:6]; bits 32k+31:32k hold sample i = 16 p[5:0] + k
               of element e, k = 0 to 15, as Q in bits 31:16 and I in bits 15:0
============== ===================================================================

Samples are 16-bit two's complement I and Q. The weight is an unsigned
fraction of 65,536.

2.1 Block order
---------------

A frame is a sequence of transmits, the first with bit 8 and the last
with bit 9 of its transmit-grid header set (one header may set both).
A transmit of G groups (G = header bits 21:16 plus one, 1 to 64) is sent
as its transmit grid followed by G pairs of a receive-grids block and a
trace-group block, in that order. Group g of a transmit holds receive
elements 4g to 4g + 3. A null block may stand between any two blocks
and is ignored.

The slice takes every block into the first free buffer of its kind. A
block waits in these cases, and at most its header and one more beat
are taken before ``in_ready`` falls:

================== ============================================================
Block              Waits until
================== ============================================================
transmit grid      one of the two transmit-grid buffers is free; a buffer is
                   freed when the last group of its transmit has read its last
                   cell
receive grids      one of the two receive-grid buffers is free; a buffer is
                   freed when its group has read its last cell
trace group        the sample memory is free: the previous group has issued its
                   last sample read
================== ============================================================

So group g + 1's receive grids load while group g computes, and its
traces wait for group g to end. The first group of a frame starts only
once the drain of the previous frame has read every image word. A stream
that breaks the order above (two trace groups with no receive grids
between them, for example) can stall the input until ``rst_n``.

2.2 Malformed blocks
--------------------

A block is malformed when its type is 4 to 15, when ``in_last`` comes
before its final beat, or when its final beat lacks ``in_last``. The
slice then discards beats up to and including the next ``in_last``,
counts the block in ``ERRORS``, and sets ``IRQ_STATUS.ERROR``. The
block is counted when the slice reaches the beat that shows the fault,
which waits as a good block would (section 2.1). A malformed block
completes nothing: the buffer it was written into stays free, and the
next block of its kind writes the same buffer again.

The time from the count to IRQ_STATUS.ERROR is bounded in revision 4
at both grades, in the power-recovered layout and in the derivative's
revision 2, which carry the event handshake of the specification
(section 5.3). In these the bit is set at the third pclk rising edge
after the clk edge that counts the block in ERRORS when no earlier
ERROR event is still crossing to the pclk domain, and by the sixth when
one is, in a zero-delay simulation. In silicon each synchronizer can
take one more cycle of its clock, which brings these to the fourth and
the eighth pclk rising edge. The frozen block, revisions 2 and 3 and
the frozen derivative have no handshake, and they can lose
IRQ_STATUS.ERROR when two malformed blocks are counted within about one
pclk period, although ERRORS counts both.

2.3 Start and restart
---------------------

After every clk reset, and at power-up, the slice first discards beats
up to and including the first ``in_last``, and then discards whole
blocks until a transmit grid with the first-transmit flag. That block
is taken, and operation goes on from it. Blocks discarded by this rule
are not counted in ERRORS, but a malformed first-transmit grid is, and
the search then goes on. The sender must therefore
begin, and begin again after each reset of the slice, with a null block
followed by the first transmit grid of a frame. This rule removes the
case in which a reset that falls inside a block makes the rest of that
block read as headers.

3 Output image
==============

After the last transmit of a frame has written its last group, the
image is drained on the image stream: 2,048 beats of two pixels each,
in raster order (y from 0 to 63, then x from 0 to 63 in pairs), with
``img_last`` on beat 2,047. Beat b holds pixels (x, y) = (2 (b mod 32),
b div 32) and the pixel to its right. Each pixel is a 32-bit I and a
32-bit Q in two's complement.

============== ===================================
img_data bits  Contents
============== ===================================
31:0           I of the left pixel
63:32          Q of the left pixel
95:64          I of the right pixel
127:96         Q of the right pixel
============== ===================================

4 Registers
===========

The registers are at the word addresses below. Bits not named read 0,
and writes to them are ignored. Registers marked clk are read or
written through a handshake with the clk domain and complete after wait
states, and the others complete in the first cycle of the access phase
(section 4.1).

======= ============ ======= ====== ============================================
Offset  Name         Access  Clock  Contents
======= ============ ======= ====== ============================================
0x000   ID           RO      pclk   0x4E46 in bits 31:16, 1 in bits 15:8, LANES
                                    in bits 7:0
0x004   CTRL         RW      clk    bit 0 ENABLE: headers are taken only while
                                    set, but the discard up to the first
                                    ``in_last`` after a clk reset (section 2.3)
                                    runs while it is clear; resets to 0
0x008   STATUS       RO      clk    bit 0 computing (a group's start until its
                                    last block leaves the lanes), bit 1
                                    draining, bit 2 discarding after reset
                                    (section 2.3): set from a clk reset until
                                    the slice takes the header of a
                                    first-transmit grid, and again if that grid
                                    proves malformed
0x00C   TX_CYCLES    RO      clk    cycles of the last transmit that ended
0x010   STALLS       RO      clk    conflict stall cycles of that transmit
0x014   FRAMES       RO      clk    frames drained since clk reset
0x018   ERRORS       RO      clk    malformed blocks since clk reset
0x01C   IRQ_STATUS   RW1C    pclk   bit 0 FRAME (drain ended), bit 1 ERROR
                                    (malformed block), bit 2 CLK_RESET (a clk
                                    reset began)
0x020   IRQ_ENABLE   RW      pclk   mask of IRQ_STATUS, bits 2:0; resets to 0
======= ============ ======= ====== ============================================

ID reads 0x4E460104 in the four-lane block and 0x4E460108 in the
eight-lane derivative, whose LANES is 8.

``irq`` follows the OR of the IRQ_STATUS bits set with their IRQ_ENABLE
bits one pclk cycle later. Counters saturate at their largest value and
reset with clk. TX_CYCLES counts from the later of two events, the end
of the previous transmit and the clk rising edge after the slice takes
the transmit's grid header, up to the cycle in which the last block of
its last group leaves the lanes, four cycles before that block's image
write. The slice takes a grid header at the clk rising edge after the
header's transfer unless the header waits, for ENABLE or for the slice
to finish writing a grid block ahead of it, and in any case before the
port takes the grid block's third beat. The ENABLE bit is read when a header is taken: clearing it
stops the input at the next header, after which at most one more beat
is taken. CLK_RESET is set when the pclk side sees the clk domain enter
reset; a clk reset that the pclk side sees at or before the fourth pclk
rising edge after presetn rises (as at power-up) sets nothing.

4.1 Transfers and wait states
-----------------------------

A transfer is taken in its setup phase, and ``penable`` is not read.
``pready`` is low in the wait states and high in the last cycle of the
access phase, in which ``pslverr`` and ``prdata`` are valid. In every
other cycle ``pready``, ``pslverr`` and ``prdata`` are 0. The pclk
rising edges of a transfer are numbered from 1, the edge that ends its
setup phase, so a transfer with W wait states has ``pready`` high from
edge W + 1 and takes W + 2 pclk cycles, setup phase included.

An access is refused, with no effect, when its address is not in the
table of section 4, when it writes a read-only register, or when it
reaches a clk register while the pclk side sees the clk domain in
reset. The pclk side sees a clk reset from the third pclk rising edge
after the third clk rising edge after ``rst_n`` falls. A clk-register
access that is not refused at edge 1 sends its request to the clk
domain at edge 2. The pclk side sees the acknowledge at the third pclk
rising edge after the fifth clk rising edge that follows edge 2, and
the access is answered at the next edge. The acknowledge is seen only
if a pclk rising edge falls after it rises and before the fifth clk
rising edge after ``rst_n`` falls, at which a clk reset clears it;
otherwise the access is refused when the clk reset is seen, which is at
or before the edge at which the acknowledge would have been seen, so at
edge 5 at the latest. Until the
acknowledge is seen, the access is refused at the first edge at which
the pclk side sees a clk reset. Where both are seen at one edge, it is
answered.

At the clock periods of section 1 these rules give the outcomes below.

========================================== ======== ======= ============ ===========
Access                                     Outcome  pslverr prdata       Wait states
========================================== ======== ======= ============ ===========
pclk register                              answered 0       read value,  0
                                                            0 on a write
address not in the table, or a write to a  refused  1       0            0
read-only register
clk register, clk reset seen at edge 1     refused  1       0            0
clk register, clk reset first seen at edge refused  1       0            k - 1
k, from 2 to 5, before the acknowledge
clk register, acknowledge seen at edge 5,  answered 0       read value,  5
no clk reset seen before it                                 0 on a write
========================================== ======== ======= ============ ===========

The counts are exact in a zero-delay simulation of the RTL or of a
netlist. In silicon a synchronizer can take one more cycle of its clock
when its input changes close to the clock edge, so a refusal for a clk
reset can come up to two pclk cycles later and an answer from a clk
register one cycle later. After ``presetn`` the pclk side takes
transfers from the fourth pclk rising edge after ``presetn`` rises. A
transfer whose setup phase ends before that edge is taken there, and
its wait states grow by the difference.

4.2 Revision 2
--------------

Revision 2 of the four-lane block adds IRQ_STATUS bit 3 TRANSMIT, set
when a transmit ends, so that the host can read each transmit's
TX_CYCLES and STALLS before the next transmit overwrites them
(specification, section 11). The registers that differ are listed
below beside those of the frozen block. Every other register, field,
address and access rule is unchanged.

============ =========================== ==================================
Register     Frozen block                Revision 2
============ =========================== ==================================
ID           0x4E460104, 1 in bits 15:8  0x4E460204, 2 in bits 15:8
IRQ_STATUS   bits 2:0 FRAME, ERROR,      bits 2:0 as before, bit 3 TRANSMIT
             CLK_RESET                   (a transmit ended), RW1C
IRQ_ENABLE   bits 2:0, ones read 0x7     bits 3:0, ones read 0xF
``irq``      any of bits 2:0 enabled     any of bits 3:0 enabled
============ =========================== ==================================

TRANSMIT is set at the third pclk rising edge after the clk edge that
loads TX_CYCLES and STALLS, and a clk reset does not set it. Like the
other bits it is cleared by writing 1, and an event in the cycle of a
clearing write wins. The eight-lane derivative does not carry the
interrupt: its ID stays 0x4E460108 and its IRQ_STATUS has bits 2:0.

4.3 Revision 3
--------------

Revision 3 of the four-lane block adds IRQ_STATUS bit 4 OVERRUN, set
when a transmit ends while TRANSMIT is still set, so that the host
learns that it did not collect one transmit's counts (specification,
section 12). The registers that differ are listed below beside those
of the frozen block and revision 2. Every other register, field,
address and access rule is revision 2's.

============ ==================== ======================== ===========================
Register     Frozen block         Revision 2               Revision 3
============ ==================== ======================== ===========================
ID           0x4E460104           0x4E460204               0x4E460304, 3 in bits 15:8
IRQ_STATUS   bits 2:0             bits 3:0, bit 3          bits 4:0, bit 4 OVERRUN,
                                  TRANSMIT                 RW1C
IRQ_ENABLE   bits 2:0, ones read  bits 3:0, ones read 0xF  bits 3:0, ones read 0xF
             0x7
``irq``      any of bits 2:0      any of bits 3:0 enabled  any of bits 3:0 enabled;
             enabled                                       never OVERRUN
============ ==================== ======================== ===========================

OVERRUN has no enable bit. It is cleared by ``presetn`` and by writing
1 to bit 4, and by nothing else: a clk reset brings no transmit event,
and a write that clears bit 3 leaves bit 4 as it is.

The host serves TRANSMIT as follows:

1. Read IRQ_STATUS.
2. Read TX_CYCLES and STALLS.
3. Write the value read back to IRQ_STATUS, which clears the bits read
   and no other.

With back-to-back transfers the status read and the clearing write
are taken at least 16 pclk cycles (160 ns) apart: 2 for the status
read and 7 for each count, whose reads take 5 wait states (section
4.1). A transmit event can arrive anywhere in that window. OVERRUN
read as set means that at least one transmit's counts were not
collected, and that the counts read in the same pass may belong to a
later transmit than the TRANSMIT that was read, or to two transmits
when an end fell between the two count reads.

The outcome of each order of a transmit event and a write of
IRQ_STATUS is listed below. An event arrives at the third pclk rising
edge after the clk edge that loads the counts, and "in the cycle of a
write" means at the edge that takes the write.

======================================= ===================================================
Case                                    IRQ_STATUS bits 4:3 afterwards
======================================= ===================================================
event, TRANSMIT clear                   bit 3 set; bit 4 unchanged
event, TRANSMIT set, no write           bit 3 stays set; bit 4 set
event between the status read and the   bit 4 set at the event; the write of the bits
clearing write                          read clears bit 3 and leaves bit 4, so the next
                                        read shows OVERRUN with TRANSMIT clear
event in the cycle of a write that      bit 3 stays set by the event, as in revision 2;
clears bit 3                            bit 4 not set, since the write acknowledged the
                                        earlier event
event in the cycle of a write that      bit 4 set: the event wins; bit 3 stays set
clears bit 4, TRANSMIT set
event in the cycle of a write that      bit 3 stays set by the event; bit 4 cleared
clears bits 3 and 4
event in the cycle of a write that      bit 3 set; bit 4 cleared
clears bit 4, TRANSMIT clear
write that clears bit 3, no event       bit 3 cleared; bit 4 unchanged
write that clears bit 4, no event       bit 4 cleared; bit 3 unchanged
``presetn``                             both cleared
clk reset                               both unchanged; bit 2 CLK_RESET set
======================================= ===================================================

A write-back of 0x18 after OVERRUN was read therefore acknowledges
both bits, and an event in its cycle stays pending as TRANSMIT. The
eight-lane derivative carries neither bit: its ID stays 0x4E460108 and
its IRQ_STATUS has bits 2:0.

4.4 Revision 4
--------------

Revision 4 of the four-lane block carries the event handshake, so that
IRQ_STATUS.ERROR follows every count in ERRORS within the bound of
section 2.2. The items that differ are listed below beside those of revision 3.
Every other register, field, address and access rule is revision 3's,
TRANSMIT and OVERRUN included.

============ ================================ ================================
Item         Revision 3                       Revision 4
============ ================================ ================================
ID           0x4E460304, 3 in bits 15:8       0x4E460404, 4 in bits 15:8
ERROR        set at the third pclk rising     set at the third pclk rising
             edge after the count, and lost   edge after the count, or by the
             when two malformed blocks are    sixth behind an ERROR event
             counted within about one pclk    still crossing (section 2.2)
             period
FRAME        third pclk rising edge after     unchanged
             the clk edge of the drain's end
TRANSMIT     third pclk rising edge after     unchanged
             the clk edge that loads
             TX_CYCLES and STALLS
============ ================================ ================================

FRAME and TRANSMIT events come far enough apart that they are never
held, so OVERRUN and the outcomes of section 4.3 are unchanged. The
power-recovered layout carries revision 4's function and reads the same
ID.

The derivative's revision 2 carries the same handshake at eight lanes.
Its ID reads 0x4E460208, with 2 in bits 15:8, which counts the
derivative's own revisions. Its registers are the frozen derivative's,
with IRQ_STATUS bits 2:0 and neither TRANSMIT nor OVERRUN.

5 Resets and ordering
=====================

5.1 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and must stay
low for at least two rising edges of their own clock, which must run.
Each takes effect within five cycles of that clock: two synchronizer
stages and the register of each unit's reset. ``in_ready`` and
``img_valid`` fall at the fifth clk edge after ``rst_n`` falls, and
``pready`` is held low from the fourth pclk edge after ``presetn``
falls. A clk reset lasts at least 48 clk cycles after ``rst_n`` rises,
so the pclk domain always sees it.

================== ============================================================
Event              Outcome
================== ============================================================
rst_n alone        clk logic returns to its reset state: buffers empty, image
                   content lost, counters and CTRL cleared, drain stopped.
                   ``in_ready`` and ``img_valid`` stay low throughout. APB
                   accesses to clk registers during it are refused. The pclk
                   registers keep their values, and IRQ_STATUS.CLK_RESET is
                   set. The input then restarts as in section 2.3.
presetn alone      pclk logic returns to its reset state: IRQ_STATUS and
                   IRQ_ENABLE cleared, ``pready``, ``pslverr``, ``prdata``
                   and ``irq`` low. The clk domain runs on: frames in progress
                   complete and drain normally, and CTRL keeps its value. A
                   write in flight when presetn falls may or may not take
                   effect, exactly once. An event that arrives from the fall
                   of presetn until the fourth pclk rising edge after it
                   rises is lost; FRAMES and ERRORS still count it.
================== ============================================================

No port takes a transfer while the logic behind it is in reset: the
input and image streams are idle while the clk domain is in reset, and
the APB port completes no access from the fourth pclk rising edge
after presetn falls until it takes transfers again (section 4.1).

5.2 Requests on one resource
----------------------------

Where requests meet on one address or resource, the outcome is as
follows.

========================================= =====================================
Requests                                  Outcome
========================================= =====================================
lanes of one row on one sample bank,      one read, shared by those lanes
same word
lanes of one row on one sample bank,      the row is issued over as many
different words                           cycles as the most-requested bank
                                          has distinct words; each extra cycle
                                          counts once in STALLS; the order of
                                          service is free
receive-grid load against the delay       the delay unit's corner read goes
unit's corner read in one grid bank       first; the load waits a cycle
trace load against sample reads           cannot meet: a trace waits until the
                                          previous group's last read
image read-modify-write against drain     cannot meet: the drain begins after
                                          the last write of the frame
drain against the next frame              the next frame's first group waits
                                          until the drain has read every word
APB access against a clk reset            refused with pslverr and no effect;
                                          never both an error and an effect
write of CTRL against the input stream    takes effect at the next header
========================================= =====================================
