// Residual slope estimator and loop filter over the four partitions' first-pass peaks.
module top_estimator
  import cdm_pkg::LANES, cdm_pkg::TX, cdm_pkg::KEEP;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  peak_valid,
  input  logic [9:0]  peak_tag [4],
  input  logic [31:0] peak_data [4],
  input  logic        loop_enable,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [4:0]  table_index,
  input  logic [15:0] table_slope,
  input  logic [15:0] table_state,
  input  logic        table_host_written,
  output logic        slope_valid,
  output logic [1:0]  slope_lane,
  output logic [2:0]  slope_index,
  output logic [15:0] slope_value,
  output logic        table_write,
  output logic [15:0] table_state_new,
  output logic        count_skipped,
  output logic        count_misaligned,
  output logic [7:0]  loop_max
);

  // Cycles from the last peak in the input register to the command register, and the
  // cycles outside the top that the correction loop adds to it.
  localparam int LOOP_OUTSIDE = 5;

  localparam int WORDS_PER_TARGET = TX * KEEP;

  // INPUT STAGE
  // The squarers take the halved step into each word from the word of the cycle before. The
  // step is registered here with the peaks' valid bits and tags, so the estimator works one
  // cycle after the top's input register.
  logic [3:0]  input_valid;
  logic [9:0]  input_tag [4];
  logic [31:0] previous_data [4];
  logic [31:0] step_data [4];
  logic [15:0] step [8];

  for (genvar n = 0; n < 8; n++) begin : g_step
    top_estimator_step u_step (
      .sample   (peak_data[n / 2][16 * (n % 2) +: 16]),
      .previous (previous_data[n / 2][16 * (n % 2) +: 16]),
      .step     (step[n])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      for (int r = 0; r < 4; r++) begin
        input_tag[r] <= '0;
        previous_data[r] <= '0;
        step_data[r] <= '0;
      end
    end else begin
      input_valid <= peak_valid;
      input_tag <= peak_tag;
      previous_data <= peak_data;
      for (int r = 0; r < 4; r++)
        step_data[r] <= {step[2 * r + 1], step[2 * r]};
    end
  end

  // INPUT CYCLE
  logic aligned_cycle;
  logic bad_cycle;

  always_comb begin
    logic same_tags;
    same_tags = (input_tag[1][8:0] == input_tag[0][8:0]) && (input_tag[2][8:0] == input_tag[0][8:0])
              && (input_tag[3][8:0] == input_tag[0][8:0]);
    aligned_cycle = (&input_valid) && same_tags;
    bad_cycle = (|input_valid) && !aligned_cycle;
  end

  // PREVIOUS WORD
  // An aligned word of bin 1 or 2 must follow the aligned word of the bin before, of the same
  // lane and transmitter, or its step is not one of A and B.
  logic       previous_aligned;
  logic [5:0] previous_position;                // lane, transmitter and bin
  logic       step_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_aligned <= 1'b0;
      previous_position <= '0;
    end else begin
      previous_aligned <= aligned_cycle;
      previous_position <= {input_tag[0][8:7], input_tag[0][3:0]};
    end
  end

  always_comb begin
    logic [5:0] expected_position;
    expected_position = {input_tag[0][8:7], input_tag[0][3:2], input_tag[0][1:0] - 2'd1};
    step_broken = aligned_cycle && (input_tag[0][1:0] == 2'd1 || input_tag[0][1:0] == 2'd2)
                && !(previous_aligned && previous_position == expected_position);
  end

  // WORDS PER LANE
  // The lowest partition that carries a word of a lane names its tag for the lane.
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_marked;
  logic [LANES-1:0] lane_faulty;                // marked, or a step from the wrong word
  logic [LANES-1:0] lane_first_transmitter;
  logic [LANES-1:0] lane_last_word;
  logic [2:0]       lane_word_index [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = 1'b0;
      lane_marked[lane] = 1'b0;
      lane_first_transmitter[lane] = 1'b0;
      lane_last_word[lane] = 1'b0;
      lane_word_index[lane] = '0;
      for (int r = 3; r >= 0; r--) begin
        if (input_valid[r] && input_tag[r][8:7] == 2'(lane)) begin
          lane_hit[lane] = 1'b1;
          lane_word_index[lane] = input_tag[r][6:4];
          lane_first_transmitter[lane] = (input_tag[r][3:2] == 2'd0);
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (input_valid[r] && input_tag[r][8:7] == 2'(lane)) begin
          lane_marked[lane] = lane_marked[lane] | input_tag[r][9];
          lane_last_word[lane] = lane_last_word[lane] | (input_tag[r][3:0] == 4'b1111);
        end
      end
      lane_faulty[lane] = lane_marked[lane] || (step_broken && input_tag[0][8:7] == 2'(lane));
    end
  end

  // TARGET STATE PER LANE
  // A lane opens on a word of transmitter 0 and closes on kept bin 3 of transmitter 3.
  // A target is clean when none of its cycles was misaligned or faulty, its index never
  // changed, and all 16 words came aligned.
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_opening;
  logic [LANES-1:0] lane_finish;
  logic [LANES-1:0] lane_clean;
  logic [LANES-1:0] lane_finish_clean;
  logic [4:0]       lane_words [LANES];
  logic [2:0]       lane_index [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic clean_now;
      logic [4:0] words_now;
      lane_opening[lane] = !lane_open[lane] && lane_hit[lane] && lane_first_transmitter[lane];
      lane_finish[lane] = lane_open[lane] && lane_last_word[lane];
      clean_now = !bad_cycle && !lane_faulty[lane]
                && (lane_open[lane] ? lane_clean[lane] && lane_word_index[lane] == lane_index[lane]
                                    : 1'b1);
      words_now = (lane_open[lane] ? lane_words[lane] : 5'd0) + 5'(aligned_cycle);
      lane_finish_clean[lane] = clean_now && words_now == 5'(WORDS_PER_TARGET);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_open <= '0;
      lane_clean <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_words[lane] <= '0;
        lane_index[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_opening[lane]) begin
          lane_open[lane] <= 1'b1;
          lane_clean[lane] <= !bad_cycle && !lane_faulty[lane];
          lane_words[lane] <= 5'(aligned_cycle);
          lane_index[lane] <= lane_word_index[lane];
        end else if (lane_finish[lane]) begin
          lane_open[lane] <= 1'b0;
        end else if (lane_open[lane] && lane_hit[lane]) begin
          lane_clean[lane] <= lane_clean[lane] && !bad_cycle && !lane_faulty[lane]
                            && lane_word_index[lane] == lane_index[lane];
          lane_words[lane] <= lane_words[lane] + 5'(aligned_cycle);
        end
      end
    end
  end

  // POWER PIPELINE
  // The steps of aligned words of kept bins 0 to 2 of an open or opening lane are squared.
  // The step into bin 1 gives B and the step into bin 2 gives A; the take code says which.
  localparam logic [1:0] TAKE_B = 2'd0;
  localparam logic [1:0] TAKE_A = 2'd2;
  localparam logic [1:0] TAKE_NONE = 2'd3;

  logic       word_valid;
  logic [1:0] word_lane;
  logic [1:0] word_bin;
  logic [1:0] word_take;
  logic       word_start;
  logic       power_valid;
  logic [33:0] power_sum;

  always_comb begin
    word_lane = input_tag[0][8:7];
    word_bin = input_tag[0][1:0];
    case (word_bin)
      2'd1:    word_take = TAKE_B;
      2'd2:    word_take = TAKE_A;
      default: word_take = TAKE_NONE;
    endcase
    word_valid = 1'b0;
    word_start = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_lane == 2'(lane)) begin
        word_valid = aligned_cycle && word_bin != 2'd3 && (lane_open[lane] || lane_opening[lane]);
        word_start = lane_opening[lane];
      end
    end
  end

  top_estimator_power u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_data   (step_data),
    .power_valid (power_valid),
    .power_sum   (power_sum)
  );

  // The word's lane, take code and start flag follow it down the three power stages.
  logic [4:0] word_info [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++)
        word_info[n] <= '0;
    end else begin
      word_info[0] <= {word_start, word_lane, word_take};
      word_info[1] <= word_info[0];
      word_info[2] <= word_info[1];
    end
  end

  // ACCUMULATORS
  // Dsum takes A - B and Psum takes twice A + B; the first word of a target restarts both.
  // The factor of two gives the error one more right shift than the centre power did, and
  // Psum stays below 2^37 because a step is at most 2^15 in size.
  logic signed [37:0] difference_sum [LANES];
  logic        [36:0] power_total [LANES];

  logic signed [37:0] difference_next [LANES];
  logic        [36:0] power_next [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [37:0] difference_base;
      logic [36:0] power_base;
      difference_base = word_info[2][4] ? 38'sd0 : difference_sum[lane];
      power_base = word_info[2][4] ? 37'd0 : power_total[lane];
      case (word_info[2][1:0])
        TAKE_B:  difference_next[lane] = difference_base - 38'(power_sum);
        TAKE_A:  difference_next[lane] = difference_base + 38'(power_sum);
        default: difference_next[lane] = difference_base;
      endcase
      power_next[lane] = (word_info[2][1:0] == TAKE_A || word_info[2][1:0] == TAKE_B)
                       ? power_base + 37'({power_sum, 1'b0}) : power_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        difference_sum[lane] <= '0;
        power_total[lane] <= '0;
      end
    end else if (power_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (word_info[2][3:2] == 2'(lane)) begin
          difference_sum[lane] <= difference_next[lane];
          power_total[lane] <= power_next[lane];
        end
      end
    end
  end

  // FINISH ACCEPTANCE
  // One finish is in the stages at a time, because the table is read through one index
  // that must stay on the entry until the write. A finish that meets a busy pipeline
  // makes no update; lanes never finish that close together in the slot schedule.
  logic [6:1] stage_valid;
  logic       busy;
  logic       accept;
  logic       finish_any;
  logic       finish_clean;
  logic [1:0] finish_lane;
  logic [2:0] finish_index;
  logic       rejected;

  assign busy = |stage_valid;

  always_comb begin
    finish_any = 1'b0;
    finish_clean = 1'b0;
    finish_lane = '0;
    finish_index = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_finish[lane]) begin
        finish_any = 1'b1;
        finish_clean = lane_finish_clean[lane];
        finish_lane = 2'(lane);
        finish_index = lane_index[lane];
      end
    end
    accept = finish_any && !busy;
    rejected = (finish_any && busy) || ($countones(lane_finish) > 1);
  end

  // CONTROL STAGES
  logic       update_clean;
  logic [1:0] update_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      update_clean <= 1'b0;
      update_lane <= '0;
      table_index <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], accept};
      if (accept) begin
        update_clean <= finish_clean;
        update_lane <= finish_lane;
        table_index <= {finish_lane, finish_index};
      end
    end
  end

  // NORMALIZATION AND PRODUCT
  logic signed [15:0] error;
  logic signed [16:0] error_step;
  logic signed [37:0] lane_difference;
  logic        [36:0] lane_power;

  // Psum's last term, A of transmitter 3, enters with Dsum's, but the scale must see Psum
  // one cycle ahead of Dsum. It therefore takes Psum's next value while the lane's sum is
  // being written.
  always_comb begin
    lane_difference = difference_sum[0];
    lane_power = power_total[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (update_lane == 2'(lane)) begin
        lane_difference = difference_sum[lane];
        lane_power = power_total[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (update_lane == 2'(lane) && power_valid && word_info[2][3:2] == 2'(lane))
        lane_power = power_next[lane];
    end
  end

  top_estimator_scale u_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (busy),
    .power_sum      (lane_power),
    .difference_sum (lane_difference),
    .previous_error (table_state),
    .error          (error),
    .error_step     (error_step)
  );

  // SLOPE READ
  // The slope is read in the cycle of the first product half. A host write after it sets
  // host_written, which then blocks the table write.
  logic [15:0] slope_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slope_read <= '0;
    else if (stage_valid[4])
      slope_read <= table_slope;
  end

  // LOOP FILTER
  // delta = ((e - e_prev) >>> kp) + (e >>> ki); only the low 16 bits reach the slope.
  logic [15:0] proportional;
  logic [15:0] integral;
  logic        update_skip;

  assign proportional = 16'(error_step >>> kp_shift);
  assign integral = 16'(error >>> ki_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_lane <= '0;
      slope_index <= '0;
      slope_value <= '0;
      table_state_new <= '0;
      update_skip <= 1'b0;
    end else begin
      slope_valid <= stage_valid[6] && loop_enable && update_clean;
      update_skip <= stage_valid[6] && loop_enable && !update_clean;
      if (stage_valid[6]) begin
        slope_value <= slope_read + proportional + integral;
        slope_lane <= update_lane;
        slope_index <= table_index[2:0];
        table_state_new <= error;
      end
    end
  end

  // A host write seen in the update cycle blocks the table write; the partitions still get the slope.
  assign table_write = slope_valid && !table_host_written;

  // LOOP LATENCY
  // Counts from the last peak in the input stage to the slope in the command register, which
  // is one cycle after slope_valid. The input register's cycle and the partition's own cycles
  // are added as a constant.
  logic [7:0] loop_count;
  logic [7:0] loop_measured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_count <= '0;
    else if (accept)
      loop_count <= 8'd1;
    else if (loop_count != 8'd255)
      loop_count <= loop_count + 8'd1;
  end

  assign loop_measured = loop_count + 8'(2 + LOOP_OUTSIDE);

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_skipped <= 1'b0;
      count_misaligned <= 1'b0;
      loop_max <= '0;
    end else begin
      count_skipped <= update_skip || (slope_valid && table_host_written)
                     || (rejected && loop_enable);
      count_misaligned <= bad_cycle;
      if (slope_valid && loop_measured > loop_max)
        loop_max <= loop_measured;
    end
  end

endmodule
