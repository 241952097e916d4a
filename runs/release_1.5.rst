Release 1.5
===========

Release 1.5 is commit 8f36021. Its top, ``mirror_drive_eco``, keeps the registers that one clock domain reads from another out of the other domain's reset (``doc/eco.rst``, section Crossing registers and resets), with a three-stage register request synchronizer. The change is part of the ECO on the release 1.1 top's final database. The partition and the release 1.1 top are unchanged, and ``ID`` reads 0x4D440002 as in release 1.2.

What was run
------------

The run of record is a fresh clone in which every level was built from an empty ``build/`` and then taken forward commit by commit as the change was finished. The partition's and the release 1.1 top's stages did not rerun after the first build, since their inputs are the same at every commit below.

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - the build steps of ``make signoff`` (``make handoff-lane_quad fill-lane_quad``, ``make gds-mirror_drive fill-mirror_drive``, ``make eco-sources gds-mirror_drive_eco fill-mirror_drive_eco``), ``THREADS=8``, each top's flow and the ECO at six threads
     - fresh clone of 8401c25, empty ``build/``
     - every level to its filled GDS in 51 minutes. Partition ``6_final.odb`` MD5 e77e6a14 and ``6_fill.odb`` 8103dc45, release 1.1 top 7ec24ee9 and 6952980f, the same as release 1.4's
   * - own checks of all three levels (``make own-checks-<level>``, ``THREADS=3``)
     - the same clone, at d19a8bd
     - every own check of the partition and of the release 1.1 top passed. On the release top every check passed but the strict antenna deck, which found review row G12 (a ratio of 941.2 behind ``u_quad0/rst_n``)
   * - ``signoff run`` on ``signoff/lane_quad.toml`` (``-j 6``), then ``--release`` on it and on ``signoff/mirror_drive.toml`` (``-j 3`` each, side by side)
     - the same clone, at d19a8bd
     - SIGNOFF PASS on ``lane_quad`` (30 checks) and, with ``--release``, on ``lane_quad`` (30) and ``mirror_drive`` (31)
   * - ``signoff run`` on ``signoff/mirror_drive.toml`` (``-j 3``)
     - the same clone, at 8f36021
     - stopped after 1,768 seconds, before its DRC, to leave the machine to the release top. Its database and GDS are release 1.4's, which passed this run, and ``--release`` passed above
   * - ``make gds-mirror_drive_eco fill-mirror_drive_eco`` (six threads)
     - the same clone, at 8f36021
     - the ECO's stages from the first one again, since their scripts changed. ``6_final.odb`` MD5 be6857e0 and ``6_fill.odb`` bb9a1c99, equal to the development build of the same commit
   * - ``signoff run`` on ``signoff/mirror_drive_eco.toml``, and with ``--release``
     - the same clone, at 8f36021, side by side
     - with ``--release`` (``-j 6``): SIGNOFF PASS, 32 checks, the kit's density rules included, ``record`` within its figures. Cells added 396 (budget 477), none moved, removed or resized, 851 nets rerouted, setup +0.396 ns, hold +0.076 ns, 13.58 mW (4.32 mW in the clock trees), static drop 0.106%, mutants 28 of 30 and 19 of 20, coverage 98.5% of lines and 98.3% of branches (``runs/excerpts/8f36021/release_mirror_drive_eco.txt``). Without ``--release``: killed for want of memory, see below
   * - ``make test-load-reset``, ``make test-reset-spread`` and ``make ci``
     - ``.ci/run`` with an empty ``HOME`` in a fresh clone of d19a8bd
     - ``ci: all checks passed`` in 26 minutes 19 seconds, with the machine loaded by the runs above
   * - ``signoff run`` on ``signoff/mirror_drive_eco.toml``, then on ``signoff/mirror_drive.toml`` (``-j 8``, one after the other)
     - the same build, from a fresh clone of 4d319cf, whose changes since 8f36021 are in documents only
     - ``mirror_drive_eco``: SIGNOFF PASS, 32 checks, its DRC with the kit's extra rules (3,227 s), ``record`` within its figures (setup +0.396 ns, hold +0.076 ns, 13.578 mW, 16,188 timed endpoints), 54 minutes. ``mirror_drive``: SIGNOFF PASS, 31 checks, its DRC with the kit's extra rules, 60 minutes (``runs/excerpts/8f36021/signoff_mirror_drive_eco.txt`` and ``signoff_mirror_drive.txt``)
   * - ``.ci/run`` with an empty ``HOME``
     - fresh clone of 4d319cf
     - ``ci: all checks passed`` in 22 minutes, beside the release top's sign-off run above
   * - ``make handoff`` (``THREADS=8``)
     - the same build, at 4d319cf and again at 962ad1e, whose only change is the manifest's heading
     - ``PASS handoff: 55 files, 561.5 MB``, commit 962ad1e (clean). The first run wrote the tops' ``6_views`` stages, which this build had not yet run, and the second ran no stage (``runs/excerpts/8f36021/handoff_manifest.txt``)

The release top's sign-off runs at d19a8bd, on the database of 8401c25, were stopped once the own checks had found G12, before their DRC ended. At 8f36021 the release top's run without ``--release`` was killed by the kernel for want of memory after 1,000 seconds (every check it had ended passed), with both of the release top's runs, the release 1.1 top's run and the own checks side by side on 47 GB. Both tops' runs without ``--release`` were made again afterwards, one at a time on the same build, and passed (the last rows of the table). The development build's run of 8401c25 without ``--release`` passed every check but ``record``, whose endpoint counts were then recorded, and its database differs from the final one only by the antenna diode of G12.

Own checks of the release top
-----------------------------

Every own check of the release top passed on the final database of 8f36021 in the development build (``make own-checks-mirror_drive_eco`` by parts, ``THREADS=2``), equal byte for byte to the run of record's: flat timing with and without the fill, clock report and slew with and without it, hold share, scan shift (22 chains of 178 to 414 flip-flops), the four-state reset check on the RTL and the synthesis, the strict antenna deck (0 failing, 4 standing, worst 209.1), port paths, the stand-alone SDC and the fill check.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.5 top (slow unless named)
     - Without fill
     - With fill, grounded
   * - flat setup, ``func`` and ``shift``
     - +0.347 ns, +4.057 ns
     - +0.307 ns, +3.929 ns
   * - flat hold, fast and slow
     - +0.032 ns, +0.135 ns
     - +0.048 ns, +0.147 ns
   * - hold on the ``lk_*`` and ``cd_*`` paths, fast
     - +0.077 ns
     - +0.100 ns
   * - core insertion, all four instances and every SRAM
     - 4.640 ns
     - 4.653 ns
   * - core skew, slow and fast; the top's own leaves
     - 0.324 ns, 0.188 ns; 0.235 ns
     - 0.326 ns, 0.187 ns; 0.268 ns
   * - each instance's insertion and skew inside it
     - 4.543 to 4.640 ns, 0.203 ns
     - 4.558 to 4.653 ns, 0.202 ns
   * - link insertion from ``ts_clk``
     - 2.627 ns
     - 2.636 ns
   * - worst clock slew at any clock-tree pin
     - 0.298 ns
     - 0.300 ns

The worst flat setup path is no longer the core reset's recovery path into ``held_rdata``, which has no reset. Hold buffers are 2.42% of the standard-cell area of both levels.

Density
-------

``make density-report`` on the run of record's filled GDS of the release top gives these figures (``runs/excerpts/8f36021/density_mirror_drive_eco.txt``). Every layer and window meets the kit's limits. The lowest metal window is Metal2 at (400, 0) um, 31.55%, and the highest Metal5 at (0, 2800) um, 57.26%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.5
     - Release 1.4
   * - Activ
     - 35.685%
     - 35.68%
   * - Metal1
     - 37.429%
     - 37.41%
   * - Metal2
     - 38.927%
     - 38.99%
   * - Metal3
     - 41.089%
     - 41.05%
   * - Metal4
     - 43.774%
     - 43.75%
   * - Metal5
     - 52.033%
     - 51.99%

Tests of the change
-------------------

``make test-load-reset`` (80 points, 1 ns apart) and ``make test-reset-spread`` (the copy of ``hresetn`` 600 ps late) passed in CI on d19a8bd. The runs that show the tests failing on the release 1.4 RTL, and on the release 1.5 RTL with a two-stage request synchronizer, are in ``tests/reset_spread/README.rst`` and the review rows G1, G2 and G4. ``scripts/ahb_waits.py`` on ``+trace_ahb`` logs of the runs ``registers``, ``channel_park`` and ``reset_fabric`` at ``+period_ns`` 9.5, 10 and 10.5 gave at most 7, 7 and 8 wait states on the release 1.5 RTL (1,127 register transfers each) and 7, 7 and 7 on release 1.4's.

What was not run
----------------

No timed gate-level simulation of the layout was run for the crossings.
