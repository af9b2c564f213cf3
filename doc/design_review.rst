.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their cover
.. ----------------------------------------------------------------------

========================================
needlefish_bf design review
========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, in
three independent reviews (ordinary operation, limits and errors, and
budgets), giving R1 to R8. A second reading of the plan gave cases C1
to C4, which the specification settled before the RTL was written. The
plan of the 1.25 GHz grade was reviewed in the same way, giving G1 to
G6, the plan of the eight-lane derivative, giving D1 to D5, and its
plan for closure, hand-off and release, giving DR1 to DR4. The plan of
revision 2 gave E1 to E5, that of revision 3 F1 to F4, that of the
power-recovered layout P1 to P5, and that of the event handshake of
revision 4, with the drop shares and the hold margin, V1 to V6. Each
finding below gives the failing case, its severity, the fix that the
specification now carries and the test or run that covers it. Bench
runs are named as in the test plan (``verification.rst``).

.. list-table:: Findings and their cover
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Writing without reading on every group of a frame's first transmit leaves the image holding group 63 alone
     - high
     - Only group 0 of a frame's first transmit writes without reading (spec 2.5).
     - Bench runs ``frames`` (one- and two-transmit frames) and ``workload``, every pixel compared with the model.
   * - R2
     - Eight pixels of one row span 28 samples at half-wavelength pitch, so 17 to 24% of rows issue twice and miss 160,000 cycles
     - high
     - At LANES = 8 a row is a 4 x 2 block (spec 2.1). The conflict budget is derived in spec 6.2.
     - Bench ``workload`` prints conflict_stalls. Bench ``conflict`` checks STALLS against the model.
   * - R3
     - The estimates give 39,300 cells at 4 lanes and 55,300 at 8, so the sizing rule picks 8
     - medium
     - LANES is chosen from the first synthesized counts.
     - Cell counts at 4 and 8 in the first synthesis run record (``runs/01_synthesis_lanes``): 45,509 and 70,673, so LANES = 4.
   * - R4
     - A closed clock gate keeps the synchronous reset from its flip-flops
     - medium
     - Every clock gate's enable includes its domain's reset (spec 5.2).
     - Four-state reset simulation. Bench ``rst_mid``.
   * - R5
     - A short rst_n lets a write end with pslverr and still take effect. A toggle handshake reset by presetn alone repeats a write
     - medium
     - Four-phase handshake, 48-cycle clk reset, and action only on a request edge seen after reset (spec 5.3).
     - Bench runs ``apb_reset``, ``rst_mid`` and ``preset``.
   * - R6
     - The north arm could not hold the image column and a 2 x 4 bank array
     - medium
     - Image memory 2 x 2 in the north arm, sample memory 4 x 4 in the south-east arm (spec 7).
     - Placement run record (``runs/02_placement``). CI check of the placed design against the floorplan.
   * - R7
     - The SRAM Liberty is typical-only. About 3,000 hold buffers and a 316 ps access at SS are needed
     - low
     - 10% derate on the macros and a 316 ps access in the budget (spec 8).
     - SRAM path slack and hold-buffer count in the routed run record (``runs/04_route``): about 7,400 hold buffers, hold at FF +9.1 ps.
   * - R8
     - Full products of 2^30 saturate the 32-bit accumulators after 64 elements
     - medium
     - The rotator keeps rounded product bits 31:15, and image words saturate (spec 2.4, 2.5).
     - Bench ``fullscale``. Unit bench of the image memory, which reaches saturation.
   * - C1
     - Product bits 30:15 wrap. I = Q = 30,000 at 45 degrees adds -23,110 for 42,426
     - high
     - Bits 31:15 are kept as a 17-bit signed value of at most 46,341 (spec 2.4).
     - Bench ``fullscale``. Model self-test.
   * - C2
     - After a clk reset in mid-block the rest of the block is read as headers
     - medium
     - Restart rule: discard through the first in_last, then until a first-transmit grid (interface 2.3).
     - Bench ``rst_mid``.
   * - C3
     - A clk reset changes status data while pclk captures it, and the read succeeds
     - medium
     - The return register has no reset and loads only for a request (spec 5.3).
     - Bench ``apb_reset``.
   * - C4
     - Nothing defines a transmit's last group, and a group count written over APB mid-frame hangs the slice
     - medium
     - The group count travels in the transmit-grid header and is buffered with it (interface 2).
     - Bench ``frames`` (frames of different group counts).

   * - G1
     - The chip grid's share of the IR limit grows with the 1.25 GHz grade's current: about 2.7% in the block and 5.9 mV more from the unchanged chip grid, about 3.5% in all
     - high
     - The grade's configuration bounds the block's drop at 3% less the chip grid's share at the grade's current, derived in integration 4.1, and the grid below M7 is strengthened to meet it.
     - Goal ``ir_drop_pct`` of ``needlefish_bf_1250.toml`` in the release run (``runs/14_release``).
   * - G2
     - One design file would run the bench, power and IR at 941 ps, and the power check then fails the 1.25 GHz grade
     - medium
     - The grade has its own design file at 0.800 ns and its own SDCs.
     - The grade's bench, gatesim, power and ir items in the release run (``runs/14_release``).
   * - G3
     - A grade switch in the layout gives two layouts, and ``rebuilt`` fails across them
     - high
     - One layout, closed at 800 ps, serves both grades. A make variable chooses only the sign-off configuration, the hand-off SDCs and the path tables.
     - ``scripts/run_inputs.py`` in ``make signoff``: both release runs recorded the same GDS, DEF and netlist checksums (``runs/14_release``).
   * - G4
     - Release 1.0 cannot pass the newer lock at its own commit
     - low
     - Release 1.0 is rebuilt in a checkout of its own, where the lock check has nothing to compare.
     - The README's recipe, run from a clean checkout of 64f812b (``runs/14_release``).
   * - G5
     - The 10 ps hold margin must stay for flat chip timing
     - medium
     - The margin is a sign-off goal at SS, TT and FF of every offered layout, and the layout's ECO stage repairs hold back over it after routing (V5). The hold buffers were counted and their causes traced.
     - Hold-buffer count in ``runs/13_grade_route``. Revision 4, the power-recovered layout and the derivative's revision 2 keep at least +14.0 ps at FF (``runs/36_recording``). The frozen block and revisions 2 and 3, which are not laid out again, keep +9.3 ps at FF, under the margin (``frozen_hold_margin``).
   * - G6
     - ``img_ready`` into the output clock gate's enable was missing from the expected misses
     - medium
     - ``img_ready`` reaches only the data inputs of the output and skid registers beside the pins.
     - Class table of ``runs/12_grade_baseline``, and the grade's worst paths in ``runs/13_grade_route`` and spec 9.4.

   * - D1
     - The plan let the released four-lane layout move: a box taken from its netlist is 187.92 um wide (70,628 um2 against the locked 67,022), and new SDC files and the top's define would feed every four-lane stamp
     - high
     - Four-lane numbers stay in the four-lane settings, each product builds in its own folder from stamps that name only its own files, the top's define changes no four-lane bit, and the four-lane GDS, DEF and netlist are held to release 1.1 by an own check.
     - ``release-files-check`` in ``make signoff`` and ``release-placed`` in CI, each failing on a moved cell (and on a changed shape and a cut GDS). The four-lane netlist, placed DEF and routed DEF rebuilt after the split equal release 1.1 (``runs/17_derivative_first_pass``). The GDS is compared by content, since its raw checksum carries the write time (``tb/pending``).
   * - D2
     - ``cells`` is read by sign-off as the planned size, and its size check passes up to 1.5 times it
     - medium
     - Not taken: ``cells`` is twice the level's own estimate, as in the four-lane limits, and the derivative's area is bounded by its outline.
     - First synthesis at 8 lanes, 82,924 cells against the 85,000 estimate, 2.4% fewer, from the 941 ps target (``runs/15_derivative_synthesis``).
   * - D3
     - The derivative's outline and block IR bound stood outside the lock, so block and chip grid together could reach about 4%
     - medium
     - The first full pass fixes the outline at 52% from the first synthesis and measures the current. Die area, power and the block's bound are recorded (integration 4.2) and held as goals of ``needlefish_bf8.toml`` until the lock took them; the derivative's locked limits now hold all three.
     - The first full pass's record of outline, power and derived share (``runs/17_derivative_first_pass``).
   * - D4
     - CI would never synthesize, place or constrain the derivative, so its SDCs, outline and pin settings would land unrun
     - medium
     - CI synthesizes the derivative and runs its stages through global placement with the floorplan and pin-order checks on its own settings, the equivalence at 8 lanes, the early sign-off of its constraints, and its design, bench, coverage and mutants groups.
     - ``.ci/run`` on a clean clone (``runs/17_derivative_first_pass``).
   * - D5
     - The shared sign-off includes would check the derivative against the four-lane views, plant its faults in the four-lane build and feed its IR analysis from the four-lane feed points
     - medium
     - One include for what both layouts share and one for each layout (build folders, committed views, planted faults), with the derivative's feed points written from its own grid.
     - Both four-lane configurations after the split, and the derivative's faults caught in its own build (``runs/17_derivative_first_pass``).
   * - DR1
     - The draft committed every derivative view, the GDS, netlist and SPEF included, under ``[[rebuilt]]``; the GDS writer stamps the write time, so a committed GDS never equals the rebuilt one and a release run fails ``rebuilt``
     - high
     - The derivative commits the same seven kinds of file as the four-lane block (abstract, Liberty at SS, TT and FF, ``func`` and ``shift`` SDC, pin order), named ``needlefish_bf8``, and lists only those under ``[[rebuilt]]``; GDS, netlist and SPEF are built by the Makefile.
     - ``rebuilt`` in the release run of ``needlefish_bf8`` (``runs/22_release``).
   * - DR2
     - The draft renamed the cell to ``needlefish_bf8`` inside every view, while DRC and LVS read the GDS's top cell as ``needlefish_bf`` and the abstract's FOREIGN and the view checks name it so; both products' Liberty libraries would also have had one name
     - high
     - The cell stays ``needlefish_bf`` in every view, the files and the Liberty library names carry the product (``needlefish_bf8_slow``), and the integration notes state that one chip library holds one of the two products.
     - The view, abstract, notch-placement, outline and hand-off checks on the derivative's views, each seen failing on a bad view of the derivative (``runs/21_derivative_views``), and again in the release run.
   * - DR3
     - Three release sign-offs side by side with the Makefile's 7, 7 and 4 threads on 15 cores and 47 GiB, where release 1.0's rebuild was killed for memory beside two other sign-offs, and no run recorded its peak memory
     - medium
     - ``make release`` signs off the four-lane pair side by side and then the derivative alone, and each run writes its peak memory, of its process tree and of the machine, beside its log (``scripts/memory_peak.py``).
     - The release record (``runs/22_release``).
   * - DR4
     - The plan held the four-lane GDS to the raw checksum fcb9868cb25b0f6b, which carries the write time and cannot be rebuilt
     - low
     - The plan names the GDS's content digest with the dates zeroed, as the release-files check compares it.
     - ``release-files-check`` in the release run (``runs/22_release``).

   * - E1
     - Spare scan flip-flops with inputs tied and outputs open would fail the chain check, which takes every scan flop; stitched in with a tied clock they would stop the shift, and clocked they would add sinks where register skew at 800 ps has 2.1 ps of margin
     - high
     - Spares are named ``spare_*``, with clock and inputs tied and in no chain, and the chain check leaves that name out with the reason and fails on an unchained flop of any other name; a later change that takes a spare flop stitches it in.
     - ``spare-chains`` and ``spare-chains-negative`` (``runs/24_spares``), and the chain check of the own checks on revision 2's final DEF (``runs/26_r2_eco``).
   * - E2
     - The shared sign-off include, read by every configuration, allowed ``pwdata[3]`` as an unread input, which revision 2 reads, and listing the new toggle crossing there would match nothing in the frozen block and the derivative
     - high
     - The ``pwdata[3]`` allowance moved to the layout includes of the frozen block and the derivative, and the transmit toggle's crossing stands in revision 2's layout include.
     - ``structure`` and ``crossings`` in all five configurations (``runs/26_r2_eco`` and the release record).
   * - E3
     - The draft took the patch as the difference of two flat netlists, whose gate and net names differ from run to run, so the difference spans the block
     - high
     - The fan-in cones of the six new registers and of ``irq``, ``prdata[3]``, ``prdata[8]`` and ``prdata[9]`` are copied by register name from the patched RTL's netlist, and the gates left without a load are removed and listed under ``frozen.except`` with the reason (``eco/r2/patch_cones.py``).
     - ``frozen`` and ``equiv`` in both revision 2 configurations (``runs/26_r2_eco``).
   * - E4
     - The router also moves neighbouring wires and clock trunks, and spares under existing wiring would put new pins everywhere, where register skew at 800 ps has 2.1 ps of margin
     - high
     - Untouched nets, the clock included, are held as special wiring while only the patch's nets and the spares' tie nets route, a wire end that breaks a rule against held wiring becomes a keep-out of the next round, new cells and spares go into sites under no signal wiring on M1, V1 and M2, and the new flip-flops take the leaf nets of the registers they follow.
     - The layout comparison (no frozen cell moved, no untouched net rerouted, ``nets_rerouted``), the clock report at 800 ps and the ``frozen`` figures (``runs/26_r2_eco``).
   * - E5
     - No row of ``runs/signoff.csv`` held revision 2's figures, and ``--release`` refuses ``--record``, so ``record`` would fail the release run
     - medium
     - A recording run of each revision 2 configuration precedes the release run.
     - ``record`` in the release run of both revision 2 configurations.

   * - F1
     - OVERRUN cleared with bit 3 would lose the event that it exists to report: a transmit that ends in the window of about 16 pclk cycles between the host's status read and its clearing write
     - high
     - Bit 4 is cleared by writing bit 4 alone, and the interface states the host's sequence and the outcome of each order of event and write (spec 12.1, interface 4.3).
     - The ``conflict`` run's check of an event between the status read and the write-back, the same-cycle checks of ``frames`` and ``fullscale`` (``runs/28_r3_function``), and the planted fault ``overrun_cleared_with_transmit``, which fails ``conflict`` (test plan, sections 9.1 and 9.2).
   * - F2
     - The pclk leaf net and ``pwdata[4]``'s pin lie on M5, outside a plan of M1 to M4
     - high
     - Touched nets keep their wiring as fixed, only the shapes over a cut pin are removed, and each new connection is routed on its own; the spare's clock joins the via stack of ``irq_status[3]``'s clock pin below M5. The planned layers are M1 to M5 with V1 to V4, and M6, M7, V5 and V6 are kept (spec 12.4).
     - Sign-off's ``frozen`` check, which holds M6, M7, V5 and V6 (8 of 8 items at 1809ebd), and ``r3-masks`` with its bad input, ``r3-masks-negative`` (``runs/29_r3_eco``).
   * - F3
     - Carrying five verdicts of release 1.3 into release 1.4 would miss changes to shared scripts
     - high
     - Release 1.4 signs off all seven configurations with ``--release`` from one clean checkout and runs every product's own checks.
     - The release run of release 1.4 at 1d0bfa2, one clean clone with an empty home folder: SIGNOFF PASS for all seven configurations with ``--release``, every product's own checks run, and the frozen block, revision 2 and the derivative held to their releases' digests (``runs/30_release``).
   * - F4
     - A used spare that keeps its ``spare_*`` name would escape the chain check
     - high
     - The committed map names the used spares, the chain check and the spare report exempt only the unused ones, and the pclk chain's 102 flip-flops are a figure of the scan check (spec 12.3, 12.4).
     - ``r3-chains-negative``: the chain check fails on the OVERRUN register left out of its chain, with 13,705 of 13,706 scan flip-flops chained and the pclk chain at 101 against 102 (``runs/29_r3_eco``).
   * - P1
     - A gate beside the macro driving its clock pin breaks the macro clock balance: an ICGx1 on the pin gives some 200 ps of slew at TT, the macro pins would arrive 65 to 150 ps late, and the flow's SRAM clock step finds no leaf buffer on a gated pin's net
     - high
     - Each gate drives the macro's pin buffer beside the pin, fed through a feed buffer from the tree level that puts the pin nearest the register mean at SS, so its delay is counted where the branch is balanced (spec 13.2).
     - The clock report of the routed layout on revision 4's RTL: SRAM clock pins within 33.2 ps of the mean at SS and 23.5 ps at FF, against 47.1 ps, and 1,839 hold buffers at SRAM inputs against revision 3's 2,872 (``make lp-hold-count``; ``runs/35_mended_layouts``). The first layout's figures are in ``runs/32_lp_layout``.
   * - P2
     - A gate left open changes no result, so its faults cannot fail
     - high
     - Each SRAM wrapper asserts that every edge of its gated clock comes with the chip enable or ``scan_en`` high, and the gates' own testbench drives ``scan_en`` (spec 13.1).
     - Planted faults: ``gate_held_open`` and ``enable_a_cycle_late`` fail the ``workload`` run on the assertion, and ``gate_without_scan_override`` fails ``make lp-gate-unit`` (test plan, section 10.2; ``runs/33_lp_record``).
   * - P3
     - A new clock tree changes the insertion delay that the chip balances to
     - high
     - The mean insertion delay at SS and FF stays within 10 ps of revision 3's, and the stream registers within the budget off it (spec 13.2, 13.4).
     - The clock report's check against revision 3's mean, with its bad input ``lp-clock-negative``: 265.4 ps at SS (4.1 ps off 261.3 ps) and 151.4 ps at FF (1.6 ps off 149.8 ps), stream registers within 9.5 ps (``runs/35_mended_layouts``).
   * - P4
     - Holding seven configurations by digest is not one sign-off run
     - medium
     - A release signs off every configuration that it offers with ``--release`` from one clean checkout, and the gating lives in the layout's own patch and settings.
     - Release 1.5 signed off its four configurations with ``--release`` from one clean clone of d317655, after the frozen block and derivative rebuilt to their releases' digests (``runs/37_release``). Releases 1.1 to 1.4 stay rebuildable from their own commits (releases document, section 9).
   * - P5
     - The expected power counted a logic gain that the RTL does not allow
     - low
     - The expected figure counts the macros' duty alone, and the logic gain is reported as measured (spec 13).
     - The per-instance power by group before (``runs/31_power_r3``: 116.8 mW expected) and after (``runs/33_lp_record``: 115.28 mW, macro clock pins 14.95 mW as expected, logic 1.5 mW lower).
   * - V1
     - Two malformed blocks counted within one pclk period flip ``error_toggle`` twice before pclk samples it, so IRQ_STATUS.ERROR is never set while ERRORS counts both
     - high
     - A toggle flips again only when the echo of ``toggles_last`` through ``u_echo_sync`` shows that pclk took the last flip, and an event that comes sooner is held and merged (spec 5.3). The bound from the count to the bit is given in pclk edges (interface 2.2).
     - The malformed run's 23 pairs, 0 to 12 cycles apart, across nulls and with an early ``in_last`` second, which fail on revision 3's and the frozen RTL (``make r4-bench-negative``, ``make bf8-r2-bench-negative``), and three planted faults of the handshake (``runs/34_event_mend``).
   * - V2
     - Holding a toggle until its echo could delay or merge FRAME and TRANSMIT events and change when OVERRUN is set
     - medium
     - FRAME events stand at least 2,048 and TRANSMIT events 257 clk cycles apart, against a round trip under 45 ns, so neither is ever held (spec 5.3).
     - The malformed run times FRAME at the third pclk edge over three frames, and revisions 2's and 3's TRANSMIT and OVERRUN checks pass unchanged in every bench run (``runs/34_event_mend``).
   * - V3
     - An echo synchronizer cleared by the clk reset would show the toggle's reset value as taken while pclk still holds the old one, and the first event after a short reset could flip the toggle back before pclk sees it
     - medium
     - The echo flip-flops have no reset and follow ``toggles_last`` in every cycle, so an event after a reset waits until pclk has seen the toggle's reset value (spec 5.3).
     - The ``rst_mid`` and ``apb_reset`` runs and the four-state reset simulation pass on revision 4's RTL (``runs/34_event_mend``). No run counts an event in the first pclk cycles after a clk reset, so the case itself rests on the reasoning above.
   * - V4
     - The 1.0625 GHz configurations and the power-recovered layout held the block to the full 3%, leaving no share for the chip grid, whose drop adds to the block's
     - medium
     - The locked limits hold the block to 3% less the chip grid's share at a stated current: 2.2% up to 172 mW, 2.05% up to 205 mW, 2.35% up to 130 mW for the power-recovered layout (spec 7, 9.1, 13.4; integration notes 4.1).
     - The recording runs: 1.46% at 170.4 mW, 1.71% at 199.9 mW, 0.76% at 115.5 mW and the derivative's revision 2 1.55% at 193.2 mW (``runs/36_recording``).
   * - V5
     - Routing takes the 10 ps hold margin that the repair after the tree leaves down to about 9 ps at FF, and the ECO stage mended only negative slack
     - medium
     - The ECO stage repairs hold on the routed design to 12 ps, and every offered configuration has hold goals of 10 ps at SS, TT and FF (spec 14.4).
     - FF hold of +14.3, +14.2 and +14.0 ps in the recording runs (``runs/35_mended_layouts``, ``runs/36_recording``).
   * - V6
     - CI left out the power-recovered layout's equivalence and early sign-off
     - low
     - CI runs the flow through global placement, the equivalence of its netlist with a failing copy and the early sign-off for every offered layout.
     - ``make ci`` (README, section 3).

2 Decisions taken with the findings
===================================

The sizing rule of R3 stands as the requirements state it and is applied
to the first synthesized counts. R7's remark that the kit's
fakeram7_128x64 has no simulation model is answered by the project's own
models of all three macros. The full-scale saturation of R8 takes over
11,000 groups to reach from the stream, far beyond a bench run, so it
is shown on the image memory alone.
