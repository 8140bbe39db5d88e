diff --git a/rtl/eremurus_txc.sv b/rtl/eremurus_txc.sv
index 89ac072..f4b5e33 100644
--- a/rtl/eremurus_txc.sv
+++ b/rtl/eremurus_txc.sv
@@ -109,6 +109,7 @@ module eremurus_txc #(
 
   // Control
   logic hold_input;
+  logic force_raw;
   logic bist_sel;
   logic dp_clear;
   logic input_held;
@@ -238,6 +239,7 @@ module eremurus_txc #(
       .clk                 (clk_g[k % GROUPS]),
       .rst                 (rst_core),
       .dp_clear            (dp_clear),
+      .force_raw           (force_raw),
       .map_sel_this        (map_sel[k]),
       .map_pair_valid      (map_pair_valid),
       .map_pair_addr       (map_pair_addr),
@@ -368,6 +370,7 @@ module eremurus_txc #(
     .core_status    (core_status),
     .core_rdata     (core_rdata),
     .hold_input     (hold_input),
+    .force_raw      (force_raw),
     .bist_sel       (bist_sel),
     .dp_clear       (dp_clear),
     .idle           (idle),
diff --git a/rtl/txc_lane.sv b/rtl/txc_lane.sv
index e76fbbe..1b325ca 100644
--- a/rtl/txc_lane.sv
+++ b/rtl/txc_lane.sv
@@ -4,6 +4,7 @@ module txc_lane (
   input  logic        clk,
   input  logic        rst,
   input  logic        dp_clear,
+  input  logic        force_raw,
 
   // Lane bus
   input  logic        map_sel_this,
@@ -232,6 +233,7 @@ module txc_lane (
   txc_out_writer u_out_writer (
     .clk               (clk),
     .clear             (clear),
+    .force_raw         (force_raw),
     .slot_free         (slot_free),
     .slot_next         (slot_next),
     .start             (start),
diff --git a/rtl/txc_out_writer.sv b/rtl/txc_out_writer.sv
index 96cdf20..f1633ac 100644
--- a/rtl/txc_out_writer.sv
+++ b/rtl/txc_out_writer.sv
@@ -3,6 +3,7 @@
 module txc_out_writer (
   input  logic             clk,
   input  logic             clear,
+  input  logic             force_raw,
 
   // Block start from the context former
   output logic             slot_free,
@@ -171,7 +172,7 @@ module txc_out_writer (
   assign done_levels_zero = done_levels == 2'd0;
   assign done_length = {1'b0, done_bits[9:6]} + {4'd0, done_bits[5:0] != 6'd0};
   assign done_raw = {1'b0, done_levels, 2'b00};
-  assign done_coded = ~done_levels_zero & ~done_over & (done_length < done_raw);
+  assign done_coded = ~done_levels_zero & ~done_over & (done_length < done_raw) & ~force_raw;
   assign done_payload = done_coded ? done_length[3:0] : done_raw[3:0];
 
   // Pick the header to write, after the raw and palette words of its slot
diff --git a/rtl/txc_pkg.sv b/rtl/txc_pkg.sv
index 7936c5a..c11919c 100644
--- a/rtl/txc_pkg.sv
+++ b/rtl/txc_pkg.sv
@@ -27,6 +27,7 @@ package txc_pkg;
 
   // Register fields
   localparam int CTRL_HOLD_INPUT = 0;
+  localparam int CTRL_FORCE_RAW = 1;
   localparam int STATUS_IDLE = 0;
   localparam int STATUS_HELD = 1;
   localparam int BIST_CTRL_SELECT = 0;
diff --git a/rtl/txc_regs.sv b/rtl/txc_regs.sv
index 845ce59..16df150 100644
--- a/rtl/txc_regs.sv
+++ b/rtl/txc_regs.sv
@@ -22,6 +22,7 @@ module txc_regs
   input  logic                       idle,
   input  logic                       input_held,
   output logic                       hold_input,
+  output logic                       force_raw,
   output logic                       bist_sel,
   output logic                       bist_start,
   output logic                       dp_clear,
@@ -84,12 +85,14 @@ module txc_regs
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_input <= 1'b0;
+      force_raw <= 1'b0;
       bist_sel <= 1'b0;
       bist_start <= 1'b0;
       dp_clear <= 1'b0;
     end else begin
       if (ctrl_write) begin
         hold_input <= core_wdata[CTRL_HOLD_INPUT];
+        force_raw <= core_wdata[CTRL_FORCE_RAW];
       end
 
       if (bist_accepted) begin
@@ -118,7 +121,7 @@ module txc_regs
   always_comb begin
     core_rdata = '0;
     case (core_addr)
-      REG_CTRL:        core_rdata[CTRL_HOLD_INPUT] = hold_input;
+      REG_CTRL:        core_rdata[CTRL_FORCE_RAW:CTRL_HOLD_INPUT] = {force_raw, hold_input};
       REG_STATUS:      core_rdata[STATUS_HELD:STATUS_IDLE] = {input_held, idle};
       REG_BIST_CTRL:   core_rdata[BIST_CTRL_SELECT] = bist_sel;
       REG_BIST_STATUS: core_rdata = bist_status;
