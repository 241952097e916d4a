Release 1.2
===========

Release 1.2 is commit 0b3e70f. Its top, ``mirror_drive_eco``, is the release 1.1 top with the ``CHANNEL_PARK`` register added by an ECO (``runs/mirror_drive_eco.rst``), and ``ID`` reads 0x4D440002. Both tops' abstracts have the northeast keep-out as a notch. The partition is that of release 1.1. Every stage of the run of record below was built from an empty ``build/`` at the release commit itself.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8`` (each top's flow and the ECO at six threads, the sign-off runs one level at a time at eight, the own checks beside them at three)
     - fresh clone of 0b3e70f, empty ``build/``
     - SIGNOFF PASS on ``lane_quad`` (30 checks), ``mirror_drive`` (31 checks) and ``mirror_drive_eco`` (32 checks, ``frozen``, ``levels``, ``record`` and ``goals`` included), every own check of all three passed, in 67 minutes (``runs/excerpts/signoff_*.txt``, ``runs/excerpts/own_checks.txt``)
   * - ``signoff run --release`` on ``signoff/lane_quad.toml`` (``-j 3``), ``signoff/mirror_drive.toml`` (``-j 3``) and ``signoff/mirror_drive_eco.toml`` (``-j 5``), each started once its level's run of ``make signoff`` had passed
     - the same clone and build
     - SIGNOFF PASS on each (``runs/excerpts/release_*.txt``)
   * - ``make handoff``
     - the same clone and build, after the release runs
     - ``PASS handoff: 46 files, 250.0 MB in build/handoff, commit 0b3e70f (clean)`` in 2 minutes, both tops' abstracts passing ``check_abstract.tcl`` and their LEF pins equal (``PASS lef_pins_equal: 377 pins with 499 shapes``), ``runs/excerpts/handoff_manifest.txt``
   * - ``.ci/run`` (``make ci``), empty ``HOME``
     - fresh clones of 0b3e70f and of the earlier 34d6b8b
     - ``ci: all checks passed`` in 11 minutes 27 seconds and in 12 minutes 46 seconds

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mirror_drive_eco: 32 passed; not applicable: rebuilt, faults
   own checks of lane_quad: all passed
   own checks of mirror_drive: all passed
   own checks of mirror_drive_eco: all passed

Rebuilds
--------

The release 1.1 top's final database of the run of record is byte-identical to that of release 1.1 (``6_final.odb``, MD5 7ec24ee9), so ``make`` still builds it from the frozen RTL and scripts. The ECO's databases are byte-identical to those of the development build on which ``runs/signoff.csv`` was recorded (``6_final.odb``, MD5 f0817af2, six threads). An earlier version of the ECO's stages, before the address map and the shared chains, was also run twice from one start at eight threads and gave the same bytes. The GDS files differ in their header's date only.

A first run of record
---------------------

The first run of record, at commit 9a92d6c, ran the three sign-off runs side by side. Its flow stages were the same as the release commit's, and its databases were byte-identical to it. The partition signed off, but the release 1.2 top's run read the partition's run before it had ended, and two tops' DRC runs at once ran out of memory:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 662 s
           error inside/lane_quad: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 3544 s
           error run: klayout exited with -9: no output
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_quad: no run of its own has judged this GDS
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 7.4273, recorded as 13.34 (within 0.267)

The power of 7.43 mW left out the partitions, whose power the top's run takes from the partition's own run. ``make signoff`` now runs the sign-off command on one level at a time, the partition first, with the own checks beside it, and the release commit is that change. The first run was stopped there.

What was not run
----------------

The kit's density rules and fill, as in release 1.1. The release runs leave out the kit's extra DRC rules, as the sign-off command does above 10,000 cells, and the run of record's ``drc`` ran them.
