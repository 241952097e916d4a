Partition sign-off
==================

The partition was first signed off with ``signoff run signoff/lane_quad.toml --record`` on the routed database and GDS of commit c48d20b, with the top's bench. The verdict was SIGNOFF PASS: 28 checks passed, and frozen, rebuilt, levels, goals, faults and record had nothing to judge. The lines of that run are in ``runs/excerpts/c48d20b/lane_quad_signoff.txt``. The clean sign-off run that followed the later fixes is recorded in ``runs/signoff_clean.rst``, and its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Earlier runs on the same database failed only on rows of the pending list under which nothing failed any more: the hold rows of an older database, ``structure:unread_input`` for ``test_mode`` (now an ``[[allow]]`` entry with its reason), and bench, coverage, mutants, gatesim, power and IR, which could not build the bench until the configuration named the model of the top's two-port SRAM.

Not checked by that run: the inside of the kit's SRAMs (black boxes to DRC and LVS) and the density rules. The bench tests the partition where it stands in the top, as ``dut.u_quad0`` to ``dut.u_quad3``.

Mutants
-------

In the clean sign-off run (``runs/signoff_clean.rst``) the draw caught 29 of 30 over all modules and 16 of 20 in control logic. The bench drives the partition only where it stands in the top. One directed test was written for each survivor, from the interface specification, and run on the clean RTL and on the mutant, applied by hand and as the sign-off command's own mutated netlist. Each test passes on both, so none was added to the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Directed test tried
     - Why no test at the top's ports shows it
   * - ``lane_quad.sv``: ``load_open`` ignores the end of the load count (beats past 2,048 taken)
     - a core reset after word 2,600 of a calibration load, a full reload and field, then a fabric reset after word 3,000 of a reload and a second field
     - the top's loader sends exactly 2,048 beats after each ``lk_first``, and a core reset clears the loader with the partition, so no beat past 2,048 or before ``lk_first`` ever reaches it
   * - ``lane_quad.sv``: ``field_open`` with ``link_first`` stuck at 1 (beats past 1,024 taken)
     - a field aborted by ``ts_rst_n`` after read 700, two fields back to back, then a core reset after read 300, a reload and a field
     - the same holds for pixel beats, of which at most 1,024 follow each ``lk_first``
   * - ``march_bist.sv``: ``check_group`` forced low at start
     - a fault written only by the last element's w0 at the top address of every SRAM, so that only the final read sees it, then a clean run
     - the partition's march ends a cycle early, but its fail and done still change on the same edge, and the field-buffer engine finishes at least nine cycles after every partition, so the top's BIST result and end are unchanged
   * - ``march_bist.sv``: ``mem_read`` not cleared at start
     - core resets 2,503, 5,001 and 9,377 cycles into BIST, each followed by a status read and a new BIST, one of them over calibration faults
     - a start never arrives while a march runs, because the grant is refused, and ``mem_read`` is already 0 whenever a start does arrive
   * - ``march_bist.sv``: ``done`` never reset
     - a core reset right after a clean BIST and after a failing one, a status read, then BIST over calibration faults and a clean BIST
     - the partition's ``bist_done`` then stays high for 178 cycles after the reset, but the top's BIST status is reset with the core domain, and the top counts a partition's done only after it has seen it low in its own BIST

The first two and the last break behaviour that the interface specification gives at the partition's own ports, so the partition now has a bench of its own, ``tb/lane_quad_tb.sv``, run by the sign-off command as an extra bench beside the top's. It drives ``lane_quad`` alone and checks every code, strobe and BIST output against the interface specification. Its run ``load_overrun`` sends up to 2,048 load beats past the 2,048th, and restarts a load with ``lk_first``, ``field_overrun`` sends pixel beats before the first ``lk_first`` and 300 past the 1,024th, and ``bist_reset`` resets the partition after a finished BIST and requires ``bist_done`` low until the next BIST ends. Each run passes on the clean RTL and fails on its mutant, applied by hand:

.. code-block:: text

   BENCH FAIL: 31798 ns load_overrun: pixel beat 0 gave cd_code 36339cd74800, expected 3a20715f03f1
   BENCH FAIL: 188 ns field_overrun: strobe with no pixel beat due, cd_code 000000000000
   BENCH FAIL: 134048 ns bist_reset: bist_done high with no BIST finished since reset

With it the draw catches 30 of 30 over all modules and 18 of 20 in control logic. An extra bench does not count at a release, where the figures stay 29 of 30 and 16 of 20. The two ``march_bist.sv`` survivors remain: the interface specification gives no exact end cycle for the partition's BIST and says nothing of a ``bist_start`` while BIST runs, so a test of them would check undefined behaviour.
