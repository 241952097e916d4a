Fill and density
================

Release 1.3 added fill to every level after its final stage (the fill plan, ``doc/fill.rst``), and release 1.4 draws the metal fill with the project's own fill rules (``flow/fill_rules.json``), so that the release top meets every density rule of the kit. The final databases of the partition and the release 1.1 top are unchanged, and the fill is a stage of its own with a database and a GDS. This record gives the attempts of both releases, the density before and after, the timing and clock figures with and without the fill, and what was and was not run.

Release 1.4
-----------

Release 1.3 left global Metal2 at 30.48% and Metal3 at 32.80%, and the Metal3 window at (1850, 2850) um at 24.44%, because its fill shapes, 2 x 5 um at 1.0 um from every wire, needed 4 um between two routes, and the levels' routes leave gaps of a few tracks. The project's rules use the kit's 0.42 um from drawn metal and shapes from 3 x 5 down to 1 x 2 um (fill plan, Fill shapes). Each try was judged on the filled databases, by ``scripts/density_windows.py`` on the filled GDS of the top and of the partition alone, and by the own flat timing and clock report on the parasitics with the fill as grounded metal (``scripts/fill_extract.tcl``), before the run of record. All three ran on development builds, try 1 on the release 1.2 ECO database and tries 2 and 3 on the release 1.4 ECO database.

.. list-table::
   :header-rows: 1

   * - Try
     - Top, global Metal2 / Metal3 / Metal4 / Metal5
     - Top, lowest and highest window
     - Partition alone, Metal2 / Metal3
     - Flat setup with the fill, ``func``, slow
   * - 1. Project rules, 1.2 um between fill shapes, guard of 2 and 1 um
     - 37.12 / 38.99 / 41.82 / 48.11%
     - Metal2 30.69% at (400, 0), Metal5 55.83% at (0, 2800)
     - 32.18 / 35.81%
     - +0.176 ns (release 1.2 ECO, +0.219 ns without fill)
   * - 2. 1.0 um between fill shapes
     - 39.10 / 41.21 / 43.91 / 52.08%
     - Metal2 31.71% at (400, 0), Metal5 57.26% at (0, 2800)
     - 32.84 / 36.61%
     - +0.125 ns (+0.193 ns without fill)
   * - 3. As 2, near-critical nets with 3 and 2 um of room, as in the run of record
     - 38.99 / 41.05 / 43.75 / 52.00%
     - Metal2 31.45% at (400, 0), Metal5 57.26% at (0, 2800)
     - 32.77 / 36.53%
     - +0.149 ns (+0.193 ns without fill)

Try 1 met every density rule, but a test layout (``make test-fill-gaps``) showed that its 1.2 um between fill shapes leaves gaps of 1.84 um in a bus of single wires empty, since the density fill trims each free area within that space of another. Try 2 fills them and raised every metal by 2 to 4 points. Its grounded fill took the worst flat path, the recovery path of the core reset's buffer chain into ``u_control.u_register_bridge.held_rdata[15]_reg``, from +0.193 to +0.125 ns. Every net of that path was guarded, with no fill within 2 um on its own layer, so the loss came from fill beyond the guard's room, about 5 ps on each of its 14 buffer stages. Try 3 gives the near-critical nets 3 um and 2 um, which took that path back to +0.149 ns for 0.1 point of density. The figures of the run of record are in the release 1.4 record.

.. image:: images/fill_east_metal2.png

The picture shows Metal2 (blue) and its fill (red) over 60 x 60 um of the top's east band at (2000, 1500) um, from the run of record's filled GDS (``make images``): 3 x 5 um shapes in the open area, and 1 x 5 and 1.5 x 5 um shapes between the routes on the left and between the short line ends.

Release 1.3
-----------

Starting point
^^^^^^^^^^^^^^

The kit's density deck on the release 1.2 top's unfilled GDS (``build/mirror_drive_eco/6_final.gds``) gave these global figures, with 148 markers in all (18, 30, 19, 19 and 54 windows under 25% on Metal1 to Metal5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Kit's global limits
   * - Activ
     - 30.79%
     - 35% to 55%
   * - GatPoly
     - 23.62%
     - 15% or more
   * - Metal1
     - 24.65%
     - 35% to 60%
   * - Metal2
     - 19.76%
     - 35% to 60%
   * - Metal3
     - 22.16%
     - 35% to 60%
   * - Metal4
     - 22.76%
     - 35% to 60%
   * - Metal5
     - 9.73%
     - 35% to 60%
   * - TopMetal1
     - 14.27%
     - 25% to 70%
   * - TopMetal2
     - 13.66%
     - 25% to 70%

Most of the top's rows hold only fill cells (3.03 mm2 of ``sg13g2_fill_*`` against 0.26 mm2 of logic), whose 37% Activ and 23% Metal1 set the floor, and fill shapes cannot reach between a row's rails. The free area outside every instance is 0.72 mm2 of the 9.67 mm2 die.

Attempts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Attempt
     - Metal2
     - Metal3
     - Other rules
   * - 1. Decap cells in the rows, the kit's fill script on every layer (``filler.py`` with its default spacings)
     - 30.51%
     - 30.08%
     - Metal4 34.03%, Metal5 29.00%, TopMetal2 24.26%; 23 windows under 25% on Metal2 to Metal4
   * - 2. Decap cells, the flow's density fill on the metals, the kit's script on Activ and GatPoly, fill kept from clock nets and from nets of paths under 1.0 ns of slack, as in the run of record
     - 30.48%
     - 32.80%
     - one Metal3 window of 24.44% at (1850, 2850) um; every other rule met (30.51%, 32.82% and 24.56% before the fill kept clear of the keep-out's edge and the partition's edge bands)
   * - 3. As 2, then the kit's metal script over what the density fill left, on the top only
     - 31.74%
     - 33.64%
     - every other rule met; the kit's script does not keep the timing guard, and this fill was not timed

Attempt 2 is the release's fill. Attempt 3 gives the best Metal2 and Metal3 figures and meets the window rule, but it draws the kit's squares beside the clock nets and the near-critical nets that attempt 2 keeps clear, and without that guard the density fill alone took flat setup to -0.098 ns (below). It also costs 13 minutes of the kit's script on each top. It was therefore not taken, and the window rule stands in the pending list with attempt 2's figure. Metal2 and Metal3 are the levels' main signal layers. In the top's nearly empty east band (x from 1850 um), long vertical Metal2 routes (for example ``quad_bist_fail[1]`` and ``net7489``) and horizontal Metal3 routes to the DAC pins run every few microns, and the fill keeps 1 um from each (0.42 um and a fixed grid with the kit's script), so the fill there reaches about 24% on Metal2 in an 800 um window where drawn Metal2 is 2.7%. In the partitions Metal2 is 29.5% and Metal3 33% after fill. The rules that stay unmet stand in ``signoff/pending`` with these figures.

Timing with the fill
^^^^^^^^^^^^^^^^^^^^

The metal fill is in the databases as OpenROAD fill shapes, which OpenRCX does not read. The sign-off command's extraction of the release 1.1 top gave 301.726 pF over all nets in the slow SPEF both for the unfilled database of release 1.2's run of record and for the filled one of release 1.3's, so its timing leaves the fill out. ``scripts/fill_extract.tcl`` adds the metal fill of each level's GDS to a copy of its database as the shapes of a grounded net, which OpenRCX counts. A test plate of 5 um on Metal4, 0.5 um beside a 706.6 um segment of ``net1862`` in the partition, took that net from 75.96 to 97.03 fF as a grounded special net, and by nothing as an obstruction or a signal-type special net. Without the fill shapes, the copy gives exactly the final stage's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Without fill
     - Kit's script on every layer
     - Density fill, no guard
     - Release fill (attempt 2)
   * - flat setup, ``func``
     - +0.219 ns
     - +0.003 ns
     - -0.098 ns
     - +0.193 ns
   * - flat hold, fast
     - +0.032 ns
     - +0.038 ns
     - +0.044 ns
     - +0.039 ns
   * - core insertion
     - 4.629 ns
     - 4.732 ns
     - not run
     - 4.639 ns
   * - core skew, the top's own leaf spread
     - 0.323 ns, 0.223 ns
     - 0.335 ns, 0.290 ns
     - not run
     - 0.323 ns, 0.251 ns

The worst path in each case runs from ``beat_valid_reg`` to ``lk_data[37]_reg``. With the density fill and no guard its data path took 0.318 ns longer, spread over the long nets of ``place3865``, ``place3863``, ``_4144_`` (an ``nand2_1`` driving 0.19 pF) and ``place3080`` (0.46 pF). The guard keeps fill 2 um from clock nets and from the nets of paths under 1.0 ns of setup slack, and 1 um on the layers above and below. The figures of the release fill at every mode and corner are in the release record.
