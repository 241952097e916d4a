Top clock tree
==============

The top's core tree is built by ``flow/mirror_drive/clock.tcl`` as the plan designs it: a root buffer beside ``core_clk`` at the middle of the south edge, a trunk of ``sg13g2_buf_16`` west along the south band and up the spine channel, and a binary spine with one tap per row, so that the four taps are equal by construction. From each tap a chain of two buffers drives the ``u_quad<k>`` clock pin, a west group at the tap takes the field-buffer SRAMs and the read and launch registers, and a branch through the channel above the partition feeds an east group with the row's code registers. Row 0's tap also feeds the south band. Each clock gate (moved to its loads and cloned per group), each SRAM's three core clock pins, and each group's ungated registers form a root with its own chain. Every root is balanced with delay buffers to the partition pin's arrival plus the partition's internal insertion from its timing view (1.278 ns), and TritonCTS builds only the leaf trees below the roots with at most 8 sinks a net. The link clock has its own root, a spine in the west band and a tap per SRAM pair. The fabric clock has one group in the south band.

This record describes the tree of release 1.0. Release 1.1 keeps its trunk, spine, taps, groups and roots, but sizes every buffer ahead of a clock gate for its load, replaces the ladders by cluster chains shared by nearby roots, and puts a gate root's own delay behind the gate (``mirror_drive_clock_power``).

Runs that shaped it
-------------------

Figures are at placement, with estimated wires, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause
     - Fix
   * - a
     - ``CTS-0056`` on ``-clk_nets``
     - net names with escaped brackets
     - the list passed joined by spaces
   * - b
     - link SRAM roots 4.0 ns before balancing
     - the core and link roots of one SRAM shared a key
     - roots keyed by domain
   * - c
     - the weights gate's registers at 5.1 to 6.4 ns
     - a clock gate driving the tree's root buffer 0.156 pF away (0.86 ns, 0.98 ns slew), and nested gates far from their registers
     - a buffer behind gates that clock other gates, the root buffer beside each gate, each gate moved to its loads and cloned per group (57 core gates, 16 clones)
   * - d
     - balancing raised its target with each overshoot
     - target recomputed in the loop
     - target taken once
   * - e
     - east roots swung by 0.1 ns
     - delay buffers inserted after the chain head drove the long wire
     - delay buffers inserted ahead of the buffer at the chain's end
   * - g
     - 848 delay buffers, insertion 4.9 ns
     - a reserve of 2.5 buffers at every nesting level
     - a reserve of one buffer, and the partition pins given a chain of their own with the view's insertion as offset
   * - h
     - clusters split at 200 um gave 179 roots and 1,305 delay buffers for a register spread of 0.17 ns
     - more roots, little gain
     - clusters of 500 um

After run h the tree read 4.15 ns of insertion and 0.26 ns of skew (mid arrival) over 1,621 registers, 24 SRAM pins and the four partitions at their pins plus the view's insertion.

Repair after the tree
---------------------

.. code-block:: text

   5_cts setup WNS -0.395 ns   u_buffer.g_sram[1] B_DOUT[30] -> u_bist.u_march.mismatch[55]_reg/D

The path's ``a221oi_1`` drove 0.063 pF with 1.29 ns of slew, and ``repair_timing`` made no move on it. A ``buf_8`` beside that output gave +0.223 ns, so the flow now puts a ``buf_8`` beside outputs slower than 0.5 ns on failing paths between two repair passes:

.. code-block:: text

   5_cts setup WNS 0.053 ns TNS 0.000 ns hold slow 0.065 ns hold fast 0.051 ns

In ``shift`` the reset ports failed their crossing bound by 0.55 ns, because the 5 ns input delay counts from the registers' mean arrival, 3.57 ns into the tree, and a 10 ns bound then left 0.5 ns for a 1.1 ns route. The resets are held inactive in ``shift``, so ``shift.sdc`` bounds their crossing to the shift period of 40 ns, with the reason above the constraint.

Result
------

Flat, with both levels' routed netlists and each instance's SPEF by its path (``scripts/clock_report.tcl``), over every flop and SRAM clock pin, on the first routed top (the layouts of commit 13b519a). The layouts of commit c48d20b, which signed off first, read 4.081 ns of insertion and 0.376 ns of skew over all 5,173 pins, and 0.376 ns over the top's own (``runs/excerpts/c48d20b/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Clock, pins
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast insertion (ns)
     - Fast skew (ns)
   * - core, the top's own
     - 4.043
     - 0.408
     - 1.768
     - 0.143
   * - core, ``u_quad0`` to ``u_quad3``
     - 3.867 to 3.922
     - 0.203 each
     - 1.704 to 1.731
     - 0.087 each
   * - core, all 5,173
     - 4.043
     - 0.408
     - 1.768
     - 0.151
   * - link
     - 1.811
     - 0.198
     - 0.792
     - 0.074
   * - fabric
     - 2.302
     - 0.154
     - 0.987
     - 0.071

Core insertion is within the specification's 5.1 ns and skew within its 0.6 ns. The top's own leaves and SRAM pins spread 0.41 ns against the plan's 0.15 ns share, because the roots were balanced on placement estimates and the routes differ from them. The lower half of the spine, for one, shares its channel with the trunk and routes 0.08 ns slower than the upper half. The tree carries 761 delay buffers and 378 chain buffers in 101 roots. A re-trim of the delay buffers on the extracted routes was not built.

Shared delay and re-trim
------------------------

In that tree each root carried its own copy of the delay that brings it to the partition's arrival, below the row tap, so no two roots shared it and the 5% derate acted on all of it between any two roots. The roots of one group needed from 1 to 11 units of delay (row 0 west: 2.015 to 3.245 ns before balancing, against a target of 3.370 ns), and the group's feed could take only the smallest need, so the rest was repeated root by root.

The tree now hangs each group's roots on a ladder of delay buffers at the group's place (``build_ladders`` in ``flow/mirror_drive/tree.tcl``). A root takes its input from the rung that matches its need less one unit, and keeps only the rest in its own chain. A rung drives the next rung and at most five roots, and a root that a rung makes late moves up a rung. On the same placement (commit c48d20b's ``4_place.odb``) the tree stage gave:

.. list-table::
   :header-rows: 1

   * - Tree stage, slow corner
     - Per-root delay
     - Ladder
   * - core delay buffers
     - 761
     - 336 and 44 rungs
   * - fabric and link delay buffers
     - 117
     - 64 and 8 rungs
   * - top's registers, late arrival
     - 3.496 to 3.683 ns
     - 3.489 to 3.651 ns
   * - core insertion, skew
     - 3.683 ns, 0.315 ns
     - 3.651 ns, 0.284 ns

The roots were balanced on placement estimates, and the routes moved them: on the extracted routes of that placement the root centres spread 3.711 to 4.072 ns. ``6_3_eco`` now trims the roots on the extracted routes before its repairs (``flow/mirror_drive/clock_trim.tcl``). It adds or removes whole delay buffers, or moves a root up a rung, until each root's centre lies within a unit of the domain's median, and then sizes the root's first two delay buffers, twice. A partition's centre takes its timing view's clock tree path with the 5% late derate, as flat timing sees it. The new delay buffers' nets must be made after the incremental global route starts, or they stay unrouted: the first clean run left 20 such nets open, which the sign-off ``routing``, ``lvs`` and ``parasitics`` checks and the own flat checks all caught.

Before and after
----------------

The shared delay and the re-trim were judged on the final layouts: those of commit c48d20b, with a delay chain per root, against the sign-off run of record of commit ede03e7. Clock arrivals are flat (``make own-clock-report``), over every flop and SRAM clock pin, as earliest to latest arrival from ``core_clk`` with the spread in parentheses.

.. list-table:: Core clock arrivals (ns)
   :header-rows: 1

   * - Group
     - c48d20b, slow
     - ede03e7, slow
     - c48d20b, fast
     - ede03e7, fast
   * - top's own 1,645 pins
     - 3.705 to 4.081 (0.376)
     - 3.827 to 4.032 (0.204)
     - 1.663 to 1.784 (0.121)
     - 1.676 to 1.780 (0.104)
   * - ``u_quad0``
     - 3.742 to 3.945 (0.203)
     - 3.918 to 4.122 (0.203)
     - 1.652 to 1.739 (0.087)
     - 1.702 to 1.789 (0.087)
   * - ``u_quad1``
     - 3.761 to 3.964 (0.203)
     - 3.921 to 4.124 (0.203)
     - 1.662 to 1.749 (0.087)
     - 1.723 to 1.810 (0.087)
   * - ``u_quad2``
     - 3.728 to 3.932 (0.203)
     - 3.889 to 4.092 (0.203)
     - 1.651 to 1.738 (0.087)
     - 1.718 to 1.805 (0.087)
   * - ``u_quad3``
     - 3.744 to 3.947 (0.203)
     - 3.957 to 4.160 (0.203)
     - 1.660 to 1.747 (0.087)
     - 1.740 to 1.826 (0.087)
   * - all 5,173 pins
     - 3.705 to 4.081 (0.376)
     - 3.827 to 4.160 (0.333)
     - 1.651 to 1.784 (0.132)
     - 1.676 to 1.826 (0.150)
   * - link clock, 186 pins
     - 1.560 to 1.792 (0.232)
     - 1.747 to 1.826 (0.079)
     - 0.693 to 0.785 (0.092)
     - 0.767 to 0.804 (0.037)

.. list-table:: Tree, power and hold
   :header-rows: 1

   * - Figure
     - c48d20b
     - ede03e7
   * - clock-tree buffers of the top, area
     - 2,095, 39,162 um2
     - 1,707, 35,426 um2
   * - core delay buffers
     - 761
     - 366 and 41 rungs
   * - clock power of the top (sign-off ``power``, typical corner)
     - 10.104 mW
     - 8.969 mW
   * - worst flat hold, fast
     - +0.015 ns (top, link domain's SRAM inputs)
     - +0.032 ns (inside the partition)
   * - hold cells over both levels
     - 2.26%
     - 2.41%

The top's own spread at the slow corner fell from 0.376 to 0.204 ns, against the plan's 0.15 ns share, and the link clock's from 0.232 to 0.079 ns. The overall core skew fell less, to 0.333 ns, because the partitions' mid arrivals now lie 0.06 to 0.13 ns after the top's own, so the top's earliest registers and the latest partition register set the spread. At the fast corner the overall skew rose from 0.132 to 0.150 ns for the same reason. The tree uses 388 fewer buffers and 1.1 mW less clock power, and the hold-cell share rose by 0.15 points. The tree is kept. The top's own spread stays 0.054 ns over the plan's share: the re-trim leaves each root's centre within one delay unit of the median, and each root's leaf tree adds its own spread.
