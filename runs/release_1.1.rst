Release 1.1
===========

Release 1.1 is commit 0bef97e. It carries the lower-power clock trees of the top (``runs/mirror_drive_clock_power.rst``), the stand-alone hand-off SDC and the top's LEF and Liberty, and the tree stage that no longer depends on memory addresses (``runs/mirror_drive_rebuilds.rst``). Its layouts and views are those of the run of record below. Every stage of it was built in that run, from an empty ``build/``, at the release commit itself.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8`` (the top's flow at its own six threads, the own checks at three)
     - fresh clone of 0bef97e, empty ``build/``
     - SIGNOFF PASS on ``lane_quad`` (30 checks) and ``mirror_drive`` (31 checks, ``levels``, ``record`` and ``goals`` included), every own check passed (``runs/excerpts/0bef97e/signoff_*.txt``, ``runs/excerpts/0bef97e/own_checks.txt``)
   * - ``signoff run --release signoff/lane_quad.toml``, ``-j 4``
     - the same clone and build
     - SIGNOFF PASS, 30 checks (``runs/excerpts/0bef97e/release_lane_quad.txt``)
   * - ``signoff run --release signoff/mirror_drive.toml``, ``-j 6``
     - the same clone and build
     - SIGNOFF PASS, 31 checks (``runs/excerpts/0bef97e/release_mirror_drive.txt``)
   * - ``make handoff``
     - the same clone and build, after the release runs
     - ``PASS handoff: 31 files, 144.0 MB in build/handoff, commit 0bef97e (clean)`` in under 2 minutes, the top's views and the stand-alone SDC written on the run's layouts (``runs/excerpts/0bef97e/handoff_manifest.txt``)
   * - ``make own-port-paths`` at the typical corner
     - the same build
     - the typical row of the integration notes (``runs/excerpts/0bef97e/port_paths_func_typ.txt``)
   * - ``.ci/run`` (``make ci``), empty ``HOME``
     - fresh clone of 0bef97e
     - ``ci: all checks passed`` in 11 minutes 40 seconds

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` was recorded, before the release commit, by ``signoff run --record`` on a development build of the same flow (commit 81319ca, whose flow inputs equal 0bef97e's). The run of record's top database is byte-identical to that build's (``6_final.odb``, MD5 7ec24ee9). The GDS files differ in their header's date only. The figures of the run of record's ``record`` check lie within 2% of the file.

What was not run
----------------

* The kit's extra DRC rules in the release runs, which the sign-off command leaves out of a release of over 10,000 cells. The run of record's ``drc`` check, which is not a release, ran them.
* Density rules, at either level, and metal fill (see the integration notes).
* DRC and LVS inside the SRAMs, and inside the partition at the top, which passed both at its own level.
* ``make model`` (the Murphi models), which is outside CI.
* The top's timing views were not read back into a chip-level timing run. They were checked against the top's own timing of the same session.
