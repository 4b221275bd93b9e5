--- a/rtl/top_estimator.sv
+++ b/rtl/top_estimator.sv
@@ -43,10 +43,35 @@
     bad_cycle = (|peak_valid) && !aligned_cycle;
   end
 
+  // PREVIOUS WORD
+  // The squarers take the step from the word of the cycle before, so an aligned word of bin 1
+  // or 2 must follow the aligned word of the bin before, of the same lane and transmitter.
+  logic       previous_aligned;
+  logic [5:0] previous_position;                // lane, transmitter and bin
+  logic       step_broken;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_aligned <= 1'b0;
+      previous_position <= '0;
+    end else begin
+      previous_aligned <= aligned_cycle;
+      previous_position <= {peak_tag[0][8:7], peak_tag[0][3:0]};
+    end
+  end
+
+  always_comb begin
+    logic [5:0] expected_position;
+    expected_position = {peak_tag[0][8:7], peak_tag[0][3:2], peak_tag[0][1:0] - 2'd1};
+    step_broken = aligned_cycle && (peak_tag[0][1:0] == 2'd1 || peak_tag[0][1:0] == 2'd2)
+                && !(previous_aligned && previous_position == expected_position);
+  end
+
   // WORDS PER LANE
   // The lowest partition that carries a word of a lane names its tag for the lane.
   logic [LANES-1:0] lane_hit;
   logic [LANES-1:0] lane_marked;
+  logic [LANES-1:0] lane_faulty;                // marked, or a step from the wrong word
   logic [LANES-1:0] lane_first_transmitter;
   logic [LANES-1:0] lane_last_word;
   logic [2:0]       lane_word_index [LANES];
@@ -71,12 +96,13 @@
           lane_last_word[lane] = lane_last_word[lane] | (peak_tag[r][3:0] == 4'b1111);
         end
       end
+      lane_faulty[lane] = lane_marked[lane] || (step_broken && peak_tag[0][8:7] == 2'(lane));
     end
   end
 
   // TARGET STATE PER LANE
   // A lane opens on a word of transmitter 0 and closes on kept bin 3 of transmitter 3.
-  // A target is clean when none of its cycles was misaligned or marked, its index never
+  // A target is clean when none of its cycles was misaligned or faulty, its index never
   // changed, and all 16 words came aligned.
   logic [LANES-1:0] lane_open;
   logic [LANES-1:0] lane_opening;
@@ -92,7 +118,7 @@
       logic [4:0] words_now;
       lane_opening[lane] = !lane_open[lane] && lane_hit[lane] && lane_first_transmitter[lane];
       lane_finish[lane] = lane_open[lane] && lane_last_word[lane];
-      clean_now = !bad_cycle && !lane_marked[lane]
+      clean_now = !bad_cycle && !lane_faulty[lane]
                 && (lane_open[lane] ? lane_clean[lane] && lane_word_index[lane] == lane_index[lane]
                                     : 1'b1);
       words_now = (lane_open[lane] ? lane_words[lane] : 5'd0) + 5'(aligned_cycle);
@@ -112,13 +138,13 @@
       for (int lane = 0; lane < LANES; lane++) begin
         if (lane_opening[lane]) begin
           lane_open[lane] <= 1'b1;
-          lane_clean[lane] <= !bad_cycle && !lane_marked[lane];
+          lane_clean[lane] <= !bad_cycle && !lane_faulty[lane];
           lane_words[lane] <= 5'(aligned_cycle);
           lane_index[lane] <= lane_word_index[lane];
         end else if (lane_finish[lane]) begin
           lane_open[lane] <= 1'b0;
         end else if (lane_open[lane] && lane_hit[lane]) begin
-          lane_clean[lane] <= lane_clean[lane] && !bad_cycle && !lane_marked[lane]
+          lane_clean[lane] <= lane_clean[lane] && !bad_cycle && !lane_faulty[lane]
                             && lane_word_index[lane] == lane_index[lane];
           lane_words[lane] <= lane_words[lane] + 5'(aligned_cycle);
         end
@@ -127,10 +153,16 @@
   end
 
   // POWER PIPELINE
-  // Only aligned words of an open or opening lane are summed; kept bin 3 adds nothing.
+  // Aligned words of kept bins 0 to 2 of an open or opening lane are squared. The step into
+  // bin 1 gives B and the step into bin 2 gives A; the word's take code says which.
+  localparam logic [1:0] TAKE_B = 2'd0;
+  localparam logic [1:0] TAKE_A = 2'd2;
+  localparam logic [1:0] TAKE_NONE = 2'd3;
+
   logic       word_valid;
   logic [1:0] word_lane;
   logic [1:0] word_bin;
+  logic [1:0] word_take;
   logic       word_start;
   logic       power_valid;
   logic [33:0] power_sum;
@@ -138,6 +170,11 @@
   always_comb begin
     word_lane = peak_tag[0][8:7];
     word_bin = peak_tag[0][1:0];
+    case (word_bin)
+      2'd1:    word_take = TAKE_B;
+      2'd2:    word_take = TAKE_A;
+      default: word_take = TAKE_NONE;
+    endcase
     word_valid = 1'b0;
     word_start = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -157,7 +194,7 @@
     .power_sum   (power_sum)
   );
 
-  // The word's lane, bin and start flag follow it down the three power stages.
+  // The word's lane, take code and start flag follow it down the three power stages.
   logic [4:0] word_info [3];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -165,14 +202,14 @@
       for (int n = 0; n < 3; n++)
         word_info[n] <= '0;
     end else begin
-      word_info[0] <= {word_start, word_lane, word_bin};
+      word_info[0] <= {word_start, word_lane, word_take};
       word_info[1] <= word_info[0];
       word_info[2] <= word_info[1];
     end
   end
 
   // ACCUMULATORS
-  // Dsum takes bin 2 less bin 0 and Psum takes bin 1; the first word of a target restarts both.
+  // Dsum takes A - B and Psum takes A + B; the first word of a target restarts both.
   logic signed [37:0] difference_sum [LANES];
   logic        [36:0] power_total [LANES];
 
@@ -186,11 +223,12 @@
       difference_base = word_info[2][4] ? 38'sd0 : difference_sum[lane];
       power_base = word_info[2][4] ? 37'd0 : power_total[lane];
       case (word_info[2][1:0])
-        2'd0:    difference_next[lane] = difference_base - 38'(power_sum);
-        2'd2:    difference_next[lane] = difference_base + 38'(power_sum);
+        TAKE_B:  difference_next[lane] = difference_base - 38'(power_sum);
+        TAKE_A:  difference_next[lane] = difference_base + 38'(power_sum);
         default: difference_next[lane] = difference_base;
       endcase
-      power_next[lane] = (word_info[2][1:0] == 2'd1) ? power_base + 37'(power_sum) : power_base;
+      power_next[lane] = (word_info[2][1:0] == TAKE_A || word_info[2][1:0] == TAKE_B)
+                       ? power_base + 37'(power_sum) : power_base;
     end
   end
 
--- a/rtl/top_estimator_power.sv
+++ b/rtl/top_estimator_power.sv
@@ -1,4 +1,4 @@
-// Sum of the four receivers' bin powers for one peak word, in three register stages.
+// Sum of the four receivers' powers of the halved step from the previous peak word, in three register stages.
 module top_estimator_power (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,6 +8,29 @@
   output logic [33:0] power_sum
 );
 
+  // PREVIOUS WORD
+  logic [31:0] previous_data [4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int r = 0; r < 4; r++)
+        previous_data[r] <= '0;
+    end else begin
+      previous_data <= word_data;
+    end
+  end
+
+  // HALVED STEP
+  logic signed [15:0] step [8];
+
+  for (genvar n = 0; n < 8; n++) begin : g_step
+    top_estimator_step u_step (
+      .sample   (word_data[n / 2][16 * (n % 2) +: 16]),
+      .previous (previous_data[n / 2][16 * (n % 2) +: 16]),
+      .step     (step[n])
+    );
+  end
+
   // SQUARE PARTIAL PRODUCTS
   // Each 16-bit part x = high * 256 + low, so x * x = high^2 * 2^16 + high * low * 2^9 + low^2.
   logic signed [7:0] part_high [8];
@@ -19,8 +42,8 @@
 
   always_comb begin
     for (int n = 0; n < 8; n++) begin
-      part_high[n] = word_data[n / 2][16 * (n % 2) + 8 +: 8];
-      part_low[n] = word_data[n / 2][16 * (n % 2) +: 8];
+      part_high[n] = step[n][15:8];
+      part_low[n] = step[n][7:0];
     end
   end
 
--- a/rtl/top_estimator_scale.sv
+++ b/rtl/top_estimator_scale.sv
@@ -1,4 +1,4 @@
-// Normalized discriminator e = clamp16(Dsum * RECIP >>> (m + 4)) and its step from the previous error.
+// Normalized discriminator e = clamp16(Dsum * RECIP >>> (m + 5)) and its step from the previous error.
 module top_estimator_scale (
   input  logic               clk,
   input  logic               rst_n,
@@ -17,7 +17,7 @@
   logic [5:0]  shift_needed;
   logic [36:0] thermometer;
   logic [4:0]  mantissa;
-  logic [5:0]  left_shift;                      // 36 - m
+  logic [5:0]  left_shift;                      // 35 - m
   logic        power_zero;
 
   always_comb begin
@@ -27,7 +27,7 @@
     shift_needed = '0;
     for (int j = 0; j <= 36; j++) begin
       if (ones_above[j] && (j == 36 || !ones_above[j + 1])) begin
-        shift_needed = 6'(36 - j);
+        shift_needed = (j == 36) ? 6'd0 : 6'(35 - j);
         for (int i = 0; i < 5; i++)
           bits_below[4 - i] = (j - 1 - i >= 0) ? power_sum[(j - 1 - i) < 0 ? 0 : (j - 1 - i)] : 1'b0;
       end
@@ -49,8 +49,10 @@
   end
 
   // RECIPROCAL AND PRESCALED DIFFERENCE
-  // Dsum is shifted left by 36 - m before the product, so that e is a fixed bit field of it.
-  // Where Dsum has significant bits beyond 42, it saturates: e clamps either way because RECIP >= 2^15.
+  // Dsum is shifted left by 35 - m before the product, so that e is a fixed bit field of it.
+  // Psum of eight squared halved steps stays below 2^36, so m = 36 does not occur.
+  // Where Dsum has significant bits above m + 4, it saturates: e clamps either way because RECIP >= 2^15.
+  // Since |A - B| <= A + B, that takes a sum that no run of the squarers gives.
   logic               too_wide;
   logic        [15:0] reciprocal;
   logic signed [41:0] scaled_difference;
--- a/rtl/top_estimator_step.sv
+++ b/rtl/top_estimator_step.sv
@@ -0,0 +1,18 @@
+// Halved step from the previous sample of one 16-bit part, rounded up and clipped to 16 bits.
+module top_estimator_step (
+  input  logic signed [15:0] sample,
+  input  logic signed [15:0] previous,
+  output logic signed [15:0] step
+);
+
+  logic signed [16:0] difference;
+  logic signed [16:0] rounded;
+
+  // Only a step of +65535 rounds to 32768, which is clipped to 32767.
+  always_comb begin
+    difference = 17'(sample) - 17'(previous);
+    rounded = (difference >>> 1) + 17'(difference[0]);
+    step = (rounded == 17'sd32768) ? 16'sd32767 : rounded[15:0];
+  end
+
+endmodule
