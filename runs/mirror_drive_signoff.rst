Top sign-off
============

The top was first signed off with ``signoff run signoff/mirror_drive.toml --record`` on the routed database and GDS of commit c48d20b, with the partition's views and its passing run. The verdict was SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record had nothing to judge. The lines of that run are in ``runs/excerpts/c48d20b/mirror_drive_signoff.txt``. The clean sign-off run that followed the later fixes is recorded in ``runs/signoff_clean.rst``, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mirror_drive: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.33832 hold_slack_ns=0.040561 power_mw=22.073

The first whole run on the routed top failed four checks. ``structure`` and ``crossings`` needed configuration: the three ``hrdata`` bits that no register has, and a ``[[crossing]]`` entry with its scheme and reason for each of the design's crossings. ``electrical`` found 276 slew, 101 capacitance and 3 fanout misses, from clock-gate clones whose enables still ran across the rows and from no design repair after the tree. The flow now repairs them after the tree, at global route and on the extracted routes (``runs/mirror_drive_routing.rst``). ``gatesim`` failed from one random start, because a partition's reset net started low and never fell, so its BIST engine kept a random state; the bench now lets the synchronizers see clock edges before it asserts the power-on reset.

That run took its IR drop from the default feed points. The configuration now names eight feed points on each net, two on each edge of the core ring, where the pad ring's supply pads connect. ``signoff run --only power,ir`` with them passed at 0.157% drop.

Not checked: the inside of the partitions and of the kit's SRAMs by DRC and LVS (black boxes here; the partition passed both at its own level), the density rules, and the stricter antenna deck that the closing notes describe.

Mutants
-------

In the clean sign-off run (``runs/signoff_clean.rst``) the draw caught 28 of 30 over all modules (1 proved equivalent) and 19 of 20 in control logic (2 proved equivalent). One directed test was written for each survivor, from the interface specification, and run on the clean RTL and on the mutant, applied by hand and as the sign-off command's own mutated netlist. Each test passes on both, so none was added to the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Directed test tried
     - Why no test at the top's ports shows it
   * - ``field_buffer_bist.sv``: the match on ``bist_go`` stuck at 0 (``fb_bist_fail`` not cleared at a new BIST)
     - six BIST runs in a row, alternately over injected faults (field buffer, calibration, both) and clean, with the status, result and March order checked after each
     - the control unit takes ``fb_bist_fail`` only when the field-buffer engine's done rises again, and the engine always passes through the state that loads the flag from its new march first
   * - the same match stuck at 1 (the flag also cleared outside idle)
     - the same test
     - ``bist_go`` never comes while the engine is outside idle, because the grant is refused while BIST is active, and BIST stays active until that engine is idle again
   * - ``sync_bit.sv``: the register bridge's acknowledge synchronizer never reset
     - 32 fabric resets of 100 ns, stepped 6.1 ns through a read or write that crosses the bridge, each followed by an access at the third ``hclk`` edge and read-backs (a 25 ns reset, below the specification's minimum, was tried too)
     - during a fabric reset the core's copy of ``hresetn`` clears the acknowledge toggle within three core edges, and two ``hclk`` edges flush both stages, about 70 ns, inside the 100 ns minimum
