// AHB-Lite slave

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,

  // AHB-Lite
  input  logic        hsel,
  input  logic        hready,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ are served alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register bridge
  output logic        bridge_request,
  output logic [3:0]  bridge_index,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,

  // calibration FIFO
  output logic        fifo_write,
  output logic [31:0] fifo_wdata,
  input  logic [3:0]  fifo_level
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WRITE_CAPTURE,
    REGISTER_WAIT,
    FIFO_WAIT,
    CAL_TAKEN,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  typedef enum logic [1:0] {
    KIND_LOCAL,
    KIND_CAL_WRITE,
    KIND_READ,
    KIND_WRITE
  } kind_t;

  localparam logic [3:0] CAL_DATA_INDEX = 4'd3;
  localparam logic [3:0] LAST_INDEX     = 4'd13;

  state_t      state;
  state_t      next_state;
  kind_t       kind;
  kind_t       transfer_kind;
  kind_t       dispatch_kind;
  logic [3:0]  index;
  logic [3:0]  transfer_index;
  logic [1:0]  settle;
  logic        settled;
  logic        pending;
  logic        next_pending;
  logic        next_ready;
  logic        next_resp;
  logic [31:0] next_rdata;
  logic        accepting;
  logic        transfer;
  logic        aligned;
  logic        mapped;
  logic        room;
  logic        dispatch;
  logic        error_start;
  logic        ready;
  logic        response;
  logic        register_end;
  logic        next_register_end;
  logic        withdraw;

  // Decode the address phase
  assign accepting      = (state == IDLE) || (state == ERROR_SECOND);
  assign transfer       = hsel && hready && htrans[1] && accepting;
  assign aligned        = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign transfer_index = haddr[5:2];
  assign mapped         = (haddr[11:6] == 6'd0) && (transfer_index <= LAST_INDEX);

  always_comb begin
    if (!mapped) begin
      transfer_kind = KIND_LOCAL;
    end else if (transfer_index == CAL_DATA_INDEX && hwrite) begin
      transfer_kind = KIND_CAL_WRITE;
    end else if (transfer_index == CAL_DATA_INDEX) begin
      transfer_kind = KIND_LOCAL;
    end else if (hwrite) begin
      transfer_kind = KIND_WRITE;
    end else begin
      transfer_kind = KIND_READ;
    end
  end

  // Wait out the core reset copy after the fabric reset
  // The copy reads "core in reset" for two cycles after the fabric reset
  // releases. A transfer taken then waits instead of getting ERROR.
  assign settled = settle[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Count the word still in its data phase as stored
  assign room = ({1'b0, fifo_level} + {4'd0, pending}) < 5'd8;

  // Start a transfer once the core state is known
  assign dispatch = settled && core_alive && ((transfer && aligned) || (state == SETTLE));

  always_comb begin
    if (state == SETTLE) begin
      dispatch_kind = kind;
    end else begin
      dispatch_kind = transfer_kind;
    end
  end

  // Hand held attributes to the bridge
  assign bridge_index = accepting ? transfer_index : index;
  assign bridge_write = !accepting && (kind == KIND_WRITE);
  assign bridge_wdata = hwdata;

  // Write calibration words at the end of their data phase
  assign fifo_write = pending;
  assign fifo_wdata = hwdata;

  // Withdraw a response that a core reset overtook
  // The response is registered one edge before the master samples it. When
  // the core reset copy asserts at that edge, the cycle becomes the first
  // cycle of an ERROR response instead of passing an OKAY. A calibration word
  // is answered two edges after the edge that took it, so a core reset that
  // fell before that edge has reached the copy by then.
  assign withdraw  = register_end && !core_alive;
  assign hreadyout = ready && !withdraw;
  assign hresp     = response || withdraw;

  // Sequence each transfer
  always_comb begin
    next_state        = state;
    next_ready        = ready;
    next_resp         = response;
    next_pending      = 1'b0;
    next_rdata        = hrdata;
    next_register_end = 1'b0;
    bridge_request    = 1'b0;
    error_start       = 1'b0;

    case (state)
      IDLE, ERROR_SECOND: begin
        next_state = IDLE;
        next_ready = 1'b1;
        next_resp  = 1'b0;
        if (transfer) begin
          next_rdata = 32'd0;
          if (!aligned) begin
            error_start = 1'b1;
          end else if (!settled) begin
            next_state = SETTLE;
            next_ready = 1'b0;
          end else if (!core_alive) begin
            error_start = 1'b1;
          end
        end
      end

      SETTLE: begin
        if (settled && !core_alive) begin
          error_start = 1'b1;
        end
      end

      WRITE_CAPTURE: begin
        if (!core_alive) begin
          error_start = 1'b1;
        end else begin
          bridge_request = 1'b1;
          next_state     = REGISTER_WAIT;
        end
      end

      REGISTER_WAIT: begin
        if (!core_alive) begin
          error_start = 1'b1;
        end else if (bridge_done) begin
          next_state        = IDLE;
          next_ready        = 1'b1;
          next_rdata        = (kind == KIND_READ) ? bridge_rdata : 32'd0;
          next_register_end = 1'b1;
        end
      end

      FIFO_WAIT: begin
        if (!core_alive) begin
          error_start = 1'b1;
        end else if (room) begin
          next_state   = CAL_TAKEN;
          next_pending = 1'b1;
        end
      end

      CAL_TAKEN: begin
        next_state        = IDLE;
        next_ready        = 1'b1;
        next_register_end = 1'b1;
      end

      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
        next_ready = 1'b1;
        next_resp  = 1'b1;
      end

      default: begin
        next_state = IDLE;
        next_ready = 1'b1;
        next_resp  = 1'b0;
      end
    endcase

    if (dispatch) begin
      case (dispatch_kind)
        KIND_LOCAL: begin
          next_state = IDLE;
          next_ready = 1'b1;
        end
        KIND_CAL_WRITE: begin
          if (room) begin
            next_state   = CAL_TAKEN;
            next_ready   = 1'b0;
            next_pending = 1'b1;
          end else begin
            next_state = FIFO_WAIT;
            next_ready = 1'b0;
          end
        end
        KIND_READ: begin
          bridge_request = 1'b1;
          next_state     = REGISTER_WAIT;
          next_ready     = 1'b0;
        end
        default: begin
          // Write data is on hwdata only in the data phase
          if (state == SETTLE) begin
            bridge_request = 1'b1;
            next_state     = REGISTER_WAIT;
          end else begin
            next_state = WRITE_CAPTURE;
          end
          next_ready = 1'b0;
        end
      endcase
    end

    if (error_start) begin
      next_state = ERROR_FIRST;
      next_ready = 1'b0;
      next_resp  = 1'b1;
    end

    if (withdraw) begin
      next_state = ERROR_SECOND;
      next_ready = 1'b1;
      next_resp  = 1'b1;
      next_rdata = 32'd0;
    end
  end

  // Register state and outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ready        <= 1'b1;
      response     <= 1'b0;
      hrdata       <= 32'd0;
      pending      <= 1'b0;
      register_end <= 1'b0;
      kind         <= KIND_LOCAL;
      index        <= 4'd0;
    end else begin
      state        <= next_state;
      ready        <= next_ready;
      response     <= next_resp;
      hrdata       <= next_rdata;
      pending      <= next_pending;
      register_end <= next_register_end;
      if (transfer) begin
        kind  <= transfer_kind;
        index <= transfer_index;
      end
    end
  end

endmodule
