// =====================================================================
// wmp_setup.sv  least-squares warp fit and shear setup
// =====================================================================

module wmp_setup #(
  parameter int RESETS      = 1,
  parameter int LOG2_COPIES = 1
) (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic [RESETS-1:0] rst_n,
  output logic             datapath_enable,
  input  logic             translate,

  // block start and neighbor pairs
  input  logic             blk_start,
  input  logic             blk_slot,
  input  logic [3:0]       blk_pairs,
  input  logic [LOG2_COPIES-1:0][2:0] blk_w4_log2,
  input  logic [LOG2_COPIES-1:0][2:0] blk_h4_log2,
  input  logic [11:0]      blk_mi_row,
  input  logic [11:0]      blk_mi_col,
  input  logic [15:0]      blk_mv_row,
  input  logic [15:0]      blk_mv_col,
  input  logic             pair_valid,
  input  logic [63:0]      pair_data,
  output logic             ready,
  output logic             busy,

  // parameter slots, shear terms in units of 64
  output logic [1:0]       slot_solved,
  output logic [1:0][1:0]  slot_status,
  output logic [1:0][23:0] slot_wp0,
  output logic [1:0][23:0] slot_wp1,
  output logic [1:0][16:0] slot_wp2,
  output logic [1:0][13:0] slot_wp3,
  output logic [1:0][13:0] slot_wp4,
  output logic [1:0][16:0] slot_wp5,
  output logic [1:0][9:0]  slot_alpha,
  output logic [1:0][9:0]  slot_beta,
  output logic [1:0][9:0]  slot_gamma,
  output logic [1:0][9:0]  slot_delta
);

  // Reset copy of each register group: accumulation, solve and slots
  localparam int GROUPS = 2;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

  // =====================================================================
  // Accumulation control
  // =====================================================================

  logic       acc_active;
  logic       acc_finish;
  logic       acc_done;
  logic [3:0] pairs_left;
  logic [3:0] scan_count;
  logic       p1_valid;
  logic       p2_valid;
  logic       p3_valid;
  logic       p3_last;
  logic       solving;
  logic [5:0] step;
  logic       load;

  assign load  = acc_done & ~solving;
  assign ready = ~acc_active & ~acc_done;
  assign busy  = acc_active | acc_done | solving;

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      acc_active <= 1'b0;
      acc_finish <= 1'b0;
      pairs_left <= 4'd0;
      scan_count <= 4'd0;
      p1_valid   <= 1'b0;
      p2_valid   <= 1'b0;
      p3_valid   <= 1'b0;
    end else begin
      p1_valid <= pair_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;

      if (blk_start) begin
        pairs_left <= blk_pairs;
        scan_count <= 4'd0;
      end else if (pair_valid) begin
        pairs_left <= pairs_left - 4'd1;
        if (!scan_count[3]) begin
          scan_count <= scan_count + 4'd1;
        end
      end

      if (blk_start) begin
        acc_active <= blk_pairs != 4'd0;
      end else if (acc_finish) begin
        acc_active <= 1'b0;
      end

      acc_finish <= p3_valid & p3_last;
    end
  end

  logic acc_done_next;

  always_comb begin
    acc_done_next = acc_done;
    if (!group_reset_n[0]) begin
      acc_done_next = 1'b0;
    end else if (blk_start) begin
      acc_done_next = blk_pairs == 4'd0;
    end else if (acc_finish) begin
      acc_done_next = 1'b1;
    end else if (load) begin
      acc_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acc_done <= acc_done_next;
  end

  // The datapath clock runs whenever a pair, a block start or the solve
  // needs an edge, so every datapath register below is free to update.
  assign datapath_enable = blk_start | pair_valid | p1_valid | p2_valid | p3_valid
                         | acc_finish | acc_done | solving;

  // =====================================================================
  // Block context
  // =====================================================================

  logic [14:1] ctx_mid_x;
  logic [14:1] ctx_mid_y;
  logic [15:0] ctx_mv_row;
  logic [15:0] ctx_mv_col;
  logic [6:0]  ctx_threshold;
  logic        ctx_slot;
  logic [2:0]  size_log2;
  logic [14:0] half_w;
  logic [14:0] half_h;

  // Block size copy 0 gives the threshold, copies 1 and 2 the low and
  // high bits of the half sizes
  localparam int LOW_COPY  = 1 % LOG2_COPIES;
  localparam int HIGH_COPY = 2 % LOG2_COPIES;

  function automatic logic [14:0] half_size(input logic [2:0] log2);
    return (15'd2 << log2) - 15'd1;
  endfunction

  assign size_log2 = (blk_w4_log2[0] > blk_h4_log2[0]) ? blk_w4_log2[0] : blk_h4_log2[0];
  assign half_w    = {11'(half_size(blk_w4_log2[HIGH_COPY]) >> 4), 4'(half_size(blk_w4_log2[LOW_COPY]))};
  assign half_h    = {11'(half_size(blk_h4_log2[HIGH_COPY]) >> 4), 4'(half_size(blk_h4_log2[LOW_COPY]))};

  // A block centre is a multiple of 4 plus an odd half size, so its bit
  // 0 is 1 and is not stored
  always_ff @(posedge datapath_clk) begin
    if (blk_start) begin
      ctx_mid_x  <= {1'b0, blk_mi_col, 1'b0} + half_w[14:1];
      ctx_mid_y  <= {1'b0, blk_mi_row, 1'b0} + half_h[14:1];
      ctx_mv_row <= blk_mv_row;
      ctx_mv_col <= blk_mv_col;
      ctx_slot   <= blk_slot;
      case (size_log2)
        3'd0, 3'd1, 3'd2: ctx_threshold <= 7'd16;
        3'd3:             ctx_threshold <= 7'd32;
        3'd4:             ctx_threshold <= 7'd64;
        default:          ctx_threshold <= 7'd112;
      endcase
    end
  end

  // =====================================================================
  // Pair stage 1: offsets from the block centre, motion difference
  // =====================================================================

  logic [15:0]        pair_mid_y;
  logic [15:0]        pair_mid_x;
  logic [15:0]        pair_mv_row;
  logic [15:0]        pair_mv_col;
  logic [16:0]        offset_x;
  logic [16:0]        offset_y;
  logic [16:0]        diff_col;
  logic [7:0]         diff_col_neg;
  logic [16:0]        diff_row;
  logic [7:0]         diff_row_neg;
  logic               small_col;
  logic               small_row;

  assign pair_mid_y  = pair_data[15:0];
  assign pair_mid_x  = pair_data[31:16];
  assign pair_mv_row = pair_data[47:32];
  assign pair_mv_col = pair_data[63:48];

  assign offset_x     = {1'b0, pair_mid_x} - {2'b00, ctx_mid_x, 1'b1};
  assign offset_y     = {1'b0, pair_mid_y} - {2'b00, ctx_mid_y, 1'b1};
  assign diff_col     = {pair_mv_col[15], pair_mv_col} - {ctx_mv_col[15], ctx_mv_col};
  assign diff_col_neg = ctx_mv_col[7:0] - pair_mv_col[7:0];
  assign diff_row     = {pair_mv_row[15], pair_mv_row} - {ctx_mv_row[15], ctx_mv_row};
  assign diff_row_neg = ctx_mv_row[7:0] - pair_mv_row[7:0];

  // LS_MV_MAX test, |difference| below 256
  assign small_col = (diff_col[16:8] == 9'h000) | ((diff_col[16:8] == 9'h1FF) & (diff_col[7:0] != 8'h00));
  assign small_row = (diff_row[16:8] == 9'h000) | ((diff_row[16:8] == 9'h1FF) & (diff_row[7:0] != 8'h00));

  logic signed [8:0] p1_px;
  logic signed [8:0] p1_py;
  logic signed [8:0] p1_dx;
  logic signed [8:0] p1_dy;
  logic [7:0]        p1_abs_dx;
  logic [7:0]        p1_abs_dy;
  logic              p1_small;
  logic              p1_first;
  logic              p1_use;
  logic              p1_last;

  always_ff @(posedge datapath_clk) begin
    p1_px     <= offset_x[8:0];
    p1_py     <= offset_y[8:0];
    p1_dx     <= diff_col[8:0];
    p1_dy     <= diff_row[8:0];
    p1_abs_dx <= diff_col[8] ? diff_col_neg : diff_col[7:0];
    p1_abs_dy <= diff_row[8] ? diff_row_neg : diff_row[7:0];
    p1_small  <= small_col & small_row;
    p1_first  <= scan_count == 4'd0;
    p1_use    <= ~scan_count[3];
    p1_last   <= pairs_left == 4'd1;
  end

  // =====================================================================
  // Pair stage 2: products, threshold of the add sample process
  // =====================================================================

  // With sx = 8 px and dx = sx + ddx, every ls_product reduces to 9 x 9
  // products of px, py, ddx and ddy. Each is kept as two 9 x 5 halves
  // and the halves are added when it is accumulated. Each half is formed
  // from two tiles, a_low takes the copy of a for the low half of b,
  // b_low the copy of b for the low slice of a, and so on.
  function automatic logic [27:0] halves(input logic signed [8:0] a_low,
                                         input logic signed [8:0] a_high,
                                         input logic signed [8:0] b_low,
                                         input logic        [7:0] b_high);
    logic signed [13:0] low;
    logic signed [13:0] high;
    low  = ((14'(signed'(a_low[8:5])) <<< 5) * signed'({1'b0, b_high[3:0]}))
         + (signed'({1'b0, a_low[4:0]}) * signed'({1'b0, b_low[3:0]}));
    high = ((14'(signed'(a_high[8:5])) <<< 5) * signed'({1'b0, b_high[7:4]}))
         + (signed'({1'b0, a_high[4:0]}) * signed'({1'b0, b_low[7:4]}))
         - ((b_low[8] ? 14'(a_high) : 14'sd0) <<< 4);
    return {high, low};
  endfunction

  function automatic logic signed [20:0] joined(input logic [27:0] value);
    return (21'(signed'(value[27:14])) <<< 4) + 21'(signed'(value[13:0]));
  endfunction

  logic [27:0]        p2_xx;
  logic [27:0]        p2_xy;
  logic [27:0]        p2_yy;
  logic [27:0]        p2_x_dx;
  logic [27:0]        p2_y_dx;
  logic [27:0]        p2_x_dy;
  logic [27:0]        p2_y_dy;
  logic signed [8:0]  p2_px;
  logic signed [8:0]  p2_py;
  logic signed [8:0]  p2_dx;
  logic signed [8:0]  p2_dy;
  logic               p2_pass;
  logic               p2_small;
  logic               p2_first;
  logic               p2_use;
  logic               p2_last;
  logic [8:0]         mv_distance;

  // The magnitudes take the sign from bit 8, which is exact only for a
  // difference below 256. A larger one fails the LS_MV_MAX test and is
  // over every threshold, so the pass also needs p1_small. The sign then
  // waits for a 9-bit carry instead of 17.
  assign mv_distance = {1'b0, p1_abs_dx} + {1'b0, p1_abs_dy};

  // Operand copies of the seven products: xx, xy, yy, x_dx, y_dx, x_dy,
  // y_dy, four for each product, loaded with the stage 1 operands
  logic [6:0][8:0]      factor_a_next;
  logic [6:0][8:0]      factor_b_next;
  logic [6:0][3:0][8:0] factor_copy;
  logic [6:0][27:0]     product_halves;

  assign factor_a_next = {offset_y[8:0], offset_x[8:0], offset_y[8:0], offset_x[8:0],
                          offset_y[8:0], offset_x[8:0], offset_x[8:0]};
  assign factor_b_next = {diff_row[8:0], diff_row[8:0], diff_col[8:0], diff_col[8:0],
                          offset_y[8:0], offset_y[8:0], offset_x[8:0]};

  for (genvar index = 0; index < 7; index++) begin : g_product
    // The copy of b for the high slice of a needs no sign
    for (genvar copy = 0; copy < 4; copy++) begin : g_factor_copy
      localparam int WIDTH = (copy == 3) ? 8 : 9;

      wmp_copy_reg #(
        .WIDTH      (WIDTH),
        .USE_ENABLE (1'b0)
      ) u_factor (
        .clk    (datapath_clk),
        .rst_n  (1'b1),
        .enable (1'b1),
        .d      (WIDTH'((copy < 2) ? factor_a_next[index] : factor_b_next[index])),
        .q      (factor_copy[index][copy][WIDTH-1:0])
      );

      if (WIDTH < 9) begin : g_no_sign
        assign factor_copy[index][copy][8] = 1'b0;
      end
    end

    assign product_halves[index] = halves(factor_copy[index][0], factor_copy[index][1],
                                          factor_copy[index][2], factor_copy[index][3][7:0]);
  end

  always_ff @(posedge datapath_clk) begin
    p2_xx    <= product_halves[0];
    p2_xy    <= product_halves[1];
    p2_yy    <= product_halves[2];
    p2_x_dx  <= product_halves[3];
    p2_y_dx  <= product_halves[4];
    p2_x_dy  <= product_halves[5];
    p2_y_dy  <= product_halves[6];
    p2_px    <= p1_px;
    p2_py    <= p1_py;
    p2_dx    <= p1_dx;
    p2_dy    <= p1_dy;
    p2_pass  <= p1_small && mv_distance <= {2'd0, ctx_threshold};
    p2_small <= p1_small;
    p2_first <= p1_first;
    p2_use   <= p1_use;
    p2_last  <= p1_last;
  end

  // =====================================================================
  // Pair stage 3: whole products
  // =====================================================================

  logic signed [17:0] p3_xx;
  logic signed [17:0] p3_xy;
  logic signed [17:0] p3_yy;
  logic signed [17:0] p3_x_dx;
  logic signed [17:0] p3_y_dx;
  logic signed [17:0] p3_x_dy;
  logic signed [17:0] p3_y_dy;
  logic signed [8:0]  p3_px;
  logic signed [8:0]  p3_py;
  logic signed [8:0]  p3_dx;
  logic signed [8:0]  p3_dy;
  logic               p3_pass;
  logic               p3_small;
  logic               p3_first;
  logic               p3_use;

  always_ff @(posedge datapath_clk) begin
    p3_xx    <= 18'(joined(p2_xx));
    p3_xy    <= 18'(joined(p2_xy));
    p3_yy    <= 18'(joined(p2_yy));
    p3_x_dx  <= 18'(joined(p2_x_dx));
    p3_y_dx  <= 18'(joined(p2_y_dx));
    p3_x_dy  <= 18'(joined(p2_x_dy));
    p3_y_dy  <= 18'(joined(p2_y_dy));
    p3_px    <= p2_px;
    p3_py    <= p2_py;
    p3_dx    <= p2_dx;
    p3_dy    <= p2_dy;
    p3_pass  <= p2_pass;
    p3_small <= p2_small;
    p3_first <= p2_first;
    p3_use   <= p2_use;
    p3_last  <= p2_last;
  end

  // =====================================================================
  // Pair stage 4: sums of products and of offsets
  // =====================================================================

  // The seven least-squares sums are linear in these sums, so they are
  // formed once, when the solve loads them.
  logic signed [20:0] sum_xx;
  logic signed [20:0] sum_xy;
  logic signed [20:0] sum_xy_next;
  logic signed [20:0] sum_xy_copy;
  logic signed [20:0] sum_yy;
  logic signed [20:0] sum_x_dx;
  logic signed [20:0] sum_y_dx;
  logic signed [20:0] sum_x_dy;
  logic signed [20:0] sum_y_dy;
  logic signed [11:0] sum_px;
  logic signed [11:0] sum_py;
  logic signed [11:0] sum_dx;
  logic signed [11:0] sum_dy;
  logic [3:0]         sum_count;
  logic signed [17:0] first_xx;
  logic signed [17:0] first_xy;
  logic signed [17:0] first_yy;
  logic signed [17:0] first_x_dx;
  logic signed [17:0] first_y_dx;
  logic signed [17:0] first_x_dy;
  logic signed [17:0] first_y_dy;
  logic signed [8:0]  first_px;
  logic signed [8:0]  first_py;
  logic signed [8:0]  first_dx;
  logic signed [8:0]  first_dy;
  logic               first_count;
  logic               any_pass;
  logic               take;
  logic signed [11:0] sum_dx_next;
  logic signed [11:0] sum_dy_next;
  logic signed [11:0] sum_px_next;
  logic signed [11:0] sum_py_next;

  assign take = p3_valid & p3_use & p3_pass & p3_small;

  // Each third of each group of sums has its own copy of p3_valid: 0 to 6
  // the product sums, 7 sum_px and sum_py, 8 sum_dx and sum_dy. Likewise
  // first_count has a copy for each group.
  logic [8:0][2:0] sum_valid;
  logic [8:0]      first_taken;
  logic            first_count_next;

  logic       p3_valid_next;

  assign p3_valid_next = group_reset_n[0] & p2_valid;

  for (genvar copy = 0; copy < 9; copy++) begin : g_valid_copy
    for (genvar part = 0; part < 3; part++) begin : g_part
      wmp_copy_reg #(
        .USE_ENABLE (1'b0)
      ) u_p3_valid (
        .clk    (clk),
        .rst_n  (1'b1),
        .enable (1'b1),
        .d      (p3_valid_next),
        .q      (sum_valid[copy][part])
      );
    end

    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_first_count (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (first_count_next),
      .q      (first_taken[copy])
    );
  end

  // Next value of one sum: cleared by a block start, increased by a taken
  // pair, reloaded from the first pair at the end if no pair passed
  function automatic logic [20:0] next_sum(input logic [20:0] sum,
                                           input logic [20:0] pair,
                                           input logic [20:0] first,
                                           input logic [2:0]  valid,
                                           input logic        taken,
                                           input int          width);
    logic [20:0] added;
    logic [20:0] finished;
    logic [20:0] result;
    added    = (p3_use && p3_pass && p3_small) ? sum + pair : sum;
    finished = (acc_finish && !any_pass) ? (taken ? first : '0) : sum;
    for (int i = 0; i < 21; i++) begin
      result[i] = !blk_start && (valid[(i < width) ? i * 3 / width : 2] ? added[i] : finished[i]);
    end
    return result;
  endfunction

  // The offset and motion sums are also next values, since their signs
  // have copies
  assign sum_dx_next = 12'(next_sum(21'(sum_dx), 21'(p3_dx), 21'(first_dx), sum_valid[8], first_taken[8], 12));
  assign sum_dy_next = 12'(next_sum(21'(sum_dy), 21'(p3_dy), 21'(first_dy), sum_valid[8], first_taken[8], 12));
  assign sum_px_next = 12'(next_sum(21'(sum_px), 21'(p3_px), 21'(first_px), sum_valid[7], first_taken[7], 12));
  assign sum_py_next = 12'(next_sum(21'(sum_py), 21'(p3_py), 21'(first_py), sum_valid[7], first_taken[7], 12));

  assign sum_xy_next = next_sum(sum_xy, 21'(p3_xy), 21'(first_xy), sum_valid[1], first_taken[1], 21);

  // A[0][1] reads its own copy of sum_xy
  wmp_copy_reg #(
    .WIDTH      (21),
    .USE_ENABLE (1'b0)
  ) u_sum_xy (
    .clk    (datapath_clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      (sum_xy_next),
    .q      (sum_xy_copy)
  );

  always_ff @(posedge datapath_clk) begin
    sum_xx   <= next_sum(sum_xx, 21'(p3_xx), 21'(first_xx), sum_valid[0], first_taken[0], 21);
    sum_xy   <= sum_xy_next;
    sum_yy   <= next_sum(sum_yy, 21'(p3_yy), 21'(first_yy), sum_valid[2], first_taken[2], 21);
    sum_x_dx <= next_sum(sum_x_dx, 21'(p3_x_dx), 21'(first_x_dx), sum_valid[3], first_taken[3], 21);
    sum_y_dx <= next_sum(sum_y_dx, 21'(p3_y_dx), 21'(first_y_dx), sum_valid[4], first_taken[4], 21);
    sum_x_dy <= next_sum(sum_x_dy, 21'(p3_x_dy), 21'(first_x_dy), sum_valid[5], first_taken[5], 21);
    sum_y_dy <= next_sum(sum_y_dy, 21'(p3_y_dy), 21'(first_y_dy), sum_valid[6], first_taken[6], 21);
    sum_px   <= sum_px_next;
    sum_py   <= sum_py_next;
    sum_dx   <= sum_dx_next;
    sum_dy   <= sum_dy_next;
  end

  always_ff @(posedge datapath_clk) begin
    if (blk_start) begin
      sum_count <= '0;
      any_pass  <= 1'b0;
    end else if (p3_valid) begin
      if (take) begin
        sum_count <= sum_count + 4'd1;
      end
      if (p3_use && p3_pass) begin
        any_pass <= 1'b1;
      end
    end else if (acc_finish && !any_pass) begin
      sum_count <= {3'd0, first_count};
    end
  end

  // Sign copies, three for each B sum, each extending a third of its
  // upper bits
  logic [17:0] dx_sign;
  logic [17:0] dy_sign;
  logic [7:0]  px_sign;
  logic [7:0]  py_sign;

  for (genvar copy = 0; copy < 18; copy++) begin : g_sign_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_dx_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (sum_dx_next[11]),
      .q      (dx_sign[copy])
    );

    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_dy_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (sum_dy_next[11]),
      .q      (dy_sign[copy])
    );
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_offset_sign_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_px_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (sum_px_next[11]),
      .q      (px_sign[copy])
    );

    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_py_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (sum_py_next[11]),
      .q      (py_sign[copy])
    );
  end

  // A sum sign-extended to 25 bits, each part of the extension from its
  // own copy of the sign
  function automatic logic [24:0] extended(input logic [24:0] value,
                                           input int          width,
                                           input logic [8:0]  sign,
                                           input int          copies);
    logic [24:0] result;
    result = value;
    for (int i = width; i < 25; i++) begin
      result[i] = sign[(i - width) * copies / (25 - width)];
    end
    return result;
  endfunction

  // The first pair is kept even if it fails the threshold, but it still
  // enters the sums only when it passes the LS_MV_MAX test.
  always_comb begin
    first_count_next = first_count;
    if (blk_start) begin
      first_count_next = 1'b0;
    end else if (p3_valid && p3_first) begin
      first_count_next = p3_small;
    end
  end

  always_ff @(posedge datapath_clk) begin
    first_count <= first_count_next;
    if (!blk_start && p3_valid && p3_first) begin
      first_xx    <= p3_xx;
      first_xy    <= p3_xy;
      first_yy    <= p3_yy;
      first_x_dx  <= p3_x_dx;
      first_y_dx  <= p3_y_dx;
      first_x_dy  <= p3_x_dy;
      first_y_dy  <= p3_y_dy;
      first_px    <= p3_px;
      first_py    <= p3_py;
      first_dx    <= p3_dx;
      first_dy    <= p3_dy;
    end
  end

  // =====================================================================
  // Solve control
  // =====================================================================

  localparam logic [5:0] LAST_STEP = 6'd40;

  logic       solving_next;
  logic [5:0] step_next;

  always_comb begin
    solving_next = solving;
    step_next    = step;
    if (!group_reset_n[1]) begin
      solving_next = 1'b0;
      step_next    = 6'd0;
    end else if (load) begin
      solving_next = 1'b1;
      step_next    = 6'd1;
    end else if (solving) begin
      step_next = step + 6'd1;
      if (step == LAST_STEP) begin
        solving_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    solving <= solving_next;
    step    <= step_next;
  end

  // Copies of the solve state, one for each decoded step,
  // loaded with its next value
  localparam int AT_COPIES = 41;

  logic [AT_COPIES-1:0][6:0] state_copy;

  for (genvar copy = 0; copy < AT_COPIES; copy++) begin : g_state_copy
    wmp_copy_reg #(
      .WIDTH      (7),
      .USE_ENABLE (1'b0)
    ) u_state (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      ({solving_next, step_next}),
      .q      (state_copy[copy])
    );
  end

  logic [LAST_STEP:0] at;

  always_comb begin
    for (int k = 0; k <= LAST_STEP; k++) begin
      at[k] = state_copy[k * AT_COPIES / (int'(LAST_STEP) + 1)] == {1'b1, 6'(k)};
    end
  end

  // Copies of the load, one for each group of about eight registers it
  // enables
  localparam int LOAD_A00    = 0;
  localparam int LOAD_A01    = 3;
  localparam int LOAD_A11    = 6;
  localparam int LOAD_MID    = 9;
  localparam int LOAD_MV     = 13;
  localparam int LOAD_SLOT   = 17;
  localparam int LOAD_COPIES = 20;

  logic [LOAD_COPIES-1:0] load_copy;

  for (genvar copy = 0; copy < LOAD_COPIES; copy++) begin : g_load_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_load (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (acc_done_next & ~solving_next),
      .q      (load_copy[copy])
    );
  end

  // =====================================================================
  // Solve operands
  // =====================================================================

  logic signed [24:0] a00;
  logic signed [24:0] a01;
  logic signed [24:0] a11;
  logic signed [24:0] bx0;
  logic signed [24:0] bx1;
  logic signed [24:0] by0;
  logic signed [24:0] by1;
  logic [14:1]        mid_x;
  logic [14:1]        mid_y;
  logic [15:0]        mv_row;
  logic [15:0]        mv_col;
  logic               slot;

  // ls_product(sx, sx) + 8 = 16 px^2 + 16 px + 8 with sx = 8 px, and
  // likewise for the other sums
  logic signed [24:0] xx16;
  logic signed [24:0] xy16;
  logic signed [24:0] yy16;
  logic signed [24:0] px8;
  logic signed [24:0] py8;
  logic signed [24:0] px8_a00;
  logic signed [24:0] py8_a11;
  logic signed [24:0] dx1 [2];
  logic signed [24:0] dy1 [2];
  logic signed [24:0] count4;

  assign xx16   = 25'(sum_xx) <<< 4;
  assign xy16   = 25'(sum_xy_copy) <<< 4;
  assign yy16   = 25'(sum_yy) <<< 4;
  assign px8     = signed'(extended({11'd0, sum_px[10:0], 3'd0}, 14, 9'(px_sign[3:0]), 4));
  assign py8     = signed'(extended({11'd0, sum_py[10:0], 3'd0}, 14, 9'(py_sign[3:0]), 4));
  assign px8_a00 = signed'(extended({11'd0, sum_px[10:0], 3'd0}, 14, 9'(px_sign[7:4]), 4));
  assign py8_a11 = signed'(extended({11'd0, sum_py[10:0], 3'd0}, 14, 9'(py_sign[7:4]), 4));
  assign dx1[0]  = signed'(extended({14'd0, sum_dx[10:0]}, 11, dx_sign[8:0], 9));
  assign dx1[1]  = signed'(extended({14'd0, sum_dx[10:0]}, 11, dx_sign[17:9], 9));
  assign dy1[0]  = signed'(extended({14'd0, sum_dy[10:0]}, 11, dy_sign[8:0], 9));
  assign dy1[1]  = signed'(extended({14'd0, sum_dy[10:0]}, 11, dy_sign[17:9], 9));
  assign count4 = {19'd0, sum_count, 2'd0};

  // The B sums reuse the A sums, for example Bx[1] = A[0][1] + 2 py ddx + ddx,
  // and are formed one step after the load, ahead of their first use.
  logic signed [24:0] a00_next;
  logic signed [24:0] a01_next;
  logic signed [24:0] a11_next;

  assign a00_next = xx16 + (px8_a00 <<< 1) + (count4 <<< 1);
  assign a01_next = xy16 + px8 + py8 + count4;
  assign a11_next = yy16 + (py8_a11 <<< 1) + (count4 <<< 1);

  // A[0][1] and its copies for the B sums share one load multiplexer,
  // so that a copy's output drives no multiplexer of its own
  logic signed [24:0] a01_load;

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      a01_load[i] = load_copy[LOAD_A01 + i / 9] ? a01_next[i] : a01[i];
    end
  end

  always_ff @(posedge datapath_clk) begin
    a01 <= a01_load;
    for (int i = 0; i < 25; i++) begin
      if (load_copy[LOAD_A00 + i / 9]) begin
        a00[i] <= a00_next[i];
      end
      if (load_copy[LOAD_A11 + i / 9]) begin
        a11[i] <= a11_next[i];
      end
    end
    for (int i = 1; i < 15; i++) begin
      if (load_copy[LOAD_MID + i / 8]) begin
        mid_x[i] <= ctx_mid_x[i];
      end
      if (load_copy[LOAD_MID + 2 + i / 8]) begin
        mid_y[i] <= ctx_mid_y[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (load_copy[LOAD_MV + i / 8]) begin
        mv_row[i] <= ctx_mv_row[i];
      end
      if (load_copy[LOAD_MV + 2 + i / 8]) begin
        mv_col[i] <= ctx_mv_col[i];
      end
    end
    if (load_copy[LOAD_SLOT]) begin
      slot <= ctx_slot;
    end
  end

  // The B sums take their own copies of A[0][1], loaded on every edge
  // with its next value
  logic signed [24:0] a01_bx;
  logic signed [24:0] a01_by;

  wmp_copy_reg #(
    .WIDTH      (25),
    .USE_ENABLE (1'b0)
  ) u_a01_bx (
    .clk    (datapath_clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      (a01_load),
    .q      (a01_bx)
  );

  wmp_copy_reg #(
    .WIDTH      (25),
    .USE_ENABLE (1'b0)
  ) u_a01_by (
    .clk    (datapath_clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      (a01_load),
    .q      (a01_by)
  );

  always_ff @(posedge datapath_clk) begin
    if (at[1]) begin
      bx0 <= a00 + (25'(sum_x_dx) <<< 1) + dx1[0];
      bx1 <= a01_bx + (25'(sum_y_dx) <<< 1) + dx1[1];
      by0 <= a01_by + (25'(sum_x_dy) <<< 1) + dy1[0];
      by1 <= a11 + (25'(sum_y_dy) <<< 1) + dy1[1];
    end
  end


  // Copies of slot: 0 to 7 select the halves of wp2 to wp5, 8 to 27
  // steer the parts of the slot writes, and slot itself the status and
  // the marks.
  localparam int SLOT_COPIES = 28;

  logic [SLOT_COPIES-1:0] slot_copy;
  logic [1:0]             ctx_slot_copy;

  // The copies are loaded from two copies of the block's slot
  for (genvar copy = 0; copy < 2; copy++) begin : g_ctx_slot_copy
    wmp_copy_reg u_ctx_slot (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (blk_start),
      .d      (blk_slot),
      .q      (ctx_slot_copy[copy])
    );
  end

  for (genvar copy = 0; copy < SLOT_COPIES; copy++) begin : g_slot_copy
    wmp_copy_reg u_slot (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (load_copy[LOAD_SLOT + copy / 10]),
      .d      (ctx_slot_copy[copy / 14]),
      .q      (slot_copy[copy])
    );
  end

  // parameters of the slot being solved
  logic [16:0]        wp2;
  logic signed [13:0] wp3;
  logic signed [13:0] wp4;
  logic [16:0]        wp5;
  logic signed [17:0] wp2_less_one;
  logic signed [17:0] wp5_less_one;

  assign wp2          = {slot_wp2[slot_copy[1]][16:8], slot_wp2[slot_copy[0]][7:0]};
  assign wp3          = {slot_wp3[slot_copy[3]][13:7], slot_wp3[slot_copy[2]][6:0]};
  assign wp4          = {slot_wp4[slot_copy[5]][13:7], slot_wp4[slot_copy[4]][6:0]};
  assign wp5          = {slot_wp5[slot_copy[7]][16:8], slot_wp5[slot_copy[6]][7:0]};
  // warpParams[2] and [5] lie in 57345 to 73727, so less 65536 is a sign
  // extension of the low 16 bits
  assign wp2_less_one = {~wp2[16], ~wp2[16], wp2[15:0]};
  assign wp5_less_one = {~wp5[16], ~wp5[16], wp5[15:0]};

  // =====================================================================
  // Shared 27 x 25 multiplier
  // =====================================================================

  // A product issued in step k is taken in step k + 5, after the operand
  // registers and four stages. The product of a 50-bit numerator and
  // divFactor takes two passes, the low 25 bits first, then the high
  // part. The sign of each product travels beside the multiplier for the
  // rounding constant.
  logic signed [49:0] num;
  logic signed [17:0] df;
  logic [14:0]        df_shear;
  logic               m1_load;
  logic signed [26:0] m1_a;
  logic signed [24:0] m1_b;
  logic [4:0][51:0]   m1_product;
  logic signed [51:0] m1_p_round;
  logic signed [31:0] m1_p_other;
  logic signed [51:0] m1_p_round_shear;
  logic signed [51:0] m1_p_round_low;
  logic [4:0]         m1_neg;
  logic               pass_low;
  logic               pass_high;

  assign pass_low  = at[12] | at[14] | at[16] | at[24];
  assign pass_high = at[13] | at[15] | at[17] | at[26];

  // The steps are one-hot, so the operands are an AND-OR over them
  // rather than a priority chain
  localparam int M1_CHOICES = 19;

  logic [M1_CHOICES-1:0]       m1_select;
  logic [M1_CHOICES-1:0][26:0] m1_a_choice;
  logic [M1_CHOICES-1:0][24:0] m1_b_choice;

  always_comb begin
    m1_select[0]  = at[1];     m1_a_choice[0]  = 27'(a00);                 m1_b_choice[0]  = a11;
    m1_select[1]  = at[2];     m1_a_choice[1]  = 27'(a01);                 m1_b_choice[1]  = a01;
    m1_select[2]  = at[5];     m1_a_choice[2]  = 27'(a11);                 m1_b_choice[2]  = bx0;
    m1_select[3]  = at[6];     m1_a_choice[3]  = 27'(a01);                 m1_b_choice[3]  = bx1;
    m1_select[4]  = at[7];     m1_a_choice[4]  = 27'(a01);                 m1_b_choice[4]  = bx0;
    m1_select[5]  = at[8];     m1_a_choice[5]  = 27'(a00);                 m1_b_choice[5]  = bx1;
    m1_select[6]  = at[9];     m1_a_choice[6]  = 27'(a11);                 m1_b_choice[6]  = by0;
    m1_select[7]  = at[10];    m1_a_choice[7]  = 27'(a01);                 m1_b_choice[7]  = by1;
    m1_select[8]  = at[11];    m1_a_choice[8]  = 27'(a01);                 m1_b_choice[8]  = by0;
    m1_select[9]  = at[18];    m1_a_choice[9]  = 27'(a00);                 m1_b_choice[9]  = by1;
    m1_select[10] = pass_low;  m1_a_choice[10] = {2'b00, num[24:0]};       m1_b_choice[10] = 25'(df);
    m1_select[11] = pass_high; m1_a_choice[11] = 27'(signed'(num[49:25])); m1_b_choice[11] = 25'(df);
    m1_select[12] = at[21];    m1_a_choice[12] = {12'd0, mid_x, 1'b1};     m1_b_choice[12] = 25'(wp2_less_one);
    m1_select[13] = at[23];    m1_a_choice[13] = {12'd0, mid_y, 1'b1};     m1_b_choice[13] = 25'(wp3);
    m1_select[14] = at[25];    m1_a_choice[14] = 27'(wp3);                 m1_b_choice[14] = 25'(wp4);
    m1_select[15] = at[27];    m1_a_choice[15] = 27'(wp4);                 m1_b_choice[15] = {10'd0, df_shear};
    m1_select[16] = at[29];    m1_a_choice[16] = {12'd0, mid_x, 1'b1};     m1_b_choice[16] = 25'(wp4);
    m1_select[17] = at[30];    m1_a_choice[17] = m1_p_other[26:0];         m1_b_choice[17] = {10'd0, df_shear};
    m1_select[18] = at[34];    m1_a_choice[18] = {12'd0, mid_y, 1'b1};     m1_b_choice[18] = 25'(wp5_less_one);
  end

  always_comb begin
    m1_a = '0;
    m1_b = '0;
    for (int i = 0; i < M1_CHOICES; i++) begin
      m1_a = m1_a | ({27{m1_select[i]}} & m1_a_choice[i]);
      m1_b = m1_b | ({25{m1_select[i]}} & m1_b_choice[i]);
    end
  end

  assign m1_load = |m1_select;

  always_ff @(posedge datapath_clk) begin
    if (pass_low) begin
      m1_neg[0] <= num[49] ^ df[17];
    end else if (at[27]) begin
      m1_neg[0] <= wp4[13];
    end else if (at[30]) begin
      m1_neg[0] <= m1_p_other[26];
    end else begin
      m1_neg[0] <= 1'b0;
    end
    m1_neg[4:1] <= m1_neg[3:0];
  end

  // Product copies: determinant and numerators, rounding, the rest
  wmp_pipe_multiplier #(
    .A_WIDTH (27),
    .B_WIDTH (25),
    .CHUNK   (4),
    .SLICE   (5),
    .COPIES  (5),
    .STAGES  (4)
  ) u_m1 (
    .clk     (datapath_clk),
    .load    (m1_load),
    .a       (m1_a),
    .b       (m1_b),
    .product (m1_product)
  );

  // low_pass, r1 shifted by 25 and r1 shifted by 16 or 0 read separate
  // copies of the rounded product, so that every bit stays within 24
  // loads
  assign m1_p_round       = signed'(m1_product[1]);
  assign m1_p_other       = signed'(m1_product[2][31:0]);
  assign m1_p_round_shear = signed'(m1_product[3]);
  assign m1_p_round_low   = signed'(m1_product[4]);

  // =====================================================================
  // Determinant and numerators
  // =====================================================================

  logic signed [49:0] hold;
  logic signed [49:0] product;
  logic signed [49:0] hold_less;
  logic signed [49:0] product_less;
  logic               det_zero;
  logic               hold_load;
  logic [31:0]        hold_low;

  assign product      = signed'(m1_product[0][49:0]);
  assign hold_less    = hold - product;
  assign product_less = product - hold;
  assign hold_load    = at[6] || at[10] || at[12] || at[14] || at[16] || at[26] || at[34];

  always_ff @(posedge datapath_clk) begin
    if (hold_load) begin
      hold <= product;
    end
    if (at[7]) begin
      det_zero <= hold == product;
    end
    if (at[11] || at[15]) begin
      num <= hold_less;
    end
    if (at[13] || at[23]) begin
      num <= product_less;
    end
  end

  // The translations read their own copy of the low half of hold
  wmp_copy_reg #(
    .WIDTH (32)
  ) u_hold_low (
    .clk    (datapath_clk),
    .rst_n  (1'b1),
    .enable (hold_load),
    .d      (product[31:0]),
    .q      (hold_low)
  );

  // =====================================================================
  // Resolve divisor: magnitude, normalize, Div_Lut
  // =====================================================================

  logic [48:0]        rd_mag;
  logic               rd_neg;
  logic [63:0]        norm_in;
  logic [63:0]        norm_a;
  logic [63:0]        norm_b;
  logic [63:0]        norm_c;
  logic [16:0]        rd_coarse;
  logic [2:0]         rd_zeros_hi;
  logic               rd_neg1;
  logic [16:0]        norm_d;
  logic [16:0]        norm_e;
  logic [16:0]        norm_f;
  logic [8:0]         rd_index;
  logic [16:0]        rd_high;
  logic [15:0]        rd_low;
  logic [256:0]       lut_select;
  logic [5:0]         rd_zeros;
  logic               rd_neg2;
  logic [13:0]        lut_offset;
  logic [13:0]        rd_offset;
  logic [5:0]         rd_zeros3;

  // det = hold - product at step 7, warpParams[2] at step 21
  always_ff @(posedge datapath_clk) begin
    if (at[21]) begin
      rd_mag <= {32'd0, wp2};
      rd_neg <= 1'b0;
    end else begin
      rd_mag <= hold_less[49] ? product_less[48:0] : hold_less[48:0];
      rd_neg <= hold_less[49];
    end
  end

  // coarse leading-zero shift by 32, 16 and 8
  assign norm_in = {15'd0, rd_mag};
  assign norm_a  = (norm_in[63:32] == '0) ? {norm_in[31:0], 32'd0} : norm_in;
  assign norm_b  = (norm_a[63:48] == '0)  ? {norm_a[47:0], 16'd0}  : norm_a;
  assign norm_c  = (norm_b[63:56] == '0)  ? {norm_b[55:0], 8'd0}   : norm_b;

  always_ff @(posedge datapath_clk) begin
    rd_coarse   <= norm_c[63:47];
    rd_zeros_hi <= {norm_in[63:32] == '0, norm_a[63:48] == '0, norm_b[63:56] == '0};
    rd_neg1     <= rd_neg;
  end

  // fine shift by 4, 2 and 1, then f = Round2 of the fraction to 8 bits
  assign norm_d = (rd_coarse[16:13] == '0) ? {rd_coarse[12:0], 4'd0} : rd_coarse;
  assign norm_e = (norm_d[16:15] == '0)    ? {norm_d[14:0], 2'd0}    : norm_d;
  assign norm_f = (norm_e[16] == 1'b0)     ? {norm_e[15:0], 1'b0}    : norm_e;

  // The Div_Lut index is registered as two one-hot halves, upper five
  // and lower four bits. A binary index register would drive the whole
  // table decode, so each select bit is instead the AND of one bit from
  // each half, and no half bit drives more than 17 of them.
  assign rd_index = {1'b0, norm_f[15:8]} + {8'd0, norm_f[7]};

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 17; i++) begin
      rd_high[i] <= rd_index[8:4] == 5'(i);
    end
    for (int i = 0; i < 16; i++) begin
      rd_low[i] <= rd_index[3:0] == 4'(i);
    end
    rd_zeros <= {rd_zeros_hi, rd_coarse[16:13] == '0, norm_d[16:15] == '0, norm_e[16] == 1'b0};
    rd_neg2  <= rd_neg1;
  end

  // Div_Lut
  always_comb begin
    for (int k = 0; k < 257; k++) begin
      lut_select[k] = rd_high[k / 16] && rd_low[k % 16];
    end
  end

  wmp_div_lut u_div_lut (
    .select (lut_select),
    .offset (lut_offset)
  );

  always_ff @(posedge datapath_clk) begin
    rd_offset <= lut_offset;
    rd_zeros3 <= rd_zeros;
  end

  // divFactor and divShift, with n = 63 - zeros
  logic [14:0]        factor;
  logic signed [17:0] factor_signed;
  logic signed [17:0] factor_scaled;
  logic [5:0]         ds;
  logic [5:0]         ds_value;
  logic               ds_nonzero;
  logic [51:0]        round_low;
  logic               shear_shift_30;

  // The scaling and the divisor shift each take a copy of the leading
  // zero count, and each half of the negation a copy of the sign
  logic [1:0][5:0] zeros_scale;
  logic [1:0][5:0] zeros_round;
  logic [1:0]      negative_copy;

  for (genvar copy = 0; copy < 2; copy++) begin : g_zeros_scale
    wmp_copy_reg #(
      .WIDTH      (6),
      .USE_ENABLE (1'b0)
    ) u_zeros_scale (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (rd_zeros),
      .q      (zeros_scale[copy])
    );
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_zeros_round
    wmp_copy_reg #(
      .WIDTH      (6),
      .USE_ENABLE (1'b0)
    ) u_zeros_round (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (rd_zeros),
      .q      (zeros_round[copy])
    );
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_negative_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_negative (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (rd_neg2),
      .q      (negative_copy[copy])
    );
  end

  assign factor        = {1'b0, rd_offset} + 15'd8192;
  assign factor_signed = (18'(factor) ^ {{9{negative_copy[1]}}, {9{negative_copy[0]}}})
                       + {17'd0, negative_copy[0]};

  function automatic logic [17:0] scaled_factor(input logic [5:0] zeros);
    case (zeros)
      6'd63:   return factor_signed <<< 2;
      6'd62:   return factor_signed <<< 1;
      default: return factor_signed;
    endcase
  endfunction

  assign factor_scaled = signed'({9'(scaled_factor(zeros_scale[1]) >> 9), 9'(scaled_factor(zeros_scale[0]))});

  // Warp estimation subtracts WARPEDMODEL_PREC_BITS from divShift. Setup
  // shear keeps n + 14, which is 29 or 30 for a diagonal parameter.
  function automatic logic [5:0] shift_of(input logic [5:0] zeros);
    return (zeros >= 6'd62) ? 6'd0 : 6'd61 - zeros;
  endfunction

  assign ds_value = shift_of(rd_zeros3);

  always_ff @(posedge datapath_clk) begin
    if (at[11]) begin
      df         <= factor_scaled;
      ds         <= ds_value;
      ds_nonzero <= ds_value != 6'd0;
      for (int i = 0; i < 52; i++) begin
        round_low[i] <= (i + 1) < int'(shift_of(zeros_round[i / 26]));
      end
    end
    if (at[25]) begin
      df_shear       <= factor;
      shear_shift_30 <= rd_zeros3 == 6'd47;
    end
  end

  // =====================================================================
  // Round2Signed by divShift
  // =====================================================================

  // Round2Signed(x, n) adds 2^(n-1) - 1 for a negative product and 2^(n-1)
  // otherwise, so the bits below n - 1 are a register loaded with the
  // shift and the sign enters as a carry. For the shear terms n is 29 or
  // 30.
  logic [67:0]        shear_round;
  logic               carry_low;
  logic               carry_shear;
  logic signed [51:0] low_pass;
  logic signed [51:0] low_pass_next;
  logic               low_pass_load;
  logic [7:0]         low_pass_sign;
  logic [15:0]        low_pass_extension;
  logic signed [67:0] r1;
  logic signed [67:0] r2;

  assign shear_round   = {39'd0, shear_shift_30, 28'hfffffff};
  assign carry_low     = ~m1_neg[4] & ds_nonzero;
  assign carry_shear   = ~m1_neg[4];
  assign low_pass_load = at[17] || at[19] || at[21] || at[29];
  assign low_pass_next = m1_p_round_low + signed'(round_low) + 52'(carry_low);

  always_ff @(posedge datapath_clk) begin
    if (low_pass_load) begin
      low_pass <= low_pass_next;
    end
  end

  // Sign copies of low_pass for its extension in r1, one for each two bits
  for (genvar copy = 0; copy < 8; copy++) begin : g_low_sign
    wmp_copy_reg u_low_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (low_pass_load),
      .d      (low_pass_next[51]),
      .q      (low_pass_sign[copy])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      low_pass_extension[i] = low_pass_sign[i / 2];
    end
  end

  logic signed [67:0] r1_next;
  logic [2:0]         r1_sign;

  always_comb begin
    r1_next = r1;
    if (at[18] || at[20] || at[22] || at[31]) begin
      r1_next = (68'(m1_p_round) <<< 25) + {low_pass_extension, low_pass};
    end
    if (at[32]) begin
      r1_next = (68'(m1_p_round_shear) <<< 16) + signed'(shear_round) + 68'(carry_shear);
    end
    if (at[35]) begin
      r1_next = 68'(m1_p_round_shear) + signed'(shear_round) + 68'(carry_shear);
    end
  end

  always_ff @(posedge datapath_clk) begin
    r1 <= r1_next;
  end

  // Copies of the sign of r1, which fills the shifter
  for (genvar copy = 0; copy < 3; copy++) begin : g_r1_sign
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_r1_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (r1_next[67]),
      .q      (r1_sign[copy])
    );
  end

  // r2 is r1 shifted by ds, or by the shear shift after step 32. The
  // amount is a register loaded with its next value, in one copy for
  // each group of eight bits of the shifter.
  localparam int SHIFT_COPIES = 9;

  logic [5:0]                  ds_next;
  logic                        shear_next;
  logic [5:0]                  amount_next;
  logic [SHIFT_COPIES-1:0][5:0] amount;
  logic signed [67:0]          shifted;
  logic signed [67:0]          shift_stage;

  assign ds_next     = at[11] ? ds_value : ds;
  assign shear_next  = at[25] ? (rd_zeros3 == 6'd47) : shear_shift_30;
  assign amount_next = (step_next > 6'd32) ? (shear_next ? 6'd30 : 6'd29) : ds_next;

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_amount
    wmp_copy_reg #(
      .WIDTH      (6),
      .USE_ENABLE (1'b0)
    ) u_amount (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (amount_next),
      .q      (amount[copy])
    );
  end

  // arithmetic shift right, one level for each amount bit
  always_comb begin
    shifted = {r1_sign[0], r1[66:0]};
    for (int level = 0; level < 6; level++) begin
      shift_stage = shifted;
      for (int i = 0; i < 68; i++) begin
        if (amount[i * SHIFT_COPIES / 68][level]) begin
          if (i + (1 << level) < 68) begin
            shifted[i] = shift_stage[(i + (1 << level) < 68) ? i + (1 << level) : 67];
          end else begin
            shifted[i] = r1_sign[(i + (1 << level) - 68) * 3 / 32];
          end
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    r2 <= shifted;
  end

  // =====================================================================
  // Clamps
  // =====================================================================

  logic [16:0]        diag;
  logic signed [13:0] nondiag;

  always_comb begin
    if (r2 > 68'sd73727) begin
      diag = 17'd73727;
    end else if (r2 < 68'sd57345) begin
      diag = 17'd57345;
    end else begin
      diag = r2[16:0];
    end
  end

  always_comb begin
    if (r2 > 68'sd8191) begin
      nondiag = 14'sd8191;
    end else if (r2 < -68'sd8191) begin
      nondiag = -14'sd8191;
    end else begin
      nondiag = r2[13:0];
    end
  end

  // =====================================================================
  // Translations
  // =====================================================================

  logic signed [31:0] mv_row_scaled;
  logic signed [31:0] mv_col_scaled;
  logic signed [31:0] trans;
  logic signed [23:0] trans_clamped;

  // Two copies of each motion sign share its extension
  logic [1:0] mv_row_sign;
  logic [1:0] mv_col_sign;

  for (genvar copy = 0; copy < 2; copy++) begin : g_mv_sign
    wmp_copy_reg u_row_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (load_copy[LOAD_MV + 1]),
      .d      (ctx_mv_row[15]),
      .q      (mv_row_sign[copy])
    );

    wmp_copy_reg u_col_sign (
      .clk    (datapath_clk),
      .rst_n  (1'b1),
      .enable (load_copy[LOAD_MV + 3]),
      .d      (ctx_mv_col[15]),
      .q      (mv_col_sign[copy])
    );
  end

  assign mv_row_scaled = {mv_row_sign[1], mv_row_sign[1], mv_row_sign[0], mv_row, 13'd0};
  assign mv_col_scaled = {mv_col_sign[1], mv_col_sign[1], mv_col_sign[0], mv_col, 13'd0};

  always_ff @(posedge datapath_clk) begin
    if (at[28]) begin
      trans <= mv_col_scaled - hold_low - m1_p_other[31:0];
    end
    if (at[39]) begin
      trans <= mv_row_scaled - hold_low - m1_p_other[31:0];
    end
  end

  always_comb begin
    if (trans > 32'sd8388607) begin
      trans_clamped = 24'sd8388607;
    end else if (trans < -32'sd8388608) begin
      trans_clamped = -24'sd8388608;
    end else begin
      trans_clamped = trans[23:0];
    end
  end

  // =====================================================================
  // Setup shear terms
  // =====================================================================

  // |Round2Signed(x, 6)| is Round2(|x|, 6), and -x + 32 is ~x + 33
  function automatic logic [9:0] reduced_magnitude(input logic signed [17:0] value);
    logic [17:0] rounded;
    rounded = (value[17] ? ~value : value) + (value[17] ? 18'd33 : 18'd32);
    return rounded[15:6];
  endfunction

  logic signed [17:0] beta0;
  logic signed [17:0] gamma0;
  logic signed [17:0] delta0;
  logic [9:0]         mag_a;
  logic [9:0]         mag_b;
  logic [9:0]         mag_g;
  logic [9:0]         mag_d;
  logic               neg_a;
  logic               neg_b;
  logic               neg_g;
  logic               neg_d;
  logic               shear_bad_ab;
  logic               shear_bad_gd;

  assign beta0 = 18'(wp3);

  always_ff @(posedge datapath_clk) begin
    if (at[21]) begin
      mag_a <= reduced_magnitude(wp2_less_one);
      neg_a <= wp2_less_one[17];
    end
    if (at[23]) begin
      mag_b <= reduced_magnitude(beta0);
      neg_b <= beta0[17];
    end
    if (at[24]) begin
      shear_bad_ab <= ({2'd0, mag_a, 2'd0} + {1'b0, mag_b, 3'd0} - {4'd0, mag_b}) >= 14'd1024;
    end
    if (at[34]) begin
      gamma0 <= r2[17:0];
    end
    if (at[35]) begin
      mag_g <= reduced_magnitude(gamma0);
      neg_g <= gamma0[17];
    end
    if (at[37]) begin
      delta0 <= signed'({1'b0, wp5}) - r2[17:0] - 18'sd65536;
    end
    if (at[38]) begin
      mag_d <= reduced_magnitude(delta0);
      neg_d <= delta0[17];
    end
    if (at[39]) begin
      shear_bad_gd <= ({1'b0, mag_g} + {1'b0, mag_d}) >= 11'd256;
    end
  end

  // =====================================================================
  // Parameter slots
  // =====================================================================

  always_ff @(posedge datapath_clk) begin
    if (at[20]) begin
      slot_wp2[slot_copy[8]][7:0]  <= diag[7:0];
      slot_wp2[slot_copy[9]][16:8] <= diag[16:8];
    end
    if (at[22]) begin
      slot_wp3[slot_copy[10]][6:0]  <= nondiag[6:0];
      slot_wp3[slot_copy[11]][13:7] <= nondiag[13:7];
    end
    if (at[24]) begin
      slot_wp4[slot_copy[14]][6:0]  <= nondiag[6:0];
      slot_wp4[slot_copy[15]][13:7] <= nondiag[13:7];
    end
    if (at[25]) begin
      slot_alpha[slot_copy[12]] <= neg_a ? -mag_a : mag_a;
      slot_beta[slot_copy[13]]  <= neg_b ? -mag_b : mag_b;
    end
    if (at[29]) begin
      slot_wp0[slot_copy[18]][5:0]   <= trans_clamped[5:0];
      slot_wp0[slot_copy[19]][11:6]  <= trans_clamped[11:6];
      slot_wp0[slot_copy[20]][17:12] <= trans_clamped[17:12];
      slot_wp0[slot_copy[21]][23:18] <= trans_clamped[23:18];
    end
    if (at[33]) begin
      slot_wp5[slot_copy[16]][7:0]   <= diag[7:0];
      slot_wp5[slot_copy[17]][16:8]  <= diag[16:8];
    end
    if (at[36]) begin
      slot_gamma[slot_copy[22]] <= neg_g ? -mag_g : mag_g;
    end
    if (at[39]) begin
      slot_delta[slot_copy[27]] <= neg_d ? -mag_d : mag_d;
    end
    if (at[40]) begin
      slot_wp1[slot_copy[23]][5:0]   <= trans_clamped[5:0];
      slot_wp1[slot_copy[24]][11:6]  <= trans_clamped[11:6];
      slot_wp1[slot_copy[25]][17:12] <= trans_clamped[17:12];
      slot_wp1[slot_copy[26]][23:18] <= trans_clamped[23:18];
      if (det_zero) begin
        slot_status[slot] <= 2'd1;
      end else if (shear_bad_ab || shear_bad_gd || translate) begin
        slot_status[slot] <= 2'd2;
      end else begin
        slot_status[slot] <= 2'd0;
      end
    end
  end

  // A claim clears its slot, and the end of the solve marks it.
  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      slot_solved <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (blk_start && blk_slot == 1'(s)) begin
          slot_solved[s] <= 1'b0;
        end else if (at[LAST_STEP] && slot == 1'(s)) begin
          slot_solved[s] <= 1'b1;
        end
      end
    end
  end

endmodule
