Clean sign-off runs
===================

The sign-off of record is that of commit ede03e7. It was made in a fresh clone of commit 2a6fdd6, whose ``make signoff`` from an empty ``build/`` (``THREADS=8``, the top's flow at its own six threads, the own checks at three, empty ``HOME``) built both levels and failed on four open nets at the top. The clone was then moved to ede03e7, which changes only the top's final hold stage. ``make gds-mirror_drive`` rebuilt the top from that stage on, and ``make signoff`` then found every stage up to date by its inputs' content and ran the sign-off command on both levels and every own check. The tool's lines are in ``runs/excerpts/ede03e7/signoff_lane_quad.txt`` and ``runs/excerpts/ede03e7/signoff_mirror_drive.txt``, the own checks' lines in ``runs/excerpts/ede03e7/own_checks.txt``.

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults

A ``make signoff`` from an empty ``build/`` at ede03e7 itself was not run. A fresh build of ede03e7 to its hand-off views (``make handoff`` with three threads, in another clone) passed in 52 minutes, with fast hold +0.100 ns and setup +0.250 ns at its final stage, and ``signoff run --only routing,parasitics,electrical`` passed on it. Its routes differ from those of the run of record, as every build's do.

Runs before it
--------------

Each clean run found something that the one before it had not.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Result
   * - 5f79fee
     - ``make signoff``, empty build
     - ``electrical`` failed on the top: ``u_buffer.g_sram[1].u_ram.u_macro/B_DOUT[9]`` drove 64.08 fF against 64 fF. ``record`` and ``levels`` failed too, because the record's rows had been cleared.
   * - 52c68ce
     - ``make signoff``, empty build, and ``--release`` on both levels
     - SIGNOFF PASS on both levels and both release runs, every own check passed
   * - 52c68ce
     - ``make handoff``, empty build, another clone
     - stopped at the top's ``6_final``: ``u_buffer.g_sram[3].u_ram.u_macro/B_ADDR[4]`` at 0.595 ns of slew against 0.595 ns
   * - 4220941
     - ``make signoff``, empty build
     - stopped at ``6_4_hold``: fast hold -0.014 ns after the reroute, under the stage's 0.05 ns margin
   * - 2a6fdd6
     - ``make signoff``, empty build
     - SIGNOFF PASS on ``lane_quad``. The top failed ``routing``, ``lvs`` and ``parasitics`` on four partly routed nets of new buffers.

The SRAM views give ``max_capacitance`` and ``max_transition`` on whole buses, and OpenSTA does not carry a bus's limit to its bits. A pin-level ``set_max_capacitance`` is accepted and ignored, and a design-level one would also tighten every standard cell. On a routed database ``repair_design`` also estimates every net again from its global route, so it cannot see what extraction shows. The run of 52c68ce read 0.562 ns on the address pin that the next build of the same commit took to 0.595 ns, and 294.6 fF against 300 fF on ``_7765_/Y``. The placed databases of the two builds are equal, and the tree and global-route stages report the same slacks to the picosecond, but the detailed routes differ at the same thread count, so margins that thin do not rebuild.

The final hold stage therefore reads the load limits of every cell and SRAM pin and the slew limits of the SRAM pins from the slow views, and buffers each driver whose extracted load, and each SRAM input whose extracted slew, is over 85% of its limit (4220941). One such buffer, on ``u_receiver.g_row[3].row_address[1]_reg/Q``, routed faster than its estimate and took fast hold to -0.014 ns on two SRAM address inputs, so the stage now repairs hold in a second round on the first round's extracted routes (c0fd78d). The buffers' new nets were made before the incremental global route had started, so the router had no guides for parts of them (2a6fdd6), and the global route now starts first (ede03e7). In the run of record the two rounds read:

.. code-block:: text

   Hold ECO: 6 drivers and 3 SRAM inputs buffered
   6_4_hold_1 setup WNS 0.152 ns TNS 0.000 ns hold slow 0.161 ns hold fast -0.011 ns
   Hold ECO: 0 drivers and 0 SRAM inputs buffered
   Hold ECO: 3 cells added or resized, 6 nets unrouted
   6_4_hold setup WNS 0.152 ns TNS 0.000 ns hold slow 0.249 ns hold fast 0.100 ns

Before and after
----------------

The first signed-off layouts, of commit c48d20b, against the run of record. Flat figures come from the own checks, the rest from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - c48d20b
     - ede03e7, run of record
   * - Flat setup, ``func`` / ``shift``, slow
     - +0.233 / +5.028 ns
     - +0.152 / +3.900 ns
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
     - 0.204 ns
   * - Link insertion, slow
     - 1.792 ns
     - 1.826 ns
   * - Clock-tree buffers of the top
     - 2,095, 39,162 um2
     - 1,707, 35,426 um2
   * - Top's core delay buffers
     - 761
     - 366 and 41 rungs
   * - Hold cells, both levels
     - 2.26%
     - 2.41%
   * - Clock power of the top (``power``, typical)
     - 10.104 mW
     - 8.969 mW
   * - Power of the top
     - 22.073 mW
     - 17.878 mW
   * - Top standard-cell area
     - 268,734 um2
     - 266,087 um2
   * - Static IR drop of the top
     - 0.157%
     - 0.134%
   * - Worst slew and load against their limits, top, slow
     - not recorded
     - 0.498 of 0.595 ns, 50.0 of 64 fF
   * - Strict antenna deck, top
     - not run
     - 4 gates of one net stand at 215.3
   * - Sign-off setup / hold slack of the top (partition views)
     - +0.338 / +0.041 ns
     - +0.282 / +0.115 ns

The partition's figures are the same in both (155,033 um2 of cells, 413,631 um of wire, +0.761 ns of setup). Its power figure fell from 1.943 to 1.478 mW. The power check takes its activity from the bench's workload run, and the RTL and the bench changed after c48d20b; the cause was not traced further. The clock tree and hold records (``runs/mirror_drive_clock_tree.rst``, ``runs/mirror_drive_hold.rst``) give the causes of the other changes.

Every clock figure of the specification holds at all four placements (``runs/excerpts/ede03e7/clock_*.txt``). At the slow corner the instances' registers arrive at 3.889 to 4.160 ns with 0.203 ns of skew in each, the core skew over all four, every SRAM and the top is 0.333 ns against 0.6 ns, and the link insertion is 1.826 ns against 3.5 ns. Hold on the ``lk_*`` and ``cd_*`` paths is at least +0.094 ns on every instance (``runs/excerpts/ede03e7/port_paths_*.txt``).

What was not checked
--------------------

The kit's DRC ran without its density rules, the SRAMs are black boxes to DRC and LVS, and the partition is a black box to the top's DRC and LVS, which it passed at its own level. The antenna check of the sign-off command does not see the partition's inputs, which have no antenna data in the abstract, so the strict deck stands in for it. The partition's own bench counts for its mutant check but not at a release.
