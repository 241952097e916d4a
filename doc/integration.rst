Integration notes
=================

The lane partition ``lane_quad`` is hardened once and placed four times in the top, as ``u_quad0`` to ``u_quad3``. Its link inputs arrive on the west edge from the top's launch registers, and its codes leave on the east edge to the top's capture registers. The one clock port, ``clk``, carries the top's core clock. You receive both levels as layouts, netlists, parasitics and constraints, and the partition also as an abstract and timing views.

Unless a figure names another run, it was measured in the sign-off run of record of commit 0bef97e, which is release 1.1. Release 1.2 is an ECO of the top that adds the ``CHANNEL_PARK`` register, release 1.3 adds fill, release 1.4 new fill rules and release 1.5 a change to the crossings between clock domains. The sections of each release say what it changes for you.

Hand-off views
--------------

``make handoff`` builds the partition to its views, then the top on those views, and copies every view into ``build/handoff/``. It then writes ``MANIFEST.txt`` with the size and SHA-256 of each file, the commit and whether the checkout had local changes, the tool versions and the date, and ``SHA256SUMS`` for ``sha256sum -c``. The step fails and leaves the last hand-off in place if any view is missing or empty.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
   * - ``lane_quad/lane_quad.gds``
     - partition layout, with the kit's cells and SRAMs, decap cells in its rows and its fill (section Fill and density)
   * - ``lane_quad/lane_quad.lef``
     - abstract, VDD and VSS pins on TopMetal1, signal pins on Metal3
   * - ``lane_quad/lane_quad_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views from the routed layout and its parasitics, one corner per session, with no driving cell on ``clk``
   * - ``lane_quad/lane_quad.v``
     - partition netlist with the decap cells, without fill cells
   * - ``lane_quad/lane_quad_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - partition parasitics, read at the top with ``read_spef -path u_quad<k>``, extracted without the fill as the sign-off command extracts
   * - ``lane_quad/lane_quad_<corner>.grounded_fill.spef``
     - partition parasitics with its metal fill as grounded metal, at ``slow``, ``typ`` and ``fast``
   * - ``lane_quad/lane_quad_<mode>_<corner>.sdc``
     - stand-alone partition constraints with the port budgets, for ``func`` and ``shift`` at ``slow``, ``typ`` and ``fast``
   * - ``lane_quad/lane_quad_port_budgets.csv``
     - the port budgets as the sign-off configuration gives them
   * - ``mirror_drive/mirror_drive.gds``
     - top layout with its fill, with the filled partitions' layouts read in
   * - ``mirror_drive/mirror_drive.lef``
     - abstract of the die, 2,650 x 3,650 um, with the keep-out cut out of its outline, VDD and VSS pins on TopMetal2, signal pins on Metal2 and Metal3, obstructed on Metal1 to TopMetal2 outside the keep-out and inside it only over the top's TopMetal2 supply shapes
   * - ``mirror_drive/mirror_drive_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views from the routed layout, its parasitics and the partition's views of the same corner, one corner per session, with no driving cell on ``core_clk``, ``ts_clk`` or ``hclk``
   * - ``mirror_drive/mirror_drive.v``
     - top netlist with the decap cells, with the four partitions as instances of ``lane_quad``
   * - ``mirror_drive/mirror_drive_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - top parasitics, extracted without the fill as the sign-off command extracts
   * - ``mirror_drive/mirror_drive_<corner>.grounded_fill.spef``
     - top parasitics with its metal fill as grounded metal, at ``slow``, ``typ`` and ``fast``
   * - ``mirror_drive/mirror_drive_<mode>_<corner>.sdc``
     - stand-alone top constraints, for ``func`` and ``shift`` at ``slow``, ``typ`` and ``fast``

The top's abstract is checked against its final database when it is written (``scripts/check_abstract.tcl``): the die size, every port with its direction, layer and shapes, the outline, and the obstructions in and around the keep-out as Keep-out describes them. The check fails on an abstract that obstructs the keep-out, such as the one in release 1.1's hand-off. The timing views leave out the constraints' 5% derate, so you apply your own. In the top's views the ``max_clock_tree_path`` of ``core_clk`` leaves out the partitions' own clock tree and reads below the minimum (2.939 against 3.975 ns at the slow corner). Balance your clock against the top's core insertion instead, which is 3.996 to 4.312 ns at the slow corner, midway between the early and late arrivals and without a driving cell (``build/mirror_drive/reports/6_views.clock_core_slow_mid.txt``, written with the views from the layouts of the sign-off run of record).

The SDC files need nothing but an STA tool. ``make handoff-sdc`` writes them from the flow's constraints on the final layouts, with each port budget resolved to the ``-reference_pin`` of the register nearest its clock's mean arrival, as sign-off resolves it. That register differs between corners, so read each file with its own corner's Liberty and SPEF, and read the cells' Liberty from ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, which sign-off reads. ``make own-handoff-sdc-lane_quad own-handoff-sdc-mirror_drive`` times every file in plain ``sta`` on the netlist and fails unless each endpoint's setup and hold slack is within 0.001 ns of the slack that the flow's constraints give on the database. For flat timing, read both netlists with the top linked, the top's SPEF, and the partition's SPEF once for each instance. ``scripts/flat_timing.tcl`` and ``scripts/port_paths.tcl`` do this, one corner and mode per session.

Release 1.2
-----------

Release 1.2 changes the top by an ECO on its release 1.1 layout (``doc/eco.rst``) and leaves the partition as it was. Its views are in ``build/handoff/mirror_drive_eco/`` with the same file names as release 1.1's in ``build/handoff/mirror_drive/``, and ``ID`` reads 0x4D440002 where release 1.1 reads 0x4D440001.

.. list-table::
   :header-rows: 1

   * - View
     - After the ECO
   * - partition views, port budgets and partition SPEF
     - keep: unchanged
   * - top LEF
     - take again for the keep-out notch, which both tops' abstracts now have; the pins and size equal release 1.1's (``make handoff`` compares them)
   * - top GDS, netlist and SPEF
     - take again: 372 cells and 819 nets were added or rerouted
   * - top Liberty
     - take again: the core insertion at the slow corner stays 4.312 ns midway, but the timing arcs of the new registers and read path are new
   * - stand-alone SDC
     - take again with the other views, although their constraints are those of release 1.1, because each file names the reference pins of the layout it was written on
   * - pins, outline, supply grid, keep-out and placement of the partitions
     - keep: the sign-off of release 1.2 holds the pins, pin order, outline and every placed cell of release 1.1 unchanged
   * - scan chains
     - the top's four core chains are 414, 413, 413 and 413 flip-flops long and the fabric chain 393, so take the new netlist for your test patterns

Release 1.3
-----------

Release 1.3 adds fill to both levels and both tops after their final stages (section Fill and density) and changes nothing else. The final databases, and with them the LEF, Liberty, SPEF and SDC files, are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - View
     - After the fill
   * - GDS of the partition and of both tops
     - take again: decap cells in the rows and fill on datatype 22, the partition's fill inside each ``lane_quad`` of the tops
   * - netlists
     - take again: they now list the decap cells (212,334 in the top, 9,815 in each partition), which hold transistors, so that an LVS of the whole chip finds them; the logic is unchanged
   * - LEF, Liberty, SPEF, SDC and port budgets
     - keep: unchanged, the SPEF still without the fill

Release 1.4
-----------

Release 1.4 draws the metal fill of both levels and both tops with the project's fill rules (section Fill and density), and builds the top's ECO again from the same release 1.1 layout with its repairs kept to the ECO's own nets (``doc/eco.rst``). The function, the pins and ``ID`` (0x4D440002) are those of release 1.2. The partition's and the release 1.1 top's final databases, and with them their LEF, Liberty, SPEF and SDC files, are unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
   * - GDS of the partition and of both tops
     - take again: the metal fill is denser, at 0.42 um from drawn metal
   * - the release top's netlist, SPEF, Liberty and SDC
     - take again: the ECO placed 378 cells where release 1.2 placed 372, and routed them anew
   * - the release top's LEF
     - take again, written from the new database: its pins equal release 1.1's, which ``make handoff`` compares
   * - ``*.grounded_fill.spef`` of each level
     - new: parasitics with the metal fill as grounded metal (section Fill and density)
   * - scan chains
     - unchanged lengths: 414, 413, 413 and 413 flip-flops in the core chains and 393 in the fabric chain, but take the new netlist for your test patterns

Release 1.5
-----------

Release 1.5 changes the release top's function in one respect: the registers that one clock domain reads from another are no longer cleared by the other domain's reset (``doc/eco.rst``, section Crossing registers and resets). A fabric reset that falls at the end of a calibration load now either aborts the load or completes it with every word as written, and a register write that it cuts takes effect in full or not at all (interface specification, Clocks and resets). The register request crosses through one more core stage, so a register access may take one more wait state. The interface specification's AHB-Lite slave section gives the bound. ``ID`` still reads 0x4D440002, so software cannot tell release 1.5 from releases 1.2 to 1.4 by it. The partition and the release 1.1 top are unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5
   * - the release top's GDS, netlist, SPEF, Liberty and SDC
     - take again: the ECO adds a synchronizer flip-flop and 16 tie cells and routes the changed reset nets anew
   * - the release top's LEF
     - take again, written from the new database: its pins equal release 1.1's, which ``make handoff`` compares
   * - scan chains
     - one more flip-flop in a core chain: 414, 414, 413 and 413 flip-flops in the core chains, 393 in the fabric chain
   * - the partition's and the release 1.1 top's views
     - unchanged

Partition port budgets
----------------------

Every port path of the partition is registered at both ends, and both registers stand at the partition's edge. The top's link launch registers (E2) sit at the west pins, and the partition captures the link (E3) right behind them. The partition's code registers (E9) sit at the east pins, and the top captures the codes (E10) right beside them. Reset and BIST start come from registers of the top's control logic, and the BIST result leaves from registers of the partition. A port path is therefore a clock-to-output, a short route and a setup, completed in one cycle. The budgets give the outside and the inside half of the period each. One set of budgets serves all four instances.

The delays count from the mean clock arrival at the partition's registers. The constraints set them with ``at_mean_arrival``, which refers to the ideal clock before the tree is built and to a register at the mean arrival after it. The top balances its launch and capture registers against the same arrival (see Clocking the partition).

.. list-table:: Port budgets (ns, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` max / min
     - ``shift`` max / min
   * - ``lk_valid``, ``lk_load``, ``lk_first``, ``lk_data``
     - in
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``rst_n``, ``bist_start``
     - in
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``scan_in``
     - in
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``cd_strobe``, ``cd_code``
     - out
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``bist_done``, ``bist_fail``
     - out
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``scan_out``
     - out
     - 5.0 / 0.0
     - 20.0 / 0.0
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1

An input's maximum means that your path, from the clock at the launch register to the partition's pin, must end within 5.0 ns (20.0 ns in shift) at the slow corner with 5% derate. The minimum of 0.0 ns means that the partition closes hold by itself even for an input that changes at the clock edge, so you need no delay on these paths. An output's maximum leaves you 5.0 ns from the pin to the setup of your capture register, and the partition reaches the pin within the rest of the cycle less the 0.3 ns setup uncertainty. The minimum of 0.0 ns promises only that an output does not change before the clock edge, so you close hold at your capture registers with the partition's clock-to-output as the margin.

``rst_n`` is timed as recovery and removal against the same budget. In ``shift`` the scan ports may come from pins on the far side of the top, which the 20 ns budget covers. The inputs are driven by ``sg13g2_buf_4`` and the clock port by ``sg13g2_buf_8``, the buffer of the top's row tap. Each output is loaded with 20 fF, a short route to one register.

The inside share was measured in flat timing of both levels with extracted parasitics and 5% derate (``make own-port-paths``). For an input it runs from the first pin inside the partition to its register's data pin, and for an output from the clock pin of the partition's register to the driver of the port's net. The net that crosses the edge is given apart, because its wire lies on both levels. Each range spans the early path at its low end and the late path at its high end, over all pins of the group.

.. list-table:: Inside share of the link and code ports in ``func`` (ns)
   :header-rows: 1

   * - Instance
     - ``lk_*`` slow
     - ``cd_*`` slow
     - ``lk_*`` fast
     - ``cd_*`` fast
     - Crossing net of ``lk_*``, slow
   * - ``u_quad0``
     - 0.008 to 0.484
     - 0.512 to 1.322
     - 0.007 to 0.174
     - 0.200 to 0.466
     - up to 0.828
   * - ``u_quad1``
     - 0.008 to 0.484
     - 0.507 to 1.381
     - 0.007 to 0.174
     - 0.199 to 0.484
     - up to 0.860
   * - ``u_quad2``
     - 0.008 to 0.485
     - 0.508 to 1.306
     - 0.007 to 0.174
     - 0.200 to 0.462
     - up to 0.881
   * - ``u_quad3``
     - 0.008 to 0.484
     - 0.501 to 1.322
     - 0.007 to 0.175
     - 0.199 to 0.466
     - up to 0.829

Each side has 4.7 ns of the cycle at the slow corner (5.0 ns less the 0.3 ns uncertainty). An input uses at most 1.37 ns of it ahead of its register's setup, even with the whole crossing net counted inside. An output uses at most 1.49 ns, which is the 1.381 ns above plus 0.11 ns for the latest register's clock after the mean arrival. The crossing net of a code output adds at most 0.036 ns. The same run found a worst setup slack of 6.641 ns on these paths (``u_quad1/cd_strobe``, ``func``, slow) and a worst hold slack of 0.079 ns (``u_quad0/lk_valid``, ``func``, fast). ``shift`` gives the same hold slacks within 0.001 ns and 30 ns more setup slack.

Clocking the partition
----------------------

The top's row tap drives the partition's ``clk`` pin through a short chain of two buffers beside the pin. That pin is a root of the top's core tree whose sinks are taken to arrive one partition insertion after it. The top reads that insertion from the slow timing view, midway between its shortest and longest clock tree path (1.278 ns), and balances every other root of the core tree against it, so that the top's registers and the partition's registers arrive together. Both ends of each link and code path therefore share the row tap.

.. list-table:: Partition clock insertion from ``clk`` (ns)
   :header-rows: 1

   * - Corner
     - Timing view, clock tree path
     - Flat, late, each instance
     - Flat, late, mean
   * - slow
     - 1.165 to 1.391
     - 1.300 to 1.505
     - 1.392 to 1.394
   * - typ
     - 0.740 to 0.886
     - 0.823 to 0.952
     - 0.879 to 0.880
   * - fast
     - 0.498 to 0.600
     - 0.551 to 0.638
     - 0.588 to 0.589

The flat figures count from the output of the top's buffer that drives ``clk``, so they include the route to the pin and the real slew there, and lie about 0.1 ns above the view at the slow corner. The four instances agree within 0.002 ns. The typical row's flat figures come from a run of the port path report at that corner on the same layouts (``runs/excerpts/0bef97e/port_paths_func_typ.txt``), since the sign-off run covers the slow and fast corners only. From ``core_clk``, the partitions' registers arrive at 4.329 to 4.629 ns at the slow corner, and the core skew over all four instances and every SRAM is 0.345 ns against the specification's 0.6 ns (``make own-clock-report``).

Pins and supplies
-----------------

The partition's signal pins are on Metal3. The clock, reset, link and test inputs are on the west edge between 351 and 469 um from the bottom, with ``clk`` at 409.5 um, and the codes, BIST results and scan outputs are spread along the east edge. Its VDD and VSS pins are vertical TopMetal1 straps, 4 um wide at a 60 um pitch. The top connects them from its TopMetal2 straps by vias only.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - tile stream, with ``ts_clk`` at mid-height in a 300 um span
     - Metal3
   * - east
     - ``dac<L>_code`` and ``dac<L>_load``, four channels beside each row, channel 0 southmost
     - Metal3
   * - south
     - ``core_clk``, ``core_rst_n`` and ``flash`` at the centre, AHB-Lite on both sides of them, scan and test controls to the west, ``scan_out`` to the east
     - Metal2
   * - north
     - none
     -

The top's grid is a core ring and straps on TopMetal1 and TopMetal2. Its VDD and VSS pins are the horizontal TopMetal2 straps, 4 um wide at a 60 um pitch, which run across the die. The specification's 3% static IR drop is shared between the levels, because their drops add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``mirror_drive``
     - 2.0%
     - 0.115%
     - the sign-off ``ir`` check, with eight feed points on each net, two on each edge of the core ring
   * - ``lane_quad``
     - 1.0%
     - 0.017%
     - the partition's sign-off run, from ideal supplies at its pins

Keep-out
--------

The 250 x 250 um northeast corner of the top, from (2400, 3400) to (2650, 3650) um, is kept for the process monitor and its quiet supply. It holds no cell, row, pin, wire or via below TopMetal2, under a hard placement blockage and routing obstructions on every lower layer, and the floorplan check in CI holds the placed top to this. Only the top's VDD and VSS grid crosses it, on TopMetal2. You place the monitor there and bring its quiet supply on TopMetal1 or below, apart from the top's VDD and VSS. The last row's DAC pins stop short of the keep-out, and ``u_quad3`` clears it without moving aside.

The abstract has the keep-out as a notch. Its ``SIZE`` is the full die, and its outline on the ``OVERLAP`` layer is the die less the keep-out, an L of two rectangles, (0, 0) to (2650, 3400) and (0, 3400) to (2400, 3650) um. Metal1 to TopMetal2 are obstructed over the whole L. Inside the notch nothing is obstructed on Metal1 to TopMetal1, so your placer can put the monitor there and your router can draw its quiet supply there on those layers. On TopMetal2 the notch is obstructed only over the top's own supply shapes that cross it, which the views take from the final database. TopMetal2 between those shapes is open in the abstract, but the keep-out takes no signal routing on any layer, so keep your signals out of the notch. The rest of the die is obstructed on every layer, so the quiet supply must enter the notch across the die's north or east edge.

.. list-table:: TopMetal2 supply shapes in the keep-out (um)
   :header-rows: 1

   * - Net
     - Shape
     - From y
     - x
   * - VDD
     - straps, 4 wide
     - 3425.68, 3485.68, 3545.68 and 3605.68
     - 2400 to 2646.42
   * - VSS
     - straps, 4 wide
     - 3455.68, 3515.68 and 3575.68
     - 2400 to 2646.42
   * - VSS
     - core ring, 5 wide
     - 3637.08
     - 2400 to 2639.42
   * - VDD
     - core ring, 5 wide
     - 3644.08
     - 2400 to 2646.42

Antennas across the edge
------------------------

The abstract has no antenna data, so nets that cross the partition's edge can break the antenna rule in the assembled layout while the top's own check passes. The top's flow therefore places an ``sg13g2_antennanp`` beside each partition input and beside each gate that a partition output drives, before global routing. The kit's antenna deck passes most such nets, because it counts a driver that only a higher metal joins. A stricter copy of that deck runs on the top's GDS within ``make signoff``.

In the sign-off run of record the strict deck found no gate over a limit in the partition. In the top, no gate of a net that crosses the partition's edge is over a limit. Four gates of two nets inside the top stand over 200, within the 220 that may stand. Two stand at 209.1 on ``net3266``, driven by ``place3266`` (``sg13g2_buf_4``), which joins ``A_DIN[5]`` and ``A_DIN[21]`` of the field-buffer SRAMs ``u_buffer.g_sram[2]`` and ``u_buffer.g_sram[6]``. Two stand at 203.4 on ``u_receiver.g_row[3].row_address[1]``, at the input of the hold buffer ``hold7478``, with one diode. Every SRAM input counts the SRAM's own pin metal, which OpenROAD's antenna check leaves out, so the flow repairs those nets to a 15% margin.

Fill and density
----------------

Both levels and both tops carry their own fill, drawn after their final stages (``doc/fill.rst``). The rows hold decap cells in place of most fill cells, which the netlists list. The metals hold the flow's density fill with the project's fill rules: rectangles of 3 x 5 down to 1 x 2 um on Metal2 to Metal5, 0.42 um from drawn metal and 1.0 um from each other, 2 x 5 um on Metal1 at 1.0 um, and 5 x 10 um on the top metals. Activ and GatPoly hold the kit's fill squares and bars. The fill is drawn on datatype 22 of each layer, flat in each level's top cell, and it is floating.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill datatype
     - Top, global
     - Top, lowest window
     - Top, highest window
   * - Activ
     - 1/22
     - 35.68%
     - 33.56% at (800, 1600)
     - 37.46% at (1850, 2000)
   * - GatPoly
     - 5/22
     - 24.59%
     - 19.88% at (0, 800)
     - 32.95% at (1850, 1600)
   * - Metal1
     - 8/22
     - 37.41%
     - 35.45% at (1850, 2850)
     - 39.93% at (1850, 1200)
   * - Metal2
     - 10/22
     - 38.99%
     - 31.45% at (400, 0)
     - 47.79% at (1850, 2400)
   * - Metal3
     - 30/22
     - 41.05%
     - 34.46% at (800, 0)
     - 46.73% at (1850, 800)
   * - Metal4
     - 50/22
     - 43.75%
     - 35.15% at (400, 0)
     - 51.89% at (1850, 800)
   * - Metal5
     - 67/22
     - 51.99%
     - 45.55% at (400, 0)
     - 57.26% at (0, 2800)
   * - TopMetal1
     - 126/22
     - 33.93%
     - 31.11% at (1850, 2850)
     - 36.05% at (0, 2800)
   * - TopMetal2
     - 134/22
     - 38.43%
     - 35.98% at (1850, 2800)
     - 39.32% at (400, 0)

The figures come from ``scripts/density_windows.py`` (``make density-report``), run on the release 1.4 top's filled GDS of the run of record after that run, with the windows of 800 x 800 um placed as the kit's density deck places them and given by their lower-left corner in um. The kit's global limits are 35% to 55% for Activ, 15% or more for GatPoly, 35% to 60% for Metal1 to Metal5 and 25% to 70% for the top metals, and its window limits 25% to 65% for Activ and 25% to 75% for Metal1 to Metal5. Every layer and window meets them, and the kit's density deck in the release top's sign-off gave the same global figures. Activ (35.68%) and Metal1 (37.41%) hold the least margin, and both come from the rows' cells and decaps, which your fill cannot raise inside the block's outline.

The chip's fill may add nothing inside the block's outline except in the keep-out, where you place the monitor. The block's fill keeps 1 um inside its die's edge, 1 um from the keep-out on the metals and 1.5 um on Activ and GatPoly, so your shapes beside the block and in the keep-out need only the kit's usual spacing. The cells of the rows that end at the keep-out's west edge reach 0.24 um into it with NWell and 0.07 um with pSD, from y = 3398 to 3633 um. Keep your monitor's wells and devices the kit's spacing away from that band. Inside each partition the fill keeps 1 um inside its core, so the bands along the partition's south and north edges, which its abstract leaves open, hold no partition fill.

The plain SPEF files in the hand-off are extracted without the fill, as the sign-off command extracts, and they are the ones that the sign-off figures and the timing views come from. Each level also comes with parasitics of its metal fill as grounded metal (``*.grounded_fill.spef``, from ``scripts/fill_extract.tcl``). In these each net's coupling to the fill is part of its capacitance to ground, and the files hold the same nets as the plain ones. Grounded fill is pessimistic for setup and for the clock's insertion, since the kit's fill floats. Use them as a bound on the fill's effect, for setup and for clock insertion and skew, and take the plain files for hold and for anything that must match the sign-off figures. The release record gives flat timing, the clock report and clock slew on both. The fill keeps 2 um from every clock net on its layer and 1 um on the layers above and below, and 3 um and 2 um from the nets of paths with less than 1.0 ns of setup slack.

Changes that need a new sign-off
--------------------------------

Do not change any of the following without signing off again at the level concerned and flat:

* the partition's layout, abstract or timing views, or its placement (all four instances in R0 at the same x, with 40 um channels)
* the top's core clock tree, in particular the row taps and the two buffers before each ``clk`` pin, whose balance depends on the partition's 1.278 ns insertion
* the link launch and code capture registers beside the partition's pins, and the antenna diodes at its edge
* the port budgets or the constraints of either level
* the supply grid, its feed points and the connections to the partitions' TopMetal1 pins
* the keep-out, beyond adding the monitor and its quiet supply below TopMetal2
* the fill, or any layout change after it, without new extraction with the fill and flat timing
