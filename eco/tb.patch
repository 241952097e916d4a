--- a/tb/mirror_drive_tb.sv
+++ b/tb/mirror_drive_tb.sv
@@ -211,6 +211,19 @@
     hresetn_at_edge = hresetn;
   end
 
+  // Phase of the last hclk rise after the core rise before it, in ns. The
+  // clocks are not locked, so it drifts by 0.02 ns an hclk period.
+  realtime core_rise_time = 0.0;
+  real     fabric_phase = 0.0;
+
+  always @(posedge core_clk) begin
+    core_rise_time = $realtime;
+  end
+
+  always @(posedge hclk) begin
+    fabric_phase = $realtime - core_rise_time;
+  end
+
   task automatic wait_core(int cycles);
     repeat (cycles) @(negedge core_clk);
   endtask
@@ -231,6 +244,7 @@
   int   flash_errors_expected = 0;
   int   fields_done = 0;
   bit   load_running = 1'b0;
+  logic [15:0] park_now = 16'd0;
 
   // ------------------------------------------------------------------
   // AHB-Lite master
@@ -531,6 +545,7 @@
         weights_now.fall_end = data[10:0];
         weights_now.fall_slope = data[27:16];
       end
+      REG_CHANNEL_PARK: park_now = data[15:0];
       default: ;
     endcase
   endfunction
@@ -805,6 +820,7 @@
     longint           first_edge;
     bit               holds_half;
     bit               by_flash;
+    logic [15:0]      park;
   } field_expect_t;
 
   field_expect_t expected_fields [$];
@@ -815,6 +831,7 @@
   longint        figure_reload = 0;
   longint        codes_checked = 0;
   longint        codes_parked = 0;
+  longint        codes_channel_parked = 0;
   longint        codes_low = 0;
   longint        codes_high = 0;
 
@@ -835,6 +852,7 @@
     field.first_edge = 0;
     field.holds_half = 1'b1;
     field.by_flash = 1'b0;
+    field.park = park_now;
     return field;
   endfunction
 
@@ -858,7 +876,10 @@
       x = blend(pixel, weight);
       word = cal_word(field.seeds[lane / 4], lane, t);
       code = lane_code(word, x);
-      if (word[31] || word[30]) begin
+      if (field.park[lane]) begin
+        code = PARK_CODE;
+        codes_channel_parked++;
+      end else if (word[31] || word[30]) begin
         codes_parked++;
       end else if (code == 0) begin
         codes_low++;
@@ -867,9 +888,14 @@
       end
       codes_checked++;
       if (dac_code[lane] != 12'(code)) begin
-        fail($sformatf("field %0d read %0d (row %0d column %0d) channel %0d: code %0d, expected %0d (pixel %0d weight %0d x %0d word 0x%08h) at edge F+%0d",
+        string parked;
+        parked = "";
+        if (field.park[lane]) begin
+          parked = ", channel parked";
+        end
+        fail($sformatf("field %0d read %0d (row %0d column %0d) channel %0d: code %0d, expected %0d (pixel %0d weight %0d x %0d word 0x%08h%s) at edge F+%0d",
                        field.image, t, r, column, lane, dac_code[lane], code, pixel, weight, x, word,
-                       edge_number - field.start_edge));
+                       parked, edge_number - field.start_edge));
       end
     end
   endfunction
@@ -1127,6 +1153,7 @@
       partition_seed[k] = -1;
     end
     weights_now = weight_reset();
+    park_now = 16'd0;
     flash_errors_expected = 0;
     load_running = 1'b0;
   endfunction
@@ -2865,7 +2892,8 @@
     int id;
     int resp;
     int waits;
-    unmapped[0] = 12'h038;
+    // 0x038 is CHANNEL_PARK from release 1.2, so the first probe moves to 0x044
+    unmapped[0] = 12'h044;
     unmapped[1] = 12'h03C;
     unmapped[2] = 12'h040;
     unmapped[3] = 12'h100;
@@ -3524,6 +3552,7 @@
     int trial;
     int errors;
     int okays;
+    real offsets [$];
     trial = 0;
     errors = 0;
     okays = 0;
@@ -3557,8 +3586,938 @@
     wait_fields_received(1, "cal_reset");
     flash_field("cal_reset field 301");
     wait_fields_done("cal_reset field 301");
+
+    // Sweep hresetn across the last write of a load, short form
+    // One reset falls 6 ns after edge A + 1, and three fall 1, 5 and 9 ns
+    // after edge A + 2, where the last OKAY ends. The run load_reset sweeps
+    // every offset.
+    note("cal_reset: fabric reset around the last CAL_DATA write of a load, then a refused flash or every code of a field");
+    offsets.push_back(fabric_period + 6.0);
+    for (int i = 0; i < 3; i++) begin
+      offsets.push_back(2.0 * fabric_period + 1.0 + 4.0 * i);
+    end
+    load_reset_sweep(offsets, 320, "cal_reset");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Fabric reset around the last CAL_DATA write of a load
+
+  localparam real LOAD_RESET_LENGTH = 120.0;
+
+  // Load a partition with all 4,096 words back to back and drop hresetn for
+  // 120 ns, offset ns after hclk edge A that takes the last write. The load
+  // must either abort, so that a flash is refused as NOT_READY, or complete
+  // with every word as written, which the next field checks code by code.
+  task automatic load_reset_point(string label, int partition, int seed, int image, real offset, output bit completed,
+                                  output bit passed);
+    string what;
+    string side;
+    string write_result;
+    string outcome;
+    string verdict;
+    int id;
+    int resp;
+    int waits;
+    int count;
+    int failures_before;
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] irq_status;
+    logic [3:0] valid_expected;
+    longint edge_a;
+    longint address_edge;
+    longint end_edge;
+    realtime edge_time;
+    string shape;
+    bit okay_seen;
+    real phase;
+    longint words_before;
+    int waits_before;
+    int words;
+
+    side = (offset < 2.0 * fabric_period) ? "before" : "after";
+    what = $sformatf("%s: partition %0d, hresetn falls %0.2f ns after edge A, %0.2f ns %s edge A+2", label, partition,
+                     offset, (offset < 2.0 * fabric_period) ? 2.0 * fabric_period - offset : offset - 2.0 * fabric_period,
+                     side);
+    failures_before = failures;
+    completed = 1'b0;
+    passed = 1'b0;
+    valid_expected = 4'd0;
+    for (int k = 0; k < 4; k++) begin
+      valid_expected[k] = (k != partition) && (partition_seed[k] >= 0);
+    end
+
+    // Keep a full field coming for the flash
+    if (full_fields.size() == 0 && tile_jobs.size() == 0 && !tile_busy) begin
+      send_field(image);
+    end
+
+    // Start the load
+    reg_write(REG_IRQ_STATUS, IRQ_LOAD_DONE);
+    start_load(partition, what);
+    reg_check(REG_STATUS, ST_LOAD_ACTIVE, ST_LOAD_ACTIVE | (32'h1 << partition), {what, ": load granted"});
+
+    // Queue the 4,096 words, the last one watched
+    words_before = cal_data_done;
+    waits_before = cal_data_waits;
+    push_cal_words(partition, seed, 0, CAL_WORDS - 1, 1'b0);
+    id = ahb_push(REG_CAL_DATA, 1'b1, cal_word(seed, load_lane(partition, CAL_WORDS - 1), load_cycle(CAL_WORDS - 1)),
+                  3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
+
+    // Find edge A, the next rise with the last write in its address phase and hready high
+    count = 0;
+    do begin
+      @(negedge hclk);
+      #(0.1);
+      count++;
+    end while (!(address_valid && address_phase.id == id && hready) && count < 3 * CAL_WORDS);
+    if (count >= 3 * CAL_WORDS) begin
+      fail($sformatf("%s: the last write never reached its address phase", what));
+      return;
+    end
+    edge_a = fabric_edge + 1;
+    edge_time = $realtime - 0.1 + fabric_period / 2.0;
+    phase = fabric_phase;
+
+    // Drop hresetn, and sample the response that edge A + 2 sees
+    fork
+      begin
+        #(edge_time + offset - $realtime);
+        pulse_resets(1'b0, 1'b0, 1'b1, LOAD_RESET_LENGTH);
+      end
+      begin
+        while (fabric_edge < edge_a + 1) begin
+          @(negedge hclk);
+        end
+        #(0.1);
+        okay_seen = hresetn && hreadyout && !hresp;
+      end
+    join
+    wait_fabric(8);
+
+    // Judge the last write: OKAY at edge A + 2 unless the reset fell first
+    // The master drops its record of a transfer when hresetn falls before the
+    // falling edge after the one that ended it, so the response is sampled.
+    ahb_wait_shape(id, resp, rdata, waits, address_edge, end_edge, shape);
+    if (resp == RESP_ERROR) begin
+      write_result = "ended ERROR";
+      fail($sformatf("%s: last write got ERROR with the core domain running", what));
+    end else if (offset > 2.0 * fabric_period) begin
+      write_result = "ended OKAY at edge A+2";
+      if (!okay_seen || (resp == RESP_OKAY && (address_edge != edge_a || shape != cal_write_shape(1, 1'b0)))) begin
+        fail($sformatf("%s: last write, taken at edge %s, did not end OKAY at edge A+2 (hreadyout and hresp %s)", what,
+                       edge_name(address_edge - edge_a), shape));
+      end
+    end else begin
+      write_result = "cut by the reset";
+    end
+
+    // Check that the words before ended OKAY after one wait state each
+    // The master keeps no record of the OKAY at edge A when hresetn falls
+    // before the falling edge after it, so word 4,095 may be missing.
+    words = cal_data_done - words_before;
+    if (words < CAL_WORDS - 2 || cal_data_waits - waits_before != words) begin
+      fail($sformatf("%s: %0d words before the last ended OKAY with %0d wait states, expected %0d with one each", what,
+                     words, cal_data_waits - waits_before, CAL_WORDS - 1));
+    end
+
+    // Read the load's outcome
+    reg_read(REG_STATUS, status);
+    reg_read(REG_IRQ_STATUS, irq_status);
+    completed = status[partition];
+    if (status[5]) begin
+      fail($sformatf("%s: STATUS 0x%03h, LOAD_ACTIVE still set after the fabric reset", what, status[11:0]));
+    end
+    if (completed != irq_status[1]) begin
+      fail($sformatf("%s: STATUS 0x%03h and IRQ_STATUS 0x%0h disagree, CAL_VALID[%0d] %0b but LOAD_DONE %0b", what,
+                     status[11:0], irq_status[3:0], partition, completed, irq_status[1]));
+    end
+    if ((status[3:0] & ~(4'h1 << partition)) != valid_expected) begin
+      fail($sformatf("%s: STATUS 0x%03h, the other partitions' CAL_VALID expected 0x%0h", what, status[11:0], valid_expected));
+    end
+
+    // Check every code of the next field, or that a flash is refused
+    if (completed) begin
+      outcome = "completed";
+      partition_seed[partition] = seed;
+      load_running = 1'b0;
+      wait_fields_received(1, what);
+      flash_field({what, ": field after the completed load"});
+      wait_fields_done(what);
+      expect_errors(32'd0, {what, ": after the field"});
+    end else begin
+      outcome = "aborted";
+      flash_refused(ERR_NOT_READY, {what, ": flash after the aborted load"});
+      reg_check(REG_STATUS, 32'd0, 32'h1 << partition, {what, ": CAL_VALID after the refused flash"});
+    end
+    passed = (failures == failures_before);
+    verdict = passed ? "as specified" : "FAILED";
+    note($sformatf("%s (hclk %0.2f ns after core_clk): last write %s, STATUS 0x%03h, IRQ_STATUS 0x%0h, load %s, %s", what,
+                   phase, write_result, status[11:0], irq_status[3:0], outcome, verdict));
   endtask
 
+  // One point for each offset. The partitions take turns. A partition left
+  // not valid by an aborted load, or holding a wrong word, is loaded again
+  // at the next point, so that a wrong word fails one field only.
+  task automatic load_reset_sweep(real offsets [$], int first_seed, string what);
+    int partition;
+    bit completed;
+    bit passed;
+    int completions;
+    int failed_points;
+    string outcomes;
+    string mark;
+    partition = 0;
+    completions = 0;
+    failed_points = 0;
+    outcomes = "";
+    for (int point = 0; point < offsets.size(); point++) begin
+      load_reset_point(what, partition, (first_seed + point) | LAST_WORD_FLAG, first_seed + point, offsets[point],
+                       completed, passed);
+      mark = completed ? "C" : "A";
+      if (!passed) begin
+        mark = {mark, "!"};
+      end
+      outcomes = {outcomes, $sformatf(" %0.2f:%s", offsets[point], mark)};
+      if (completed) begin
+        completions++;
+      end
+      if (!passed) begin
+        failed_points++;
+      end
+      if (completed && passed) begin
+        partition = (partition + 1) % 4;
+      end
+    end
+    note($sformatf("%s: %0d points, %0d loads completed, %0d aborted, %0d failed; offset after edge A:outcome (C completed, A aborted, ! failed)%s",
+                   what, offsets.size(), completions, offsets.size() - completions, failed_points, outcomes));
+  endtask
+
+  // Every offset from edge A to 40 ns after the OKAY of the last write, at
+  // +load_reset_step (ns) apart
+  task automatic run_load_reset();
+    real step;
+    real offsets [$];
+    step = 1.0;
+    if ($value$plusargs("load_reset_step=%f", step)) begin
+    end
+    if (step < 0.05) begin
+      fail($sformatf("load_reset: step %0.3f ns is too small", step));
+      step = 1.0;
+    end
+    for (int i = 0; real'(i) * step <= 2.0 * fabric_period + 40.0; i++) begin
+      offsets.push_back(real'(i) * step);
+    end
+    note($sformatf("load_reset: %0d points %0.2f ns apart, from edge A to %0.2f ns after it", offsets.size(), step,
+                   2.0 * fabric_period + 40.0));
+    send_field(600);
+    load_all(131, "load_reset");
+    load_reset_sweep(offsets, 140, "load_reset");
+  endtask
+
+
+  // ------------------------------------------------------------------
+  // Channel park (release 1.2)
+
+  // Each parked channel keeps the flat code after its field, until the next code
+  task automatic check_parked_after(logic [15:0] park, string what);
+    for (int lane = 0; lane < 16; lane++) begin
+      if (park[lane] && dac_code[lane] != 12'(PARK_CODE)) begin
+        fail($sformatf("%s: channel %0d shows code %0d after its parked field, expected %0d until the next code",
+                       what, lane, dac_code[lane], PARK_CODE));
+      end
+    end
+  endtask
+
+  // Wait for a falling hclk edge whose hclk rise before it lies lo to hi ns after a core rise
+  task automatic wait_fabric_phase(real lo, real hi, string what);
+    int count;
+    count = 0;
+    do begin
+      @(negedge hclk);
+      count++;
+    end while (!(fabric_phase >= lo && fabric_phase <= hi) && count < 2000);
+    if (count >= 2000) begin
+      fail($sformatf("%s: hclk never rose %0.2f to %0.2f ns after a core rise", what, lo, hi));
+    end
+  endtask
+
+  // At a falling hclk edge with the bus idle: launch a register write 0.1 ns
+  // later, and raise flash so that core edge c0 + offset is the first to see
+  // it high, where c0 counts the core edges up to the launch. The same
+  // launch at the same phase of hclk against core_clk takes effect at the
+  // same core edge after c0. A flash that starts a field pushes its
+  // expectation with the given park mask.
+  task automatic aligned_write_flash(logic [11:0] addr, logic [31:0] data, int offset, bit starts_field,
+                                     logic [15:0] field_park, output longint flash_edge, output real phase,
+                                     input string what);
+    field_expect_t field;
+    longint c0;
+    int id;
+    int resp;
+    int waits;
+    logic [31:0] rdata;
+    if (address_valid || data_valid || ahb_queue.size() > 0) begin
+      fail($sformatf("%s: the bus is not idle for the aligned write", what));
+    end
+    if (offset < 2) begin
+      fail($sformatf("%s: flash offset %0d is too early to place", what, offset));
+      offset = 2;
+    end
+    #(0.1);
+    c0 = core_edge;
+    phase = fabric_phase;
+    flash_edge = c0 + offset;
+    id = ahb_push(addr, 1'b1, data, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
+    if (starts_field) begin
+      if (full_fields.size() == 0) begin
+        fail($sformatf("%s: bench has no full field to flash", what));
+        starts_field = 1'b0;
+      end else begin
+        field = new_field(full_fields.pop_front());
+        field.park = field_park;
+        field.start_edge = flash_edge;
+        field.by_flash = 1'b1;
+      end
+    end
+    fork
+      begin
+        while (core_edge < flash_edge - 1) begin
+          @(negedge core_clk);
+        end
+        #(1.3);
+        if (starts_field) begin
+          expected_fields.push_back(field);
+        end
+        flash = 1'b1;
+        #(40.0);
+        flash = 1'b0;
+        #(40.0);
+      end
+      begin
+        ahb_wait(id, resp, rdata, waits);
+        if (resp != RESP_OKAY) begin
+          fail($sformatf("%s: write of 0x%08h to 0x%03h got response %0d", what, data, addr, resp));
+        end else begin
+          shadow_write(addr, data);
+        end
+      end
+    join
+  endtask
+
+  // A FLASH_ERRORS clear launched now and a flash at c0 + offset that is
+  // refused. The refusal is counted at edge F + 3, and when the clear takes
+  // effect in the same core cycle the event wins, so FLASH_ERRORS reads 1
+  // exactly when the clear takes effect at edge F + 3 or earlier.
+  task automatic flash_errors_probe(int offset, output bit counted, output real phase, input string what);
+    longint flash_edge;
+    logic [31:0] count;
+    @(negedge hclk);
+    aligned_write_flash(REG_FLASH_ERRORS, 32'd0, offset, 1'b0, 16'd0, flash_edge, phase, what);
+    wait_core(12);
+    reg_read(REG_FLASH_ERRORS, count);
+    if (count[15:0] > 16'd1) begin
+      fail($sformatf("%s: FLASH_ERRORS %0d after a clear and one refused flash", what, count[15:0]));
+    end
+    counted = (count[15:0] == 16'd1);
+  endtask
+
+  // Sweep the flash one core cycle at a time against a fixed FLASH_ERRORS
+  // clear, while the field that ends at edge last_edge refuses it as
+  // FIELD_BUSY. The first offset k whose flash is still counted puts the
+  // clear's edge at c0 + k + 3. Returns k and the phase to launch at.
+  task automatic find_write_edge(longint last_edge, output int k_found, output real phase_found, input string what);
+    bit counted;
+    real phase;
+    real previous_phase;
+    string seen;
+    k_found = -1;
+    phase_found = 0.0;
+    previous_phase = 0.0;
+    seen = "";
+    for (int k = 2; k <= 24; k++) begin
+      if (core_edge + 24 + 80 > last_edge) begin
+        fail($sformatf("%s: the sweep ran to the end of the field at offset %0d (%s)", what, k, seen));
+        return;
+      end
+      flash_errors_probe(k, counted, phase, what);
+      if (seen != "") begin
+        seen = {seen, " "};
+      end
+      seen = {seen, $sformatf("%0d:%0d", k, counted)};
+      if (phase < 1.0 || phase > 9.0) begin
+        fail($sformatf("%s: hclk rose %0.2f ns after a core rise in the sweep, too close to a core edge", what, phase));
+      end
+      if (counted) begin
+        if (k == 2) begin
+          fail($sformatf("%s: a flash at offset 2 is already counted after the clear, no boundary in the sweep", what));
+          return;
+        end
+        k_found = k;
+        phase_found = (phase + previous_phase) / 2.0;
+        break;
+      end
+      previous_phase = phase;
+    end
+    if (k_found < 0) begin
+      fail($sformatf("%s: no flash from offset 2 to 24 is counted after the FLASH_ERRORS clear (%s)", what, seen));
+      return;
+    end
+
+    // One more offset: a later flash is counted too
+    flash_errors_probe(k_found + 1, counted, phase, what);
+    seen = {seen, $sformatf(" %0d:%0d", k_found + 1, counted)};
+    if (!counted) begin
+      fail($sformatf("%s: FLASH_ERRORS boundary not monotonic over the flash offset (%s)", what, seen));
+    end
+    note($sformatf("%s: flash offset:FLASH_ERRORS after the clear %s; the clear takes effect at edge c0 + %0d, hclk %0.2f ns after core",
+                   what, seen, k_found + 3, phase_found));
+  endtask
+
+  // A CHANNEL_PARK write that takes effect at edge F + edge_after_f of a
+  // flash that starts a field. The alignment is found with FLASH_ERRORS on a
+  // field that runs just before, and checked again on the field itself.
+  // At F + 3 or earlier the write applies to the field; at F + 4 or later
+  // only from the next one.
+  task automatic park_at_flash_edge(int edge_after_f, logic [15:0] value, string what);
+    int k_found;
+    real phase_found;
+    real phase;
+    longint flash_edge;
+    longint last_edge;
+    logic [15:0] park_before;
+    logic [15:0] expected;
+    bit counted_early;
+    bit counted_late;
+
+    // The sweep runs in the first microseconds of the field before, from
+    // hclk rising 8.5 ns after core, and drifts 1 ns a microsecond
+    wait_fabric_phase(8.2, 8.8, what);
+    flash_field({what, ": field for the sweep"});
+    last_edge = expected_fields[expected_fields.size() - 1].start_edge + CODE_START + FIELD_READS - 1;
+    find_write_edge(last_edge, k_found, phase_found, what);
+    wait_fields_done(what);
+    if (k_found < 0) begin
+      return;
+    end
+
+    // The write at the phase of the sweep's boundary
+    park_before = park_now;
+    expected = (edge_after_f <= 3) ? value : park_before;
+    wait_fabric_phase(phase_found - 0.3, phase_found + 0.3, what);
+    aligned_write_flash(REG_CHANNEL_PARK, {16'd0, value}, k_found + 3 - edge_after_f, 1'b1, expected, flash_edge, phase, what);
+    note($sformatf("%s: CHANNEL_PARK 0x%04h written at edge F+%0d of the flash at edge %0d (hclk %0.2f ns after core), field %0d parks 0x%04h",
+                   what, value, edge_after_f, flash_edge, phase, expected_fields[expected_fields.size() - 1].image, expected));
+
+    // Check that the alignment held through the write
+    flash_errors_probe(k_found - 1, counted_early, phase, what);
+    flash_errors_probe(k_found, counted_late, phase, what);
+    if (counted_early || !counted_late) begin
+      fail($sformatf("%s: alignment moved: flash offsets %0d and %0d read FLASH_ERRORS %0d and %0d after the clear, expected 0 and 1",
+                     what, k_found - 1, k_found, counted_early, counted_late));
+    end
+    wait_fields_done(what);
+    check_parked_after(expected, what);
+    reg_check(REG_CHANNEL_PARK, {16'd0, value}, 32'hFFFF_FFFF, {what, ": CHANNEL_PARK after the field"});
+    expect_errors(ERR_FIELD_BUSY, {what, ": the probe flashes are refused as FIELD_BUSY"});
+    reg_write(REG_FLASH_ERRORS, 32'd0);
+    flash_errors_expected = 0;
+    expect_flash_errors({what, ": FLASH_ERRORS cleared"});
+  endtask
+
+  // Called after run_registers(), which the channel_park run runs first
+  task automatic run_channel_park();
+    logic [31:0] patterns [7];
+
+    note("channel_park: ID, reset value and read-back of CHANNEL_PARK");
+    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "channel_park: ID");
+    reg_check(REG_CHANNEL_PARK, 32'd0, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK reset value");
+    patterns[0] = 32'hFFFF_FFFF;
+    patterns[1] = 32'hA5A5_A5A5;
+    patterns[2] = 32'h5A5A_5A5A;
+    patterns[3] = 32'h0001_8001;
+    patterns[4] = 32'hFFFF_0000;
+    patterns[5] = 32'h0000_7FFE;
+    patterns[6] = 32'h0000_0000;
+    for (int i = 0; i < 7; i++) begin
+      reg_write(REG_CHANNEL_PARK, patterns[i]);
+      reg_check(REG_CHANNEL_PARK, patterns[i] & CHANNEL_PARK_MASK, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK read-back");
+    end
+    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "channel_park: ID after CHANNEL_PARK writes");
+    reg_write(REG_FLASH_ERRORS, 32'd0);
+    reg_write(REG_ERROR, 32'hFF);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+    flash_errors_expected = 0;
+
+    note("channel_park: a write during BIST changes only the register");
+    reg_write(REG_CHANNEL_PARK, 32'h7BDE);
+    fork
+      bist_once(1'b0, 32'd0, "channel_park: BIST");
+      begin
+        wait_status(ST_BIST_ACTIVE, ST_BIST_ACTIVE, 20, "channel_park: BIST active");
+        reg_write(REG_CHANNEL_PARK, 32'h8421);
+        reg_check(REG_CHANNEL_PARK, 32'h8421, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK written during BIST");
+        reg_check(REG_STATUS, ST_BIST_ACTIVE, ST_BIST_ACTIVE, "channel_park: BIST still active after the CHANNEL_PARK write");
+      end
+    join
+    credits_settle("channel_park: after BIST");
+
+    note("channel_park: calibration reloaded after BIST; the next field parks channels 0, 5, 10 and 15");
+    send_field(501);
+    send_field(502);
+    load_all(111, "channel_park");
+    wait_fields_received(2, "channel_park");
+    send_field(503);
+    send_field(504);
+    flash_field("channel_park field 501, park 0x8421 from the write during BIST");
+
+    note("channel_park: a write during a field applies from the next field, setting and clearing bits");
+    wait_read(300, "channel_park");
+    reg_write(REG_CHANNEL_PARK, 32'h4813);
+    reg_check(REG_CHANNEL_PARK, 32'h4813, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK written during field 501");
+    wait_fields_done("channel_park field 501");
+    check_parked_after(16'h8421, "channel_park: after field 501");
+    flash_field("channel_park field 502, park 0x4813 from the write during field 501");
+    wait_read(300, "channel_park");
+    reg_write(REG_CHANNEL_PARK, 32'd0);
+    wait_fields_done("channel_park field 502");
+    check_parked_after(16'h4813, "channel_park: after field 502");
+
+    note("channel_park: CHANNEL_PARK write at edge F+3 of the flash applies to its field");
+    wait_fields_received(2, "channel_park");
+    send_field(505);
+    send_field(506);
+    park_at_flash_edge(3, 16'h00F0, "channel_park: write at F+3");
+
+    note("channel_park: CHANNEL_PARK write at edge F+4 of the flash applies from the next field");
+    wait_fields_received(2, "channel_park");
+    send_field(507);
+    send_field(508);
+    park_at_flash_edge(4, 16'h0F0F, "channel_park: write at F+4");
+    wait_fields_received(1, "channel_park");
+    flash_field("channel_park field 507, park 0x0F0F from the write at F+4 of the field before");
+    wait_fields_done("channel_park field 507");
+
+    note("channel_park: FIELD_START through CTRL, CHANNEL_PARK written just before and just after");
+    send_field(509);
+    send_field(510);
+    wait_fields_received(1, "channel_park");
+    reg_write(REG_CHANNEL_PARK, 32'hF00F);
+    register_start_field(CTRL_FIELD_START, "channel_park field 508, park 0xF00F written before the CTRL write");
+    reg_write(REG_CHANNEL_PARK, 32'h3C3C);
+    reg_check(REG_CHANNEL_PARK, 32'h3C3C, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK written after the CTRL write");
+    wait_fields_done("channel_park field 508");
+    check_parked_after(16'hF00F, "channel_park: after field 508");
+    wait_fields_received(1, "channel_park");
+    flash_field("channel_park field 509, park 0x3C3C written after the CTRL write of the field before");
+    wait_fields_done("channel_park field 509");
+
+    note("channel_park: a write during a calibration load changes only the register");
+    start_load(2, "channel_park");
+    push_cal_words(2, 112, 0, CAL_WORDS / 2, 1'b1);
+    reg_write(REG_CHANNEL_PARK, 32'h1248);
+    reg_check(REG_CHANNEL_PARK, 32'h1248, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK written during a load");
+    reg_check(REG_STATUS, ST_LOAD_ACTIVE, ST_LOAD_ACTIVE, "channel_park: load still active after the CHANNEL_PARK write");
+    push_cal_words(2, 112, CAL_WORDS / 2, CAL_WORDS / 2, 1'b1);
+    finish_load(2, 112, "channel_park");
+    wait_fields_received(1, "channel_park");
+    send_field(511);
+    flash_field("channel_park field 510, park 0x1248 from the write during the load");
+    wait_fields_done("channel_park field 510");
+    check_parked_after(16'h1248, "channel_park: after field 510");
+
+    note("channel_park: core reset during a field that parks every channel");
+    reg_write(REG_CHANNEL_PARK, 32'hFFFF);
+    wait_fields_received(1, "channel_park");
+    flash_field("channel_park field 511, park 0xFFFF");
+    wait_read(400, "channel_park");
+    pulse_resets(1'b1, 1'b0, 1'b0, 150.0);
+    wait_fabric(8);
+    reg_check(REG_CHANNEL_PARK, 32'd0, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK after the core reset");
+    credits_settle("channel_park: after the core reset");
+    send_field(512);
+    load_all(113, "channel_park");
+    wait_fields_received(1, "channel_park");
+    flash_field("channel_park field 512, nothing parked after the core reset");
+    wait_fields_done("channel_park field 512");
+    reg_check(REG_CHANNEL_PARK, 32'd0, 32'hFFFF_FFFF, "channel_park: CHANNEL_PARK after the field");
+    expect_errors(32'd0, "channel_park: at the end");
+    credits_settle("channel_park: at the end");
+    note($sformatf("channel_park: %0d codes checked, %0d of them on parked channels", codes_checked, codes_channel_parked));
+  endtask
+
+  // ------------------------------------------------------------------
+  // Register access cut by hresetn
+
+  // Compile only into the spread reset test build, which defines
+  // RESET_SPREAD_TEST and binds the probe that sets the variables below.
+  // The sign-off bench is built without the run.
+`ifdef RESET_SPREAD_TEST
+
+  // Set by the probe on the register bridge: the core edge that served the
+  // last register access, and a count of accesses
+  longint access_probe_edge = -1;
+  int     access_probe_count = 0;
+  int     access_probe_reset_count = 0;
+
+  typedef logic [31:0] register_view_t [16];
+
+  typedef struct {
+    string       name;
+    logic [11:0] addr;
+    bit          write;
+    logic [31:0] data;
+  } cut_access_t;
+
+  // Launch window, as hclk phase after a core rise in ns, clear of core edges
+  localparam real CUT_PHASE_LO = 2.0;
+  localparam real CUT_PHASE_HI = 8.0;
+
+  // Partition loaded for the run, named by CAL_SEL
+  localparam int CUT_PARTITION = 2;
+  localparam int CUT_SEED = 131;
+
+  register_view_t cut_view;
+  register_view_t cut_base;
+  longint         cut_serve_write = -1;
+  longint         cut_serve_read = -1;
+
+  function automatic string register_name(int index);
+    string names [16];
+    names = '{"ID", "CTRL", "CAL_SEL", "CAL_DATA", "STATUS", "BIST_RESULT", "ERROR", "FLASH_ERRORS",
+              "COL_ORIGIN", "RISE", "FALL", "IRQ_ENABLE", "IRQ_STATUS", "FIELD_COUNT", "CHANNEL_PARK", "0x03C"};
+    return names[index];
+  endfunction
+
+  function automatic bit view_irq(register_view_t view);
+    return |(view[12][3:0] & view[11][3:0]);
+  endfunction
+
+  function automatic bit views_equal(register_view_t a, register_view_t b);
+    for (int index = 0; index < 16; index++) begin
+      if (a[index] != b[index]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Registers once the access has taken effect in full
+  function automatic register_view_t cut_effect(register_view_t view, cut_access_t access);
+    register_view_t new_view;
+    new_view = view;
+    if (access.write) begin
+      case (int'(access.addr[5:2]))
+        1: begin
+          // FIELD_START with a partition not loaded is refused as NOT_READY
+          if (new_view[7][15:0] != 16'hFFFF) begin
+            new_view[7] = new_view[7] + 32'd1;
+          end
+          new_view[6] = new_view[6] | ERR_NOT_READY;
+          new_view[12] = new_view[12] | IRQ_ERROR;
+        end
+        2: new_view[2] = access.data & 32'h3;
+        6: new_view[6] = new_view[6] & ~(access.data & 32'hFF);
+        7: new_view[7] = 32'd0;
+        8: new_view[8] = access.data & 32'h7FF;
+        9: new_view[9] = access.data & 32'h0FFF_07FF;
+        10: new_view[10] = access.data & 32'h0FFF_07FF;
+        11: new_view[11] = access.data & 32'hF;
+        12: new_view[12] = new_view[12] & ~(access.data & 32'hF);
+        14: new_view[14] = access.data & CHANNEL_PARK_MASK;
+        default: ;
+      endcase
+    end
+    return new_view;
+  endfunction
+
+  // Read every offset that the register index can name, then irq
+  task automatic cut_read_view(output register_view_t view, output bit irq_now);
+    int ids [16];
+    int resp;
+    int waits;
+    for (int index = 0; index < 16; index++) begin
+      ids[index] = ahb_push(12'(index * 4), 1'b0, 32'd0, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
+    end
+    for (int index = 0; index < 16; index++) begin
+      ahb_wait(ids[index], resp, view[index], waits);
+      if (resp != RESP_OKAY) begin
+        fail($sformatf("read of %s got response %0d", register_name(index), resp));
+      end
+    end
+    wait_fabric(8);
+    irq_now = irq;
+  endtask
+
+  // A refused flash and a CAL_DATA write with no load set NOT_READY and
+  // CAL_IDLE, count in FLASH_ERRORS and set IRQ_STATUS.ERROR
+  task automatic cut_refused_flash();
+    longint start_edge;
+    flash_pulse(start_edge);
+    wait_core(6);
+    if (cut_view[7][15:0] != 16'hFFFF) begin
+      cut_view[7] = cut_view[7] + 32'd1;
+    end
+    cut_view[6] = cut_view[6] | ERR_NOT_READY;
+    cut_view[12] = cut_view[12] | IRQ_ERROR;
+  endtask
+
+  task automatic cut_idle_word();
+    reg_write(REG_CAL_DATA, 32'hC0DE_0000 | 32'(core_edge[15:0]));
+    cut_view[6] = cut_view[6] | ERR_CAL_IDLE;
+    cut_view[12] = cut_view[12] | IRQ_ERROR;
+  endtask
+
+  // Set the bits that the W1C and FLASH_ERRORS accesses clear
+  task automatic cut_top_up();
+    if (!cut_view[6][2] || cut_view[7] == 32'd0) begin
+      cut_refused_flash();
+    end
+    if (!cut_view[6][5] || !cut_view[12][3]) begin
+      cut_idle_word();
+    end
+  endtask
+
+  // Put every register at its old value for the sweep. Configuration
+  // registers hold the complement of the written pattern, so any part of a
+  // write landing in one of them shows.
+  task automatic cut_baseline(string what);
+    logic [31:0] status;
+    bit irq_now;
+    reg_read(REG_STATUS, status);
+    if ((status & ST_BIST_ACTIVE) != 0) begin
+      note($sformatf("reset_access: %s: waiting for BIST to end", what));
+      wait_status(ST_BIST_ACTIVE, 32'd0, 200, what);
+    end
+    if ((status & ST_LOAD_ACTIVE) != 0) begin
+      note($sformatf("reset_access: %s: ending a load with hresetn", what));
+      pulse_resets(1'b0, 1'b0, 1'b1, 120.0);
+      access_probe_reset_count = access_probe_count;
+      wait_fabric(8);
+    end
+    reg_read(REG_STATUS, status);
+    if (!status[CUT_PARTITION]) begin
+      note($sformatf("reset_access: %s: loading partition %0d", what, CUT_PARTITION));
+      load_partition(CUT_PARTITION, CUT_SEED, {"reset_access: ", what});
+    end
+    reg_write(REG_CAL_SEL, CUT_PARTITION);
+    reg_write(REG_COL_ORIGIN, 32'h0000_02AA);
+    reg_write(REG_RISE, 32'h0AAA_02AA);
+    reg_write(REG_FALL, 32'h0AAA_02AA);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_CHANNEL_PARK, 32'h0000_AAA2);
+    reg_write(REG_IRQ_STATUS, 32'h5);
+    reg_write(REG_ERROR, 32'hDB);
+    reg_write(REG_FLASH_ERRORS, 32'd0);
+    cut_read_view(cut_view, irq_now);
+    cut_top_up();
+    cut_read_view(cut_base, irq_now);
+    if (!views_equal(cut_base, cut_view) || irq_now != view_irq(cut_view)) begin
+      for (int index = 0; index < 16; index++) begin
+        if (cut_base[index] != cut_view[index]) begin
+          fail($sformatf("%s: %s reads 0x%08h after the top-up, expected 0x%08h", what, register_name(index),
+                         cut_base[index], cut_view[index]));
+        end
+      end
+      cut_view = cut_base;
+    end
+  endtask
+
+  // Launch at a falling hclk edge in the window, with the bus idle
+  task automatic cut_launch(cut_access_t access, output int id, output longint c0);
+    wait_fabric_phase(CUT_PHASE_LO, CUT_PHASE_HI, access.name);
+    #(0.1);
+    if (address_valid || data_valid || ahb_queue.size() > 0) begin
+      fail($sformatf("%s: the bus is not idle at the launch", access.name));
+    end
+    c0 = core_edge;
+    id = ahb_push(access.addr, access.write, access.data, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
+  endtask
+
+  // Find the serving edge of a write and of a read from the probe
+  task automatic cut_calibrate();
+    cut_access_t access;
+    int id;
+    int resp;
+    int waits;
+    int count;
+    longint c0;
+    real phase;
+    logic [31:0] data;
+    for (int kind = 0; kind < 2; kind++) begin
+      access.name = kind == 0 ? "COL_ORIGIN write" : "ID read";
+      access.addr = kind == 0 ? REG_COL_ORIGIN : REG_ID;
+      access.write = kind == 0;
+      access.data = 32'h0000_02AA;
+      count = access_probe_count;
+      cut_launch(access, id, c0);
+      phase = fabric_phase;
+      ahb_wait(id, resp, data, waits);
+      if (resp != RESP_OKAY || access_probe_count != count + 1) begin
+        fail($sformatf("calibration %s: response %0d, %0d accesses seen by the probe; the run needs the test build's probe",
+                       access.name, resp, access_probe_count - count));
+        return;
+      end
+      if (kind == 0) begin
+        cut_serve_write = access_probe_edge - c0;
+      end else begin
+        cut_serve_read = access_probe_edge - c0;
+      end
+      note($sformatf("reset_access: calibration %s, hclk %0.2f ns after core, served at core edge launch + %0d",
+                     access.name, phase, access_probe_edge - c0));
+    end
+  endtask
+
+  // One access cut by hresetn at offset_ps from its serving edge. Result
+  // 0 means old values, 1 new values, 2 neither.
+  task automatic cut_point(cut_access_t access, int offset_ps, output int result);
+    register_view_t old_view;
+    register_view_t new_view;
+    register_view_t seen;
+    bit irq_seen;
+    int id;
+    int resp;
+    int waits;
+    int count;
+    longint c0;
+    longint serve;
+    logic [31:0] data;
+    string what;
+    string changes;
+
+    // Old values, then the access and the reset
+    cut_top_up();
+    old_view = cut_view;
+    new_view = cut_effect(old_view, access);
+    what = $sformatf("%s of 0x%08h, hresetn %0.2f ns from its core edge", access.name, access.data,
+                     offset_ps / 1000.0);
+
+    // Leave the request toggle at 1 after the access
+    // The fabric reset pulls the toggle back to 0, which the core can take
+    // for a new request only when the access left it at 1. Every access
+    // served since the last fabric reset flips it, so an odd count gets a
+    // read of ID first.
+    if ((access_probe_count - access_probe_reset_count) % 2 != 0) begin
+      reg_read(REG_ID, data);
+    end
+    count = access_probe_count;
+    cut_launch(access, id, c0);
+    serve = c0 + (access.write ? cut_serve_write : cut_serve_read);
+    if (core_edge >= serve - 1) begin
+      fail($sformatf("%s: launch too late for edge %0d", what, serve));
+    end
+    while (core_edge < serve - 1) begin
+      @(negedge core_clk);
+    end
+    #(core_period / 2.0 + offset_ps / 1000.0);
+    if (access_probe_count != count + 1 || access_probe_edge != serve) begin
+      fail($sformatf("%s: the probe saw %0d accesses, the last for core edge %0d, expected one for edge %0d",
+                     what, access_probe_count - count, access_probe_edge, serve));
+    end
+    count = access_probe_count;
+    pulse_resets(1'b0, 1'b0, 1'b1, 120.0);
+    access_probe_reset_count = access_probe_count;
+    ahb_wait(id, resp, data, waits);
+    wait_fabric(8);
+
+    // Fail on a replay, which only a CTRL write shows at the ports
+    if (access_probe_reset_count != count) begin
+      fail($sformatf("%s: replayed, %0d more accesses served after the reset fell, the last at core edge %0d",
+                     what, access_probe_reset_count - count, access_probe_edge));
+    end
+
+    // Old or new in full, nothing else
+    cut_read_view(seen, irq_seen);
+    if (!views_equal(old_view, new_view) && views_equal(seen, new_view) && irq_seen == view_irq(new_view)) begin
+      result = 1;
+      cut_view = new_view;
+    end else if (views_equal(seen, old_view) && irq_seen == view_irq(old_view)) begin
+      result = 0;
+    end else begin
+      result = 2;
+      changes = "";
+      for (int index = 0; index < 16; index++) begin
+        if (seen[index] != old_view[index] || seen[index] != new_view[index]) begin
+          changes = {changes, $sformatf(", %s 0x%08h (old 0x%08h, new 0x%08h)", register_name(index), seen[index],
+                                        old_view[index], new_view[index])};
+        end
+      end
+      if (irq_seen != view_irq(old_view) && irq_seen != view_irq(new_view)) begin
+        changes = {changes, $sformatf(", irq %0b", irq_seen)};
+      end
+      fail($sformatf("%s: neither old nor new%s", what, changes));
+      cut_baseline(what);
+    end
+
+    // Put the target back
+    if (access.write && result == 1) begin
+      case (int'(access.addr[5:2]))
+        2, 8, 9, 10, 11, 14: begin
+          reg_write(access.addr, old_view[access.addr[5:2]]);
+          cut_view[access.addr[5:2]] = old_view[access.addr[5:2]];
+        end
+        default: ;
+      endcase
+    end
+  endtask
+
+  task automatic run_reset_access();
+    cut_access_t accesses [$];
+    cut_access_t access;
+    int step_ps;
+    int span_ps;
+    int result;
+    int counts [3];
+    string outcome;
+
+    step_ps = 50;
+    span_ps = 1500;
+    if ($value$plusargs("cut_step_ps=%d", step_ps)) begin
+    end
+    if ($value$plusargs("cut_span_ps=%d", span_ps)) begin
+    end
+
+    // Writes to every register that a cut index can reach, and some reads
+    accesses.push_back('{"CTRL write", REG_CTRL, 1'b1, CTRL_FIELD_START});
+    accesses.push_back('{"CAL_SEL write", REG_CAL_SEL, 1'b1, 32'h5555_5555});
+    accesses.push_back('{"ERROR write", REG_ERROR, 1'b1, 32'h5555_55FD});
+    accesses.push_back('{"FLASH_ERRORS write", REG_FLASH_ERRORS, 1'b1, 32'h5555_555F});
+    accesses.push_back('{"COL_ORIGIN write", REG_COL_ORIGIN, 1'b1, 32'h5555_5555});
+    accesses.push_back('{"RISE write", REG_RISE, 1'b1, 32'h5555_5555});
+    accesses.push_back('{"FALL write", REG_FALL, 1'b1, 32'h5555_5555});
+    accesses.push_back('{"IRQ_ENABLE write", REG_IRQ_ENABLE, 1'b1, 32'h5555_555F});
+    accesses.push_back('{"IRQ_STATUS write", REG_IRQ_STATUS, 1'b1, 32'h5555_555D});
+    accesses.push_back('{"CHANNEL_PARK write", REG_CHANNEL_PARK, 1'b1, 32'h5555_555D});
+    accesses.push_back('{"STATUS read", REG_STATUS, 1'b0, 32'd0});
+    accesses.push_back('{"FIELD_COUNT read", REG_FIELD_COUNT, 1'b0, 32'd0});
+    accesses.push_back('{"IRQ_STATUS read", REG_IRQ_STATUS, 1'b0, 32'd0});
+    accesses.push_back('{"CHANNEL_PARK read", REG_CHANNEL_PARK, 1'b0, 32'd0});
+
+    note($sformatf("reset_access: partition %0d to be loaded, registers at the complement of the written values",
+                   CUT_PARTITION));
+    cut_baseline("baseline");
+    cut_calibrate();
+    if (cut_serve_write < 0 || cut_serve_read < 0) begin
+      return;
+    end
+
+    // Sweep hresetn across the serving edge of each access
+    foreach (accesses[i]) begin
+      access = accesses[i];
+      counts = '{0, 0, 0};
+      outcome = "";
+      for (int offset_ps = -span_ps; offset_ps <= span_ps; offset_ps += step_ps) begin
+        cut_point(access, offset_ps, result);
+        counts[result]++;
+        outcome = {outcome, result == 0 ? "o" : result == 1 ? "n" : "X"};
+      end
+      note($sformatf("reset_access: %s: %0d points old, %0d new, %0d neither (o old, n new, X neither, from %0.2f to %0.2f ns) %s",
+                     access.name, counts[0], counts[1], counts[2], -span_ps / 1000.0, span_ps / 1000.0, outcome));
+    end
+  endtask
+
+`endif
 
   initial begin
     int watchdog_us;
@@ -3575,7 +4534,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    watchdog_us = 5000;
+    watchdog_us = (test_name == "load_reset") ? 100000 : 5000;
     if ($value$plusargs("max_failures=%d", failure_limit)) begin
     end
     if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
@@ -3600,11 +4559,21 @@
       "reset_fabric": run_reset_fabric();
       "reset_sweep":  run_reset_sweep();
       "first_cycle":  run_first_cycle();
-      "registers":    run_registers();
+      "registers", "channel_park": run_registers();
       "link_errors":  run_link_errors();
       "cal_reset":    run_cal_reset();
+      "load_reset":   run_load_reset();
+`ifdef RESET_SPREAD_TEST
+      "reset_access": run_reset_access();
+`endif
       default:        fail($sformatf("no run named %s", test_name));
     endcase
+
+    // The channel_park run stands in for registers at sign-off: it runs the
+    // registers run first, from the one call site above
+    if (test_name == "channel_park") begin
+      run_channel_park();
+    end
     finish_run();
   end
 
--- a/tb/mirror_drive_tb_pkg.sv
+++ b/tb/mirror_drive_tb_pkg.sv
@@ -28,11 +28,16 @@
   localparam logic [11:0] REG_IRQ_ENABLE   = 12'h02C;
   localparam logic [11:0] REG_IRQ_STATUS   = 12'h030;
   localparam logic [11:0] REG_FIELD_COUNT  = 12'h034;
+  localparam logic [11:0] REG_CHANNEL_PARK = 12'h038;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4D44_0001;
+  localparam logic [31:0] ID_VALUE   = 32'h4D44_0002;
   localparam logic [31:0] RISE_RESET = 32'h0FF0_0000;
   localparam logic [31:0] FALL_RESET = 32'h0FF0_07FF;
 
+  // CHANNEL_PARK: bit L parks DAC channel L at the flat code
+  localparam logic [31:0] CHANNEL_PARK_MASK = 32'h0000_FFFF;
+  localparam int          PARK_CODE = 2048;
+
   // CTRL bits
   localparam logic [31:0] CTRL_FIELD_START = 32'h1;
   localparam logic [31:0] CTRL_LOAD_START  = 32'h2;
@@ -388,6 +393,11 @@
     return {image_pixel(image, row, column + 1), image_pixel(image, row, column)};
   endfunction
 
+  // Patterns with LAST_WORD_FLAG in their seed end every load with a bare
+  // offset of 3,072, a code that a cleared word cannot give
+  localparam int          LAST_WORD_FLAG = 32'h0010_0000;
+  localparam logic [31:0] LAST_WORD = 32'h0000_0C00;
+
   // Calibration word of one mirror; every mirror gets its own word
   function automatic logic [31:0] cal_word(int seed, int lane, int t);
     logic [31:0] h;
@@ -406,6 +416,11 @@
       word[21:12] = {5'd0, h[16:12]};
       word[29] = 1'b1;
     end
+
+    // End the load with the bare offset
+    if ((seed & LAST_WORD_FLAG) != 0 && lane % 4 == 3 && t == 1023) begin
+      word = LAST_WORD;
+    end
     return word;
   endfunction
 
