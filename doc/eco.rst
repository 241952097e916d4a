Channel park ECO
================

Release 1.2 of the top adds the ``CHANNEL_PARK`` register (see the interface specification, section Channel park) as a functional ECO on the routed release 1.1 top. The partition, the release 1.1 RTL, bench and layout scripts are unchanged, so ``make`` still builds the release 1.1 top exactly as it was released, and the ECO then starts from that top's final database.

Sources
-------

The change to the RTL and the bench is kept as two patches, ``eco/rtl.patch`` and ``eco/tb.patch``. ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco`` and applies them without fuzz, so a patch that no longer fits the frozen files stops the build. The patched design is described by ``designs/mirror_drive_eco.json`` and signed off by ``signoff/mirror_drive_eco.toml``.

In the patched RTL the register bank holds ``CHANNEL_PARK`` at index 14 and answers reads of it, ``ID`` reads 0x4D440002, and the AHB slave maps index 14, which release 1.1 answered as an unmapped address. Each row's ``code_output`` keeps a copy of its four park bits, taken when ``field_go`` is high, which selects 2048 or the captured code ahead of the 48 DAC code registers of the row. Synthesis keeps bits 15 to 11 of the held write data, which the release 1.1 top removed because nothing read them.

Release 1.5 adds to the same patches the mend of three crossings, whose registers the other domain's reset cleared while that domain could still be reading them (see Crossing registers and resets below).

Synthesis of the channel park RTL with the top's script gives 6,599 cells against 6,322 for release 1.1 (``synth_stat.txt`` of each build), so that change was estimated at 277 cells: 37 flip-flops, 2 clock gates and about 240 gates and buffers. The crossing mend adds one flip-flop and ties the reset pins of 318 flip-flops, which at the fanout limit of eight needs at least 40 tie cells, so it is estimated at 41 cells and the whole change at 318. The ECO's cell budget is one and a half times that, 477 cells, a goal of its sign-off.

Logic
-----

The ECO adds the logic by hand, cell by cell, to the nets of the routed top, which keep the names that synthesis gave them. Register names follow the patched synthesis, so that the equivalence check pairs them.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Connections
   * - address decode
     - 1
     - behind the slave's NAND of ``haddr[5:3]``, which flags indexes 14 and 15 as unmapped, a gate that also takes ``haddr[2]``
   * - held write data, bits 15 to 11
     - 5 scan flip-flops, 1 clock buffer
     - ``hwdata`` bits on a fifth leaf of the gated fabric clock of bits 10 and below
   * - write decode
     - 5, and 2 buffers
     - index 14 from ``u_control.access_index``, the request and acknowledge toggles, ``fabric_alive`` and ``access_write``
   * - ``CHANNEL_PARK``
     - 16 scan flip-flops, 16 multiplexers
     - core clock, cleared by the core reset
   * - read path
     - 18, and 2 buffers
     - after the drivers of ``u_control.access_rdata`` bits 15 to 0, with ``ID`` bits 1 and 0 changed
   * - park copy
     - 16 scan flip-flops, 16 multiplexers, 5 buffers for ``field_go``
     - core clock, loaded when ``field_go`` is high, cleared by the core reset
   * - code forcing
     - 192, and 32 buffers
     - ahead of the D pin of each ``dac<L>_code`` register, two buffers carrying each channel's copy to its twelve gates

The flip-flops are the kit's scan flip-flop with reset, as every register of the top is after scan insertion. The release 1.1 netlist leaves the multiplexer of a register with an enable to synthesis, which maps most enables to clock gates. The ECO uses multiplexers on free-running leaves instead, so that the clock tree gains no gate. The slew and load repair, the scan hops and the hold stage add buffers beyond the table, which the run record counts.

Crossing registers and resets
-----------------------------

Three registers that one domain reads directly, without a synchronizer, were cleared by the other domain's reset, which falls at any time. The core kept reading a calibration FIFO word until its two-stage copy of ``hresetn`` cleared the read side, so a fabric reset in that window made the load's last word read as 0 and still completed the load. The register bridge's held index, write flag and write data were cleared by the fabric reset while the core could be decoding them in the edge that serves the request, so bits cleared at different times through the reset tree could decode as another register. The held read data was cleared by the core reset while the fabric could be capturing it. In the patched RTL none of them has a reset. They change only on their own domain's clock, when a request or a word is written, and the reading domain stops reading them through its own copy of the other reset.

With the held attributes kept through a fabric reset, the request toggle that the reset pulls back would replay the last request if the core saw it before its copy of the reset. The request synchronizer therefore has three stages, as the FIFO's write pointer has, so that the change reaches the core at least one edge after the copy. A register access takes at most one more ``hclk`` cycle.

.. list-table:: Crossings of the release top and their resets
   :header-rows: 1

   * - Crossing
     - Cleared by
     - How the reader stops before the clear
   * - calibration FIFO words, fabric to core
     - nothing (release 1.5)
     - the words change only when written, and the core reads only behind the synchronized write pointer
   * - FIFO write pointer, fabric to core
     - fabric reset
     - three-stage synchronizer against the two-stage copy of ``hresetn``, which clears the read side
   * - FIFO read pointer, core to fabric
     - core reset
     - two-stage synchronizer; the fabric's copy of the core reset clears the write side, and words written meanwhile are discarded with the load
   * - register index, write flag and write data, fabric to core
     - nothing (release 1.5)
     - held from the request until its acknowledge, decoded only in the edge that serves the request
   * - register request toggle, fabric to core
     - fabric reset
     - three-stage synchronizer (release 1.5) against the two-stage copy of ``hresetn``, which stops the core serving accesses
   * - register read data, core to fabric
     - nothing (release 1.5)
     - captured when the synchronized acknowledge changes; a core reset ends the transfer with ERROR
   * - register acknowledge toggle, core to fabric
     - core reset, and the copy of ``hresetn``
     - two-stage synchronizer and two more edges before the transfer ends, in which the fabric's copy of the core reset turns the response to ERROR
   * - half fill toggles and BIST hold acknowledge, link to core
     - link reset
     - two-stage synchronizers, masked by the two-stage copy of ``ts_rst_n``
   * - half free toggles and BIST hold, core to link
     - core reset
     - two-stage synchronizers, masked by the receiver's two-stage copy of ``core_rst_n``
   * - receiver errors, link to core
     - link reset
     - request and acknowledge handshake whose change waits one edge before it becomes a pulse
   * - interrupt, core to fabric
     - core reset
     - two-stage synchronizer of a level

In the layout the mend is an ECO on the same database as the channel park. The new middle stage of the request synchronizer (``u_control.u_register_bridge.u_request_sync.stage[1]_reg``) stands between the first stage and ``request_synced_reg``, on the nearest free-running core leaf and in a core chain. The flip-flops whose reset pin the synthesis of the patched RTL ties are read from that synthesis (``flow/mirror_drive_eco/crossing.tcl``). Release 1.1's synthesis named the FIFO's words with their reset as one vector, so word w bit b there is ``storage[32 w + b]``. A reset buffer whose whole branch drives only such pins gets its input from a tie cell beside it, so that the branch keeps its wires: 280 pins lie behind 11 such buffers. The other 38 pins go to tie cells of their own, each for up to eight flip-flops near each other, 16 tie cells in all. The reset nets that lose flip-flops are routed again.

Placement
---------

The fill cells are taken out, each new cell is put at the middle of the pins it connects to, and the legalizer moves only the new cells, with every other cell locked. The code forcing gates and each channel's copy stand in the east band beside the channel's DAC code registers, and ``CHANNEL_PARK`` and the decode beside the register bank in the south band. Fill goes back in the final stage. A fill cell is named after its row and site, so fill away from the new cells keeps its name and place, and only the fill cells around the new cells change.

Scan, clocks and resets
-----------------------

The chains of the top are traced from their scan inputs. The new flip-flops of a clock domain are shared out over that domain's chains so that the chains stay within one flip-flop of each other, and each is stitched right after the nearest flip-flop of its chain, nearest pairs first. The 32 core flip-flops so add eight to each of the top's core chains (``scan_in`` bits 16 to 19, from 405, 406, 405 and 405 flip-flops to 414, 413, 413 and 413), and the five write-data flip-flops join the fabric chain (bit 21, from 388 to 393). A first hop longer than 100 um is driven by a buffer beside the existing flip-flop, so that the repair does not upsize it. The chains' lengths are traced again by the scan shift check on the final netlist.

Each new core flip-flop takes the free-running core leaf whose driver is nearest. Where the leaf would pass the fanout limit of eight, or a new flip-flop lies more than 40 um from the leaf's driver, the leaf's new flip-flops get copies of its driver, one for each eight of them, placed beside it on the same input net. They then arrive with the leaf's own flip-flops, and the leaf keeps its load, so that its release 1.1 flip-flops keep their clock arrival. The code registers are clocked by the output gates, so the nearest free-running leaf of a channel's park flip-flops lies 200 to 600 um away. In release 1.2 the new flip-flops joined the leaves directly, and one leaf of a single flip-flop took 103 fF of new flip-flops up to 600 um away, which took the fast hold of the release 1.1 path into that flip-flop from +0.114 to +0.049 ns. Copies of the driver rather than a buffer behind the leaf keep the core's insertion and skew as they were (4.533 ns and 0.336 ns at the slow corner in the flow's report, against 4.667 ns and 0.471 ns with a buffer behind the leaf). The gate that clocks the held write data has four leaves of seven flip-flops each, one short of the fanout limit, so the five new bits get a fifth leaf buffer of the same type. It hangs on the net that drives bit 10's leaf buffer, behind the gate's delay buffers, so that it arrives with its siblings. The reset and scan enable pins join the nearest net with room in the buffer tree of a flip-flop of the same domain.

Routing and repair
------------------

The ECO stage (``flow/mirror_drive_eco/park.tcl``) adds, places and stitches the cells, repairs slew, load and fanout with every start cell locked, and routes the new and changed nets by an incremental global route and the detailed router, with antenna diodes where a net comes near its limit. It stops if a start cell was removed, resized or moved.

Both repairs work on the ECO's nets alone. Before each repair the stage reads the release 1.1 top's final database into a database of its own, and every net of the design that has the same name there and no pin that it lacked there is marked as not to be touched, since a net that has only lost loads drives less than before. The nets that the ECO adds and the release 1.1 nets that its new pins load or drive (a flip-flop's Q net that now also drives a new scan input, a clock leaf with new flip-flops) stay open to the repair, and the marks are taken off before the database is written. Each stage lists the open nets (``reports/<stage>.open_nets.txt``), and the first stage lists the cells that its repair added, with the nets on their pins (``reports/6_4_park.repair_cells.txt``). The repair judges nets by placement estimates, and in release 1.2, when it ran on the whole design, it put four buffers on long release 1.1 nets that no ECO pin loads and routed them again, one of them beside ``beat_valid``. The marks hold the repairs only. The detailed router still moves the wires of release 1.1 nets beside the new routes to clear them (105 nets in release 1.4, 26 of them clock nets), since OpenROAD's router has no way to keep other nets' wires, and ``scripts/eco/start_nets.tcl`` lists every release 1.1 net that the ECO changed. The ECO's hold stage (``flow/mirror_drive_eco/hold.tcl``) extracts those routes, repairs slew and hold at both corners to a margin of 0.08 ns, above which every path of release 1.1 lies (its worst fast hold in the flow is +0.101 ns), so only the ECO's paths take buffers, and routes the new nets again. Where the hold repair leaves an endpoint under the margin without inserting a cell (OpenROAD's RSZ-0064), a delay cell is put ahead of it, if its net is open to the repair and the endpoint has 1.0 ns of setup slack at the slow corner. With a buffer behind each far leaf this took 15 scan inputs of new flip-flops, and with the copies of the leaf drivers it takes none. The hold stage's slew, load and fanout repair uses only buffers of drive 8 and up. A reset net of release 1.1 that lost a flip-flop is routed again, and its new antenna diodes took one core reset net over the fanout limit. That net spans the die, and the small buffer that the repair first chose took the core reset's recovery paths from +0.347 to -0.046 ns in the flow's timing. Where the repair takes an input pin of a partition onto a buffer's net, the antenna diode that stands beside that pin moves with it, because the partition's abstract has no antenna values and nothing else protects the pin's new route. It writes the repaired cells to ``reports/6_4_hold.repairs.txt`` and stops when extracted fast hold is under 0.05 ns. The top's own final stage then fills, extracts every corner and writes the database, DEF, netlist and parasitics, and the GDS and views are written as for release 1.1. Rerun from the same start at one thread count, the stages give the same bytes.

Sign-off
--------

``signoff/mirror_drive_eco.toml`` includes the same locked limits as the top, reads the patched RTL, its synthesis and the patched bench, and starts ``[frozen]`` from the release 1.1 top's final database, keeping its ports, pins, pin order, outline and placement. Its goals are no cell moved or removed, at most 415 cells added, and the clock power goal of 5.0 mW. The sign-off command leaves fill cells out of these counts. The equivalence check runs against the synthesis of the patched RTL, which maps the enables of the new registers to clock gates where the ECO uses multiplexers, and the command proves clock gates as enables. The bench runs ``channel_park`` in place of ``registers``, because the command allows twelve runs and the frozen bench has twelve. ``channel_park`` runs the whole register test first.
