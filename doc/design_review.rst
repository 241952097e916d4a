Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time by reading the plan against the requirements. Each finding below was worked through a concrete case. The table gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test=`` argument (see Verification in the README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The code return (E9 to E10) was launched from a west clock tap and captured from an east spine. The two clock paths shared only the root, so 5% OCV on about 3.7 ns of uncommon path took 0.37 ns of hold on every code bit.
     - serious
     - No east spine. Each row tap also feeds the row's east code registers by a branch along the 40 um channel, so both links of a row share the tap.
     - Flat timing across both levels: hold on every ``lk_*`` and ``cd_*`` path of all four instances at slow and fast, with the common clock point reported.
   * - R2
     - Two fields were queued before a flash. A sequencer that preferred half 0 sent the third field before the second once both halves were full again.
     - serious
     - A write pointer in the receiver and a read pointer in the sequencer, each toggling once per field. A flash whose half is not full is refused.
     - Bench run ``workload``, which queues two fields before the first flash and checks the order of the fields that follow. The order property of the field-buffer Murphi model.
   * - R3
     - A core reset alone in mid-fill returned the core's toggles to 0 while the link's stayed at 1, so the half being written looked full and the next flash read a torn field. A link reset alone made a full half appear that did not exist.
     - serious
     - Each domain's reset also clears the other side's ownership, pointer and synchronizer state through a synchronized copy. Both halves end empty, the field in flight is dropped and credits restart by the credit rule.
     - The field-buffer Murphi model with each reset alone at every step. Bench runs ``reset_core`` and ``reset_link``, and the reset sweep of ``reset_sweep``.
   * - R4
     - A flash during a calibration load restarted the only beat counter, so the rest of the load was written about 500 words away from its mirrors with nothing flagged.
     - serious
     - Separate field and load counters in the partition. No field starts while a load or BIST is active, and such a flash is refused with an error.
     - Bench run ``cal_flash``.
   * - R5
     - Scan shift with the reset synchronizers in the chains. Shifting a 0 into the last stage reset every core flop in the middle of the shift.
     - serious
     - In ``test_mode`` every reset synchronizer is bypassed and the reset ports drive the flops directly. Reset crossing entries are limited to ``func``, with entries of their own for ``shift``.
     - The scan shift simulation through all 22 chains on the final netlists. The sign-off crossing check in both modes.
   * - R6
     - A planned SRAM clock lead of 0.2 ns counted in full against the 0.6 ns skew limit and left under 0.1 ns for everything else.
     - serious
     - SRAM clock pins balanced with the registers, SRAM input hold closed with delay cells, and the 0.5 ns skew plan split into 0.2 ns inside the partition, 0.15 ns between rows and 0.15 ns over the top's leaves.
     - The insertion and skew report over every flop and SRAM clock pin of all four instances at every corner. The hold-buffer share.
   * - R7
     - A registered beat counter would have sampled address t at E5 and put each calibration word one mirror late.
     - minor
     - The partition forms address t from its E3 capture registers, so the SRAM samples it at E4.
     - Bench run ``workload``, which loads a different calibration word for every mirror.
   * - R8
     - SRAM figures were taken from the kit's best-case entries. Access is about 7.5 ns at realistic slew and load, and data and mask hold is 1.05 ns at slow and 0.41 ns at fast.
     - minor
     - Budgets restated: the read takes 8.7 ns of 10, and about 2,400 SRAM inputs need one or two delay cells.
     - Placed and routed timing of the SRAM paths at both corners. The hold-buffer share.
   * - R9
     - ``u_quad3``, pushed west by the keep-out, no longer lined up with the other three, so its clock route differed.
     - minor
     - All four partitions at the same x, with an east band of at least 260 um in every row.
     - The floorplan check in CI: keep-out clear, partition origins aligned, channels of 40 um at most.
   * - R10
     - BIST only through port B. A fault in port A's write drivers or mask logic passed both BIST and scan.
     - minor
     - The march writes through port A's BIST inputs on the core clock and reads through port B.
     - Bench run ``bist``, which must see BIST fail when the SRAM model corrupts a write through port A.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - BIST started while half 0 was full and half 1 was being filled overwrote both, and the calibration too. Half 0 was still marked full, so the next flash sent march data to the DACs with no error.
     - serious
     - BIST stops the receiver by handshake and takes both halves. At the end both halves are empty, every calibration-valid flag is clear, and the receiver returns the missing credits. Fields are refused until all four partitions are loaded again.
     - Bench run ``bist``. The BIST hold in the field-buffer Murphi model.
   * - S2
     - A calibration load or BIST started during a field collided with the pixel stream on the link bus and on the single-port calibration SRAM.
     - serious
     - One core-domain arbiter grants field, load and BIST. A field wins over a load, a load over BIST, and a request while one is active is refused with an error bit.
     - Bench run ``cal_flash``. The arbiter Murphi model.
   * - S3
     - After a core reset alone the receiver's credit state was cleared, so it could not know whether the rasterizer held one credit or none, and any fixed restart either gave three credits for two halves or lost one.
     - serious
     - The receiver's count of outstanding credits runs through a core reset, and it returns 2 minus halves in use minus outstanding. The rasterizer clears its own credits on ``ts_rst_n``.
     - Bench run ``reset_core``, which checks the credits after the reset. The field-buffer Murphi model.
   * - S4
     - An asynchronous core reset during a field changed the calibration SRAM's address and control pins inside its setup and hold window, and the disturbed words were used afterwards.
     - serious
     - Every core reset clears all four calibration-valid flags, and fields are refused with an error until all four partitions are reloaded.
     - Bench run ``reset_core``: a flash after a core reset is refused until the calibration is reloaded.
   * - S5
     - A fabric reset alone left the core-domain loader holding half a word, so a restarted load paired the second half of one entry with the first half of the next.
     - serious
     - A synchronized copy of ``hresetn`` in the core domain aborts the load, clears the half word and the FIFO's core side, and resets the core end of the register handshake. The core reset does the same to the fabric end.
     - Bench run ``reset_fabric``, which restarts the load and checks every code.

Third review
------------

The third review read the first signed-off layouts and their records against the requirements. T7 was found later, by the clean sign-off runs that followed the fixes. Figures in this table come from the records named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A ``CAL_DATA`` write stalled on a full FIFO got OKAY when ``core_rst_n`` fell one cycle before room appeared, and its word was then cleared with the FIFO. A write with room in the two cycles before the fabric's copy showed the reset was also taken with OKAY.
     - serious
     - A ``CAL_DATA`` write is answered two edges after the edge that took it, and the answer is ERROR when the core reset fell before that edge. This costs one wait state a word. The interface states the rule once, under AHB-Lite.
     - Bench run ``cal_reset``: the reset in each cycle of a stalled write and around a write with room, and an access in the first cycles after each reset. It fails on the frozen RTL.
   * - T2
     - The top's tree carried 761 delay buffers in 101 roots, each root holding its own copy of the delay that matches the partition's insertion below the row tap. That delay was common to no two roots, so 5% OCV acted on all of it between any two roots, and the top's own leaves spread 0.41 ns against the plan's 0.15 ns share.
     - moderate
     - Each group's roots hang on a ladder of delay buffers at the group's place and share their delay up to the rung they leave at. The roots are trimmed again on the extracted routes.
     - Top clock tree record: buffers, clock power, leaf spread, insertion and skew per instance, fast hold and hold-cell share before and after.
   * - T3
     - Flat fast hold was +0.015 ns on the link domain's SRAM data inputs. The repair on the extracted routes aimed at 0.1 ns, and the reroute took most of it.
     - moderate
     - The repair estimates the nets it changes with a light fast-corner wire, and a final hold ECO stage extracts the ECO's routes, repairs, reroutes and stops below its margin.
     - Top hold record, and flat timing at the fast corner.
   * - T4
     - The kit's antenna deck counts a driver that only a higher metal joins as a diode, so nets across the partition's edge were never judged.
     - moderate
     - The stricter copy of the deck runs within ``make signoff`` on both levels' GDS. The last antenna repair works to a 15% margin, because OpenROAD reads an SRAM input's ratio low.
     - Own check ``own-antenna-strict`` on both levels.
   * - T5
     - The README called the pending list empty while a row stood, the plan called the polynomial exact where a term truncates, and two skew figures named no run.
     - minor
     - The documents were corrected, and every figure names the run that made it.
     - None beyond reading. The README's figures come from the clean sign-off run.
   * - T6
     - Eight mutants survived the bench.
     - minor
     - A directed test was tried for each at the top's ports, and none shows them there. Three of them break behaviour at the partition's own ports, and a partition bench that drives ``lane_quad`` alone now catches them as an extra bench. The reasons for the other five are listed. The design is not changed to kill a mutant.
     - Sign-off ``mutants`` on both levels, and the mutant tables of the sign-off records.
   * - T7
     - The first clean sign-off run found one SRAM output (``u_buffer.g_sram[1]``, ``B_DOUT[9]``) loaded with 64.08 fF against its 64 fF limit at the slow corner, and a later fresh build of a passing commit stopped at its final stage on an SRAM address pin's slew (0.595 ns against 0.595 ns). On the routed database ``repair_design`` estimates every net again from its global route, so it cannot see what extraction shows, and OpenSTA does not carry an SRAM view's bus limits to the bits.
     - moderate
     - The final hold stage reads the load limits of every cell and SRAM pin and the slew limits of the SRAM pins from the slow views, and buffers each driver whose extracted load, and each SRAM input whose extracted slew, is over 85% of its limit. A buffer on a long net can route faster than its estimate, so the stage repairs hold a second time on the first round's extracted routes.
     - Sign-off ``electrical`` on the rebuilt top, fresh builds of the commits that had stopped, and the clean sign-off run.

Hand-off and power review
-------------------------

This review read the release 1.0 hand-off as a chip integrator would use it, and the top's power on the bench's workload. Figures come from the records named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The top's clock network took 8.97 mW of 17.88 mW, 78% of the top's own logic power. Half of it went into 444 ``buf_8`` chains, one for each root from its group's place, and 15% into delay that no two roots shared.
     - moderate
     - Every buffer ahead of a clock gate is sized for its load, roots within 500 um share a cluster chain, a gate root's delay stands behind the gate, and the deepest roots are brought in by strong buffers where the clock is gated. The tree takes 4.20 mW, under a 5.0 mW goal in the top's sign-off configuration.
     - Sign-off ``power`` and ``goals`` in the release 1.1 run of record, and the top clock power record with its breakdown, three attempts and before-and-after table.
   * - H2
     - Both levels' hand-off SDC sourced the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so an STA tool alone could not read them.
     - serious
     - ``make handoff-sdc`` writes each level's SDC for each mode and corner with every budget resolved to its reference pin. The pin differs between corners, so there is one file per corner. The flow's SDC is unchanged.
     - Own check ``own-handoff-sdc`` on both levels: every endpoint's setup and hold slack and the held constraints equal the flow's, per mode and corner. Its bad-input test moves one budget's reference pin and drops one output delay, and both fail.
   * - H3
     - The top had no LEF or Liberty, so the chip could not place it inside the pad ring or time it.
     - serious
     - The top's abstract and its Liberty at the slow, typical and fast corners are written one corner a session, without the clock ports' driving cell, and listed in the manifest.
     - ``scripts/check_abstract.tcl`` on every build (die size, every port, obstructions over the core and the keep-out), its bad-input test ``test-own-abstract``, and the manifest's bad-input test, which now names a top view.
   * - H4
     - Two builds of one commit at one thread count gave +0.296 and +0.152 ns of flat setup.
     - moderate
     - The tree stage removed unloaded buffers in the order of their handles' memory addresses. They are now taken by name, and the release 1.1 tree removes none there.
     - Five kept builds compared stage by stage, the final hold stage rerun twice from one database (byte-identical), the new tree stage run twice (byte-identical), and the release 1.1 run of record against the development build (rebuild record).
   * - H5
     - The committed excerpts and the manifest gave absolute build and kit paths.
     - minor
     - The reports, the excerpt writer and the manifest write paths relative to the checkout, the build as ``build/`` and the kit as ``$PDK_ROOT``. The excerpts of sign-off runs and own checks are written by ``scripts/write_excerpts.sh`` from the saved logs, not copied by hand.
     - The release 1.1 excerpts, searched for ``/work/``, ``/var/`` and ``/opt/``.

Channel park ECO review
-----------------------

This review read the requirements, the specification of ``CHANNEL_PARK`` and the ECO plan (``doc/eco.rst``) before the ECO was built, and worked each case on the patched RTL in simulation. E1 to E6 are its findings. E7 and E8 came from a review of the release 1.1 hand-off and CI, and E9 from the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The AHB slave still mapped indexes 0 to 13 only, so a write of 0xFFFF to 0x038 completed with OKAY, wrote nothing and read back 0. The patched bench's read-back failed the same way, and an equivalence check against the synthesis of the same RTL could not see it.
     - serious
     - The RTL patch maps index 14. The ECO puts a gate that also takes ``haddr[2]`` behind the slave's one NAND of ``haddr[5:3]``, so that only index 15 stays unmapped.
     - Bench run ``channel_park`` (read-back and parked fields) on the patched RTL, and sign-off ``gatesim`` of it on the ECO's final netlist.
   * - E2
     - The flash rule named core edges F + 3 and F + 4 for a register write, while the specification gave the write's crossing only as typically 4 to 8 ``hclk`` cycles, so a testbench could not say which field a write near a flash must park.
     - moderate
     - The specification gives the core edge of a register write in terms of the ``hclk`` edges of its transfer, and the same-cycle rule of ``FLASH_ERRORS`` lets a bench find it. The bench measures the alignment with a swept refused flash before each edge case and checks it again after.
     - Bench run ``channel_park``: a write at F + 3 parks its field, one at F + 4 parks only the next. Copies of the RTL that take the park bits one edge early, one edge late or not at all each fail it.
   * - E3
     - The ECO's bench list had ``channel_park`` in place of ``registers``, the only run that checks ``ID``, the read-only registers, unmapped addresses and size errors, and the frozen ``registers`` run probes 0x038 as unmapped.
     - moderate
     - ``channel_park`` runs the whole register test first, from the same call site, because the sign-off command allows twelve runs. The unmapped probe moves to 0x044, and ``+test=registers`` still runs alone.
     - Sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on ``signoff/mirror_drive_eco.toml``.
   * - E4
     - Stitching each new flop after its nearest scan flop put all 16 ``CHANNEL_PARK`` flops on one core chain, for lengths of 422, 410, 410 and 411 against the one-flop spread that the scan plan holds.
     - moderate
     - The new flops of a domain are shared out over its chains, nearest pairs first, which gives 414, 413, 413 and 413. A long first hop is driven by a buffer beside the existing flop, since the first build with the shared chains upsized one (``lk_data[108]_reg``) and the stage stopped on its own check of the start's cells.
     - Own check ``scan_shift`` on the ECO's final netlist, and the chain lengths in the ECO stage's log.
   * - E5
     - The plan hung every new flop on a leaf with fewer than eight sinks, but the gate that clocks the held write data has four leaves of seven, so five new bits had four places.
     - minor
     - A fifth leaf buffer of the same type, described in the plan. Its first place, on the gate's output, bypassed the gate's delay buffers and set the fabric skew to 0.985 ns. It now hangs on the net of bit 10's leaf buffer, which gives 0.107 ns against 0.090 ns in release 1.1.
     - Flow clock report of the ECO's final stage, own check ``clock_report`` and sign-off ``clocks``.
   * - E6
     - A core reset during a parked field takes every ``dac<L>_code`` to 0, which is full tilt rather than flat, while the specification said a parked channel keeps 2048.
     - minor
     - The specification says that a core reset sets every code and strobe to 0 until the next field, parked channels included. The behaviour is that of release 1.1.
     - Specification only. The bench's ``channel_park`` checks that the register and its copy clear and that the reset field sends no more codes.
   * - E7
     - The top's abstract obstructed the whole die on Metal1 to TopMetal2, the keep-out included, so a chip placer and router following the integration notes would report the process monitor and its quiet supply as overlapping the top.
     - moderate
     - The abstract has the keep-out as a notch in its ``OVERLAP`` outline, with nothing obstructed below TopMetal2 there and TopMetal2 only over the top's own supply shapes. Both tops' abstracts are written so, and the integration notes say the same.
     - ``scripts/check_abstract.tcl`` on both tops' views, and its bad-input test, which feeds it the release 1.1 abstract and requires it to fail.
   * - E8
     - CI checked no part of the ECO, so a frozen file changed under a patch's hunk, or a broken patched bench, would land unseen.
     - moderate
     - CI makes the patched sources, runs the sign-off command's lock, design and bench checks and its early run on the ECO's configuration, and fails when a patch does not apply without fuzz.
     - ``make ci``, and its test ``test-eco-sources``, which changes a line under the RTL patch's hunk and requires the copy to fail.
   * - E9
     - The specification said that a ``CHANNEL_PARK`` write that completes before the ``CTRL`` write starts applies to that field, which is unclear when the ``CTRL`` address phase overlaps the write's data phase.
     - minor
     - The rule names the write's response and the ``CTRL`` write's address phase.
     - Bench run ``channel_park``, with sequential transfers.

Fill review
-----------

This review read the requirements, the fill plan (``doc/fill.rst``), the kit's density rules and fill scripts and the fill stage's scripts before the fill's run of record, and worked each case on trial fills of the release 1.1 partition and the release 1.2 top. F1 to F7 are its findings, on a first plan that drew the metals with the kit's fill script as well. F8 came from the project's timing with the fill, F9 from the fill check, and F10 from a review of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - With the kit's fill script on every layer, the kit's density deck on the filled top gave Metal2 30.51%, Metal3 30.08%, Metal4 34.03% and Metal5 29.00% against the global minimum of 35%, TopMetal2 24.26% against 25%, and 23 windows under 25% on Metal2 to Metal4. The script's fixed grid of 3.5 and 4 um squares reaches at most 44 to 49%, and far less between the top's long routes.
     - serious
     - The metals are filled by the flow's density fill with the platform's rules, which reaches further between wires, and the rows take decap cells. Global Metal2 (30.48%) and Metal3 (32.80%) and the Metal3 window at (1850, 2850) um (24.44%) stay under their minimum after three attempts (see the fill record), so these rules stand in the pending list with their figures. Every other rule is met.
     - Sign-off ``drc`` with the density rules on ``mirror_drive_eco``, and the fill record.
   * - F2
     - The empty 250 x 250 um keep-out alone took the two northeast Metal4 windows to 24.89% and 24.57%.
     - moderate
     - The flow's density fill raises the lowest Metal4 window, at (1850, 2850) um, to 29.13%, and the keep-out itself stays empty. The Metal3 window there stays at 24.44% (F1).
     - Sign-off ``drc`` with the density rules on ``mirror_drive_eco`` (window rules).
   * - F3
     - The partition's abstract leaves bands of 3.15 um along its south and north edges open to the top's wires, and the top routes Metal3 there. Partition fill in those bands would stand 0.38 um from such a wire, where the kit requires 0.42 um.
     - moderate
     - The partition's metal fill keeps 1 um inside its core, which starts 3.78 um inside those edges.
     - Sign-off ``drc`` on both tops, which read the filled partition.
   * - F4
     - GatPoly fill touched the keep-out's edge at x = 2400 um and Activ fill stood 0.8 um from it, so the chip's process monitor could not keep the kit's 1.1 um from its own devices.
     - moderate
     - Activ and GatPoly fill keep 1.5 um from the keep-out, and metal fill 1 um.
     - Own check ``check_fill``, which fails on fill within 1 um of the keep-out, and its bad-input test.
   * - F5
     - The hand-off paired the filled GDS with the final netlist, which has no decap cells, so a chip-level LVS would find 212,334 decaps in the top and 9,815 in each partition as extra devices.
     - moderate
     - The fill stage writes a netlist with the decap cells (``6_fill.v``), which the hand-off carries.
     - ``make handoff`` and its manifest.
   * - F6
     - The integration notes still said that neither level holds fill and that the chip must fill inside the partitions.
     - minor
     - The notes give the fill's layers, densities and what the chip may add.
     - Reading of the integration notes.
   * - F7
     - The plan gave 3.5 um squares for Metal3 to Metal5, where the kit's script draws 4 um squares on those layers.
     - minor
     - The plan now gives the flow's density fill for the metals, whose shapes it states.
     - Reading of the fill plan.
   * - F8
     - Grounded fill from the flow's density fill took the top's flat setup slack at the slow corner from +0.219 to -0.098 ns, on the path from ``beat_valid_reg`` to ``lk_data[37]_reg``, whose long nets are driven by small cells.
     - serious
     - Fill keeps 2 um from clock nets and from the nets of every path under 1.0 ns of setup slack on their own layer, and 1 um on the layers above and below.
     - Own checks ``flat_timing_fill``, ``clock_report_fill`` and ``clock_slew_fill`` on the fill parasitics.
   * - F9
     - The cells of the rows that end at the keep-out's west edge reach 0.24 um into it with NWell and 0.07 um with pSD, from the release 1.1 floorplan.
     - minor
     - The layout is frozen, so the integration notes give the band, and the fill check prints it apart from its rules.
     - Own check ``check_fill``, which prints the band.
   * - F10
     - The ECO record took the 32 fF more load on ``beat_valid`` to be coupling to the ECO's new wires, without tracing it.
     - minor
     - Traced: the whole coupling is one net, ``net7465``, the output of a repair buffer that the ECO put on a release 1.1 net, routed on the next Metal4 track over 375 um. The ECO record and plan now say so.
     - ``scripts/net_parasitics.tcl`` on the two final databases, in the ECO record.

Release 1.4 review
------------------

F11 to F13 are the findings of a review of release 1.3 that asked for this release. A second review read the requirements, the project's fill rules and the fill plan, and the ECO's repair change before the run of record, and worked the cases of the last column on the development build: F14 to F19 are its findings. It read the change as it stood then, with 1.2 um between fill shapes and a buffer behind each far leaf, and the fixes of F14, F16, F17, F18 and F22 came after it and were not reviewed again. F20 and F21 came from the ECO's own runs, and F22 from the timing with the new fill. The second review found these cases without fault: the fill's room at a via's enclosure and at a line end (the room is grown as a square, so 0.42 um holds in every direction), the density report's windows against the deck's own (the same 54), the highest windows and globals of its trial fill (55.8% and 48.1% at most, against 75% and 60%), and the density deck's run time, which it estimated to grow by under a minute. In the run of record they are 57.26% and 51.99%, and the deck took 977 seconds, against 1,025 seconds with release 1.3's fill.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F11
     - The three density rules of release 1.3 were given up on stock fill settings: the platform's 2 x 5 um shapes at 1.0 um from every wire and the kit's script on its fixed grid both need a gap of 4 um or more between two routes, where the kit allows 0.42 um and 1 um shapes. Global Metal2 was 30.48%, Metal3 32.80%, and the Metal3 window at (1850, 2850) um 24.44%.
     - serious
     - The project's own fill rules (``flow/fill_rules.json``), from the kit's Metal(n):filler rules: shapes from 3 x 5 down to 1 x 2 um at 0.42 um from drawn metal and 1.0 um from each other, with each figure's reason in the fill plan.
     - Sign-off ``drc`` with the density rules on ``mirror_drive_eco`` in the run of record, ``make density-report``, and ``make test-fill-gaps``.
   * - F12
     - The ECO's slew repair ran on the whole design on placement estimates and put four buffers (``wire7481`` to ``wire7484``) on release 1.1 nets that no ECO pin loads, one of which took flat setup from +0.365 to +0.219 ns by coupling to ``beat_valid``.
     - moderate
     - Both ECO repairs mark every release 1.1 net whose pins the ECO leaves as they were as not to be touched, and list the open nets and the cells that the repair adds.
     - ``reports/6_4_park.repair_cells.txt`` (no repair cell on a release 1.1 net) and ``scripts/eco/start_nets.tcl`` on the run of record, in the ECO record.
   * - F13
     - The hand-off parasitics leave the fill out, so a chip that times the block with them misses the fill that the hand-off GDS holds (the top's slow SPEF gives 301.726 pF with or without the fill).
     - minor
     - The hand-off adds each level's parasitics with the metal fill as grounded metal at each corner, as ``<design>_<corner>.grounded_fill.spef``, and the integration notes say which to use for what.
     - ``make handoff`` in the run of record, its manifest.
   * - F14
     - The first version of the ECO's delay-cell step for hold endpoints that the repair leaves under the margin crashed OpenROAD (signal 11) after its first ``insert_buffer``: it kept the timing paths of one query across a second query and a netlist edit.
     - serious
     - The step copies the endpoints' names and slacks first, then edits the netlist by odb. With the leaf copies of F16 the repair leaves no endpoint under the margin, and the step inserts nothing.
     - The ECO's hold stage in the run of record, its log.
   * - F15
     - The marks stop the repair only. The detailed router still moves the wires of release 1.1 nets beside the new routes: 100 nets with unchanged pins in the review's run, 23 of them clock nets, and the antenna repair put eight diodes on one of them.
     - serious
     - Not fixed. OpenROAD's detailed router has no way to keep other nets' wires, and holding them as special nets in a separate session was not done for this release. The ECO plan and record say that neighbouring release 1.1 nets are rerouted and give the count, and the README lists it as open.
     - ``scripts/eco/start_nets.tcl`` on the run of record, in the ECO record.
   * - F16
     - A buffer behind a far leaf for the new flops moved the hold problem onto the new flops' scan inputs (-0.048 ns fast) and made the core's insertion 4.667 ns and skew 0.471 ns in the flow's report. A row 3 park flop was clocked through row 2's leaf.
     - serious
     - The new flops of a full or far leaf take copies of the leaf's driver beside it, on its input net, one for each eight flops, so that they arrive with the leaf's own flops. The flow's report then gives 4.533 ns and 0.336 ns, and the hold repair's own buffers reach the margin. The nearest free-running leaf of a park flop can still lie in the next row.
     - The ECO's stages in the run of record, and the own clock report with and without the fill.
   * - F17
     - The fill plan said that a 1 um shape fills a gap of 1.84 um between two routes. Run on a test layout, the density fill with 1.2 um between fill shapes gave no shape to 1.84 um gaps in a bus of single wires, because it trims a free area within that space of another, and the free area beyond a 0.2 um wire lies 1.04 um away.
     - moderate
     - The space between fill shapes is 1.0 um on Metal2 to Metal5. The check ``make test-fill-gaps`` (in CI) runs the density fill on such a layout and requires each gap of 1.84 to 4 um to take the widest shape that fits, and fails on the platform's rules.
     - ``make test-fill-gaps``.
   * - F18
     - The timing guard did not follow the denser fill: grounded fill now adds about twice the capacitance of release 1.3's fill, and no timing with the new fill had been run.
     - moderate
     - Timed: see F22. The guard's near-critical nets get more room, and its nets are found by the pins of the paths through OpenSTA's own objects, since names with brackets were missed before.
     - The own flat timing, clock report and clock slew with the fill in the run of record.
   * - F19
     - A comment of the fill stage and the port pins' row of the fill plan still described the platform's 1 um room.
     - minor
     - Both now give the project's rules, and the port pins' 1 um as the stage's own removal.
     - Reading.
   * - F20
     - With the repair held off release 1.1 nets, one leaf of a single release 1.1 flop (``dac0_load_reg``) took 103 fF of new flops up to 600 um away, which moved its clock 0.054 ns later and took the fast hold of the release 1.1 path into it from +0.114 to +0.049 ns, under the stage's margin. Release 1.2 had the same load, and its hold repair had buffered the release 1.1 net.
     - serious
     - The leaf copies of F16.
     - The ECO's hold stage, ``reports/6_4_hold.fast_hold_paths.txt``.
   * - F21
     - OpenROAD's hold repair left the scan inputs of three new flops, on the Q nets of release 1.1 flops, at +0.006 to +0.018 ns without inserting a cell (RSZ-0064), with or without the marks.
     - moderate
     - The delay-cell step of F14. With the leaf copies the repair itself reached the margin.
     - The ECO's hold stage, its log.
   * - F22
     - With the new fill and the guard's former room, the top's worst flat setup path, the recovery path of the core reset's buffer chain into ``held_rdata``, fell from +0.193 to +0.125 ns. Its nets were guarded, so the loss came from fill beyond 2 um on their layer and beyond 1 um on the layers next to it.
     - moderate
     - Near-critical nets keep 3 um and 2 um of room.
     - The own flat timing with the fill in the run of record.

Release 1.5 review
------------------

G1 to G3 are the findings of a review of release 1.4 that asked for this release. G4 to G6 came from checking every crossing of the release top against its resets, G7 to G9 from writing the tests, and G10 to G12 from the ECO's runs. The change was not read by a second reviewer before the run of record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A fabric reset that fell between the core seeing a load's last word through its copy of the write pointer and taking it cleared the FIFO's storage, so the core read that word as 0. The load completed, ``CAL_VALID`` was set and mirror (127, 115 + 4 k) took a code of 0 on every flash.
     - serious
     - The FIFO's storage has no reset. A load cut there completes with every word as written, or is aborted by the core's copy of the reset.
     - Bench run ``cal_reset`` (four points) and run ``load_reset``, every nanosecond (``make test-load-reset``). On the release 1.4 RTL both fail with a code of 0 where 3,072 belongs. On release 1.5 both pass.
   * - G2
     - The fabric reset cleared the register bridge's held index, write flag and write data, which the core decodes in the edge that serves the request. Cleared bit by bit through the reset tree, a write could decode as another register, for example ``IRQ_ENABLE`` as a ``CTRL`` write that starts a load or BIST.
     - serious
     - The held attributes have no reset.
     - Run ``reset_access`` on the test build with the bridge's resets spread over 0 to 400 ps (``make test-reset-spread``). The release 1.4 RTL fails at 34 points between -0.30 and -0.05 ns. Release 1.5 passes.
   * - G3
     - The comment above the held registers and the qualified-crossing reasons of the sign-off configuration stated a stability that a fabric reset broke.
     - minor
     - Comments and reasons of the release top now state the mended design. The release 1.1 top's reasons say what it does.
     - Reading.
   * - G4
     - With the held attributes kept through a fabric reset, the request toggle that the reset pulls back would replay the last access if the core saw it before its own copy of ``hresetn``, which a slower route to the copy allows.
     - serious
     - The request synchronizer has three stages, so the pulled-back toggle reaches the core at least one edge after the copy.
     - Run ``reset_access`` with the copy 600 and 900 ps late. It passes on release 1.5 and fails with replays on release 1.5 with a two-stage synchronizer (150 and 240 failures).
   * - G5
     - The core reset cleared the bridge's held read data while the fabric could capture it. The slave then ends the transfer with ERROR, so no wrong data was returned as OKAY.
     - minor
     - The held read data has no reset.
     - The sign-off command's crossing and equivalence checks on the new structure. No test shows the old behaviour at the ports.
   * - G6
     - The toggle crossings between link and core, and the BIST hold handshake, are masked by two-stage copies of the other domain's reset. That holds while the reset reaches a toggle's flop no earlier than it reaches the copy's first stage.
     - minor
     - None in this release.
     - Not measured in the layout. Listed as open in the README.
   * - G7
     - The bench's AHB master drops its record of a transfer when ``hresetn`` falls before the falling ``hclk`` edge after the one that ended it.
     - minor
     - The load test samples ``hreadyout`` and ``hresp`` at that edge itself.
     - Run ``load_reset``.
   * - G8
     - The interface specification gave no point after which a fabric reset no longer aborts a load. On release 1.5 loads aborted up to 31.5 ns after the edge that takes the last write and completed from 37.5 ns on, so software must read ``STATUS`` after a fabric reset rather than go by the last response.
     - minor
     - The ``hresetn`` row now states both outcomes.
     - Run ``load_reset`` at 0.25 ns steps on the development sources.
   * - G9
     - The third request stage adds a core cycle to every register access.
     - minor
     - The AHB-Lite section states at most 8 wait states, which release 1.5 keeps.
     - ``scripts/ahb_waits.py`` on bench traces at ``+period_ns`` 9.5, 10 and 10.5: at most 8 (7 on release 1.4).
   * - G10
     - A release 1.1 core reset net that lost a flip-flop was routed again and took three antenna diodes, which put it over the fanout limit. The hold stage's repair split it with a ``buf_2`` whose net spans the die, and the core reset's recovery paths fell from +0.347 to -0.046 ns in the flow's timing.
     - serious
     - Release 1.1 nets that only lost loads are held from the repairs, and the hold stage's repair uses buffers of drive 8 and up.
     - The ECO's hold stage, ``reports/6_4_hold.timing.txt``, and the own flat timing in the run of record.
   * - G11
     - The first ECO named each tie cell and its net alike, and the sign-off command's netlist reader stopped on the name.
     - minor
     - The tie nets are named ``eco_crossing_high``.
     - The release top's sign-off run.
   * - G12
     - The hold stage's fanout repair took ``u_quad0/rst_n`` onto the net of a new buffer and left the antenna diode beside that pin on the old net. The pin's new route, about 900 um of Metal4, gave the gate behind it a ratio of 941.2 against 200 in the strict antenna deck. ``check_antennas`` and the sign-off command pass it, since the partition's abstract has no antenna values.
     - serious
     - A partition input's diode moves with the pin onto the repair buffer's net.
     - The own strict antenna check on the release top's GDS.
