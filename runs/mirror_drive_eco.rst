Channel park ECO
================

Release 1.2 adds the ``CHANNEL_PARK`` register at 0x038 and reads ``ID`` as 0x4D440002 (interface specification, section Channel park). It was made as an ECO on the routed release 1.1 top, as ``doc/eco.rst`` plans it. The figures below come from the development build of the release commit (``build/mirror_drive_eco`` on a copy of the release 1.1 build), whose databases the run of record rebuilt byte for byte (``runs/release_1.2.rst``).

The change
----------

``eco/rtl.patch`` changes five files of ``rtl/``: the register bank holds the register and answers reads of it, the control unit and the top pass it to each row's ``code_output``, which copies its four bits when ``field_go`` is high and selects 2048 ahead of the DAC code registers, and the AHB slave maps index 14. ``eco/tb.patch`` adds the bench run ``channel_park``, which runs the register test first, moves the register test's unmapped probe from 0x038 to 0x044 and expects the new ``ID``. ``make eco-sources`` applies both to copies of ``rtl/`` and ``tb/`` in ``build/eco``. The frozen RTL, bench and layout scripts are unchanged, and ``make`` rebuilds the release 1.1 top's database with MD5 7ec24ee9 (``runs/release_1.2.rst``).

Synthesis of the patched RTL gives 6,599 cells against 6,322 (release 1.1), an estimate of 277 cells and a budget of 415. The first patch left the AHB slave's map at index 13, so the register could not be reached from the bus. The review found it on the RTL and the patched bench on its first run (review row E1). The fix moved the estimate from 309 to 277 cells, because synthesis no longer kept a register that nothing could write.

Cells added in release 1.2
--------------------------

The sign-off command counts 372 cells added, 0 removed, 0 resized and 0 moved, with 819 nets rerouted. It leaves fill cells out, and the 23 antenna diodes, which the netlist lists, are not counted either. By kind, from the two final netlists:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Masters
   * - code forcing
     - 192
     - ``nor2b_1`` (176), ``or2_1`` (16)
   * - read path of ``CHANNEL_PARK`` and ``ID``
     - 18
     - ``a21o_1`` (16), ``nor2b_1``, ``or2_1``
   * - ``CHANNEL_PARK`` flip-flops and multiplexers
     - 32
     - ``sdfrbpq_2`` (16, upsized by the repair), ``mux2_1`` (16)
   * - park copy flip-flops and multiplexers
     - 32
     - ``sdfrbpq_1`` (16), ``mux2_1`` (16)
   * - buffers carrying each copy to its twelve gates
     - 32
     - ``buf_2``
   * - held write data, bits 15 to 11
     - 5
     - ``sdfrbpq_1``
   * - address and write decode
     - 6
     - ``nand2b_1``, ``inv_1``, ``and4_1`` (2), ``nor4_1``, ``xor2_1``
   * - buffers of the write strobe, the read select and ``field_go``
     - 9
     - ``buf_2``
   * - buffers of long first scan hops
     - 4
     - ``buf_2``
   * - clock leaf buffer of the write-data gate
     - 1
     - ``buf_8``
   * - slew and load repair, four of them on release 1.1 nets
     - 32
     - ``buf_1``, ``buf_8``
   * - hold repair
     - 9
     - ``dlygate4sd3_1``
   * - antenna diodes (not counted by the sign-off command)
     - 23
     - ``antennanp``

Scan chains
-----------

The 32 core flip-flops were shared out over the top's four core chains and the five write-data flip-flops joined the fabric chain. The scan shift check on the final netlist traced and shifted every chain:

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` bit)
     - Domain
     - Release 1.1
     - Release 1.2
   * - 16
     - core
     - 405
     - 414
   * - 17
     - core
     - 406
     - 413
   * - 18
     - core
     - 405
     - 413
   * - 19
     - core
     - 405
     - 413
   * - 20
     - link
     - 178
     - 178
   * - 21
     - fabric
     - 388
     - 393

The first build that shared the flip-flops out stopped at the ECO stage's check of the start's cells, because the repair had upsized ``lk_data[108]_reg``, whose Q drove a new first hop from a row of the partitions down to a ``CHANNEL_PARK`` flip-flop in the south band. Hops longer than 100 um now start at a buffer beside the existing flip-flop.

.. code-block:: text

   ECO: start cell lk_data\[108\]_reg changed
   Error: park.tcl, 581 ECO: 1 cells of the start were removed, resized or moved

Clock tree
----------

The new core flip-flops hang on existing free-running core leaves. The gate that clocks the held write data had no leaf with room for five more, so a fifth leaf buffer was added. Its first place, on the gate's output, skipped the gate's delay buffers, and the flow's report of that build gave the fabric clock 0.985 ns of skew at the slow corner. On the net of bit 10's leaf buffer it gives 0.107 ns.

Before and after
----------------

Release 1.1 figures are those of its run of record (``runs/release_1.1.rst``). The flat figures are the own checks' (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - flat setup, ``func``, slow
     - +0.365 ns
     - +0.219 ns
   * - flat setup, ``shift``, slow
     - +4.353 ns
     - +3.952 ns
   * - flat hold, slow / fast (fast inside the partition)
     - +0.135 / +0.032 ns
     - +0.135 / +0.032 ns
   * - hold on ``lk_*`` and ``cd_*`` paths, fast
     - +0.079 ns
     - +0.090 ns
   * - sign-off setup / hold
     - +0.396 / +0.072 ns
     - +0.318 / +0.076 ns
   * - core insertion, slow
     - 4.629 ns
     - 4.629 ns
   * - core skew, slow / fast
     - 0.345 / 0.187 ns
     - 0.323 / 0.186 ns
   * - the top's own leaf spread, slow
     - 0.216 ns
     - 0.223 ns
   * - fabric skew, slow
     - 0.090 ns
     - 0.107 ns
   * - hold buffers over both levels
     - 2.42%
     - 2.42%
   * - clock power / top power, typical, ``workload``
     - 4.200 / 13.12 mW
     - 4.278 / 13.34 mW
   * - strict antenna deck, worst of the standing gates
     - 209.1
     - 209.1
   * - cell area (sign-off)
     - 258,459 um2
     - 264,890 um2

The worst core setup path moved from ``u_bist.u_march.mismatch[34]_reg`` (+0.365 ns, unchanged) to ``lk_data[37]_reg`` (+0.219 ns). Its start, ``beat_valid_reg``, drives a long net whose extracted load rose from 0.183 to 0.215 pF. That adds 0.115 ns at its output and slows the next stages by its slew, so the path arrives 0.244 ns later. No pin of that net was touched, and its wiring is the same as in release 1.1 (the same Metal2 to Metal5 segments, 883.7 um in all), but the ECO routed a new net on the next Metal4 track. The ECO stage's ``repair_design`` runs on the whole design with the start cells locked, and it inserted ``wire7483`` (``buf_8``) on ``net6695``, a release 1.1 net that carries ``u_buffer.port_address[3]`` to ``B_ADDR[3]`` of ``u_buffer.g_sram[1]`` and ``g_sram[5]``. Its output ``net7465`` runs on Metal4 at x = 146.40 um from y = 662.76 to 1044.00 um, 0.28 um from the ``beat_valid`` wire at x = 146.88 um over 374.64 um. That coupling is 28.9 fF nominal (32.4 fF at the slow corner), the ground capacitance fell by 0.2 fF, and no other coupling of the net changed by more than 0.01 fF. In release 1.1, ``net6695`` took its vertical stretches at x = 47 to 75 um and did not couple to ``beat_valid``. Three more repair buffers (``wire7481``, ``wire7482`` and ``wire7484``) were placed on release 1.1 nets in the same way, so the repair was not limited to the new nets as the ECO plan says. Two later nets of the path, ``net3865`` and ``net3863``, also gained 4.0 and 6.6 fF at the slow corner from new park nets (``net7475`` and ``channel_park[10]``) beside them on Metal3. These figures come from ``scripts/net_parasitics.tcl`` on the two final databases, run after release 1.2 (see the release 1.3 record); the sign-off command's own extraction of the ECO top shows the same coupling.

Release 1.4
-----------

Release 1.4 builds the ECO again from the same start, the release 1.1 top's final database (MD5 7ec24ee9), with its repairs kept to the ECO's own nets (``doc/eco.rst``). The function and ``ID`` (0x4D440002) do not change. The release 1.4 ECO database (``6_final.odb``, MD5 9e373a2f in the run of record and in the development build) therefore differs from release 1.2's (f0817af2), which stays buildable from commit 0b3e70f. The figures below come from the run of record (``runs/release_1.4.rst``).

Both repairs ran with 13,123 release 1.1 nets held, and with the 322 release 1.1 nets that the new pins load or drive and the 340 new nets open. The first stage's slew and fanout repair added 27 ``buf_8``, all on new nets (the bits of ``channel_park`` to the code forcing gates), and none of ``wire7481`` to ``wire7484`` of release 1.2 was inserted. The repairs touched these release 1.1 nets, each loaded by a new pin:

.. list-table::
   :header-rows: 1

   * - Net
     - New pin that loads it
     - Violation
     - Repair
   * - ``net5474`` (``hwdata``, from ``input5474``)
     - D of a new write-data flip-flop
     - fanout 9 against the limit of 8
     - ``fanout7508`` (``buf_1``) takes part of the loads
   * - Q nets of ``dac0``, ``dac1``, ``dac4``, ``dac8``, ``dac9`` and ``dac12_code[6]_reg``
     - SCD of the first ``park_field`` flip-flop of a chain hop
     - fast hold under the repair's 0.08 ns margin
     - one ``dlygate4sd3_1`` ahead of each new scan input (``hold7519`` to ``hold7524``)
   * - Q nets of ``u_control.u_register_bank.flash_errors[0]``, ``[3]`` and ``[13]_reg``
     - SCD of a ``channel_park`` flip-flop
     - fast hold under the margin
     - ``hold7515``, ``hold7517`` and ``hold7518``

One more delay cell, ``hold7516``, sits on a new net, between ``g_row[2].u_code.park_field[0]_reg`` and the scan input of ``dac8_code[5]_reg``. No endpoint was left under the margin, so the hold stage's delay-cell step inserted nothing.

The new flip-flops of nine far or full release 1.1 leaves hang on copies of their leaves' drivers, ``clkbuf_eco_park_leaf[1]`` to ``[9]``, beside the drivers on their input nets: the rows' east leaves took four or five park flip-flops each, 200 to 604 um away, and four south leaves two to nine ``CHANNEL_PARK`` flip-flops up to 166 um away.

``scripts/eco/start_nets.tcl`` compares every signal net of the start with the ECO's final database. Of the release 1.1 nets, 13,017 are as they were, 323 have new or changed pins (those above, the scan hops and the leaves), none was removed and none is left marked. The detailed router, which routes the new and repaired nets, also moved the wires of 105 release 1.1 nets whose pins did not change, 26 of them clock nets, to clear the new routes. OpenROAD's router has no way to keep other nets' wires, and this stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.4
   * - cells added, sign-off count (diodes and fill left out)
     - -
     - 372
     - 378
   * - flat setup, ``func``, slow, without the fill
     - +0.365 ns
     - +0.219 ns
     - +0.193 ns (+0.149 ns with the fill)
   * - worst flat setup path
     - ``u_bist.u_march.mismatch[34]_reg``
     - from ``beat_valid_reg``
     - the core reset's recovery path into ``held_rdata``
   * - core insertion and skew, slow, flow's report
     - 4.518 ns, 0.322 ns
     - 4.529 ns, 0.333 ns
     - 4.533 ns, 0.336 ns

Release 1.5
-----------

Release 1.5 adds to the same ECO the mend of the crossings whose registers the other domain's reset cleared while they could still be read (``doc/eco.rst``, section Crossing registers and resets). The start is again the release 1.1 top's final database (MD5 7ec24ee9). The figures below come from the development build of commit 8f36021, on copies of the partition and release 1.1 top built from an empty ``build/`` at 191fed2, whose inputs for those two levels are the same. Its ECO databases equal the run of record's byte for byte (``6_final.odb`` MD5 be6857e0, ``6_fill.odb`` bb9a1c99).

Synthesis of the patched RTL gives 6,628 cells against 6,599 for the channel park RTL, with 318 flip-flops whose reset pin is tied (256 FIFO storage bits, 33 held index, write flag and write data bits, 29 held read data bits) and one more synchronizer flip-flop. The ECO stage read those 318 names from that synthesis and found each in the start, the FIFO's words by their release 1.1 names ``storage[32 w + b]``::

   ECO: 318 flops with a tied reset in the synthesis of the patched RTL
   ECO: 280 reset pins behind 11 reset buffers with a tied input
   ECO: 38 reset pins on tie cells of their own, 16 tie cells in all

The new stage ``u_control.u_register_bridge.u_request_sync.stage[1]_reg`` was stitched after ``request_synced_reg`` in a core chain, which took the core chains from 414, 413, 413 and 413 to 414, 414, 413 and 413 flip-flops. The first stage routed 720 nets with no router or antenna violation and 17 antenna diodes. The hold stage added nine delay cells and two fanout buffers, one of them on ``net5474`` as in release 1.4, and ended with fast hold at +0.087 ns.

The first complete build of the change had its hold stage's repair split ``net3632``, a core reset net of release 1.1 that had lost ``held_rdata[26]_reg`` and, routed again, taken three antenna diodes, which put it at a fanout of 9 against 8. The repair chose a ``buf_2`` for five loads spread over 1,100 um (1.36 ns of slew at the slow corner), and the flow's setup fell from +0.347 ns after the first stage to -0.046 ns on the core reset's recovery path into ``bist_go_reg``. Holding the release 1.1 nets that only lost loads did not keep that net out of the repair, because its new diodes are new pins. With the hold stage's repair kept to buffers of drive 8 and up, the setup stays at +0.347 ns.

That repair also took ``u_quad0/rst_n`` onto the new buffer's net, ``net7490``, and left ``partition_diode_123``, which the top placed beside that pin, on ``net3632``. The pin's new route runs about 900 um on Metal4, and the own strict antenna check on the GDS gave the gate behind it a ratio of 941.2 against 200 (``Ant.b`` from Metal4, 922.9 of it on Metal4). ``check_antennas`` passed the route and so does the sign-off command, since the partition's abstract has no antenna values. The hold stage now moves such a diode onto the pin's new net (``ECO: partition_diode_123 moved with u_quad0/rst_n to net7490``), and the strict check then leaves no failing gate and the four standing ones of release 1.4 (worst 209.1).

.. list-table::
   :header-rows: 1

   * - Figure (development build)
     - Release 1.4
     - Release 1.5
   * - cells added, sign-off count (diodes and fill left out)
     - 378
     - 396, against the budget of 477
   * - nets rerouted, sign-off count
     - -
     - 851
   * - flat setup, ``func``, slow, without and with the fill
     - +0.193 ns, +0.149 ns
     - +0.347 ns, +0.307 ns
   * - flat hold, fast and slow
     - +0.032 ns, +0.135 ns
     - +0.032 ns, +0.135 ns
   * - hold on the ``lk_*`` and ``cd_*`` paths, fast
     - +0.079 ns
     - +0.077 ns
   * - core insertion and skew, slow, own clock report
     - 4.629 ns, 0.323 ns
     - 4.640 ns, 0.324 ns
   * - the top's own leaves, slow
     - 0.226 ns
     - 0.235 ns
   * - sign-off setup and hold slack
     - +0.265 ns, +0.074 ns
     - +0.396 ns, +0.076 ns
   * - power, clock trees, static drop
     - 13.57 mW, 4.31 mW, 0.106%
     - 13.58 mW, 4.32 mW, 0.106%

The worst flat setup path of release 1.4, the core reset's recovery path into ``held_rdata[15]_reg``, is gone, since that register has no reset. ``scripts/eco/start_nets.tcl`` on the run of record's databases finds 12,991 release 1.1 nets as they were, 336 with new or changed pins (the reset nets that lost flip-flops among them) and 118 whose pins did not change but whose wires the router moved, 25 of them clock nets (105 and 26 in release 1.4). Every group of core registers arrives later than in release 1.4 at the slow corner: each partition instance by 0.010 to 0.035 ns at its latest (``u_quad1`` from 4.629 to 4.640 ns, ``u_quad0`` from 4.554 to 4.589 ns) and the top's own registers by 0.010 to 0.018 ns. The cause was not traced.

What was run and what was not
-----------------------------

For release 1.2, run on the development build, each passing: the ECO's stages, an earlier version of them twice from the same start at eight threads with byte-identical databases, and the release version again in the run of record with a database byte-identical to this build's; ``signoff run`` on ``signoff/mirror_drive_eco.toml`` (31 checks passed and ``record`` failed for want of a row, then ``--record``); every own check of the top on the ECO (``make own-checks-mirror_drive_eco``); the ECO's views with ``check_abstract.tcl`` and the comparison of both tops' LEF pins. Mutants on the ECO's configuration: 28 of 30 caught and 19 of 20 in control logic, coverage 98.5% of lines and 98.3% of branches.

Not run in release 1.2: the kit's density rules and fill, as for release 1.1. For release 1.4 the ECO's stages, ``signoff run`` on the release top and every own check ran in the run of record (``runs/release_1.4.rst``), and ``scripts/eco/start_nets.tcl`` on its databases after it.
