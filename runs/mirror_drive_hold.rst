Top hold margin on the extracted routes
=======================================

On the layouts of commit c48d20b the flat fast hold was +0.015 ns, on the link domain's SRAM data inputs. The repair in ``6_3_eco`` had aimed at 0.1 ns on the extracted routes, and the reroute after it took most of that. The runs below were made on copies of that commit's routed top (``6_2_drt.odb`` and its SPEF), with the repair's paths dumped after the SPEF read, after the repair, after legalization and after the final extraction.

Cause
-----

The clock paths moved by less than 7 ps per endpoint, so neither the link clock's leaf nets nor the common path pessimism took the margin. Two mechanisms did.

Every net that a repair touches is estimated again from its placement, with the average signal RC, and the estimate is the same at both corners. The long receiver-to-SRAM nets route on Metal4 and Metal5 and come out lighter, and the fast SPEF scales capacitance by 0.88. On the worst path the repair put a delay cell on the other branch of a flop's output, and the whole 800 um net became an estimate:

.. code-block:: text

   u_receiver.g_row[3].row_data[2]_reg -> place3252 -> g_sram[3]/A_DIN[18], g_sram[7]/A_DIN[18]
   hold slack after repair +0.159 ns, after reroute and extraction +0.015 ns
   Q net wire load       0.137 pF estimated (both corners)   0.081 pF routed (fast)
   wire delay to place3252/A    0.1005 ns  ->  0.026 ns
   Q delay                      0.281 ns   ->  0.240 ns

Over the 45 estimated nets on the worst paths the routed fast load was 0.37 to 1.17 times the estimate, 0.81 in the median. The second mechanism is coupling. Nets that the ECO did not touch were rerouted beside nets that it did: ``hwdata[29]`` lost 0.113 pF of load when ``hwdata[30]`` got a hold buffer, and its ten FIFO endpoints lost 0.049 ns. Summed over the 28 endpoints that lost more than 20 ps, the estimated nets took 0.95 ns and the extracted nets 0.87 ns.

Fix
---

``flow/mirror_drive/eco.tcl`` now repairs setup and hold with a fast-corner estimate of Metal4's resistance and Metal5's capacitance at the fast SPEF's scale, on the wire and on every layer (the repair on a routed design estimates from global routes). Of the 154 estimated nets on the worst paths, 151 came out at or below their routed load. Slew and load are repaired first on the usual estimate. The ECO also writes the worst fast hold paths with each net's parasitics source. The coupling moves cannot be estimated, so a final stage, ``6_4_hold`` (``flow/mirror_drive/hold_eco.tcl``), extracts the ECO's routes in a session of its own, repairs slew, load and hold again, legalizes the new cells alone, reroutes their nets, repairs antennas, extracts again and stops with an error when fast hold is under the flow's margin of 0.05 ns. ``tests/cases/hold_margin_unmet.tcl`` raises that margin to 0.5 ns, and the stage then stops as it should.

.. list-table:: Top, on copies of the c48d20b routed database (ns)
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold slow
     - Hold fast
     - Hold cells added
     - Router violations
   * - c48d20b scripts, ``6_final``
     - +0.233
     - +0.193
     - +0.015
     - 64
     - 0
   * - new estimate in ``6_3_eco``, ``6_final``
     - +0.263
     - +0.275
     - +0.069
     - 69
     - 0
   * - with ``6_4_hold``
     - +0.180
     - +0.275
     - +0.100
     - 6 more
     - 0

The final figures on the clean sign-off run are in the README and in ``runs/signoff_clean.rst``. Setup loses up to 0.08 ns in ``6_4_hold`` because the reroute adds coupling to ``beat_valid``, a weak flop output with 1.25 ns of slew. It stays positive and is listed as a weakness.

Limits and a second round
-------------------------

The clean sign-off runs then showed that the routed database can end a fraction over a Liberty limit, because ``repair_design`` on a routed database estimates every net again from its global route and cannot see what extraction shows, and because OpenSTA does not carry an SRAM view's bus limits to the bits. One build ended at 64.08 fF on an SRAM output (64 fF), a fresh build of a passing commit at 0.595 ns of slew on an SRAM address pin (0.595 ns). ``6_4_hold`` now reads the load limits of every cell and SRAM pin and the slew limits of the SRAM pins from the slow views, and puts a buffer beside each driver whose extracted load, and each SRAM input whose extracted slew, is over 85% of its limit.

In the next clean build one of those buffers sat on ``u_receiver.g_row[3].row_address[1]_reg/Q``, which drives the link domain's SRAM addresses over 260 fF of wire. The buffer's long output net routed faster than its estimate, and fast hold fell from +0.100 ns before the reroute to -0.014 ns after it, on two SRAM address inputs (build of commit 4220941). The stage stopped on its margin, as it should. It now runs two rounds: the second reads the first round's extracted routes, buffers any pin still near a limit, repairs hold again, reroutes and only then applies the margin. In the sign-off run of record (commit ede03e7) the first round ended at -0.011 ns, and the second added three cells and ended at +0.100 ns:

.. code-block:: text

   6_4_hold_1 setup WNS 0.152 ns TNS 0.000 ns hold slow 0.161 ns hold fast -0.011 ns
   6_4_hold setup WNS 0.152 ns TNS 0.000 ns hold slow 0.249 ns hold fast 0.100 ns
   6_4_hold electrical: slew 0 pins over, capacitance 0 pins over, fanout 0 pins over


The buffers' new nets must be made after ``global_route -start_incremental``, as the clock re-trim's are. In the build of commit 2a6fdd6 they were made before it, four of them were left partly routed, and the sign-off ``routing``, ``lvs`` and ``parasitics`` checks failed on them. The detailed router reported no violation, so only those checks showed the opens.
