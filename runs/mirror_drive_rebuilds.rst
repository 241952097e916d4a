Rebuilds of one commit
======================

The release check of 25dc943, a fresh build of the release 1.0 flow at the same thread count, gave a flat setup slack of +0.296 ns against +0.152 ns in the run of record and a top leaf spread of 0.207 against 0.204 ns. Every stage of the flow is content-stamped, so two builds whose stage stamps are equal had equal inputs, and their databases can be compared byte for byte.

Where builds part
-----------------

Five earlier clean builds of the top kept their databases. All five placed databases are identical (``4_place.odb``). Of the tree stage's databases, two builds gave one set of bytes and three another, with equal stamps, and every later stage followed the tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Builds 1 and 2
     - Builds 3 to 5
   * - ``4_place``
     - 387f567
     - 387f567
   * - ``5_1_tree`` (stamp equal)
     - ecc19b
     - a5fb00
   * - ``5_cts``
     - ebe6d9
     - 80bb35
   * - ``6_1_grt``
     - 3d9095
     - 9de968
   * - ``6_2_drt``
     - 79cfdb
     - 09043b

(MD5 of the databases, first six digits.) The tree stage's reports were identical in both sets. Its logs differed only in the order of the lines that name the ladders' buffers left without loads:

.. code-block:: text

   < Clock: removed clock_core_south_split1 with no loads
   < Clock: removed clock_core_row3_west_split1 with no loads
   ---
   > Clock: removed clock_core_row3_west_split1 with no loads
   > Clock: removed clock_core_row2_west_split0 with no loads

``remove_unloaded_buffers`` sorted the nets by their handles, whose text is a memory address, so the order changed from run to run. Removing instances in another order gives the later ones other database ids, and the placer, router and repair then visit objects in another order. The flow made the difference, not the router.

The router and the repairs repeat exactly. The final hold stage of the run of record was run again from the same ``6_3_eco.odb`` at the same six threads, and both of its rounds gave byte-identical databases (``6_4_hold_1`` 7ad48d, ``6_4_hold`` fe9e76). The stages from ``5_1_tree`` to ``6_3_eco`` had also given identical bytes in builds 3 to 5.

Fix
---

Commit 07da300 sorts the nets by name. The lower-power tree of release 1.1 has no ladders and no longer removes buffers there. Its tree stage run twice at four threads gave identical databases (865ac0), equal to the one that the make build wrote at six threads, and the release 1.1 run of record, a fresh build of 0bef97e, reproduced the development build's final database.

Not done
--------

The release check's own databases were not available here, so its first differing stage is inferred from the five kept builds and not read from it. Other sources of run-to-run change inside the tools, such as a thread count other than the pinned one, were not tested.
