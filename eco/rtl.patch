diff -ruN a/rtl/canceller.sv b/rtl/canceller.sv
--- a/rtl/canceller.sv	2026-12-21 07:09:42.297143211 +0000
+++ b/rtl/canceller.sv	2026-12-21 07:09:42.302716570 +0000
@@ -35,7 +35,25 @@
   input  logic             t3_read_enable,
   input  logic [7:0]       t3_read_address,
   output logic [W-1:0]     t3_re,
-  output logic [W-1:0]     t3_im
+  output logic [W-1:0]     t3_im,
+
+  // taps for the clamp monitor
+  output logic                 tap_error_valid,
+  output logic [W-1:0]         tap_x_re,
+  output logic [W-1:0]         tap_x_im,
+  output logic signed [W+16:0] tap_estimate_re,
+  output logic signed [W+16:0] tap_estimate_im,
+  output logic                 tap_gain_valid,
+  output logic [W-1:0]         tap_error_re,
+  output logic [W-1:0]         tap_error_im,
+  output logic [9:0]           tap_gain,
+  output logic                 tap_coef_valid,
+  output logic                 tap_coef_update,
+  output logic signed [39:0]   tap_coef_sum_re,
+  output logic signed [39:0]   tap_coef_sum_im,
+  output logic                 tap_ramp_valid,
+  output logic [W+3:0]         tap_ramp_rounded_re,
+  output logic [W+3:0]         tap_ramp_rounded_im
 );
 
   // Stage n holds a bin n cycles after the engine presented it. RAM data arrives in stage 3, the
@@ -490,7 +508,9 @@
     .sin_value(sin_value),
     .conjugate(1'b0),
     .out_re(ramp_re),
-    .out_im(ramp_im)
+    .out_im(ramp_im),
+    .tap_rounded_re(tap_ramp_rounded_re),
+    .tap_rounded_im(tap_ramp_rounded_im)
   );
 
   // reorder write, or the clearing pass
@@ -529,6 +549,22 @@
   assign t3_re = reorder_read_data[2*W-1:W];
   assign t3_im = reorder_read_data[W-1:0];
 
+  // clamp monitor taps, each with the valid bit of the stage that it is read in
+  assign tap_error_valid = valid[5];
+  assign tap_x_re = x_re[5];
+  assign tap_x_im = x_im[5];
+  assign tap_estimate_re = estimate_re;
+  assign tap_estimate_im = estimate_im;
+  assign tap_gain_valid = valid[6];
+  assign tap_error_re = error_re;
+  assign tap_error_im = error_im;
+  assign tap_gain = gain;
+  assign tap_coef_valid = valid[COEF_STAGE];
+  assign tap_coef_update = update[COEF_STAGE];
+  assign tap_coef_sum_re = coef_sum_re;
+  assign tap_coef_sum_im = coef_sum_im;
+  assign tap_ramp_valid = valid[REORDER_STAGE - 1];
+
   // the package constant must match the pipeline built here
   if (CANCEL_LATENCY != REORDER_STAGE + 1) begin : g_latency_mismatch
     $fatal(1, "CANCEL_LATENCY %0d differs from the canceller depth %0d", CANCEL_LATENCY, REORDER_STAGE + 1);
diff -ruN a/rtl/canceller_clamp_monitor.sv b/rtl/canceller_clamp_monitor.sv
--- a/rtl/canceller_clamp_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/canceller_clamp_monitor.sv	2026-12-21 07:09:42.302771002 +0000
@@ -0,0 +1,102 @@
+// Clamp flag of the canceller
+//
+// We rebuild the canceller's clamp tests here from the operands and sums that it exports, so its
+// datapath stays as it is: the error, the gained output, the coefficient update and the ramp
+// product. A clamp counts with the valid bit of the stage that it is read in, and an update only
+// where it is written back. The flag runs on core_clk, not on the canceller's gated clock.
+module canceller_clamp_monitor
+  import ocr_pkg::*;
+#(
+  parameter int W = RAIL_WIDTH
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 clearing,
+
+  // stage 5
+  input  logic                 error_valid,
+  input  logic [W-1:0]         x_re,
+  input  logic [W-1:0]         x_im,
+  input  logic signed [W+16:0] estimate_re,
+  input  logic signed [W+16:0] estimate_im,
+
+  // stage 6
+  input  logic                 gain_valid,
+  input  logic [W-1:0]         error_re,
+  input  logic [W-1:0]         error_im,
+  input  logic [9:0]           gain,
+
+  // stage 8
+  input  logic                 coef_valid,
+  input  logic                 coef_update,
+  input  logic signed [39:0]   coef_sum_re,
+  input  logic signed [39:0]   coef_sum_im,
+
+  // last stage of the ramp multiplier
+  input  logic                 ramp_valid,
+  input  logic signed [W+3:0]  ramp_rounded_re,
+  input  logic signed [W+3:0]  ramp_rounded_im,
+
+  output logic                 clamped
+);
+
+  localparam int WIDE = 40;
+
+  localparam logic signed [WIDE-1:0] RAIL_MAX = WIDE'((1 << (W - 1)) - 1);
+  localparam logic signed [WIDE-1:0] RAIL_MIN = -WIDE'(1 << (W - 1));
+  localparam logic signed [WIDE-1:0] GAIN_HIGH = WIDE'(256 * (1 << (W - 1)) - 129);
+  localparam logic signed [WIDE-1:0] GAIN_LOW = -WIDE'(256 * (1 << (W - 1)) + 128);
+  localparam logic signed [WIDE-1:0] COEF_MAX = WIDE'(32767);
+  localparam logic signed [WIDE-1:0] COEF_MIN = -WIDE'(32768);
+
+  function automatic logic rail_clamps(input logic signed [WIDE-1:0] value);
+    return (value > RAIL_MAX) || (value < RAIL_MIN);
+  endfunction
+
+  function automatic logic coef_clamps(input logic signed [WIDE-1:0] value);
+    return (value > COEF_MAX) || (value < COEF_MIN);
+  endfunction
+
+  // error E = X - rnd(WR, 14), with the offset already in the estimate
+  logic signed [WIDE-1:0] error_wide_re;
+  logic signed [WIDE-1:0] error_wide_im;
+  logic error_clamped;
+
+  assign error_wide_re = WIDE'($signed(x_re)) - WIDE'(estimate_re >>> 14);
+  assign error_wide_im = WIDE'($signed(x_im)) - WIDE'(estimate_im >>> 14);
+  assign error_clamped = error_valid && (rail_clamps(error_wide_re) || rail_clamps(error_wide_im));
+
+  // gained output rnd(E g, 8), in the stage where the canceller scales the error
+  // The limits are those of the rounded product, rnd(p, 8) > RAIL_MAX for p > GAIN_HIGH and
+  // below RAIL_MIN for p < GAIN_LOW, so that the test needs no second adder. A bin in
+  // bypass runs at unit gain and one outside both channels at gain 0, and neither can clamp.
+  logic signed [W+10:0] gain_product_re;
+  logic signed [W+10:0] gain_product_im;
+  logic gain_clamped;
+
+  assign gain_product_re = $signed(error_re) * $signed({1'b0, gain});
+  assign gain_product_im = $signed(error_im) * $signed({1'b0, gain});
+  assign gain_clamped = gain_valid && ((WIDE'(gain_product_re) > GAIN_HIGH) || (WIDE'(gain_product_re) < GAIN_LOW) ||
+                                       (WIDE'(gain_product_im) > GAIN_HIGH) || (WIDE'(gain_product_im) < GAIN_LOW));
+
+  // coefficient update, only where it is written back
+  logic coef_clamped;
+
+  assign coef_clamped = !clearing && coef_valid && coef_update && (coef_clamps(coef_sum_re) || coef_clamps(coef_sum_im));
+
+  // ramp product
+  logic ramp_clamped;
+
+  assign ramp_clamped = ramp_valid && (rail_clamps(WIDE'(ramp_rounded_re)) || rail_clamps(WIDE'(ramp_rounded_im)));
+
+  // The gated clock runs at every edge after a cycle in which one of the valid bits is set, and
+  // every term is 0 in the other cycles, so core_clk loads the same values that it would load.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamped <= 1'b0;
+    end else begin
+      clamped <= error_clamped || gain_clamped || coef_clamped || ramp_clamped;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/fft_bf2i.sv b/rtl/fft_bf2i.sv
--- a/rtl/fft_bf2i.sv	2026-12-21 07:09:42.297427716 +0000
+++ b/rtl/fft_bf2i.sv	2026-12-21 07:09:42.302814963 +0000
@@ -25,7 +25,8 @@
   output logic [W-1:0]     delay_write_re,
   output logic [W-1:0]     delay_write_im,
   input  logic [W-1:0]     delay_read_re,
-  input  logic [W-1:0]     delay_read_im
+  input  logic [W-1:0]     delay_read_im,
+  output logic [7:0]       tap_position
 );
 
   localparam int PHASE_BIT = $clog2(DELAY);
@@ -50,6 +51,7 @@
   );
 
   assign out_inverse = inverse;
+  assign tap_position = position;
 
   // exact sum and difference
   logic signed [W:0] sum_re;
diff -ruN a/rtl/fft_bf2ii.sv b/rtl/fft_bf2ii.sv
--- a/rtl/fft_bf2ii.sv	2026-12-21 07:09:42.297468727 +0000
+++ b/rtl/fft_bf2ii.sv	2026-12-21 07:09:42.302853336 +0000
@@ -25,7 +25,8 @@
   output logic [W-1:0]     delay_write_re,
   output logic [W-1:0]     delay_write_im,
   input  logic [W-1:0]     delay_read_re,
-  input  logic [W-1:0]     delay_read_im
+  input  logic [W-1:0]     delay_read_im,
+  output logic [7:0]       tap_position
 );
 
   localparam int PHASE_BIT = $clog2(DELAY);
@@ -50,6 +51,7 @@
   );
 
   assign out_inverse = inverse;
+  assign tap_position = position;
 
   // fill or butterfly, with the turn in the last quarter
   logic butterfly;
diff -ruN a/rtl/fft_clamp_monitor.sv b/rtl/fft_clamp_monitor.sv
--- a/rtl/fft_clamp_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/fft_clamp_monitor.sv	2026-12-21 07:09:42.302900259 +0000
@@ -0,0 +1,213 @@
+// Clamp flags of the transform engine, sorted by transform kind
+//
+// We rebuild the clamp test of every butterfly scaler and twiddle product here from the stage's
+// inputs and the position, direction and rounded product that it exports, so the datapath stays
+// as it is. A butterfly stage flags a clamp in a butterfly cycle at one of the 256 input
+// positions of a transform, and a twiddle stage flags a clamped word that enters one of those
+// positions at the next pair. The flags are ORed by the kind of their transform into one register.
+module fft_clamp_monitor
+  import ocr_pkg::*;
+#(
+  parameter int W = RAIL_WIDTH
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  // engine input register
+  input  logic             input_first,
+  input  logic [W-1:0]     input_re,
+  input  logic [W-1:0]     input_im,
+
+  // butterfly stages, index s = 0..7
+  input  logic             stage_first [8],
+  input  logic             stage_inverse [8],
+  input  logic [TAG_W-1:0] stage_tag [8],
+  input  logic [7:0]       stage_position [8],
+  input  logic [W-1:0]     stage_re [8],
+  input  logic [W-1:0]     stage_im [8],
+  input  logic [W-1:0]     delay_read_re [8],
+  input  logic [W-1:0]     delay_read_im [8],
+
+  // twiddle stages, index m = 0..2
+  input  logic             twiddle_first [3],
+  input  logic [W-1:0]     twiddle_re [3],
+  input  logic [W-1:0]     twiddle_im [3],
+  input  logic [W+3:0]     twiddle_rounded_re [3],
+  input  logic [W+3:0]     twiddle_rounded_im [3],
+
+  // bit 0 T1, bit 1 T2, bit 2 T3
+  output logic [2:0]       clamp_kind
+);
+
+  localparam logic signed [W:0] SCALE_MAX = (W+1)'((1 << (W - 1)) - 1);
+  localparam logic signed [W:0] SCALE_MIN = -(W+1)'(1 << (W - 1));
+  localparam logic signed [W+3:0] PRODUCT_MAX = (W+4)'((1 << (W - 1)) - 1);
+  localparam logic signed [W+3:0] PRODUCT_MIN = -(W+4)'(1 << (W - 1));
+
+  // the test of fft_scale: optional halving with round-half-up, then the W-bit range
+  function automatic logic scale_clamps(input logic signed [W:0] value, input logic halve);
+    logic signed [W:0] scaled;
+    scaled = halve ? (W+1)'(((W+2)'(value) + (W+2)'(1)) >>> 1) : value;
+    return (scaled > SCALE_MAX) || (scaled < SCALE_MIN);
+  endfunction
+
+  // sums and differences of a butterfly, a + b and a - b per rail
+  function automatic logic sums_clamp(input logic [W-1:0] a_re, input logic [W-1:0] a_im,
+                                      input logic [W-1:0] b_re, input logic [W-1:0] b_im,
+                                      input logic halve);
+    logic signed [W:0] plus_re;
+    logic signed [W:0] plus_im;
+    logic signed [W:0] minus_re;
+    logic signed [W:0] minus_im;
+    plus_re = (W+1)'($signed(a_re)) + (W+1)'($signed(b_re));
+    plus_im = (W+1)'($signed(a_im)) + (W+1)'($signed(b_im));
+    minus_re = (W+1)'($signed(a_re)) - (W+1)'($signed(b_re));
+    minus_im = (W+1)'($signed(a_im)) - (W+1)'($signed(b_im));
+    return scale_clamps(plus_re, halve) || scale_clamps(plus_im, halve) ||
+           scale_clamps(minus_re, halve) || scale_clamps(minus_im, halve);
+  endfunction
+
+  function automatic logic product_clamps(input logic signed [W+3:0] value);
+    return (value > PRODUCT_MAX) || (value < PRODUCT_MIN);
+  endfunction
+
+  function automatic logic [2:0] kind_flags(input logic flag, input logic [1:0] kind);
+    return {flag && kind == KIND_T3, flag && kind == KIND_T2, flag && kind == KIND_T1};
+  endfunction
+
+  // input of each butterfly stage
+  logic         butterfly_first [8];
+  logic [W-1:0] butterfly_re [8];
+  logic [W-1:0] butterfly_im [8];
+
+  for (genvar m = 0; m < 4; m++) begin : g_pair_input
+    if (m == 0) begin : g_from_input
+      assign butterfly_first[0] = input_first;
+      assign butterfly_re[0] = input_re;
+      assign butterfly_im[0] = input_im;
+    end else begin : g_from_twiddle
+      assign butterfly_first[2*m] = twiddle_first[m-1];
+      assign butterfly_re[2*m] = twiddle_re[m-1];
+      assign butterfly_im[2*m] = twiddle_im[m-1];
+    end
+    assign butterfly_first[2*m+1] = stage_first[2*m];
+    assign butterfly_re[2*m+1] = stage_re[2*m];
+    assign butterfly_im[2*m+1] = stage_im[2*m];
+  end
+
+  // butterfly stages
+  // The position counter of a stage runs on through idle cycles, so a flag of our own marks
+  // positions 0 to 255 from each first sample: the first, and every later one up to the wrap
+  // of the counter to 0 while the flag was set the cycle before.
+  logic       position_valid [8];
+  logic [2:0] stage_clamp_kind [8];
+
+  for (genvar s = 0; s < 8; s++) begin : g_butterfly
+    localparam int PHASE_BIT = 7 - s;
+
+    logic previous_valid;
+    logic butterfly;
+    logic halve;
+
+    assign position_valid[s] = butterfly_first[s] || (previous_valid && stage_position[s] != 8'd0);
+    assign butterfly = stage_position[s][PHASE_BIT];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        previous_valid <= 1'b0;
+      end else begin
+        previous_valid <= position_valid[s];
+      end
+    end
+
+    // BF2I halves in an inverse transform, BF2II in a forward one and turns its last quarter by
+    // swapping the input rails. The turn only permutes the four sums, so their clamps are tested
+    // unordered. We pick the swapped sums by the quarter bit of the position rather than by the
+    // stage's own turn, as a second reader of that signal makes synthesis rebuild the stage.
+    logic straight_clamps;
+    logic stage_clamps;
+
+    assign straight_clamps = sums_clamp(delay_read_re[s], delay_read_im[s], butterfly_re[s], butterfly_im[s], halve);
+
+    if (s % 2 == 0) begin : g_first
+      assign halve = stage_inverse[s];
+      assign stage_clamps = straight_clamps;
+    end else begin : g_second
+      logic swapped_clamps;
+
+      assign halve = !stage_inverse[s];
+      assign swapped_clamps = sums_clamp(delay_read_re[s], delay_read_im[s], butterfly_im[s], butterfly_re[s], halve);
+      assign stage_clamps = stage_position[s][PHASE_BIT+1] ? swapped_clamps : straight_clamps;
+    end
+
+    // The flag is read with the stage's tag. Position 0 is never a butterfly cycle, so the tag
+    // still belongs to the clamping transform in the cycle after.
+    logic butterfly_clamps;
+    logic clamped;
+
+    assign butterfly_clamps = position_valid[s] && butterfly && stage_clamps;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        clamped <= 1'b0;
+      end else begin
+        clamped <= butterfly_clamps;
+      end
+    end
+
+    assign stage_clamp_kind[s] = kind_flags(clamped, stage_tag[s][1:0]);
+  end
+
+  // twiddle stages
+  // A clamp counts only for a word that goes into one of the 256 positions of a transform at the
+  // next pair, and words in between must not load the flag, as they are unknown after a reset in
+  // a four-state simulation. The first word of a transform is turned by exponent 0, so it can't
+  // clamp, and the flag takes the words that follow it while the next BF2I stage runs the
+  // transform.
+  logic [2:0] twiddle_clamp_kind [3];
+
+  for (genvar m = 0; m < 3; m++) begin : g_twiddle
+    logic next_running;
+    logic product_clamped;
+    logic clamped;
+
+    assign next_running = position_valid[2*m+2] && (stage_position[2*m+2] != 8'd255);
+
+    assign product_clamped = product_clamps(twiddle_rounded_re[m]) || product_clamps(twiddle_rounded_im[m]);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        clamped <= 1'b0;
+      end else begin
+        clamped <= product_clamped && next_running;
+      end
+    end
+
+    // A flagged word sits at the input of the next pair, whose BF2I stage holds the tag of its
+    // transform. The twiddle's own tag moves on to the next transform while the last three words
+    // of a back-to-back one are still in the multiplier.
+    assign twiddle_clamp_kind[m] = kind_flags(clamped, stage_tag[2*m+2][1:0]);
+  end
+
+  // one flag per kind
+  logic [2:0] any_clamp_kind;
+
+  always_comb begin
+    any_clamp_kind = '0;
+    for (int s = 0; s < 8; s++) begin
+      any_clamp_kind = any_clamp_kind | stage_clamp_kind[s];
+    end
+    for (int m = 0; m < 3; m++) begin
+      any_clamp_kind = any_clamp_kind | twiddle_clamp_kind[m];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_kind <= '0;
+    end else begin
+      clamp_kind <= any_clamp_kind;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/fft_engine.sv b/rtl/fft_engine.sv
--- a/rtl/fft_engine.sv	2026-12-21 07:09:42.297613834 +0000
+++ b/rtl/fft_engine.sv	2026-12-21 07:09:42.302945300 +0000
@@ -6,7 +6,8 @@
 // cycles. The first marker, direction and tag follow the data stage by stage, and each
 // stage switches its scaling and twiddles when the first sample of a new transform reaches
 // it. Because a transform is always 256 consecutive samples, the output valid flag and index
-// are rebuilt from the last stage's first marker.
+// are rebuilt from the last stage's first marker. A monitor beside the stages flags every clamp
+// of a scaler or twiddle product by the kind of its transform.
 module fft_engine
   import ocr_pkg::*;
 #(
@@ -26,7 +27,8 @@
   output logic [TAG_W-1:0] out_tag,
   output logic [7:0]       out_index,
   output logic [W-1:0]     out_re,
-  output logic [W-1:0]     out_im
+  output logic [W-1:0]     out_im,
+  output logic [2:0]       clamp_kind
 );
 
   // input register
@@ -62,6 +64,7 @@
   logic [W-1:0]     delay_write_im [8];
   logic [W-1:0]     delay_read_re [8];
   logic [W-1:0]     delay_read_im [8];
+  logic [7:0]       stage_position [8];
 
   // twiddle outputs, index m = 0..2
   logic             twiddle_first [3];
@@ -69,6 +72,8 @@
   logic [TAG_W-1:0] twiddle_tag [3];
   logic [W-1:0]     twiddle_re [3];
   logic [W-1:0]     twiddle_im [3];
+  logic [W+3:0]     twiddle_rounded_re [3];
+  logic [W+3:0]     twiddle_rounded_im [3];
 
   // stage pairs
   for (genvar m = 0; m < 4; m++) begin : g_pair
@@ -116,7 +121,8 @@
       .delay_write_re(delay_write_re[2*m]),
       .delay_write_im(delay_write_im[2*m]),
       .delay_read_re(delay_read_re[2*m]),
-      .delay_read_im(delay_read_im[2*m])
+      .delay_read_im(delay_read_im[2*m]),
+      .tap_position(stage_position[2*m])
     );
 
     fft_bf2ii #(
@@ -140,7 +146,8 @@
       .delay_write_re(delay_write_re[2*m+1]),
       .delay_write_im(delay_write_im[2*m+1]),
       .delay_read_re(delay_read_re[2*m+1]),
-      .delay_read_im(delay_read_im[2*m+1])
+      .delay_read_im(delay_read_im[2*m+1]),
+      .tap_position(stage_position[2*m+1])
     );
 
     if (m < 3) begin : g_twiddle
@@ -161,7 +168,9 @@
         .out_inverse(twiddle_inverse[m]),
         .out_tag(twiddle_tag[m]),
         .out_re(twiddle_re[m]),
-        .out_im(twiddle_im[m])
+        .out_im(twiddle_im[m]),
+        .tap_rounded_re(twiddle_rounded_re[m]),
+        .tap_rounded_im(twiddle_rounded_im[m])
       );
     end
   end
@@ -275,6 +284,31 @@
   assign out_re = stage_re[7];
   assign out_im = stage_im[7];
 
+  // clamp flags by transform kind
+  fft_clamp_monitor #(
+    .W(W)
+  ) u_clamp_monitor (
+    .clk(clk),
+    .rst_n(rst_n),
+    .input_first(input_first),
+    .input_re(input_re),
+    .input_im(input_im),
+    .stage_first(stage_first),
+    .stage_inverse(stage_inverse),
+    .stage_tag(stage_tag),
+    .stage_position(stage_position),
+    .stage_re(stage_re),
+    .stage_im(stage_im),
+    .delay_read_re(delay_read_re),
+    .delay_read_im(delay_read_im),
+    .twiddle_first(twiddle_first),
+    .twiddle_re(twiddle_re),
+    .twiddle_im(twiddle_im),
+    .twiddle_rounded_re(twiddle_rounded_re),
+    .twiddle_rounded_im(twiddle_rounded_im),
+    .clamp_kind(clamp_kind)
+  );
+
 `ifndef SYNTHESIS
   // input framing: 256 valid cycles from each first sample, none in between
   logic [8:0] input_remaining;
diff -ruN a/rtl/fft_twiddle_mult.sv b/rtl/fft_twiddle_mult.sv
--- a/rtl/fft_twiddle_mult.sv	2026-12-21 07:09:42.297742848 +0000
+++ b/rtl/fft_twiddle_mult.sv	2026-12-21 07:09:42.302993526 +0000
@@ -14,7 +14,9 @@
   input  logic [W-1:0] sin_value,
   input  logic         conjugate,
   output logic [W-1:0] out_re,
-  output logic [W-1:0] out_im
+  output logic [W-1:0] out_im,
+  output logic [W+3:0] tap_rounded_re,
+  output logic [W+3:0] tap_rounded_im
 );
 
   localparam int SUM_W = 2 * W + 2;
@@ -67,6 +69,8 @@
   assign sum_im = common_2 + second_2 + HALF;
   assign shifted_re = SHIFTED_W'(sum_re >>> SHIFT);
   assign shifted_im = SHIFTED_W'(sum_im >>> SHIFT);
+  assign tap_rounded_re = shifted_re;
+  assign tap_rounded_im = shifted_im;
 
   always_ff @(posedge clk) begin
     if (shifted_re > MAX_VALUE) begin
diff -ruN a/rtl/fft_twiddle_stage.sv b/rtl/fft_twiddle_stage.sv
--- a/rtl/fft_twiddle_stage.sv	2026-12-21 07:09:42.297868569 +0000
+++ b/rtl/fft_twiddle_stage.sv	2026-12-21 07:09:42.303034063 +0000
@@ -21,7 +21,9 @@
   output logic             out_inverse,
   output logic [TAG_W-1:0] out_tag,
   output logic [W-1:0]     out_re,
-  output logic [W-1:0]     out_im
+  output logic [W-1:0]     out_im,
+  output logic [W+3:0]     tap_rounded_re,
+  output logic [W+3:0]     tap_rounded_im
 );
 
   import ocr_pkg::TMUL_LATENCY;
@@ -96,7 +98,9 @@
     .sin_value(sin_value),
     .conjugate(out_inverse),
     .out_re(out_re),
-    .out_im(out_im)
+    .out_im(out_im),
+    .tap_rounded_re(tap_rounded_re),
+    .tap_rounded_im(tap_rounded_im)
   );
 
   // first marker follows the multiplier pipeline
diff -ruN a/rtl/maewo_ocr.sv b/rtl/maewo_ocr.sv
--- a/rtl/maewo_ocr.sv	2026-12-21 07:09:42.297965838 +0000
+++ b/rtl/maewo_ocr.sv	2026-12-21 07:09:42.303074582 +0000
@@ -168,6 +168,7 @@
   logic [23:0] dac_sample;
   logic        dac_underflow;
   logic        adc_overflow;
+  logic [4:0]  saturation;
 
   rx_port u_rx_port (
     .rx_clk(rx_clock),
@@ -215,6 +216,7 @@
     .block_cycles_max_clear(block_cycles_max_clear),
     .dac_underflow(dac_underflow),
     .adc_overflow(adc_overflow),
+    .saturation(saturation),
     .fence(fence),
     .core_fifo_clear(core_fifo_clear),
     .rx_enable(rx_enable),
@@ -243,7 +245,8 @@
     .playing(playing),
     .block_cycles(block_cycles),
     .block_cycles_max(block_cycles_max),
-    .block_cycles_max_clear(block_cycles_max_clear)
+    .block_cycles_max_clear(block_cycles_max_clear),
+    .saturation(saturation)
   );
 
 endmodule
diff -ruN a/rtl/ocr_core.sv b/rtl/ocr_core.sv
--- a/rtl/ocr_core.sv	2026-12-21 07:09:42.298010910 +0000
+++ b/rtl/ocr_core.sv	2026-12-21 07:09:42.303123580 +0000
@@ -26,7 +26,10 @@
   output logic        playing,
   output logic [15:0] block_cycles,
   output logic [15:0] block_cycles_max,
-  input  logic        block_cycles_max_clear
+  input  logic        block_cycles_max_clear,
+
+  // clamp flags: received, reference and inverse transform, canceller, output
+  output logic [4:0]  saturation
 );
 
   localparam int W = RAIL_WIDTH;
@@ -56,6 +59,28 @@
   logic [W-1:0]     t3_re;
   logic [W-1:0]     t3_im;
 
+  logic [2:0]       engine_clamp_kind;
+  logic             canceller_clamped;
+  logic             output_clamped;
+
+  // canceller taps for its clamp monitor
+  logic                 cancel_error_valid;
+  logic [W-1:0]         cancel_x_re;
+  logic [W-1:0]         cancel_x_im;
+  logic signed [W+16:0] cancel_estimate_re;
+  logic signed [W+16:0] cancel_estimate_im;
+  logic                 cancel_gain_valid;
+  logic [W-1:0]         cancel_error_re;
+  logic [W-1:0]         cancel_error_im;
+  logic [9:0]           cancel_gain;
+  logic                 cancel_coef_valid;
+  logic                 cancel_coef_update;
+  logic signed [39:0]   cancel_coef_sum_re;
+  logic signed [39:0]   cancel_coef_sum_im;
+  logic                 cancel_ramp_valid;
+  logic [W+3:0]         cancel_ramp_rounded_re;
+  logic [W+3:0]         cancel_ramp_rounded_im;
+
   assign sample_accepted = adc_pop;
 
   sequencer u_sequencer (
@@ -216,7 +241,8 @@
     .out_tag(result_tag),
     .out_index(result_index),
     .out_re(result_re),
-    .out_im(result_im)
+    .out_im(result_im),
+    .clamp_kind(engine_clamp_kind)
   );
 
   canceller #(
@@ -238,9 +264,72 @@
     .t3_read_enable(t3_read_enable),
     .t3_read_address(t3_read_address),
     .t3_re(t3_re),
-    .t3_im(t3_im)
+    .t3_im(t3_im),
+    .tap_error_valid(cancel_error_valid),
+    .tap_x_re(cancel_x_re),
+    .tap_x_im(cancel_x_im),
+    .tap_estimate_re(cancel_estimate_re),
+    .tap_estimate_im(cancel_estimate_im),
+    .tap_gain_valid(cancel_gain_valid),
+    .tap_error_re(cancel_error_re),
+    .tap_error_im(cancel_error_im),
+    .tap_gain(cancel_gain),
+    .tap_coef_valid(cancel_coef_valid),
+    .tap_coef_update(cancel_coef_update),
+    .tap_coef_sum_re(cancel_coef_sum_re),
+    .tap_coef_sum_im(cancel_coef_sum_im),
+    .tap_ramp_valid(cancel_ramp_valid),
+    .tap_ramp_rounded_re(cancel_ramp_rounded_re),
+    .tap_ramp_rounded_im(cancel_ramp_rounded_im)
   );
 
+  canceller_clamp_monitor #(
+    .W(W)
+  ) u_canceller_monitor (
+    .clk(clk),
+    .rst_n(rst_n),
+    .clearing(clearing),
+    .error_valid(cancel_error_valid),
+    .x_re(cancel_x_re),
+    .x_im(cancel_x_im),
+    .estimate_re(cancel_estimate_re),
+    .estimate_im(cancel_estimate_im),
+    .gain_valid(cancel_gain_valid),
+    .error_re(cancel_error_re),
+    .error_im(cancel_error_im),
+    .gain(cancel_gain),
+    .coef_valid(cancel_coef_valid),
+    .coef_update(cancel_coef_update),
+    .coef_sum_re(cancel_coef_sum_re),
+    .coef_sum_im(cancel_coef_sum_im),
+    .ramp_valid(cancel_ramp_valid),
+    .ramp_rounded_re(cancel_ramp_rounded_re),
+    .ramp_rounded_im(cancel_ramp_rounded_im),
+    .clamped(canceller_clamped)
+  );
+
+  // A 12-bit inverse output already fits the DAC, so only a wider rail has an output flag.
+  if (W > 12) begin : g_output_flag
+    output_clamp_monitor #(
+      .W(W)
+    ) u_output_monitor (
+      .clk(clk),
+      .rst_n(rst_n),
+      .clearing(clearing),
+      .result_valid(result_valid),
+      .result_tag(result_tag),
+      .result_index(result_index),
+      .result_re(result_re),
+      .result_im(result_im),
+      .clamped(output_clamped)
+    );
+  end else begin : g_no_output_flag
+    assign output_clamped = 1'b0;
+  end
+
+  // engine flags by kind: bit 0 T1, bit 1 T2, bit 2 T3
+  assign saturation = {output_clamped, canceller_clamped, engine_clamp_kind};
+
 `ifndef SYNTHESIS
   // Each T3 read of bin k must follow the reorder write of bin k by the previous T2, which
   // BLOCK_SPACING guarantees. The write cycle is taken as the T2 output cycle plus CANCEL_LATENCY.
diff -ruN a/rtl/output_clamp_monitor.sv b/rtl/output_clamp_monitor.sv
--- a/rtl/output_clamp_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/output_clamp_monitor.sv	2026-12-21 07:09:42.303169582 +0000
@@ -0,0 +1,39 @@
+// Clamp flag of the kept inverse output samples, for a rail wider than the DAC's 12 bits
+module output_clamp_monitor
+  import ocr_pkg::*;
+#(
+  parameter int W = RAIL_WIDTH
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             clearing,
+  input  logic             result_valid,
+  input  logic [TAG_W-1:0] result_tag,
+  input  logic [7:0]       result_index,
+  input  logic [W-1:0]     result_re,
+  input  logic [W-1:0]     result_im,
+  output logic             clamped
+);
+
+  // the framer's kept samples, rounded to 12 bits
+  logic kept;
+  logic signed [W:0] re_wide;
+  logic signed [W:0] im_wide;
+
+  assign kept = result_valid && result_tag[1:0] == KIND_T3 && result_index[0];
+  assign re_wide = ($signed({result_re[W-1], result_re}) + $signed((W+1)'(2 ** (W - 13)))) >>> (W - 12);
+  assign im_wide = ($signed({result_im[W-1], result_im}) + $signed((W+1)'(2 ** (W - 13)))) >>> (W - 12);
+
+  function automatic logic sample_clamps(input logic signed [W:0] value);
+    return (value > $signed((W+1)'(2047))) || (value < -$signed((W+1)'(2048)));
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamped <= 1'b0;
+    end else begin
+      clamped <= kept && !clearing && (sample_clamps(re_wide) || sample_clamps(im_wide));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv	2026-12-21 07:09:42.298235857 +0000
+++ b/rtl/spi_regs.sv	2026-12-21 07:09:42.303206779 +0000
@@ -35,6 +35,7 @@
   input  logic [15:0] block_cycles,
   input  logic [15:0] block_cycles_max,
   output logic        block_cycles_max_clear,
+  input  logic [4:0]  saturation,
 
   // rx port
   input  logic        dac_underflow,
@@ -358,6 +359,59 @@
     end
   end
 
+  // saturation status
+  // The flags come from the far side of the core, so they are registered once before use.
+  logic [4:0] saturation_flags;
+  logic       rx_sat_sticky;
+  logic       ref_sat_sticky;
+  logic       inv_sat_sticky;
+  logic       cancel_sat_sticky;
+  logic       out_sat_sticky;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_flags <= '0;
+    end else begin
+      saturation_flags <= saturation;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rx_sat_sticky <= 1'b0;
+      ref_sat_sticky <= 1'b0;
+      inv_sat_sticky <= 1'b0;
+      cancel_sat_sticky <= 1'b0;
+      out_sat_sticky <= 1'b0;
+    end else begin
+      if (saturation_flags[0] & ~events_masked) begin
+        rx_sat_sticky <= 1'b1;
+      end else if (write_status & write_data[6]) begin
+        rx_sat_sticky <= 1'b0;
+      end
+      if (saturation_flags[1] & ~events_masked) begin
+        ref_sat_sticky <= 1'b1;
+      end else if (write_status & write_data[7]) begin
+        ref_sat_sticky <= 1'b0;
+      end
+      if (saturation_flags[2] & ~events_masked) begin
+        inv_sat_sticky <= 1'b1;
+      end else if (write_status & write_data[8]) begin
+        inv_sat_sticky <= 1'b0;
+      end
+      if (saturation_flags[3] & ~events_masked) begin
+        cancel_sat_sticky <= 1'b1;
+      end else if (write_status & write_data[9]) begin
+        cancel_sat_sticky <= 1'b0;
+      end
+      if (saturation_flags[4] & ~events_masked) begin
+        out_sat_sticky <= 1'b1;
+      end else if (write_status & write_data[10]) begin
+        out_sat_sticky <= 1'b0;
+      end
+    end
+  end
+
   // BLOCK_COUNT
   logic [15:0] block_count;
 
@@ -378,7 +432,8 @@
     case (read_address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = {14'd0, control};
-      ADDR_STATUS: read_value = {10'd0, playing, adc_overflow_sticky, dac_underflow_sticky, rx_in_reset, fence | clearing, commit_pending};
+      ADDR_STATUS: read_value = {5'd0, out_sat_sticky, cancel_sat_sticky, inv_sat_sticky, ref_sat_sticky, rx_sat_sticky,
+                                 playing, adc_overflow_sticky, dac_underflow_sticky, rx_in_reset, fence | clearing, commit_pending};
       ADDR_BLOCK_COUNT: read_value = block_count;
       ADDR_APPLIED_BLOCK: read_value = applied_block;
       ADDR_BLOCK_CYCLES: read_value = block_cycles;
