diff -ru a/rtl/engine/register_file.sv b/rtl/engine/register_file.sv
--- a/rtl/engine/register_file.sv
+++ b/rtl/engine/register_file.sv
@@ -17,6 +17,7 @@
   // Block events
   input  logic                    block_start,
   input  logic                    block_done,
+  input  logic                    decay_high,
 
   // Block settings
   output logic                    enable,
@@ -63,6 +64,7 @@
   logic [CHANNEL_W-1:0] chan_base;
   logic [CHANNEL_W:0]   chan_count;
   logic                 config_error;
+  logic                 decay_error;
   logic [15:0]          blocks;
   logic [3:0]           blocks_open;
   logic                 idle;
@@ -130,6 +132,22 @@
     end
   end
 
+  // Hold a decay range error until a write to STATUS clears it. A beat that
+  // sets it in the cycle of the clearing write wins, so no error is lost.
+  logic decay_clear;
+
+  assign decay_clear = write & (access_addr == ADDR_STATUS) & access_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      decay_error <= 1'b0;
+    end else if (decay_high) begin
+      decay_error <= 1'b1;
+    end else if (decay_clear) begin
+      decay_error <= 1'b0;
+    end
+  end
+
   // Count blocks in flight and completed
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -172,7 +190,7 @@
       ADDR_BLOCK_LEN: read_value = REG_DATA_W'(block_len);
       ADDR_CHAN_BASE: read_value = REG_DATA_W'(chan_base);
       ADDR_CHAN_COUNT: read_value = REG_DATA_W'(chan_count);
-      ADDR_STATUS: read_value = REG_DATA_W'({config_error, idle});
+      ADDR_STATUS: read_value = REG_DATA_W'({decay_error, config_error, idle});
       ADDR_BLOCKS: read_value = blocks;
       default: read_value = '0;
     endcase
diff -ru a/rtl/engine/ssm_engine.sv b/rtl/engine/ssm_engine.sv
--- a/rtl/engine/ssm_engine.sv
+++ b/rtl/engine/ssm_engine.sv
@@ -85,6 +85,7 @@
   logic                   clear_pending;
   logic                   block_start;
   logic                   block_done;
+  logic                   decay_high;
 
   register_port u_register_port (
     .cfg_clk        (cfg_clk),
@@ -115,6 +116,7 @@
     .read_hold    (read_hold),
     .block_start  (block_start),
     .block_done   (block_done),
+    .decay_high   (decay_high),
     .enable       (enable),
     .block_len    (block_len),
     .start_channel(start_channel),
@@ -149,6 +151,7 @@
     .write_last    (write_last),
     .write_beat    (write_beat),
     .write_data    (write_data),
+    .decay_high    (decay_high),
     .pass_last_beat(pass_last_beat),
     .pass_channel  (pass_channel),
     .pass_clear    (pass_clear)
diff -ru a/rtl/engine/token_feeder.sv b/rtl/engine/token_feeder.sv
--- a/rtl/engine/token_feeder.sv
+++ b/rtl/engine/token_feeder.sv
@@ -28,6 +28,9 @@
   output logic [CHUNK_ADDR_W-1:0]           write_beat,
   output logic [TOK_W-1:0]                  write_data,
 
+  // Decay range check, one cycle behind the bank write stage
+  output logic                              decay_high,
+
   // Pass descriptors, one for each bank
   output logic [1:0][CHUNK_ADDR_W-1:0]      pass_last_beat,
   output logic [1:0][CHANNEL_W-1:0]         pass_channel,
@@ -106,4 +109,20 @@
     write_data <= tok_data;
   end
 
+  // Find a decay above the specified range in the registered beat
+  localparam int DECAY_LIMIT = 1020;
+  localparam int FIELDS = TOK_W / TOKEN_W;
+
+  logic [FIELDS-1:0] field_high;
+
+  always_comb begin
+    for (int field = 0; field < FIELDS; field++) begin
+      field_high[field] = write_data[field*TOKEN_W +: DECAY_W] > DECAY_W'(DECAY_LIMIT);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    decay_high <= write_valid & (|field_high);
+  end
+
 endmodule
