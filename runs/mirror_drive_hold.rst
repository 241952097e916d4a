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
