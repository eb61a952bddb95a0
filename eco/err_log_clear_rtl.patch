--- a/rtl/emt_axi.sv
+++ b/rtl/emt_axi.sv
@@ -29,6 +29,7 @@
   // move engine, on clk
   output logic                start,
   output logic [1:0]          command,
+  output logic                clear_log,
   output logic [KEY_W-1:0]    key,
   output logic [ACTION_W-1:0] action,
   input  logic                engine_busy,
@@ -79,6 +80,7 @@
 
   logic                pending_q;
   logic                start_q;
+  logic                clear_q;
   logic [1:0]          command_q;
   logic [3:0]          result_q;
   logic [3:0]          moves_q;
@@ -126,7 +128,9 @@
   logic        write_key;
   logic        write_action;
   logic        write_ctrl;
+  logic        write_log;
   logic        starts;
+  logic        clears;
   logic        write_error;
   logic        write_commit;
 
@@ -151,8 +155,11 @@
   assign write_key = write_reg_q >= REG_KEY0 && write_reg_q <= REG_KEY3;
   assign write_action = write_reg_q == REG_ACTION;
   assign write_ctrl = write_reg_q == REG_CTRL;
+  assign write_log = write_reg_q == REG_ERR_LOG;
   assign starts = write_ctrl && write_strobe_q[0] && write_data_q[1:0] != 2'b00;
-  assign write_error = !(write_ctrl || write_key || write_action) || (busy && (starts || write_key || write_action));
+  assign clears = write_log && write_strobe_q[0] && write_data_q[0];
+  assign write_error = !(write_ctrl || write_key || write_action || write_log) ||
+                       (busy && (starts || write_key || write_action));
   assign write_commit = write_take && !write_error;
 
   always_ff @(posedge aclk) begin
@@ -218,8 +225,16 @@
     if (write_commit && starts) command_q <= write_data_q[1:0];
   end
 
+  // Pass a clear of the error log to the engine
+  // The engine acts on it in the first clk cycle of the two that it is high.
+  always_ff @(posedge aclk) begin
+    if (!reset_q) clear_q <= 1'b0;
+    else clear_q <= write_commit && clears;
+  end
+
   assign start = start_q;
   assign command = command_q;
+  assign clear_log = clear_q;
   assign key = key_q;
   assign action = action_q;
 
--- a/rtl/emt_engine.sv
+++ b/rtl/emt_engine.sv
@@ -12,6 +12,7 @@
   input  logic [1:0]          command,
   input  logic [KEY_W-1:0]    key,
   input  logic [ACTION_W-1:0] action,
+  input  logic                clear_log,
 
   // status
   output logic                busy,
@@ -414,10 +415,25 @@
     else if (probe_back && !walk_on && insert_q) moves_q <= found ? level_number(level_q) : 4'd0;
   end
 
+  // Take a clear of the log once
+  // The request stays high for both clk cycles of an aclk cycle.
+  logic clear_seen_q;
+  logic clear_now;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) clear_seen_q <= 1'b0;
+    else clear_seen_q <= clear_log;
+  end
+
+  assign clear_now = clear_log && !clear_seen_q;
+
   // Log uncorrectable slots seen by probes
+  // A slot that arrives with the clear is logged on the empty log.
+  logic [15:0] error_base;
   logic [16:0] error_sum;
 
-  assign error_sum = {1'b0, error_count_q} + 17'(rsp_unc[0]) + 17'(rsp_unc[1]);
+  assign error_base = clear_now ? 16'd0 : error_count_q;
+  assign error_sum = {1'b0, error_base} + 17'(rsp_unc[0]) + 17'(rsp_unc[1]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -428,6 +444,10 @@
       error_valid_q <= 1'b1;
       error_location_q <= {rsp_loc[LOC_W-1:1], rsp_unc[1]};
       error_count_q <= error_sum[15:0] | {16{error_sum[16]}};
+    end else if (clear_now) begin
+      error_valid_q <= 1'b0;
+      error_location_q <= '0;
+      error_count_q <= '0;
     end
   end
 
--- a/rtl/emt_top.sv
+++ b/rtl/emt_top.sv
@@ -848,6 +848,7 @@
   logic [1:0]          command;
   logic [KEY_W-1:0]    command_key;
   logic [ACTION_W-1:0] command_action;
+  logic                clear_log;
   logic                engine_busy;
   logic                engine_ready;
   logic                engine_done;
@@ -874,6 +875,7 @@
     .command        (command),
     .key            (command_key),
     .action         (command_action),
+    .clear_log      (clear_log),
     .busy           (engine_busy),
     .ready          (engine_ready),
     .done           (engine_done),
@@ -945,6 +947,7 @@
     .command        (command),
     .key            (command_key),
     .action         (command_action),
+    .clear_log      (clear_log),
     .engine_busy    (engine_busy),
     .engine_ready   (engine_ready),
     .engine_done    (engine_done),
