Design plan
===========

The mirror-drive chip loads one 128 x 128 tile of a DUV mask writer's spatial light modulator. It receives the tile from the rasterizer as 8-bit gray pixels, keeps it in a ping-pong field buffer and, on each laser flash, streams the field through 16 lanes. Each lane blends its pixel with a stitch weight, applies its mirror's correction polynomial and clamps the result to a 12-bit deflection code for one of 16 load DACs. The DACs run at 100 MS/s, so the core clock is 100 MHz and a field of 16,384 mirrors leaves in 1,024 cycles. Sixty-four chips load the 2048 x 512 array, and the whole array reloads within about 11 us of a flash.

The ports, registers and the exact arithmetic are in the Interface specification. This document gives the structure, the floorplan and clocking, and the sizes and margins behind them. It is built in IHP SG13G2.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - First estimate
     - Memories
   * - ``mirror_drive`` (top)
     - 1
     - 6,500
     - 13,000
     - 8 x RM_IHPSG13_2P_1024x32_c2_bm_bist (field buffer)
   * - ``lane_quad`` (partition)
     - 4 (``u_quad0`` to ``u_quad3``)
     - 9,700
     - 16,000
     - 2 x RM_IHPSG13_1P_1024x64_c2_bm_bist (calibration)

The planned cells are the sizes of the first synthesis, rounded (Size gives the counts). The first estimates are those of the specification, made before any synthesis. The cell limit of each level is a ceiling at twice its planned size.

The top holds the receiver, the field buffer, the field sequencer with its read engine and stitch-weight generator, the control unit (AHB-Lite slave, registers, calibration loader, arbiter and BIST sequencing) and the code retiming. The partition holds four lanes and their calibration memory. It is hardened once and placed four times. Instance k serves lanes and DAC channels 4 k to 4 k + 3.

The polynomial's width before rounding, ``POLY_W``, is the partition's sizing parameter. It may be set from 16 to 24 and changes only rounding error, not throughput or range. The chosen value and the cell counts that decided it are under Size.

Data flow
---------

Lane L drives DAC channel L and owns mirror columns L, L + 16, ..., L + 112. In field cycle t = 128 b + r every lane loads mirror (row r, column 16 b + L), so each lane walks its own columns in column order.

Each half of the field buffer is four SRAMs. SRAM g of a half holds lanes 4 g to 4 g + 3 as the four bytes of word t, so one read of address t in the four SRAMs of a half gives the 128 bits of cycle t, and SRAM g feeds only ``u_quad<g>``. A tile-stream word carries two adjacent pixels, which land in one SRAM word, so each word is a single masked write on port A (link clock). Port B is read on the core clock.

The link to each partition is a registered 64-bit bus: four pixels and four weights for a field beat, or one 64-bit calibration beat for a load. The partition returns four 12-bit codes with a strobe, also registered at both ends.

Lane pipeline
-------------

Latency is counted in core edges from E0, the edge at which the field-buffer read port samples address t.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Placed at
   * - E1
     - field-buffer read data
     - top
     - the SRAM's pins
   * - E2
     - half select and weights, link launch
     - top
     - the partition's west pins
   * - E3
     - link capture
     - partition
     - west pins
   * - E4
     - blend product p w, calibration SRAM samples address t
     - partition
     -
   * - E5
     - blended pixel x, calibration word in the lane register
     - partition
     - the SRAM's pins
   * - E6
     - x squared, c1 x
     - partition
     -
   * - E7
     - c2 x squared, c0 + c1 x
     - partition
     -
   * - E8
     - sum at ``POLY_W`` bits
     - partition
     -
   * - E9
     - rounded, clamped, parked code
     - partition
     - east pins
   * - E10
     - code capture
     - top
     - the partition's east pins
   * - E11
     - DAC output
     - top
     - east edge

The partition forms address t from its E3 capture registers, so the calibration SRAM samples it at E4 and the word lands in the lane register at E5 with no logic in between. That is 11 cycles from read to code, against 13 allowed. A flash first seen at edge F starts the field's reads at F + 36, after 32 cycles in which the weight generator computes the first column group's weights, so the last code leaves 1,070 cycles after F, against the 1,100 allowed.

Control
-------

One arbiter in the core domain grants fields, calibration loads and BIST, because all three use the link to the partitions and the calibration SRAMs. Only one is active at a time, a field wins over a load, and a load wins over BIST. A request that cannot be granted is refused and flagged, not queued. The calibration loader joins pairs of 32-bit AHB writes into 64-bit load beats. BIST stops the receiver by handshake, tests all sixteen SRAMs, and leaves both halves empty and the calibration invalid.

Half ownership passes between the link and core domains by two-phase toggles through two-flop synchronizers. The receiver fills halves alternately and the sequencer reads them in the same order. A reset of either domain clears both sides' ownership state through a synchronized copy of that reset. The receiver keeps the rasterizer's outstanding credit count through a core reset, so it can return exactly the missing credits. The Murphi models of this protocol, and what they showed, are described in Protocol models.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period in ``func``
     - Reaches
   * - core
     - ``core_clk``
     - 10 ns
     - everything but the receiver, field-buffer port A and the AHB slave
   * - link
     - ``ts_clk``
     - 10 ns, asynchronous
     - receiver and field-buffer port A
   * - fabric
     - ``hclk``
     - 20 ns, asynchronous
     - AHB slave

The partition has only the core clock, named ``core`` in its SDC. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock runs at 40 ns. Every flop is a scan flop, and each domain gates its clocks with ``sg13g2_slgcp_1``, whose test enable holds the clock on during shift.

Floorplan
---------

Utilization is the placement density: the standard-cell area after clock tree and repair (no filler, decap or tap) over the core area left after the SRAMs and their halos. The sign-off command's own figure counts the SRAMs as well and reads higher.

The partition is a rectangle with the two calibration SRAMs flush against its west edge, the north one in R0 and the south one in MX, so both pin edges face a central band. The lanes fill the east part. Its outline, 1,048.32 x 820.26 um, is set for 52% utilization from the first synthesis (see Size), and is fixed at RTL freeze. Pins are on the west edge (clock and reset at its center, link and test inputs) and on the east edge (codes, BIST results, scan outputs). Signals route on Metal1 to Metal5. The supply grid is TopMetal1 straps over the Metal1 rails, with Metal5 straps across the SRAMs' Metal4 supply pins, and the VDD and VSS pins on TopMetal1. Metal5 runs the same way as the rails in this kit, so a Metal5 layer over the logic would add no crossing and is left out.

The top is a portrait rectangle of 2,650 x 3,650 um, about 1.38 to 1. Four rows of 860 um, one for each partition, stand above a south band of 190 um. The widths of a row add up as follows.

.. list-table::
   :header-rows: 1

   * - Part of a row, west to east
     - Width (um)
   * - west band: tile-stream pins, receiver, link write registers
     - 150
   * - field-buffer pair, stacked R0 above MX, pin edges facing a shared channel
     - 685
   * - channel: read and launch registers, core clock spine
     - 110
   * - ``u_quad<k>``
     - 1,048
   * - east band: code registers, DAC pins of channels 4 k to 4 k + 3
     - about 655 (at least 260)

The partitions are stacked with 40 um channels, all in R0 at the same x, so their pins and clock ports line up. A row is 820 um of partition plus a 40 um channel. The field-buffer pair is 2 x 385.37 um high, which leaves about 90 um of channel for the pins of both SRAMs within the row. The keep-out for the process monitor is the 250 x 250 um northeast corner. The east band is wider than the keep-out, so ``u_quad3`` clears it without moving aside. The keep-out has a hard placement blockage and a routing blockage on every layer below TopMetal2. Signals route on Metal1 to TopMetal1 at the top.

The south band holds the control unit, the reset synchronizers and the core clock root at the middle of the south edge, next to the AHB-Lite, scan, flash and core clock pins.

Clock distribution
------------------

The core clock enters at the center of the south edge. A trunk runs from the root buffer to a vertical spine in the channel west of the partitions, with one delay-matched tap per row. A row's tap drives that row's field-buffer clocks, the read and launch registers, the partition's clock port by a short fixed route, and a branch along the 40 um channel to the row's code registers in the east band. Both links of a row, and both ends of each, therefore share the row tap (design-review finding R1).

The partition's internal insertion is read from its timing view, and the top's leaves carry it as extra delay, so that the partition's flops and the top's flops arrive together. SRAM clock pins are balanced with the registers rather than clocked early, and SRAM input hold is closed with delay cells (R6).

.. list-table:: Clock budget at the slow corner
   :header-rows: 1

   * - Figure
     - Plan
     - Limit
   * - core insertion to any flop or SRAM clock pin
     - 4.0 ns
     - 5.1 ns
   * - core skew inside a partition
     - 0.20 ns
     -
   * - core skew between row taps
     - 0.15 ns
     -
   * - core skew over the top's leaves and SRAM pins
     - 0.15 ns
     -
   * - core skew over all four instances and every SRAM
     - 0.50 ns
     - 0.6 ns
   * - link insertion from ``ts_clk``
     - 2.0 ns
     - 3.5 ns

The link clock enters beside the tile stream and runs a spine in the west band with one tap per row. IHP's fanout limit of 8 applies to every net of the trees.

Power and scan
--------------

The top's grid is a core ring and straps on TopMetal1 and TopMetal2, Metal5 straps over its SRAMs, TopMetal2 connections to the partitions' TopMetal1 pins, and TopMetal2 alone across the keep-out. It is fed at the pad ring's supply points on all four edges. The 3% static drop is shared as 2.0% for the top and 1.0% for the partition, because the drops of the two levels add.

Chains stay within one domain and never end on a synchronizer's first stage. The partition has four chains of equal length. The top has four core chains, one link chain and one fabric chain.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Slow-corner budget
   * - SRAM read to register
     - 7.45 ns access at 0.1 ns clock slew and light load, 7.82 ns with 5% derate, plus 0.31 ns scan-flop setup, 0.3 ns uncertainty, 0.15 ns wire and 0.1 ns clock OCV: 8.7 of 10 ns
   * - top to partition link
     - one cycle of wire and buffers, registered at both ends
   * - hold at SRAM inputs
     - address 0.85 ns at slow and 0.34 ns at fast, data and mask 1.05 and 0.41 ns, closed by one or two delay cells on each of about 2,400 pins (about 4% of standard-cell area)
   * - hold buffers
     - under 10% of standard-cell area over both levels
   * - read to code
     - 11 cycles planned, 13 allowed
   * - field
     - 1,024 cycles, last code 1,070 cycles after the flash against 1,100 allowed
   * - static IR drop
     - 2.0% top plus 1.0% partition

Size
----

The first synthesis of the full RTL, with the project's own script at the slow corner, gave these counts (the SRAMs and, at the top, the four partitions count one cell each):

.. list-table::
   :header-rows: 1

   * - Level
     - ``POLY_W``
     - Cells
     - Planned
   * - ``lane_quad``
     - 16
     - 9,406
     - 16,000
   * - ``lane_quad``
     - 20
     - 9,673
     - 16,000
   * - ``lane_quad``
     - 24
     - 9,666
     - 16,000
   * - ``mirror_drive``
     - 20
     - 6,480
     - 13,000

``POLY_W`` is set to 20. The first estimates of 16,000 and 13,000 cells were about 1.7 and 2 times what synthesis gives, and the parameter cannot close that gap, because the multipliers are full products at every setting and only the final sum and its rounding get wider. The term ``t2 = floor(c2 * x^2 * 2^F / 4096)`` truncates at every setting (F = ``POLY_W`` - 15 never reaches 12). From 20 bits up it is the only truncated term, and a floor below the final rounding cannot move the rounded code, so the code equals the exactly rounded value (Lane arithmetic in the Interface specification, and the reference model's self-test). Below 20 bits the c1 term truncates as well. The plan's sizes were corrected to the first synthesis (Levels). No logic is added to reach a size.

The partition's outline follows from the 9,673 cells. The scan netlist has 138,192 um2 of standard cells, and the clock tree, timing repair and hold cells add 12% to that, measured on the first routed partition. The core width is set so that the result is 52% of the core area left after the two SRAMs and their 10 um halos. The outline is 1,048.32 x 820.26 um, narrower than the 1,390 um first cut, and the routed partition reaches 52.1%. The height is set by the two SRAMs (2 x 336.46 um) and the central band between their pin edges. The top keeps its planned outline, which leaves the east band about 655 um wide.
