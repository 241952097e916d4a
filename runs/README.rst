Runs
====

Each row is a run that decided something. Setup figures are the worst slack at the slow corner, hold at slow and fast. Area is standard-cell area without fill. Router violations are the detailed router's count, and the kit's DRC deck is given where it was run. The records beside this table give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router violations, DRC
     - Area (um2)
     - Record
   * - first placement
     - lane_quad
     - placement, ideal clock
     - +1.134
     - 0
     - -0.379 / -
     - -
     - -
     - 146,408
     - lane_quad_sizing
   * - first routed
     - lane_quad
     - routed, extracted
     - +0.726
     - 0
     - -0.030 / -0.067
     - 0
     - 0, not run
     - 155,240
     - lane_quad_clock_tree
   * - clock on Metal4 and Metal5, hold margin 0.10 ns
     - lane_quad
     - routed, extracted
     - +0.884
     - 0
     - +0.185 / +0.019
     - 0
     - 0, not run
     - 155,240
     - lane_quad_clock_tree
   * - outline for 52%
     - lane_quad
     - GDS and views
     - +0.721
     - 0
     - +0.135 / +0.032
     - 0
     - 0, DRC and LVS pass
     - 155,033
     - lane_quad_sizing, lane_quad_signoff
   * - first placement
     - mirror_drive
     - placement, ideal clocks
     - +0.092
     - 0
     - -0.373 / -
     - -
     - -
     - -
     - mirror_drive_clock_tree
   * - first routed
     - mirror_drive
     - routed, extracted
     - -0.776
     - -6.484
     - -0.009 / -0.072
     - 0
     - 0, not run
     - -
     - mirror_drive_routing
   * - repair on extracted routes
     - mirror_drive
     - GDS, flat timing
     - +0.253
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, not run
     - 257,736
     - mirror_drive_routing
   * - design repair for slew, capacitance and fanout
     - mirror_drive
     - GDS, whole sign-off
     - +0.233 (flat)
     - 0
     - +0.135 / +0.015 (flat)
     - 0
     - 0, DRC and LVS pass
     - 268,734
     - mirror_drive_signoff
   * - shared delay per group, re-trim on extracted routes, final hold stage (first clean run, commit 5f79fee)
     - mirror_drive
     - GDS, whole sign-off
     - +0.248 (flat)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, DRC and LVS pass
     - 265,993
     - mirror_drive_clock_tree, mirror_drive_hold, signoff_clean
   * - SRAM outputs buffered near their load limit (clean run, commit 52c68ce)
     - mirror_drive
     - GDS, whole sign-off and release runs
     - +0.152 (flat)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, DRC and LVS pass
     - 265,910
     - signoff_clean
   * - every driver and SRAM input near a limit buffered, two hold rounds (commit ede03e7, release 1.0)
     - mirror_drive
     - GDS, whole sign-off and release runs
     - +0.152 (flat)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, DRC and LVS pass
     - 266,087
     - signoff_clean, mirror_drive_hold, release_1.0
   * - clock trees sized for power, cluster chains, gate delay behind the gates (commit 0bef97e, release 1.1)
     - mirror_drive
     - GDS, whole sign-off and release runs
     - +0.365 (flat)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, DRC and LVS pass
     - 258,459
     - mirror_drive_clock_power, mirror_drive_rebuilds, release_1.1
   * - ECO, the write-data flops' fifth leaf on the clock gate's output (development build)
     - mirror_drive_eco
     - GDS
     - +0.228 (flow)
     - 0
     - +0.197 / +0.072 (flow)
     - 0
     - 0, not run
     - 264,888
     - mirror_drive_eco
   * - ECO, new flops shared out over the chains with no buffer on long hops (development build)
     - mirror_drive_eco
     - ECO stage, stopped on an upsized start cell
     - -
     - -
     - -
     - -
     - -
     - -
     - mirror_drive_eco
   * - ECO, channel park (commit 0b3e70f, release 1.2)
     - mirror_drive_eco
     - GDS, whole sign-off and release runs
     - +0.219 (flat)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0, DRC and LVS pass
     - 264,893
     - mirror_drive_eco, release_1.2
   * - Fill, decap rows and the kit's fill script on every layer (development build)
     - mirror_drive_eco
     - fill, density deck
     - +0.003 (flat, with fill)
     - 0
     - +0.145 / +0.038 (flat, with fill)
     - 0
     - density: Metal2 to Metal5 and TopMetal2 under their minimum
     - 264,893
     - fill
   * - Fill, decap rows and the flow's density fill on the metals (development build)
     - mirror_drive_eco
     - fill
     - -0.098 (flat, with fill)
     - -0.098
     - +0.152 / +0.044 (flat, with fill)
     - 0
     - not run
     - 264,893
     - fill
   * - Fill, as above with the fill kept from clock nets and near-critical nets (development build)
     - mirror_drive_eco
     - fill, density deck, own checks
     - +0.193 (flat, with fill)
     - 0
     - +0.138 / +0.039 (flat, with fill)
     - 0
     - density: Metal2, Metal3 and one Metal3 window under their minimum
     - 264,893
     - fill
   * - Fill, release 1.3 run of record (commit acf45a4)
     - all three
     - fill, whole sign-off and release runs
     - +0.219 (flat), +0.193 (flat, with fill)
     - 0
     - +0.135 / +0.032 (flat), +0.138 / +0.039 (with fill)
     - 0
     - 0 router violations; DRC and LVS pass; density: three rules open
     - 264,893
     - fill, release_1.3
   * - Release 1.4 run of record (commit 5174573)
     - all three
     - the project's fill rules, the ECO again with its repairs held off release 1.1 nets, whole sign-off and release runs
     - +0.193 (flat), +0.149 (flat, with fill)
     - 0
     - +0.135 / +0.032 (flat), +0.147 / +0.048 (with fill)
     - 0
     - 0 router violations; DRC with the density rules and LVS pass
     - 264,910
     - fill, mirror_drive_eco, release_1.4
   * - Release 1.5 ECO, first complete build (development, 8401c25 before its last fixes)
     - mirror_drive_eco
     - crossing mend in the ECO, hold stage
     - -0.046 (flow, core reset recovery into ``bist_go_reg``)
     - -0.046
     - +0.200 / +0.087 (flow)
     - 0
     - 0 router violations
     - 265,100
     - mirror_drive_eco (G10)
   * - Release 1.5 ECO, development build of 8401c25
     - mirror_drive_eco
     - whole sign-off, own checks
     - +0.347 (flat), +0.307 (flat, with fill)
     - 0
     - +0.135 / +0.032 (flat)
     - 0
     - 0 router violations; sign-off passed every check but ``record``, whose endpoint counts were then recorded; strict antenna deck not run
     - 265,124
     - mirror_drive_eco, release_1.5
   * - Release 1.5 run of record (commits 8401c25 to 8f36021)
     - all three
     - the ECO with the crossing mend and the diode fix (G12), whole sign-off and release runs
     - +0.347 (flat), +0.307 (flat, with fill)
     - 0
     - +0.135 / +0.032 (flat), +0.147 / +0.048 (with fill)
     - 0
     - 0 router violations; release runs of all three and the partition's run pass, DRC with the density rules and LVS; the release top's run without ``--release`` killed for want of memory
     - 265,124
     - release_1.5

The first clean run failed sign-off on one SRAM output's load (64.08 fF against 64 fF). The run of 52c68ce gave SIGNOFF PASS, but a fresh build of that commit stopped in the flow, and the builds of 4220941 and 2a6fdd6 stopped at the hold stage's margin and failed on four open nets. The run of record, of ede03e7, gave SIGNOFF PASS on both levels and on their release runs (``signoff_clean``).

``excerpts/8f36021/`` holds the release 1.5 top's clock, flat timing and port path reports from its own checks on the final database, with and without the fill, the density of its filled GDS, and the sign-off lines of the release 1.5 run of record, among them both tops' runs without ``--release`` and the hand-off manifest, made afterwards on the same build at 4d319cf and 962ad1e. The other files in ``excerpts/`` come from the release 1.4 run of record, commit 5174573, and give the release 1.1 top's own checks and every level's sign-off, release and hand-off lines. ``excerpts/mirror_drive_eco/`` holds the release 1.4 top's clock, flat timing and port path reports of the same run, ``excerpts/mirror_drive_eco_fill/`` and ``excerpts/mirror_drive_fill/`` the clock and flat timing reports of both tops on the parasitics with the fill, and ``excerpts/density_mirror_drive_eco.txt`` and ``excerpts/density_lane_quad.txt`` the density of every layer and window of the release 1.4 top and of the partition alone. ``excerpts/acf45a4/`` keeps the same files of the release 1.3 run of record, and ``excerpts/0b3e70f/`` those of the release 1.2 run of record. ``scripts/write_excerpts.sh`` wrote all of them from their run's build and saved logs. ``excerpts/0bef97e/`` keeps the files of the release 1.1 run of record, ``excerpts/ede03e7/`` those of release 1.0, whose full build and kit paths were rewritten afterwards by the rule that the script now applies (relative to the checkout, ``build/`` and ``$PDK_ROOT``), and ``excerpts/c48d20b/`` the same lines of the first signed-off layouts. The pictures in ``images/`` are written by ``make images``: the release top's from the release 1.5 run of record, the others from the final layouts' pictures of the release 1.2 run, which later releases share, all without fill, and ``images/fill_east_metal2.png`` from the release 1.4 top's filled GDS.
