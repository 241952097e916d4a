// Mirror-drive testbench

`timescale 1ns/1ps

module mirror_drive_tb;

  import mirror_drive_tb_pkg::*;

  // Clocks
  real  core_period = 10.0;
  real  link_period = 10.03;
  real  fabric_period = 19.98;
  logic core_clk = 1'b0;
  bit   core_clock_held = 1'b0;
  logic ts_clk = 1'b0;
  logic hclk = 1'b0;

  // Resets
  logic core_rst_n = 1'b1;
  logic ts_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Tile stream
  logic        ts_valid = 1'b0;
  logic        ts_frame = 1'b0;
  logic [15:0] ts_data = 16'd0;
  logic        ts_credit;

  // DAC channels
  logic [11:0] dac_code [16];
  logic [15:0] dac_load;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic        hready;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // Trigger and test
  logic        flash = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [21:0] scan_in = 22'd0;
  logic [21:0] scan_out;

  // Bus ready from the other slave
  logic        other_data_phase = 1'b0;
  logic        other_ready = 1'b1;

  assign hready = other_data_phase ? other_ready : hreadyout;

  mirror_drive dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_n),
    .ts_valid   (ts_valid),
    .ts_frame   (ts_frame),
    .ts_data    (ts_data),
    .ts_credit  (ts_credit),
    .dac0_code  (dac_code[0]),
    .dac0_load  (dac_load[0]),
    .dac1_code  (dac_code[1]),
    .dac1_load  (dac_load[1]),
    .dac2_code  (dac_code[2]),
    .dac2_load  (dac_load[2]),
    .dac3_code  (dac_code[3]),
    .dac3_load  (dac_load[3]),
    .dac4_code  (dac_code[4]),
    .dac4_load  (dac_load[4]),
    .dac5_code  (dac_code[5]),
    .dac5_load  (dac_load[5]),
    .dac6_code  (dac_code[6]),
    .dac6_load  (dac_load[6]),
    .dac7_code  (dac_code[7]),
    .dac7_load  (dac_load[7]),
    .dac8_code  (dac_code[8]),
    .dac8_load  (dac_load[8]),
    .dac9_code  (dac_code[9]),
    .dac9_load  (dac_load[9]),
    .dac10_code (dac_code[10]),
    .dac10_load (dac_load[10]),
    .dac11_code (dac_code[11]),
    .dac11_load (dac_load[11]),
    .dac12_code (dac_code[12]),
    .dac12_load (dac_load[12]),
    .dac13_code (dac_code[13]),
    .dac13_load (dac_load[13]),
    .dac14_code (dac_code[14]),
    .dac14_load (dac_load[14]),
    .dac15_code (dac_code[15]),
    .dac15_load (dac_load[15]),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .flash      (flash),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  string test_name = "";
  int    failures = 0;
  int    failure_limit = 100;
  bit    judge = 1'b0;

  function automatic void note(string message);
    $display("%0d ns  %s", longint'($realtime), message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %0d ns %s: %s", longint'($realtime), test_name, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: %s stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocks and edge counters

  longint core_edge = 0;
  longint link_edge = 0;
  longint fabric_edge = 0;
  bit     hresetn_at_edge = 1'b1;
  bit     ts_rst_n_at_edge = 1'b1;
  realtime core_reset_time = 0.0;
  realtime link_reset_time = 0.0;
  realtime fabric_reset_time = 0.0;

  // Edge counts when each reset port last rose; the first edge after is count + 1
  longint core_release_core_edge = -100;
  longint core_release_link_edge = -100;
  longint core_release_fabric_edge = -100;
  longint link_release_edge = -100;
  longint fabric_release_edge = -100;

  // hclk edges before core_rst_n last fell
  longint core_fall_fabric_edge = -100;

  initial begin
    real value;
    value = 10.0;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    link_period = core_period * 1.003;
    fabric_period = core_period * 1.998;
    fork
      // A held core clock stops low and restarts on its own grid
      forever begin
        #(core_period / 2.0);
        if (core_clk || !core_clock_held) begin
          core_clk = ~core_clk;
        end
      end
      begin
        #(3.3);
        forever begin
          #(link_period / 2.0) ts_clk = ~ts_clk;
        end
      end
      begin
        #(6.7);
        forever begin
          #(fabric_period / 2.0) hclk = ~hclk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
  end

  always @(posedge ts_clk) begin
    link_edge = link_edge + 1;
    ts_rst_n_at_edge = ts_rst_n;
  end

  always @(posedge hclk) begin
    fabric_edge = fabric_edge + 1;
    hresetn_at_edge = hresetn;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(negedge ts_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Bench view of the design

  weight_regs_t weights_now = '0;
  int   partition_seed [4] = '{-1, -1, -1, -1};
  int   flash_errors_expected = 0;
  int   fields_done = 0;
  bit   load_running = 1'b0;

  // ------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    int          id;
    bit          to_dut;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    bit          expect_okay;
    bit          first_cycle;
    longint      address_edge;
  } ahb_request_t;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_valid = 1'b0;
  bit           data_valid = 1'b0;
  int           data_waits = 0;
  int           ahb_next_id = 1;
  int           ahb_result_resp [int];
  logic [31:0]  ahb_result_data [int];
  int           ahb_result_waits [int];
  longint       ahb_result_address_edge [int];
  longint       ahb_result_end_edge [int];
  string        ahb_result_shape [int];
  string        data_shape = "";
  bit           seen_ready = 1'b1;
  bit           seen_resp = 1'b0;
  logic [31:0]  seen_rdata = 32'd0;
  bit           last_resp = 1'b0;
  bit           last_readyout = 1'b1;
  int           cal_data_waits = 0;
  longint       cal_data_done = 0;
  bit           load_checked = 1'b1;
  int           other_waits_left = 0;

  function automatic int ahb_push(logic [11:0] addr, bit write, logic [31:0] data, logic [2:0] size,
                                  bit to_dut, bit expect_okay, bit first_cycle, logic [1:0] trans);
    ahb_request_t request;
    request.id = ahb_next_id;
    request.to_dut = to_dut;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.data = data;
    request.expect_okay = expect_okay;
    request.first_cycle = first_cycle;
    request.address_edge = -1;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void ahb_complete(ahb_request_t request, int resp, logic [31:0] rdata, int waits);
    if (request.expect_okay) begin
      if (resp != RESP_OKAY) begin
        fail($sformatf("AHB %s of 0x%03h got %s", request.write ? "write" : "read", request.addr,
                       resp == RESP_ERROR ? "ERROR" : "no response before hresetn"));
      end
      if (request.addr == REG_CAL_DATA && request.write) begin
        cal_data_waits += waits;
        cal_data_done++;
      end
    end else begin
      ahb_result_resp[request.id] = resp;
      ahb_result_data[request.id] = rdata;
      ahb_result_waits[request.id] = waits;
      ahb_result_address_edge[request.id] = request.address_edge;
      ahb_result_end_edge[request.id] = fabric_edge;
      ahb_result_shape[request.id] = (data_valid && data_phase.id == request.id) ? data_shape : "";
    end
  endfunction

  // Drop every transfer in flight or queued, as the master does on hresetn
  function automatic void ahb_flush();
    if (data_valid) begin
      data_phase.expect_okay = 1'b0;
      ahb_complete(data_phase, RESP_ABORTED, 32'd0, data_waits);
    end
    if (address_valid) begin
      address_phase.expect_okay = 1'b0;
      ahb_complete(address_phase, RESP_ABORTED, 32'd0, 0);
    end
    while (ahb_queue.size() > 0) begin
      ahb_request_t request;
      request = ahb_queue.pop_front();
      request.expect_okay = 1'b0;
      ahb_complete(request, RESP_ABORTED, 32'd0, 0);
    end
    data_valid = 1'b0;
    address_valid = 1'b0;
    other_data_phase = 1'b0;
  endfunction

  function automatic void drive_address_phase();
    if (address_valid) begin
      hsel = address_phase.to_dut;
      haddr = address_phase.addr;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      hburst = 3'($urandom_range(0, 1));
      hprot = 4'($urandom);
      hmastlock = 1'b0;
    end else begin
      hsel = 1'($urandom_range(0, 1));
      haddr = 12'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom_range(0, 1));
      hsize = 3'd2;
    end
  endfunction

  always @(negedge hclk) begin
    bit accepted;
    bit dut_data_phase;
    bit ready_now;

    // Outcome of the edge that just passed
    accepted = hresetn && hresetn_at_edge && seen_ready;

    // Log hreadyout and hresp at each edge of the data phase
    if (data_valid) begin
      data_shape = {data_shape, (data_shape == "") ? "" : " ", seen_ready ? "1" : "0", seen_resp ? "1" : "0"};
    end
    if (!hresetn || !hresetn_at_edge) begin
      if (data_valid || address_valid) begin
        ahb_flush();
      end
      other_data_phase = 1'b0;
      if (!address_valid && ahb_queue.size() > 0 && ahb_queue[0].first_cycle) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
      drive_address_phase();
    end else if (accepted) begin
      if (data_valid) begin
        ahb_complete(data_phase, seen_resp ? RESP_ERROR : RESP_OKAY, seen_rdata, data_waits);
      end
      data_valid = address_valid && address_phase.trans[1];
      data_phase = address_phase;
      data_phase.address_edge = fabric_edge;
      data_shape = "";
      data_waits = 0;
      if (address_valid && !address_phase.trans[1]) begin
        ahb_complete(address_phase, RESP_OKAY, 32'd0, 0);
      end
      hwdata = (data_valid && data_phase.write) ? data_phase.data : 32'($urandom);
      other_data_phase = data_valid && !data_phase.to_dut;
      other_waits_left = $urandom_range(0, 3);
      address_valid = ahb_queue.size() > 0;
      if (address_valid) begin
        address_phase = ahb_queue.pop_front();
      end
      drive_address_phase();
    end else if (data_valid) begin
      data_waits++;
    end

    // Other slave wait states
    if (other_data_phase) begin
      other_ready = (other_waits_left == 0);
      if (other_waits_left > 0) begin
        other_waits_left--;
      end
    end else begin
      other_ready = 1'b1;
    end

    // Values that the next edge will see
    dut_data_phase = data_valid && data_phase.to_dut;
    ready_now = other_data_phase ? other_ready : hreadyout;
    seen_ready = ready_now;
    seen_resp = other_data_phase ? 1'b0 : hresp;
    seen_rdata = hrdata;

    // Protocol checks
    if (judge) begin
      if (!hresetn) begin
        if ((!hreadyout || hresp) && $realtime > fabric_reset_time) begin
          fail($sformatf("hreadyout %0b hresp %0b while hresetn is low", hreadyout, hresp));
        end
      end else if (hresetn_at_edge) begin
        if (!dut_data_phase && (!hreadyout || hresp)) begin
          fail($sformatf("hreadyout %0b hresp %0b with no transfer in data phase", hreadyout, hresp));
        end
        if (dut_data_phase) begin
          if (last_resp && !last_readyout && !(hresp && hreadyout)) begin
            fail("ERROR response is not two cycles");
          end
          if (hresp && hreadyout && !(last_resp && !last_readyout)) begin
            fail("ERROR response without its first cycle");
          end
          if (data_waits > 64) begin
            fail($sformatf("transfer to 0x%03h held for %0d wait states", data_phase.addr, data_waits));
            data_waits = 0;
          end
        end
      end
    end
    last_resp = dut_data_phase ? hresp : 1'b0;
    last_readyout = dut_data_phase ? hreadyout : 1'b1;
  end

  // Bus and link traces for debugging, with +trace_ahb and +trace_link
  bit trace_ahb = 1'b0;
  bit trace_link = 1'b0;

  initial begin
    trace_ahb = $test$plusargs("trace_ahb");
    trace_link = $test$plusargs("trace_link");
  end

  always @(posedge ts_clk) begin
    if (trace_link) begin
      $display("%0d ns  link edge %0d: ts_rst_n %0b core_rst_n %0b ts_valid %0b ts_frame %0b ts_credit %0b",
               longint'($realtime), link_edge, ts_rst_n, core_rst_n, ts_valid, ts_frame, ts_credit);
    end
  end

  always @(posedge hclk) begin
    if (trace_ahb) begin
      $display("%0d ns  ahb edge: hresetn %0b core_rst_n %0b hsel %0b htrans %0d haddr %03h hwrite %0b hsize %0d hwdata %08h | hready %0b hreadyout %0b hresp %0b hrdata %08h",
               longint'($realtime), hresetn, core_rst_n, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
    end
  end

  // Drop transfers not yet on the bus
  function automatic void ahb_drop_queued();
    while (ahb_queue.size() > 0) begin
      ahb_request_t request;
      request = ahb_queue.pop_front();
      request.expect_okay = 1'b0;
      ahb_complete(request, RESP_ABORTED, 32'd0, 0);
    end
  endfunction

  // Wait for a transfer and give the hclk edges that ended its address and data phases.
  // The shape lists hreadyout and hresp as two digits for each edge of the data phase.
  task automatic ahb_wait_shape(int id, output int resp, output logic [31:0] rdata, output int waits,
                                output longint address_edge, output longint end_edge, output string shape);
    while (!ahb_result_resp.exists(id)) begin
      @(negedge hclk);
    end
    resp = ahb_result_resp[id];
    rdata = ahb_result_data[id];
    waits = ahb_result_waits[id];
    address_edge = ahb_result_address_edge[id];
    end_edge = ahb_result_end_edge[id];
    shape = ahb_result_shape[id];
    ahb_result_resp.delete(id);
    ahb_result_data.delete(id);
    ahb_result_waits.delete(id);
    ahb_result_address_edge.delete(id);
    ahb_result_end_edge.delete(id);
    ahb_result_shape.delete(id);
  endtask

  task automatic ahb_wait_edges(int id, output int resp, output logic [31:0] rdata, output int waits,
                                output longint address_edge, output longint end_edge);
    string shape;
    ahb_wait_shape(id, resp, rdata, waits, address_edge, end_edge, shape);
  endtask

  task automatic ahb_wait(int id, output int resp, output logic [31:0] rdata, output int waits);
    longint address_edge;
    longint end_edge;
    ahb_wait_edges(id, resp, rdata, waits, address_edge, end_edge);
  endtask

  task automatic ahb_access(logic [11:0] addr, bit write, logic [31:0] data, logic [2:0] size,
                            output int resp, output logic [31:0] rdata);
    int id;
    int waits;
    id = ahb_push(addr, write, data, size, 1'b1, 1'b0, 1'b0, 2'b10);
    ahb_wait(id, resp, rdata, waits);
  endtask

  // Shadow of the stitch registers, updated when a write completes
  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_COL_ORIGIN: weights_now.origin = data[10:0];
      REG_RISE: begin
        weights_now.rise_start = data[10:0];
        weights_now.rise_slope = data[27:16];
      end
      REG_FALL: begin
        weights_now.fall_end = data[10:0];
        weights_now.fall_slope = data[27:16];
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int resp;
    logic [31:0] rdata;
    ahb_access(addr, 1'b1, data, 3'd2, resp, rdata);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h got response %0d", data, addr, resp));
    end else begin
      shadow_write(addr, data);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(addr, 1'b0, 32'd0, 3'd2, resp, data);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of 0x%03h got response %0d", addr, resp));
    end
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int timeout_us, string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    reg_read(REG_STATUS, data);
    while ((data & mask) != value) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
        return;
      end
      wait_fabric(4);
      reg_read(REG_STATUS, data);
    end
  endtask

  // Check the ERROR bits, then clear them
  task automatic expect_errors(logic [31:0] expected, string what, logic [31:0] ignore = 32'd0);
    logic [31:0] data;
    wait_core(12);
    reg_read(REG_ERROR, data);
    if ((data[7:0] & ~ignore[7:0]) != (expected[7:0] & ~ignore[7:0])) begin
      fail($sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, data[7:0], expected[7:0]));
    end
    if (data[7:0] != 0) begin
      reg_write(REG_ERROR, data);
    end
    reg_check(REG_ERROR, 32'd0, 32'hFF, {what, ", after clearing"});
  endtask

  task automatic expect_flash_errors(string what);
    reg_check(REG_FLASH_ERRORS, flash_errors_expected, 32'hFFFF, what);
  endtask

  // ------------------------------------------------------------------
  // Rasterizer: tile stream and credits

  typedef struct {
    int image;
    int words;
    bit frame;
    bit use_credit;
    int gap;
    longint start_edge;
  } tile_job_t;

  tile_job_t tile_jobs [$];
  tile_job_t tile_job;
  bit   tile_busy = 1'b0;
  bit   tile_pause = 1'b0;
  int   tile_index = 0;
  bit   frame_valid = 1'b0;
  bit   partial_holds_half = 1'b0;
  int   full_fields [$];
  int   raster_credits = 0;
  int   halves_in_use = 0;
  bit   credit_last = 1'b0;
  bit   credits_forbidden = 1'b0;
  realtime forbidden_credit_time = -1.0;
  int   frames_without_credit = 0;
  int   frames_ignored = 0;
  int   frames_held = 0;
  int   early_frames = 0;

  function automatic void frame_sent();
    longint sample_edge;
    sample_edge = link_edge + 1;

    // Receiver in reset: the strobe is not seen
    if (!ts_rst_n || sample_edge <= link_release_edge + 2) begin
      frame_valid = 1'b0;
      frames_ignored++;
      return;
    end

    // Receiver's copy of the core reset: the credit is spent, the field discarded
    if (!core_rst_n || sample_edge <= core_release_link_edge + 2) begin
      if (raster_credits > 0) begin
        raster_credits--;
      end
      frame_valid = 1'b0;
      frames_held++;
      return;
    end

    if (partial_holds_half) begin
      partial_holds_half = 1'b0;
      halves_in_use--;
      early_frames++;
    end
    if (raster_credits > 0) begin
      raster_credits--;
      halves_in_use++;
      frame_valid = 1'b1;
    end else begin
      frame_valid = 1'b0;
      frames_without_credit++;
    end
  endfunction

  function automatic void job_finished();
    tile_busy = 1'b0;
    if (tile_job.frame && frame_valid) begin
      if (tile_job.words == FIELD_WORDS) begin
        full_fields.push_back(tile_job.image);
      end else begin
        partial_holds_half = 1'b1;
      end
      frame_valid = 1'b0;
    end
  endfunction

  always @(negedge ts_clk) begin
    // Credit pulses
    if (judge) begin
      if (!ts_rst_n && $realtime > link_reset_time && ts_credit) begin
        fail("ts_credit pulse while ts_rst_n is low");
      end
      if (ts_credit && credit_last) begin
        fail("ts_credit high for two cycles");
      end
      if (ts_credit) begin
        raster_credits++;
        if (credits_forbidden && forbidden_credit_time < 0.0) begin
          forbidden_credit_time = $realtime;
        end
        if (raster_credits + halves_in_use > 2) begin
          fail($sformatf("credit grants %0d credits with %0d halves in use", raster_credits, halves_in_use));
        end
      end
    end
    credit_last = ts_credit;

    // Words
    if (!tile_pause) begin
      ts_valid = 1'b0;
      ts_frame = 1'b0;
      if (!tile_busy && tile_jobs.size() > 0) begin
        if (tile_jobs[0].start_edge > 0) begin
          if (link_edge + 1 > tile_jobs[0].start_edge) begin
            fail("tile job missed its ts_clk edge");
            void'(tile_jobs.pop_front());
          end else if (link_edge + 1 == tile_jobs[0].start_edge) begin
            tile_job = tile_jobs.pop_front();
            tile_busy = 1'b1;
            tile_index = 0;
          end
        end else if (!(tile_jobs[0].frame && tile_jobs[0].use_credit) || raster_credits > 0) begin
          tile_job = tile_jobs.pop_front();
          tile_busy = 1'b1;
          tile_index = 0;
        end
      end
      if (tile_busy && (tile_job.gap == 0 || $urandom_range(0, 99) >= tile_job.gap)) begin
        ts_valid = 1'b1;
        ts_frame = (tile_index == 0) && tile_job.frame;
        ts_data = (tile_job.image >= 0) ? tile_word(tile_job.image, tile_index) : 16'($urandom);
        if (ts_frame) begin
          frame_sent();
        end
        tile_index++;
        if (tile_index == tile_job.words) begin
          job_finished();
        end
      end else begin
        ts_data = 16'($urandom);
      end
    end
  end

  function automatic void send_tiles(int image, int words, bit frame, bit use_credit, int gap);
    tile_job_t job;
    job.image = image;
    job.words = words;
    job.frame = frame;
    job.use_credit = use_credit;
    job.gap = gap;
    job.start_edge = 0;
    tile_jobs.push_back(job);
  endfunction

  function automatic void send_field(int image);
    send_tiles(image, FIELD_WORDS, 1'b1, 1'b1, 0);
  endfunction

  // A field whose frame strobe is sampled at a given ts_clk edge
  function automatic void send_field_at(int image, longint start_edge);
    tile_job_t job;
    job.image = image;
    job.words = FIELD_WORDS;
    job.frame = 1'b1;
    job.use_credit = 1'b0;
    job.gap = 0;
    job.start_edge = start_edge;
    tile_jobs.push_back(job);
  endfunction

  task automatic wait_tiles_sent(int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (tile_busy || tile_jobs.size() > 0) begin
      if ($realtime > limit) begin
        fail($sformatf("tile stream stalled with %0d credits", raster_credits));
        tile_jobs.delete();
        tile_busy = 1'b0;
        return;
      end
      @(negedge ts_clk);
    end
  endtask

  // Wait until the rasterizer holds every credit that a free half allows
  task automatic credits_settle(string what);
    int count;
    count = 0;
    while (raster_credits + halves_in_use != 2 && count < 200) begin
      @(negedge ts_clk);
      count++;
    end
    if (raster_credits + halves_in_use != 2) begin
      fail($sformatf("%s: rasterizer holds %0d credits with %0d halves in use", what, raster_credits, halves_in_use));
    end else begin
      wait_link(40);
      note($sformatf("%s: rasterizer holds %0d credits, %0d halves in use", what, raster_credits, halves_in_use));
    end
  endtask

  // ------------------------------------------------------------------
  // Flash, fields and the DAC scoreboard

  typedef struct {
    int               image;
    weight_regs_t     weights;
    logic [3:0][31:0] seeds;
    longint           start_edge;
    longint           window_lo;
    longint           window_hi;
    bit               aborted;
    longint           abort_lo;
    longint           abort_hi;
    int               next_t;
    longint           first_edge;
    bit               holds_half;
    bit               by_flash;
  } field_expect_t;

  field_expect_t expected_fields [$];
  logic [11:0]   last_codes [16];
  bit            codes_known = 1'b0;
  longint        figure_latency = 0;
  longint        figure_field = 0;
  longint        figure_reload = 0;
  longint        codes_checked = 0;
  longint        codes_parked = 0;
  longint        codes_low = 0;
  longint        codes_high = 0;

  function automatic field_expect_t new_field(int image);
    field_expect_t field;
    field.image = image;
    field.weights = weights_now;
    for (int k = 0; k < 4; k++) begin
      field.seeds[k] = partition_seed[k];
    end
    field.start_edge = -1;
    field.window_lo = 0;
    field.window_hi = 0;
    field.aborted = 1'b0;
    field.abort_lo = 0;
    field.abort_hi = 0;
    field.next_t = 0;
    field.first_edge = 0;
    field.holds_half = 1'b1;
    field.by_flash = 1'b0;
    return field;
  endfunction

  function automatic void check_codes(field_expect_t field, longint edge_number);
    int t;
    int b;
    int r;
    t = field.next_t;
    b = t / 128;
    r = t % 128;
    for (int lane = 0; lane < 16; lane++) begin
      int column;
      int pixel;
      int weight;
      int x;
      int code;
      logic [31:0] word;
      column = 16 * b + lane;
      pixel = image_pixel(field.image, r, column);
      weight = stitch_weight(field.weights, column);
      x = blend(pixel, weight);
      word = cal_word(field.seeds[lane / 4], lane, t);
      code = lane_code(word, x);
      if (word[31] || word[30]) begin
        codes_parked++;
      end else if (code == 0) begin
        codes_low++;
      end else if (code == 4095) begin
        codes_high++;
      end
      codes_checked++;
      if (dac_code[lane] != 12'(code)) begin
        fail($sformatf("field %0d read %0d (row %0d column %0d) channel %0d: code %0d, expected %0d (pixel %0d weight %0d x %0d word 0x%08h) at edge F+%0d",
                       field.image, t, r, column, lane, dac_code[lane], code, pixel, weight, x, word,
                       edge_number - field.start_edge));
      end
    end
  endfunction

  function automatic void field_finished(field_expect_t field, longint edge_number, bit complete);
    longint latency;
    latency = field.first_edge - field.start_edge - READ_START;
    if (complete && field.by_flash) begin
      if (latency > figure_latency) begin
        figure_latency = latency;
      end
      if (edge_number - field.first_edge + 1 > figure_field) begin
        figure_field = edge_number - field.first_edge + 1;
      end
      if (edge_number - field.start_edge > figure_reload) begin
        figure_reload = edge_number - field.start_edge;
      end
      note($sformatf("field %0d: 1024 reads on 16 channels match, read to code %0d cycles, flash to last code %0d cycles",
                     field.image, latency, edge_number - field.start_edge));
    end else if (complete) begin
      note($sformatf("field %0d: 1024 reads on 16 channels match", field.image));
    end else begin
      note($sformatf("field %0d stopped after %0d reads, every code before matches", field.image, field.next_t));
    end
    if (complete) begin
      fields_done++;
    end
    if (field.holds_half) begin
      halves_in_use--;
    end
    void'(expected_fields.pop_front());
  endfunction

  function automatic void dac_step(longint m, bit load);
    field_expect_t field;
    longint expected_edge;
    if (expected_fields.size() == 0) begin
      if (load) begin
        fail($sformatf("DAC load at edge %0d with no field started", m));
      end
      return;
    end
    field = expected_fields[0];

    // Free the half at the last read
    if (field.start_edge >= 0 && field.holds_half && m >= field.start_edge + READ_START + FIELD_READS - 1) begin
      field.holds_half = 1'b0;
      halves_in_use--;
    end

    // Register start: find F from the first code
    if (field.start_edge < 0) begin
      if (!load) begin
        if (field.aborted && m > field.abort_hi) begin
          expected_fields[0] = field;
          field_finished(field, m, 1'b0);
        end else if (m > field.window_hi) begin
          fail($sformatf("field %0d started by register gave no code by edge %0d", field.image, m));
          expected_fields[0] = field;
          field_finished(field, m, 1'b0);
        end else begin
          expected_fields[0] = field;
        end
        return;
      end
      if (m < field.window_lo || m > field.window_hi) begin
        fail($sformatf("field %0d started by register: first code at edge %0d, outside %0d to %0d",
                       field.image, m, field.window_lo, field.window_hi));
      end
      field.start_edge = m - CODE_START;
    end

    expected_edge = field.start_edge + CODE_START + field.next_t;
    if (load) begin
      if (field.aborted && m > field.abort_hi) begin
        fail($sformatf("field %0d: codes continue %0d cycles after the reset", field.image, m - field.abort_lo));
      end
      if (m != expected_edge) begin
        fail($sformatf("field %0d: code of read %0d after edge F+%0d, the specification says F+%0d",
                       field.image, field.next_t, m - field.start_edge, CODE_START + field.next_t));
        expected_fields[0] = field;
        field_finished(field, m, 1'b0);
        return;
      end
      if (field.next_t == 0) begin
        field.first_edge = m;
      end
      check_codes(field, m);
      field.next_t++;
      expected_fields[0] = field;
      if (field.next_t == FIELD_READS) begin
        field_finished(field, m, 1'b1);
      end
    end else begin
      if (m >= expected_edge) begin
        if (field.aborted && m >= field.abort_lo) begin
          expected_fields[0] = field;
          field_finished(field, m, 1'b0);
          return;
        end
        fail($sformatf("field %0d: no code for read %0d after edge F+%0d", field.image, field.next_t, m - field.start_edge));
        expected_fields[0] = field;
        field_finished(field, m, 1'b0);
        return;
      end
      if (field.aborted && m > field.abort_hi) begin
        expected_fields[0] = field;
        field_finished(field, m, 1'b0);
        return;
      end
      expected_fields[0] = field;
    end
  endfunction

  longint last_load_edge = 0;

  always @(negedge core_clk) begin
    logic [15:0] loads;
    loads = dac_load;
    if (loads != 16'd0) begin
      last_load_edge = core_edge;
    end
    if (judge) begin
      if (!core_rst_n) begin
        if (loads != 16'd0 && $realtime > core_reset_time) begin
          fail("DAC load high while core_rst_n is low");
        end
        codes_known = 1'b0;
      end else begin
        if (loads != 16'd0 && loads != 16'hFFFF) begin
          fail($sformatf("DAC loads 0x%04h are not all equal", loads));
        end
        dac_step(core_edge, loads != 16'd0);
        if (loads == 16'd0 && codes_known) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (dac_code[lane] != last_codes[lane]) begin
              fail($sformatf("channel %0d code changed from %0d to %0d with load low", lane, last_codes[lane], dac_code[lane]));
            end
          end
        end
        for (int lane = 0; lane < 16; lane++) begin
          last_codes[lane] = dac_code[lane];
        end
        codes_known = 1'b1;
      end
    end
  end

  // Check that each reset acts at once, without waiting for a clock edge.
  // Only after power-on: a reset net that starts low in simulation gives its
  // flops no edge until the first clock.
  always @(negedge core_rst_n) begin
    #(0.5);
    if (judge && !core_rst_n && dac_load != 16'd0) begin
      fail($sformatf("DAC loads 0x%04h 0.5 ns after core_rst_n fell", dac_load));
    end
  end

  always @(negedge ts_rst_n) begin
    #(0.5);
    if (judge && !ts_rst_n && ts_credit) begin
      fail("ts_credit high 0.5 ns after ts_rst_n fell");
    end
  end

  always @(negedge hresetn) begin
    #(0.5);
    if (judge && !hresetn && (!hreadyout || hresp)) begin
      fail($sformatf("hreadyout %0b hresp %0b 0.5 ns after hresetn fell", hreadyout, hresp));
    end
  end

  // Raise flash half a cycle before edge F
  task automatic flash_pulse(output longint start_edge);
    @(negedge core_clk);
    #(1.3);
    start_edge = core_edge + 1;
    flash = 1'b1;
    #(40.0);
    flash = 1'b0;
    #(40.0);
  endtask

  // A flash that must start the oldest full field
  task automatic flash_field(string what);
    field_expect_t field;
    longint start_edge;
    if (full_fields.size() == 0) begin
      fail($sformatf("%s: bench has no full field to flash", what));
      return;
    end
    field = new_field(full_fields.pop_front());
    @(negedge core_clk);
    #(1.3);
    field.start_edge = core_edge + 1;
    field.by_flash = 1'b1;
    expected_fields.push_back(field);
    flash = 1'b1;
    #(40.0);
    flash = 1'b0;
    #(40.0);
    note($sformatf("%s: flash at edge %0d starts field %0d", what, field.start_edge, field.image));
  endtask

  // A flash that must be refused
  task automatic flash_refused(logic [31:0] error_bit, string what, logic [31:0] ignore = 32'd0);
    longint start_edge;
    flash_pulse(start_edge);
    flash_errors_expected++;
    note($sformatf("%s: flash at edge %0d, refused", what, start_edge));
    expect_errors(error_bit, what, ignore);
    expect_flash_errors(what);
  endtask

  // FIELD_START through CTRL; the first code must come within the crossing window
  task automatic register_start_field(logic [31:0] ctrl, string what);
    field_expect_t field;
    if (full_fields.size() == 0) begin
      fail($sformatf("%s: bench has no full field to start", what));
      return;
    end
    field = new_field(full_fields.pop_front());
    field.window_lo = core_edge + CODE_START;
    field.window_hi = core_edge + CODE_START + 120;
    field.start_edge = -1;
    expected_fields.push_back(field);
    reg_write(REG_CTRL, ctrl);
    note($sformatf("%s: CTRL write 0x%0h starts field %0d", what, ctrl, field.image));
  endtask

  task automatic wait_fields_done(string what);
    realtime limit;
    limit = $realtime + 30000.0;
    while (expected_fields.size() > 0) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: field %0d did not finish", what, expected_fields[0].image));
        expected_fields.delete();
        return;
      end
      @(negedge core_clk);
    end
    wait_core(4);
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic void note_core_reset();
    halves_in_use = 0;
    full_fields.delete();
    frame_valid = 1'b0;
    partial_holds_half = 1'b0;
    expected_fields.delete();
    for (int k = 0; k < 4; k++) begin
      partition_seed[k] = -1;
    end
    weights_now = weight_reset();
    flash_errors_expected = 0;
    load_running = 1'b0;
  endfunction

  function automatic void note_link_reset();
    raster_credits = 0;
    halves_in_use = 0;
    full_fields.delete();
    frame_valid = 1'b0;
    partial_holds_half = 1'b0;
    if (expected_fields.size() > 0) begin
      field_expect_t field;
      field = expected_fields[0];
      // Reads made before the reset still reach the DAC; later ones stop within the crossing.
      field.aborted = 1'b1;
      field.abort_lo = core_edge + (CODE_START - READ_START) + 1;
      field.abort_hi = core_edge + 24;
      field.holds_half = 1'b0;
      expected_fields[0] = field;
      while (expected_fields.size() > 1) begin
        void'(expected_fields.pop_back());
      end
    end
  endfunction

  function automatic void note_fabric_reset();
    ahb_flush();
    load_running = 1'b0;
  endfunction

  function automatic void assert_resets(bit core, bit link, bit fabric);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      core_fall_fabric_edge = fabric_edge;
      note_core_reset();
    end
    if (link) begin
      ts_rst_n = 1'b0;
      link_reset_time = $realtime;
      note_link_reset();
    end
    if (fabric) begin
      hresetn = 1'b0;
      fabric_reset_time = $realtime;
      note_fabric_reset();
    end
  endfunction

  function automatic void release_resets(bit core, bit link, bit fabric);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_core_edge = core_edge;
      core_release_link_edge = link_edge;
      core_release_fabric_edge = fabric_edge;
    end
    if (link) begin
      ts_rst_n = 1'b1;
      link_release_edge = link_edge;
    end
    if (fabric) begin
      hresetn = 1'b1;
      fabric_release_edge = fabric_edge;
    end
  endfunction

  // Assert any set of resets for a time, asynchronously
  task automatic pulse_resets(bit core, bit link, bit fabric, real length_ns);
    assert_resets(core, link, fabric);
    #(length_ns);
    release_resets(core, link, fabric);
  endtask

  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_LINK = 1;
  localparam int CLOCK_FABRIC = 2;

  // Resets of at least 100 ns that rise in the middle of a low phase of one
  // clock, clear of its edges, so that the first edges after are exact
  task automatic pulse_resets_aligned(bit core, bit link, bit fabric, int clock_select);
    assert_resets(core, link, fabric);
    #(100.0);
    case (clock_select)
      CLOCK_CORE: @(negedge core_clk);
      CLOCK_LINK: @(negedge ts_clk);
      default:    @(negedge hclk);
    endcase
    #(1.37);
    release_resets(core, link, fabric);
  endtask

  // Accesses at the n-th edge after a reset rose (base is the edge count then)
  task automatic ahb_at_edge(int n, longint base, logic [11:0] addr, bit write, logic [31:0] data, output int id);
    if (fabric_edge >= base + n) begin
      fail($sformatf("bench missed hclk edge %0d after the reset", n));
    end
    while (fabric_edge < base + n - 1) begin
      @(negedge hclk);
    end
    ahb_first_cycle(addr, write, data, id);
  endtask

  task automatic flash_at_edge(int n, longint base);
    if (core_edge >= base + n) begin
      fail($sformatf("bench missed core edge %0d after the reset", n));
    end
    while (core_edge < base + n - 1) begin
      @(negedge core_clk);
    end
    if (core_clk) begin
      @(negedge core_clk);
    end
    #(0.1);
    flash = 1'b1;
    #(40.0);
    flash = 1'b0;
    #(40.0);
  endtask

  task automatic tile_at_edge(int n, longint base, bit frame);
    if (link_edge >= base + n) begin
      fail($sformatf("bench missed ts_clk edge %0d after the reset", n));
    end
    while (link_edge < base + n - 1) begin
      @(negedge ts_clk);
    end
    tile_first_cycle(frame);
  endtask

  // Power-on: every reset low with the clocks running
  // Hold the reset ports high until each synchronizer has seen two edges of its clock, then
  // assert them. A reset net that starts low from a random state gives no falling edge, so
  // flops behind a stopped clock gate would otherwise keep their random state through reset.
  task automatic power_on();
    repeat (3) @(posedge hclk);
    #(1.0);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    hresetn = 1'b0;
    note_core_reset();
    note_link_reset();
    ahb_flush();
    #(60.0);
    judge = 1'b1;
    march_judged = 1'b1;

    // Forget functional writes made before the reset acted
    field_ram_last_data.delete();
    field_ram_last_mask.delete();
    field_ram_last_addr.delete();
    cal_ram_last_data.delete();
    cal_ram_last_addr.delete();
    #(140.0);
    core_rst_n = 1'b1;
    #(7.0);
    ts_rst_n = 1'b1;
    #(11.0);
    hresetn = 1'b1;
    wait_fabric(4);
    note("resets released");
  endtask

  // ------------------------------------------------------------------
  // Calibration load

  task automatic start_load(int partition, string what);
    reg_write(REG_CAL_SEL, partition);
    reg_write(REG_CTRL, CTRL_LOAD_START);
    partition_seed[partition] = -1;
    load_running = 1'b1;
  endtask

  // Queue CAL_DATA writes back to back; optionally wait for them
  task automatic push_cal_words(int partition, int seed, int first, int count, bit wait_done);
    longint target;
    target = cal_data_done + count;
    for (int w = first; w < first + count; w++) begin
      void'(ahb_push(REG_CAL_DATA, 1'b1, cal_word(seed, load_lane(partition, w), load_cycle(w)), 3'd2,
                     1'b1, load_checked, 1'b0, 2'b10));
    end
    if (wait_done) begin
      while (cal_data_done < target && load_running) begin
        @(negedge hclk);
      end
    end
  endtask

  task automatic finish_load(int partition, int seed, string what);
    wait_status(ST_LOAD_ACTIVE | (32'h1 << partition), 32'h1 << partition, 20, {what, ": load done"});
    partition_seed[partition] = seed;
    load_running = 1'b0;
    note($sformatf("%s: partition %0d loaded with pattern %0d", what, partition, seed));
  endtask

  task automatic load_partition(int partition, int seed, string what);
    start_load(partition, what);
    push_cal_words(partition, seed, 0, CAL_WORDS, 1'b1);
    finish_load(partition, seed, what);
  endtask

  task automatic load_all(int seed, string what);
    for (int k = 0; k < 4; k++) begin
      load_partition(k, seed, what);
    end
    wait_status(ST_CAL_VALID | ST_LOAD_ACTIVE, ST_CAL_VALID, 10, {what, ": all partitions valid"});
  endtask

  // ------------------------------------------------------------------
  // Background register traffic

  bit traffic_on = 1'b0;
  bit traffic_checked = 1'b1;
  int traffic_count = 0;

  initial begin
    forever begin
      @(negedge hclk);
      if (traffic_on && hresetn && ahb_queue.size() < 2) begin
        case ($urandom_range(0, 5))
          0: void'(ahb_push(REG_STATUS, 1'b0, 32'd0, 3'd2, 1'b1, traffic_checked, 1'b0, 2'b10));
          1: void'(ahb_push(REG_FIELD_COUNT, 1'b0, 32'd0, 3'd2, 1'b1, traffic_checked, 1'b0, 2'b10));
          2: void'(ahb_push(12'($urandom), 1'($urandom), 32'($urandom), 3'd2, 1'b0, 1'b0, 1'b0, 2'b10));
          3: void'(ahb_push(REG_ID, 1'b0, 32'd0, 3'd2, 1'b1, traffic_checked, 1'b0, 2'b10));
          4: void'(ahb_push(REG_COL_ORIGIN, 1'b0, 32'd0, 3'd2, 1'b1, 1'b0, 1'b0, 2'b00));
          default: void'(ahb_push(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, 1'b1, traffic_checked, 1'b0, 2'b10));
        endcase
        traffic_count++;
        repeat ($urandom_range(0, 6)) @(negedge hclk);
      end
    end
  end

  // Results of transfers that nobody waits for
  initial begin
    forever begin
      wait_fabric(64);
      if (ahb_result_resp.size() > 256) begin
        ahb_result_resp.delete();
        ahb_result_data.delete();
        ahb_result_waits.delete();
        ahb_result_address_edge.delete();
        ahb_result_end_edge.delete();
        ahb_result_shape.delete();
      end
    end
  end

  // ------------------------------------------------------------------
  // Runs

  task automatic finish_run();
    wait_fields_done("end of run");
    wait_core(20);
    march_report("end of run");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s had %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Run helpers

  task automatic wait_fields_received(int count, string what);
    realtime limit;
    limit = $realtime + 400000.0;
    while (full_fields.size() < count) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: only %0d fields received", what, full_fields.size()));
        return;
      end
      @(negedge ts_clk);
    end
    wait_core(30);
  endtask

  task automatic wait_tile_word(int word, string what);
    realtime limit;
    limit = $realtime + 200000.0;
    while (!(tile_busy && tile_index >= word)) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: tile word %0d never sent", what, word));
        return;
      end
      @(negedge ts_clk);
    end
  endtask

  task automatic wait_read(int t, string what);
    realtime limit;
    limit = $realtime + 30000.0;
    while (!(expected_fields.size() > 0 && expected_fields[0].next_t >= t)) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: read %0d never reached the DAC", what, t));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // Put a transfer on the bus now, so that the next hclk edge takes it.
  // Used for an access in the first cycle after a reset ends.
  task automatic ahb_first_cycle(logic [11:0] addr, bit write, logic [31:0] data, output int id);
    if (hclk) begin
      @(negedge hclk);
      #(0.1);
    end else begin
      #(0.01);
    end
    if (address_valid || data_valid || ahb_queue.size() > 0) begin
      fail("first-cycle transfer: the master is not idle");
    end
    address_phase.id = ahb_next_id;
    address_phase.to_dut = 1'b1;
    address_phase.trans = 2'b10;
    address_phase.write = write;
    address_phase.addr = addr;
    address_phase.size = 3'd2;
    address_phase.data = data;
    address_phase.expect_okay = 1'b0;
    address_phase.first_cycle = 1'b1;
    address_phase.address_edge = -1;
    id = ahb_next_id;
    ahb_next_id++;
    address_valid = 1'b1;
    seen_ready = 1'b1;
    drive_address_phase();
  endtask

  // Tile word in the first link cycle after now
  task automatic tile_first_cycle(bit frame);
    tile_pause = 1'b1;
    if (ts_clk) begin
      @(negedge ts_clk);
      #(0.1);
    end else begin
      #(0.01);
    end
    ts_valid = 1'b1;
    ts_frame = frame;
    ts_data = 16'($urandom);
    if (frame) begin
      frame_sent();
    end
    @(negedge ts_clk);
    #(0.1);
    ts_valid = 1'b0;
    ts_frame = 1'b0;
    tile_pause = 1'b0;
  endtask

  task automatic check_irq(bit expected, string what);
    wait_fabric(8);
    if (irq !== expected) begin
      fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Sustained workload, field order and latency

  task automatic run_workload();
    logic [31:0] data;
    note("workload: two fields queue while all four partitions load a different word for every mirror");
    reg_write(REG_COL_ORIGIN, 32'd1000);
    reg_write(REG_RISE, {4'd0, 12'd180, 5'd0, 11'd1010});
    reg_write(REG_FALL, {4'd0, 12'd90, 5'd0, 11'd1120});
    reg_write(REG_IRQ_ENABLE, IRQ_FIELD_DONE);
    send_field(1);
    send_field(2);
    load_all(7, "workload");
    note($sformatf("workload: 16384 CAL_DATA writes took %0d wait states", cal_data_waits));
    wait_fields_received(2, "workload");
    reg_check(REG_STATUS, ST_CAL_VALID | ST_HALF_FULL, 32'hFFF, "workload: two halves full before the first flash");
    send_field(3);
    send_tiles(4, FIELD_WORDS, 1'b1, 1'b1, 10);
    traffic_on = 1'b1;

    // Field 1, with the next field's weights written while it runs
    flash_field("workload field 1");
    wait_core(300);
    reg_check(REG_STATUS, ST_FIELD_ACTIVE, ST_FIELD_ACTIVE | ST_LOAD_ACTIVE | ST_BIST_ACTIVE, "workload: field active");
    reg_write(REG_COL_ORIGIN, 32'd0);
    reg_write(REG_RISE, {4'd0, 12'd16, 5'd0, 11'd0});
    reg_write(REG_FALL, {4'd0, 12'd64, 5'd0, 11'd127});
    flash_refused(ERR_FIELD_BUSY, "workload: flash during field 1");
    wait_fields_done("workload field 1");

    // Field 2 back to back
    flash_field("workload field 2");
    wait_core(100);
    reg_check(REG_STATUS, ST_CAL_VALID | ST_FIELD_ACTIVE | 32'h400 | ST_READ_POINTER, 32'hFFF,
              "workload: field 2 reads half 1");
    reg_write(REG_COL_ORIGIN, 32'd1900);
    reg_write(REG_RISE, {4'd0, 12'd4095, 5'd0, 11'd1950});
    reg_write(REG_FALL, {4'd0, 12'd500, 5'd0, 11'd2000});
    wait_fields_done("workload field 2");

    // Field 3 as soon as it is received
    wait_fields_received(1, "workload field 3");
    flash_field("workload field 3");
    wait_core(100);
    reg_write(REG_COL_ORIGIN, 32'd2000);
    reg_write(REG_RISE, 32'h0FFF_0000);
    reg_write(REG_FALL, 32'h0FFF_07FF);
    wait_fields_done("workload field 3");

    // Field 4 started through CTRL
    wait_fields_received(1, "workload field 4");
    register_start_field(CTRL_FIELD_START, "workload field 4");
    wait_fields_done("workload field 4");
    traffic_on = 1'b0;
    wait_fabric(20);

    flash_refused(ERR_NO_FIELD, "workload: flash with both halves empty");
    reg_check(REG_FIELD_COUNT, 32'd4, 32'hFFFF, "workload: FIELD_COUNT");
    reg_check(REG_IRQ_STATUS, IRQ_FIELD_DONE | IRQ_LOAD_DONE | IRQ_ERROR, 32'hF, "workload: IRQ_STATUS");
    check_irq(1'b1, "workload: FIELD_DONE enabled");
    reg_write(REG_IRQ_STATUS, IRQ_FIELD_DONE);
    check_irq(1'b0, "workload: FIELD_DONE cleared, ERROR not enabled");
    reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF, "workload: idle after four fields");
    credits_settle("workload end");
    note($sformatf("workload: %0d codes checked, %0d parked, %0d clamped at 0, %0d clamped at 4095, %0d background transfers",
                   codes_checked, codes_parked, codes_low, codes_high, traffic_count));
    if (fields_done != 4) begin
      fail($sformatf("workload: %0d fields complete, expected 4", fields_done));
    end
    $display("FIGURE read_to_code_cycles %0d", figure_latency);
    $display("FIGURE field_cycles %0d", figure_field);
    $display("FIGURE reload_cycles %0d", figure_reload);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone in mid-fill and mid-field

  task automatic run_reset_core();
    logic [31:0] data;
    int resp;
    note("reset_core: core reset alone while the receiver fills the second half");
    reg_write(REG_COL_ORIGIN, 32'd5);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    send_field(11);
    send_field(12);
    wait_fields_received(1, "reset_core");
    wait_tile_word(3000, "reset_core");
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 200.0);
      begin
        #(40.0);
        ahb_access(REG_ID, 1'b0, 32'd0, 3'd2, resp, data);
        if (resp != RESP_ERROR) begin
          fail($sformatf("reset_core: read during core reset got response %0d, expected ERROR", resp));
        end
      end
    join
    flash_refused(ERR_NOT_READY, "reset_core: flash right after the core reset");
    wait_tiles_sent(200);
    credits_settle("reset_core: after the core reset in mid-fill");
    expect_errors(32'd0, "reset_core: words after the core reset are discarded without error");
    reg_check(REG_STATUS, 32'd0, 32'hFFF, "reset_core: STATUS after the core reset");
    reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "reset_core: COL_ORIGIN after the core reset");
    reg_check(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "reset_core: IRQ_ENABLE after the core reset");

    note("reset_core: core reset alone in mid-field");
    send_field(13);
    send_field(14);
    load_all(21, "reset_core");
    wait_fields_received(2, "reset_core");
    flash_field("reset_core field 13");
    wait_read(400, "reset_core");
    pulse_resets(1'b1, 1'b0, 1'b0, 150.0);
    flash_refused(ERR_NOT_READY, "reset_core: flash right after the core reset in mid-field");
    credits_settle("reset_core: after the core reset in mid-field");
    reg_check(REG_STATUS, 32'd0, 32'hFFF, "reset_core: STATUS after the core reset in mid-field");
    reg_check(REG_FIELD_COUNT, 32'd0, 32'hFFFF, "reset_core: FIELD_COUNT after the core reset");

    note("reset_core: full fields after reloading the calibration");
    send_field(15);
    send_field(16);
    load_all(22, "reset_core");
    wait_fields_received(2, "reset_core");
    flash_field("reset_core field 15");
    wait_fields_done("reset_core field 15");
    flash_field("reset_core field 16");
    wait_fields_done("reset_core field 16");
    reg_check(REG_FIELD_COUNT, 32'd2, 32'hFFFF, "reset_core: FIELD_COUNT");

    note("reset_core: two core resets close together in mid-fill");
    send_field(17);
    wait_fields_received(1, "reset_core");
    for (int gap = 1; gap <= 3; gap++) begin
      core_resets_close(gap, 16 + 2 * gap);
    end

    note("reset_core: the field received after the last pair of resets goes through");
    load_all(23, "reset_core");
    flash_field("reset_core field 23");
    wait_fields_done("reset_core field 23");
    credits_settle("reset_core: after the last field");
    expect_errors(32'd0, "reset_core: after the last field");
  endtask

  // Two 100 ns core resets, the second starting a number of ts_clk cycles
  // after the first ends, while half 0 is full and the next field fills.
  // The second reset can start before the first one's copy in the link
  // domain has released, so the link's clear must still cover it.
  task automatic core_resets_close(int gap, int image);
    string what;
    what = $sformatf("reset_core: second core reset %0d ts_clk cycles after the first", gap);
    reg_check(REG_STATUS, 32'h200, ST_HALF_FULL | ST_READ_POINTER, {what, ": half 0 full before the resets"});
    send_field(image);
    wait_tile_word(1500 + 1000 * gap, what);
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0);
    #(real'(gap) * link_period);
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0);

    // Flash at the first core edge that takes it, and watch HALF_FULL from the first hclk edge
    fork
      flash_at_edge(3, core_release_core_edge);
      begin
        int id;
        int resp;
        int waits;
        int polls;
        logic [31:0] data;
        ahb_at_edge(3, core_release_fabric_edge, REG_STATUS, 1'b0, 32'd0, id);
        ahb_wait(id, resp, data, waits);
        polls = 1;
        while (polls < 24 && resp == RESP_OKAY && data[10:9] == 2'b00) begin
          ahb_access(REG_STATUS, 1'b0, 32'd0, 3'd2, resp, data);
          polls++;
        end
        if (resp != RESP_OKAY || data[10:9] != 2'b00) begin
          fail($sformatf("%s: STATUS read %0d after the release: response %0d, STATUS 0x%08h, no half may be full",
                         what, polls, resp, data));
        end
      end
    join
    note($sformatf("%s: flash at core edge 3 after the release, HALF_FULL clear in 24 reads", what));
    flash_errors_expected = 1;
    expect_errors(ERR_NOT_READY, {what, ": flash right after the release"});
    expect_flash_errors({what, ": flash right after the release"});

    // Check that neither the full half nor the one being filled survives
    wait_tiles_sent(200);
    credits_settle(what);
    reg_check(REG_STATUS, 32'd0, 32'hFFF, {what, ": no half full after the resets"});
    wait_core(200);
    reg_check(REG_STATUS, 32'd0, 32'hFFF, {what, ": still no half full"});

    // Fill one field and check that it alone is full, in half 0
    send_field(image + 1);
    wait_fields_received(1, what);
    reg_check(REG_STATUS, 32'h200, 32'hFFF, {what, ": only the field received after the resets is full"});
    expect_errors(32'd0, {what, ": words after the resets are discarded without error"});
    credits_settle({what, ": after the next field"});
  endtask

  // ------------------------------------------------------------------
  // Link reset alone in mid-fill and mid-field

  task automatic run_reset_link();
    note("reset_link: link reset alone while the receiver fills the second half");
    send_field(21);
    load_all(31, "reset_link");
    wait_fields_received(1, "reset_link");
    send_field(22);
    wait_tile_word(4000, "reset_link");
    pulse_resets(1'b0, 1'b1, 1'b0, 150.0);
    flash_refused(ERR_NO_FIELD, "reset_link: flash right after the link reset, no field was running");
    wait_tiles_sent(200);
    credits_settle("reset_link: after the link reset in mid-fill");
    expect_errors(32'd0, "reset_link: words during and after the link reset are discarded without error");
    reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF, "reset_link: STATUS after the link reset");

    note("reset_link: link reset alone in mid-field");
    send_field(23);
    send_field(24);
    wait_fields_received(2, "reset_link");
    flash_field("reset_link field 23");
    send_field(25);
    wait_read(600, "reset_link");
    pulse_resets(1'b0, 1'b1, 1'b0, 150.0);
    wait_fields_done("reset_link field 23");
    flash_refused(ERR_NO_FIELD | ERR_FIELD_ABORT, "reset_link: flash after the link reset in mid-field");
    credits_settle("reset_link: after the link reset in mid-field");
    reg_check(REG_STATUS, ST_CAL_VALID, ST_CAL_VALID | ST_FIELD_ACTIVE | ST_READ_POINTER, "reset_link: STATUS after the abort");

    note("reset_link: a full field after the link resets");
    wait_fields_received(1, "reset_link");
    flash_field("reset_link field 25");
    wait_fields_done("reset_link field 25");

    note("reset_link: flash from 2 core cycles before to 4 after a link reset that follows two shown fields");
    for (int offset = -2; offset <= 4; offset++) begin
      flash_after_link_reset(offset, 30 + 2 * offset);
    end

    note("reset_link: a full field after the last flash");
    send_field(40);
    wait_fields_received(1, "reset_link");
    flash_field("reset_link field 40");
    wait_fields_done("reset_link field 40");
    credits_settle("reset_link: after the last field");
  endtask

  // After two fields have been shown, both halves' fill toggles fall at
  // ts_rst_n and pass the core's synchronizers on their own, so for a cycle
  // the core can see a shown half as full. A flash in that window must not
  // bring the old field back. The offset runs from before the assertion
  // because a flash is decided a few edges after F.
  task automatic flash_after_link_reset(int offset, int image);
    string what;
    longint reset_edge;
    longint flash_edge;
    logic [31:0] errors;
    logic [31:0] count;
    what = $sformatf("reset_link: F %0d core cycles from ts_rst_n falling", offset);

    // Show two fields
    send_field(image);
    send_field(image + 1);
    wait_fields_received(1, what);
    flash_field($sformatf("reset_link field %0d", image));
    wait_fields_done(what);
    wait_fields_received(1, what);
    flash_field($sformatf("reset_link field %0d", image + 1));
    wait_fields_done(what);
    reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF & ~ST_READ_POINTER, {what, ": both fields shown"});

    // Assert ts_rst_n just after a falling core edge and raise flash before edge F
    @(negedge core_clk);
    reset_edge = core_edge + ((offset < 0) ? -offset : 0);
    flash_edge = reset_edge + 1 + offset;
    fork
      begin
        wait_core((offset < 0) ? -offset : 0);
        #(0.5);
        pulse_resets(1'b0, 1'b1, 1'b0, 100.0);
      end
      begin
        wait_core((offset > 0) ? offset : 0);
        #(1.3);
        flash = 1'b1;
        #(40.0);
        flash = 1'b0;
        #(40.0);
      end
    join
    note($sformatf("%s: ts_rst_n fell after core edge %0d, flash seen first at edge %0d", what, reset_edge, flash_edge));

    // Check that no code came out and that the flash was refused or its field aborted
    wait_core(60);
    if (last_load_edge > reset_edge) begin
      fail($sformatf("%s: DAC load after edge %0d, no field was running at the reset", what, last_load_edge));
    end
    reg_read(REG_ERROR, errors);
    reg_read(REG_FLASH_ERRORS, count);
    if (errors[7:0] == ERR_NO_FIELD[7:0] && count[15:0] == 16'(flash_errors_expected + 1)) begin
      flash_errors_expected++;
      note($sformatf("%s: flash refused as NO_FIELD", what));
    end else if (errors[7:0] == ERR_FIELD_ABORT[7:0] && count[15:0] == 16'(flash_errors_expected)) begin
      note($sformatf("%s: flash started a field that the reset aborted before its first read", what));
    end else begin
      fail($sformatf("%s: ERROR 0x%02h and FLASH_ERRORS %0d, expected NO_FIELD and %0d, or FIELD_ABORT and %0d",
                     what, errors[7:0], count[15:0], flash_errors_expected + 1, flash_errors_expected));
    end
    reg_write(REG_ERROR, 32'hFF);
    credits_settle(what);
    reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF, {what, ": no half full after the reset"});
  endtask

  // ------------------------------------------------------------------
  // Flash during a calibration load, requests during a field

  task automatic run_cal_flash();
    note("cal_flash: FIELD_START and LOAD_START in one write with no valid calibration");
    send_field(31);
    send_field(32);
    reg_write(REG_CAL_SEL, 32'd0);
    reg_write(REG_CTRL, CTRL_FIELD_START | CTRL_LOAD_START);
    partition_seed[0] = -1;
    load_running = 1'b1;
    flash_errors_expected++;
    expect_errors(ERR_NOT_READY, "cal_flash: the refused field does not block the load");
    expect_flash_errors("cal_flash: the refused field is counted");
    reg_check(REG_STATUS, ST_LOAD_ACTIVE, ST_CAL_VALID | ST_LOAD_ACTIVE | ST_FIELD_ACTIVE | ST_BIST_ACTIVE, "cal_flash: load started");
    push_cal_words(0, 41, 0, CAL_WORDS, 1'b1);
    finish_load(0, 41, "cal_flash");

    note("cal_flash: flash in the middle of the load of partition 2");
    load_partition(1, 41, "cal_flash");
    start_load(2, "cal_flash");
    push_cal_words(2, 41, 0, 2001, 1'b1);
    flash_refused(ERR_NOT_READY, "cal_flash: flash during a load");
    reg_write(REG_CTRL, CTRL_FIELD_START);
    flash_errors_expected++;
    expect_errors(ERR_NOT_READY, "cal_flash: FIELD_START during a load");
    expect_flash_errors("cal_flash: FIELD_START during a load");
    reg_write(REG_CTRL, CTRL_LOAD_START);
    expect_errors(ERR_LOAD_REFUSED, "cal_flash: LOAD_START during a load");
    reg_write(REG_CTRL, CTRL_BIST_START);
    expect_errors(ERR_BIST_REFUSED, "cal_flash: BIST_START during a load");
    reg_check(REG_STATUS, ST_LOAD_ACTIVE | 32'h3, ST_CAL_VALID | ST_LOAD_ACTIVE | ST_BIST_ACTIVE | ST_FIELD_ACTIVE,
              "cal_flash: load still running");
    push_cal_words(2, 41, 2001, CAL_WORDS - 2001, 1'b1);
    finish_load(2, 41, "cal_flash");
    load_partition(3, 41, "cal_flash");
    reg_check(REG_STATUS, ST_CAL_VALID, ST_CAL_VALID | ST_LOAD_ACTIVE, "cal_flash: all partitions valid");
    expect_flash_errors("cal_flash: after the load");

    note("cal_flash: field 31 checks every calibration word; requests during it are refused");
    wait_fields_received(2, "cal_flash");
    flash_field("cal_flash field 31");
    wait_core(200);
    reg_write(REG_CTRL, CTRL_LOAD_START);
    reg_write(REG_CTRL, CTRL_BIST_START);
    reg_write(REG_CAL_DATA, 32'h1234_5678);
    flash_refused(ERR_LOAD_REFUSED | ERR_BIST_REFUSED | ERR_CAL_IDLE | ERR_FIELD_BUSY, "cal_flash: requests during a field");
    reg_write(REG_CTRL, CTRL_FIELD_START);
    flash_errors_expected++;
    expect_errors(ERR_FIELD_BUSY, "cal_flash: FIELD_START during a field");
    expect_flash_errors("cal_flash: FIELD_START during a field");
    reg_check(REG_STATUS, ST_CAL_VALID | ST_FIELD_ACTIVE, ST_CAL_VALID | ST_FIELD_ACTIVE | ST_LOAD_ACTIVE | ST_BIST_ACTIVE,
              "cal_flash: field still active, calibration still valid");
    wait_fields_done("cal_flash field 31");
    flash_field("cal_flash field 32");
    wait_fields_done("cal_flash field 32");

    note("cal_flash: load and BIST requested in one write");
    reg_write(REG_CAL_SEL, 32'd1);
    reg_write(REG_CTRL, CTRL_LOAD_START | CTRL_BIST_START);
    partition_seed[1] = -1;
    load_running = 1'b1;
    expect_errors(ERR_BIST_REFUSED, "cal_flash: BIST loses to a load in the same cycle");
    reg_check(REG_STATUS, ST_LOAD_ACTIVE | 32'hD, ST_CAL_VALID | ST_LOAD_ACTIVE | ST_BIST_ACTIVE, "cal_flash: load granted");
    push_cal_words(1, 41, 0, CAL_WORDS, 1'b1);
    finish_load(1, 41, "cal_flash");

    note("cal_flash: field, load and BIST requested in one write");
    send_field(33);
    wait_fields_received(1, "cal_flash");
    register_start_field(CTRL_FIELD_START | CTRL_LOAD_START | CTRL_BIST_START, "cal_flash field 33");
    expect_errors(ERR_LOAD_REFUSED | ERR_BIST_REFUSED, "cal_flash: load and BIST lose to a field in the same cycle");
    wait_fields_done("cal_flash field 33");
    reg_check(REG_STATUS, ST_CAL_VALID | ST_READ_POINTER, 32'hFFF, "cal_flash: idle at the end, three fields read");
  endtask

  // ------------------------------------------------------------------
  // BIST

  int field_model [2][4];
  int cal_model [4][2];

  // Tell which SRAM each model is from its last functional write
  task automatic identify_models(int seed);
    bit found;
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 4; g++) begin
        field_model[h][g] = -1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        cal_model[k][s] = -1;
      end
    end
    if (field_ram_names.size() != 8 || cal_ram_names.size() != 8) begin
      fail($sformatf("bist: %0d field-buffer and %0d calibration SRAM models, expected 8 and 8",
                     field_ram_names.size(), cal_ram_names.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      logic [31:0] mask;
      int lane;
      int column;
      int half;
      if (!field_ram_last_mask.exists(i)) begin
        fail($sformatf("bist: field-buffer SRAM %s was never written", field_ram_names[i]));
        continue;
      end
      data = field_ram_last_data[i];
      mask = field_ram_last_mask[i];
      lane = 0;
      while (lane < 4 && mask[8 * lane +: 8] == 8'd0) begin
        lane++;
      end
      if (lane > 2 || mask[8 * lane +: 16] != 16'hFFFF || (mask & ~(32'hFFFF << (8 * lane))) != 32'd0) begin
        fail($sformatf("bist: %s written with mask 0x%08h", field_ram_names[i], mask));
        continue;
      end
      column = int'(data[8 * lane +: 7]);
      half = int'(data[8 * lane + 7]);
      if (lane != column % 4) begin
        fail($sformatf("bist: pixel of column %0d written in byte %0d of %s", column, lane, field_ram_names[i]));
      end
      if (field_model[half][(column % 16) / 4] != -1) begin
        fail($sformatf("bist: two SRAMs hold half %0d group %0d", half, (column % 16) / 4));
      end
      field_model[half][(column % 16) / 4] = i;
    end
    for (int i = 0; i < 8; i++) begin
      if (!cal_ram_last_data.exists(i)) begin
        fail($sformatf("bist: calibration SRAM %s was never written", cal_ram_names[i]));
        continue;
      end
      found = 1'b0;
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 2; s++) begin
          int t;
          t = int'(cal_ram_last_addr[i]);
          if (cal_ram_last_data[i] == {cal_word(seed, 4 * k + 2 * s + 1, t), cal_word(seed, 4 * k + 2 * s, t)}) begin
            cal_model[k][s] = i;
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("bist: last write of %s matches no lane pair", cal_ram_names[i]));
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 4; g++) begin
        if (field_model[h][g] == -1) begin
          fail($sformatf("bist: no model holds half %0d group %0d", h, g));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        if (cal_model[k][s] == -1) begin
          fail($sformatf("bist: no model holds partition %0d SRAM %0d", k, s));
        end
      end
    end
    note("bist: every SRAM model identified from its data");
  endtask

  // Report what the SRAM models saw of the march
  function automatic void march_report(string what);
    while (march_errors.size() > 0) begin
      fail($sformatf("%s: %s", what, march_errors.pop_front()));
    end
  endfunction

  task automatic bist_once(bit expect_fail, logic [31:0] expect_result, string what);
    logic [31:0] data;
    logic [31:0] result;
    longint start_edge;
    realtime issue_time;
    int polls;
    start_edge = core_edge;
    march_report({what, ": before BIST"});
    march_arm();
    reg_write(REG_CTRL, CTRL_BIST_START);
    halves_in_use = 0;
    full_fields.delete();
    frame_valid = 1'b0;
    partial_holds_half = 1'b0;
    for (int k = 0; k < 4; k++) begin
      partition_seed[k] = -1;
    end
    credits_forbidden = 1'b1;
    forbidden_credit_time = -1.0;
    issue_time = $realtime;
    reg_read(REG_STATUS, data);
    if (!data[6] || data[7] || data[8]) begin
      fail($sformatf("%s: STATUS 0x%08h right after BIST_START, BIST_ACTIVE alone expected", what, data));
    end
    reg_check(REG_BIST_RESULT, 32'd0, 32'hFFF, {what, ": BIST_RESULT cleared when BIST is granted"});
    polls = 0;
    forever begin
      wait_fabric(16);
      issue_time = $realtime;
      reg_read(REG_STATUS, data);
      if (data[6] && forbidden_credit_time >= 0.0 && forbidden_credit_time < issue_time) begin
        fail($sformatf("%s: credit returned at %0d ns while BIST holds both halves", what, longint'(forbidden_credit_time)));
        forbidden_credit_time = -1.0;
      end
      if (data[7] && !data[6]) begin
        break;
      end

      // Check that the results stay clear until BIST ends
      if (data[6]) begin
        if (data[7] || data[8]) begin
          fail($sformatf("%s: STATUS 0x%08h while BIST is active, BIST_DONE and BIST_FAIL must stay clear", what, data));
        end
        reg_read(REG_BIST_RESULT, result);
        reg_read(REG_STATUS, data);
        if (data[6] && result[11:0] != 12'd0) begin
          fail($sformatf("%s: BIST_RESULT 0x%03h while BIST is active", what, result[11:0]));
        end
        polls++;
      end
      if (core_edge - start_edge > 12500) begin
        fail($sformatf("%s: BIST not done after %0d core cycles", what, core_edge - start_edge));
        break;
      end
    end
    credits_forbidden = 1'b0;
    if (core_edge - start_edge > 12000 + 120) begin
      fail($sformatf("%s: BIST took %0d core cycles", what, core_edge - start_edge));
    end
    if (data[8] != expect_fail) begin
      fail($sformatf("%s: BIST_FAIL %0b, expected %0b", what, data[8], expect_fail));
    end
    if (data[3:0] != 4'd0 || data[10:9] != 2'd0) begin
      fail($sformatf("%s: STATUS 0x%08h after BIST, no valid calibration and no full half expected", what, data));
    end
    reg_check(REG_BIST_RESULT, expect_result, 32'hFFF, what);
    march_disarm();
    march_report(what);
    note($sformatf("%s: done within %0d core cycles, BIST_FAIL %0b, results clear in %0d polls while active, SRAM accesses in March C- order",
                   what, core_edge - start_edge, data[8], polls));
  endtask

  // Put one single-bit fault behind each of the twelve BIST_RESULT bits
  function automatic void arm_result_faults(int set);
    field_fault_bit.delete();
    cal_fault_bit.delete();
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 4; g++) begin
        field_fault_bit[field_model[h][g]] = (9 * (4 * h + g) + 3 + 16 * set) % 32;
      end
    end
    if (set == 0) begin
      cal_fault_bit[cal_model[0][1]] = 7;
      cal_fault_bit[cal_model[1][0]] = 58;
      cal_fault_bit[cal_model[2][0]] = 23;
      cal_fault_bit[cal_model[3][1]] = 44;
    end else begin
      cal_fault_bit[cal_model[0][0]] = 33;
      cal_fault_bit[cal_model[1][1]] = 15;
      cal_fault_bit[cal_model[2][1]] = 62;
      cal_fault_bit[cal_model[3][0]] = 1;
    end
  endfunction

  // Five BIST runs from one call site, to keep the bench small once verilated
  task automatic run_bist();
    string what;
    note("bist: fill half 0 and load the calibration, then start BIST while half 1 fills");
    send_field(1000);
    load_all(51, "bist");
    wait_fields_received(1, "bist");
    send_field(1001);
    wait_tile_word(3000, "bist");
    identify_models(51);
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);

    for (int step = 0; step < 5; step++) begin
      case (step)
        0: begin
          what = "bist: good SRAMs";
        end
        1: begin
          what = "bist: port A writes of half 1 group 2 and of partition 2 SRAM 1 corrupted";
          field_fault_bit[field_model[1][2]] = 13;
          cal_fault_bit[cal_model[2][1]] = 40;
        end
        2: begin
          what = "bist: twelve single-bit faults, ts_rst_n low from before BIST_START until 3 us after";
          arm_result_faults(0);
          assert_resets(1'b0, 1'b1, 1'b0);
          #(200.0);
        end
        3: begin
          what = "bist: twelve other faults, BIST started from the state that the last one left";
          arm_result_faults(1);
        end
        default: begin
          what = "bist: good SRAMs after faulty ones, over stored fields and calibration, ts_rst_n in the middle";
          field_fault_bit.delete();
          cal_fault_bit.delete();
          send_field(1002);
          send_field(1003);
          load_partition(0, 54, "bist");
          load_partition(2, 54, "bist");
          wait_fields_received(2, "bist");
          send_field(1004);
        end
      endcase
      note(what);

      // The field-buffer march waits for the receiver, so the partitions finish first
      fork
        bist_once(step >= 1 && step <= 3, (step == 1) ? 32'h440 : (step >= 2 && step <= 3) ? 32'hFFF : 32'd0, what);
        if (step == 2) begin
          #(3000.0);
          release_resets(1'b0, 1'b1, 1'b0);
        end else if (step == 4) begin
          wait_core(5000);
          #(2.3);
          pulse_resets(1'b0, 1'b1, 1'b0, 150.0);
          note("bist: ts_rst_n pulsed in the middle of BIST");
        end
      join

      if (step == 0) begin
        check_irq(1'b1, "bist: BIST_DONE enabled");
        reg_check(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "bist: IRQ_STATUS.BIST_DONE");
        flash_refused(ERR_NOT_READY, "bist: flash after BIST");
      end
      credits_settle(what);
      if (step == 0) begin
        wait_tiles_sent(200);
        expect_errors(32'd0, "bist: words after BIST are discarded without error");
      end
    end

    note("bist: the field held back during the last BIST goes through after reloading the calibration");
    load_all(52, "bist");
    wait_fields_received(1, "bist");
    flash_field("bist field 1004");
    wait_fields_done("bist field 1004");
    expect_errors(32'd0, "bist: after the field");

    note("bist: core reset alone 0 to 10 core cycles after BIST_START, with the receiver filling");
    for (int offset = 0; offset <= 10; offset++) begin
      bist_core_reset(offset, 1100 + 2 * offset);
    end

    note("bist: core reset right after a failing BIST, then two clean BIST runs");
    arm_result_faults(0);
    bist_once(1'b1, 32'hFFF, "bist: twelve faults before a core reset");
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0);
    wait_fabric(4);
    reg_check(REG_STATUS, 32'd0, 32'hFFF, "bist: STATUS after a core reset that follows BIST");
    reg_check(REG_BIST_RESULT, 32'd0, 32'hFFF, "bist: BIST_RESULT after a core reset that follows BIST");
    field_fault_bit.delete();
    cal_fault_bit.delete();
    for (int run = 0; run < 2; run++) begin
      what = $sformatf("bist: good SRAMs, run %0d after the core reset", run + 1);
      bist_once(1'b0, 32'd0, what);
      credits_settle(what);
    end

    note("bist: a field after the resets, with the calibration reloaded");
    send_field(1130);
    load_all(55, "bist");
    wait_fields_received(1, "bist");
    flash_field("bist field 1130");
    wait_fields_done("bist field 1130");
    credits_settle("bist: after the last field");
    expect_errors(32'd0, "bist: after the last field");
  endtask

  // A core reset alone while BIST stops the receiver. The receiver's
  // acknowledge must not outlive the reset, or the next BIST would start
  // its march before the receiver is held.
  task automatic bist_core_reset(int offset, int image);
    string what;
    int id;
    int resp;
    int waits;
    logic [31:0] data;
    string outcome;
    what = $sformatf("bist: core reset %0d core cycles after BIST_START", offset);

    // Request BIST in the middle of a frame and reset the core during the hold
    send_tiles(image, 3000, 1'b1, 1'b1, 0);
    wait_tile_word(1000, what);
    march_arm();
    id = ahb_push(REG_CTRL, 1'b1, CTRL_BIST_START, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
    do begin
      @(negedge hclk);
      #(0.1);
    end while (!(data_valid && data_phase.id == id));

    // The request leaves at the hclk edge that takes the write data. Two
    // synchronizer stages, the CTRL register and the arbiter put the grant
    // at the fourth core edge after it.
    @(posedge hclk);
    repeat (4 + offset) @(posedge core_clk);
    #(2.3);
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0);
    march_stop();
    ahb_wait(id, resp, data, waits);
    outcome = (resp == RESP_OKAY) ? "OKAY" : "ERROR";
    note($sformatf("%s: CTRL write ended with %s", what, outcome));

    // Check that nothing of the stopped BIST is left
    wait_tiles_sent(100);
    credits_settle(what);
    reg_check(REG_STATUS, 32'd0, 32'hFFF, {what, ": STATUS after the reset"});
    reg_check(REG_BIST_RESULT, 32'd0, 32'hFFF, {what, ": BIST_RESULT after the reset"});
    expect_errors(32'd0, {what, ": after the reset"});

    // Run BIST again, also while a frame arrives
    send_tiles(image + 1, 3000, 1'b1, 1'b1, 0);
    wait_tile_word(1000, what);
    bist_once(1'b0, 32'd0, {what, ", BIST again"});
    wait_tiles_sent(100);
    credits_settle({what, ", after BIST again"});
    expect_errors(32'd0, {what, ", after BIST again"});
  endtask

  // ------------------------------------------------------------------
  // End of a field, complete and aborted by a link reset

  // Flash so that the given core edge is the first to see it high
  task automatic flash_at(longint edge_number, string what);
    if (core_edge >= edge_number - 1) begin
      fail($sformatf("%s: bench missed core edge %0d for the flash", what, edge_number));
      return;
    end
    while (core_edge < edge_number - 1) begin
      @(negedge core_clk);
    end
    #(1.3);
    flash = 1'b1;
    #(40.0);
    flash = 1'b0;
    #(40.0);
  endtask

  // A field, aborted by ts_rst_n after read 600 or complete, and a flash at an
  // offset from the edge after which its last code is out. For an aborted field
  // that edge comes from the abort latency measured on an earlier one.
  task automatic probe_field_end(int image, bit abort, bit probe, int offset, inout longint latency, output bit busy);
    longint reset_edge;
    longint last_edge;
    logic [31:0] data;
    string what;
    string kind;
    string outcome;
    kind = abort ? "aborted field" : "field";
    if (probe) begin
      what = $sformatf("field_abort: flash %0d cycles from the last code of %s %0d", offset, kind, image);
    end else begin
      what = $sformatf("field_abort: %s %0d", kind, image);
    end
    busy = 1'b0;
    send_field(image);
    wait_fields_received(1, what);
    reg_write(REG_IRQ_STATUS, 32'hF);
    flash_field($sformatf("field_abort field %0d", image));
    if (abort) begin
      while (core_edge < expected_fields[0].start_edge + READ_START + 600) begin
        @(negedge core_clk);
      end
      #(2.3);
      reset_edge = core_edge;
      last_edge = reset_edge + latency;
    end else begin
      last_edge = expected_fields[0].start_edge + CODE_START + FIELD_READS - 1;
    end
    fork
      if (abort) begin
        pulse_resets(1'b0, 1'b1, 1'b0, 150.0);
      end
      if (probe) begin
        flash_at(last_edge + offset, what);
      end
    join
    wait_fields_done(what);

    // Check where the last code came out
    if (abort && !probe) begin
      latency = last_load_edge - reset_edge;
      note($sformatf("field_abort: field %0d aborted, last code %0d core cycles after ts_rst_n fell", image, latency));
    end else if (last_load_edge != last_edge) begin
      fail($sformatf("%s: last code after edge %0d, expected %0d", what, last_load_edge, last_edge));
    end

    // Read how the flash was refused: FIELD_BUSY or NO_FIELD
    wait_core(12);
    reg_read(REG_ERROR, data);
    busy = data[1];
    if (probe && data[7:0] != ({abort, 7'd0} | ERR_FIELD_BUSY) && data[7:0] != ({abort, 7'd0} | ERR_NO_FIELD)) begin
      fail($sformatf("%s: ERROR 0x%02h, expected FIELD_BUSY or NO_FIELD, and FIELD_ABORT %0b", what, data[7:0], abort));
    end else if (!probe && data[7:0] != {abort, 7'd0}) begin
      fail($sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, data[7:0], {abort, 7'd0}));
    end
    reg_write(REG_ERROR, 32'hFF);
    if (probe) begin
      flash_errors_expected++;
      outcome = busy ? "FIELD_BUSY" : "NO_FIELD";
      note($sformatf("%s: refused as %s", what, outcome));
    end
    expect_flash_errors(what);

    // Count only complete fields as sent
    reg_read(REG_IRQ_STATUS, data);
    if (data[0] == abort) begin
      fail($sformatf("%s: IRQ_STATUS 0x%0h, FIELD_DONE %0b expected", what, data, !abort));
    end
    reg_check(REG_FIELD_COUNT, fields_done, 32'hFFFF, {what, ": FIELD_COUNT"});
    reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF & ~ST_READ_POINTER, {what, ": STATUS after the field"});
    if (abort) begin
      credits_settle(what);
    end
  endtask

  // The field stays active until its last code has left the DAC ports, aborted
  // or not. The edge at which a flash is judged is not fixed, so the run finds
  // where FIELD_BUSY ends on complete fields, then requires the same of aborted
  // ones. Every field comes from one call site, to keep the bench small.
  task automatic run_field_abort();
    int low;
    int high;
    int offset;
    int aborts;
    bit abort;
    bit busy;
    bit seen_busy;
    bit seen_free;
    longint latency;
    load_all(56, "field_abort");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    note("field_abort: search the last flash offset that complete fields refuse as FIELD_BUSY");
    low = -24;
    high = 8;
    seen_busy = 1'b0;
    seen_free = 1'b0;
    aborts = 0;
    latency = 0;
    for (int image = 200; image < 220; image++) begin

      // Choose the next field: search on complete fields, then three aborted, then a complete one
      abort = 1'b0;
      if (high - low > 1) begin
        offset = low + (high - low) / 2;
      end else if (aborts < 3) begin
        if (aborts == 0) begin
          if (!seen_busy || !seen_free) begin
            fail("field_abort: FIELD_BUSY boundary not found between -24 and 8 cycles from the last code");
          end
          note($sformatf("field_abort: complete fields refuse a flash as FIELD_BUSY up to %0d cycles from the last code", low));
        end
        abort = 1'b1;
        offset = (aborts == 2) ? high : low;
        aborts++;
      end else begin
        offset = high;
      end
      probe_field_end(image, abort, !abort || aborts > 1, offset, latency, busy);

      // Judge the refusal
      if (!abort && high - low > 1) begin
        if (busy) begin
          low = offset;
          seen_busy = 1'b1;
        end else begin
          high = offset;
          seen_free = 1'b1;
        end
      end else if ((abort && aborts == 1) || busy == (offset == low)) begin
        if (!abort) begin
          break;
        end
      end else begin
        fail($sformatf("field_abort: field %0d (aborted %0b) refuses a flash %0d cycles from its last code as %s, unlike the complete fields before",
                       image, abort, offset, busy ? "FIELD_BUSY," : "NO_FIELD,"));
        if (!abort) begin
          break;
        end
      end
    end
    reg_check(REG_FIELD_COUNT, fields_done, 32'hFFFF, "field_abort: FIELD_COUNT at the end");
  endtask

  // ------------------------------------------------------------------
  // Fabric reset alone

  task automatic run_reset_fabric();
    longint base;
    note("reset_fabric: two partitions loaded, fabric reset in the middle of the third");
    send_field(41);
    send_field(42);
    reg_write(REG_COL_ORIGIN, 32'd17);
    reg_write(REG_IRQ_ENABLE, IRQ_LOAD_DONE);
    load_partition(0, 61, "reset_fabric");
    load_partition(1, 61, "reset_fabric");
    check_irq(1'b1, "reset_fabric: LOAD_DONE enabled");
    start_load(2, "reset_fabric");
    base = cal_data_done;
    push_cal_words(2, 61, 0, 2001, 1'b0);
    while (cal_data_done < base + 1001) begin
      @(negedge hclk);
    end
    #(3.0);
    pulse_resets(1'b0, 1'b0, 1'b1, 150.0);
    wait_fabric(8);
    reg_check(REG_STATUS, 32'h3, ST_CAL_VALID | ST_LOAD_ACTIVE | ST_FIELD_ACTIVE | ST_BIST_ACTIVE,
              "reset_fabric: load aborted, partition 2 not valid");
    reg_check(REG_CAL_SEL, 32'd2, 32'hFFFF_FFFF, "reset_fabric: CAL_SEL kept");
    reg_check(REG_COL_ORIGIN, 32'd17, 32'hFFFF_FFFF, "reset_fabric: COL_ORIGIN kept");
    reg_check(REG_IRQ_ENABLE, IRQ_LOAD_DONE, 32'hFFFF_FFFF, "reset_fabric: IRQ_ENABLE kept");
    check_irq(1'b1, "reset_fabric: irq after the fabric reset");
    expect_errors(32'd0, "reset_fabric: no error from the aborted load");

    note("reset_fabric: load restarted; the field checks the pairing of every word");
    load_partition(2, 61, "reset_fabric");
    load_partition(3, 61, "reset_fabric");
    wait_fields_received(2, "reset_fabric");
    flash_field("reset_fabric field 41");
    wait_read(300, "reset_fabric");
    note("reset_fabric: fabric reset alone in mid-field");
    pulse_resets(1'b0, 1'b0, 1'b1, 150.0);
    wait_fields_done("reset_fabric field 41");
    flash_field("reset_fabric field 42");
    wait_fields_done("reset_fabric field 42");
    reg_check(REG_FIELD_COUNT, 32'd2, 32'hFFFF, "reset_fabric: FIELD_COUNT");
  endtask

  // ------------------------------------------------------------------
  // Minimum-length resets, swept across transfers between clocks

  task automatic run_reset_sweep();
    int handover_trials;
    int free_trials;
    handover_trials = 10;
    free_trials = 3;
    if ($value$plusargs("handover_trials=%d", handover_trials)) begin
    end
    if ($value$plusargs("free_trials=%d", free_trials)) begin
    end

    note("reset_sweep: 100 ns resets swept across a register write and a register read");
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 24; k++) begin
        bit core;
        bit fabric;
        bit link;
        bit is_write;
        int step;
        int transfer_id;
        int read_id;
        int transfer_resp;
        int read_resp;
        int waits;
        logic [31:0] transfer_data;
        logic [31:0] data;
        logic [31:0] value0;
        logic [31:0] value1;
        core = (kind != 1);
        fabric = (kind != 0);
        link = (kind == 2);
        is_write = (k % 2 == 0);
        step = k / 2;
        value0 = 32'h100 + k;
        value1 = 32'h200 + k;
        reg_write(REG_COL_ORIGIN, value0);
        transfer_id = ahb_push(REG_COL_ORIGIN, is_write, value1, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
        wait_fabric(step);
        #(real'((5 * k + 7 * kind) % 18) + 1.37);
        pulse_resets(core, link, fabric, 100.0);
        ahb_at_edge(3, fabric ? fabric_release_edge : core_release_fabric_edge, REG_ID, 1'b0, 32'd0, read_id);
        ahb_wait(transfer_id, transfer_resp, transfer_data, waits);
        ahb_wait(read_id, read_resp, data, waits);
        if (read_resp != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("reset_sweep kind %0d step %0d: ID read at hclk edge 3 after the reset: response %0d data 0x%08h",
                         kind, k, read_resp, data));
        end
        if (!core && transfer_resp == RESP_ERROR) begin
          fail($sformatf("reset_sweep kind %0d step %0d: transfer got ERROR with the core domain running", kind, k));
        end
        if (!is_write && transfer_resp == RESP_OKAY && transfer_data != value0) begin
          fail($sformatf("reset_sweep kind %0d step %0d: read across the reset returned 0x%08h with OKAY",
                         kind, k, transfer_data));
        end
        reg_read(REG_COL_ORIGIN, data);
        if (core && data != 32'd0) begin
          fail($sformatf("reset_sweep kind %0d step %0d: COL_ORIGIN 0x%0h after a core reset", kind, k, data));
        end else if (!core && !is_write && data != value0) begin
          fail($sformatf("reset_sweep kind %0d step %0d: COL_ORIGIN 0x%0h after a read and a fabric reset", kind, k, data));
        end else if (!core && is_write && data != value1 && (transfer_resp == RESP_OKAY || data != value0)) begin
          fail($sformatf("reset_sweep kind %0d step %0d: COL_ORIGIN 0x%0h after a fabric reset, write response %0d",
                         kind, k, data, transfer_resp));
        end
        if (!core) begin
          weights_now.origin = data[10:0];
        end
        reg_write(REG_COL_ORIGIN, 32'h300 + k);
        reg_check(REG_COL_ORIGIN, 32'h300 + k, 32'hFFFF_FFFF, "reset_sweep: register write after the reset");
        reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset_sweep: ID after the reset");
        if (link) begin
          credits_settle($sformatf("reset_sweep: all resets at step %0d", k));
        end
      end
      note($sformatf("reset_sweep: register access swept against %s", kind == 0 ? "core reset" : kind == 1 ? "fabric reset" : "all resets"));
    end

    note("reset_sweep: core and link resets swept across the credit return");
    for (int order = 0; order < 2; order++) begin
      for (int j = 0; j < 8; j++) begin
        send_tiles(60, 200, 1'b1, 1'b1, 0);
        wait_tiles_sent(50);
        wait_link(3);
        fork
          pulse_resets(order == 0, order == 1, 1'b0, 100.0);
          begin
            wait_link(j);
            #(real'($urandom_range(0, 9)) + 0.37);
            pulse_resets(order == 1, order == 0, 1'b0, 100.0);
          end
        join
        credits_settle($sformatf("reset_sweep: %s reset then %s reset %0d link cycles later",
                                 order == 0 ? "core" : "link", order == 0 ? "link" : "core", j));
      end
    end

    note("reset_sweep: core or link reset swept across the hand-over of a full half");
    for (int j = 0; j < handover_trials; j++) begin
      bit core;
      longint start_edge;
      core = (j % 2 == 1);
      send_field(70 + j);
      while (full_fields.size() == 0) begin
        @(negedge ts_clk);
      end
      wait_link(j / 2);
      #(real'($urandom_range(0, 9)) + 0.37);
      pulse_resets(core, !core, 1'b0, 100.0);
      if (core) begin
        flash_at_edge(3, core_release_core_edge);
        flash_errors_expected = 1;
        expect_errors(ERR_NOT_READY, "reset_sweep: flash at core edge 3 after the core reset");
        expect_flash_errors("reset_sweep: flash at core edge 3 after the core reset");
      end
      credits_settle($sformatf("reset_sweep: %s reset %0d link cycles after the last word", core ? "core" : "link", j / 2));
      wait_core(30);
      reg_check(REG_STATUS, 32'd0, ST_HALF_FULL | ST_READ_POINTER | ST_FIELD_ACTIVE, "reset_sweep: no full half after the reset");
      wait_core(100);
      reg_check(REG_STATUS, 32'd0, ST_HALF_FULL | ST_READ_POINTER | ST_FIELD_ACTIVE, "reset_sweep: still no full half");
      expect_errors(32'd0, "reset_sweep: no error after the hand-over reset");
    end

    note("reset_sweep: each reset alone and together from random traffic");
    for (int i = 1; i < 8; i++) begin
      bit core;
      bit link;
      bit fabric;
      int id;
      int resp;
      int waits;
      logic [31:0] data;
      longint start_edge;
      core = i[0];
      link = i[1];
      fabric = i[2];
      traffic_checked = 1'b0;
      traffic_on = 1'b1;
      send_tiles(100 + i, FIELD_WORDS, 1'b1, 1'b1, 20);
      if (i % 2 == 1) begin
        start_load(i % 4, "reset_sweep");
        load_checked = 1'b0;
        push_cal_words(i % 4, 73, 0, 800, 1'b0);
        load_checked = 1'b1;
      end
      wait_core($urandom_range(20, 300));
      #(real'($urandom_range(0, 9)) + 0.37);
      traffic_on = 1'b0;
      ahb_drop_queued();
      pulse_resets(core, link, fabric, 100.0);
      fork
        if (core) begin
          flash_at_edge(3, core_release_core_edge);
        end
        if (core || fabric) begin
          while (address_valid || data_valid) begin
            @(negedge hclk);
          end
          if (fabric_edge < (fabric ? fabric_release_edge : core_release_fabric_edge) + 3) begin
            ahb_at_edge(3, fabric ? fabric_release_edge : core_release_fabric_edge, REG_ID, 1'b0, 32'd0, id);
          end else begin
            ahb_first_cycle(REG_ID, 1'b0, 32'd0, id);
          end
          ahb_wait(id, resp, data, waits);
          if (resp != RESP_OKAY || data != ID_VALUE) begin
            fail($sformatf("reset_sweep resets %0d: ID read at hclk edge 3 after the reset, or once the bus is idle: response %0d data 0x%08h",
                           i, resp, data));
          end
        end
      join
      wait_fabric(20);
      traffic_checked = 1'b1;
      wait_tiles_sent(200);
      credits_settle($sformatf("reset_sweep: resets %s%s%s from random traffic", core ? "core " : "", link ? "link " : "", fabric ? "fabric" : ""));
      load_running = 1'b0;
      if (core) begin
        flash_errors_expected = 1;
        reg_check(REG_STATUS, 32'd0, 32'hFFF, "reset_sweep: STATUS after a core reset from traffic");
        reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "reset_sweep: COL_ORIGIN after a core reset from traffic");
        expect_flash_errors("reset_sweep: flash in the first cycle after the core reset");
        expect_errors(ERR_NOT_READY, "reset_sweep: after a core reset from traffic", ERR_CAL_IDLE);
      end else begin
        reg_read(REG_STATUS, data);
        if (data[6:4] != 3'd0 || int'(data[9]) + int'(data[10]) != full_fields.size()) begin
          fail($sformatf("reset_sweep: STATUS 0x%08h after resets from traffic, %0d full halves expected", data, full_fields.size()));
        end
        expect_errors(32'd0, "reset_sweep: after resets from traffic", ERR_CAL_IDLE);
      end
      reg_write(REG_FLASH_ERRORS, 32'd0);
      flash_errors_expected = 0;
    end

    note("reset_sweep: link reset swept across the release of a half at the end of a field");
    load_all(71, "reset_sweep");
    for (int j = 0; j < free_trials; j++) begin
      longint start_edge;
      send_field(90 + j);
      wait_fields_received(1, "reset_sweep");
      flash_field($sformatf("reset_sweep field %0d", 90 + j));
      start_edge = expected_fields[0].start_edge;
      while (core_edge < start_edge + READ_START + FIELD_READS - 2 + j) begin
        @(negedge core_clk);
      end
      #(real'($urandom_range(0, 4)));
      pulse_resets(1'b0, 1'b1, 1'b0, 100.0);
      wait_fields_done("reset_sweep");
      credits_settle($sformatf("reset_sweep: link reset %0d cycles after the last read", j - 1));
      reg_check(REG_STATUS, ST_CAL_VALID, 32'hFFF & ~ST_READ_POINTER, "reset_sweep: STATUS after the reset");
      expect_errors(32'd0, "reset_sweep: after the link reset at the end of a field", ERR_FIELD_ABORT);
    end

    note("reset_sweep: a full field after the sweep");
    send_field(99);
    wait_fields_received(1, "reset_sweep");
    flash_field("reset_sweep field 99");
    wait_fields_done("reset_sweep field 99");
  endtask

  // ------------------------------------------------------------------
  // An access at the first edge after each reset ends, and one edge before

  task automatic run_first_cycle();
    int id;
    int resp;
    int waits;
    logic [31:0] data;
    int held;

    note("first_cycle: AHB transfers at the first three hclk edges after hresetn rises");
    reg_write(REG_COL_ORIGIN, 32'h0AA);
    for (int n = 1; n <= 3; n++) begin
      pulse_resets_aligned(1'b0, 1'b0, 1'b1, CLOCK_FABRIC);
      ahb_at_edge(n, fabric_release_edge, REG_ID, 1'b0, 32'd0, id);
      ahb_wait(id, resp, data, waits);
      if (n < 3 && (resp != RESP_OKAY || data != 32'd0 || waits != 0)) begin
        fail($sformatf("first_cycle: ID read at hclk edge %0d after hresetn: response %0d data 0x%08h %0d wait states, expected OKAY, 0 and none",
                       n, resp, data, waits));
      end
      if (n == 3 && (resp != RESP_OKAY || data != ID_VALUE)) begin
        fail($sformatf("first_cycle: ID read at hclk edge 3 after hresetn: response %0d data 0x%08h", resp, data));
      end
      pulse_resets_aligned(1'b0, 1'b0, 1'b1, CLOCK_FABRIC);
      ahb_at_edge(n, fabric_release_edge, REG_COL_ORIGIN, 1'b1, 32'h100 + n, id);
      ahb_wait(id, resp, data, waits);
      if (resp != RESP_OKAY || (n < 3 && waits != 0)) begin
        fail($sformatf("first_cycle: write at hclk edge %0d after hresetn: response %0d, %0d wait states", n, resp, waits));
      end
      wait_fabric(4);
      reg_check(REG_COL_ORIGIN, (n < 3) ? 32'h0AA : 32'h103, 32'hFFFF_FFFF,
                $sformatf("first_cycle: write at hclk edge %0d after hresetn", n));
    end
    weights_now.origin = 11'h103;

    note("first_cycle: AHB read at the first three hclk edges after core_rst_n rises");
    for (int n = 1; n <= 3; n++) begin
      pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_FABRIC);
      ahb_at_edge(n, core_release_fabric_edge, REG_ID, 1'b0, 32'd0, id);
      ahb_wait(id, resp, data, waits);
      if (n < 3 && resp != RESP_ERROR) begin
        fail($sformatf("first_cycle: ID read at hclk edge %0d after core_rst_n: response %0d, expected ERROR", n, resp));
      end
      if (n == 3 && (resp != RESP_OKAY || data != ID_VALUE)) begin
        fail($sformatf("first_cycle: ID read at hclk edge 3 after core_rst_n: response %0d data 0x%08h", resp, data));
      end
    end
    pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_FABRIC);
    ahb_at_edge(3, core_release_fabric_edge, REG_COL_ORIGIN, 1'b1, 32'h155, id);
    ahb_wait(id, resp, data, waits);
    if (resp != RESP_OKAY) begin
      fail($sformatf("first_cycle: write at hclk edge 3 after core_rst_n: response %0d", resp));
    end else begin
      weights_now.origin = 11'h155;
    end
    reg_check(REG_COL_ORIGIN, 32'h155, 32'hFFFF_FFFF, "first_cycle: write at hclk edge 3 after core_rst_n");

    note("first_cycle: flash high through the third core edge after core_rst_n counts");
    fork
      pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_CORE);
      begin
        #(50.0);
        flash = 1'b1;
      end
    join
    while (core_edge < core_release_core_edge + 4) begin
      @(negedge core_clk);
    end
    flash = 1'b0;
    #(40.0);
    flash_errors_expected = 1;
    expect_errors(ERR_NOT_READY, "first_cycle: flash high when the core domain leaves reset");
    expect_flash_errors("first_cycle: flash high when the core domain leaves reset");

    note("first_cycle: flash that falls before the third core edge is not seen");
    fork
      pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_CORE);
      begin
        #(50.0);
        flash = 1'b1;
      end
    join
    while (core_edge < core_release_core_edge + 2) begin
      @(negedge core_clk);
    end
    flash = 1'b0;
    #(40.0);
    flash_errors_expected = 0;
    expect_errors(32'd0, "first_cycle: flash low again before the third core edge");
    expect_flash_errors("first_cycle: flash low again before the third core edge");

    note("first_cycle: flash rising just before the third core edge");
    pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_CORE);
    flash_at_edge(3, core_release_core_edge);
    flash_errors_expected = 1;
    expect_errors(ERR_NOT_READY, "first_cycle: flash at core edge 3 after core_rst_n");
    expect_flash_errors("first_cycle: flash at core edge 3 after core_rst_n");

    note("first_cycle: frame strobes without credit at the second and third ts_clk edges after ts_rst_n");
    credits_settle("first_cycle: before the link resets");
    pulse_resets_aligned(1'b0, 1'b1, 1'b0, CLOCK_LINK);
    held = frames_ignored;
    tile_at_edge(2, link_release_edge, 1'b1);
    if (frames_ignored != held + 1) begin
      fail("first_cycle: bench did not send the frame strobe inside the link reset window");
    end
    expect_errors(32'd0, "first_cycle: frame strobe at ts_clk edge 2 after ts_rst_n is not seen");
    credits_settle("first_cycle: after the first link reset");
    pulse_resets_aligned(1'b0, 1'b1, 1'b0, CLOCK_LINK);
    held = frames_without_credit;
    tile_at_edge(3, link_release_edge, 1'b1);
    if (frames_without_credit == held + 1) begin
      expect_errors(ERR_LINK, "first_cycle: frame strobe without credit at ts_clk edge 3 after ts_rst_n");
    end else begin
      fail("first_cycle: the rasterizer already held a credit at ts_clk edge 3 after ts_rst_n");
    end
    credits_settle("first_cycle: after the second link reset");

    note("first_cycle: frame strobes with a credit at the second and third ts_clk edges after core_rst_n");
    pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_LINK);
    send_field_at(52, core_release_link_edge + 2);
    wait_tiles_sent(200);
    if (frames_held != 1) begin
      fail("first_cycle: bench did not send the frame strobe inside the core reset window");
    end
    credits_settle("first_cycle: credit spent by a frame strobe inside the core reset window");
    reg_check(REG_STATUS, 32'd0, ST_HALF_FULL, "first_cycle: field discarded inside the core reset window");
    expect_errors(32'd0, "first_cycle: field discarded inside the core reset window");
    pulse_resets_aligned(1'b1, 1'b0, 1'b0, CLOCK_LINK);
    send_field_at(53, core_release_link_edge + 3);
    wait_fields_received(1, "first_cycle");
    reg_check(REG_STATUS, 32'h200, ST_HALF_FULL | ST_READ_POINTER, "first_cycle: field with its strobe at ts_clk edge 3 fills half 0");
    expect_errors(32'd0, "first_cycle: field after the core reset");

    note("first_cycle: all resets together, then each port at its first edge");
    pulse_resets_aligned(1'b1, 1'b1, 1'b1, CLOCK_FABRIC);
    fork
      begin
        ahb_at_edge(3, fabric_release_edge, REG_ID, 1'b0, 32'd0, id);
        ahb_wait(id, resp, data, waits);
        if (resp != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("first_cycle: ID read at hclk edge 3 after all resets: response %0d data 0x%08h", resp, data));
        end
      end
      flash_at_edge(3, core_release_core_edge);
      tile_at_edge(3, link_release_edge, 1'b1);
    join
    flash_errors_expected = 1;
    expect_errors(ERR_NOT_READY | ERR_LINK, "first_cycle: flash and frame strobe at their first edges after all resets");
    expect_flash_errors("first_cycle: after all resets");
    credits_settle("first_cycle: after all resets");

    note("first_cycle: flash during a core reset and a frame strobe during a link reset are not seen");
    reg_write(REG_FLASH_ERRORS, 32'd0);
    fork
      pulse_resets(1'b1, 1'b1, 1'b0, 300.0);
      begin
        longint ignored_edge;
        #(50.0);
        flash_pulse(ignored_edge);
        tile_pause = 1'b1;
        @(negedge ts_clk);
        ts_valid = 1'b1;
        ts_frame = 1'b1;
        @(negedge ts_clk);
        ts_frame = 1'b0;
        repeat (4) @(negedge ts_clk);
        ts_valid = 1'b0;
        tile_pause = 1'b0;
      end
    join
    credits_settle("first_cycle: after the resets with traffic");
    flash_errors_expected = 0;
    expect_flash_errors("first_cycle: flash during the core reset");
    expect_errors(32'd0, "first_cycle: flash and frame strobe during resets");
    reg_check(REG_STATUS, 32'd0, 32'hFFF, "first_cycle: nothing filled during the resets");
  endtask

  // ------------------------------------------------------------------
  // Register map, access types and responses

  task automatic rw_check(logic [11:0] addr, logic [31:0] mask, string name);
    logic [31:0] patterns [4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_A5A5;
    patterns[2] = 32'h5A5A_5A5A;
    patterns[3] = 32'h0000_0000;
    for (int i = 0; i < 4; i++) begin
      reg_write(addr, patterns[i]);
      reg_check(addr, patterns[i] & mask, 32'hFFFF_FFFF, {"registers: ", name});
    end
  endtask

  task automatic expect_response(logic [11:0] addr, bit write, logic [31:0] data, logic [2:0] size, int expected, string what);
    int resp;
    logic [31:0] rdata;
    ahb_access(addr, write, data, size, resp, rdata);
    if (resp != expected) begin
      fail($sformatf("%s: %s of 0x%03h size %0d got response %0d, expected %0d", what, write ? "write" : "read",
                     addr, size, resp, expected));
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [6];
    longint flash_edge;
    logic [31:0] data;
    int id;
    int resp;
    int waits;
    unmapped[0] = 12'h038;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h820;
    unmapped[5] = 12'hFFC;

    note("registers: reset values");
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "registers: ID");
    reg_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "registers: CTRL");
    reg_check(REG_CAL_SEL, 32'd0, 32'hFFFF_FFFF, "registers: CAL_SEL");
    reg_check(REG_CAL_DATA, 32'd0, 32'hFFFF_FFFF, "registers: CAL_DATA");
    reg_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: STATUS");
    reg_check(REG_BIST_RESULT, 32'd0, 32'hFFFF_FFFF, "registers: BIST_RESULT");
    reg_check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, "registers: ERROR");
    reg_check(REG_FLASH_ERRORS, 32'd0, 32'hFFFF_FFFF, "registers: FLASH_ERRORS");
    reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "registers: COL_ORIGIN");
    reg_check(REG_RISE, RISE_RESET, 32'hFFFF_FFFF, "registers: RISE");
    reg_check(REG_FALL, FALL_RESET, 32'hFFFF_FFFF, "registers: FALL");
    reg_check(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "registers: IRQ_ENABLE");
    reg_check(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: IRQ_STATUS");
    reg_check(REG_FIELD_COUNT, 32'd0, 32'hFFFF_FFFF, "registers: FIELD_COUNT");
    for (int i = 0; i < 6; i++) begin
      reg_check(unmapped[i], 32'd0, 32'hFFFF_FFFF, "registers: unmapped address");
    end
    check_irq(1'b0, "registers: irq after reset");

    note("registers: read-write fields, read-only and write-only registers, unmapped writes");
    rw_check(REG_CAL_SEL, 32'h3, "CAL_SEL");
    rw_check(REG_COL_ORIGIN, 32'h7FF, "COL_ORIGIN");
    rw_check(REG_RISE, 32'h0FFF_07FF, "RISE");
    rw_check(REG_FALL, 32'h0FFF_07FF, "FALL");
    rw_check(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    reg_write(REG_RISE, RISE_RESET);
    reg_write(REG_FALL, FALL_RESET);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(REG_FIELD_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    for (int i = 0; i < 6; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "registers: ID is read-only");
    reg_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: STATUS is read-only");
    reg_check(REG_BIST_RESULT, 32'd0, 32'hFFFF_FFFF, "registers: BIST_RESULT is read-only");
    reg_check(REG_FIELD_COUNT, 32'd0, 32'hFFFF_FFFF, "registers: FIELD_COUNT is read-only");
    reg_check(REG_CAL_SEL, 32'd0, 32'hFFFF_FFFF, "registers: CAL_SEL after unmapped writes");
    reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "registers: COL_ORIGIN after unmapped writes");
    reg_check(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "registers: IRQ_ENABLE after unmapped writes");
    reg_check(REG_RISE, RISE_RESET, 32'hFFFF_FFFF, "registers: RISE after unmapped writes");
    reg_check(REG_FALL, FALL_RESET, 32'hFFFF_FFFF, "registers: FALL after unmapped writes");
    for (int i = 0; i < 6; i++) begin
      reg_check(unmapped[i], 32'd0, 32'hFFFF_FFFF, "registers: unmapped address after a write");
    end
    expect_errors(32'd0, "registers: CTRL write of zeros and unmapped writes");

    note("registers: ERROR responses for byte, halfword, doubleword and unaligned transfers");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      expect_response(REG_COL_ORIGIN, 1'b1, 32'h155, 3'(size), RESP_ERROR, "registers: size");
      expect_response(REG_COL_ORIGIN, 1'b0, 32'd0, 3'(size), RESP_ERROR, "registers: size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(REG_COL_ORIGIN + 12'(offset), 1'b1, 32'h2AA, 3'd2, RESP_ERROR, "registers: unaligned");
      expect_response(REG_ID + 12'(offset), 1'b0, 32'd0, 3'd2, RESP_ERROR, "registers: unaligned");
    end
    expect_response(12'h201, 1'b0, 32'd0, 3'd0, RESP_ERROR, "registers: byte read of an unmapped address");
    expect_response(REG_CAL_DATA, 1'b1, 32'h1, 3'd1, RESP_ERROR, "registers: halfword CAL_DATA write");
    reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "registers: COL_ORIGIN after refused writes");
    expect_errors(32'd0, "registers: refused transfers set no ERROR bit");

    note("registers: IDLE and BUSY transfers, and transfers to another slave with wait states");
    void'(ahb_push(REG_COL_ORIGIN, 1'b1, 32'h111, 3'd2, 1'b1, 1'b0, 1'b0, 2'b00));
    void'(ahb_push(REG_COL_ORIGIN, 1'b1, 32'h122, 3'd2, 1'b1, 1'b0, 1'b0, 2'b01));
    void'(ahb_push(REG_COL_ORIGIN, 1'b1, 32'h133, 3'd2, 1'b0, 1'b0, 1'b0, 2'b10));
    void'(ahb_push(REG_COL_ORIGIN, 1'b1, 32'h0AB, 3'd2, 1'b1, 1'b1, 1'b0, 2'b10));
    void'(ahb_push(REG_COL_ORIGIN, 1'b1, 32'h144, 3'd2, 1'b0, 1'b0, 1'b0, 2'b10));
    void'(ahb_push(REG_CAL_SEL, 1'b1, 32'h2, 3'd2, 1'b1, 1'b1, 1'b0, 2'b10));
    void'(ahb_push(REG_COL_ORIGIN, 1'b0, 32'h0, 3'd2, 1'b0, 1'b0, 1'b0, 2'b10));
    void'(ahb_push(REG_ID, 1'b0, 32'h0, 3'd2, 1'b1, 1'b1, 1'b0, 2'b11));
    wait_fabric(60);
    reg_check(REG_COL_ORIGIN, 32'h0AB, 32'hFFFF_FFFF, "registers: only the selected NONSEQ write lands");
    reg_check(REG_CAL_SEL, 32'h2, 32'hFFFF_FFFF, "registers: write after another slave's wait states");
    reg_write(REG_COL_ORIGIN, 32'd0);
    reg_write(REG_CAL_SEL, 32'd0);

    note("registers: refused starts, FLASH_ERRORS and CAL_IDLE");
    flash_refused(ERR_NOT_READY, "registers: flash with no calibration");
    reg_write(REG_CTRL, CTRL_FIELD_START);
    flash_errors_expected++;
    expect_errors(ERR_NOT_READY, "registers: FIELD_START with no calibration");
    expect_flash_errors("registers: FIELD_START with no calibration");
    reg_write(REG_FLASH_ERRORS, 32'h0000_1234);
    flash_errors_expected = 0;
    expect_flash_errors("registers: FLASH_ERRORS cleared by a write");
    reg_write(REG_CAL_DATA, 32'hDEAD_BEEF);
    expect_errors(ERR_CAL_IDLE, "registers: CAL_DATA with no load");

    note("registers: write-one-to-clear and irq");
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_check(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: IRQ_STATUS cleared");
    reg_write(REG_CAL_DATA, 32'hDEAD_BEEF);
    flash_pulse(flash_edge);
    flash_errors_expected++;
    wait_core(12);
    reg_check(REG_ERROR, ERR_CAL_IDLE | ERR_NOT_READY, 32'hFFFF_FFFF, "registers: two ERROR bits");
    reg_check(REG_IRQ_STATUS, IRQ_ERROR, 32'hFFFF_FFFF, "registers: IRQ_STATUS.ERROR");
    check_irq(1'b0, "registers: ERROR not enabled");
    reg_write(REG_ERROR, 32'd0);
    reg_write(REG_ERROR, 32'hFFFF_FF00 | ERR_LINK);
    reg_check(REG_ERROR, ERR_CAL_IDLE | ERR_NOT_READY, 32'hFFFF_FFFF, "registers: ERROR after writing zeros and clear bits");
    reg_write(REG_ERROR, ERR_NOT_READY);
    reg_check(REG_ERROR, ERR_CAL_IDLE, 32'hFFFF_FFFF, "registers: ERROR after clearing NOT_READY");
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
    check_irq(1'b1, "registers: ERROR enabled");
    reg_write(REG_IRQ_STATUS, 32'd0);
    check_irq(1'b1, "registers: IRQ_STATUS written with zeros");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    check_irq(1'b0, "registers: IRQ_STATUS.ERROR cleared");
    reg_write(REG_CAL_DATA, 32'hDEAD_BEEF);
    wait_core(12);
    reg_check(REG_IRQ_STATUS, IRQ_ERROR, 32'hFFFF_FFFF, "registers: IRQ_STATUS.ERROR set again by a repeated ERROR bit");
    check_irq(1'b1, "registers: ERROR set again");
    reg_write(REG_ERROR, 32'hFF);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'd0);
    check_irq(1'b0, "registers: all cleared");

    note("registers: a refused flash swept across a FLASH_ERRORS clear");
    for (int k = 0; k < 12; k++) begin
      realtime done_time;
      realtime flash_time;
      longint start_edge;
      logic [31:0] count;
      reg_write(REG_FLASH_ERRORS, 32'd0);
      fork
        begin
          reg_write(REG_FLASH_ERRORS, 32'd0);
          done_time = $realtime;
        end
        begin
          wait_core(k);
          flash_time = $realtime;
          flash_pulse(start_edge);
        end
      join
      wait_core(12);
      reg_read(REG_FLASH_ERRORS, count);
      if (count > 1) begin
        fail($sformatf("registers: FLASH_ERRORS %0d after one refused flash", count));
      end
      if (flash_time > done_time + 10.0 * core_period && count != 1) begin
        fail("registers: refused flash after the clear completed is not counted");
      end
    end
    reg_write(REG_FLASH_ERRORS, 32'd0);
    reg_write(REG_ERROR, 32'hFF);
    flash_errors_expected = 0;

    note("registers: calibration load of one partition");
    reg_write(REG_IRQ_ENABLE, IRQ_LOAD_DONE);
    reg_write(REG_IRQ_STATUS, 32'hF);
    start_load(1, "registers");
    reg_check(REG_STATUS, ST_LOAD_ACTIVE, 32'hFFF, "registers: LOAD_ACTIVE");
    reg_write(REG_CAL_SEL, 32'd2);
    reg_check(REG_CAL_SEL, 32'd2, 32'hFFFF_FFFF, "registers: CAL_SEL written during a load");
    reg_write(REG_CTRL, CTRL_LOAD_START);
    reg_write(REG_CTRL, CTRL_BIST_START);
    flash_refused(ERR_LOAD_REFUSED | ERR_BIST_REFUSED | ERR_NOT_READY, "registers: requests during a load");
    push_cal_words(1, 91, 0, CAL_WORDS, 1'b1);
    finish_load(1, 91, "registers");
    reg_check(REG_STATUS, 32'h2, 32'hFFF, "registers: partition 1 valid");
    reg_check(REG_IRQ_STATUS, IRQ_LOAD_DONE | IRQ_ERROR, 32'hFFFF_FFFF, "registers: LOAD_DONE");
    check_irq(1'b1, "registers: LOAD_DONE enabled");
    reg_write(REG_CAL_DATA, 32'h1);
    expect_errors(ERR_CAL_IDLE, "registers: CAL_DATA after the 4,096th word");
    reg_check(REG_STATUS, 32'h2, 32'hFFF, "registers: partition 1 still valid");

    note("registers: transfers during a core reset");
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 800.0);
      begin
        #(60.0);
        expect_response(REG_ID, 1'b0, 32'd0, 3'd2, RESP_ERROR, "registers: during core reset");
        expect_response(REG_COL_ORIGIN, 1'b1, 32'h7, 3'd2, RESP_ERROR, "registers: during core reset");
        expect_response(REG_CAL_DATA, 1'b1, 32'h7, 3'd2, RESP_ERROR, "registers: during core reset");
        expect_response(12'h100, 1'b0, 32'd0, 3'd2, RESP_ERROR, "registers: during core reset");
        expect_response(REG_STATUS, 1'b0, 32'd0, 3'd0, RESP_ERROR, "registers: during core reset");
      end
    join
    wait_fabric(8);
    reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, "registers: COL_ORIGIN after the core reset");
    reg_check(REG_CAL_SEL, 32'd0, 32'hFFFF_FFFF, "registers: CAL_SEL after the core reset");
    reg_check(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: IRQ_STATUS after the core reset");
    reg_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "registers: STATUS after the core reset");
    check_irq(1'b0, "registers: irq after the core reset");

    note("registers: core reset swept across a register read");
    for (int k = 0; k < 48; k++) begin
      bit waiting;
      bit started;
      logic [31:0] value;
      waiting = 1'b0;
      started = 1'b0;
      value = 32'h400 + k;
      reg_write(REG_COL_ORIGIN, value);
      id = ahb_push(REG_COL_ORIGIN, 1'b0, 32'd0, 3'd2, 1'b1, 1'b0, 1'b0, 2'b10);
      #(20.37 + 2.3 * real'(k));
      if (data_valid && data_phase.id == id && !hreadyout) begin
        started = 1'b1;
        fork
          pulse_resets(1'b1, 1'b0, 1'b0, 100.0);
          begin
            // The fabric's copy asserts at the second hclk edge after the fall
            @(posedge hclk);
            @(negedge hclk);
            waiting = data_valid && data_phase.id == id && !hreadyout;
          end
        join
      end
      ahb_wait(id, resp, data, waits);
      if (waiting && resp != RESP_ERROR) begin
        fail($sformatf("registers: read still waiting at the second hclk edge of a core reset got response %0d, data 0x%08h",
                       resp, data));
      end
      if (resp == RESP_OKAY && data != value) begin
        fail($sformatf("registers: read of COL_ORIGIN (0x%03h) across a core reset ended OKAY with 0x%08h", value, data));
      end
      if (started) begin
        weights_now = weight_reset();
        wait_fabric(10);
      end
      if (trace_ahb) begin
        note($sformatf("registers: sweep %0d started %0b waiting %0b response %0d data 0x%08h", k, started, waiting, resp, data));
      end
    end
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "registers: ID after the core resets");
  endtask

  // ------------------------------------------------------------------
  // Link protocol errors

  task automatic run_link_errors();
    note("link_errors: frame strobe before the 8,192nd word");
    send_tiles(82, 5000, 1'b1, 1'b1, 0);
    send_field(83);
    send_field(84);
    load_all(81, "link_errors");
    wait_fields_received(2, "link_errors");
    if (early_frames != 1) begin
      fail("link_errors: the bench sent no early frame strobe");
    end
    expect_errors(ERR_LINK, "link_errors: frame strobe before the 8,192nd word");
    reg_check(REG_STATUS, ST_CAL_VALID | ST_HALF_FULL, 32'hFFF, "link_errors: two halves full");

    note("link_errors: words after the 8,192nd");
    send_tiles(-1, 40, 1'b0, 1'b0, 0);
    wait_tiles_sent(10);
    expect_errors(ERR_LINK, "link_errors: words after the 8,192nd");

    note("link_errors: frame strobe without a credit");
    send_tiles(85, FIELD_WORDS, 1'b1, 1'b0, 0);
    wait_tiles_sent(200);
    if (frames_without_credit != 1) begin
      fail("link_errors: the bench sent no frame without credit");
    end
    expect_errors(ERR_LINK, "link_errors: frame strobe without a credit");
    reg_check(REG_STATUS, ST_CAL_VALID | ST_HALF_FULL, 32'hFFF, "link_errors: still two halves full");

    note("link_errors: the two stored fields are intact and in order");
    flash_field("link_errors field 83");
    wait_fields_done("link_errors field 83");
    flash_field("link_errors field 84");
    wait_fields_done("link_errors field 84");
    flash_refused(ERR_NO_FIELD, "link_errors: the discarded field never fills a half");
    credits_settle("link_errors: after the errors");
    send_field(86);
    wait_fields_received(1, "link_errors");
    flash_field("link_errors field 86");
    wait_fields_done("link_errors field 86");
  endtask

  // ------------------------------------------------------------------
  // CAL_DATA writes around a core reset

  localparam int CAL_RESTART_CYCLE = 4;

  function automatic string response_name(int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  function automatic string edge_name(longint offset);
    if (offset == 0) begin
      return "A";
    end
    return (offset > 0) ? $sformatf("A+%0d", offset) : $sformatf("A-%0d", -offset);
  endfunction

  // Give hreadyout and hresp at edges A + 1 onwards for a write that has
  // the given wait states, then OKAY or the two ERROR cycles
  function automatic string cal_write_shape(longint waits, bit error);
    string shape;
    shape = "";
    for (longint edge_index = 0; edge_index < waits; edge_index++) begin
      shape = {shape, "00 "};
    end
    return error ? {shape, "01 11"} : {shape, "10"};
  endfunction

  // Judge a CAL_DATA write whose address phase ended at edge A. The fabric's
  // copy of core_rst_n shows a fall after edge F from edge F + 3, and a rise
  // after edge R up to edge R + 2. A write that meets the copy in reset at A
  // is not taken. With room it is taken at A. With a full FIFO the edge at
  // which room appears is not seen at the ports, so the edge that took the
  // write is found from the end of its response. An ERROR that ends two edges
  // after the copy shows the reset looks the same whether the write was still
  // waiting there or was taken one edge before.
  function automatic void judge_cal_write(string what, int resp, longint address_edge, longint end_edge, string shape,
                                          bit room, longint restart_edge, longint fall_edge, longint release_edge,
                                          output string outcome);
    bit error;
    bit expect_error;
    bit copy_in_reset;
    longint shown_edge;
    longint take_edge;
    longint waits;
    string expected;
    string seen;
    string fell;

    outcome = "no response";
    if (resp == RESP_ABORTED) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    error = (resp == RESP_ERROR);
    seen = $sformatf("%s ended at edge %s, hreadyout and hresp %s at edges A+1 to %s", response_name(resp),
                     edge_name(end_edge - address_edge), shape, edge_name(end_edge - address_edge));
    shown_edge = fall_edge + 3;
    fell = $sformatf("core_rst_n fell in the cycle ending at edge %s", edge_name(fall_edge + 1 - address_edge));
    copy_in_reset = address_edge >= shown_edge && (release_edge < fall_edge || address_edge <= release_edge + 2);

    // Refused while the copy shows the reset
    if (copy_in_reset) begin
      outcome = "not taken, ERROR";
      expected = cal_write_shape(0, 1'b1);
      if (!error || shape != expected) begin
        fail($sformatf("%s: %s; %s and its copy shows the reset at edge A, so the write must end ERROR at edge A+2, with %s",
                       what, seen, fell, expected));
      end
      return;
    end

    // Taken at edge A with room
    if (room) begin
      take_edge = address_edge;
      expect_error = fall_edge < take_edge;
      outcome = $sformatf("taken at edge A, %s", response_name(resp));
      expected = cal_write_shape(1, expect_error);
      if (error != expect_error || shape != expected) begin
        fail($sformatf("%s: %s; %s, so a write taken at edge A must end %s at edge %s, with %s", what, seen, fell,
                       response_name(expect_error ? RESP_ERROR : RESP_OKAY), expect_error ? "A+3" : "A+2", expected));
      end
      return;
    end

    // Still waiting when the copy shows the reset
    if (error && end_edge == shown_edge + 2) begin
      outcome = $sformatf("not taken before edge %s, ERROR", edge_name(shown_edge - address_edge));
      expected = cal_write_shape(shown_edge - address_edge, 1'b1);
      if (shape != expected) begin
        fail($sformatf("%s: %s; %s, so a write still waiting at edge %s must end ERROR at edge %s, with %s", what, seen,
                       fell, edge_name(shown_edge - address_edge), edge_name(shown_edge + 2 - address_edge), expected));
      end
      return;
    end

    // Taken at an edge found from the end of the response
    take_edge = end_edge - (error ? 3 : 2);
    outcome = $sformatf("taken at edge %s, %s", edge_name(take_edge - address_edge), response_name(resp));
    if (take_edge < address_edge) begin
      fail($sformatf("%s: %s, expected the end at edge %s or later", what, seen, error ? "A+3" : "A+2"));
      return;
    end
    if (take_edge >= shown_edge) begin
      fail($sformatf("%s: %s; %s, so a write still waiting at edge %s is never taken and must end ERROR at edge %s", what,
                     seen, fell, edge_name(shown_edge - address_edge), edge_name(shown_edge + 2 - address_edge)));
      return;
    end
    if (take_edge <= restart_edge) begin
      fail($sformatf("%s: %s, so taken at edge %s, but the full FIFO could not drain before edge %s", what, seen,
                     edge_name(take_edge - address_edge), edge_name(restart_edge + 1 - address_edge)));
      return;
    end
    expect_error = fall_edge < take_edge;
    waits = take_edge - address_edge + 1;
    expected = cal_write_shape(waits, expect_error);
    if (error != expect_error || shape != expected) begin
      fail($sformatf("%s: %s; %s, so a write taken at edge %s must end %s at edge %s, with %s", what, seen, fell,
                     edge_name(take_edge - address_edge), response_name(expect_error ? RESP_ERROR : RESP_OKAY),
                     edge_name(take_edge - address_edge + (expect_error ? 3 : 2)), expected));
    end
  endfunction

  // One CAL_DATA write with its address phase ending at hclk edge A, and a
  // 100 ns core reset that falls 1 ns before or after edge A + offset. With
  // the FIFO full, the core clock is held so that the loader cannot drain it.
  // The clock runs again at the fall, because every clock must run during a
  // reset, or from wait cycle CAL_RESTART_CYCLE + 1 if the reset falls later,
  // so that room also appears on its own.
  task automatic cal_reset_trial(int trial, bit full, int offset, bit after, inout int errors, inout int okays);
    string what;
    string fill;
    string side;
    string result;
    string filler;
    string target;
    int partition;
    int ids [8];
    int id;
    int resp;
    int waits;
    int access;
    int access_edge;
    logic [31:0] rdata;
    logic [31:0] value;
    longint address_edge;
    longint end_edge;
    string outcome;
    longint edge_a;
    longint base;
    bit filler_wrong;
    string shape;
    longint restart_edge;

    partition = trial % 4;
    fill = full ? "full" : "with room";
    side = after ? "after" : "before";
    what = $sformatf("cal_reset: FIFO %s, core_rst_n falls 1 ns %s edge %s", fill, side, edge_name(offset));
    start_load(partition, what);
    wait_fabric(10);

    // Fill the FIFO while the core clock is held
    if (full) begin
      core_clock_held = 1'b1;
      #(core_period);
      for (int i = 0; i < 8; i++) begin
        ids[i] = ahb_push(REG_CAL_DATA, 1'b1, cal_word(trial, load_lane(partition, i), load_cycle(i)), 3'd2,
                          1'b1, 1'b0, 1'b0, 2'b10);
      end
      filler = "";
      filler_wrong = 1'b0;
      for (int i = 0; i < 8; i++) begin
        ahb_wait_edges(ids[i], resp, rdata, waits, address_edge, end_edge);
        filler = {filler, $sformatf(" %s/%0d", response_name(resp), end_edge - address_edge - 1)};
        if (resp != RESP_OKAY || end_edge - address_edge != 2) begin
          filler_wrong = 1'b1;
        end
      end
      if (filler_wrong) begin
        fail($sformatf("%s: eight writes into the empty FIFO ended with response/wait states%s, expected OKAY/1 each",
                       what, filler));
      end
    end

    // Put the write on the bus for edge A and drop core_rst_n around it
    @(negedge hclk);
    base = fabric_edge;
    edge_a = base + 8;
    restart_edge = base;
    fork
      ahb_at_edge(8, base, REG_CAL_DATA, 1'b1, cal_word(trial, load_lane(partition, 8), load_cycle(8)), id);
      begin
        while (fabric_edge < edge_a + offset - 1) begin
          @(negedge hclk);
        end
        #(fabric_period / 2.0 + (after ? 1.0 : -1.0));
        if (core_clock_held) begin
          restart_edge = fabric_edge;
        end
        core_clock_held = 1'b0;
        pulse_resets(1'b1, 1'b0, 1'b0, 100.0);
      end
      if (full && offset > CAL_RESTART_CYCLE) begin
        while (fabric_edge < edge_a + CAL_RESTART_CYCLE) begin
          @(negedge hclk);
        end
        restart_edge = fabric_edge;
        core_clock_held = 1'b0;
      end
    join

    // Judge the write, which must have ended before the first cycle after the reset
    access = trial % 4;
    access_edge = (access < 2) ? 3 : 2;
    while (fabric_edge < core_release_fabric_edge + access_edge - 1) begin
      @(negedge hclk);
    end
    #(0.01);
    if (!ahb_result_resp.exists(id)) begin
      fail($sformatf("%s: write still waiting at hclk edge %0d after core_rst_n rose", what, access_edge - 1));
      ahb_wait_shape(id, resp, rdata, waits, address_edge, end_edge, shape);
      judge_cal_write(what, resp, address_edge, end_edge, shape, !full, restart_edge, core_fall_fabric_edge,
                      core_release_fabric_edge, outcome);
      wait_fabric(10);
      return;
    end
    ahb_wait_shape(id, resp, rdata, waits, address_edge, end_edge, shape);
    if (address_edge != edge_a) begin
      fail($sformatf("%s: bench put the write on edge %s", what, edge_name(address_edge - edge_a)));
    end
    judge_cal_write(what, resp, address_edge, end_edge, shape, !full, restart_edge, core_fall_fabric_edge,
                    core_release_fabric_edge, outcome);
    if (resp == RESP_ERROR) begin
      errors++;
    end else if (resp == RESP_OKAY) begin
      okays++;
    end
    result = $sformatf("%s: %s", what, outcome);

    // Access the bus at hclk edge 2 or 3 after the reset, where the table puts its end
    value = 32'h500 + trial;
    if (access == 0 || access == 2) begin
      ahb_first_cycle(REG_CAL_DATA, 1'b1, value, id);
    end else begin
      ahb_first_cycle(REG_COL_ORIGIN, 1'b1, value, id);
    end
    ahb_wait_shape(id, resp, rdata, waits, address_edge, end_edge, shape);
    if (address_edge != core_release_fabric_edge + access_edge) begin
      fail($sformatf("%s: bench put the access on hclk edge %0d after the reset", what, address_edge - core_release_fabric_edge));
    end
    case (access)
      0: begin
        if (resp != RESP_OKAY || end_edge - address_edge != 2) begin
          fail($sformatf("%s: CAL_DATA write at hclk edge 3 after the reset: %s with %0d wait states, expected OKAY with 1",
                         what, response_name(resp), end_edge - address_edge - 1));
        end
        expect_errors(ERR_CAL_IDLE, {what, ": CAL_DATA write at hclk edge 3 after the reset, no load active"});
      end
      1: begin
        if (resp != RESP_OKAY) begin
          fail($sformatf("%s: COL_ORIGIN write at hclk edge 3 after the reset: %s", what, response_name(resp)));
        end else begin
          shadow_write(REG_COL_ORIGIN, value);
        end
        reg_check(REG_COL_ORIGIN, value, 32'hFFFF_FFFF, {what, ": COL_ORIGIN written at hclk edge 3 after the reset"});
      end
      2: begin
        judge_cal_write({what, ": CAL_DATA write at hclk edge 2 after the reset"}, resp, address_edge, end_edge, shape,
                        1'b1, restart_edge, core_fall_fabric_edge, core_release_fabric_edge, outcome);
        expect_errors(32'd0, {what, ": CAL_DATA write at hclk edge 2 after the reset"});
      end
      default: begin
        if (resp != RESP_ERROR) begin
          fail($sformatf("%s: COL_ORIGIN write at hclk edge 2 after the reset: %s, expected ERROR", what, response_name(resp)));
        end
        reg_check(REG_COL_ORIGIN, 32'd0, 32'hFFFF_FFFF, {what, ": COL_ORIGIN write at hclk edge 2 after the reset"});
      end
    endcase
    reg_check(REG_STATUS, 32'd0, 32'hFFF, {what, ": STATUS after the reset"});
    target = (access == 0 || access == 2) ? "CAL_DATA" : "COL_ORIGIN";
    note($sformatf("%s; %s write at hclk edge %0d after the reset, %s", result, target, access_edge, response_name(resp)));
  endtask

  // Ten writes from word first with the core clock held: eight fill the
  // FIFO, and the ninth waits until the clock has run again
  task automatic cal_stall(int partition, int seed, int first, int hold, string what);
    int ids [10];
    int resp;
    int waits;
    int count;
    logic [31:0] rdata;
    longint address_edge;
    longint end_edge;
    longint ninth_edge;
    longint restart_edge;
    string filler;
    bit filler_wrong;
    bit waiting;
    wait_fabric(10);
    core_clock_held = 1'b1;
    #(core_period);
    for (int i = 0; i < 10; i++) begin
      ids[i] = ahb_push(REG_CAL_DATA, 1'b1, cal_word(seed, load_lane(partition, first + i), load_cycle(first + i)), 3'd2,
                        1'b1, 1'b0, 1'b0, 2'b10);
    end

    // Release the clock a number of cycles into the ninth write's wait
    count = 0;
    while (!(data_valid && data_phase.id == ids[8]) && count < 100) begin
      @(negedge hclk);
      count++;
    end
    if (count == 100) begin
      fail($sformatf("%s: word %0d never reached its data phase", what, first + 8));
    end
    ninth_edge = data_phase.address_edge;
    while (fabric_edge < ninth_edge + hold) begin
      @(negedge hclk);
    end
    #(0.01);
    waiting = data_valid && data_phase.id == ids[8];
    restart_edge = fabric_edge;
    core_clock_held = 1'b0;
    if (!waiting) begin
      fail($sformatf("%s: word %0d, the ninth into a FIFO that cannot drain, is not waiting %0d cycles after its address phase",
                     what, first + 8, hold));
    end

    // Check that every write ends OKAY, the ninth only after the clock runs again
    filler = "";
    filler_wrong = 1'b0;
    for (int i = 0; i < 10; i++) begin
      ahb_wait_edges(ids[i], resp, rdata, waits, address_edge, end_edge);
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: word %0d got %s", what, first + i, response_name(resp)));
      end
      if (i < 8) begin
        filler = {filler, $sformatf(" %0d", end_edge - address_edge - 1)};
        filler_wrong = filler_wrong || (end_edge - address_edge != 2);
      end
      if (i == 7 && filler_wrong) begin
        fail($sformatf("%s: words %0d to %0d into a FIFO with room had%s wait states, expected 1 each", what, first, first + 7,
                       filler));
      end
      if (i == 8 && end_edge - 2 <= restart_edge) begin
        fail($sformatf("%s: word %0d taken at edge A+%0d, before the core clock ran again after edge A+%0d", what, first + i,
                       end_edge - 2 - address_edge, restart_edge - address_edge));
      end
      if (i == 8) begin
        note($sformatf("%s: words %0d to %0d with the core clock held, word %0d waited %0d cycles, taken %0d edges after the clock ran again",
                       what, first, first + 7, first + 8, waits, end_edge - 2 - restart_edge));
      end
    end
  endtask

  task automatic load_with_stalls(int partition, int seed, int first_stall, int first_hold, int second_stall, int second_hold);
    string what;
    what = $sformatf("cal_reset: load of partition %0d", partition);
    start_load(partition, what);
    push_cal_words(partition, seed, 0, first_stall, 1'b1);
    cal_stall(partition, seed, first_stall, first_hold, what);
    push_cal_words(partition, seed, first_stall + 10, second_stall - first_stall - 10, 1'b1);
    cal_stall(partition, seed, second_stall, second_hold, what);
    push_cal_words(partition, seed, second_stall + 10, CAL_WORDS - second_stall - 10, 1'b1);
    finish_load(partition, seed, what);
  endtask

  task automatic run_cal_reset();
    int trial;
    int errors;
    int okays;
    trial = 0;
    errors = 0;
    okays = 0;
    note("cal_reset: core reset in each cycle around a CAL_DATA write that waits, the core clock held so the FIFO stays full");
    for (int offset = -1; offset <= CAL_RESTART_CYCLE + 10; offset++) begin
      for (int after = 0; after < 2; after++) begin
        cal_reset_trial(trial, 1'b1, offset, after != 0, errors, okays);
        trial++;
      end
    end
    if (errors == 0 || okays == 0) begin
      fail($sformatf("cal_reset: %0d ERROR and %0d OKAY, the sweep did not cross the edge that took the write", errors, okays));
    end

    note("cal_reset: core reset in each cycle around a CAL_DATA write into a FIFO with room");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int after = 0; after < 2; after++) begin
        cal_reset_trial(trial, 1'b0, offset, after != 0, errors, okays);
        trial++;
      end
    end

    note("cal_reset: four loads stopped twice each with a full FIFO; a field checks every word");
    send_field(301);
    load_with_stalls(0, 81, 0, 1, 2044, 6);
    load_with_stalls(1, 81, 1, 3, 4086, 12);
    load_with_stalls(2, 81, 1001, 2, 3000, 9);
    load_with_stalls(3, 81, 2043, 5, 4086, 1);
    wait_status(ST_CAL_VALID | ST_LOAD_ACTIVE, ST_CAL_VALID, 10, "cal_reset: all partitions valid");
    expect_errors(32'd0, "cal_reset: no word dropped after the loads");
    wait_fields_received(1, "cal_reset");
    flash_field("cal_reset field 301");
    wait_fields_done("cal_reset field 301");
  endtask


  initial begin
    int watchdog_us;
    int fault_model;
    weights_now = weight_reset();

    // Arm an SRAM fault from the start, to see the checks fail
    if ($value$plusargs("fault_field_ram=%d", fault_model)) begin
      field_fault_bit[fault_model] = 5;
    end
    if ($value$plusargs("fault_cal_ram=%d", fault_model)) begin
      cal_fault_bit[fault_model] = 37;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_us = 5000;
    if ($value$plusargs("max_failures=%d", failure_limit)) begin
    end
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us passed", watchdog_us));
        $finish;
      end
    join_none
    note($sformatf("run %s, core clock %0.3f ns, link %0.3f ns, fabric %0.3f ns, POLY_W %0d",
                   test_name, core_period, link_period, fabric_period, POLY_W));
    power_on();
    case (test_name)
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_link":   run_reset_link();
      "cal_flash":    run_cal_flash();
      "bist":         run_bist();
      "field_abort":  run_field_abort();
      "reset_fabric": run_reset_fabric();
      "reset_sweep":  run_reset_sweep();
      "first_cycle":  run_first_cycle();
      "registers":    run_registers();
      "link_errors":  run_link_errors();
      "cal_reset":    run_cal_reset();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
