Revision B: HOLD register, its working copy and the frame hold of the resolver

diff --git a/rtl/apb_regfile.sv b/rtl/apb_regfile.sv
index db0199f..e753250 100644
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -15,6 +15,7 @@ module apb_regfile (
   output logic [3:0]    shadow_k,
   output logic [7:0]    shadow_frames,
   output logic          shadow_learn,
+  output logic          shadow_hold,
   output logic [1023:0] shadow_gains,
   output logic          commit_req,
   input  logic          commit_ack,
@@ -105,6 +106,7 @@ module apb_regfile (
   logic       sel_commit;
   logic       sel_status;
   logic       sel_gain;
+  logic       sel_hold;
   logic       sel_shadow;
 
   assign word = paddr[11:2];
@@ -117,7 +119,8 @@ module apb_regfile (
   assign sel_commit = word == 10'd5;
   assign sel_status = word == 10'd6;
   assign sel_gain = paddr[11:9] == 3'b001;
-  assign sel_shadow = sel_control || sel_tau || sel_shift || sel_frames || sel_gain;
+  assign sel_hold = word == 10'd9;
+  assign sel_shadow = sel_control || sel_tau || sel_shift || sel_frames || sel_gain || sel_hold;
 
   // Check the transfer
   logic [3:0] sticky;
@@ -165,6 +168,9 @@ module apb_regfile (
     if (sel_gain) begin
       read_data[7:0] = shadow_gains[8*column +: 8];
     end
+    if (sel_hold) begin
+      read_data[0] = shadow_hold;
+    end
   end
 
   // Register the response. The check is registered in every cycle of the
@@ -200,6 +206,7 @@ module apb_regfile (
   always_ff @(posedge pclk) begin
     if (!shadow_rst_n) begin
       shadow_learn <= 1'b0;
+      shadow_hold <= 1'b0;
       shadow_tau <= 8'h10;
       shadow_k <= 4'd4;
       shadow_frames <= 8'd1;
@@ -216,6 +223,9 @@ module apb_regfile (
       if (byte0 && sel_frames) begin
         shadow_frames <= pwdata[7:0];
       end
+      if (byte0 && sel_hold) begin
+        shadow_hold <= pwdata[0];
+      end
     end
   end
 
diff --git a/rtl/core_config.sv b/rtl/core_config.sv
index 4006246..6e92deb 100644
--- a/rtl/core_config.sv
+++ b/rtl/core_config.sv
@@ -11,6 +11,7 @@ module core_config (
   input  logic [3:0]    shadow_k,
   input  logic [7:0]    shadow_frames,
   input  logic          shadow_learn,
+  input  logic          shadow_hold,
   input  logic [1023:0] shadow_gains,
   output logic          frame_accept,
   input  logic          frame_start,
@@ -21,6 +22,7 @@ module core_config (
   output logic [7:0]    work_tau,
   output logic [3:0]    work_k,
   output logic          work_learn,
+  output logic          work_hold,
   output logic [1023:0] work_gains,
   output logic          work_dump,
   output logic [10:0]   work_dump_from,
@@ -90,11 +92,13 @@ module core_config (
       work_tau <= 8'h10;
       work_k <= 4'd4;
       work_learn <= 1'b0;
+      work_hold <= 1'b0;
       work_frames <= 8'd1;
     end else if (apply) begin
       work_tau <= shadow_tau;
       work_k <= shadow_k;
       work_learn <= shadow_learn;
+      work_hold <= shadow_hold;
       work_frames <= shadow_frames;
     end
   end
diff --git a/rtl/event_resolver.sv b/rtl/event_resolver.sv
index a4301c7..686f129 100644
--- a/rtl/event_resolver.sv
+++ b/rtl/event_resolver.sv
@@ -11,6 +11,7 @@ module event_resolver (
   input  logic [7:0]             window_row,
   input  logic [4:0]             window_index,
   input  logic                   window_learn,
+  input  logic                   work_hold,
   input  logic                   decide_valid,
   input  logic [7:0]             decide_row,
   input  logic [4:0]             decide_index,
@@ -94,6 +95,21 @@ module event_resolver (
     return value[12:0] == RESERVED_RESIDUAL ? 14'd0 : value;
   endfunction
 
+  // Statistics hold of the frame being decided
+  // Decisions are made only on beats of frame rows 2 to 129. The frame's row 0
+  // and 1 beats pass the decide stage after the previous frame's last
+  // decision and at least 60 beats before its own first, so frames back to
+  // back each take their own working HOLD here.
+  logic frame_hold;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_hold <= 1'b0;
+    end else if (decide_valid && decide_row < 8'd2) begin
+      frame_hold <= work_hold;
+    end
+  end
+
   // Decisions of the beat in the window register
   // Positions 1 to 4 are the centres 4b-1 to 4b+2, and position 5 is
   // column 127 at the last beat. Column 0 is left to the late window.
@@ -192,10 +208,10 @@ module event_resolver (
     columns <= columns_next;
     for (int p = 1; p <= 5; p++) begin
       found[p] <= outcome[p][1];
-      quiet[p] <= outcome[p][0];
+      quiet[p] <= outcome[p][0] && !frame_hold;
       residual[p] <= cells[p][4][12:0];
       halo_error[p] <= p == 5 && east_reserved && !window_learn;
-      partial_quiet[p] <= window_learn || !partial_candidates(cells[p], overlap_bottom);
+      partial_quiet[p] <= (window_learn || !partial_candidates(cells[p], overlap_bottom)) && !frame_hold;
     end
     partial_halo_error <= east_partial_reserved && !window_learn;
   end
@@ -249,9 +265,9 @@ module event_resolver (
       zero_partial_halo_error <= 1'b0;
     end else if (zero_load) begin
       zero_found <= zero_outcome[1];
-      zero_quiet <= zero_outcome[0];
+      zero_quiet <= zero_outcome[0] && !frame_hold;
       zero_halo_error <= west_reserved && !decide_learn;
-      zero_partial_quiet <= decide_learn || !partial_candidates(zero_cells, zero_bottom);
+      zero_partial_quiet <= (decide_learn || !partial_candidates(zero_cells, zero_bottom)) && !frame_hold;
       zero_partial_halo_error <= !decide_learn && (zero_bottom ? west_row_reserved[1] || west_row_reserved[2]
                                                                : west_row_reserved[0] || west_row_reserved[1]);
     end
diff --git a/rtl/lambarene_ecp.sv b/rtl/lambarene_ecp.sv
index 561bd5e..6769198 100644
--- a/rtl/lambarene_ecp.sv
+++ b/rtl/lambarene_ecp.sv
@@ -93,10 +93,12 @@ module lambarene_ecp #(
   logic [3:0]    shadow_k;
   logic [7:0]    shadow_frames;
   logic          shadow_learn;
+  logic          shadow_hold;
   logic [1023:0] shadow_gains;
   logic [7:0]    work_tau;
   logic [3:0]    work_k;
   logic          work_learn;
+  logic          work_hold;
   logic [1023:0] work_gains;
   logic          work_dump;
   logic [10:0]   work_dump_from;
@@ -115,6 +117,7 @@ module lambarene_ecp #(
     .shadow_k(shadow_k),
     .shadow_frames(shadow_frames),
     .shadow_learn(shadow_learn),
+    .shadow_hold(shadow_hold),
     .shadow_gains(shadow_gains),
     .frame_accept(frame_accept),
     .frame_start(frame_start),
@@ -125,6 +128,7 @@ module lambarene_ecp #(
     .work_tau(work_tau),
     .work_k(work_k),
     .work_learn(work_learn),
+    .work_hold(work_hold),
     .work_gains(work_gains),
     .work_dump(work_dump),
     .work_dump_from(work_dump_from),
@@ -148,6 +152,7 @@ module lambarene_ecp #(
     .shadow_k(shadow_k),
     .shadow_frames(shadow_frames),
     .shadow_learn(shadow_learn),
+    .shadow_hold(shadow_hold),
     .shadow_gains(shadow_gains),
     .commit_req(commit_req),
     .commit_ack(commit_ack),
@@ -430,6 +435,7 @@ module lambarene_ecp #(
     .window_row(stage_row[10]),
     .window_index(stage_index[10]),
     .window_learn(stage_learn[10]),
+    .work_hold(work_hold),
     .decide_valid(stage_valid[11]),
     .decide_row(stage_row[11]),
     .decide_index(stage_index[11]),
