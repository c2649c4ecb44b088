// =====================================================================
// wmp_phase.sv  filter phase offsets of one lane
// =====================================================================

module wmp_phase #(
  parameter int LANE       = 0,
  parameter int STRIDE     = 2,
  parameter int ROW_ORIGIN = 7
) (
  input  logic               clk,
  input  logic               load,
  input  logic               prepare,
  input  logic               run,
  input  logic        [15:0] position,
  input  logic signed [15:0] column_term,
  input  logic signed [15:0] row_term,
  output logic         [7:0] offset
);

  localparam int COLUMNS = 8 / STRIDE;

  // Round2 by 10 and the offset of 64 entries, folded into the start value
  localparam logic signed [19:0] BIAS              = 20'sd66048;
  localparam logic signed [19:0] LANE_FACTOR       = 20'(LANE - 4);
  localparam logic signed [19:0] ROW_FACTOR        = 20'(-ROW_ORIGIN);
  localparam logic signed [19:0] STRIDE_FACTOR     = 20'(STRIDE);
  localparam logic signed [19:0] ROW_WRAP_FACTOR   = 20'(STRIDE - 8);

  // Sub-block terms, one copy per lane
  logic        [15:0] position_copy;
  logic signed [15:0] column_copy;
  logic signed [15:0] row_copy;

  logic signed [15:0] column_start_copy;
  logic signed [15:0] column_row_copy;

  logic signed [19:0] column_wide;
  logic signed [19:0] column_start_wide;
  logic signed [19:0] column_row_wide;
  logic signed [19:0] row_wide;

  logic signed [19:0] start_column_part;
  logic signed [19:0] start_row_part;
  logic signed [19:0] column_step_part;
  logic signed [19:0] row_step_part;

  logic signed [19:0] start_pending;
  logic signed [19:0] column_step_pending;
  logic signed [19:0] row_step_pending;

  logic signed [19:0] accumulator;
  logic signed [19:0] column_step;
  logic signed [19:0] row_step;
  logic         [2:0] column;
  logic               row_wrap;

  // Term capture, kept apart from the copies of the other lanes
  (* keep *)
  always_ff @(posedge clk) begin
    if (load) begin
      position_copy <= position;
      column_copy   <= column_term;
      row_copy      <= row_term;
    end
  end

  // The start value and the row step take further copies of the column
  // term
  wmp_copy_reg #(
    .WIDTH (16)
  ) u_column_start_copy (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (load),
    .d      (column_term),
    .q      (column_start_copy)
  );

  wmp_copy_reg #(
    .WIDTH (16)
  ) u_column_row_copy (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (load),
    .d      (column_term),
    .q      (column_row_copy)
  );

  assign column_wide       = 20'(column_copy);
  assign column_start_wide = 20'(column_start_copy);
  assign column_row_wide   = 20'(column_row_copy);
  assign row_wide          = 20'(row_copy);

  // Start value and steps, held from prepare until the next prepare
  always_ff @(posedge clk) begin
    if (prepare) begin
      start_column_part <= 20'(position_copy) + BIAS + LANE_FACTOR * column_start_wide;
      start_row_part    <= ROW_FACTOR * row_wide;
      column_step_part  <= STRIDE_FACTOR * column_wide;
      row_step_part     <= row_wide + ROW_WRAP_FACTOR * column_row_wide;
    end
  end

  always_ff @(posedge clk) begin
    start_pending       <= start_column_part + start_row_part;
    column_step_pending <= column_step_part;
    row_step_pending    <= row_step_part;
  end

  // Phase accumulator
  assign row_wrap = (column == 3'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    if (run) begin
      accumulator <= start_pending;
      column_step <= column_step_pending;
      row_step    <= row_step_pending;
      column      <= 3'd0;
    end else begin
      accumulator <= accumulator + (row_wrap ? row_step : column_step);
      column      <= row_wrap ? 3'd0 : column + 3'd1;
    end
  end

  assign offset = accumulator[17:10];

  logic unused_bits;
  assign unused_bits = ^{accumulator[19:18], accumulator[9:0]};

endmodule
