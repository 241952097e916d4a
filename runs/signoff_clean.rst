Clean sign-off run
==================

Commit 52c68ce was signed off by one ``make signoff`` in a fresh clone, with ``build/`` empty, ``THREADS=8`` (the top's flow at its own six threads, the own checks at three) and an empty ``HOME``. The run built the partition to its views, the top on those views, ran ``signoff run`` on both levels and then every own check. It took 83 minutes and ended with exit status 0. The tool's lines are in ``runs/excerpts/signoff_lane_quad.txt`` and ``runs/excerpts/signoff_mirror_drive.txt``, the own checks' lines in ``runs/excerpts/own_checks.txt``.

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults
   PASS flat_timing: func slow setup WNS 0.152 ns TNS 0.000 ns, hold WNS 0.135 ns TNS 0.000 ns, link and code hold worst 0.443 ns
   PASS flat_timing: func fast setup WNS 3.152 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns, link and code hold worst 0.094 ns
   PASS clock_report: slow: core insertion 4.160 ns skew 0.333 ns, link insertion 1.825 ns skew 0.078 ns, fabric insertion 2.263 ns skew 0.117 ns
   PASS hold_share: 2.40% (21277 of 886044 um2: top 483 cells, lane_quad 205 cells x 4), limit under 10%
   PASS antenna_strict: 0 failing and 4 standing of 4 gates over a limit, worst ratio 215.3
   own checks of mirror_drive: all passed

The run before it
-----------------

The first clean run, of commit 5f79fee, failed ``record`` on both levels, because the record's rows had been cleared before it, and ``levels`` on the top, which follows the partition's verdict. It also failed ``electrical`` on the top: ``u_buffer.g_sram[1].u_ram.u_macro/B_DOUT[9]`` drove 64.08 fF against its 64 fF limit at the slow corner. The SRAM views give ``max_capacitance`` on the output bus, and OpenSTA does not carry a bus's limit to its bits. In the flow's timer that pin had no limit, so neither ``repair_design`` nor a pin-level ``set_max_capacitance`` (which OpenSTA accepts and ignores) acted on it, while a design-level limit would also tighten every standard cell. The final hold stage now reads each SRAM view's output bus limits and puts a buffer at the SRAM pin of every output net whose extracted slow-corner load is over 90% of its limit. On the rebuilt top ``signoff run --only electrical`` passed, and a whole run with ``--record`` gave SIGNOFF PASS and wrote the top's rows, which commit 52c68ce holds. In this clean run the stage buffered one net:

.. code-block:: text

   Hold ECO: buffered u_buffer.g_sram\[1\].u_ram.u_macro/B_DOUT[9], 64.92 fF against 64.0 fF
   Hold ECO: 1 SRAM outputs buffered
   Hold ECO: fast hold 0.065 ns after the reroute, margin 0.050 ns

The same stage on the 5f79fee layouts had buffered two nets, and that top read 0.248 ns of flat setup. The clean run of 52c68ce reads 0.152 ns, and it read that already on the extracted routes before the hold stage. The placed databases of the two clones are equal, and the tree and global-route stages report the same slacks to the picosecond, but the routes differ at the same thread count: ``6_3_extracted`` read -0.191 ns before the ECO's repair in one clone and -0.203 ns in the other. The new worst path, ``beat_valid_reg`` to ``lk_data[37]_reg``, starts at the weak flop output that the hold record names. The record check holds the figures to the committed rows within 2%.

Before and after
----------------

The first signed-off layouts, of commit c48d20b, against the clean run. Flat figures come from the own checks, the rest from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - c48d20b
     - 52c68ce, clean run
   * - Flat setup, ``func`` / ``shift``, slow
     - +0.233 / +5.028 ns
     - +0.152 / +3.901 ns
   * - Flat hold, slow / fast
     - +0.135 / +0.015 ns
     - +0.135 / +0.032 ns
   * - Hold on ``lk_*`` and ``cd_*``, fast
     - +0.104 ns
     - +0.094 ns
   * - Core insertion / skew, all 5,173 pins, slow
     - 4.081 / 0.376 ns
     - 4.160 / 0.333 ns
   * - Core skew of the top's own 1,645 pins, slow
     - 0.376 ns
     - 0.205 ns
   * - Link insertion, slow
     - 1.792 ns
     - 1.825 ns
   * - Clock-tree buffers of the top
     - 2,095, 39,162 um2
     - 1,707, 35,426 um2
   * - Top's core delay buffers
     - 761
     - 366 and 41 rungs
   * - Hold cells, both levels
     - 2.26%
     - 2.40%
   * - Clock power of the top (``power``, typical)
     - 10.104 mW
     - 8.969 mW
   * - Power of the top
     - 22.073 mW
     - 17.878 mW
   * - Top standard-cell area
     - 268,734 um2
     - 265,910 um2
   * - Static IR drop of the top
     - 0.157%
     - 0.134%
   * - Strict antenna deck, top
     - not run
     - 4 gates of one net stand at 215.3
   * - Sign-off setup / hold slack of the top (partition views)
     - +0.338 / +0.041 ns
     - +0.281 / +0.109 ns

The partition's figures are the same in both (155,033 um2 of cells, 413,631 um of wire, +0.761 ns of setup). Its power figure fell from 1.943 to 1.478 mW. The power check takes its activity from the bench's workload run, and the RTL and the bench changed after c48d20b; the cause was not traced further. The clock tree, hold stage and antenna records (``runs/mirror_drive_clock_tree.rst``, ``runs/mirror_drive_hold.rst``) give the causes.

Every clock figure of the specification holds at all four placements (``runs/excerpts/clock_*.txt``). At the slow corner the instances' registers arrive at 3.889 to 4.160 ns with 0.203 ns of skew in each, the core skew over all four, every SRAM and the top is 0.333 ns against 0.6 ns, and the link insertion is 1.825 ns against 3.5 ns. Hold on the ``lk_*`` and ``cd_*`` paths is at least +0.094 ns on every instance (``runs/excerpts/port_paths_*.txt``).

What was not checked
--------------------

The kit's DRC ran without its density rules, the SRAMs are black boxes to DRC and LVS, and the partition is a black box to the top's DRC and LVS, which it passed at its own level. The antenna check of the sign-off command does not see the partition's inputs, which have no antenna data in the abstract, so the strict deck stands in for it. The bench drives the partition only where it stands in the top.
