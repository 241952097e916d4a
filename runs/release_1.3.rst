Release 1.3
===========

Release 1.3 is commit acf45a4. It adds fill to the partition, the release 1.1 top and the release 1.2 top after their final stages (``doc/fill.rst``, ``runs/fill.rst``), and its top is the release 1.2 top with that fill, ``ID`` 0x4D440002. The final databases are those of release 1.2, byte for byte. Every stage of the run of record below was built from an empty ``build/`` at the release commit itself.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8`` (each top's flow and the ECO at six threads, the sign-off runs one level at a time at eight, the own checks beside them at three)
     - fresh clone of acf45a4, empty ``build/``
     - SIGNOFF PASS on ``lane_quad`` (30 checks) and ``mirror_drive`` (31 checks), each on its filled GDS, and SIGNOFF OPEN on ``mirror_drive_eco`` (31 checks passed, ``drc`` open on the three density rules of ``signoff/pending``), every own check of all three passed, in 125 minutes (``runs/excerpts/acf45a4/signoff_*.txt``, ``runs/excerpts/acf45a4/own_checks.txt``)
   * - ``signoff run --release`` on ``signoff/lane_quad.toml`` (``-j 3``), started once the partition's run of ``make signoff`` had passed, then on ``signoff/mirror_drive.toml`` and ``signoff/mirror_drive_eco.toml`` (``-j 4`` each, side by side, once ``make signoff`` had ended)
     - the same clone and build
     - SIGNOFF PASS on ``lane_quad`` and ``mirror_drive``; SIGNOFF FAIL on ``mirror_drive_eco``, whose 31 other checks passed, because a release run allows no open item and ``drc`` holds the three density rules (``runs/excerpts/acf45a4/release_*.txt``)
   * - ``make handoff``
     - the same clone and build, after the release runs
     - ``PASS handoff: 46 files, 375.5 MB in build/handoff, commit acf45a4 (clean)`` in 3 minutes, with the filled GDS and the netlists with the decap cells of the partition and both tops, both tops' abstracts passing ``check_abstract.tcl`` and their LEF pins equal (``runs/excerpts/acf45a4/handoff_manifest.txt``)
   * - ``make density-report`` (``scripts/density_windows.py``)
     - the same build, after the run
     - the density figures below
   * - ``.ci/run`` (``make ci``), empty ``HOME``
     - fresh clone of acf45a4
     - ``ci: all checks passed`` in 10 minutes 58 seconds

Rebuilds
--------

The final databases of the run of record are byte-identical to those of release 1.2 (``6_final.odb``, MD5 e77e6a14 for the partition, 7ec24ee9 for the release 1.1 top, f0817af2 for the release 1.2 top). The fill stage's databases are byte-identical to those of the development build on which the fill was measured (``6_fill.odb``, MD5 63f7fccf for the partition and 27427216 for the release 1.3 top, at four threads there and eight here).

Figures
-------

The own checks of ``make signoff`` ran on both tops with the final parasitics and again with the fill's (``runs/excerpts/acf45a4/mirror_drive_eco/`` and ``runs/excerpts/acf45a4/mirror_drive_eco_fill/``). Without fill they equal release 1.2's, since the databases are the same.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.3 top (slow unless named)
     - Without fill
     - With fill, grounded
   * - flat setup, ``func`` and ``shift``
     - +0.219 ns, +3.952 ns
     - +0.193 ns, +3.912 ns
   * - flat hold, fast and slow
     - +0.032 ns, +0.135 ns
     - +0.039 ns, +0.138 ns
   * - hold on the ``lk_*`` and ``cd_*`` paths, fast
     - +0.090 ns
     - +0.096 ns
   * - core insertion, all four instances and every SRAM
     - 4.629 ns
     - 4.639 ns
   * - core skew, slow and fast; the top's own leaves
     - 0.323 ns, 0.186 ns; 0.223 ns
     - 0.323 ns, 0.185 ns; 0.251 ns
   * - each instance's insertion and skew inside it
     - 4.533 to 4.629 ns, 0.203 ns
     - 4.544 to 4.639 ns, 0.202 ns
   * - link insertion from ``ts_clk``
     - 2.628 ns
     - 2.634 ns
   * - worst clock slew at any clock-tree pin
     - 0.298 ns
     - 0.299 ns

The release 1.1 top, filled the same way, gave flat setup +0.365 ns without fill and +0.361 ns with it at the slow corner (``func``), fast hold +0.032 and +0.039 ns, and core insertion 4.629 and 4.640 ns with 0.345 ns of skew both ways (``runs/excerpts/acf45a4/own_checks.txt``).

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults
   OPEN  drc          3 of 6 items passed, 2546 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1325.00, 1825.00) in mirror_drive [open: ...]
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1325.00, 1825.00) in mirror_drive [open: ...]
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2250.00, 3250.00) in mirror_drive [open: ...]
   SIGNOFF OPEN mirror_drive_eco (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults
   own checks of lane_quad: all passed
   own checks of mirror_drive: all passed
   own checks of mirror_drive_eco: all passed

The kit's density deck gave 30.481%, 32.801% and 24.437% for the three open rules (``build/signoff/mirror_drive_eco/drc/density.lyrdb``), and took 1,025 seconds of the ``drc`` check's 2,546. The reasons in ``signoff/pending`` at the release commit still gave the development build's figures (30.51%, 32.82% and 24.56%), which the run of record printed. They were brought to the run of record's figures afterwards. The density of every layer and window is in ``runs/excerpts/acf45a4/density_mirror_drive_eco.txt``.

The partition's and the release 1.1 top's ``drc`` and ``lvs`` passed on their filled GDS, with the decap cells and the fill. ``record`` passed on every level against ``runs/signoff.csv`` unchanged: the decap cells' leakage took the release 1.1 top's power from 13.12 to 13.31 mW and the partition's from 1.478 to 1.485 mW, within the record's 2%. The top's static drop fell from 0.115% to 0.106%. After the run, ``signoff run --only power --record`` on each level of the same build renewed the power rows of ``runs/signoff.csv`` to 1.4851, 13.3098 and 13.5339 mW (partition, release 1.1 top, release 1.3 top), the only figures of the record that the fill moved.

What was not run
----------------

The release runs leave out the kit's extra DRC rules, as the sign-off command does above 10,000 cells, and the run of record's ``drc`` ran them. The port paths, hold share and stand-alone SDC checks were not run on the parasitics with the fill. The fill's parasitics model the fill as grounded metal, and no floating-fill extraction was run. The kit's metal fill script over the release fill (attempt 3) was run on a development build of the top only, and was not timed. The strict antenna deck reads each level's final GDS without fill, since the fill is floating and the decap cells have no gate on a signal net.
