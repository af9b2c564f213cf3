.. ----------------------------------------------------------------------
.. README.rst
.. Table of the layout and sign-off runs
.. ----------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. WNS,
TNS and hold are at the slow corner in the ``func`` mode unless the
record says otherwise; a dash means that the stage did not reach the
figure. Areas are standard-cell areas without macros. From
``12_grade_baseline`` on, WNS and TNS are those of the 1.25 GHz grade
(800 ps), and from ``15_derivative_synthesis`` on, rows of the eight-lane
derivative are at its 941 ps.

.. list-table:: Runs
   :header-rows: 1

   * - Record
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``01_synthesis_lanes``
     - 9f8a5ec
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,711 (LANES = 4)
   * - ``02_placement``
     - 9f8a5ec
     - detailed placement
     - -14.2
     - -25.6
     - -
     - -
     - -
     - 7,761
   * - ``02_placement`` (second run)
     - d99bfe3
     - detailed placement
     - -33.0
     - -559.7
     - -
     - -
     - -
     - 7,761
   * - ``03_function``
     - d99bfe3
     - RTL sign-off groups
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``04_route`` (run 3)
     - b4c967a
     - GDS
     - +33.5
     - 0
     - +4.6
     - 0
     - 0
     - not read
   * - ``04_route`` (run 5)
     - 86145d5
     - GDS
     - +35.5
     - 0
     - +9.1
     - 0
     - 0
     - 8,845
   * - ``06_signoff`` (first)
     - d99bfe3 (flow 5afb571)
     - whole sign-off
     - +35.5
     - 0
     - +9.1
     - 0
     - 0
     - 8,845
   * - ``06_signoff`` (second)
     - d99bfe3 (flow 7ac622d)
     - whole sign-off
     - +42.3
     - 0
     - +9.7
     - 0
     - 0
     - 8,857
   * - ``07_release``
     - d99bfe3 (flow 52d6689)
     - SIGNOFF PASS
     - +42.3
     - 0
     - +9.7
     - 0
     - 0
     - 8,857
   * - ``07_release`` (repeated)
     - d99bfe3 (flow 42cddc1)
     - SIGNOFF PASS, own checks pass
     - +42.3
     - 0
     - +9.7
     - 0
     - 0
     - 8,857
   * - ``08_abstract``
     - d99bfe3 (layout of ``07_release``)
     - L-shaped abstract, check passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``09_handoff_timing``
     - d99bfe3 (layout of ``07_release``)
     - stand-alone hand-off SDC, view check passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``10_paths``
     - d99bfe3 (layout of ``07_release``)
     - sign-off timing, risk paths
     - +42.3
     - 0
     - +9.7
     - -
     - -
     - -
   * - ``11_release``
     - d99bfe3 (flow c5266f5)
     - SIGNOFF PASS with ``--release``, own checks pass
     - +42.3
     - 0
     - +9.7
     - 0
     - 0
     - 8,857
   * - ``12_grade_baseline``
     - c5266f5 layout at 800 ps
     - sign-off timing, 855 endpoints miss
     - -98.7
     - -32,570
     - +9.7
     - -
     - -
     - 8,857
   * - ``12_grade_baseline``
     - 082bd71
     - routed at 800 ps, flow's timing
     - +22.5
     - 0
     - +10.4
     - 0
     - 0
     - -
   * - ``13_grade_route``
     - 082bd71 (flow 8ad0ff9)
     - SIGNOFF PASS in both grades, ``--record``
     - +29.6
     - 0
     - +9.3
     - 0
     - 0
     - 10,168
   * - ``15_derivative_synthesis``
     - 2d0ce38 (LANES = 8)
     - synthesis and outline
     - -
     - -
     - -
     - -
     - -
     - 14,197 after scan (estimate)
   * - ``16_derivative_placement`` (14 um channel)
     - 2d0ce38 (flow 1585b02)
     - GDS, flow's timing
     - +65.5 (placed -23.7)
     - 0
     - +2.4
     - 0
     - 0
     - -
   * - ``16_derivative_placement`` (28 um channel)
     - 2d0ce38 (flow 1585b02)
     - GDS, flow's timing
     - +41.6 (placed +17.1)
     - 0
     - +11.3
     - 0
     - 0
     - 15,525
   * - ``17_derivative_first_pass``
     - 2d0ce38 (flow ad58f00)
     - whole sign-off, every check but ``record`` passes
     - +45.8
     - 0
     - +10.6
     - 0
     - 0
     - 15,525
   * - ``17_derivative_first_pass`` (recording run)
     - 2d0ce38 (flow 439f7de)
     - SIGNOFF PASS, ``--record``
     - +45.8
     - 0
     - +10.6
     - 0
     - 0
     - 15,525
   * - ``18_four_lane_after_split``
     - 082bd71 (flow 9304798)
     - SIGNOFF PASS in both grades after the split
     - +29.6
     - 0
     - +9.3
     - 0
     - 0
     - 10,168
   * - ``19_path_sessions``
     - 2d0ce38 (layout of ``17_derivative_first_pass``)
     - path sessions of both modes, within 0.3 ps of sign-off at SS
     - +45.8
     - 0
     - +10.6
     - -
     - -
     - -
   * - ``20_derivative_closure``
     - 2d0ce38 (flow 886d279)
     - whole sign-off, every check but ``faults`` passes (full disk); ``faults`` alone 6 of 6
     - +62.5
     - 0
     - +13.8
     - 0
     - 0
     - 15,226
   * - ``21_derivative_views``
     - 2d0ce38 (layout of ``17_derivative_first_pass``)
     - hand-off views; on the closed layout every view check passes, hand-off SDC within 0.93 ps
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``22_release``
     - 2d0ce38 (release 69bc506)
     - SIGNOFF PASS with release bars, all three configurations
     - +29.6, +170.6, +62.5
     - 0
     - +9.3, +9.3, +13.8
     - 0
     - 0
     - 10,168; 15,226
   * - ``23_r2_function``
     - 00cea1a (revision 2 patches)
     - function groups of revision 2 on the patched sources, each check passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``24_spares``
     - 19b0480 (layout of release 1.2)
     - revision 2 spare clusters on a copy of the routed design, tie nets routed
     - -
     - -
     - -
     - -
     - 0
     - 59.0 of spares
   * - ``25_mutants``
     - 19b0480
     - RTL sign-off group mutants, both layouts
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``26_r2_eco``
     - ef54c3c (revision 2)
     - ECO on release 1.1's routed database, signed off in both grades
     - +30.2, +171.2
     - 0
     - +9.3, +9.3
     - 0
     - 0
     - 10,231
   * - ``27_release``
     - 8fa1f99 (release 1.3)
     - SIGNOFF PASS with release bars, all five configurations
     - +29.6, +170.6, +30.2, +171.2, +62.5
     - 0
     - +9.3 (four-lane, both revisions), +13.8 (derivative)
     - 0
     - 0
     - 10,168; 10,231; 15,226
   * - ``28_r3_function``
     - 62bf23c (revision 3 patches)
     - function groups of revision 3 on the patched sources, each check passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``29_r3_eco``
     - 27ee669 (revision 3)
     - metal-only ECO on revision 2; SIGNOFF PASS in recording runs, both grades
     - +30.2, +171.2
     - 0
     - +9.3
     - 0
     - 0
     - 10,231
   * - ``30_release``
     - 1d0bfa2 (release 1.4)
     - SIGNOFF PASS with release bars, all seven configurations from one clean clone
     - +29.6, +170.6, +30.2, +171.2, +30.2, +171.2, +62.5
     - 0
     - +9.3 (four-lane, all three), +13.8 (derivative)
     - 0
     - 0
     - 10,168; 10,231; 10,231; 15,226
   * - ``31_power_r3``
     - 27ee669 (layout of release 1.4)
     - power by group of revision 3's sign-off at 941 ps (170.46 mW), and 116.8 mW expected with the SRAM clocks gated by their enables
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``32_lp_layout``
     - 35c50a0 (power-recovered layout)
     - routed; SRAM clock gates beside the pins, clock held to revision 3's mean (270.7 ps at SS, 9.4 ps off)
     - +39.7 (layout tool, 941 ps)
     - 0
     - +28.0 (SS), +10.9 (FF)
     - 81 edges, all with free tracks
     - 0
     - 10,006
   * - ``33_lp_record``
     - a8b874a (power-recovered layout)
     - SIGNOFF PASS in the recording run; 115.28 mW on the workload at TT
     - +46.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,006
   * - ``34_event_mend``
     - 69ad1e4 (revision 4, derivative's revision 2)
     - function groups; the malformed run fails on the unmended RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``35_mended_layouts``
     - d167456 (revision 4), 65cce6d (power-recovered, derivative's revision 2)
     - routed; revision 4 first at -52.0 (default repair), then +11.7 at high effort
     - +11.7 (layout tool, 800 ps); +42.1 and +41.7 (941 ps)
     - 0
     - +14.5, +14.6, +12.3 (FF, after the ECO)
     - 111, 85 and 8 edges, all with free tracks
     - 0
     - 10,346; 10,082; 15,264
   * - ``36_recording``
     - adabd9e (revision 4), 65cce6d (power-recovered, derivative's revision 2)
     - SIGNOFF PASS in the four recording runs
     - +11.0 (800 ps), +47.8, +45.2
     - 0
     - +14.3, +14.2, +14.0 (FF)
     - as 35
     - 0
     - 10,346; 10,082; 15,264
   * - ``37_release``
     - d317655 (release 1.5)
     - SIGNOFF PASS with the release bars, each of the four configurations
     - +11.0 (800 ps), +47.8, +45.2
     - 0
     - +14.3, +14.2, +14.0 (FF)
     - as 35
     - 0
     - 10,346; 10,082; 15,264
   * - ``38_handoff_corners``
     - e741914 (revision 4, derivative's revision 2), 4e5a51c (power-recovered)
     - SIGNOFF PASS in the four recording runs; hand-off constraints by corner, 0.00 ps from sign-off
     - +11.0 (800 ps), +47.8, +45.2
     - 0
     - +14.3, +14.2, +14.0 (FF)
     - as 35
     - 0
     - 10,346; 10,082; 15,264
