// =====================================================================
// wmp_phase.sv  filter phase offsets of one lane
// =====================================================================

module wmp_phase #(
  parameter int LANE       = 0,
  parameter int STRIDE     = 2,
  parameter int ROW_ORIGIN = 7
) (
  input  logic               clk,
  input  logic               phase_clk,
  input  logic               term_clk,
  input  logic               prepare,
  input  logic               run,
  input  logic        [15:0] position,
  input  logic signed [15:0] column_term,
  input  logic signed [15:0] row_term,
  output logic        [12:0] offset_high,
  output logic        [15:0] offset_low
);

  localparam int COLUMNS    = 8 / STRIDE;
  localparam int RUN_COPIES = 14;

  // Round2 by 10 and the offset of 64 entries, folded into the start value.
  // The lane, row and wrap factors are negative and are subtracted as
  // magnitudes, because a product by a negative constant maps to a full
  // adder tree.
  localparam logic signed [19:0] BIAS               = 20'sd66048;
  localparam logic signed [19:0] LANE_MAGNITUDE     = 20'(4 - LANE);
  localparam logic signed [19:0] ROW_MAGNITUDE      = 20'(ROW_ORIGIN);
  localparam logic signed [19:0] STRIDE_FACTOR      = 20'(STRIDE);
  localparam logic signed [19:0] ROW_WRAP_MAGNITUDE = 20'(8 - STRIDE);

  // Sub-block terms, one copy per lane
  logic        [15:0] position_copy;
  logic signed [15:0] column_copy;
  logic signed [15:0] row_copy;

  logic [2:0][15:0]   column_start_copy;
  logic [2:0][15:0]   column_row_copy;
  logic [2:0][15:0]   row_start_copy;

  logic signed [19:0] column_wide;
  logic signed [19:0] row_wide;

  logic signed [19:0] start_column_part;
  logic signed [19:0] start_row_part;
  logic signed [19:0] column_step_part;
  logic signed [19:0] row_step_part;

  logic signed [19:0] start_pending;
  logic signed [19:0] column_step_pending;
  logic signed [19:0] row_step_pending;

  logic               run_late;
  logic signed [19:0] accumulator;
  logic signed [19:0] accumulator_next;
  logic signed [19:0] accumulator_sum;
  logic signed [19:0] step;
  logic signed [19:0] column_step;
  logic signed [19:0] row_step;
  logic         [2:0] column;
  logic         [2:0] column_next;
  logic         [2:0] column_copy_high;
  logic               row_wrap;
  logic               row_wrap_high;

  logic [RUN_COPIES-1:0] run_copy;

  // Term capture, kept apart from the copies of the other lanes. The
  // terms and their copies are clocked by term_clk, which rises only at a
  // load.
  (* keep *)
  always_ff @(posedge term_clk) begin
    position_copy <= position;
    column_copy   <= column_term;
    row_copy      <= row_term;
  end

  // The start value and the row step take further copies of the terms,
  // one for each set bit of their magnitudes (all below 8), so that each
  // copy feeds a single shifted operand
  for (genvar k = 0; k < 3; k++) begin : g_term_copy
    if (LANE_MAGNITUDE[k]) begin : g_column_start
      wmp_copy_reg #(
        .WIDTH      (16),
        .USE_ENABLE (1'b0)
      ) u_copy (
        .clk    (term_clk),
        .rst_n  (1'b1),
        .enable (1'b1),
        .d      (column_term),
        .q      (column_start_copy[k])
      );
    end else begin : g_no_column_start
      assign column_start_copy[k] = '0;
    end

    if (ROW_WRAP_MAGNITUDE[k]) begin : g_column_row
      wmp_copy_reg #(
        .WIDTH      (16),
        .USE_ENABLE (1'b0)
      ) u_copy (
        .clk    (term_clk),
        .rst_n  (1'b1),
        .enable (1'b1),
        .d      (column_term),
        .q      (column_row_copy[k])
      );
    end else begin : g_no_column_row
      assign column_row_copy[k] = '0;
    end

    if (ROW_MAGNITUDE[k]) begin : g_row_start
      wmp_copy_reg #(
        .WIDTH      (16),
        .USE_ENABLE (1'b0)
      ) u_copy (
        .clk    (term_clk),
        .rst_n  (1'b1),
        .enable (1'b1),
        .d      (row_term),
        .q      (row_start_copy[k])
      );
    end else begin : g_no_row_start
      assign row_start_copy[k] = '0;
    end
  end

  function automatic logic signed [19:0] scaled(input logic [2:0][15:0] copies,
                                                input logic [19:0]      magnitude);
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < 3; k++) begin
      if (magnitude[k]) begin
        total = total + (20'(signed'(copies[k])) <<< k);
      end
    end
    return total;
  endfunction

  assign column_wide = 20'(column_copy);
  assign row_wide    = 20'(row_copy);

  // Start value and steps, held from prepare until the next prepare
  always_ff @(posedge clk) begin
    if (prepare) begin
      start_column_part <= 20'(position_copy) + BIAS - scaled(column_start_copy, LANE_MAGNITUDE);
      start_row_part    <= 20'sd0 - scaled(row_start_copy, ROW_MAGNITUDE);
      column_step_part  <= STRIDE_FACTOR * column_wide;
      row_step_part     <= row_wide - scaled(column_row_copy, ROW_WRAP_MAGNITUDE);
    end
  end

  always_ff @(posedge clk) begin
    start_pending       <= start_column_part + start_row_part;
    column_step_pending <= column_step_part;
    row_step_pending    <= row_step_part;
  end

  // Phase accumulator. It runs a cycle ahead of the sample path, so that
  // the coefficient register behind the table loads at the same edge as
  // the samples it multiplies. Each offset bit takes its own copy of the
  // late run and the high half its own copy of the column count, because
  // synthesis folds the selects into the offset decode.
  assign row_wrap      = (column == 3'(COLUMNS - 1));
  assign row_wrap_high = (column_copy_high == 3'(COLUMNS - 1));
  assign column_next   = (run_late || row_wrap) ? 3'd0 : column + 3'd1;

  always_ff @(posedge phase_clk) begin
    run_late <= run;
  end

  for (genvar copy = 0; copy < RUN_COPIES; copy++) begin : g_run_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_run_late (
      .clk    (phase_clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (run),
      .q      (run_copy[copy])
    );
  end

  wmp_copy_reg #(
    .WIDTH      (3),
    .USE_ENABLE (1'b0)
  ) u_column_copy (
    .clk    (phase_clk),
    .rst_n  (1'b1),
    .enable (1'b1),
    .d      (column_next),
    .q      (column_copy_high)
  );

  // Accumulator bits 10 to 17 take run copies 0 to 7, the lower bits copy
  // 8, the upper bits copy 9
  function automatic int run_copy_of(input int bit_index);
    if (bit_index < 10)
      return 8;
    if (bit_index < 18)
      return bit_index - 10;
    return 9;
  endfunction

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      step[i] = ((i < 10) ? row_wrap : row_wrap_high) ? row_step[i] : column_step[i];
    end
    accumulator_sum = accumulator + step;
    for (int i = 0; i < 20; i++) begin
      accumulator_next[i] = run_copy[run_copy_of(i)] ? start_pending[i] : accumulator_sum[i];
    end
  end

  // run copies 10 to 13 load the halves of the two steps
  always_ff @(posedge phase_clk) begin
    accumulator <= accumulator_next;
    column      <= column_next;
    if (run_copy[10]) begin
      column_step[9:0] <= column_step_pending[9:0];
    end
    if (run_copy[11]) begin
      column_step[19:10] <= column_step_pending[19:10];
    end
    if (run_copy[12]) begin
      row_step[9:0] <= row_step_pending[9:0];
    end
    if (run_copy[13]) begin
      row_step[19:10] <= row_step_pending[19:10];
    end
  end

  // The coefficient table reads the offset as two one-hot halves, upper
  // and lower four bits, registered with the accumulator. A binary offset
  // register would drive the whole table decode, where a half bit drives
  // at most 16 row selects.
  always_ff @(posedge phase_clk) begin
    for (int i = 0; i < 13; i++) begin
      offset_high[i] <= accumulator_next[17:14] == 4'(i);
    end
    for (int i = 0; i < 16; i++) begin
      offset_low[i] <= accumulator_next[13:10] == 4'(i);
    end
  end

endmodule
