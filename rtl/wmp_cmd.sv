// =====================================================================
// wmp_cmd.sv  command port, header decode and parameter slots
// =====================================================================

module wmp_cmd #(
  parameter int RESETS      = 1,
  parameter int LOG2_COPIES = 1
) (
  input  logic        clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic        scan_en,

  // command port
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  input  logic        cfg_accept,

  // block start and pairs to setup
  output logic        blk_start,
  output logic        blk_slot,
  output logic [3:0]  blk_pairs,
  output logic [LOG2_COPIES-1:0][2:0] blk_w4_log2,
  output logic [LOG2_COPIES-1:0][2:0] blk_h4_log2,
  output logic [11:0] blk_mi_row,
  output logic [11:0] blk_mi_col,
  output logic [15:0] blk_mv_row,
  output logic [15:0] blk_mv_col,
  output logic        pair_valid,
  output logic [63:0] pair_data,
  input  logic        setup_ready,

  // job descriptors to the sequencer
  output logic        job_valid,
  input  logic        job_pop,
  output logic [2:0]  job_reason,
  output logic [3:0]  job_tag,
  output logic        job_slot,
  output logic        job_compound,
  output logic        job_sub_x,
  output logic        job_sub_y,
  output logic [11:0] job_mi_row,
  output logic [11:0] job_mi_col,
  output logic [3:0]  job_col8,
  output logic [3:0]  job_row8,
  output logic [2:0]  job_cols_m1,
  output logic [2:0]  job_rows_m1,
  output logic [15:0] job_win_x,
  output logic [15:0] job_win_y,
  output logic [5:0]  job_win_rows_m1,
  output logic [2:0]  job_win_beats_m1,

  // slot release at the last start of a job
  input  logic        release_valid,
  input  logic        release_slot,

  output logic        busy
);

  // Reset copy of each register group: input side, decode side
  localparam int GROUPS = 2;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

  // =====================================================================
  // Input buffer
  // =====================================================================

  // Two entries let the registered cmd_ready sustain one beat a cycle.
  logic [63:0] buffer [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [63:0] head;

  assign push       = cmd_valid & cmd_ready;
  assign head_valid = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // One gate per entry, so that an entry is clocked only at its push
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] stored;

    assign entry_enable = push && (write_ptr == 1'(i));

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= cmd_data;
    end

    assign buffer[i] = stored;
  end

  logic        read_next;

  assign read_next = group_reset_n[0] & (read_ptr ^ pop);

  always_ff @(posedge clk) begin
    read_ptr <= read_next;
    if (!group_reset_n[0]) begin
      write_ptr <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      count <= count_next;
    end
  end

  // Each byte of head has its own copy of read_ptr, loaded with its next
  // value including the reset
  for (genvar part = 0; part < 8; part++) begin : g_head_part
    logic read_select;

    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_read_ptr (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (read_next),
      .q      (read_select)
    );

    assign head[8*part +: 8] = buffer[read_select][8*part +: 8];
  end

  // =====================================================================
  // Port beat tracking and cmd_ready
  // =====================================================================

  // The port side counts the beats left in the job, so that cmd_ready
  // stays low ahead of a header beat while accept is 0.
  logic [4:0] beats_left;
  logic [4:0] beats_left_next;

  always_comb begin
    beats_left_next = beats_left;
    if (push) begin
      if (beats_left == 5'd0) begin
        beats_left_next = 5'd2 + {1'b0, cmd_data[7:4]};
      end else begin
        beats_left_next = beats_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      beats_left <= 5'd0;
      cmd_ready  <= 1'b0;
    end else begin
      beats_left <= beats_left_next;
      cmd_ready  <= (count_next != 2'd2) & ((beats_left_next != 5'd0) | cfg_accept);
    end
  end

  // =====================================================================
  // Header decode
  // =====================================================================

  typedef enum logic [2:0] {
    ST_H0,
    ST_H1,
    ST_H2,
    ST_DISPATCH,
    ST_PAIRS
  } state_t;

  state_t state;

  // header fields
  logic        new_block;
  logic        compound;
  logic        sub_x;
  logic        sub_y;
  logic [3:0]  pairs;
  logic [3:0]  tag;
  logic [15:0] mv_row;
  logic [15:0] mv_col;
  logic [11:0] mi_row;
  logic [11:0] mi_col;
  logic [3:0]  col8;
  logic [3:0]  row8;
  logic [2:0]  cols_m1;
  logic [2:0]  rows_m1;
  logic [15:0] win_x;
  logic [15:0] win_y;
  logic [5:0]  win_rows_m1;
  logic [2:0]  win_beats_m1;

  always_ff @(posedge clk) begin
    if (head_valid && state == ST_H0) begin
      new_block <= head[0];
      compound  <= head[1];
      sub_x     <= head[2];
      sub_y     <= head[3];
      pairs     <= head[7:4];
      tag       <= head[11:8];
      mv_row    <= head[47:32];
      mv_col    <= head[63:48];
    end
    if (head_valid && state == ST_H1) begin
      mi_row  <= head[11:0];
      mi_col  <= head[27:16];
      col8    <= head[35:32];
      row8    <= head[39:36];
      cols_m1 <= head[42:40];
      rows_m1 <= head[45:43];
    end
    if (head_valid && state == ST_H2) begin
      win_x        <= head[15:0];
      win_y        <= head[31:16];
      win_rows_m1  <= head[37:32];
      win_beats_m1 <= head[42:40];
    end
  end

  // =====================================================================
  // Parameter slots
  // =====================================================================

  // A new-block job fits into the slot that the current block does not
  // use. It claims that slot once no queued or active job uses it and
  // setup can take its pairs. A new-block job with too many rows is still
  // fitted, and continuations that name its tag then use its parameters.
  // In a 4:2:2 plane iy4 moves twice as far across a sub-block column, so
  // its jobs hold one sub-block row less to need at most 64 window rows.
  logic       current_slot;
  logic [3:0] current_tag;
  logic       have_block;
  logic [1:0] use_count [2];
  logic       claim_slot;
  logic       queue_space;
  logic       dispatch;
  logic [2:0] rows_limit;
  logic [2:0] reason;
  logic       uses_slot;
  logic       job_slot_next;
  logic [3:0] pairs_left;

  assign claim_slot = ~current_slot;
  assign rows_limit = (sub_x && !sub_y) ? 3'd3 : 3'd4;

  always_comb begin
    if (rows_m1 > rows_limit) begin
      reason = 3'd5;
    end else if (!new_block && (!have_block || tag != current_tag)) begin
      reason = 3'd4;
    end else begin
      reason = 3'd0;
    end
  end

  assign uses_slot     = reason == 3'd0;
  assign job_slot_next = new_block ? claim_slot : current_slot;

  always_comb begin
    dispatch = 1'b0;
    if (state == ST_DISPATCH && queue_space) begin
      if (new_block) begin
        dispatch = (use_count[claim_slot] == 2'd0) & setup_ready;
      end else begin
        dispatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      current_slot <= 1'b1;
      current_tag  <= 4'd0;
      have_block   <= 1'b0;
    end else if (dispatch && new_block) begin
      current_slot <= claim_slot;
      current_tag  <= tag;
      have_block   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      use_count[0] <= 2'd0;
      use_count[1] <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (dispatch && uses_slot && job_slot_next == 1'(s)) begin
          if (!(release_valid && release_slot == 1'(s))) begin
            use_count[s] <= use_count[s] + 2'd1;
          end
        end else if (release_valid && release_slot == 1'(s)) begin
          use_count[s] <= use_count[s] - 2'd1;
        end
      end
    end
  end

  // =====================================================================
  // Decode state
  // =====================================================================

  always_comb begin
    pop = 1'b0;
    case (state)
      ST_H0, ST_H1, ST_H2, ST_PAIRS: pop = head_valid;
      default:                       pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      state      <= ST_H0;
      pairs_left <= 4'd0;
    end else begin
      case (state)
        ST_H0: begin
          if (head_valid) begin
            state      <= ST_H1;
            pairs_left <= head[7:4];
          end
        end
        ST_H1: begin
          if (head_valid) begin
            state <= ST_H2;
          end
        end
        ST_H2: begin
          if (head_valid) begin
            state <= ST_DISPATCH;
          end
        end
        ST_DISPATCH: begin
          if (dispatch) begin
            state <= (pairs_left == 4'd0) ? ST_H0 : ST_PAIRS;
          end
        end
        ST_PAIRS: begin
          if (head_valid) begin
            pairs_left <= pairs_left - 4'd1;
            if (pairs_left == 4'd1) begin
              state <= ST_H0;
            end
          end
        end
        default: begin
          state <= ST_H0;
        end
      endcase
    end
  end

  // setup side
  assign blk_start   = dispatch & new_block;
  assign blk_slot    = claim_slot;
  assign blk_pairs   = pairs;
  // Block size copies, one for each use in the setup unit
  for (genvar copy = 0; copy < LOG2_COPIES; copy++) begin : g_log2_copy
    wmp_copy_reg #(
      .WIDTH (6)
    ) u_log2 (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (head_valid && state == ST_H0),
      .d      (head[21:16]),
      .q      ({blk_h4_log2[copy], blk_w4_log2[copy]})
    );
  end
  assign blk_mi_row  = mi_row;
  assign blk_mi_col  = mi_col;
  assign blk_mv_row  = mv_row;
  assign blk_mv_col  = mv_col;
  assign pair_valid  = (state == ST_PAIRS) & head_valid & new_block;
  assign pair_data   = head;

  // =====================================================================
  // Job queue
  // =====================================================================

  localparam int JOB_WIDTH  = 90;
  localparam int PART_WIDTH = 10;
  localparam int PARTS      = JOB_WIDTH / PART_WIDTH;

  logic [JOB_WIDTH-1:0] job_in;
  logic [JOB_WIDTH-1:0] job_out;
  logic                 queue_write_ptr;
  logic                 queue_read_ptr;
  logic [1:0]           queue_count;
  logic                 queue_pop;

  assign queue_space = queue_count != 2'd2;
  assign job_valid   = queue_count != 2'd0;

  assign job_in = {reason, tag, job_slot_next, compound, sub_x, sub_y, mi_row, mi_col,
                   col8, row8, cols_m1, rows_m1, win_x, win_y, win_rows_m1, win_beats_m1};

  assign queue_pop = job_pop & job_valid;

  logic queue_write_next;
  logic queue_read_next;

  assign queue_write_next = group_reset_n[1] & (queue_write_ptr ^ dispatch);
  assign queue_read_next  = group_reset_n[1] & (queue_read_ptr ^ queue_pop);

  always_ff @(posedge clk) begin
    queue_write_ptr <= queue_write_next;
    queue_read_ptr  <= queue_read_next;
    if (!group_reset_n[1]) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, dispatch} - {1'b0, queue_pop};
    end
  end

  // One gate per entry, so that an entry is clocked only at its dispatch
  logic [JOB_WIDTH-1:0] queue_entry [2];

  for (genvar i = 0; i < 2; i++) begin : g_queue_entry
    logic                 entry_enable;
    logic                 entry_clk;
    logic [JOB_WIDTH-1:0] stored;

    assign entry_enable = dispatch && (queue_write_ptr == 1'(i));

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= job_in;
    end

    assign queue_entry[i] = stored;
  end

  // Each part of the read multiplexer has its own copy of the read
  // pointer, loaded with its next value including the reset
  for (genvar part = 0; part < PARTS; part++) begin : g_queue_part
    logic read_select;

    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_queue_read_ptr (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (queue_read_next),
      .q      (read_select)
    );

    assign job_out[PART_WIDTH*part +: PART_WIDTH] = queue_entry[read_select][PART_WIDTH*part +: PART_WIDTH];
  end

  assign {job_reason, job_tag, job_slot, job_compound, job_sub_x, job_sub_y, job_mi_row,
          job_mi_col, job_col8, job_row8, job_cols_m1, job_rows_m1, job_win_x, job_win_y,
          job_win_rows_m1, job_win_beats_m1} = job_out;

  assign busy = (state != ST_H0) | head_valid | job_valid;

endmodule
