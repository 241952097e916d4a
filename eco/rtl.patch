--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -53,7 +53,7 @@
   } kind_t;
 
   localparam logic [3:0] CAL_DATA_INDEX = 4'd3;
-  localparam logic [3:0] LAST_INDEX     = 4'd13;
+  localparam logic [3:0] LAST_INDEX     = 4'd14;
 
   state_t      state;
   state_t      next_state;
--- a/rtl/cal_fifo.sv
+++ b/rtl/cal_fifo.sv
@@ -42,14 +42,11 @@
     .gated_clk   (storage_clk)
   );
 
-  always_ff @(posedge storage_clk or negedge write_rst_n) begin
-    if (!write_rst_n) begin
-      for (int i = 0; i < DEPTH; i++) begin
-        storage[i] <= 32'd0;
-      end
-    end else begin
-      storage[write_pointer[2:0]] <= write_data;
-    end
+  // Keep the words out of the fabric reset
+  // The core reads a stored word until its copy of the fabric reset clears
+  // the read side, two or three core edges after hresetn falls.
+  always_ff @(posedge storage_clk) begin
+    storage[write_pointer[2:0]] <= write_data;
   end
 
   // Advance the write pointer
--- a/rtl/code_output.sv
+++ b/rtl/code_output.sv
@@ -4,6 +4,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        field_go,
+  input  logic [3:0]  park,
   input  logic        cd_strobe,
   input  logic [47:0] cd_code,
   output logic [3:0]  dac_load,
@@ -14,6 +16,8 @@
   logic        output_clk;
   logic        capture_strobe;
   logic [47:0] capture_code;
+  logic [3:0]  park_field;
+  logic [47:0] parked_code;
 
   // Gate the code registers with the strobe ahead of them
   clock_gate u_capture_gate (
@@ -47,6 +51,22 @@
     end
   end
 
+  // Copy the park flags when a field starts
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      park_field <= '0;
+    end else if (field_go) begin
+      park_field <= park;
+    end
+  end
+
+  // Hold a parked channel's mirrors flat
+  always_comb begin
+    for (int channel = 0; channel < 4; channel++) begin
+      parked_code[12*channel +: 12] = park_field[channel] ? 12'd2048 : capture_code[12*channel +: 12];
+    end
+  end
+
   // Drive the DAC channels (E11)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -60,7 +80,7 @@
     if (!rst_n) begin
       dac_code <= '0;
     end else begin
-      dac_code <= capture_code;
+      dac_code <= parked_code;
     end
   end
 
--- a/rtl/control_unit.sv
+++ b/rtl/control_unit.sv
@@ -41,6 +41,7 @@
   output logic [11:0] rise_slope,
   output logic [10:0] fall_end,
   output logic [11:0] fall_slope,
+  output logic [15:0] channel_park,
   input  logic        field_active,
   input  logic        field_done,
   input  logic        field_abort,
@@ -237,6 +238,7 @@
     .rise_slope          (rise_slope),
     .fall_end            (fall_end),
     .fall_slope          (fall_slope),
+    .channel_park        (channel_park),
     .irq_pending         (irq_pending)
   );
 
--- a/rtl/mirror_drive.sv
+++ b/rtl/mirror_drive.sv
@@ -86,6 +86,7 @@
   logic [11:0]  rise_slope;
   logic [10:0]  fall_end;
   logic [11:0]  fall_slope;
+  logic [15:0]  channel_park;
   logic         field_active;
   logic         field_done;
   logic         field_abort;
@@ -203,6 +204,7 @@
     .rise_slope      (rise_slope),
     .fall_end        (fall_end),
     .fall_slope      (fall_slope),
+    .channel_park    (channel_park),
     .field_active    (field_active),
     .field_done      (field_done),
     .field_abort     (field_abort),
@@ -371,6 +373,8 @@
       .clk       (core_clk),
       .rst_n     (core_reset_n),
       .scan_en   (scan_en),
+      .field_go  (field_go),
+      .park      (channel_park[4*k +: 4]),
       .cd_strobe (cd_strobe[k]),
       .cd_code   (cd_code[k]),
       .dac_load  (dac_load[k]),
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -55,6 +55,7 @@
   output logic [11:0] rise_slope,
   output logic [10:0] fall_end,
   output logic [11:0] fall_slope,
+  output logic [15:0] channel_park,
   output logic        irq_pending
 );
 
@@ -71,8 +72,9 @@
   localparam logic [3:0] INDEX_IRQ_ENABLE   = 4'd11;
   localparam logic [3:0] INDEX_IRQ_STATUS   = 4'd12;
   localparam logic [3:0] INDEX_FIELD_COUNT  = 4'd13;
+  localparam logic [3:0] INDEX_CHANNEL_PARK = 4'd14;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0002;
 
   logic        write;
   logic [7:0]  error;
@@ -111,6 +113,7 @@
       fall_end   <= 11'h7FF;
       fall_slope <= 12'hFF0;
       irq_enable <= 4'd0;
+      channel_park <= 16'd0;
     end else if (write) begin
       case (access_index)
         INDEX_CAL_SEL: begin
@@ -130,6 +133,9 @@
         INDEX_IRQ_ENABLE: begin
           irq_enable <= access_wdata[3:0];
         end
+        INDEX_CHANNEL_PARK: begin
+          channel_park <= access_wdata[15:0];
+        end
         default: begin
         end
       endcase
@@ -241,6 +247,9 @@
       INDEX_FIELD_COUNT: begin
         access_rdata = {16'd0, field_count};
       end
+      INDEX_CHANNEL_PARK: begin
+        access_rdata = {16'd0, channel_park};
+      end
       default: begin
         access_rdata = 32'd0;
       end
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -33,26 +33,26 @@
   logic [31:0] held_wdata;
   logic [31:0] held_rdata;
 
-  // Launch a request and hold its attributes
-  // The held registers change only with a new request, after the previous
-  // acknowledge has returned, so the core samples them while stable.
+  // Launch a request
   always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
       request_toggle <= 1'b0;
-      held_index     <= 4'd0;
-      held_write     <= 1'b0;
-      held_wdata     <= 32'd0;
-    end else begin
-      if (!core_alive) begin
-        request_toggle <= 1'b0;
-      end else if (request) begin
-        request_toggle <= !request_toggle;
-      end
-      if (request) begin
-        held_index <= request_index;
-        held_write <= request_write;
-        held_wdata <= request_wdata;
-      end
+    end else if (!core_alive) begin
+      request_toggle <= 1'b0;
+    end else if (request) begin
+      request_toggle <= !request_toggle;
+    end
+  end
+
+  // Hold the request's attributes outside the fabric reset
+  // They change only with a new request, after the previous acknowledge has
+  // returned. A fabric reset does not move the core edge that serves a
+  // request already under way, so they must stay stable through it.
+  always_ff @(posedge fabric_clk) begin
+    if (request) begin
+      held_index <= request_index;
+      held_write <= request_write;
+      held_wdata <= request_wdata;
     end
   end
 
@@ -65,10 +65,9 @@
   );
 
   // Capture the read data and end the transfer two edges later
-  // A core reset clears held_rdata at once, and can pull the acknowledge
-  // back so that it looks like one, but reaches core_alive two or three
-  // edges later. The two edges let the slave end every transfer whose data
-  // such a reset may have cleared with ERROR.
+  // A core reset can pull the acknowledge back so that it looks like one,
+  // but reaches core_alive two or three edges later. The two edges let the
+  // slave end every transfer that such a reset cuts with ERROR.
   always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
       acknowledge_delayed <= 2'b00;
@@ -84,7 +83,12 @@
   assign request_done = (acknowledge_delayed[1] == request_toggle);
 
   // Bring the request into the core
-  sync_bit u_request_sync (
+  // A fabric reset pulls the request back. The third stage keeps that change
+  // from showing as a new request, which would replay the held attributes,
+  // before the fabric reset copy has stopped the core serving accesses.
+  sync_bit #(
+    .STAGES (3)
+  ) u_request_sync (
     .clk   (core_clk),
     .rst_n (core_rst_n),
     .d     (request_toggle),
@@ -92,9 +96,6 @@
   );
 
   // Serve the access in one core cycle
-  // A fabric reset can pull the request back one edge before its copy
-  // clears this side. The held attributes are reset with it, so that stray
-  // access is a read of ID and changes nothing.
   assign access       = fabric_alive && (request_synced != acknowledge_toggle);
   assign access_index = held_index;
   assign access_write = held_write;
@@ -103,16 +104,19 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       acknowledge_toggle <= 1'b0;
-      held_rdata         <= 32'd0;
-    end else begin
-      if (!fabric_alive) begin
-        acknowledge_toggle <= 1'b0;
-      end else if (access) begin
-        acknowledge_toggle <= request_synced;
-      end
-      if (access && !held_write) begin
-        held_rdata <= access_rdata;
-      end
+    end else if (!fabric_alive) begin
+      acknowledge_toggle <= 1'b0;
+    end else if (access) begin
+      acknowledge_toggle <= request_synced;
+    end
+  end
+
+  // Hold the read data outside the core reset
+  // The fabric captures it when it sees the acknowledge change, and a core
+  // reset can make that change at any time.
+  always_ff @(posedge core_clk) begin
+    if (access && !held_write) begin
+      held_rdata <= access_rdata;
     end
   end
 
