Release 1.0
===========

Release 1.0 is commit 52c68ce. Its layouts and views are those that the clean sign-off run built from that commit in a fresh clone (``runs/signoff_clean.rst``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make signoff``, ``THREADS=8``, empty ``build/`` and ``HOME``
     - fresh clone of 52c68ce
     - SIGNOFF PASS on ``lane_quad`` (30 checks) and ``mirror_drive`` (31 checks), every own check passed, exit status 0, 83 minutes
   * - ``signoff run --release signoff/lane_quad.toml``, ``-j 6``
     - the same clone and layouts
     - SIGNOFF PASS, 30 checks (``runs/excerpts/release_lane_quad.txt``)
   * - ``signoff run --release signoff/mirror_drive.toml``, ``-j 6``
     - the same clone and layouts
     - SIGNOFF PASS, 31 checks (``runs/excerpts/release_mirror_drive.txt``)
   * - ``make handoff``
     - the same clone, after ``make signoff``
     - ``PASS handoff: 19 files, 143.3 MB in build/handoff, commit 52c68ce (clean)`` (``runs/excerpts/handoff_manifest.txt``)
   * - ``.ci/run`` steps: ``make ci`` with an empty ``HOME`` and ``THREADS=6``
     - fresh clone of 8a63d57
     - passed in about 10 minutes

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mirror_drive: 31 passed; not applicable: frozen, rebuilt, faults

The release runs list nothing open, since ``signoff/pending`` is empty, and their checks and figures equal those of the clean run. ``make handoff`` found every stage up to date and only copied and listed the views, because ``make signoff`` had built them in that clone. The trial of ``make ci`` ran on 8a63d57, whose successor 52c68ce changes only the record's rows and the list of own checks that ``make signoff`` runs.

What was not run
----------------

* The kit's extra DRC rules were left out of both release runs, as the sign-off command does for a release of over 10,000 cells. The clean run's ``drc`` check, which is not a release, ran them and passed.
* Density rules were not checked at either level, and no fill was drawn (see the integration notes).
* The SRAMs are black boxes to DRC and LVS, and the partition is one to the top's DRC and LVS.
* ``make handoff`` was not run alone on an empty ``build/``: in the trial clone it followed ``make signoff``, which builds the same stages.
* ``make model`` (the Murphi models) is outside CI and was not run for the release.
