.. ----------------------------------------------------------------------
.. verification.rst
.. Test plan of the needlefish_bf testbench
.. ----------------------------------------------------------------------

========================================
needlefish_bf verification
========================================

1 Testbench
===========

The top-level testbench ``tb/needlefish_bf_tb.sv`` drives the slice only
through its ports. It sends an input stream read from a case file,
takes every image beat, compares every pixel with the image that the
reference model computed, and reads the counters over APB at check
points, where it compares them with the model's. It instantiates
``needlefish_bf`` as ``dut`` with its default parameters, uses no DPI,
writes no files and reads its cases with ``$readmemh`` from
``tests/cases/``, so it runs from the project's root. It builds with
``verilator --binary --timing`` and runs in the simulator as well.

Every run powers up with both resets asserted, releases ``presetn``
and then ``rst_n``, polls CTRL until the clk domain answers and sets
CTRL.ENABLE. It does the same after every clk reset. The input stream
always begins with a null block. A run is chosen and tuned by the
plusargs below.

============== ===================================================================
Plusarg        Meaning
============== ===================================================================
+test=NAME     run of section 3, ``workload`` when absent
+seed=N        seed of the input gaps and of ``img_ready``, 1 when absent
+period_ns=P   clk period in ns, 0.941 when absent; pclk is 10 ns at a phase of
               3.7 ns
============== ===================================================================

A passing run ends with the line ``BENCH PASS``. A failing run prints
``BENCH FAIL`` with the run's name and the first fault, such as the
image, beat, pixel, component, expected and received value of a wrong
pixel, and then calls ``$error``. A watchdog ends every run after
800,000 clk cycles (``workload``) or 400,000 cycles (the others).

The testbench drives its inputs and samples the outputs at the falling
edges of their clocks, so it does not race the design at a rising edge
in RTL or in a netlist. Every variable of the testbench is initialized,
and no output is judged before the reset has acted.

2 Reference model and cases
===========================

2.1 Model
---------

``model/nf_model.py`` follows section 2 of the specification bit for
bit, and parses the input stream by the block rules of the interface
specification: the restart rule after every clk reset, the malformed
blocks and their count, the two buffers of each kind and the frame's
first and last transmits. It takes a list of beats, clk resets and
check points, and returns the drained images with, at each check
point, the number of images, FRAMES, ERRORS, the STALLS of the last
transmit that ended at 4 and at 8 lanes, that transmit's group count,
the number of its grid header in the stream and the image that it
completed. Transmit-grid headers are numbered from 1 in stream order, by
the model and the testbench alike, counting every beat of type 1 that
opens a block (the first beat, and every beat after one with
``in_last``), whether or not the slice takes it. STALLS is the sum over
the transmit's rows of P - 1, where P is the largest number of distinct
words that one sample bank must serve.
``python3 model/nf_model.py`` runs its self-test against hand-computed
values of the phasor tables, the delay interpolation, the rotation
(including a J of 42,426 that 16 bits would wrap to -23,110) and the
conflict passes.

2.2 Case files
--------------

``python3 tests/gen_cases.py`` writes every file that the testbench
reads into ``tests/cases/``, two for each run: ``NAME_stream.hex`` and
``NAME_images.hex``. Their first line says that they are generated and
by what, and both are committed with the generator. The stream file
holds one 528-bit word per line, with ``//`` comments naming the
blocks. The word's fields are listed below.

=========== ============ ==========================================================
Operation   Bits 527:524 Fields
=========== ============ ==========================================================
beat        0            in_last in 512, beat in 511:0
trace beats 1            in_last of the final beat in 512, seed in 31:0, constant in
                         63:32, sample mode in 79:64, first element in 95:80, first
                         beat in 111:96, beat count in 127:112
check point 2            images in 31:0, FRAMES in 63:32, ERRORS in 95:64, STALLS at
                         4 lanes in 127:96 and at 8 lanes in 159:128, groups of the
                         last transmit in 191:160, number of its grid header in
                         223:192, number of the image it completed in 255:224 (from
                         1, and 0 when it did not end a frame)
event       3            kind in 31:0, argument in 63:32
end         15           none
=========== ============ ==========================================================

At a check point the testbench stops the stream, waits for the images
to be drained, waits 64 cycles and reads FRAMES, ERRORS, STALLS and
TX_CYCLES. TX_CYCLES is 0 when no transmit has ended since the clk
reset, and is otherwise bounded as follows for a transmit of G groups.

=============== ================================================================
Bound           Value
=============== ================================================================
lower           G x 16,384 / LANES + (G - 1) x 256 + STALLS, since every group
                sweeps the sector and every group after the first waits for
                its 256 trace beats
upper           cycles from the acceptance of the transmit's grid header at the
                port to the first ``img_valid`` of the image it completed,
                since the count cannot start before the header is accepted and
                ends before the image write
upper, no gaps  the lower bound + 600 G + 3,000, in runs without input gaps
=============== ================================================================

The image file holds 2,048 beats of 128 bits per image, in drain order.

2.3 Trace samples
-----------------

Trace samples are not stored. The generator and the testbench compute
them from a 32-bit hash of the block's seed, the element number and the
sample index, in arithmetic modulo 2^32:

    x = 0x9E3779B1 seed + 0x85EBCA77 element + 0xC2B2AE3D index

    x = x ^ (x << 13),  x = x ^ (x >> 17),  x = x ^ (x << 5)

    x = 0x2545F491 x,  x = x ^ (x >> 15)

Payload beat p of a trace block holds, in bits 32k+31:32k, the sample
of element (first element + p div 64) at index 16 (p mod 64) + k. The
sample word, Q in bits 31:16 and I in bits 15:0, depends on the mode
as follows.

==== =================================================================
Mode Sample word
==== =================================================================
0    x
1    the block's constant
2    I = 0x8000 when bit 0 of x is set, else 0x7FFF; Q likewise from bit 1
==== =================================================================

2.4 Travel times
----------------

Smooth travel times follow a ring of 256 elements with a radius of
150 pixels around the sector's center. The pixel pitch is half a
wavelength and one sample a quarter wavelength of path, so a leg
changes by at most 2 samples per pixel. Each leg is 1.6 samples per
pixel of distance from the element plus a bend of at most 4 samples,
4 sin(2 pi x / 97 + a) cos(2 pi y / 71 + b), standing in for the
sound-speed map. Over the cases the two legs sum to 329 to 631
samples, the delay of neighbouring pixels differs by at most 3.9
samples, and neighbouring nodes of one leg by at most 995 in units of
1/64 sample. Headers and ignored nodes carry random bits wherever the
format ignores them.

3 Runs
======

The runs and what each one covers are listed below. Findings R1 to R8
are those of the design review, and the cases 1 to 4 are:
(1) a rotator output of 42,426 that must not wrap, (2) a clk reset in
mid-block followed by the restart rule, (3) a clk reset while pclk
captures a status read, (4) frames of different group counts.

================= =========================================================== ==========
Run               Content                                                     Covers
================= =========================================================== ==========
workload          one transmit over 256 elements (64 groups) with smooth      R1, R2
                  travel times, ``in_valid`` and ``img_ready`` always high;
                  the transmit bound and the figures of section 4
frames            a frame of one transmit (2 groups), a frame of two          R1, case 4
                  transmits (3 and 1 groups), a frame of one transmit
                  (33 groups) that, as the fourth transmit, is placed in the
                  second transmit-grid buffer
backpressure      a two-transmit frame and a one-transmit frame sent without  drain and
                  a pause, random gaps on ``in_valid`` and random             next frame
                  ``img_ready``; run with seeds 1 and 2
conflict          random node values and strides of whole banks, with shared  R2
                  words, so that lanes of a row meet on one bank; STALLS
                  against the model at both check points
fullscale         I = Q = 30,000 with weight 0xFFFF at frac 32 (J = 42,426    R8, case 1
                  per element, 169,704 per pixel); then -32,768 - j32,768,
                  full-scale random signs and a sweep of fractions
rst_mid           rst_n inside a trace block with the next beat held valid,   R4, R5,
                  the rest of the block, a null block, whole blocks to        case 2
                  discard and a new frame; rst_n again during a drain
preset            presetn alone in mid-frame with a CTRL write in flight      R5
apb_reset         rst_n falling at 24 offsets across a CTRL read and a CTRL   R5, case 3
                  write, with short and long pulses, then a frame
malformed         indices at 1,023, at 1,024 and on a ramp past it; types 4   errors,
                  and 15, a long null block, a short transmit grid, a long    TX_CYCLES
                  and a short receive-grids block, a short and a long trace
                  group, each followed by a good block of its kind; a pause
                  of 300 cycles after the short transmit grid, and a second
                  short transmit grid while a transmit computes
registers         reset values, access rules, RW1C, ``irq``, STATUS bits,     registers,
                  ENABLE at a header, the wait states of every access, a      wait
                  CTRL read with ``rst_n`` falling at 19 offsets across it,   states
                  and a clk reset at the end
================= =========================================================== ==========

Every run compares each pixel of each image and checks these rules
throughout:

- ``in_ready`` and ``img_valid`` are low from 8 cycles after ``rst_n``
  falls until 40 cycles after it rises, and never unknown otherwise.
- An image beat does not change while it waits for ``img_ready``, and
  ``img_last`` marks beat 2,047 only.
- No image beat arrives beyond the model's images, and none in the
  3,000 cycles after the last.
- A refused read returns 0, and no response is unknown.

The reset runs check the following in addition.

============ ====================================================================
Run          Checks
============ ====================================================================
rst_mid      a CTRL read during the reset is refused; IRQ_STATUS.CLK_RESET is
             set during it and after it, with no other bit; the first CTRL or
             FRAMES read after ``rst_n`` rises is refused or returns 0, while
             the previous read had returned 1; the drain ends at the reset;
             FRAMES is 0 after it; the next frame's image is exact
preset       ``pready``, ``pslverr``, ``prdata`` and ``irq`` are low while
             ``presetn`` is low; an ID read started in the first pclk cycle after
             ``presetn`` rises completes, refused or exact; IRQ_STATUS and
             IRQ_ENABLE are 0 after it and CTRL still 1; the frame completes,
             and FRAME is then the only bit of IRQ_STATUS
apb_reset    a read that succeeds returns the value before the reset, 1,
             whenever its request must have risen before the clk domain left
             reset; a refused write has no effect on CTRL; both outcomes occur
registers    ID at byte address 3; refused reads and writes at 0x024, 0x028,
             0x100, 0x7FC and 0xFFC; refused writes to every read-only register
             with no effect; pclk registers without wait states and clk
             registers with them; ``irq`` for each enable bit; at most two beats
             taken in 400 cycles with ENABLE clear; every access, answered or
             refused, takes the wait states that the rules of the interface
             specification (section 4.1) give, with ``pslverr`` and ``prdata``
             at 0 in each wait state; the CTRL read returns 1 wherever it is
             answered, and over the 19 offsets it is refused after 0, 1, 2, 3
             and 4 wait states, each at least once
============ ====================================================================

The testbench derives each expected count from those rules, not from
their table. It measures the edge grids of both clocks at the start,
records every fall of ``rst_n``, and counts edges to the one at which
the pclk side sees the reset or the acknowledge. Where a change falls
in the same time step as a clock edge, that edge and the next are both
accepted. The check was seen to fail on an uncommitted copy of
``nf_apb_regs.sv``, built with the testbench in a build folder, whose
issue stage sends a refused access through the acknowledge wait and so
refuses it one pclk cycle later. The ``registers`` run then ends with
``refused read of 004 took 2 wait states, expected 1``. The sign-off's
mutant that drops ``pready`` from the same refusal fails it with 3 wait
states against 1.

The plusargs of the runs, eleven in all, are ``+test=workload``,
``+test=frames``, ``+test=backpressure +seed=1``,
``+test=backpressure +seed=2``, ``+test=conflict``, ``+test=fullscale``,
``+test=rst_mid``, ``+test=preset``, ``+test=apb_reset``,
``+test=malformed`` and ``+test=registers``.

4 Figures
=========

The ``workload`` run prints the figures below and fails when the
transmit takes more than 20,000 + 1,120,000 / LANES cycles.

================= ==============================================================
Figure            Meaning
================= ==============================================================
transmit_cycles   clk cycles from the acceptance of the transmit grid's header
                  to the first ``img_valid``
lanes             bits 7:0 of ID
transmit_elements elements of the transmit, four times its group count
conflict_stalls   STALLS after the transmit
================= ==============================================================

5 Limits of the testbench
=========================

The following are not covered, for the reasons given.

- Saturation of the image words is in the model but is not reached by
  any run. A pixel gains at most 185,364 per group, so saturation takes
  about 11,600 groups, which is over 40 million cycles.
- The saturation of the counters at 2^32 - 1 is not reached.
- Scan shift and the scan chains are checked by their own simulation,
  not by this testbench.
- The value of IRQ_STATUS.CLK_RESET after power-up is not checked,
  since both resets are asserted together there.
- Whether ENABLE stops the input while the restart rule discards is not
  checked. Every run sets ENABLE before it sends the stream.
- Malformed blocks are sent only after a first transmit grid has been
  taken, since the restart rule discards blocks before it uncounted.
- A lost reset of the unpacker's sample write valid cannot be seen at
  the ports. The write that it would repeat comes from the beat taken
  as the clk reset begins, and it reaches the sample memory in a cycle
  in which that memory is itself in reset, since every unit takes its
  reset from the same root in the same cycle. The ``rst_mid`` run has a
  reset inside a trace block, and its next frame is exact either way.
  The unpacker's unit testbench (``tests/unpacker``) checks that no
  sample write follows a rising edge with the reset asserted.
- A lost reset of the unpacker's ``node_y`` cannot be seen either. Every
  grid header clears it before the first node is written, and after a
  reset the restart rule discards the stream until a header.
- A sample bank enabled in every cycle cannot be seen at the ports. Its
  address repeater follows the arbiter in every cycle anyway, and the
  extra reads reach the return repeater only in cycles whose data no
  lane takes, so they change only the power. The sample memory's unit
  testbench (``tests/sample_mem``) checks that every bank is valid
  exactly three cycles after its read and in no other cycle.
- The sign-off's mutants check leaves these two as survivors in both
  layouts (``rtl/nf_unpacker.sv`` line 412 and ``rtl/nf_sample_mem.sv``
  line 67). It places its mutants in one flattened copy of the top, so
  the unit testbenches above cannot catch them there. A synthesized copy
  of each differs from the RTL at SRAM pins (``make mutant-equiv``,
  ``runs/25_mutants``), and no proof that the ports never show them was
  reached.
- The image memory's unit bench sends a block to a macro no sooner than
  eight cycles after the block before it, as the sequencer does, since
  the read-modify-write takes five cycles. The RTL asserts the spacing
  in every run.

6 Planted faults
================

Six hazards of this design are kept as faults in ``tests/faults/``.
The sign-off's faults check plants each one in a copy of the project
and its build, and passes only when an item that passes on the clean
copy fails there. Each fault is a patch for ``patch -p1`` against the
committed tree, and its first lines say what it breaks. The RTL in the
repository carries none of them.

The faults and the items that must fail are listed below.

===================== ============================================== ==========================================
Fault                 Change                                         Must fail
===================== ============================================== ==========================================
late_bank_return      sample bank 5 returns its word a cycle late    bench, run ``workload``
first_write_added     the first block of a frame is read and added   bench, run ``frames``
ready_in_reset        the clk reset no longer clears ``in_ready``    bench, run ``rst_mid``
late_refusal          an access refused for a clk reset waits for    bench, run ``registers``
                      the acknowledge, one cycle late
cut_scan_chain        flop 369 of chain 9 is left unstitched         ``make scan-sim`` on the routed netlist
single_flop_request   the APB request is taken through one flop      crossings, synchronizer of
                                                                     ``u_apb_regs.request``
===================== ============================================== ==========================================

The image fault is seen from the second frame on, since the first frame
after power-up adds an image memory that the RTL simulation starts at
zero. The ``workload`` run holds one frame, and ``frames`` holds three.

The last two faults change files that only the layout reads, and the
layout is not redone for them. The patch of ``cut_scan_chain`` changes
the stitching, and the fault's build makes the same cut in the copy's
routed netlist with ``tests/faults/cut_chain.py``. That script walks the
chain from ``scan_in`` through the buffers and inverter pairs that
repair inserted, checks its length and last flop against the chain
table, and loops the flop's SI back from its own QN, as the stitching
leaves a flop that it skips. The build of ``single_flop_request``
synthesizes the patched RTL and links the netlist, unplaced, into the
DEF that the sign-off reads for crossings (``make fault-linked-def``).
That netlist has no scan flops, so crossings also searches the shift
mode and lists the two reset inputs as unlisted there, with the clean
RTL as well. The fault therefore names the synchronizer item, which the
clean RTL built the same way passes.

Every layout plants the six faults in its own build. The four-lane
configurations take them from ``signoff/needlefish_bf.layout.toml``,
and the eight-lane derivative from ``signoff/needlefish_bf8.layout.toml``,
whose scan cut and linked DEF are made from the derivative's routed
netlist and synthesis in ``build/bf8``. The derivative's first full pass
caught all six (``runs/17_derivative_first_pass``).


7 Checks of the layout
======================

The project's own checks read the netlists, DEFs, views and sign-off
runs of each layout. CI runs those of the placed design, ``make
own-checks`` those of the routed design, and ``make signoff`` the own
checks and, after each sign-off run, the hand-off and path checks of
each product. Every check has a bad input that must fail.
The checks are listed below with the run record, named as in the run
table, in which that failure was seen.

======================== ================================== ================================== ============================
Target                   Rule                               Bad input that must fail           Seen failing in
======================== ================================== ================================== ============================
``scan-sim``             a pattern shifts through each of   two chains crossed, and one        ``14_release``,
                         the 16 chains of the netlist       chain's inversion flipped          ``17_derivative_first_pass``
``clock-report``         at SS and FF, mean insertion       every second leaf buffer cut to    ``14_release``,
                         within the product's budget, and   the smallest drive                 ``17_derivative_first_pass``
                         register skew and each stream
                         register's offset from the mean
                         within 5% of the period
``clock-report``         four-lane SRAM clock pins, each    as above                           ``14_release``
                         within 5% of the period of the
                         registers' mean
``clock-report``         derivative SRAM clock pins at SS   ``weak_sram_clock``, every SRAM    ``20_derivative_closure``
                         and FF, each no later than the     clock buffer cut to the smallest
                         earliest register feeding the      drive, and ``sram_on_root``, one
                         macro's inputs and no more than    SRAM's feed moved onto the clock
                         100 ps before the registers' mean  root, in ``make clock-negative``
                                                            ``PRODUCT=needlefish_bf8``
``ci-flow``              macros, pins and utilization as    ``clk`` moved from the notch       CI of
                         the settings give them after       corner to the south edge           ``17_derivative_first_pass``
                         global placement, and the legal    (``check-negative``)
                         placement and scan chains on the
                         routed DEF
``pin-order-check``      every pin on release 1.0's edge    ``scan_en`` moved to the west edge ``17_derivative_first_pass``
                         and in its order along that edge,  (``pin-order-check-negative``)
                         after global placement and on the
                         routed DEF
``scripts/vt_share.py``  SLVT at most 32% of the cells      every cell SLVT                    ``14_release``,
                                                                                               ``17_derivative_first_pass``
``equiv``                the netlist after global placement the ``irq`` port buffer made an    CI of
                         equal to the RTL                   inverter (``equiv-negative``)      ``17_derivative_first_pass``
``release-files-check``  four-lane GDS content digest, DEF  a cell moved by a site, one GDS    ``18_four_lane_after_split``
                         and netlist equal to release       coordinate changed, and a cut GDS
                         1.1's                              (``release-files-negative``)
``release-placed``       four-lane placed DEF equal to      a cell moved by a site             CI of
                         release 1.1's                      (``release-placed-negative``)      ``17_derivative_first_pass``
``outline-check``        each product's abstract, pin       a pin moved by a track, two pins   ``14_release``,
                         shapes and pin order equal to its  swapped, and a cut LEF             ``21_derivative_views``
                         reference (release 1.0's, or the   (``outline-check-negative``)
                         derivative's committed views)
``abstract-negative``    each product's abstract with       the closed abstract and five bad   ``14_release``,
                         nothing in the notch or on M8 and  copies                             ``21_derivative_views``
                         M9, and every notch pin open
``notch-placement``      the abstract read back alone, a    the abstract without its OVERLAP   ``21_derivative_views``
                         cell kept in the notch and one in  polygon
                         the L found overlapping            (``notch-placement-negative``)
``view-check``           each grade's Liberty views within  the typical view as the slow one   ``14_release``,
                         5 ps of the routed block at SS     (``view-check-negative``)          ``21_derivative_views``
                         and FF
``handoff-check``        port slacks of each grade's SDC,   a plain copy of the mode's         ``14_release``,
                         read alone, within 1 ps of         constraints                        ``21_derivative_views``
                         sign-off at SS, TT and FF, each    (``handoff-check-negative``), and  ``38_handoff_corners``
                         corner's file at its corner for    the FF file read at SS
                         the offered layouts                (``handoff-check-wrong-corner``)
``liberty-copies``       one clock gate delay arc freed in  a copy whose arcs are freed        ``38_handoff_corners``
                         each gate cell of the sequential   already, and a library with no
                         Liberty that the hand-off step     clock gate
                         reads
``paths``                both modes at SS and FF on both    sign-off's worst slack moved by    ``19_path_sessions``
                         layouts, worst setup at SS and     5 ps, and a table without the
                         hold at SS and FF within 1 ps of   ``gather.return.15`` path
                         sign-off                           (``paths-negative``)
``spares``               revision 2's spare clusters on a   a spare inverter moved over a      ``24_spares``
                         copy of the routed design: inputs  signal wire on M2, and a spare
                         tied, no signal shape on M1, V1 or NAND2 input left open
                         M2 over a spare, no other cell     (``spares-negative``)
                         moved, tie nets routed clean
``spare-chains``         the chain check on the routed DEF  one spare flop renamed             ``24_spares``
                         and on the DEF with spares, whose  (``spare-chains-negative``)
                         ``spare_*`` flops it leaves out
``r2-checks``            revision 2 against release 1.1's   one frozen cell moved by a site,   ``26_r2_eco``
                         DEF: no frozen cell moved, only    and one removal left off the
                         the listed cells removed; spare    list
                         count, area and leakage
======================== ================================== ================================== ============================

The offered layouts' hand-off constraints, one file for each mode and
corner, agree with sign-off to 0.00 ps (``38_handoff_corners``). The
frozen block's, one file for each mode, miss their own bound in both
grades (1.14 ps against 1 ps), which stays open in ``tb/pending``; the
frozen derivative's agree within 0.93 ps on its closed layout
(``21_derivative_views``).

8 Revision 2
============

Revision 2 (specification, section 11) is tested by a patched copy of
the testbench, ``eco/r2/tb.patch``, which ``make r2-sources`` applies
in ``build/r2/src`` beside the patched RTL. The runs, plusargs and case
files are those of section 3. The patch expects ID 0x4E460204 and
IRQ_ENABLE to read 0xF after a write of ones, and keeps every other
check of the locked testbench as it stands.

8.1 Checks of TRANSMIT
----------------------

A monitor polls IRQ_STATUS whenever no check point or event holds the
APB port. When it finds TRANSMIT, it clears the bit by writing 8 and
reads TX_CYCLES and STALLS. A check point takes a pending TRANSMIT in
the same way when it begins and after its images have drained, as does
the reset in a drain of ``rst_mid`` before it clears IRQ_STATUS. Events
keep the port for their whole length, so the timing of every trial is
unchanged.

The testbench derives the transmits that must end from the blocks that
the port accepted, by the rules of the interface specification: the
restart rule after power-up and after every clk reset, whole blocks
only (1, 4, 12 and 257 beats for types 0 to 3), a transmit of G groups
ending with its G-th whole trace group, and every open transmit lost at
a clk reset. The checks are listed below.

============ ===================== ==============================================
Check        Where                 Rule
============ ===================== ==============================================
count        every check point and TRANSMIT events equal the transmits ended;
             the end of every run  an event with no ended transmit fails at once
counts       every event           TX_CYCLES read after it at least the lower
                                   bound of section 2.2 for that transmit's G
counts       every check point     TX_CYCLES and STALLS read after the last event
                                   equal those of the check point, which are
                                   checked against their bounds and the model
mask         ``registers``, check  with TRANSMIT and ERROR pending, ``irq`` low
             point 0               with IRQ_ENABLE 0x0 and 0x5 and high with
                                   0x8; writing 8 leaves IRQ_STATUS 0x2 and
                                   ``irq`` low
same cycle   ``registers``, check  a write of 8 taken at the pclk edge that sets
             point 1               TRANSMIT; ``irq``, with 0x8 enabled, low in
                                   the cycle after that edge and high in the
                                   next, and IRQ_STATUS 0x8
clk reset    the end of every run  after IRQ_STATUS is cleared, a clk reset of 20
                                   cycles leaves it at exactly 0x4
============ ===================== ==============================================

The same-cycle check times its write from the frame's first image beat,
which comes 8 clk cycles after the transmit's end (specification,
section 11.2), and the set edge is the third pclk edge after that end.
Any other pattern of ``irq`` and IRQ_STATUS fails, as a lost event
when the bit stays clear and ``irq`` never rises, and otherwise as a
write that missed the edge, so the check cannot pass without the two
meeting in one cycle.

The closing clk reset clears ``transmit_toggle`` only where an odd
number of transmits ended since the previous clk reset. That holds in
``workload``, ``backpressure`` (both seeds), ``fullscale``, ``rst_mid``,
``apb_reset`` and ``malformed``. In ``frames``, ``conflict``,
``preset`` and ``registers`` the reset checks CLK_RESET alone.

8.2 Results
-----------

Both grades' function groups passed on the patched sources
(``runs/23_r2_function``), the 800 ps configuration with lock, design,
bench, coverage, mutants and faults, and the 941 ps one with lock,
design and bench. The 22 runs of both periods passed in the simulator
as well. The results are listed below.

============== ========================================================
Check          Result
============== ========================================================
bench          11 runs at 800 ps and 11 at 941 ps, each ``BENCH PASS``
coverage       lines 99.5% (1,164 of 1,170), branches 98.2% (426 of
               434)
mutants        29 of 30 and, in control logic, 19 of 20 caught; no
               mutant fell in the new logic, and the two survivors are
               the frozen block's (``nf_unpacker.sv`` line 412,
               ``nf_sample_mem.sv`` line 67)
faults         3 of 3, table below
============== ========================================================

8.3 Planted faults
------------------

Three hazards of revision 2 are kept in ``eco/r2/faults/`` and listed
in ``signoff/needlefish_bf_r2.faults.toml``. Each patch applies to the
patched copy, ``build/r2/src/rtl/nf_apb_regs.sv``, so none has a build
step. Each failed its run in ``runs/23_r2_function`` as listed below.

==================== ================================== =====================================================
Fault                Change                             Failure
==================== ================================== =====================================================
transmit_not_enabled ``irq`` leaves out TRANSMIT        ``registers``: irq 0, expected 1, with TRANSMIT
                                                        enabled
clear_wins           a clearing write wins over a       ``registers``: TRANSMIT lost to a clearing write in
                     TRANSMIT event in its cycle        the cycle that sets it
transmit_in_reset    TRANSMIT events taken while the    ``workload``: IRQ_STATUS after the closing clk reset
                     clk domain is in reset             read 0000000c, expected 00000004
==================== ================================== =====================================================

8.4 Not covered
---------------

- The function groups above read no layout, so crossings, structure,
  gate-level simulation and equivalence were not part of them. With
  the ``pwdata[3]`` allowance and the transmit toggle's crossing moved
  to the layout includes, they passed in both recording runs of
  revision 2 (``runs/26_r2_eco``) and in the release run
  (``runs/27_release``).
- The eight-lane derivative does not carry the interrupt, and its
  bench is the locked one.

9 Revision 3
============

Revision 3 (specification, section 12) is tested by a patched copy of
the testbench, ``eco/r3/tb.patch``, which ``make r3-sources`` applies
after revision 2's patches in ``build/r3/src``, beside the patched RTL.
The runs, plusargs and case files are those of section 3, and every
check of revision 2 (section 8.1) stays. The patch expects ID
0x4E460304, compares OVERRUN at every poll of IRQ_STATUS, and adds the
checks below to the ``frames``, ``conflict`` and ``fullscale`` runs.

The monitor serves TRANSMIT as in revision 2: it reads IRQ_STATUS,
writes 8 and then reads TX_CYCLES and STALLS. The host's order of the
interface specification (section 4.3), which reads the counts before
it writes back the bits that it read, is taken in the ``conflict`` run,
where a transmit event falls between its read and its write.

The function groups ran on these sources (``runs/28_r3_function``), and
the layout and sign-off checks on the final database of the ECO stage
(``runs/29_r3_eco``).

9.1 Checks of OVERRUN
---------------------

Every poll of IRQ_STATUS compares OVERRUN with the value that the
bench expects, which is 0 in every run but between check point 2 of
``frames`` and that check point's ``presetn``. At the check points
below, the bench holds TRANSMIT: it counts the next TRANSMIT once,
reads its counts and leaves the bit set, so that the following
transmit meets it. Where two transmits end under one TRANSMIT, both
count as served, and only the last one's counts are compared. A write
that must meet a transmit event is placed at the third pclk edge after
the transmit's end, which the frame's first image beat gives, as for
revision 2's same-cycle check (section 8.1).

The checks are listed below.

========== ====================== ============================================ ==============================
Check      Where                  Rule                                         Bug it catches
========== ====================== ============================================ ==============================
id         ``registers``;         ID reads 0x4E460304 (in ``preset`` where the the ID's revision field left
           ``preset``, first read read is answered)                            at 2
           after ``presetn``
quiet      every poll of          OVERRUN reads as the bench expects: 0, and 1 OVERRUN set by every transmit,
           IRQ_STATUS, TRANSMIT   only from check point 2 of ``frames`` to its by a status read or by a
           not held               ``presetn``                                  clearing write
set        ``frames``, check      TRANSMIT held since check point 0; the       OVERRUN not set by a transmit
           point 1                frame's second transmit ends with no write   that meets TRANSMIT; a write
                                  in between: IRQ_STATUS reads 0x18 after the  of bit 4 that also clears bit
                                  event's edge, and a write of 0x10 then       3
                                  leaves 0x8
clear 4    ``frames``, check      TRANSMIT held; a write of 0x10 taken at the  a clear of bit 4 winning over
           point 2                edge of the next transmit event leaves bits  the event; OVERRUN cleared
                                  4:3 at 11, and a write of 0x8 then leaves    with TRANSMIT
                                  0x10
no irq     ``frames``, check      IRQ_ENABLE reads 0xF after a write of ones;  OVERRUN driving ``irq``; an
           point 2                with OVERRUN alone pending (0x10), ``irq``   enable bit added for OVERRUN
                                  stays low
presetn    ``frames``, check      ``presetn`` with OVERRUN set leaves          OVERRUN out of the pclk reset
           point 2                IRQ_STATUS and IRQ_ENABLE at 0 and ``irq``
                                  low
write-back ``conflict``, check    TRANSMIT held since the run began; the host  OVERRUN cleared by a write of
           point 1                reads IRQ_STATUS (0x8) before the edge of    bit 3, so that the event in
                                  the next transmit event, reads TX_CYCLES and the window between the status
                                  STALLS, and writes back the bit that it      read and the clearing write is
                                  read: IRQ_STATUS then reads 0x10, and a      lost
                                  write of 0x10 clears it
clear 3    ``fullscale``, check   TRANSMIT held since check point 0 and        OVERRUN set by an event that
           point 1                enabled; a write of 0x8 taken at the edge of meets an acknowledge of
                                  the next transmit event leaves bits 4:3 at   TRANSMIT; the write winning
                                  01, and ``irq`` stays high at that edge and  over the event on bit 3
                                  in the cycle after
held reset ``fullscale``, end of  TRANSMIT held after three transmits; a clk   OVERRUN set by the transmit
           the run                reset of 20 cycles leaves IRQ_STATUS at 0xC  toggle's change while the clk
                                                                               domain is in reset
========== ====================== ============================================ ==============================

Revision 2's same-cycle check and its closing check of every run
compare all bits of IRQ_STATUS, so both also find OVERRUN set where it
must be clear. The ``conflict`` check fails when its status read falls
after the event's edge, and the writes of ``frames`` and ``fullscale``
fail when their setup phase does not end at that edge. In ``fullscale`` any other pattern of ``irq`` and
IRQ_STATUS fails as a missed edge. That the writes land at the edge is
also shown by the faults ``overrun_clear_wins`` and
``overrun_on_transmit_clear`` (section 9.2), each of which fails only
where write and event meet in one cycle.

9.2 Planted faults
------------------

Seven hazards of revision 3 are kept in ``eco/r3/faults/`` and listed
in ``signoff/needlefish_bf_r3.faults.toml``, each with the bench run
that must fail. Each patch applies to the patched copy,
``build/r3/src/rtl/nf_apb_regs.sv``, so none has a build step. All
seven failed their runs in the 800 ps function groups
(``runs/28_r3_function``), with the lines below. The fault
``overrun_cleared_with_transmit`` is the cover of finding F1 of the
design review.

============================= ================================== ==================================================
Fault                         Change                             Run, check and failure
============================= ================================== ==================================================
overrun_on_every_transmit     every transmit event sets OVERRUN, ``workload``, quiet: IRQ_STATUS 00000019, OVERRUN
                              also with TRANSMIT clear           expected 0
overrun_cleared_with_transmit a write of bit 3 also clears bit 4 ``conflict``, write-back: OVERRUN lost to a write
                                                                 that cleared TRANSMIT
overrun_clear_wins            a write of bit 4 wins over the     ``frames``, clear 4: OVERRUN lost to a clearing
                              event that sets OVERRUN in its     write in the cycle that sets it
                              cycle
overrun_on_transmit_clear     an event sets OVERRUN also in the  ``fullscale``, clear 3: OVERRUN set by a transmit
                              cycle of a write that clears bit 3 that ended in the cycle of a write clearing
                                                                 TRANSMIT
overrun_drives_irq            OVERRUN joins the OR in front of   ``frames``, no irq: irq 1, expected 0, with
                              ``irq``                            OVERRUN pending and every enable set
overrun_without_reset         OVERRUN has no reset               ``frames``, presetn: IRQ_STATUS after presetn with
                                                                 OVERRUN set read 00000010, expected 00000000
overrun_in_reset              OVERRUN takes the transmit         ``fullscale``, held reset: IRQ_STATUS after a clk
                              toggle's changes while the clk     reset with TRANSMIT held read 0000001c, expected
                              domain is in reset                 0000000c
============================= ================================== ==================================================

9.3 Function groups and equivalence
-----------------------------------

Both grades' function groups ran on the patched sources made from
commit 62bf23c (``runs/28_r3_function``): lock, design, bench,
coverage, mutants and faults in the 800 ps configuration, and lock,
design and bench in the 941 ps one. Every check that ran passed, and
the 22 runs of both periods passed in the simulator as well. The
results are listed below.

========== ================================================================================
Check      Result
========== ================================================================================
lock       2 of 2 items in each grade
design     14 of 14 items in each grade
bench      15 of 15 items in each grade: 11 runs at 800 ps and 11 at 941 ps, each
           ``BENCH PASS``
coverage   lines 99.5% (1,169 of 1,175), branches 98.2% (428 of 436); the OVERRUN flip-flop
           and its next state fully covered, and the lines and branches left out are
           revision 2's
mutants    29 of 30 caught (bar 26) and, in control logic, 19 of 20 (bar 14); no mutant
           fell in the new logic, and the two survivors are the frozen block's, carried
           from revision 2 (section 8.2)
faults     7 of 7, section 9.2
========== ================================================================================

The sign-off's layout checks of the 800 ps configuration ran at commit
1809ebd on the final database of the ECO stage::

    signoff run signoff/needlefish_bf_1250_r3.toml --only equiv,frozen,structure,crossings -j 4

All four passed (``runs/29_r3_eco``), as listed below.

=============== ==================================================== ====================================
Check           Rule                                                 Result
=============== ==================================================== ====================================
``equiv``       the final netlist, spares wired, equal to the        PASS, 6 of 6 items
                netlist that synthesis makes from the patched RTL,
                compared with ``scan_en`` = 0
``frozen``      against revision 2's final DEF: base layers, pins,   PASS, 8 of 8 items; cells_added 0,
                pin order and outline unchanged, no shape changed on cells_removed 0, cells_resized 0,
                M6, M7, V5 or V6, and cells added, removed, resized  cells_moved 0, nets_rerouted 35
                and moved all 0
``structure``   the structure rules of the settings, with no         PASS, 7 of 7 items
                allowance for ``pwdata[4]``, which revision 3 reads
``crossings``   every crossing through its listed scheme, the        PASS, 7 of 7 items
                transmit event's toggle through its synchronizer as
                in revision 2
=============== ==================================================== ====================================

The equivalence proof is what shows the spare-to-function map to be
right (specification, section 12.4): a spare wired to the wrong signal
or with the wrong polarity makes the final netlist differ from the
patched RTL's. ``nets_rerouted`` counts 35 nets, as many as the wiring
comparison finds touched (section 9.4).

9.4 Checks of the layout
------------------------

Revision 3's layout is checked by the project's own checks and by the
sign-off checks of section 9.3. ``make own-checks
PRODUCT=needlefish_bf_r3`` runs section 7's checks on the final
netlist and DEF, the chain check with revision 3's spare-to-function
map and a pclk chain of 102 flip-flops, and ``make r3-checks``, whose
targets make the first five rows below. They read
revision 2's final DEF and GDS, which the ECO stage rebuilds and holds
to release 1.3's digests before it reads them. The checks are listed
below.

========== ========================== ========================================== ==================================
Check      Where                      Rule                                       Bad input that must fail
========== ========================== ========================================== ==================================
wiring     end of the ECO stage, and  every cell, fill included, and every pin   ``clknet_leaf_2_pclk``, an
           ``r3-wiring-negative``;    as placed; a net whose pins did not change untouched net, with one piece
           both revisions' final DEFs keeps its wiring piece for piece; a        taken off; a piece added on M6 to
           and the pruning report     touched net keeps every piece but those    ``r3_overrun_set``
                                      over a cut pin that the pruning report
                                      lists; every added piece lies on M1 to M5
                                      or VIA12 to VIA45
masks      ``r3-masks``,              the top cells compared layer by layer,     a copy of revision 3's GDS with
           ``r3-masks-negative``;     their own shapes and their cell            one shape added on M6; the
           both revisions' GDS and    placements; every library cell equal; a    committed list without its M5
           ``eco/r3/masks.txt``       changed mask lies on M1 to M5 or V1 to V4; row
                                      the report equals the committed list of
                                      changed masks, ``eco/r3/masks.txt``
chains     ``r3-chains``,             the floorplan checks of section 7; 16      the OVERRUN register left out of
           ``r3-chains-negative``;    chains from ``scan_in`` to ``scan_out``;   its chain: the scan input of
           the final DEF and the      every scan flip-flop in one chain but the  ``spare_x1y0_sdff_0`` back on its
           spare-to-function map      41 spare flip-flops that the map lists as  tie, and ``irq_status[3]`` driving
                                      unused; chain 15 on pclk alone, of 102     the scan input of
                                      flip-flops                                 ``irq_enable[3]`` again
spares     ``r3-spares``,             the map and the layout name the same       ``r3-spares-negative``: the delay
           ``r3-spares-negative``;    spares and cells; a used spare has a       cell in front of ``pwdata[4]``
           the final DEF and the      signal pin and no input on a tie net; an   with its input back on the
           spare-to-function map      unused spare keeps its inputs tied and     cluster's tie
                                      drives no signal; spares used and left, by
                                      cluster
picture    ``r3-picture``; the final  a picture of the edited region, read by    none
           DEF                        eye
scan shift ``scan-sim``,              a pattern shifts through each of the 16    two chains crossed; one chain's
           ``scan-sim-negative`` on   chains with the inversion that the chain   inversion flipped
           the final netlist;         table gives
           revision 3's chain table
clock      ``clock-report``,          as in section 7, at SS and FF              every second leaf buffer cut to
           ``clock-negative``; the                                               the smallest drive
           final DEF and SPEF
views      ``own-checks``; revision   as in section 7: the abstract and its      the bad inputs of section 7
           3's abstract, pin order    notch placement, the outline and pin order
           and timing views           held to release 1.0's, and each grade's
                                      timing views against the routed block
GDS dates  ``r3-gds-again``; the GDS  revision 3's GDS written again from its    a copy written with the writer's
           merge with                 DEF has the same raw checksum              dates, whose checksum differs
           ``--no-timestamps``        (5e86e7192d8ac512, ``runs/29_r3_eco``)
========== ========================== ========================================== ==================================

The pclk chain of 102 flip-flops is even, where revision 2's 101 is
odd, so it no longer inverts the shifted data, and the scan bench
takes each chain's inversion from revision 3's chain table.
``own-checks`` also holds the pin order and SLVT share checks of
section 7 and the reset and gather simulations for revision 3.

The results available from the ECO record (``runs/29_r3_eco``) are
listed below.

========== ================================================================================
Check      Result
========== ================================================================================
wiring     pass: cells added, removed, resized and moved 0; pins unchanged; 35 nets
           touched; pieces added on M2 (69), M3 (53), M4 (20), M5 (7), VIA12 (47), VIA23
           (72), VIA34 (25) and VIA45 (13) alone
pruning    107 pieces removed over the cut pins of 7 nets: the data inputs of ``prdata[4]``
           and ``prdata[8]``, the scan input of ``irq_enable[3]`` and the four tie nets of
           clusters x1y0 and x2y0
masks      pass: M1, V1, M2, V2, M3, V3, M4, V4 and M5 changed, nine masks; the 590,308
           cell placements and the 261 library cells equal
spares     pass: 15 used, 9 in x1y0 and 6 in x2y0; 615 of the 630 spares in 42 clusters
           left
chains     the bad input fails with 13,705 of 13,706 scan flip-flops in a chain and chain
           15 of 101 flip-flops against 102
scan shift ``make scan-sim`` with the final netlist: 16 chains pass, chain 15 of 102
           flip-flops not inverting
========== ================================================================================

9.5 Not covered
---------------

- Revision 3's full sign-off ran in both grades, first as recording
  runs (``runs/29_r3_eco``) and then with the release bars in release
  1.4 (``runs/30_release``), each SIGNOFF PASS (31 checks recording,
  32 with the release bars, which add ``record``); the
  hand-off and path checks that follow sign-off ran in both. Its files
  of release 1.4 are in ``tests/release/release_1.4_r3.txt``, which
  ``r3-release-files-check`` reads within revision 3's own checks from
  9f7b1e8 on; that target has not run inside ``make release``, since it
  came after the release commit, and was run alone on the release
  clone's files.
- ``frozen`` and ``equiv`` are the sign-off's own checks, which the
  project does not test; they have no bad input of revision 3 here.
- The bench does not compare OVERRUN while it holds TRANSMIT, since
  the next transmit can set it at any time then.
- The two mutants that survive, ``nf_unpacker.sv`` line 412 and
  ``nf_sample_mem.sv`` line 67, are the frozen block's, carried from
  revision 2. No mutant fell in OVERRUN's logic, which the seven
  planted faults cover instead.
- No chip-level run exists: the host's sequence is the bench's, at the
  block's ports.
- The eight-lane derivative carries neither TRANSMIT nor OVERRUN, and
  its bench is the locked one.

10 Power-recovered layout
=========================

The power-recovered layout (specification, section 13) runs revision
4's patched testbench unchanged on its own RTL, which ``make
lp-sources`` builds in ``build/lp/src`` from the patches of revisions 2
to 4 and ``eco/lp/rtl.patch``. Every check of sections 8, 9 and 11
therefore stays, and the wrappers' assertion ``gated_edge_enabled``
adds a check on every edge of each macro's gated clock.

10.1 Checks of the gates and the layout
---------------------------------------

The checks below are added by the layout. The first three run in
``make lp-checks``, which ``make own-checks PRODUCT=needlefish_bf_lp``
calls, and the gates' testbench also runs in CI.

=============== ============================== ========================================= ==================================
Check           Where                          Rule                                      Bad input that must fail
=============== ============================== ========================================= ==================================
gates           ``lp-gate-unit``,              the three gated wrappers on random        the grid wrapper's gate with its
                ``lp-gate-unit-negative``;     accesses, two seeds: each due edge (chip  scan override tied off
                ``tests/sram_gate``            enable or ``scan_en`` high as clk rises)
                                               reaches every macro and no other edge
                                               does, and reads return the data written
clock           ``clock-report``,              section 7's bounds, and the mean          the root buffer cut to the
                ``lp-clock-negative``; the     insertion delay within 10 ps of revision  smallest drive
                final DEF and SPEF             3's (261.3 ps at SS, 149.8 ps at FF)
hold count      ``lp-hold-count``,             hold buffers at SRAM inputs no more than  a limit of one buffer
                ``lp-hold-count-negative``     revision 3's 2,872
chains          own checks; the final DEF and  section 7's chain check, every spare      as in section 7
                ``eco/lp/spare_map.tsv``       flip-flop that the map lists as unused
                                               exempt
power by group  ``power-groups``,              the groups add to the sign-off total      an instance table without one
                ``power-groups-negative``      within 0.05 mW                            macro's row
views           own checks                     as in section 7, against release 1.0's    the bad inputs of section 7
                                               outline and pin order
=============== ============================== ========================================= ==================================

10.2 Planted faults
-------------------

Each fault is a patch to the copy in ``build/lp/src``
(``signoff/needlefish_bf_lp.faults.toml``). The bench never raises
``scan_en``, so the third fault is caught by the gates' testbench. The
fourth breaks the event handshake as revision 4's fault of the same
name does (section 11.3).

=============================== ========================================== ===================================
Fault                           Change                                     Run that fails
=============================== ========================================== ===================================
``gate_held_open``              the image macros' gates enabled always     ``workload``, on the assertion
``enable_a_cycle_late``         the sample banks' gates take ce a cycle    ``workload``, on the assertion
                                late
``gate_without_scan_override``  the grid banks' gates ignore ``scan_en``   ``make lp-gate-unit``
``echo_ignored``                every event flips its toggle at once       ``malformed``, ERROR lost
=============================== ========================================== ===================================

10.3 Results
------------

The recording run at a8b874a (``runs/33_lp_record``), on the layout of
revision 3's function, gave SIGNOFF
PASS with 31 checks: the bench passed all 15 runs, coverage reached
99.5% of lines and 97.7% of branches, 29 of 30 mutants and 20 of 20 in
control logic were caught, the gate simulation passed from four starts
on both netlists, the final netlist was proved equal to the patched
RTL, and the three faults failed their runs. Every own check passed
and failed on its bad input.

10.4 Not covered
----------------

- The surviving mutant is the frozen block's, ``nf_unpacker.sv`` line
  412.
- No release run has signed the layout off with the release bars yet.
- The macro models are behavioural, so that a macro's read data hold
  without a clock edge is the model's behaviour, which the kit's
  macros state nowhere.

11 Revision 4 and the derivative's revision 2
=============================================

Revision 4 and the derivative's revision 2 (specification, section 14)
are tested by patched copies of the testbench. ``eco/r4/tb.patch`` is
applied after revisions 2's and 3's patches in ``build/r4/src`` by
``make r4-sources``, and ``eco/bf8_r2/tb.patch`` alone in
``build/bf8_r2/src`` by ``make bf8-r2-sources``, each beside its
patched RTL. The runs, plusargs and case files are those of section 3,
and revision 4's copy keeps every check of sections 8 and 9. Each patch
expects its ID (0x4E460404 and 0x4E460208) and adds the checks of
section 11.1 to the ``malformed`` run. Revisions 2 and 3 are not built
by ``make``, and the targets of sections 8 and 9 that read their
layouts run at commit b661669.

11.1 Checks of the event handshake
----------------------------------

While the ``malformed`` run sends its stream, IRQ_ENABLE is 0x1, and
every rise of ``irq`` times a FRAME event. After the last image the
bench sets IRQ_ENABLE to 0x2 and sends pairs of malformed blocks, the
first always a one-beat block of type 4. The pairs are listed below.

====== ================================================ =====================================
Pairs  Second block                                     Place of the second block
====== ================================================ =====================================
13     one beat of type 4                               0 to 12 clk cycles after the first
6      one beat of type 4                               behind 1 to 6 null blocks
3      a receive-grids header with ``in_last``, which   0 to 2 clk cycles after the first
       ends early
1      a receive-grids header with ``in_last``          behind one null block
====== ================================================ =====================================

The bench takes the clk edge that counts a one-beat block as the
second after the edge that takes it. The checks are listed below.

========== ==================================================== ==================================
Check      Rule                                                 Bug it catches
========== ==================================================== ==================================
frame      each FRAME is set at exactly the third pclk rising   a FRAME event held or delayed
           edge after the clk edge that ends the drain, and at
           least one FRAME is timed
first      ERROR is set at exactly the third pclk rising edge   an event delayed with nothing
           after the clk edge that counts the first block       crossing
clear      a write of 2 clears ERROR, and ``irq`` is low,       ERROR set by the second block
           before the second block's event                      without a hold
second     ERROR is set again from the third to the sixth pclk  the second event lost, as when
           rising edge after the clk edge that counts the       two flips cancel, or held too long
           second block, and a pair whose second ERROR never
           comes fails as lost
count      ERRORS grows by exactly 2 for each pair              a malformed block counted twice or
                                                                not at all
irq        ``irq`` is high with IRQ_ENABLE 0x2 after the pair,  ERROR not driving ``irq``
           and low after a clearing write
========== ==================================================== ==================================

The bench prints the range of edges that it saw for the second blocks.
Both bounds hold at 800 ps and at 941 ps. TRANSMIT keeps revision 2's
same-cycle check (section 8.1), which places its write at the third
pclk edge after the transmit's end, so it also shows that TRANSMIT is
not held.

11.2 Bench on the RTL without the handshake
-------------------------------------------

Each patched bench must fail on the RTL that lacks the handshake. The
targets below run the ``malformed`` case at 800 ps in the simulator
with a copy of the bench whose expected ID is that of the older RTL,
and pass only when the run ends with ``BENCH FAIL malformed: ERROR
lost to two malformed blocks``. ``make r4-checks`` and ``make
bf8-r2-checks`` run them, in CI and among the own checks.

============================ ================================= ======================================
Target                       Bench                             RTL
============================ ================================= ======================================
``r4-bench-negative``        revision 4's, expecting revision  revision 3's, in ``build/r3/src``
                             3's ID
``bf8-r2-bench-negative``    the derivative's revision 2's,    the frozen RTL at eight lanes
                             expecting the frozen
                             derivative's ID
============================ ================================= ======================================

11.3 Planted faults
-------------------

Three hazards of the handshake are kept in ``eco/r4/faults/`` and
``eco/bf8_r2/faults/``, and listed as ``[[fault]]`` entries in
``signoff/needlefish_bf_r4.faults.toml`` and
``signoff/needlefish_bf8_r2.faults.toml``. Each patch applies to the
patched copy of ``nf_apb_regs.sv``, so none has a build step, and the
``malformed`` run must fail on each. The power-recovered layout plants
the first of them as well (section 10.2).

====================== ================================================== ==============================
Fault                  Change                                             Run that fails
====================== ================================================== ==============================
``echo_ignored``       every event flips its toggle at once, so two       ``malformed``, ERROR lost
                       flips within a pclk period cancel
``pending_dropped``    an event that comes while the previous flip is     ``malformed``, ERROR lost
                       crossing is dropped, not held
``echo_of_own_toggle`` the echo is taken from the clk side's own          ``malformed``, ERROR lost
                       toggles, so a toggle flips again two clk cycles
                       after its last flip, before pclk has seen it
====================== ================================================== ==============================

11.4 Checks of the layouts
--------------------------

Both layouts take the checks of section 7 and the sign-off checks, with
the items below added.

=================================== ============================================ ==============================
Check                               Rule                                         Bad input that must fail
=================================== ============================================ ==============================
``crossings``                       the echo, from ``u_apb_regs.toggles_last``   none of its own
                                    into clk, through its synchronizer
``frozen``                          ports, pins, pin order and outline equal to  none of its own
                                    the frozen layout's routed DEF
``release-files-check``             the frozen block's rebuilt DEF equal to      as in section 7
                                    release 1.1's, before revision 4's sign-off
``frozen-reference-bf8``            the frozen derivative's rebuilt DEF equal    a DEF with one cell moved by a
                                    to release 1.2's, before the sign-off of     site
                                    its revision 2                               (``frozen-reference-bf8-negative``)
``clock-report``                    section 7's bounds, and the mean insertion   as in section 7
                                    delay within 10 ps of revision 3's or of
                                    the derivative's
chains                              section 7's chain check, revision 4's        as in section 7
                                    spares exempt as ``eco/r4/spare_map.tsv``
                                    lists them
=================================== ============================================ ==============================

The hold goals of 10 ps at SS, TT and FF are sign-off goals of each
configuration (specification, section 14.4).

11.5 Not covered
----------------

- The bench measures event timing in a zero-delay simulation. The
  bound in silicon, the fourth and the eighth pclk rising edge, follows
  from one more synchronizer cycle in each direction and is not
  simulated.
- No run brings two FRAME or two TRANSMIT events closer than the round
  trip, since the block cannot (specification, section 5.3). The frame
  check and revision 2's same-cycle check show only that neither is
  held in the runs.
- Each pair sends two malformed blocks, so three or more ERROR events
  merging into one pending event are not checked on their own.
- The bench runs on the RTL without the handshake only at 800 ps.
- The derivative's revision 2 carries no TRANSMIT, and its bench keeps
  the locked checks besides those of section 11.1.
