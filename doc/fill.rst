Fill
====

Every level gets fill after its final stage, so that the top's GDS meets the kit's density rules. The final databases stay as they were built (``6_final.odb``), and the fill is a stage of its own, ``6_fill``, with a database and a GDS of its own. ``make fill`` builds it for the partition, the release 1.1 top and the ECO top, and the sign-off configurations read ``6_fill.odb`` and ``6_fill.gds``.

Density rules
-------------

The kit's density deck judges the whole layout and every window of 800 x 800 um, stepped by 400 um, on the layers below. The figures are the deck's own, read from its rule file.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Each window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - 15% or more
     - not judged
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1, TopMetal2
     - 25% to 70%
     - not judged

Only the ECO top's configuration turns these rules on, because its GDS holds the filled partitions and the SRAMs, so every window of the block is judged there. The partition is not judged alone, because its TopMetal2 is drawn by the top, and the release 1.1 top keeps the configuration with which it was released.

Why the rows take decap cells
-----------------------------

The rows of both levels are closed with the kit's fill cells, and most of the top's rows hold nothing else (3.03 mm2 of fill cells against 0.26 mm2 of logic). A fill cell holds 37% Activ and 23% Metal1. A decap cell of the same sites holds 49% Activ and 59% Metal1. Fill shapes cannot raise the rows instead, because the kit's fill shapes need 1.1 um from GatPoly and 1 um from NWell edges for Activ, and 0.42 um from drawn metal for Metal1, and the 3.78 um row between its two rails leaves room for at most one line of 1 um Metal1 squares.

The fill stage therefore swaps each 4-site fill cell for a 4-site decap cell, and each 8-site fill cell for a 7-site decap cell and a new 1-site fill cell. A decap's Metal1 plates run from edge to edge, so a fill cell keeps its place wherever a routed Metal1 shape or a Via1 lies within the cell or within 0.3 um of its sides. Only fill cells change. No logic cell, clock cell or wire is touched, and the swap adds no connection but the supplies. The stage writes a netlist with the decap cells (``6_fill.v``) for the hand-off, so that an LVS of the chip finds their transistors. The final stage's netlist, without them, stays the one that the flow and the own checks read.

Fill shapes
-----------

The metals are filled in the database by the flow's density fill (OpenROAD's ``density_fill``) with the project's own fill rules, ``flow/fill_rules.json``, after the decap swap. The figures come from the kit's layout rules (SG13G2 Layout Rules, the sections Metal(n):filler, TopMetal1:filler and TopMetal2:filler), as the kit's KLayout decks apply them in the sign-off command's ``drc``: a Metal1 to Metal5 fill shape is 5.0 um wide at most (MnFil.a2) and keeps 0.42 um from drawn metal of its layer (MnFil.c), both in the main rules, and it is 1.0 um wide at least (MnFil.a1) and keeps 0.42 um from other fill (MnFil.b), in the extra rules, which the sign-off command runs on the top outside a release (the logs of the release 1.3 run of record list each of these rules as run). The rule figures file of the kit's main deck also holds 2.0 um and 0.6 um for the smallest width and the space between fill shapes, but no deck that the sign-off command runs applies these two. TopMetal1 and TopMetal2 fill is 5 um wide at least and 10 um at most, and keeps 3 um from other fill and from drawn metal.

The density fill tiles each free area of a layer, that is the layer less its drawn shapes grown by the room to other shapes, with the first shape of the layer's list on a fixed pitch from the area's lower-left corner and keeps whole shapes only. It then takes the area left, less the placed shapes grown by the space between fill shapes, and tiles it with the next shape, and so on down the list. Each shape's longer side lies in the layer's preferred direction.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, in order (um)
     - Between fill shapes
     - To other shapes
     - Reason
   * - Metal2 to Metal5
     - 3 x 5, 2 x 5, 1.5 x 5, 1 x 5, 1 x 2
     - 1.0 um
     - 0.42 um (MnFil.c)
     - the routes leave gaps between wires a few tracks wide; a shape of the kit's smallest width, 1 um, fills a gap of 1.84 um between two wires, and the list steps down so that each gap takes the widest shape that fits, and 1 x 2 fills the short pockets between line ends and vias
   * - Metal1
     - 2 x 5
     - 1.2 um
     - 1.0 um
     - the cells' abstracts hold no obstruction for their inner Metal1, which the GDS draws, so Metal1 fill keeps the wider room; Metal1 meets its density from the rows' cells and decaps
   * - TopMetal1, TopMetal2
     - 5 x 10
     - 3.0 um (TMnFil.b)
     - 4.9 um
     - both layers meet their 25% with margin from the supply grid and this fill, so the fill keeps clear of the straps by more than the kit's 3 um

The space between fill shapes sets the highest density. An open area takes 3 x 5 um shapes on a pitch of 4 x 6 um, 62.5% of its area, under the kit's 75% for a window and 60% for a layer, since a window or a layer also holds routed areas with less. Between routes the shapes line up along the gap at a pitch of 6 um, 83% of the gap's length. A 1 um shape needs 1.84 um between two wires (1 um of fill and 0.42 um on each side). The density fill also trims each free area by the space between fill shapes wherever another free area lies within that space, and the free area beyond a wire of 0.2 um lies 1.04 um away. The space is therefore 1.0 um and not more, so that a gap of 1.84 um in a bus of single wires keeps its width. With 1.2 um, the same check gave no shape to the gaps of 1.84 um in a bus, a shape to those of 2.16 um, and only 1 um shapes to those of 2.5 um. The check ``make test-fill-gaps`` runs the density fill with these rules on a test layout of Metal2 wires 60 um long and requires each gap to take the widest shape that fits (gaps of 1.84 to 4 um, in buses and between walls of wires at the routing pitch). The platform's fill rules, with 2 x 5 um shapes at 1.0 um of room, which release 1.3 used, fill none of these gaps and fail it. A via's enclosure and a wire's end count as drawn metal, and the room is grown as a square, so a shape keeps 0.42 um from a line end and from a via's metal in every direction. The stage then removes the fill that the plan keeps out, as the table below gives, and the GDS carries the database's fill on datatype 22 of each layer, flat in the level's top cell.

Activ and GatPoly are filled by the kit's own fill script (``filler.py`` with the kit's fill macro for these layers, read where the kit installs it), because the flow's density fill covers the metals only. The script fills inside a seal ring, so it runs on a light copy of the level that holds only a ring around the die and the kit's no-fill layers (datatype 23) over every instance and the keep-out. Its squares of 3.4 um on a 5 um pitch (and GatPoly bars of 5 x 1.4 um) are then copied, flat, into the level's top cell.

.. list-table::
   :header-rows: 1

   * - Area
     - Layers kept free
     - Reason
   * - 1 um along the die's edge
     - all
     - the chip's own shapes beside the block need only their usual spacing
   * - every instance, grown by 1.5 um
     - Activ, GatPoly
     - no device layer is drawn over a cell, and 1.5 um is the largest of the kit's spacings for these fill layers
   * - the keep-out, 250 x 250 um at the northeast corner, grown by 1 um (1.5 um for Activ and GatPoly)
     - all, TopMetal2 included
     - the chip fills around its process monitor and quiet supply, and its devices keep the kit's spacing from the fill
   * - each partition's outline, in the top
     - Activ to TopMetal1
     - the partition carries its own fill there, and the top fills TopMetal2 over it
   * - the partition's die outside its core grown inward by 1 um, in the partition
     - all metals
     - the partition's abstract leaves bands of 3.15 um along its south and north edges open to the top's wires
   * - the whole partition, in the partition
     - TopMetal2
     - the partition's TopMetal2 is drawn by the top
   * - each SRAM's drawn outline, grown by 1 um
     - Metal1 to Metal4
     - the SRAMs' abstracts obstruct these layers only in part, and their layout reaches 0.225 um past the abstract
   * - each port pin, grown by 1 um
     - the pin's layer
     - the chip's wire to the pin needs room; the stage removes the fill there

Clock nets and the nets of every path with less than 1.0 ns of setup slack at the slow corner (read from the final stage's parasitics, one worst path to each endpoint, recovery checks of the reset tree included) keep more room. Fill is removed within 2 um of a clock net's shapes on the same layer and within 1 um on the layers above and below, and within 3 um and 2 um of a near-critical net's shapes. The clock nets keep the smaller room, because they cover the whole core and their insertion and skew hold with it. At the top this covers about 1,870 clock nets and about 320 other nets. Without the guard, grounded fill of the release 1.3 rules took the top's flat setup slack from +0.219 to -0.098 ns, on the path from ``beat_valid_reg``, whose long nets are driven by small cells. With the fill at 0.42 um from every other wire and 2 um and 1 um of room for the near-critical nets, it took the worst path of the release 1.4 top, the recovery path of the core reset's buffer chain into ``held_rdata``, from +0.193 to +0.125 ns. With 3 um and 2 um of room it gives +0.149 ns in the release 1.4 run of record.

The fill is floating, as the kit intends. In release 1.3 the kit's own fill script was also tried for the metals, on its default spacings, and gave less density on every metal (see the fill record).

Timing with the fill
--------------------

The metal fill stands in the filled database as OpenROAD fill shapes, which the extraction of the flow and of the sign-off command does not read, so their parasitics leave the fill out. A copy of each filled database therefore gets the metal fill of its own GDS as the shapes of one grounded net, and is extracted with the kit's rules as in the final stage (``scripts/fill_extract.tcl``). Grounded fill is pessimistic for setup and for the clock's insertion. The own checks of flat timing, the clock report and clock slew then run on these parasitics as well as on the final ones. The guard above keeps the fill further from the classes of nets that the fill would otherwise take out of the specification, and no cell or wire of the final stage is changed for it.

Checks
------

The sign-off command's ``drc`` and ``lvs`` read the filled GDS of each level, and its density rules the ECO top's. The own check ``check_fill`` holds each filled GDS to the plan: fill only on datatype 22, flat in the top cell and as rectangles, 1 um inside the die, nothing in the keep-out but the supply grid's TopMetal2 (it prints the 0.24 um of cell wells that reach over the keep-out's west edge), no fill within 1 um of the keep-out, no TopMetal2 in the partition, no top fill below TopMetal2 over a partition, no Activ or GatPoly fill over an instance, no Metal1 to Metal4 fill within 1 um of an SRAM, and no fill within 1 um of a port pin on its layer. Its bad-input test needs no layout and runs in CI. ``make signoff`` runs both, ``make density-report`` gives the density of every layer and window of the ECO top and of the partition alone, and ``make test-fill-gaps`` holds the fill rules to the gaps that they are designed for.
