// =====================================================================
// wmp_transpose.sv  intermediate buffer and vertical tap select
// =====================================================================

module wmp_transpose #(
  parameter int LANES = 2
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               write_valid,
  input  logic                               write_half,
  input  logic [3:0]                         write_row,
  input  logic [1:0]                         write_step,
  input  logic [LANES-1:0][15:0]             write_data,
  input  logic                               read_valid,
  input  logic                               read_half,
  input  logic [2:0]                         read_row,
  input  logic [2:0]                         read_column,
  output logic [LANES/2-1:0][7:0][15:0]      intermediates
);

  localparam int STEPS    = 8 / LANES;
  localparam int VERTICAL = LANES / 2;
  localparam int COLUMNS  = 8 / VERTICAL;

  // Slots start 128 / LANES cycles apart. At two lanes the next slot
  // writes an entry at least 3 edges after its last read; at four lanes
  // it would write it before, so there slots alternate between two
  // halves, and the half inputs are unused at two lanes.
  localparam int HALVES   = (LANES == 2) ? 1 : 2;

  logic [HALVES-1:0][14:0][7:0][15:0] entry;

  // ===================================================================
  // Buffer, written by the horizontal lanes under one clock gate per
  // row and step
  // ===================================================================

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic write_hit;

    assign write_hit = write_valid && ((HALVES == 1) || (write_half == 1'(half)));

    for (genvar row = 0; row < 15; row++) begin : g_row
      for (genvar step = 0; step < STEPS; step++) begin : g_step
        logic write_enable;
        logic group_clock;

        assign write_enable = write_hit && (write_row == 4'(row)) && (write_step == 2'(step));

        wmp_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable),
          .test_enable (scan_en),
          .gated_clk   (group_clock)
        );

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          always_ff @(posedge group_clock) begin
            entry[half][row][LANES*step+lane] <= write_data[lane];
          end
        end
      end
    end
  end

  // ===================================================================
  // Tap select of each vertical lane: column first, then rows r to r+7
  // ===================================================================

  for (genvar lane = 0; lane < VERTICAL; lane++) begin : g_lane
    logic [14:0][HALVES-1:0][COLUMNS-1:0] row_select;
    logic [7:0][7:0]                      tap_select;
    logic [14:0][15:0]                    column_value;

    // One select copy per buffer row and per tap keeps every fanout small.
    // The copies are kept so that synthesis does not merge them again.
    for (genvar row = 0; row < 15; row++) begin : g_row
      logic [HALVES*COLUMNS-1:0][15:0] choice;
      logic [HALVES*COLUMNS-1:0][15:0] merged;

      for (genvar half = 0; half < HALVES; half++) begin : g_half
        for (genvar column = 0; column < COLUMNS; column++) begin : g_column
          (* keep *)
          always_ff @(posedge clk) begin
            row_select[row][half][column] <= read_valid
                                           && ((HALVES == 1) || (read_half == 1'(half)))
                                           && (read_column == 3'(column));
          end

          assign choice[COLUMNS*half+column] = {16{row_select[row][half][column]}}
                                             & entry[half][row][VERTICAL*column+lane];
        end
      end

      for (genvar index = 0; index < HALVES * COLUMNS; index++) begin : g_merge
        if (index == 0) begin : g_first
          assign merged[index] = choice[index];
        end else begin : g_next
          assign merged[index] = merged[index-1] | choice[index];
        end
      end

      assign column_value[row] = merged[HALVES*COLUMNS-1];
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      logic [7:0][15:0] choice;

      for (genvar row = 0; row < 8; row++) begin : g_row
        (* keep *)
        always_ff @(posedge clk) begin
          tap_select[tap][row] <= read_valid && (read_row == 3'(row));
        end

        assign choice[row] = {16{tap_select[tap][row]}} & column_value[row+tap];
      end

      assign intermediates[lane][tap] = choice[0] | choice[1] | choice[2] | choice[3]
                                      | choice[4] | choice[5] | choice[6] | choice[7];
    end
  end

endmodule
