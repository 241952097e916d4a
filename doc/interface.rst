Interface specification
=======================

The mirror-drive chip takes one 128 x 128 tile of the spatial light modulator as 8-bit gray pixels from the rasterizer, stores it in a ping-pong field buffer and, on each laser flash, sends the stored field to 16 load DACs as 12-bit deflection codes. This document specifies what you see at the ports and registers of the top, ``mirror_drive``, and of the partition, ``lane_quad``. It is written so that a testbench can be built from it alone.

All multi-bit values are unsigned unless marked signed. Signed values are two's complement. ``floor`` rounds toward minus infinity.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain contents
   * - core
     - ``core_clk``
     - 10 ns
     - sequencer, weight generator, field-buffer read and BIST, calibration loader, registers, code retiming, the four partitions
   * - link
     - ``ts_clk``
     - 10 ns, asynchronous to core
     - receiver and field-buffer write port
   * - fabric
     - ``hclk``
     - 20 ns, asynchronous to both
     - AHB-Lite slave

Each clock may be up to 5% off its period, at any phase to the others. ``core_clk`` may also be slower, and each reset must then be held low for at least four of its periods. At the nominal periods the ``CAL_DATA`` FIFO never fills, so its rules for a write that waits for room apply only with a slower ``core_clk``.

Each domain has an active-low reset port that is asserted asynchronously and released through a two-stage synchronizer in its own domain. Every clock must run while a reset is asserted. Outside a reset, ``ts_clk`` may stop between tile words and ``hclk`` between AHB transfers. Each reset must be held low for at least 100 ns, which is five ``hclk`` periods and ten of the others. That is long enough for the two-stage copies that the other domains keep of it to assert, so a shorter pulse may reset one domain and not the others.

.. list-table:: Effect of one reset alone
   :header-rows: 1

   * - Reset
     - Its own domain
     - Other domains
   * - ``core_rst_n``
     - Everything in the core domain and the four partitions is reset. A running field, calibration load or BIST stops, and every ``dac<L>_code`` and ``dac<L>_load`` reads 0 until the first code of the next field. All four calibration-valid flags clear, so no field starts until all four partitions are loaded again.
     - Link: both halves become free, the frame being received is dropped and later words are discarded until the next frame strobe. Credits restart as described under Credits. Fabric: register accesses get an ERROR response from the assertion until the core domain has left reset.
   * - ``ts_rst_n``
     - The receiver is reset, its outstanding-credit count included. The rasterizer must clear its own credit count on the same reset.
     - Core: both halves become free and a running field is aborted at once (the codes already in the lane pipelines still reach the DAC ports). A field whose last read is made before the core's copy of the link reset asserts is complete and is counted. An earlier one sets ``ERROR.FIELD_ABORT``, is not counted in ``FIELD_COUNT`` and does not set ``IRQ_STATUS.FIELD_DONE``. A start request decided within three ``core_clk`` edges after ``ts_rst_n`` falls may be refused with NO_FIELD or start a field that is aborted at once, whatever the halves hold.
   * - ``hresetn``
     - The AHB-Lite slave is reset. ``hreadyout`` is high and ``hresp`` is OKAY while it is low.
     - Core: a calibration load in progress is aborted, its half-assembled word and the calibration FIFO are cleared, and its partition stays not valid. A running field or BIST is not disturbed. Registers in the core domain keep their values. A register write that the reset cuts takes effect in full or not at all. A load whose last word has entered the FIFO when the reset falls either completes with every word as written or is aborted. Release 1.1 to 1.4 do not ensure these two.

No port accepts a transfer while the logic behind it is in reset. For a port, the reset ends when the synchronized reset of the logic behind it releases. The table gives the first clock edge of the port that takes a transfer, counted from the rise of the reset port. A synchronizer whose input changes within its setup window may take one edge more, so these figures hold exactly only when the reset port rises clear of the edges of the clock that samples it.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset from
     - First edge that takes a transfer
   * - tile stream
     - the fall of ``ts_rst_n`` or ``core_rst_n`` (during a core reset alone a frame strobe still spends its credit, see Receiver rules)
     - the third ``ts_clk`` edge after ``ts_rst_n`` rises, and the third after ``core_rst_n`` rises
   * - ``flash``
     - the fall of ``core_rst_n``
     - the third ``core_clk`` edge after ``core_rst_n`` rises
   * - AHB-Lite
     - the fall of ``hresetn``, or the fall of ``core_rst_n`` as seen through its two-stage copy in the fabric domain (for ``CAL_DATA`` writes, the fall of ``core_rst_n`` itself, see AHB-Lite)
     - the third ``hclk`` edge after ``hresetn`` rises, and the third after ``core_rst_n`` rises

A transfer offered before that edge is not taken. A tile word is discarded, a flash is not seen, and an AHB transfer gets ERROR while the core domain is in reset or, while the fabric's own reset releases, completes at once with OKAY, reading 0 and writing nothing. The first cycle after a reset ends is an ordinary cycle: a flash or an AHB transfer at that edge is accepted, and so is a tile word if the rasterizer holds a credit. An AHB transfer in the first cycles after ``hresetn`` ends may see a few extra wait states while the core end of the register handshake restarts. A ``flash`` that is already high when the core domain leaves reset counts as a rising edge. A reset that ends in the middle of a transfer between clocks leaves both ends of that transfer idle.

In ``test_mode`` each reset synchronizer is bypassed and the reset port drives the flops of its domain directly, so that scan shift cannot reset the design. The partitions' ``rst_n`` comes from the top's core reset synchronizer.

Tile stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ts_clk``
     - in
     - 1
     - link clock, forwarded with the data
   * - ``ts_rst_n``
     - in
     - 1
     - link reset, shared with the rasterizer
   * - ``ts_valid``
     - in
     - 1
     - a word is present
   * - ``ts_frame``
     - in
     - 1
     - with ``ts_valid``, marks the first word of a field
   * - ``ts_data``
     - in
     - 16
     - two pixels: ``[7:0]`` column c, ``[15:8]`` column c + 1 (c even)
   * - ``ts_credit``
     - out
     - 1
     - one-cycle credit pulse

All inputs are sampled on the rising edge of ``ts_clk``. A field is 8,192 words in tile order: word n (0 to 8,191) carries row r = n div 64 and columns c = 2 (n mod 64) and c + 1. Words may be separated by idle cycles. The first word of a field has ``ts_frame`` high.

Each pixel (row r, column c) is stored in field-buffer SRAM g = (c mod 16) div 4 of the half being filled, at address 128 (c div 16) + r, in byte (c mod 4). Both pixels of a word land in the same SRAM word, so each word is a single write with a 16-bit byte mask.

Credits
~~~~~~~

The rasterizer may start a field only while it holds a credit, and spends one with each frame strobe. The receiver keeps the number of credits that the rasterizer holds (``outstanding``, 0 to 2) and the number of halves in use (being filled, or full and not yet freed by the core). It returns a credit whenever ``2 - halves_in_use - outstanding`` is above zero. Credits are single-cycle pulses on ``ts_credit`` with at least one low cycle between two pulses. A freed half's credit is on ``ts_credit`` within 8 ``ts_clk`` cycles of its last read.

After ``ts_rst_n`` both counts are zero, so the receiver returns two credits. After a core reset, or at the end of BIST, both halves are free and ``outstanding`` has kept its value, so the receiver returns exactly the credits that the rasterizer is missing. The rasterizer never holds more credits than there are free halves.

Receiver rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - frame strobe with a credit outstanding
     - the credit is spent and the field fills the half that the write pointer names
   * - frame strobe with no credit outstanding
     - the whole field is discarded and ``ERROR.LINK`` is set, again by each of its words
   * - 8,192nd word of a field
     - the half is handed to the core as full and the write pointer toggles. A start request sees it full within 6 ``core_clk`` cycles of the ``ts_clk`` edge that samples the word.
   * - frame strobe before the 8,192nd word
     - the incomplete field is dropped and its half is free again, which returns its credit. ``ERROR.LINK`` is set. The new frame strobe is then handled as above.
   * - word after the 8,192nd and before the next frame strobe
     - discarded, ``ERROR.LINK`` is set
   * - frame strobe with a credit outstanding while the receiver's copy of the core reset is asserted or the receiver is held for BIST
     - the credit is spent and the whole field is discarded without error
   * - word while the receiver is discarding after a reset or BIST
     - discarded without error until the next frame strobe

``ERROR.LINK`` is set within 7 ``core_clk`` cycles of the ``ts_clk`` edge that samples the word. Halves are filled and read in the same order, so fields leave in the order that they arrived.

Field output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``flash``
     - in
     - 1
     - asynchronous; a rising edge starts a field
   * - ``dac<L>_code``, L = 0 to 15
     - out
     - 12
     - deflection code of DAC channel L
   * - ``dac<L>_load``, L = 0 to 15
     - out
     - 1
     - high for one cycle with each code

``flash`` must stay high and low for at least 30 ns each. Let F be the first rising edge of ``core_clk`` at which ``flash`` is high after being low. If a field can start (see Field control), the field buffer is read at t = 0 on edge F + 36 and for t = 1 to 1,023 on the following edges. Each read gives 16 pixels, one for each lane. Lane L drives DAC channel L, and the read at cycle t = 128 b + r (b = 0 to 7, r = 0 to 127) holds mirror (row r, column 16 b + L).

The code of read t is on ``dac<L>_code`` with ``dac<L>_load`` high after edge F + 47 + t, for all 16 channels at once. So a field leaves in 1,024 consecutive cycles, the read-to-code latency is 11 cycles, and the last code of a field is out 1,070 cycles after F. Outside a field ``dac<L>_load`` is low and ``dac<L>_code`` keeps its last value. The DAC samples both on the next rising edge of ``core_clk``.

A field started by a ``CTRL.FIELD_START`` write that takes effect at ``core_clk`` edge W is timed as one started by a flash with F = W - 2.

Lane arithmetic
~~~~~~~~~~~~~~~

For pixel p and weight w (both 0 to 255) the blended pixel is

.. code-block:: text

   x = floor((p * w + 127) / 255)

which is p when w is 255. The calibration word of the mirror gives c0, c1, c2 and the park flags. With F = POLY_W - 15 fraction bits (POLY_W is a parameter of the partition, 16 to 24):

.. code-block:: text

   t1   = floor(c1 * x * 2^F / 32)
   t2   = floor(c2 * x^2 * 2^F / 4096)        c2 signed
   s    = c0 * 2^F + t1 + t2                  fits POLY_W signed bits
   v    = floor((s + 2^(F-1)) / 2^F)
   code = min(max(v, 0), 4095)

unless a park flag forces the code:

.. list-table::
   :header-rows: 1

   * - park_hi
     - park_lo
     - Code
   * - 0
     - 0
     - computed as above
   * - 0
     - 1
     - 0
   * - 1
     - 0
     - 4095
   * - 1
     - 1
     - 2048 (mirror flat)

.. list-table:: Calibration word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[11:0]``
     - c0
     - offset in codes, unsigned
   * - ``[21:12]``
     - c1
     - gain, unsigned, 1/32 code per gray level
   * - ``[29:22]``
     - c2
     - curvature, signed, 1/4096 code per gray level squared
   * - ``[30]``
     - park_lo
     - force code 0
   * - ``[31]``
     - park_hi
     - force code 4095

With POLY_W of 20 or more the result equals the exact rounded value, because the c1 term then keeps all its fraction bits and a floor of the c2 term below the final rounding cannot move the rounded code. Below 20 the c1 term is truncated too. The default POLY_W is the one that the partition is built with (see the design plan). A Python reference model in ``model/`` computes the code bit-exactly for any POLY_W.

Stitch weights
~~~~~~~~~~~~~~

Mirror column c of the tile lies at stripe column X = ``COL_ORIGIN`` + c, which reaches 2,174 and does not wrap. Its weight is

.. code-block:: text

   rise(X) = 0                                          if X < RISE.START
           = min(255, floor((X - RISE.START + 1) * RISE.SLOPE / 16))   otherwise
   fall(X) = 0                                          if X > FALL.END
           = min(255, floor((FALL.END - X + 1) * FALL.SLOPE / 16))     otherwise
   w       = min(rise(X), fall(X))

The weight registers are copied when a field starts, so a write during a field applies to the next one. With the reset values every weight is 255.

Channel park
~~~~~~~~~~~~

The release 1.2 design has a ``CHANNEL_PARK`` register, which holds one DAC channel's mirrors flat while that channel or its load path is diagnosed, without a reload of the calibration. Bit L is for DAC channel L. While a field runs with bit L set, every code on ``dac<L>_code`` is 2048, the code that a park flag pair of 11 gives. The strobes on ``dac<L>_load``, the timing of the codes and the other channels' codes are unchanged. After a parked field ``dac<L>_code`` keeps 2048 until the next code or a core reset. The release 1.1 design has no such register. Its offset reads 0 there and ignores writes. Software tells the two designs apart by ``ID``.

``CHANNEL_PARK`` is copied when a field starts, as the weight registers are, so a write during a field applies from the next field on. The copy is taken at edge F + 4 for a field started by a flash, from the value that the register held after edge F + 3. A register write takes effect in the core domain at one ``core_clk`` edge while its AHB transfer waits, and a refused flash is counted in ``FLASH_ERRORS`` at edge F + 3, and its ``ERROR`` bit and ``IRQ_STATUS.ERROR`` are set at the same edge. With the slave idle, that edge is the fourth ``core_clk`` edge after the ``hclk`` edge that follows the one that takes the address phase, or one edge later where that ``hclk`` edge falls in the setup window of the core domain's synchronizer. So a ``CHANNEL_PARK`` write that takes effect at edge F + 3 or earlier applies to the field that the flash starts, and one that takes effect at edge F + 4 or later applies from the next field. For a field started by ``CTRL.FIELD_START``, the copy is taken two ``core_clk`` edges after the edge at which the ``CTRL`` write takes effect. A ``CHANNEL_PARK`` write whose response has ended before the address phase of the ``CTRL`` write applies to that field, and one whose address phase comes after the ``CTRL`` write's response applies from the next field. Writes during a calibration load or BIST only change the register.

A core reset clears both ``CHANNEL_PARK`` and its copy. Every ``dac<L>_code`` then reads 0, as it does in release 1.1, from the fall of ``core_rst_n`` until the first code of the next field, a parked channel included, so a channel that must stay flat through a core reset cannot rely on the park. A field that the core reset ends sends no more codes, and the next field uses the register as written after the reset.

Field control
~~~~~~~~~~~~~

A field starts on a flash, or on a write of 1 to ``CTRL.FIELD_START``, if all of these hold at the start request: no field is active, no calibration load or BIST is active, all four calibration-valid flags are set, and the half that the read pointer names is full. Otherwise the request is refused, ``FLASH_ERRORS`` counts it and the matching ``ERROR`` bit is set. A field is active from its start request until its last code has left the DAC ports. The field stays active through edge F + 1,071, so a flash first seen at edge F + 1,069 or later can start the next field, and one first seen earlier is refused with ``FIELD_BUSY``. When the last read is made, the half is freed and the read pointer toggles. A flash and a ``FIELD_START`` write that arrive in the same cycle are one request: they start one field, or are refused and counted once.

Field, calibration load and BIST share the link to the partitions and the calibration SRAMs, so only one of them can be active at a time. Requests are granted in the core domain by one arbiter. A field request wins over a load or BIST request in the same cycle, and a load request wins over a BIST request. A load or BIST request that arrives while any of the three is active is refused and sets its ``ERROR`` bit. It is not queued. A request that is itself refused does not block a lower one in the same cycle, so a ``CTRL`` write of 0x3 while a calibration-valid flag is clear refuses the field and starts the load. A request within the bounds given for a half becoming full or a load ending may find either state.

Calibration load
~~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.LOAD_START`` starts a load of partition ``CAL_SEL``, if the arbiter grants it. It clears that partition's calibration-valid flag and sets ``STATUS.LOAD_ACTIVE``. Software then writes 4,096 words to ``CAL_DATA``. Word w of a load is the calibration word of lane 4 k + 2 s + (w mod 2) for cycle t, where s = w div 2048 and t = (w div 2) mod 1024, and k is the partition. Two consecutive words form one 64-bit beat, the even lane's word in the low half. After the 4,096th word the flag is set again, ``STATUS.LOAD_ACTIVE`` clears and ``IRQ_STATUS.LOAD_DONE`` is set, within 9 ``core_clk`` cycles of that word entering the FIFO. A ``CAL_DATA`` write with no load active is dropped and sets ``ERROR.CAL_IDLE`` within 7 ``core_clk`` cycles of the word entering the FIFO.

``CAL_DATA`` writes pass through an 8-word FIFO and complete with one wait state while it has room. ``CAL_SEL`` may be written during a load. It applies to the next one.

BIST
~~~~

A write of 1 to ``CTRL.BIST_START`` starts BIST, if the arbiter grants it. The receiver is first stopped by a handshake, and both halves are taken from it. The eight field-buffer SRAMs are then tested with a March C- algorithm (w0, r0w1, r1w0 ascending, r0w1, r1w0 descending, r0) on all-zero and all-one words, written through port A's BIST inputs on the core clock and read through port B. At the same time each partition runs the same test on its two calibration SRAMs. BIST ends within 12,000 core cycles of its start. ``STATUS.BIST_DONE``, ``STATUS.BIST_FAIL`` and ``BIST_RESULT`` clear when BIST is granted. All four calibration-valid flags clear when BIST is granted. At the end ``STATUS.BIST_DONE`` is set, ``STATUS.BIST_FAIL`` is set if any SRAM failed, and ``BIST_RESULT`` names the SRAMs that failed.

BIST overwrites the stored fields and the calibration. When it ends, both halves are empty, all four calibration-valid flags are clear, and the receiver is released. It discards words until the next frame strobe and returns the credits that the rasterizer is missing.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``hclk``, ``hresetn``
     - in
     - 1
   * - ``hsel``, ``hwrite``, ``hmastlock``, ``hready``
     - in
     - 1
   * - ``haddr``
     - in
     - 12
   * - ``htrans``
     - in
     - 2
   * - ``hsize``, ``hburst``
     - in
     - 3
   * - ``hprot``
     - in
     - 4
   * - ``hwdata``
     - in
     - 32
   * - ``hreadyout``, ``hresp``, ``irq``
     - out
     - 1
   * - ``hrdata``
     - out
     - 32

The slave follows AMBA 3 AHB-Lite. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only 32-bit transfers to word-aligned addresses are supported. Any other size or alignment gets a two-cycle ERROR response. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, so bursts are handled as single transfers. Unmapped addresses read 0 and ignore writes with an OKAY response.

The registers lie in the core domain. A read or write of a register other than ``CAL_DATA`` inserts wait states while it crosses, at most 8 while each clock is within 5% of its period, outside the first cycles after ``hresetn``. While the core domain is in reset, as the table under Clocks and resets defines it for this port, every transfer gets an ERROR response, whatever its address, and a register access that is waiting when the core reset asserts ends with an ERROR response.

A ``CAL_DATA`` write that arrives while the fabric's copy of the core reset shows the reset gets ERROR like any other transfer, ending two edges after its address phase. Otherwise it is taken at the ``hclk`` edge that ends its address phase when the FIFO has room, or else at the first edge at which room appears while it waits. Its word enters the FIFO one edge after the edge that took it. An OKAY response ends one cycle after that, so a write with room has one wait state. The response is ERROR, and the word is discarded, when ``core_rst_n`` fell before the edge that took the write. That ERROR takes its usual two cycles, of which the first is the cycle in which OKAY would have ended. A write that is still waiting for room when the copy shows the reset is never taken, and its two-cycle ERROR starts in the next cycle. This holds whenever ``core_rst_n`` falls, before or during the wait, and also in the two cycles before its copy in the fabric domain shows the reset. A core reset that falls after the edge that took the write ends the load like any core reset, and the write ends OKAY. As for the reset table, a fall within the synchronizer's setup window of that edge may count as falling after it. ``irq`` is driven from a register clocked by ``hclk``. It is low while the fabric is in reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D440001 (release 1.1), 0x4D440002 (release 1.2 and later)
     - constant
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] FIELD_START, [1] LOAD_START, [2] BIST_START. Writing 1 requests; reads 0.
   * - 0x008
     - CAL_SEL
     - RW
     - 0
     - [1:0] partition of the next load
   * - 0x00C
     - CAL_DATA
     - WO
     - 0
     - [31:0] next calibration word of the load; reads 0
   * - 0x010
     - STATUS
     - RO
     - 0
     - [3:0] CAL_VALID per partition, [4] FIELD_ACTIVE, [5] LOAD_ACTIVE, [6] BIST_ACTIVE, [7] BIST_DONE, [8] BIST_FAIL, [10:9] HALF_FULL, [11] READ_POINTER
   * - 0x014
     - BIST_RESULT
     - RO
     - 0
     - [7:0] failed field-buffer SRAM (half 0 is 0 to 3, half 1 is 4 to 7), [11:8] failed partition
   * - 0x018
     - ERROR
     - RW1C
     - 0
     - [0] NO_FIELD, [1] FIELD_BUSY, [2] NOT_READY, [3] LOAD_REFUSED, [4] BIST_REFUSED, [5] CAL_IDLE, [6] LINK, [7] FIELD_ABORT
   * - 0x01C
     - FLASH_ERRORS
     - RW
     - 0
     - [15:0] refused field starts, saturating. A write clears it.
   * - 0x020
     - COL_ORIGIN
     - RW
     - 0
     - [10:0] stripe column of tile column 0
   * - 0x024
     - RISE
     - RW
     - 0x0FF00000
     - [10:0] START, [27:16] SLOPE
   * - 0x028
     - FALL
     - RW
     - 0x0FF007FF
     - [10:0] END, [27:16] SLOPE
   * - 0x02C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] FIELD_DONE, [1] LOAD_DONE, [2] BIST_DONE, [3] ERROR
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - same bits as IRQ_ENABLE
   * - 0x034
     - FIELD_COUNT
     - RO
     - 0
     - [15:0] fields sent, wrapping
   * - 0x038
     - CHANNEL_PARK
     - RW
     - 0
     - [15:0] bit L parks DAC channel L (release 1.2; see Channel park)

Bits outside the listed fields read 0, and writes to them are ignored.

Refused field starts set one ``ERROR`` bit each, checked in this order: FIELD_BUSY (a field is active), NOT_READY (a load or BIST is active, or a calibration-valid flag is clear), NO_FIELD (the half that the read pointer names is not full). ``IRQ_STATUS.ERROR`` is set by every error event, whether or not its ``ERROR`` bit was already set. ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows them within 4 ``hclk`` cycles.

Where hardware sets a bit or counts an event in the same cycle as a write that clears it, the event wins: the bit stays set, and ``FLASH_ERRORS`` reads 1.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable; also holds every clock gate open
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     - chain outputs

Bits 4 k to 4 k + 3 are the four chains of partition k, bits 16 to 19 the top's core chains, bit 20 the link chain and bit 21 the fabric chain. Chains are stitched in layout, so the RTL ties ``scan_out`` low. In functional use ``scan_en`` and ``test_mode`` are held low.

The testbench run ``channel_park`` checks the register of the release 1.2 design: its reset value and read-back, a parked field against the others, a write during a field, a write at the field-start edge for a flash and for ``CTRL.FIELD_START``, writes during a load and BIST, a core reset during a parked field, and ``ID``. It runs the register test of the run ``registers`` first.

The run ``cal_reset`` ends with four fabric resets around the last ``CAL_DATA`` write of a load, each followed by a refused flash or by every code of the next field, with a last word that a cleared word cannot give. The run ``load_reset`` (``make test-load-reset``) sweeps ``hresetn`` every nanosecond from the ``hclk`` edge that takes that write to 40 ns after its OKAY. The run ``reset_access`` (``make test-reset-spread``) runs on a test build in which the register bridge's asynchronous resets arrive 0 to 400 ps apart and the core's copy of ``hresetn`` 600 ps late. It sweeps ``hresetn`` in 50 ps steps across the core edge that serves a write to each register and a read of four, and checks that each write took effect in full or not at all and that nothing else changed.

Partition ports
---------------

The partition ``lane_quad`` serves lanes 4 k to 4 k + 3 as its local lanes 0 to 3. All its ports are timed on ``clk``, which is the top's core clock, and registered at both ends.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and reset from the top's synchronizer
   * - ``lk_valid``
     - in
     - 1
     - a pixel beat
   * - ``lk_load``
     - in
     - 1
     - a calibration beat
   * - ``lk_first``
     - in
     - 1
     - first beat of a field (with ``lk_valid``) or of a load (with ``lk_load``)
   * - ``lk_data``
     - in
     - 64
     - pixel beat: ``[8i+7:8i]`` pixel and ``[32+8i+7:32+8i]`` weight of local lane i. Load beat: ``[31:0]`` even lane's and ``[63:32]`` odd lane's calibration word.
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the partition's BIST
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``cd_strobe``
     - out
     - 1
     - a code beat
   * - ``cd_code``
     - out
     - 48
     - ``[12i+11:12i]`` code of local lane i
   * - ``bist_done``
     - out
     - 1
     - high from the end of BIST until the next ``bist_start``, 0 after reset. It rises within 12,000 cycles of ``bist_start``.
   * - ``bist_fail``
     - out
     - 1
     - with ``bist_done``, a calibration SRAM failed, 0 after reset
   * - ``scan_out``
     - out
     - 4
     - chain outputs

``lk_valid`` and ``lk_load`` are never high together. The partition counts field beats and load beats separately. ``lk_first`` with ``lk_valid`` clears the field count and ``lk_first`` with ``lk_load`` clears the load count, so one kind of beat never moves the other's position.

Pixel beat t of a field (t = 0 to 1,023) reads calibration address t of both SRAMs, SRAM 0 holding lanes 0 and 1, SRAM 1 lanes 2 and 3. If the link captures the beat at edge E3, the SRAMs sample address t at E3 + 1, and the code of that beat is on ``cd_code`` with ``cd_strobe`` high after E3 + 6. Load beat n (0 to 2,047) writes SRAM n div 1,024 at address n mod 1,024, at the edge after its capture. A load beat whose write edge comes after ``rst_n`` falls is not written. Beats that arrive after the 1,024th of a field or the 2,048th of a load, before the next ``lk_first``, are ignored, and so are beats after a reset before the first ``lk_first``. An ignored pixel beat gives no code. ``cd_code`` resets to 0 and holds its value between strobes.

BIST takes the calibration SRAMs away from the link, so the top sends no beat between ``bist_start`` and ``bist_done``.
