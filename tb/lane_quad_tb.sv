// Partition testbench

`timescale 1ns/1ps

module lane_quad_tb;

  import mirror_drive_tb_pkg::lane_code;
  import mirror_drive_tb_pkg::blend;

  localparam int FIELD_BEATS = 1024;
  localparam int LOAD_BEATS = 2048;
  localparam int RAM_WORDS = 1024;
  localparam int CODE_DELAY = 6;
  localparam int RESET_CYCLES = 10;

  // The chip's BIST bound also holds for the partition's own march, which
  // runs inside it.
  localparam int BIST_CYCLES = 12000;
  localparam int WATCHDOG_CYCLES = 200000;

  // Clock and reset
  real    period = 10.0;
  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  longint edges = 0;

  // Link and BIST
  logic        lk_valid = 1'b0;
  logic        lk_load = 1'b0;
  logic        lk_first = 1'b0;
  logic [63:0] lk_data = 64'd0;
  logic        bist_start = 1'b0;
  logic        cd_strobe;
  logic [47:0] cd_code;
  logic        bist_done;
  logic        bist_fail;

  // Test
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  lane_quad dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lk_valid   (lk_valid),
    .lk_load    (lk_load),
    .lk_first   (lk_first),
    .lk_data    (lk_data),
    .bist_start (bist_start),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .cd_strobe  (cd_strobe),
    .cd_code    (cd_code),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_out   (scan_out)
  );

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ------------------------------------------------------------------
  // Reporting

  string test_name = "";
  int    failures = 0;

  function automatic void note(string message);
    $display("%0d ns  %s", longint'($realtime), message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %0d ns %s: %s", longint'($realtime), test_name, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference state, kept as the partition's ports define it

  typedef struct {
    longint      due;
    int          beat;
    logic [47:0] code;
  } code_beat_t;

  typedef enum {BIST_CLEAR, BIST_RUNNING, BIST_FINISHED} bist_state_t;

  logic [31:0] calibration [4][RAM_WORDS];
  bit          calibration_valid = 1'b0;
  int          load_position = LOAD_BEATS;
  int          field_position = FIELD_BEATS;
  code_beat_t  expected [$];
  logic [47:0] last_code = 48'd0;
  bit          judge = 1'b0;
  bist_state_t bist_state = BIST_CLEAR;
  longint      bist_start_edge = 0;
  int          strobes = 0;

  // Keep most words off the clamps, so that a wrong word shows in the code
  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    if ($urandom_range(3) != 0) begin
      word[11:0] = 12'($urandom_range(2047));
      word[21:12] = 10'($urandom_range(255));
      word[31:30] = 2'b00;
    end
    return word;
  endfunction

  function automatic logic [63:0] random_pixels();
    logic [63:0] data;
    data = {$urandom, $urandom};
    for (int i = 0; i < 4; i++) begin
      if ($urandom_range(3) == 0) begin
        data[32 + 8 * i +: 8] = 8'd255;
      end
    end
    return data;
  endfunction

  function automatic logic [47:0] beat_code(int address, logic [63:0] data);
    logic [47:0] code;
    for (int i = 0; i < 4; i++) begin
      code[12 * i +: 12] = 12'(lane_code(calibration[i][address], blend(int'(data[8 * i +: 8]), int'(data[32 + 8 * i +: 8]))));
    end
    return code;
  endfunction

  // ------------------------------------------------------------------
  // Output checks, a quarter period after each edge

  initial begin
    forever begin
      @(posedge clk);
      #(period / 4.0);
      check_outputs();
    end
  end

  function automatic void check_outputs();
    code_beat_t beat;
    if (!judge) begin
      return;
    end

    // Codes and strobe
    if (!rst_n) begin
      if (cd_strobe !== 1'b0 || cd_code !== 48'd0) begin
        fail($sformatf("in reset cd_strobe %b cd_code %h, expected 0 and 0", cd_strobe, cd_code));
      end
    end else if (expected.size() > 0 && expected[0].due == edges) begin
      beat = expected.pop_front();
      if (cd_strobe !== 1'b1) begin
        fail($sformatf("no strobe for pixel beat %0d", beat.beat));
      end else if (cd_code !== beat.code) begin
        fail($sformatf("pixel beat %0d gave cd_code %h, expected %h", beat.beat, cd_code, beat.code));
      end else begin
        strobes++;
      end
      last_code = beat.code;
    end else begin
      if (expected.size() > 0 && expected[0].due < edges) begin
        fail($sformatf("bench lost the code of pixel beat %0d", expected[0].beat));
        void'(expected.pop_front());
      end
      if (cd_strobe !== 1'b0) begin
        fail($sformatf("strobe with no pixel beat due, cd_code %h", cd_code));
      end
      if (cd_code !== last_code) begin
        fail($sformatf("cd_code moved from %h to %h between strobes", last_code, cd_code));
      end
    end

    // BIST result
    case (bist_state)
      BIST_CLEAR: begin
        if (bist_done !== 1'b0) begin
          fail("bist_done high with no BIST finished since reset");
        end
      end
      BIST_RUNNING: begin
        if (edges == bist_start_edge && bist_done !== 1'b0) begin
          fail("bist_done still high after the edge that took bist_start");
        end else if (bist_done === 1'b1) begin
          note($sformatf("bist_done after %0d cycles", edges - bist_start_edge));
          bist_state = BIST_FINISHED;
          if (bist_fail !== 1'b0) begin
            fail("bist_fail high with fault-free calibration SRAMs");
          end
        end else if (bist_done !== 1'b0) begin
          fail($sformatf("bist_done is %b during BIST", bist_done));
        end else if (edges - bist_start_edge > BIST_CYCLES) begin
          fail($sformatf("no bist_done within %0d cycles of bist_start", BIST_CYCLES));
          bist_state = BIST_CLEAR;
        end
      end
      BIST_FINISHED: begin
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
          fail($sformatf("bist_done %b bist_fail %b after a passing BIST, expected 1 and 0", bist_done, bist_fail));
        end
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Link stimulus, driven on the falling edge so that the next rising edge
  // (E3) captures it

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lk_valid = 1'b0;
      lk_load = 1'b0;
      lk_first = 1'b0;
      lk_data = {$urandom, $urandom};
      bist_start = 1'b0;
    end
  endtask

  task automatic send_load_beat(bit first, logic [63:0] data);
    int ram;
    int address;
    @(negedge clk);
    lk_valid = 1'b0;
    lk_load = 1'b1;
    lk_first = first;
    lk_data = data;
    bist_start = 1'b0;
    if (first) begin
      load_position = 0;
    end
    if (load_position < LOAD_BEATS) begin
      ram = load_position / RAM_WORDS;
      address = load_position % RAM_WORDS;
      calibration[2 * ram][address] = data[31:0];
      calibration[2 * ram + 1][address] = data[63:32];
      load_position++;
      if (load_position == LOAD_BEATS) begin
        calibration_valid = 1'b1;
      end
    end
  endtask

  task automatic send_pixel_beat(bit first, logic [63:0] data);
    @(negedge clk);
    lk_valid = 1'b1;
    lk_load = 1'b0;
    lk_first = first;
    lk_data = data;
    bist_start = 1'b0;
    if (first) begin
      field_position = 0;
    end
    if (field_position < FIELD_BEATS) begin
      if (!calibration_valid) begin
        fail("bench error: pixel beat with no full load since reset or BIST");
      end
      expected.push_back('{due: edges + 1 + CODE_DELAY, beat: field_position, code: beat_code(field_position, data)});
      field_position++;
    end
  endtask

  // Send a load, with an idle cycle after every gap_every beats (0 for none)
  task automatic send_load(int beats, bit first, int gap_every);
    for (int n = 0; n < beats; n++) begin
      send_load_beat(first && n == 0, {random_word(), random_word()});
      if (gap_every > 0 && n % gap_every == gap_every - 1) begin
        idle(1);
      end
    end
  endtask

  task automatic send_field(int beats, bit first, int gap_every);
    for (int n = 0; n < beats; n++) begin
      send_pixel_beat(first && n == 0, random_pixels());
      if (gap_every > 0 && n % gap_every == gap_every - 1) begin
        idle(1);
      end
    end
  endtask

  // Hold the reset for a number of cycles
  task automatic reset_partition(int cycles);
    @(negedge clk);
    lk_valid = 1'b0;
    lk_load = 1'b0;
    lk_first = 1'b0;
    bist_start = 1'b0;
    rst_n = 1'b0;
    judge = 1'b1;
    expected.delete();
    last_code = 48'd0;
    load_position = LOAD_BEATS;
    field_position = FIELD_BEATS;
    calibration_valid = 1'b0;
    bist_state = BIST_CLEAR;
    repeat (cycles) begin
      @(negedge clk);
    end

    // Release between the output check and the falling edge, so that the
    // next beat is taken at the first rising edge after the release
    @(posedge clk);
    #(period * 0.375);
    rst_n = 1'b1;
  endtask

  task automatic pulse_bist_start();
    @(negedge clk);
    lk_valid = 1'b0;
    lk_load = 1'b0;
    lk_first = 1'b0;
    bist_start = 1'b1;
    bist_state = BIST_RUNNING;
    bist_start_edge = edges + 1;
    calibration_valid = 1'b0;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done();
    while (bist_state == BIST_RUNNING) begin
      idle(1);
    end
  endtask

  // Wait for every expected code to leave
  task automatic drain();
    idle(CODE_DELAY + 4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d codes still expected after the link went idle", expected.size()));
      expected.delete();
    end
  endtask

  task automatic finish_run();
    drain();
    note($sformatf("%0d code strobes checked", strobes));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s had %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Load beats past the 2,048th must leave the calibration as loaded
  task automatic run_load_overrun();
    note("load with 1,100 beats past its end");
    reset_partition(RESET_CYCLES);
    send_load(LOAD_BEATS, 1'b1, 0);
    send_load(1100, 1'b0, 97);
    idle(2);
    note("field over the first load");
    send_field(FIELD_BEATS, 1'b1, 0);
    drain();

    note("load restarted after 700 beats, then 300 beats past its end");
    send_load(700, 1'b1, 0);
    send_load(LOAD_BEATS, 1'b1, 0);
    send_load(300, 1'b0, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 64);
    drain();

    note("load of a whole second pass past its end");
    send_load(LOAD_BEATS, 1'b1, 0);
    send_load(LOAD_BEATS, 1'b0, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    finish_run();
  endtask

  // Pixel beats past the 1,024th, or before the first lk_first, give no code
  task automatic run_field_overrun();
    note("pixel beats before the first lk_first");
    reset_partition(RESET_CYCLES);
    send_field(50, 1'b0, 0);
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(20, 1'b0, 0);
    drain();

    note("field with 300 beats past its end");
    send_field(FIELD_BEATS, 1'b1, 0);
    send_field(300, 1'b0, 41);
    drain();

    note("field restarted after 500 beats, then back-to-back fields");
    send_field(500, 1'b1, 0);
    send_field(FIELD_BEATS, 1'b1, 0);
    send_field(FIELD_BEATS, 1'b1, 0);
    send_field(1, 1'b0, 0);
    idle(3);
    send_field(FIELD_BEATS, 1'b0, 0);
    drain();

    note("reset in mid-field, then beats without lk_first");
    send_field(600, 1'b1, 0);
    reset_partition(RESET_CYCLES);
    send_field(FIELD_BEATS, 1'b0, 0);
    drain();

    note("reload and field after the reset");
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    send_field(5, 1'b0, 0);
    finish_run();
  endtask

  // bist_done clears with a reset that follows a finished BIST
  task automatic run_bist_reset();
    note("load and field before BIST");
    reset_partition(RESET_CYCLES);
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    drain();

    note("BIST, then a reset");
    pulse_bist_start();
    wait_bist_done();
    idle(50);
    reset_partition(RESET_CYCLES);
    idle(300);

    note("load and field after the reset");
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    drain();

    note("BIST, then a load and field without a reset");
    pulse_bist_start();
    wait_bist_done();
    idle(20);
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    drain();

    note("BIST cut short by a reset");
    pulse_bist_start();
    idle(3000);
    reset_partition(RESET_CYCLES);
    idle(300);
    send_load(LOAD_BEATS, 1'b1, 0);
    idle(1);
    send_field(FIELD_BEATS, 1'b1, 0);
    drain();

    note("BIST started in the first cycle after a reset");
    reset_partition(RESET_CYCLES);
    pulse_bist_start();
    wait_bist_done();
    idle(20);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Start

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period = value;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "load_overrun";
    end
    note($sformatf("run %s, clock period %0.3f ns", test_name, period));
    fork
      forever begin
        #(period / 2.0) clk = ~clk;
      end

      // Stop a run that hangs
      begin
        #(period * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: %0d cycles passed", WATCHDOG_CYCLES));
        $display("BENCH FAIL: %s hung", test_name);
        $finish;
      end
    join_none
    case (test_name)
      "load_overrun": run_load_overrun();
      "field_overrun": run_field_overrun();
      "bist_reset": run_bist_reset();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
