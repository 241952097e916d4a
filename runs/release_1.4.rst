Release 1.4
===========

Release 1.4 is commit 5174573. It draws the metal fill of every level with the project's own fill rules (``flow/fill_rules.json``, ``doc/fill.rst``, ``runs/fill.rst``), so that the release top meets every density rule of the kit, and builds the channel park ECO again with its repairs kept to the ECO's own nets (``doc/eco.rst``, ``runs/mirror_drive_eco.rst``). The release top is ``mirror_drive_eco`` with ``ID`` 0x4D440002, the function of release 1.2. The hand-off adds each level's parasitics with the fill as grounded metal. Every stage of the run of record below was built from an empty ``build/`` at the release commit itself.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8`` (each top's flow and the ECO at six threads, the sign-off runs one level at a time at eight, the own checks beside them at three)
     - fresh clone of 5174573, empty ``build/``
     - SIGNOFF PASS on ``lane_quad`` (30 checks), ``mirror_drive`` (31 checks) and ``mirror_drive_eco`` (32 checks, the kit's density rules included), each on its filled GDS, and every own check of all three passed, in 115 minutes (``runs/excerpts/signoff_*.txt``, ``runs/excerpts/own_checks.txt``)
   * - ``signoff run --release`` on ``signoff/lane_quad.toml`` (``-j 3``), started once the partition's run of ``make signoff`` had passed, then on ``signoff/mirror_drive.toml`` and ``signoff/mirror_drive_eco.toml`` (``-j 4`` each, side by side, once ``make signoff`` had ended)
     - the same clone and build
     - SIGNOFF PASS on all three: ``lane_quad`` (30 checks), ``mirror_drive`` (31) and ``mirror_drive_eco`` (32, the kit's density rules included) (``runs/excerpts/release_*.txt``)
   * - ``make handoff``
     - the same clone and build, after the release runs
     - ``PASS handoff: 55 files, 561.4 MB in build/handoff, commit 5174573 (clean)`` in 148 seconds, with the filled GDS, the netlists with the decap cells and the parasitics with the fill of the partition and both tops, both tops' abstracts passing ``check_abstract.tcl`` and their LEF pins equal (``runs/excerpts/handoff_manifest.txt``)
   * - ``make density-report`` (``scripts/density_windows.py``), and the same script on the partition's filled GDS
     - the same build, after ``make signoff``
     - the density figures below (``runs/excerpts/density_mirror_drive_eco.txt``, ``runs/excerpts/density_lane_quad.txt``)
   * - ``scripts/eco/start_nets.tcl`` on the release 1.1 top's and the ECO's final databases
     - the same build, after ``make signoff``
     - the ECO record's figures of the release 1.1 nets
   * - ``signoff run --only slack,power,size,routing --record`` on ``signoff/mirror_drive_eco.toml``
     - the same build, after ``make signoff``
     - the release top's rows of ``runs/signoff.csv`` that the ECO moved: setup slack 0.264642 ns, hold slack 0.074255 ns, power 13.5703 mW and wire length 2.07968e+06 um
   * - ``.ci/run`` (``make ci``), empty ``HOME``, ``THREADS=4``
     - fresh clone of 5174573
     - ``ci: all checks passed`` in 12 minutes 16 seconds

``make density-report`` at the release commit covered the top only. The partition's report came from the same script by hand, and the target now runs both.

Rebuilds
--------

The final databases of the partition and the release 1.1 top are byte-identical to those of every release since 1.1 and 1.2 (``6_final.odb``, MD5 e77e6a14 and 7ec24ee9). The ECO's final database is new (9e373a2f), and equals that of the development build on which the change was measured, at six threads both. The fill stage's databases are byte-identical to the development build's as well (``6_fill.odb``, MD5 8103dc45 for the partition and d7a15608 for the release top, at four and six threads there and eight here). The release 1.2 and 1.3 top (f0817af2) is not built by this commit. It stays buildable from commit 0b3e70f.

Density
-------

The kit's density deck, in the release top's ``drc``, gave these global figures, with no window marker (``build/signoff/mirror_drive_eco/drc/density.log``). It took 977 seconds, against 1,025 seconds for release 1.3's fill. The extra rules of the fill shapes (MnFil.a1 and MnFil.b on every metal) passed with no marker.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.4
     - Release 1.3
     - Kit's limits
   * - Activ
     - 35.68%
     - 35.68%
     - 35% to 55%
   * - GatPoly
     - 24.59%
     - 24.59%
     - 15% or more
   * - Metal1
     - 37.41%
     - 37.42%
     - 35% to 60%
   * - Metal2
     - 38.99%
     - 30.48%
     - 35% to 60%
   * - Metal3
     - 41.05%
     - 32.80%
     - 35% to 60%
   * - Metal4
     - 43.75%
     - 35.72%
     - 35% to 60%
   * - Metal5
     - 51.99%
     - 35.87%
     - 35% to 60%
   * - TopMetal1
     - 33.93%
     - 34.05%
     - 25% to 70%
   * - TopMetal2
     - 38.43%
     - 38.43%
     - 25% to 70%

The lowest window of a metal is Metal2 at (400, 0) um, 31.45%, and the highest Metal5 at (0, 2800) um, 57.26%, against 25% and 75%. The Metal3 window at (1850, 2850) um, which holds the keep-out, is 41.23% (24.44% in release 1.3). The partition alone gives Metal2 32.77% and Metal3 36.53% (29.5% and 33% in release 1.3). No density rule judges it alone, and its windows in the top are part of the figures above.

Figures
-------

The own checks of ``make signoff`` ran on both tops with the final parasitics and again with the fill's (``runs/excerpts/mirror_drive_eco/`` and ``runs/excerpts/mirror_drive_eco_fill/``).

.. list-table::
   :header-rows: 1

   * - Figure, release 1.4 top (slow unless named)
     - Without fill
     - With fill, grounded
   * - flat setup, ``func`` and ``shift``
     - +0.193 ns, +4.069 ns
     - +0.149 ns, +3.951 ns
   * - flat hold, fast and slow
     - +0.032 ns, +0.135 ns
     - +0.048 ns, +0.147 ns
   * - hold on the ``lk_*`` and ``cd_*`` paths, fast
     - +0.079 ns
     - +0.102 ns
   * - core insertion, all four instances and every SRAM
     - 4.629 ns
     - 4.643 ns
   * - core skew, slow and fast; the top's own leaves
     - 0.323 ns, 0.186 ns; 0.226 ns
     - 0.324 ns, 0.184 ns; 0.257 ns
   * - each instance's insertion and skew inside it
     - 4.533 to 4.629 ns, 0.203 ns
     - 4.547 to 4.643 ns, 0.202 ns
   * - link insertion from ``ts_clk``
     - 2.627 ns
     - 2.636 ns
   * - worst clock slew at any clock-tree pin
     - 0.298 ns
     - 0.300 ns

The worst flat setup path of the release top is the recovery check of ``u_control.u_register_bridge.held_rdata[15]_reg`` from ``u_core_reset.stage[1]_reg``, through the core reset's chain of 14 buffers. The sign-off command gave the release top +0.265 ns of setup and +0.074 ns of hold, 13.57 mW (4.31 mW in the clock trees), a static drop of 0.106%, 378 cells added and none moved, removed or resized. The release 1.1 top, with the new fill, gave flat setup +0.365 ns without and +0.361 ns with it (``func``, slow), fast hold +0.032 and +0.048 ns, and core insertion 4.629 and 4.643 ns with 0.345 and 0.344 ns of skew.

What was not run
----------------

The release runs leave out the kit's extra DRC rules, as the sign-off command does above 10,000 cells, and the run of record's ``drc`` ran them. The port paths, hold share and stand-alone SDC checks were not run on the parasitics with the fill. The fill's parasitics model the fill as grounded metal, and no floating-fill extraction was run. The strict antenna deck reads each level's final GDS without fill.
