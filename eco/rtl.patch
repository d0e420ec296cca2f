diff --git a/rtl/hsw_align.sv b/rtl/hsw_align.sv
index c95615b..df8ce5f 100644
--- a/rtl/hsw_align.sv
+++ b/rtl/hsw_align.sv
@@ -34,6 +34,8 @@ module hsw_align
   input  logic                         meas_valid,
   input  logic signed [LAG_W-1:0]      meas_lag,
   input  logic [PEAK_W-1:0]            meas_peak,
+  input  logic                         span_kept,
+  input  logic [$clog2(LAGS/2)-1:0]     main_before,
 
   output logic                         advance,
   output logic [1:0]                   at_start,
@@ -249,6 +251,41 @@ module hsw_align
   // measurement
   assign meas_block = clear | restart | corr_clear;
 
+  // Clean window (lock rule). Both branches delivered the whole span, and a positive lag reaches
+  // no further back than main's delivered words before the frame start.
+  logic meas_clean;
+
+  assign meas_clean = span_kept & (meas_lag <= $signed({2'b00, main_before}));
+
+  // Outage (lock rule). A measurement is void if, from the frame start that opens its window to
+  // the cycle before the one that applies it, the other branch stops or overflows, or the selected
+  // branch runs again after a stop, which leaves a gap in its stream.
+  logic outage;
+  logic [1:0] running_before;
+  logic outage_now;
+
+  assign outage_now = lose | (running[selected_next] & ~running_before[selected_next]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running_before <= '0;
+    end else begin
+      running_before <= running;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outage <= 1'b0;
+    end else if (clear || restart) begin
+      outage <= 1'b0;
+    end else if (frame_read) begin
+      outage <= outage_now;
+    end else begin
+      outage <= outage | outage_now;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       meas_pending <= 1'b0;
@@ -259,7 +296,8 @@ module hsw_align
       meas_step <= '0;
     end else if (meas_valid && !meas_block) begin
       meas_pending <= 1'b1;
-      meas_peak_ok <= meas_peak >= peak_min;
+      // peak, clean window and no outage (lock rule)
+      meas_peak_ok <= (meas_peak >= peak_min) & meas_clean & ~outage & ~outage_now;
       meas_zero <= meas_lag == LAG_ZERO;
       meas_small <= (meas_lag >= LAG_MINUS_ONE) && (meas_lag <= LAG_ONE);
       meas_positive <= meas_lag > LAG_ZERO;
@@ -270,8 +308,14 @@ module hsw_align
       end else begin
         meas_step <= LAG_ZERO;
       end
-    end else if (frame_read || clear || restart) begin
-      meas_pending <= 1'b0;
+    end else begin
+      if (frame_read || clear || restart) begin
+        meas_pending <= 1'b0;
+      end
+      // an outage while the measurement waits (lock rule)
+      if (outage_now) begin
+        meas_peak_ok <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/hsw_corr.sv b/rtl/hsw_corr.sv
index 1e1e810..e3f7b23 100644
--- a/rtl/hsw_corr.sv
+++ b/rtl/hsw_corr.sv
@@ -15,10 +15,13 @@ module hsw_corr #(
   input  logic                              word_valid,
   input  logic [hsw_pkg::WORD_W-1:0]        main_word,
   input  logic [hsw_pkg::WORD_W-1:0]        div_word,
+  input  logic [1:0]                        word_fresh,
   input  logic                              frame_start,
   output logic                              meas_valid,
   output logic signed [hsw_pkg::LAG_W-1:0]  meas_lag,
-  output logic [hsw_pkg::PEAK_W-1:0]        meas_peak
+  output logic [hsw_pkg::PEAK_W-1:0]        meas_peak,
+  output logic                              span_kept,
+  output logic [$clog2(LAGS/2)-1:0]         main_before
 );
 
   localparam int WORD_W = hsw_pkg::WORD_W;
@@ -32,6 +35,7 @@ module hsw_corr #(
   localparam int INDEX_W = $clog2(LAGS);
   localparam int LEVELS = $clog2(LAGS);
   localparam int STAGES = (LEVELS - 1) / 2;
+  localparam int BEFORE_W = $clog2(HALF);
 
   function automatic int level_nodes(int level);
     return (LAGS + (1 << level) - 1) >> level;
@@ -152,6 +156,44 @@ module hsw_corr #(
     end
   end
 
+  // Clean window (lock rule). Both branches must deliver every word from the frame start to the
+  // window's last pair, which is exactly the span in which the diversity line shifts. A tap above
+  // the centre also compares main words from before the frame start, so main's run of delivered
+  // words at the frame start bounds the lags that may lock.
+  logic [BEFORE_W-1:0] main_run;
+  logic main_kept;
+  logic div_kept;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      main_run <= '0;
+    end else if (clear) begin
+      main_run <= '0;
+    end else if (shift) begin
+      if (!word_fresh[0]) begin
+        main_run <= '0;
+      end else if (main_run != BEFORE_W'(HALF - 1)) begin
+        main_run <= main_run + 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge div_line_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      main_before <= '0;
+      main_kept <= 1'b0;
+      div_kept <= 1'b0;
+    end else begin
+      if (frame_start) begin
+        main_before <= main_run;
+      end
+      main_kept <= (frame_start | main_kept) & word_fresh[0];
+      div_kept <= (frame_start | div_kept) & word_fresh[1];
+    end
+  end
+
+  assign span_kept = main_kept & div_kept;
+
   // Diversity word broadcast to the taps: one equal copy per group of GROUP_TAPS taps to cut the
   // fan-out. Synthesis must keep these registers apart.
   // The sums read the copies only in the cycle after a window pair is shifted, so they load only then.
diff --git a/rtl/hsw_egress.sv b/rtl/hsw_egress.sv
index 39cc087..45c19e5 100644
--- a/rtl/hsw_egress.sv
+++ b/rtl/hsw_egress.sv
@@ -22,6 +22,7 @@ module hsw_egress
   output logic              corr_frame,
   output logic [WORD_W-1:0] corr_main,
   output logic [WORD_W-1:0] corr_div,
+  output logic [1:0]        corr_fresh,
 
   output logic              codeword_failed,
 
@@ -120,6 +121,9 @@ module hsw_egress
   assign corr_main = capture_main & {WORD_W{read_known[0]}};
   assign corr_div = capture_div & {WORD_W{read_known[1]}};
 
+  // A word is delivered when its branch read it in this slot. The lock rule counts only these.
+  assign corr_fresh = read_capture;
+
   // selection (3)
   logic [WORD_W-1:0] pick_data;
   logic              pick_send;
diff --git a/rtl/hsw_slice.sv b/rtl/hsw_slice.sv
index 808eca7..f23c7fb 100644
--- a/rtl/hsw_slice.sv
+++ b/rtl/hsw_slice.sv
@@ -192,6 +192,8 @@ module hsw_slice
   logic                   meas_valid;
   logic signed [LAG_W-1:0] meas_lag;
   logic [PEAK_W-1:0]      meas_peak;
+  logic                   span_kept;
+  logic [4:0]             main_before;
 
   logic selected;
   logic selected_next;
@@ -231,6 +233,8 @@ module hsw_slice
     .meas_valid    (meas_valid),
     .meas_lag      (meas_lag),
     .meas_peak     (meas_peak),
+    .span_kept     (span_kept),
+    .main_before   (main_before),
     .advance       (advance),
     .at_start      (at_start),
     .frame_read    (frame_read),
@@ -373,6 +377,7 @@ module hsw_slice
   logic              corr_frame;
   logic [WORD_W-1:0] corr_main;
   logic [WORD_W-1:0] corr_div;
+  logic [1:0]        corr_fresh;
 
   hsw_corr #(
     .LAGS(LAGS)
@@ -384,10 +389,13 @@ module hsw_slice
     .word_valid (corr_valid),
     .main_word  (corr_main),
     .div_word   (corr_div),
+    .word_fresh (corr_fresh),
     .frame_start(corr_frame),
     .meas_valid (meas_valid),
     .meas_lag   (meas_lag),
-    .meas_peak  (meas_peak)
+    .meas_peak  (meas_peak),
+    .span_kept  (span_kept),
+    .main_before(main_before)
   );
 
   // egress
@@ -411,6 +419,7 @@ module hsw_slice
     .corr_frame     (corr_frame),
     .corr_main      (corr_main),
     .corr_div       (corr_div),
+    .corr_fresh     (corr_fresh),
     .codeword_failed(codeword_sent_failed),
     .fr_data        (fr_data),
     .fr_valid       (fr_valid),
