// =====================================================================
// wmp_filter.sv  warp filter path and slot schedule
// =====================================================================

module wmp_filter #(
  parameter int H_LANES        = 2,
  parameter int RESETS         = 1,
  parameter int STATUS_COPIES  = 1
) (
  input  logic                        clk,
  input  logic [RESETS-1:0]           rst_n,
  input  logic                        scan_en,
  input  logic                        fill_valid,
  input  logic [127:0]                fill_data,
  output logic                        fill_ready,
  output logic [1:0]                  set_full,
  input  logic                        sb_start,
  input  logic                        sb_start_window,
  input  logic                        sb_status,
  input  logic                        sb_job_last,
  input  logic                        sb_set,
  input  logic [6:0]                  sb_x,
  input  logic [5:0]                  sb_y,
  input  logic [15:0]                 sb_sx4,
  input  logic [15:0]                 sb_sy4,
  input  logic signed [15:0]          sb_alpha,
  input  logic signed [15:0]          sb_beta,
  input  logic signed [15:0]          sb_gamma,
  input  logic signed [15:0]          sb_delta,
  input  logic                        sb_compound,
  output logic                        px_valid,
  output logic [16*(H_LANES/2)-1:0]   px_data,
  output logic                        px_first,
  output logic [STATUS_COPIES-1:0]    px_status,
  output logic                        px_job_last
);

  localparam int V_LANES     = H_LANES / 2;
  localparam int STEPS       = 8 / H_LANES;
  localparam int OPERATIONS  = 15 * STEPS;
  localparam int COLUMNS     = 8 / V_LANES;
  localparam int OUTPUTS     = 8 * COLUMNS;

  // Edges after the one that samples sb_start (edge 0, row 0 read at 3)
  localparam int H_PREPARE   = 0;
  localparam int H_RUN       = 1;
  localparam int OP_BEGIN    = 3;
  localparam int V_PREPARE   = 16;
  localparam int OP_HANDOFF  = 29;
  localparam int H_BUSY      = 5 + OPERATIONS;
  localparam int V_BUSY      = 38 + OUTPUTS;

  // Reset copy of each register group: front, operations, tags, back,
  // two of sample tags, busy counts, three of refwin and one of align
  localparam int GROUPS      = 11;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

  // ===================================================================
  // Slot front: terms, phase preparation, start of the row operations
  // ===================================================================

  logic       front_active;
  logic [4:0] front_count;
  logic       front_status;
  logic       front_last;
  logic       front_compound;
  logic       lane_load;
  logic       h_prepare;
  logic       h_run;
  logic       v_prepare;
  logic       op_begin;

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      front_active   <= 1'b0;
      front_count    <= '0;
      front_status   <= 1'b0;
      front_last     <= 1'b0;
      front_compound <= 1'b0;
    end else if (sb_start) begin
      front_active   <= 1'b1;
      front_count    <= '0;
      front_status   <= sb_status;
      front_last     <= sb_job_last;
      front_compound <= sb_compound;
    end else if (front_active) begin
      front_count  <= front_count + 5'd1;
      front_active <= (front_count != 5'd31);
    end
  end

  assign lane_load = sb_start & ~sb_status;
  assign h_prepare = front_active && !front_status && (front_count == 5'(H_PREPARE));
  assign h_run     = front_active && !front_status && (front_count == 5'(H_RUN));
  assign v_prepare = front_active && !front_status && (front_count == 5'(V_PREPARE));
  assign op_begin  = front_active && (front_count == 5'(OP_BEGIN));

  // ===================================================================
  // Row operations: one column of one row per lane and cycle
  // ===================================================================

  logic       op_valid;
  logic [3:0] op_row;
  logic [1:0] op_step;
  logic [6:0] op_count;
  logic       op_status;
  logic       op_last;
  logic       op_compound;
  logic       op_handoff;

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      op_valid    <= 1'b0;
      op_row      <= '0;
      op_step     <= '0;
      op_count    <= '0;
      op_status   <= 1'b0;
      op_last     <= 1'b0;
      op_compound <= 1'b0;
    end else if (op_begin) begin
      op_valid    <= 1'b1;
      op_row      <= '0;
      op_step     <= '0;
      op_count    <= '0;
      op_status   <= front_status;
      op_last     <= front_last;
      op_compound <= front_compound;
    end else if (op_valid) begin
      op_valid <= (op_count != 7'(OPERATIONS - 1));
      op_count <= op_count + 7'd1;
      if (op_step == 2'(STEPS - 1)) begin
        op_step <= '0;
        op_row  <= op_row + 4'd1;
      end else begin
        op_step <= op_step + 2'd1;
      end
    end
  end

  assign op_handoff = op_valid && (op_count == 7'(OP_HANDOFF));

  // Operation tags beside the two register stages of the lanes
  logic       tag1_valid;
  logic [3:0] tag1_row;
  logic [1:0] tag1_step;
  logic       tag1_status;
  logic       tag2_valid;
  logic [3:0] tag2_row;
  logic [1:0] tag2_step;
  logic       tag2_status;

  always_ff @(posedge clk) begin
    if (!group_reset_n[2]) begin
      tag1_valid  <= 1'b0;
      tag1_row    <= '0;
      tag1_step   <= '0;
      tag1_status <= 1'b0;
      tag2_valid  <= 1'b0;
      tag2_row    <= '0;
      tag2_step   <= '0;
      tag2_status <= 1'b0;
    end else begin
      tag1_valid  <= op_valid;
      tag1_row    <= op_row;
      tag1_step   <= op_step;
      tag1_status <= op_status;
      tag2_valid  <= tag1_valid;
      tag2_row    <= tag1_row;
      tag2_step   <= tag1_step;
      tag2_status <= tag1_status;
    end
  end

  // ===================================================================
  // Output sequence: column by column once row 7, column 0 is written
  // ===================================================================

  logic       back_valid;
  logic [2:0] back_row;
  logic [2:0] back_column;
  logic [6:0] back_count;
  logic       back_status;
  logic       back_last;
  logic       back_compound;
  logic       back_first;
  logic       v_run;

  always_ff @(posedge clk) begin
    if (!group_reset_n[3]) begin
      back_valid    <= 1'b0;
      back_row      <= '0;
      back_column   <= '0;
      back_count    <= '0;
      back_status   <= 1'b0;
      back_last     <= 1'b0;
      back_compound <= 1'b0;
      back_first    <= 1'b0;
    end else if (op_handoff) begin
      back_valid    <= 1'b1;
      back_row      <= '0;
      back_column   <= '0;
      back_count    <= '0;
      back_status   <= op_status;
      back_last     <= op_last;
      back_compound <= op_compound;
      back_first    <= 1'b1;
    end else if (back_valid) begin
      back_valid <= (back_count != 7'(OUTPUTS - 1));
      back_count <= back_count + 7'd1;
      back_first <= 1'b0;
      if (back_column == 3'(COLUMNS - 1)) begin
        back_column <= '0;
        back_row    <= back_row + 3'd1;
      end else begin
        back_column <= back_column + 3'd1;
      end
    end
  end

  // Vertical run, a cycle before the first output
  assign v_run = op_handoff && !op_status;

  // Sample tags: select, tap register, products, rows, px
  logic [5:1] stage_valid;
  logic [5:1] stage_first;
  logic [4:1] stage_status;
  logic [5:1] stage_last;
  logic       select_compound;
  logic       status_next;

  always_ff @(posedge clk) begin
    if (!group_reset_n[4]) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], back_valid};
      stage_first <= {stage_first[4:1], back_valid & back_first};
    end
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[5]) begin
      stage_status    <= '0;
      stage_last      <= '0;
      select_compound <= 1'b0;
    end else begin
      stage_status    <= {stage_status[3:1], back_status};
      stage_last      <= {stage_last[4:1], back_last};
      select_compound <= back_compound;
    end
  end

  assign px_valid    = stage_valid[5];
  assign px_first    = stage_first[5];
  // The last status stage is a set of copies for the parts of the output
  // FIFO entry, loaded with its next value including the reset
  assign status_next = group_reset_n[5] & stage_status[4];

  for (genvar copy = 0; copy < STATUS_COPIES; copy++) begin : g_status_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_status (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (status_next),
      .q      (px_status[copy])
    );
  end
  assign px_job_last = stage_last[5];

  // ===================================================================
  // Transpose half of each slot: slots alternate between two halves at
  // four lanes and share one buffer at two
  // ===================================================================

  logic write_half;
  logic read_half;

  if (H_LANES == 2) begin : g_one_buffer
    assign write_half = 1'b0;
    assign read_half  = 1'b0;
  end else begin : g_two_halves
    logic next_half;
    logic front_half;
    logic op_half;
    logic tag1_half;
    logic tag2_half;
    logic back_half;

    always_ff @(posedge clk) begin
      if (!group_reset_n[0]) begin
        front_half <= 1'b0;
        next_half  <= 1'b0;
      end else if (sb_start) begin
        front_half <= next_half;
        next_half  <= ~next_half;
      end
    end

    always_ff @(posedge clk) begin
      if (!group_reset_n[1])
        op_half <= 1'b0;
      else if (op_begin)
        op_half <= front_half;
    end

    always_ff @(posedge clk) begin
      if (!group_reset_n[2]) begin
        tag1_half <= 1'b0;
        tag2_half <= 1'b0;
      end else begin
        tag1_half <= op_half;
        tag2_half <= tag1_half;
      end
    end

    always_ff @(posedge clk) begin
      if (!group_reset_n[3])
        back_half <= 1'b0;
      else if (op_handoff)
        back_half <= op_half;
    end

    assign write_half = tag2_half;
    assign read_half  = back_half;
  end

  // ===================================================================
  // Lane clock enables
  // ===================================================================

  logic [6:0] h_busy;
  logic [6:0] v_busy;
  logic       h_enable;
  logic       v_enable;
  logic [6:0] h_phase_busy;
  logic [6:0] v_phase_busy;
  logic       h_phase_enable;
  logic       v_phase_enable;

  always_ff @(posedge clk) begin
    if (!group_reset_n[6]) begin
      h_busy <= '0;
      v_busy <= '0;
    end else if (lane_load) begin
      h_busy <= 7'(H_BUSY);
      v_busy <= 7'(V_BUSY);
    end else begin
      if (h_busy != 7'd0)
        h_busy <= h_busy - 7'd1;
      if (v_busy != 7'd0)
        v_busy <= v_busy - 7'd1;
    end
  end

  assign h_enable = lane_load || (h_busy != 7'd0);
  assign v_enable = lane_load || (v_busy != 7'd0);

  // Phase gates, open from the run to the last coefficient
  always_ff @(posedge clk) begin
    if (!group_reset_n[6]) begin
      h_phase_busy <= '0;
      v_phase_busy <= '0;
    end else begin
      if (h_run)
        h_phase_busy <= 7'(OPERATIONS + 1);
      else if (h_phase_busy != 7'd0)
        h_phase_busy <= h_phase_busy - 7'd1;
      if (v_run)
        v_phase_busy <= 7'(OUTPUTS + 1);
      else if (v_phase_busy != 7'd0)
        v_phase_busy <= v_phase_busy - 7'd1;
    end
  end

  assign h_phase_enable = h_run || (h_phase_busy != 7'd0);
  assign v_phase_enable = v_run || (v_phase_busy != 7'd0);

  // One gate for the sub-block terms of every lane and their copies
  logic term_clock;

  wmp_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  // ===================================================================
  // Units
  // ===================================================================

  logic [1:0][3:0][63:0]              read_data;
  logic [1:0]                         read_request;
  logic [1:0]                         read_rotate;
  logic [2:0]                         read_field;
  logic [V_LANES-1:0][14:0][9:0]      segment;
  logic [H_LANES-1:0][15:0]           intermediate;
  logic [V_LANES-1:0][7:0][15:0]      intermediates;

  wmp_refwin #(
    .LANES  (H_LANES),
    .RESETS (3)
  ) u_refwin (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (group_reset_n[9:7]),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .set_full     (set_full),
    .start        (sb_start_window),
    .status       (sb_status),
    .job_last     (sb_job_last),
    .set          (sb_set),
    .x            (sb_x),
    .y            (sb_y),
    .read_data    (read_data),
    .read_request (read_request),
    .read_rotate  (read_rotate),
    .read_field   (read_field)
  );

  wmp_align #(
    .LANES (H_LANES)
  ) u_align (
    .clk          (clk),
    .rst_n        (group_reset_n[10]),
    .read_data    (read_data),
    .read_request (read_request),
    .read_rotate  (read_rotate),
    .read_field   (read_field),
    .segment      (segment)
  );

  for (genvar lane = 0; lane < H_LANES; lane++) begin : g_hlane
    wmp_hlane #(
      .LANE  (lane),
      .LANES (H_LANES)
    ) u_hlane (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (h_enable),
      .phase_enable (h_phase_enable),
      .term_clk     (term_clock),
      .prepare      (h_prepare),
      .run          (h_run),
      .position     (sb_sx4),
      .column_term  (sb_alpha),
      .row_term     (sb_beta),
      .samples      (segment[lane/2][lane +: 8]),
      .result       (intermediate[lane])
    );
  end

  wmp_transpose #(
    .LANES (H_LANES)
  ) u_transpose (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (tag2_valid & ~tag2_status),
    .write_half    (write_half),
    .write_row     (tag2_row),
    .write_step    (tag2_step),
    .write_data    (intermediate),
    .read_valid    (back_valid & ~back_status),
    .read_half     (read_half),
    .read_row      (back_row),
    .read_column   (back_column),
    .intermediates (intermediates)
  );

  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_vlane
    wmp_vlane #(
      .LANE  (lane),
      .LANES (V_LANES)
    ) u_vlane (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (v_enable),
      .phase_enable  (v_phase_enable),
      .term_clk      (term_clock),
      .prepare       (v_prepare),
      .run           (v_run),
      .position      (sb_sy4),
      .column_term   (sb_gamma),
      .row_term      (sb_delta),
      .intermediates (intermediates[lane]),
      .compound      (select_compound),
      .sample        (px_data[16*lane +: 16])
    );
  end

endmodule
