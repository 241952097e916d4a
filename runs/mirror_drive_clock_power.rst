Top clock power
===============

In release 1.0 the top's clock network took 8.97 mW of the top's 17.88 mW at the typical corner on the bench's workload, 78% of the top's own logic power, while the partition's tree took 0.608 mW for its 882 sinks. The goal is at most 5.0 mW with every clock figure of the specification held. The release 1.1 trees take 4.20 mW by the sign-off ``power`` check, and every clock, timing and hold figure stays within its limit.

``make clock-power`` splits the power of every instance that drives a clock net by its role in the tree (``flow/mirror_drive/clock_power.tcl``). It reads a stage's database at the typical corner, with the typical SPEF where the stage has one and placement estimates before that, and the switching activity that the sign-off power run annotates from the bench's ``workload`` run. Clones of a clock gate take their gate's activity. On the release 1.0 layout it reads 9.049 mW against the sign-off figure of 8.968 mW (0.9% high), and on the release 1.1 layout 4.242 against 4.200 mW. An instance's switching power includes the wire and pins that it drives.

Where the power went
--------------------

Release 1.0 layout (commit ede03e7), typical corner, extracted parasitics, the sign-off run's activity:

.. list-table::
   :header-rows: 1

   * - Role
     - Buffers
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Trunk and spine, core and link
     - 30
     - 1,361
     - 0.438
     - 0.315
     - 0.753
   * - Row taps and partition chains
     - 12
     - 544
     - 0.176
     - 0.143
     - 0.320
   * - Group feeds
     - 20
     - 907
     - 0.276
     - 0.114
     - 0.390
   * - Delay ladders (rungs)
     - 49
     - 444
     - 0.091
     - 0.171
     - 0.261
   * - Root chains, group place to each root
     - 444
     - 10,473
     - 2.524
     - 1.821
     - 4.346
   * - Per-root delay
     - 443
     - 4,973
     - 0.992
     - 0.368
     - 1.360
   * - Root drivers of ungated registers
     - 25
     - 590
     - 0.171
     - 0.033
     - 0.204
   * - Buffers behind gates that clock gates
     - 19
     - 448
     - 0.018
     - 0.009
     - 0.029
   * - Clock gates and clones
     - 124
     - 3,825
     - 0.147
     - 0.009
     - 0.156
   * - Leaf tree buffers, with the leaf wires
     - 665
     - 15,686
     - 0.770
     - 0.459
     - 1.229
   * - Total
     - 1,831
     - 39,251
     - 5.603
     - 3.442
     - 9.048

Every buffer ahead of a clock gate switches on every edge, and there were about 900 of them. Each of the 99 core roots had its own chain of ``buf_8`` from its group's place, 3.7 buffers on average, so half of the power went into parallel chains and the wires between them. Another 15% went into delay that matched each root to the slowest one. All 665 leaf buffers were ``buf_8``, the tree builder's choice, although most of them sit behind gates and switch rarely. The trunk, taps and feeds are a tenth of the total, and the gates themselves under 2%.

The breakdown points at four causes: the chains' count and size, delay that no two roots share, leaf drivers larger than their loads need, and a few deep roots (gates that clock other gates, and gates with 64 to 123 registers) that set the delay of all the others.

Attempts
--------

Each attempt was judged at the tree stage, with placement estimates and the same activity, from the same placed database. Attempts 1 and 2 ran on working versions of the tree scripts that are not kept. The third is the committed flow, and two runs of it at four threads gave byte-identical databases, equal to the make build's at six.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Change
     - Clock power (mW)
     - Core insertion, slow (ns)
     - Core skew, slow (ns)
     - Delay buffers
   * - release 1.0
     - ``buf_16`` trunk, ``buf_8`` chains, ``buf_2`` delay, ladders
     - 8.454
     - 3.675
     - 0.306
     - 333, 41 rungs
   * - attempt 1
     - every buffer ahead of a gate sized for its load: ``buf_8`` trunk, ``buf_4`` chains, ``buf_1`` delay, ``buf_2`` and ``buf_4`` leaves
     - 6.094
     - 4.521
     - 0.326
     - 458, 56 rungs
   * - attempt 2
     - as 1, and roots within 300 um share a cluster chain in place of the ladders
     - 5.439
     - 4.624
     - 0.359
     - 756
   * - attempt 3
     - as 2 with clusters of 500 um, a gate root's own delay behind the gate, gated leaf trees upsized a step, ``buf_8`` behind gates that clock gates, no reserve inside those groups, ``buf_1`` at each root and ``buf_2`` driving each ungated leaf tree
     - 4.089
     - 4.098
     - 0.349
     - 520

Attempt 1 cut the power by 28%, but the weaker leaves and chains slowed the deep roots most. The slowest root before balancing moved from 3.26 to 4.02 ns while the median moved from 2.46 to 2.95 ns, so every root took more delay and the insertion rose by 0.85 ns. Keeping the ``buf_8`` leaves (6.459 mW, 4.248 ns) showed that the leaves were only part of it.

Attempt 2 shared the wire: the chains fell from 3.40 to 1.30 mW. Without the ladders, though, each root's delay was its own again, and 756 delay buffers took 1.65 mW.

In attempt 3 the delay moved to where it costs least. A clock gate passes the clock only when enabled, so a gate root's delay stands behind the gate, ahead of its leaf tree's input buffer, where it switches at the gate's rate (the delay keeps the name of the root's chain end, so the re-trim on the extracted routes still finds it). A cluster chain takes the delay that its roots share only when one of them is not a gate. The gated leaf trees and the branches behind gates that clock gates use strong buffers, which cost little there and bring the deepest roots in: the slowest root before balancing fell to 3.43 ns with a ``buf_16`` trunk and to 3.66 ns with ``buf_8``. A first version took a cluster chain's delay from its ungated roots alone, so the gates in that cluster arrived up to 0.57 ns late. Taking the minimum over all its roots fixed that. Cluster sizes of 300, 500 and 700 um gave 4.449, 4.227 and 4.151 mW. At 700 um the insertion rose to 4.250 ns, so 500 um was kept. A ``buf_16`` trunk gave 3.882 ns of insertion but 4.959 mW, since the partitions' chains then arrived earlier and every top root took more delay.

The kit's delay cells were not used for matching delay. At the typical corner ``sg13g2_dlygate4sd3_1`` gives 0.41 ns for 0.041 pJ a transition and ``buf_1`` 0.096 ns for 0.011 pJ, only 13% less delay per unit of energy, while its delay grows by 2.15 times from the fast to the slow corner against 1.96 for ``buf_1`` and its rise and fall differ by 0.03 ns at the slow corner. A root padded with 0.6 ns of delay cells would move about 0.05 ns against a buffer-padded root between corners, which lands on hold.

The partition's tree was not rebuilt. Its internal insertion (1.278 ns at the slow corner) is what every top root matches, but a shallower partition tree would have meant a new partition sign-off and new views, and the top met the goal without it.

Final layouts
-------------

Before is the release 1.0 run of record (ede03e7). The release check of 25dc943, a fresh build of the same flow, gave 17.90 mW, 8.99 mW and 0.207 ns for the first three rows. After is the release 1.1 run of record (0bef97e): sign-off ``power``, ``ir`` and ``slack``, and the own checks ``clock_report``, ``flat_timing`` and ``hold_share``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top power, typical (mW)
     - 17.878
     - 13.115
   * - Top clock power (mW), goal 5.0
     - 8.968
     - 4.200
   * - Top's own leaf spread, slow (ns)
     - 0.204
     - 0.216
   * - Partition clock power (mW), per instance
     - 0.608
     - 0.608 (partition unchanged)
   * - Clock tree buffers and gates, count
     - 1,831
     - 1,858
   * - Clock tree buffers and gates, area (um2)
     - 39,251
     - 31,489
   * - Delay buffers ahead of every gate / behind a gate
     - 373 and 49 rungs / 70
     - 374 / 281
   * - Flat setup func slow / shift slow (ns)
     - +0.152 / +3.900
     - +0.365 / +4.353
   * - Flat hold slow / fast (ns)
     - +0.135 / +0.032
     - +0.135 / +0.032
   * - ``lk``/``cd`` hold, worst instance, fast (ns)
     - +0.094
     - +0.079
   * - Hold cells, share of standard-cell area
     - 2.41%
     - 2.42%
   * - Static IR drop, worst rail
     - 0.134%
     - 0.115%

By role after (release 1.1 layout, ``make clock-power``): trunk and spine 0.494 mW, taps and partition chains 0.208, feeds 0.222, cluster chains 0.888 (84 buffers), root chains 0.455 (224), per-root delay 0.856 (655), root drivers 0.062, buffers behind nesting gates 0.029, gates 0.151 and leaves 0.879 (665).

Core insertion and skew per instance, from the own clock report (slow, typical, fast). Insertion is the latest late arrival, skew the spread of each group's late arrivals.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow 1.0
     - Slow 1.1
     - Typical 1.0
     - Typical 1.1
     - Fast 1.0
     - Fast 1.1
   * - top
     - 4.032 / 0.204
     - 4.501 / 0.216
     - 2.592 / 0.150
     - 2.792 / 0.147
     - 1.780 / 0.104
     - 1.843 / 0.136
   * - ``u_quad0``
     - 4.122 / 0.203
     - 4.544 / 0.203
     - 2.622 / 0.128
     - 2.833 / 0.128
     - 1.789 / 0.087
     - 1.878 / 0.086
   * - ``u_quad1``
     - 4.124 / 0.203
     - 4.629 / 0.203
     - 2.635 / 0.128
     - 2.872 / 0.128
     - 1.810 / 0.087
     - 1.894 / 0.087
   * - ``u_quad2``
     - 4.092 / 0.203
     - 4.532 / 0.203
     - 2.622 / 0.128
     - 2.816 / 0.128
     - 1.805 / 0.087
     - 1.859 / 0.086
   * - ``u_quad3``
     - 4.160 / 0.203
     - 4.543 / 0.203
     - 2.659 / 0.128
     - 2.832 / 0.128
     - 1.826 / 0.087
     - 1.879 / 0.086
   * - all, limit 5.1 / 0.6 at slow
     - 4.160 / 0.333
     - 4.629 / 0.345
     - 2.659 / 0.217
     - 2.872 / 0.228
     - 1.826 / 0.150
     - 1.894 / 0.187
   * - link, limit 3.5 at slow
     - 1.826 / 0.079
     - 2.627 / 0.131
     - 1.166 / 0.050
     - 1.611 / 0.078
     - 0.804 / 0.037
     - 1.056 / 0.062

What it cost
------------

The core insertion rose by 0.47 ns to 4.629 ns, within the 5.1 ns limit by 0.47 ns, and the link insertion by 0.80 ns to 2.627 ns. On the extracted routes the weaker buffers strayed further from their estimates: before the re-trim the core roots' centres spread from 4.070 to 4.711 ns (0.705 ns of skew), and the re-trim added 101 delay buffers and removed 77 to bring them to 4.323 to 4.410 ns. The top's own leaf spread is 0.216 ns, still over the plan's 0.15 ns share, and the sign-off hold slack at the top, read through the partition's timing view, fell from +0.115 to +0.072 ns. Flat hold is unchanged, since its worst path lies inside the partition.

Not done
--------

- The partition's tree was not made shallower, and its 1.278 ns of internal insertion still sets the depth of every top root.
- No clock net was given a wider or more widely spaced rule. The tree's nets are estimated on Metal4 and Metal5 and routed there by the router's choice.
- The activity is that of one workload run. A workload that enables the gated registers more often would raise the gated leaves' and the delay behind the gates' share.
