--- a/rtl/top_estimator.sv
+++ b/rtl/top_estimator.sv
@@ -31,22 +31,82 @@
 
   localparam int WORDS_PER_TARGET = TX * KEEP;
 
+  // INPUT STAGE
+  // The squarers take the halved step into each word from the word of the cycle before. The
+  // step is registered here with the peaks' valid bits and tags, so the estimator works one
+  // cycle after the top's input register.
+  logic [3:0]  input_valid;
+  logic [9:0]  input_tag [4];
+  logic [31:0] previous_data [4];
+  logic [31:0] step_data [4];
+  logic [15:0] step [8];
+
+  for (genvar n = 0; n < 8; n++) begin : g_step
+    top_estimator_step u_step (
+      .sample   (peak_data[n / 2][16 * (n % 2) +: 16]),
+      .previous (previous_data[n / 2][16 * (n % 2) +: 16]),
+      .step     (step[n])
+    );
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      input_valid <= '0;
+      for (int r = 0; r < 4; r++) begin
+        input_tag[r] <= '0;
+        previous_data[r] <= '0;
+        step_data[r] <= '0;
+      end
+    end else begin
+      input_valid <= peak_valid;
+      input_tag <= peak_tag;
+      previous_data <= peak_data;
+      for (int r = 0; r < 4; r++)
+        step_data[r] <= {step[2 * r + 1], step[2 * r]};
+    end
+  end
+
   // INPUT CYCLE
   logic aligned_cycle;
   logic bad_cycle;
 
   always_comb begin
     logic same_tags;
-    same_tags = (peak_tag[1][8:0] == peak_tag[0][8:0]) && (peak_tag[2][8:0] == peak_tag[0][8:0])
-              && (peak_tag[3][8:0] == peak_tag[0][8:0]);
-    aligned_cycle = (&peak_valid) && same_tags;
-    bad_cycle = (|peak_valid) && !aligned_cycle;
+    same_tags = (input_tag[1][8:0] == input_tag[0][8:0]) && (input_tag[2][8:0] == input_tag[0][8:0])
+              && (input_tag[3][8:0] == input_tag[0][8:0]);
+    aligned_cycle = (&input_valid) && same_tags;
+    bad_cycle = (|input_valid) && !aligned_cycle;
+  end
+
+  // PREVIOUS WORD
+  // An aligned word of bin 1 or 2 must follow the aligned word of the bin before, of the same
+  // lane and transmitter, or its step is not one of A and B.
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
+      previous_position <= {input_tag[0][8:7], input_tag[0][3:0]};
+    end
+  end
+
+  always_comb begin
+    logic [5:0] expected_position;
+    expected_position = {input_tag[0][8:7], input_tag[0][3:2], input_tag[0][1:0] - 2'd1};
+    step_broken = aligned_cycle && (input_tag[0][1:0] == 2'd1 || input_tag[0][1:0] == 2'd2)
+                && !(previous_aligned && previous_position == expected_position);
   end
 
   // WORDS PER LANE
   // The lowest partition that carries a word of a lane names its tag for the lane.
   logic [LANES-1:0] lane_hit;
   logic [LANES-1:0] lane_marked;
+  logic [LANES-1:0] lane_faulty;                // marked, or a step from the wrong word
   logic [LANES-1:0] lane_first_transmitter;
   logic [LANES-1:0] lane_last_word;
   logic [2:0]       lane_word_index [LANES];
@@ -59,24 +119,25 @@
       lane_last_word[lane] = 1'b0;
       lane_word_index[lane] = '0;
       for (int r = 3; r >= 0; r--) begin
-        if (peak_valid[r] && peak_tag[r][8:7] == 2'(lane)) begin
+        if (input_valid[r] && input_tag[r][8:7] == 2'(lane)) begin
           lane_hit[lane] = 1'b1;
-          lane_word_index[lane] = peak_tag[r][6:4];
-          lane_first_transmitter[lane] = (peak_tag[r][3:2] == 2'd0);
+          lane_word_index[lane] = input_tag[r][6:4];
+          lane_first_transmitter[lane] = (input_tag[r][3:2] == 2'd0);
         end
       end
       for (int r = 0; r < 4; r++) begin
-        if (peak_valid[r] && peak_tag[r][8:7] == 2'(lane)) begin
-          lane_marked[lane] = lane_marked[lane] | peak_tag[r][9];
-          lane_last_word[lane] = lane_last_word[lane] | (peak_tag[r][3:0] == 4'b1111);
+        if (input_valid[r] && input_tag[r][8:7] == 2'(lane)) begin
+          lane_marked[lane] = lane_marked[lane] | input_tag[r][9];
+          lane_last_word[lane] = lane_last_word[lane] | (input_tag[r][3:0] == 4'b1111);
         end
       end
+      lane_faulty[lane] = lane_marked[lane] || (step_broken && input_tag[0][8:7] == 2'(lane));
     end
   end
 
   // TARGET STATE PER LANE
   // A lane opens on a word of transmitter 0 and closes on kept bin 3 of transmitter 3.
-  // A target is clean when none of its cycles was misaligned or marked, its index never
+  // A target is clean when none of its cycles was misaligned or faulty, its index never
   // changed, and all 16 words came aligned.
   logic [LANES-1:0] lane_open;
   logic [LANES-1:0] lane_opening;
@@ -92,7 +153,7 @@
       logic [4:0] words_now;
       lane_opening[lane] = !lane_open[lane] && lane_hit[lane] && lane_first_transmitter[lane];
       lane_finish[lane] = lane_open[lane] && lane_last_word[lane];
-      clean_now = !bad_cycle && !lane_marked[lane]
+      clean_now = !bad_cycle && !lane_faulty[lane]
                 && (lane_open[lane] ? lane_clean[lane] && lane_word_index[lane] == lane_index[lane]
                                     : 1'b1);
       words_now = (lane_open[lane] ? lane_words[lane] : 5'd0) + 5'(aligned_cycle);
@@ -112,13 +173,13 @@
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
@@ -127,17 +188,28 @@
   end
 
   // POWER PIPELINE
-  // Only aligned words of an open or opening lane are summed; kept bin 3 adds nothing.
+  // The steps of aligned words of kept bins 0 to 2 of an open or opening lane are squared.
+  // The step into bin 1 gives B and the step into bin 2 gives A; the take code says which.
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
 
   always_comb begin
-    word_lane = peak_tag[0][8:7];
-    word_bin = peak_tag[0][1:0];
+    word_lane = input_tag[0][8:7];
+    word_bin = input_tag[0][1:0];
+    case (word_bin)
+      2'd1:    word_take = TAKE_B;
+      2'd2:    word_take = TAKE_A;
+      default: word_take = TAKE_NONE;
+    endcase
     word_valid = 1'b0;
     word_start = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -152,12 +224,12 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .word_valid  (word_valid),
-    .word_data   (peak_data),
+    .word_data   (step_data),
     .power_valid (power_valid),
     .power_sum   (power_sum)
   );
 
-  // The word's lane, bin and start flag follow it down the three power stages.
+  // The word's lane, take code and start flag follow it down the three power stages.
   logic [4:0] word_info [3];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -165,14 +237,16 @@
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
+  // Dsum takes A - B and Psum takes twice A + B; the first word of a target restarts both.
+  // The factor of two gives the error one more right shift than the centre power did, and
+  // Psum stays below 2^37 because a step is at most 2^15 in size.
   logic signed [37:0] difference_sum [LANES];
   logic        [36:0] power_total [LANES];
 
@@ -186,11 +260,12 @@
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
+                       ? power_base + 37'({power_sum, 1'b0}) : power_base;
     end
   end
 
@@ -243,17 +318,23 @@
   end
 
   // CONTROL STAGES
+  // The scale takes Psum one cycle ahead of Dsum, but Psum's last term, A of transmitter 3,
+  // enters with Dsum's. The error is then complete only in the cycle after stage 6, where
+  // the scale has stopped loading and holds it, so the update waits for that cycle.
   logic       update_clean;
   logic [1:0] update_lane;
+  logic       update_cycle;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_valid <= '0;
+      update_cycle <= 1'b0;
       update_clean <= 1'b0;
       update_lane <= '0;
       table_index <= '0;
     end else begin
       stage_valid <= {stage_valid[5:1], accept};
+      update_cycle <= stage_valid[6];
       if (accept) begin
         update_clean <= finish_clean;
         update_lane <= finish_lane;
@@ -320,9 +401,9 @@
       table_state_new <= '0;
       update_skip <= 1'b0;
     end else begin
-      slope_valid <= stage_valid[6] && loop_enable && update_clean;
-      update_skip <= stage_valid[6] && loop_enable && !update_clean;
-      if (stage_valid[6]) begin
+      slope_valid <= update_cycle && loop_enable && update_clean;
+      update_skip <= update_cycle && loop_enable && !update_clean;
+      if (update_cycle) begin
         slope_value <= slope_read + proportional + integral;
         slope_lane <= update_lane;
         slope_index <= table_index[2:0];
@@ -335,8 +416,9 @@
   assign table_write = slope_valid && !table_host_written;
 
   // LOOP LATENCY
-  // Counts from the last peak in the input register to the slope in the command register,
-  // which is one cycle after slope_valid. The partition's own cycles are added as a constant.
+  // Counts from the last peak in the input stage to the slope in the command register, which
+  // is one cycle after slope_valid. The input register's cycle and the partition's own cycles
+  // are added as a constant.
   logic [7:0] loop_count;
   logic [7:0] loop_measured;
 
@@ -349,7 +431,7 @@
       loop_count <= loop_count + 8'd1;
   end
 
-  assign loop_measured = loop_count + 8'(1 + LOOP_OUTSIDE);
+  assign loop_measured = loop_count + 8'(2 + LOOP_OUTSIDE);
 
   // COUNTERS
   always_ff @(posedge clk or negedge rst_n) begin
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
