--- a/rtl/ncd.sv
+++ b/rtl/ncd.sv
@@ -148,6 +148,7 @@
   logic              frame_done;
   logic              frame_error;
   logic              frame_overrun;
+  logic [2:0]        pcm_clipped;
 
   logic [4:0]        layer_count;
   logic [9:0]        latent_addr;
@@ -208,6 +209,7 @@
     .frame_done        (frame_done),
     .frame_error       (frame_error),
     .frame_overrun     (frame_overrun),
+    .pcm_clipped       (pcm_clipped),
     .control_run       (control_run),
     .call_open_valid   (call_open_valid),
     .call_open_call    (call_open_call),
@@ -453,7 +455,8 @@
     .post_write_commit (post_write_commit),
     .post_write_layer  (post_write_layer),
     .pcm_word_valid    (pcm_word_valid),
-    .pcm_word          (pcm_word)
+    .pcm_word          (pcm_word),
+    .pcm_clipped       (pcm_clipped)
   );
 
   ncd_codebook u_codebook (
--- a/rtl/ncd_post.sv
+++ b/rtl/ncd_post.sv
@@ -27,7 +27,8 @@
   output logic            post_write_commit,
   output logic [3:0]      post_write_layer,
   output logic            pcm_word_valid,
-  output logic [63:0]     pcm_word
+  output logic [63:0]     pcm_word,
+  output logic [2:0]      pcm_clipped
 );
 
   localparam int CHAIN = LANES / 4;
@@ -211,6 +212,7 @@
 
   // requantization, stages 1 to 7
   logic [15:0] quantized [4];
+  logic [3:0]  fits;
   logic [30:0] round_3;
 
   // rounding constant, decoded a stage ahead of its add
@@ -230,7 +232,8 @@
       .round      (round_3),
       .shift      (shift_s[5]),
       .wide       (kind_s[6] == PCM),
-      .result     (quantized[k])
+      .result     (quantized[k]),
+      .fits       (fits[k])
     );
   end
 
@@ -571,6 +574,32 @@
     end
   end
 
+  // clipped samples: a valid PCM sample that sat16 saturated, flagged beside its stage 7 result and
+  // counted at stage 8
+  logic [3:0] clipped_s7;
+  logic [2:0] clipped_now;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      clipped_s7[k] <= valid_s[6] & (kind_s[6] == PCM) & (3'(k) < count_s[6]) & ~fits[k];
+    end
+  end
+
+  always_comb begin
+    clipped_now = '0;
+    for (int k = 0; k < 4; k++) begin
+      clipped_now = clipped_now + 3'(clipped_s7[k]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pcm_clipped <= '0;
+    end else begin
+      pcm_clipped <= clipped_now;
+    end
+  end
+
   always_ff @(posedge clk) begin
     pcm_word <= {pcm_lane[3], pcm_lane[2], pcm_lane[1], pcm_lane[0]};
     for (int i = 0; i < 3; i++) begin
--- a/rtl/ncd_registers.sv
+++ b/rtl/ncd_registers.sv
@@ -18,6 +18,7 @@
   input  logic              frame_done,
   input  logic              frame_error,
   input  logic              frame_overrun,
+  input  logic [2:0]        pcm_clipped,
   output logic              control_run,
   output logic              call_open_valid,
   output logic [5:0]        call_open_call,
@@ -93,6 +94,7 @@
   logic [15:0] frame_errors;
   logic [15:0] overruns;
   logic [15:0] frames_done;
+  logic [15:0] clipped_samples;
 
   logic [31:0][15:0] weight_stage;
   logic [15:0][15:0] cb_stage;
@@ -254,6 +256,7 @@
       frame_errors <= '0;
       overruns <= '0;
       frames_done <= '0;
+      clipped_samples <= '0;
       layer_count <= '0;
       gather_shift <= '0;
       latent_addr <= '0;
@@ -286,6 +289,12 @@
         frames_done <= frames_done + 16'd1;
       end
 
+      if (write_now && in_misc && cmd_low[3:0] == 4'hA) begin
+        clipped_samples <= '0;
+      end else begin
+        clipped_samples <= clipped_samples + 16'(pcm_clipped);
+      end
+
       if (write_now && !refuse && in_misc) begin
         unique case (cmd_low[3:0])
           4'h7: layer_count <= cmd_data[4:0];
@@ -608,6 +617,7 @@
         4'h7: read_word = {11'd0, layer_count};
         4'h8: read_word = {12'd0, gather_shift};
         4'h9: read_word = {6'd0, latent_addr};
+        4'hA: read_word = clipped_samples;
         default: read_word = '0;
       endcase
     end else if (in_scale) begin
--- a/rtl/ncd_requant.sv
+++ b/rtl/ncd_requant.sv
@@ -5,7 +5,8 @@
   input  logic [30:0] round,
   input  logic [4:0]  shift,
   input  logic        wide,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        fits
 );
 
   logic signed [31:0] accumulator_q;
@@ -112,6 +113,7 @@
   logic               shifted_fits;
 
   assign shifted = product >>> shift;
+  assign fits = shifted_fits;
 
   always_ff @(posedge clk) begin
     shifted_low <= shifted[15:0];
