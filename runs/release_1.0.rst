Release 1.0
===========

Release 1.0 is commit ede03e7. Its layouts and views are those of the sign-off run of record (``runs/signoff_clean.rst``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8``, empty ``build/`` and ``HOME``
     - fresh clone of 2a6fdd6
     - both levels built; SIGNOFF PASS on ``lane_quad``, the top failed ``routing``, ``lvs`` and ``parasitics`` on four open nets
   * - ``make gds-mirror_drive``, then ``make signoff``, ``THREADS=8``
     - the same clone, moved to ede03e7
     - the top rebuilt from its final hold stage on; SIGNOFF PASS on ``lane_quad`` (30 checks) and ``mirror_drive`` (31 checks), every own check passed
   * - ``signoff run --release signoff/lane_quad.toml``, ``-j 3``
     - the same clone and layouts
     - SIGNOFF PASS, 30 checks (``runs/excerpts/ede03e7/release_lane_quad.txt``)
   * - ``signoff run --release signoff/mirror_drive.toml``, ``-j 3``
     - the same clone and layouts
     - SIGNOFF PASS, 31 checks (``runs/excerpts/ede03e7/release_mirror_drive.txt``)
   * - ``make handoff``
     - the same clone, after ``make signoff``
     - ``PASS handoff: 19 files, 143.3 MB in build/handoff, commit ede03e7 (clean)`` (``runs/excerpts/ede03e7/handoff_manifest.txt``)
   * - ``make handoff``, ``THREADS=3``, empty ``build/`` and ``HOME``
     - fresh clone of ede03e7
     - ``PASS handoff: 19 files, 143.3 MB in build/handoff, commit ede03e7 (clean)`` after 52 minutes; ``signoff run --only routing,parasitics,electrical`` passed on its top
   * - ``make ci``, ``THREADS=6``, empty ``HOME``
     - fresh clone of 8a63d57
     - passed in about 10 minutes

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults

The release runs list nothing open, since ``signoff/pending`` is empty. ``.ci/run`` runs ``make ci`` on every landing. The trial of ``make ci`` by hand ran on 8a63d57; the later commits change the flow's final hold stage, the own checks that ``make signoff`` runs, the partition's extra bench and documents, none of which ``make ci`` runs except the extra bench, which the sign-off mutant check in CI does not draw on (CI runs it on the top only).

What was not run
----------------

* A ``make signoff`` from an empty ``build/`` at ede03e7. The run of record reused the stages before the top's final hold stage from the empty-build run of 2a6fdd6, whose inputs to those stages are equal, as the content stamps showed.
* The kit's extra DRC rules in the release runs, which the sign-off command leaves out of a release of over 10,000 cells. The run of record's ``drc`` check, which is not a release, ran them.
* Density rules, at either level, and metal fill (see the integration notes).
* DRC and LVS inside the SRAMs, and inside the partition at the top, which passed both at its own level.
* ``make model`` (the Murphi models), which is outside CI.
