// =====================================================================
// wmp_seq.sv  job order, window check, sub-block starts, credits
// =====================================================================

module wmp_seq #(
  parameter int H_LANES = 2,
  parameter int RESETS  = 1
) (
  input  logic             clk,
  input  logic [RESETS-1:0] rst_n,

  // job descriptors
  input  logic             job_valid,
  output logic             job_pop,
  input  logic [2:0]       job_reason,
  input  logic [3:0]       job_tag,
  input  logic             job_slot,
  input  logic             job_compound,
  input  logic             job_sub_x,
  input  logic             job_sub_y,
  input  logic [11:0]      job_mi_row,
  input  logic [11:0]      job_mi_col,
  input  logic [3:0]       job_col8,
  input  logic [3:0]       job_row8,
  input  logic [2:0]       job_cols_m1,
  input  logic [2:0]       job_rows_m1,
  input  logic [15:0]      job_win_x,
  input  logic [15:0]      job_win_y,
  input  logic [5:0]       job_win_rows_m1,
  input  logic [2:0]       job_win_beats_m1,
  output logic             release_valid,
  output logic             release_slot,

  // parameter slots, shear terms in units of 64
  input  logic [1:0]       slot_solved,
  input  logic [1:0][1:0]  slot_status,
  input  logic [1:0][23:0] slot_wp0,
  input  logic [1:0][23:0] slot_wp1,
  input  logic [1:0][16:0] slot_wp2,
  input  logic [1:0][13:0] slot_wp3,
  input  logic [1:0][13:0] slot_wp4,
  input  logic [1:0][16:0] slot_wp5,
  input  logic [1:0][9:0]  slot_alpha,
  input  logic [1:0][9:0]  slot_beta,
  input  logic [1:0][9:0]  slot_gamma,
  input  logic [1:0][9:0]  slot_delta,

  // reference sets and output credits
  input  logic [1:0]       set_full,
  input  logic             beat_taken,

  // filter starts
  output logic             sb_start,
  output logic             sb_start_window,
  output logic             sb_status,
  output logic             sb_job_last,
  output logic             sb_set,
  output logic [6:0]       sb_x,
  output logic [5:0]       sb_y,
  output logic [15:0]      sb_sx4,
  output logic [15:0]      sb_sy4,
  output logic [15:0]      sb_alpha,
  output logic [15:0]      sb_beta,
  output logic [15:0]      sb_gamma,
  output logic [15:0]      sb_delta,
  output logic             sb_compound,
  output logic             st_push,
  output logic [63:0]      st_word,

  output logic             busy
);

  localparam int SLOT_CYCLES = 128 / H_LANES;
  localparam int CREDITS     = 16 * H_LANES;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Reset copy of each register group: credits and starts, sequence
  localparam int GROUPS      = 2;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

  // =====================================================================
  // Job state
  // =====================================================================

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WAIT,
    ST_CALC,
    ST_ISSUE,
    ST_STEP,
    ST_STATUS
  } state_t;

  state_t      state;
  logic [3:0]  calc_step;
  logic        step_second;

  logic [2:0]  reason;
  logic [3:0]  tag;
  logic        slot;
  logic        compound;
  logic [2:0]  cols_m1;
  logic [2:0]  rows_m1;
  logic [15:0] win_x;
  logic [15:0] win_y;
  logic [5:0]  win_rows_m1;
  logic [2:0]  win_beats_m1;
  logic [15:0] src_x;
  logic [15:0] src_y;

  // srcX = (x + 8 j8 + 4) << sub_x, with x = (4 mi_col) >> sub_x
  logic [14:0] origin_x;
  logic [14:0] origin_y;

  assign origin_x = (job_sub_x ? {2'b00, job_mi_col, 1'b0} : {1'b0, job_mi_col, 2'b00})
                  + {8'd0, job_col8, 3'd4};
  assign origin_y = (job_sub_y ? {2'b00, job_mi_row, 1'b0} : {1'b0, job_mi_row, 2'b00})
                  + {8'd0, job_row8, 3'd4};

  always_ff @(posedge clk) begin
    if (state == ST_IDLE && job_valid) begin
      reason       <= job_reason;
      tag          <= job_tag;
      slot         <= job_slot;
      compound     <= job_compound;
      cols_m1      <= job_cols_m1;
      rows_m1      <= job_rows_m1;
      win_x        <= job_win_x;
      win_y        <= job_win_y;
      win_rows_m1  <= job_win_rows_m1;
      win_beats_m1 <= job_win_beats_m1;
      src_x        <= job_sub_x ? {origin_x, 1'b0} : {1'b0, origin_x};
      src_y        <= job_sub_y ? {origin_y, 1'b0} : {1'b0, origin_y};
    end
  end

  assign job_pop = (state == ST_IDLE) & job_valid;

  // =====================================================================
  // Copies of slot, sub_x and sub_y
  // =====================================================================

  // The slot and the subsampling of the job each select whole terms.
  // Every term takes its own copies, one for each part of its bits, all
  // loaded with the job.
  localparam int SLOT_COPIES = 28;
  localparam int SUB_COPIES  = 25;

  logic [SLOT_COPIES-1:0] slot_copy;
  logic [SUB_COPIES-1:0]  sub_x;
  logic [SUB_COPIES-1:0]  sub_y;

  for (genvar copy = 0; copy < SLOT_COPIES; copy++) begin : g_slot_copy
    wmp_copy_reg u_slot (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (job_pop),
      .d      (job_slot),
      .q      (slot_copy[copy])
    );
  end

  for (genvar copy = 0; copy < SUB_COPIES; copy++) begin : g_sub_copy
    wmp_copy_reg u_sub_x (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (job_pop),
      .d      (job_sub_x),
      .q      (sub_x[copy])
    );

    wmp_copy_reg u_sub_y (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (job_pop),
      .d      (job_sub_y),
      .q      (sub_y[copy])
    );
  end

  // Bit i of a term of width bits is taken from one when its copy of the
  // select, select[i * parts / width], is set.
  function automatic logic [31:0] pick(input logic [31:0] one,
                                       input logic [31:0] zero,
                                       input logic [7:0]  select,
                                       input int          parts,
                                       input int          width);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = select[(i < width) ? i * parts / width : parts - 1] ? one[i] : zero[i];
    end
    return result;
  endfunction

  // parameters of the job's slot
  logic signed [23:0] wp0;
  logic signed [23:0] wp1;
  logic [16:0]        wp2;
  logic signed [13:0] wp3;
  logic signed [13:0] wp4;
  logic [16:0]        wp5;

  assign wp0 = 24'(pick(32'(slot_wp0[1]), 32'(slot_wp0[0]), 8'(slot_copy[2:0]), 3, 24));
  assign wp1 = 24'(pick(32'(slot_wp1[1]), 32'(slot_wp1[0]), 8'(slot_copy[5:3]), 3, 24));
  assign wp2 = 17'(pick(32'(slot_wp2[1]), 32'(slot_wp2[0]), 8'(slot_copy[10:6]), 5, 17));
  assign wp3 = 14'(pick(32'(slot_wp3[1]), 32'(slot_wp3[0]), 8'(slot_copy[14:11]), 4, 14));
  assign wp4 = 14'(pick(32'(slot_wp4[1]), 32'(slot_wp4[0]), 8'(slot_copy[18:15]), 4, 14));
  assign wp5 = 17'(pick(32'(slot_wp5[1]), 32'(slot_wp5[0]), 8'(slot_copy[23:19]), 5, 17));

  // =====================================================================
  // Positions of the first sub-block
  // =====================================================================

  logic signed [17:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [34:0] mul_p;

  // The calculation step and its copies, one for each third of each
  // multiplier operand, one for the positions, one for the window check,
  // one for the spans, three for the first positions
  logic [3:0]       calc_step_next;
  logic [11:0][3:0] calc_copy;

  always_comb begin
    calc_step_next = calc_step;
    if (!group_reset_n[1]) begin
      calc_step_next = 4'd0;
    end else if (state == ST_WAIT) begin
      calc_step_next = 4'd0;
    end else if (state == ST_CALC) begin
      calc_step_next = calc_step + 4'd1;
    end
  end

  for (genvar copy = 0; copy < 12; copy++) begin : g_calc_copy
    wmp_copy_reg #(
      .WIDTH      (4),
      .USE_ENABLE (1'b0)
    ) u_calc_step (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (calc_step_next),
      .q      (calc_copy[copy])
    );
  end

  function automatic logic [17:0] operand_a(input logic [3:0] step);
    case (step)
      4'd0:    return {1'b0, wp2};
      4'd1:    return 18'(wp3);
      4'd2:    return 18'(wp4);
      default: return {1'b0, wp5};
    endcase
  endfunction

  function automatic logic [16:0] operand_b(input logic [3:0] step);
    case (step)
      4'd0, 4'd2: return {1'b0, src_x};
      default:    return {1'b0, src_y};
    endcase
  endfunction

  assign mul_a = signed'({6'(operand_a(calc_copy[2]) >> 12), 6'(operand_a(calc_copy[1]) >> 6),
                          6'(operand_a(calc_copy[0]))});
  assign mul_b = signed'({5'(operand_b(calc_copy[5]) >> 12), 6'(operand_b(calc_copy[4]) >> 6),
                          6'(operand_b(calc_copy[3]))});

  wmp_pipe_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17),
    .CHUNK   (4),
    .SLICE   (5)
  ) u_position_multiplier (
    .clk     (clk),
    .load    (1'b1),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_p)
  );

  // Positions stay within 32 bits for every MiRow and MiCol below 4096.
  logic signed [31:0] hold;
  logic signed [31:0] cur_x;
  logic signed [31:0] cur_y;
  logic signed [31:0] row_x;
  logic signed [31:0] row_y;
  logic signed [31:0] step_col_x;
  logic signed [31:0] step_col_y;
  logic signed [31:0] step_row_x;
  logic signed [31:0] step_row_y;
  logic [2:0]         col;
  logic [2:0]         row;
  logic               calc;
  logic               advance;
  logic               last_subblock;

  assign calc          = state == ST_CALC;
  assign advance       = (state == ST_STEP) & ~step_second;
  assign last_subblock = (col == cols_m1) & (row == rows_m1);

  // steps of one sub-block, 8 << sub samples of the source position
  always_comb begin
    step_col_x = pick(32'({1'b0, wp2, 4'd0}), 32'({1'b0, wp2, 3'd0}), 8'(sub_x[4:0]), 5, 21);
    step_col_y = pick(32'(signed'({wp4, 4'd0})), 32'(signed'({wp4, 3'd0})), 8'({sub_x[22], sub_x[8:5]}), 5, 18);
    step_row_x = pick(32'(signed'({wp3, 4'd0})), 32'(signed'({wp3, 3'd0})), 8'({sub_y[22], sub_y[3:0]}), 5, 18);
    step_row_y = pick(32'({1'b0, wp5, 4'd0}), 32'({1'b0, wp5, 3'd0}), 8'(sub_y[8:4]), 5, 21);
  end

  // spans across the job rectangle, cols_m1 or rows_m1 steps. Each sixth
  // of a span's bits takes its own copy of the step count.
  logic [11:0][2:0] cols_copy;
  logic [11:0][2:0] rows_copy;

  for (genvar copy = 0; copy < 12; copy++) begin : g_count_copy
    wmp_copy_reg #(
      .WIDTH (3)
    ) u_cols (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (job_pop),
      .d      (job_cols_m1),
      .q      (cols_copy[copy])
    );

    wmp_copy_reg #(
      .WIDTH (3)
    ) u_rows (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (job_pop),
      .d      (job_rows_m1),
      .q      (rows_copy[copy])
    );
  end

  function automatic logic signed [20:0] times(input logic signed [20:0] value,
                                               input logic [5:0][2:0]  count);
    logic signed [20:0] total;
    logic signed [20:0] shifted;
    logic        [20:0] term;
    total = '0;
    for (int k = 0; k < 3; k++) begin
      shifted = value <<< k;
      for (int i = 0; i < 21; i++) begin
        term[i] = count[i * 6 / 21][k] & shifted[i];
      end
      total = total + signed'(term);
    end
    return total;
  endfunction

  function automatic logic signed [24:0] span(input logic signed [20:0] value,
                                              input logic [5:0][2:0]  count,
                                              input logic [2:0]       sub);
    logic signed [24:0] wide;
    wide = 25'(times(value, count));
    return 25'(pick(32'(wide <<< 4), 32'(wide <<< 3), 8'(sub), 3, 25));
  endfunction

  logic               span_load;
  logic signed [24:0] span_col_y_next;
  logic signed [24:0] span_row_x_next;
  logic signed [24:0] span_col_x;
  logic        [23:0] span_col_y;
  logic        [23:0] span_row_x;
  logic signed [24:0] span_row_y;

  assign span_load       = calc && calc_copy[8] == 4'd0;
  assign span_col_y_next = span(21'(wp4), cols_copy[11:6], {sub_x[24], sub_x[12:11]});
  assign span_row_x_next = span(21'(wp3), rows_copy[5:0], {sub_y[23], sub_y[10:9]});

  always_ff @(posedge clk) begin
    if (span_load) begin
      span_col_x <= span({4'd0, wp2}, cols_copy[5:0], {sub_x[23], sub_x[10:9]});
      span_col_y <= span_col_y_next[23:0];
      span_row_x <= span_row_x_next[23:0];
      span_row_y <= span({4'd0, wp5}, rows_copy[11:6], {sub_y[24], sub_y[12:11]});
    end
  end

  // Signs of the cross spans, one copy for each four bits of a corner
  // term and for each two of its sign extension, where every bit of the
  // adder reads the sign
  logic [19:0] col_y_negative;
  logic [19:0] row_x_negative;

  for (genvar copy = 0; copy < 20; copy++) begin : g_sign_copy
    wmp_copy_reg u_col_y_sign (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (span_load),
      .d      (span_col_y_next[24]),
      .q      (col_y_negative[copy])
    );

    wmp_copy_reg u_row_x_sign (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (span_load),
      .d      (span_row_x_next[24]),
      .q      (row_x_negative[copy])
    );
  end

  // Sign copy that gates bit i of a corner term
  function automatic int sign_copy(input int i);
    return (i < 24) ? i / 4 : 6 + (i - 24) / 2;
  endfunction

  // A cross span, sign-extended, where it is negative or where it is not
  function automatic logic [31:0] when_negative(input logic [23:0] value,
                                                input logic [9:0]  negative);
    logic [31:0] wide;
    logic [31:0] result;
    wide = {8'hff, value};
    for (int i = 0; i < 32; i++) begin
      result[i] = negative[sign_copy(i)] & wide[i];
    end
    return result;
  endfunction

  function automatic logic [31:0] when_positive(input logic [23:0] value,
                                                input logic [9:0]  negative);
    logic [31:0] wide;
    logic [31:0] result;
    wide = {8'h00, value};
    for (int i = 0; i < 32; i++) begin
      result[i] = ~negative[sign_copy(i)] & wide[i];
    end
    return result;
  endfunction

  // The window check takes its own copies of the positions, one for the
  // low and one for the high corner
  logic signed [31:0] cur_x_next;
  logic signed [31:0] cur_y_next;
  logic [1:0][31:0]   window_x;
  logic [1:0][31:0]   window_y;

  always_comb begin
    cur_x_next = cur_x;
    cur_y_next = cur_y;
    if (calc && calc_copy[6] == 4'd5) begin
      cur_x_next = hold + mul_p[31:0];
    end
    if (calc && calc_copy[6] == 4'd7) begin
      cur_y_next = hold + mul_p[31:0];
    end
    if (advance) begin
      if (col == cols_m1) begin
        cur_x_next = row_x + step_row_x;
        cur_y_next = row_y + step_row_y;
      end else begin
        cur_x_next = cur_x + step_col_x;
        cur_y_next = cur_y + step_col_y;
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_window_copy
    wmp_copy_reg #(
      .WIDTH      (32),
      .USE_ENABLE (1'b0)
    ) u_window_x (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (cur_x_next),
      .q      (window_x[copy])
    );

    wmp_copy_reg #(
      .WIDTH      (32),
      .USE_ENABLE (1'b0)
    ) u_window_y (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (cur_y_next),
      .q      (window_y[copy])
    );
  end

  always_ff @(posedge clk) begin
    if (calc && calc_copy[9] == 4'd4) begin
      hold <= mul_p[31:0] + 32'(wp0);
    end
    if (calc && calc_copy[9] == 4'd6) begin
      hold <= mul_p[31:0] + 32'(wp1);
    end
    if (calc && calc_copy[10] == 4'd5) begin
      row_x <= hold + mul_p[31:0];
    end
    if (calc && calc_copy[11] == 4'd7) begin
      row_y <= hold + mul_p[31:0];
    end
    if (advance && col == cols_m1) begin
      row_x <= row_x + step_row_x;
      row_y <= row_y + step_row_y;
    end
    cur_x <= cur_x_next;
    cur_y <= cur_y_next;
  end

  // =====================================================================
  // Window check of the four corners
  // =====================================================================

  // The corners are cur + {0, span_col} + {0, span_row}. wp2 and wp5 are
  // positive, so only the sign of the cross terms decides which corner is
  // the lowest and which the highest.
  logic signed [31:0] low_x;
  logic signed [31:0] high_x;
  logic signed [31:0] low_y;
  logic signed [31:0] high_y;
  logic signed [15:0] ix_low;
  logic signed [15:0] ix_high;
  logic signed [15:0] iy_low;
  logic signed [15:0] iy_high;
  logic signed [18:0] rel_x_low;
  logic signed [18:0] rel_x_high_next;
  logic        [18:2] rel_x_high;
  logic signed [18:0] rel_y_low;
  logic signed [18:0] rel_y_high;
  logic               hit_x;
  logic               hit_y;
  logic [15:0]        need_x;
  logic [15:0]        need_y;
  logic [5:0]         need_rows_m1;
  logic [2:0]         need_beats_m1;
  logic [6:0]         window_width_m1;
  logic [15:0]        span_x_next;
  logic [15:1]        span_x;
  logic [15:0]        span_y;

  assign low_x  = window_x[0] + when_negative(span_row_x, row_x_negative[9:0]);
  assign high_x = window_x[1] + 32'(span_col_x) + when_positive(span_row_x, row_x_negative[19:10]);
  assign low_y  = window_y[0] + when_negative(span_col_y, col_y_negative[9:0]);
  assign high_y = window_y[1] + 32'(span_row_y) + when_positive(span_col_y, col_y_negative[19:10]);

  assign window_width_m1 = 7'd12 * {4'd0, win_beats_m1} + 7'd11;

  // beats needed less one, (span + 14) / 12 for up to 96 columns
  function automatic logic [2:0] beats_m1(input logic [15:0] width);
    logic [2:0] result;
    result = '0;
    for (int k = 2; k < 8; k++) begin
      if (width >= 16'(12 * k - 14)) begin
        result = 3'(k);
      end
    end
    return result == 3'd0 ? 3'd1 : result;
  endfunction
  assign need_x          = ix_low - 16'd7;
  assign need_y          = iy_low - 16'd7;

  // The window width less one, 12 k + 11, ends in 2'b11 and every beat
  // threshold is even, so the unsigned compares need only the upper bits
  assign rel_x_high_next = 19'(ix_high) + 19'sd7 - 19'(signed'(win_x));
  assign span_x_next     = ix_high - ix_low;

  always_ff @(posedge clk) begin
    if (calc && calc_copy[7] == 4'd6) begin
      ix_low  <= 16'(pick(32'(low_x >>> 17), 32'(low_x >>> 16), 8'(sub_x[15:13]), 3, 16));
      ix_high <= 16'(pick(32'(high_x >>> 17), 32'(high_x >>> 16), 8'(sub_x[18:16]), 3, 16));
    end
    if (calc && calc_copy[7] == 4'd7) begin
      rel_x_low  <= 19'(ix_low) - 19'sd7 - 19'(signed'(win_x));
      rel_x_high <= rel_x_high_next[18:2];
      span_x     <= span_x_next[15:1];
    end
    if (calc && calc_copy[7] == 4'd8) begin
      iy_low  <= 16'(pick(32'(low_y >>> 17), 32'(low_y >>> 16), 8'(sub_y[15:13]), 3, 16));
      iy_high <= 16'(pick(32'(high_y >>> 17), 32'(high_y >>> 16), 8'(sub_y[18:16]), 3, 16));
      hit_x         <= !rel_x_low[18] && rel_x_high <= 17'(window_width_m1[6:2]);
      need_beats_m1 <= beats_m1({span_x, 1'b0});
    end
    if (calc && calc_copy[7] == 4'd9) begin
      rel_y_low  <= 19'(iy_low) - 19'sd7 - 19'(signed'(win_y));
      rel_y_high <= 19'(iy_high) + 19'sd7 - 19'(signed'(win_y));
      span_y     <= iy_high - iy_low;
    end
    if (calc && calc_copy[7] == 4'd10) begin
      hit_y        <= !rel_y_low[18] && rel_y_high <= 19'(win_rows_m1);
      // span_y is at most 49 under the rectangle limits of wmp_cmd
      need_rows_m1 <= span_y[5:0] + 6'd14;
    end
  end

  // =====================================================================
  // Fields of the next sub-block
  // =====================================================================

  logic signed [31:0] x4;
  logic signed [31:0] y4;
  logic [6:0]         next_x;
  logic [5:0]         next_y;
  logic [15:0]        next_sx4;
  logic [15:0]        next_sy4;

  assign x4 = pick(cur_x >>> 1, cur_x, 8'(sub_x[21:19]), 3, 23);
  assign y4 = pick(cur_y >>> 1, cur_y, 8'(sub_y[21:19]), 3, 22);

  always_ff @(posedge clk) begin
    next_sx4 <= x4[15:0];
    next_sy4 <= y4[15:0];
    next_x   <= x4[22:16] - 7'd7 - win_x[6:0];
    next_y   <= y4[21:16] - 6'd7 - win_y[5:0];
  end

  // =====================================================================
  // Slot issue
  // =====================================================================

  logic [CREDIT_BITS-1:0] credits;
  logic [6:0]             gap;
  logic                   gap_done;
  logic                   fire_subblock;
  logic                   fire_status;
  logic                   fire;
  logic [3:0]             status_reason;
  logic                   set_select;
  logic                   retire;

  assign gap_done      = gap >= 7'(SLOT_CYCLES - 1);
  assign fire_subblock = (state == ST_ISSUE) & gap_done & (credits >= CREDIT_BITS'(16)) & set_full[set_select];
  assign fire_status   = (state == ST_STATUS) & gap_done & (credits != '0) & set_full[set_select];
  assign fire          = fire_subblock | fire_status;
  assign retire        = fire_status | (fire_subblock & last_subblock);

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      credits <= CREDIT_BITS'(CREDITS);
      gap     <= 7'(SLOT_CYCLES - 1);
    end else begin
      credits <= credits + CREDIT_BITS'(beat_taken) - (fire_subblock ? CREDIT_BITS'(16) : '0)
               - CREDIT_BITS'(fire_status);
      if (fire) begin
        gap <= 7'd0;
      end else if (!gap_done) begin
        gap <= gap + 7'd1;
      end
    end
  end

  // =====================================================================
  // Sequence control
  // =====================================================================

  always_ff @(posedge clk) begin
    calc_step <= calc_step_next;
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      state         <= ST_IDLE;
      step_second   <= 1'b0;
      col           <= 3'd0;
      row           <= 3'd0;
      status_reason <= 4'd0;
      set_select    <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (job_valid) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          col       <= 3'd0;
          row       <= 3'd0;
          if (reason != 3'd0) begin
            status_reason <= {1'b0, reason};
            state         <= ST_STATUS;
          end else if (slot_solved[slot]) begin
            if (slot_status[slot] != 2'd0) begin
              status_reason <= {2'b00, slot_status[slot]};
              state         <= ST_STATUS;
            end else begin
              state <= ST_CALC;
            end
          end
        end
        ST_CALC: begin
          if (calc_step == 4'd11) begin
            if (hit_x && hit_y) begin
              state <= ST_ISSUE;
            end else begin
              status_reason <= 4'd3;
              state         <= ST_STATUS;
            end
          end
        end
        ST_ISSUE: begin
          step_second <= 1'b0;
          if (fire_subblock) begin
            state <= last_subblock ? ST_IDLE : ST_STEP;
          end
        end
        ST_STEP: begin
          step_second <= 1'b1;
          if (step_second) begin
            state <= ST_ISSUE;
          end else if (col == cols_m1) begin
            col <= 3'd0;
            row <= row + 3'd1;
          end else begin
            col <= col + 3'd1;
          end
        end
        ST_STATUS: begin
          if (fire_status) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (retire) begin
        set_select <= ~set_select;
      end
    end
  end

  assign busy = state != ST_IDLE;

  // =====================================================================
  // Start registers
  // =====================================================================

  logic [63:0] status_word;

  always_comb begin
    status_word        = '0;
    status_word[3:0]   = status_reason;
    status_word[11:8]  = tag;
    if (status_reason == 4'd3) begin
      status_word[31:16] = need_x;
      status_word[47:32] = need_y;
      status_word[53:48] = need_rows_m1;
      status_word[58:56] = need_beats_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      sb_start      <= 1'b0;
      st_push       <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      sb_start      <= fire;
      st_push       <= fire_status;
      release_valid <= retire & (reason == 3'd0);
    end
  end

  // The reference window takes its own copy of sb_start
  wmp_copy_reg #(
    .USE_ENABLE (1'b0)
  ) u_start_window (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      (group_reset_n[0] & fire),
    .q      (sb_start_window)
  );

  always_ff @(posedge clk) begin
    if (fire) begin
      sb_status   <= fire_status;
      sb_job_last <= retire;
      sb_set      <= set_select;
      sb_x        <= fire_status ? 7'd0 : next_x;
      sb_y        <= fire_status ? 6'd0 : next_y;
      sb_sx4      <= next_sx4;
      sb_sy4      <= next_sy4;
      sb_alpha    <= {slot_alpha[slot_copy[24]], 6'd0};
      sb_beta     <= {slot_beta[slot_copy[25]], 6'd0};
      sb_gamma    <= {slot_gamma[slot_copy[26]], 6'd0};
      sb_delta    <= {slot_delta[slot_copy[27]], 6'd0};
      sb_compound <= compound;
      st_word     <= status_word;
      release_slot <= slot;
    end
  end

endmodule
