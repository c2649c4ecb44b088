// =====================================================================
// wmp.sv  warped-motion predictor top level
// =====================================================================

module wmp #(
  parameter int H_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // command stream
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  // reference fill stream
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_ready,

  // prediction stream
  output logic         pred_valid,
  output logic [63:0]  pred_data,
  output logic         pred_last,
  output logic         pred_invalid,
  input  logic         pred_ready,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched on the netlist, so the RTL leaves them open.
  assign scan_out = '0;

  // =====================================================================
  // Resets
  // =====================================================================

  // Core reset copies of each unit
  localparam int CMD_RESETS    = 2;
  localparam int SETUP_RESETS  = 2;
  localparam int SEQ_RESETS    = 2;
  localparam int FILTER_RESETS = 11;
  localparam int OUT_RESETS    = 4;
  localparam int CMD_FIRST     = 0;
  localparam int SETUP_FIRST   = CMD_FIRST + CMD_RESETS;
  localparam int SEQ_FIRST     = SETUP_FIRST + SETUP_RESETS;
  localparam int FILTER_FIRST  = SEQ_FIRST + SEQ_RESETS;
  localparam int OUT_FIRST     = FILTER_FIRST + FILTER_RESETS;
  localparam int CORE_RESETS   = OUT_FIRST + OUT_RESETS;

  logic                   core_reset_n;
  logic [CORE_RESETS-1:0] core_reset_copy;
  logic                   ring_reset_n;
  logic                   ring_reset_unused;

  wmp_reset_sync #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n      (core_reset_n),
    .rst_n_copy (core_reset_copy)
  );

  wmp_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .rst_n      (ring_reset_n),
    .rst_n_copy (ring_reset_unused)
  );

  // =====================================================================
  // Command port and parameter slots
  // =====================================================================

  logic        cfg_accept;
  logic        cfg_translate;
  logic        blk_start;
  logic        blk_slot;
  logic [3:0]  blk_pairs;
  logic [2:0][2:0] blk_w4_log2;
  logic [2:0][2:0] blk_h4_log2;
  logic [11:0] blk_mi_row;
  logic [11:0] blk_mi_col;
  logic [15:0] blk_mv_row;
  logic [15:0] blk_mv_col;
  logic        pair_valid;
  logic [63:0] pair_data;
  logic        setup_ready;
  logic        job_valid;
  logic        job_pop;
  logic [2:0]  job_reason;
  logic [3:0]  job_tag;
  logic        job_slot;
  logic        job_compound;
  logic        job_sub_x;
  logic        job_sub_y;
  logic [11:0] job_mi_row;
  logic [11:0] job_mi_col;
  logic [3:0]  job_col8;
  logic [3:0]  job_row8;
  logic [2:0]  job_cols_m1;
  logic [2:0]  job_rows_m1;
  logic [15:0] job_win_x;
  logic [15:0] job_win_y;
  logic [5:0]  job_win_rows_m1;
  logic [2:0]  job_win_beats_m1;
  logic        release_valid;
  logic        release_slot;
  logic        cmd_busy;

  wmp_cmd #(
    .RESETS      (CMD_RESETS),
    .LOG2_COPIES (3)
  ) u_cmd (
    .clk              (clk),
    .rst_n            (core_reset_copy[CMD_FIRST +: CMD_RESETS]),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .cfg_accept       (cfg_accept),
    .blk_start        (blk_start),
    .blk_slot         (blk_slot),
    .blk_pairs        (blk_pairs),
    .blk_w4_log2      (blk_w4_log2),
    .blk_h4_log2      (blk_h4_log2),
    .blk_mi_row       (blk_mi_row),
    .blk_mi_col       (blk_mi_col),
    .blk_mv_row       (blk_mv_row),
    .blk_mv_col       (blk_mv_col),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .setup_ready      (setup_ready),
    .job_valid        (job_valid),
    .job_pop          (job_pop),
    .job_reason       (job_reason),
    .job_tag          (job_tag),
    .job_slot         (job_slot),
    .job_compound     (job_compound),
    .job_sub_x        (job_sub_x),
    .job_sub_y        (job_sub_y),
    .job_mi_row       (job_mi_row),
    .job_mi_col       (job_mi_col),
    .job_col8         (job_col8),
    .job_row8         (job_row8),
    .job_cols_m1      (job_cols_m1),
    .job_rows_m1      (job_rows_m1),
    .job_win_x        (job_win_x),
    .job_win_y        (job_win_y),
    .job_win_rows_m1  (job_win_rows_m1),
    .job_win_beats_m1 (job_win_beats_m1),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .busy             (cmd_busy)
  );

  // =====================================================================
  // Setup
  // =====================================================================

  logic             setup_clk;
  logic             setup_enable;
  logic             setup_busy;
  logic [1:0]       slot_solved;
  logic [1:0][1:0]  slot_status;
  logic [1:0][23:0] slot_wp0;
  logic [1:0][23:0] slot_wp1;
  logic [1:0][16:0] slot_wp2;
  logic [1:0][13:0] slot_wp3;
  logic [1:0][13:0] slot_wp4;
  logic [1:0][16:0] slot_wp5;
  logic [1:0][9:0]  slot_alpha;
  logic [1:0][9:0]  slot_beta;
  logic [1:0][9:0]  slot_gamma;
  logic [1:0][9:0]  slot_delta;

  wmp_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  wmp_setup #(
    .RESETS      (SETUP_RESETS),
    .LOG2_COPIES (3)
  ) u_setup (
    .clk             (clk),
    .datapath_clk    (setup_clk),
    .rst_n           (core_reset_copy[SETUP_FIRST +: SETUP_RESETS]),
    .datapath_enable (setup_enable),
    .translate       (cfg_translate),
    .blk_start       (blk_start),
    .blk_slot        (blk_slot),
    .blk_pairs       (blk_pairs),
    .blk_w4_log2     (blk_w4_log2),
    .blk_h4_log2     (blk_h4_log2),
    .blk_mi_row      (blk_mi_row),
    .blk_mi_col      (blk_mi_col),
    .blk_mv_row      (blk_mv_row),
    .blk_mv_col      (blk_mv_col),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .ready           (setup_ready),
    .busy            (setup_busy),
    .slot_solved     (slot_solved),
    .slot_status     (slot_status),
    .slot_wp0        (slot_wp0),
    .slot_wp1        (slot_wp1),
    .slot_wp2        (slot_wp2),
    .slot_wp3        (slot_wp3),
    .slot_wp4        (slot_wp4),
    .slot_wp5        (slot_wp5),
    .slot_alpha      (slot_alpha),
    .slot_beta       (slot_beta),
    .slot_gamma      (slot_gamma),
    .slot_delta      (slot_delta)
  );

  // =====================================================================
  // Sequencer
  // =====================================================================

  logic [1:0]  set_full;
  logic        beat_taken;
  logic        sb_start;
  logic        sb_start_window;
  logic        sb_status;
  logic        sb_job_last;
  logic        sb_set;
  logic [6:0]  sb_x;
  logic [5:0]  sb_y;
  logic [15:0] sb_sx4;
  logic [15:0] sb_sy4;
  logic [15:0] sb_alpha;
  logic [15:0] sb_beta;
  logic [15:0] sb_gamma;
  logic [15:0] sb_delta;
  logic        sb_compound;
  logic        st_push;
  logic [63:0] st_word;
  logic        seq_busy;

  wmp_seq #(
    .H_LANES (H_LANES),
    .RESETS  (SEQ_RESETS)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_reset_copy[SEQ_FIRST +: SEQ_RESETS]),
    .job_valid        (job_valid),
    .job_pop          (job_pop),
    .job_reason       (job_reason),
    .job_tag          (job_tag),
    .job_slot         (job_slot),
    .job_compound     (job_compound),
    .job_sub_x        (job_sub_x),
    .job_sub_y        (job_sub_y),
    .job_mi_row       (job_mi_row),
    .job_mi_col       (job_mi_col),
    .job_col8         (job_col8),
    .job_row8         (job_row8),
    .job_cols_m1      (job_cols_m1),
    .job_rows_m1      (job_rows_m1),
    .job_win_x        (job_win_x),
    .job_win_y        (job_win_y),
    .job_win_rows_m1  (job_win_rows_m1),
    .job_win_beats_m1 (job_win_beats_m1),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .slot_solved      (slot_solved),
    .slot_status      (slot_status),
    .slot_wp0         (slot_wp0),
    .slot_wp1         (slot_wp1),
    .slot_wp2         (slot_wp2),
    .slot_wp3         (slot_wp3),
    .slot_wp4         (slot_wp4),
    .slot_wp5         (slot_wp5),
    .slot_alpha       (slot_alpha),
    .slot_beta        (slot_beta),
    .slot_gamma       (slot_gamma),
    .slot_delta       (slot_delta),
    .set_full         (set_full),
    .beat_taken       (beat_taken),
    .sb_start         (sb_start),
    .sb_start_window  (sb_start_window),
    .sb_status        (sb_status),
    .sb_job_last      (sb_job_last),
    .sb_set           (sb_set),
    .sb_x             (sb_x),
    .sb_y             (sb_y),
    .sb_sx4           (sb_sx4),
    .sb_sy4           (sb_sy4),
    .sb_alpha         (sb_alpha),
    .sb_beta          (sb_beta),
    .sb_gamma         (sb_gamma),
    .sb_delta         (sb_delta),
    .sb_compound      (sb_compound),
    .st_push          (st_push),
    .st_word          (st_word),
    .busy             (seq_busy)
  );

  // =====================================================================
  // Filter
  // =====================================================================

  // px_status copies: one for the output control, one for each part of
  // a FIFO entry, one for the flag of each half of the entries
  localparam int STATUS_COPIES = 19;

  logic                      px_valid;
  logic [16*(H_LANES/2)-1:0] px_data;
  logic                      px_first;
  logic [STATUS_COPIES-1:0]  px_status;
  logic                      px_job_last;

  wmp_filter #(
    .H_LANES       (H_LANES),
    .RESETS        (FILTER_RESETS),
    .STATUS_COPIES (STATUS_COPIES)
  ) u_filter (
    .clk             (clk),
    .rst_n           (core_reset_copy[FILTER_FIRST +: FILTER_RESETS]),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .set_full        (set_full),
    .sb_start        (sb_start),
    .sb_start_window (sb_start_window),
    .sb_status       (sb_status),
    .sb_job_last     (sb_job_last),
    .sb_set          (sb_set),
    .sb_x            (sb_x),
    .sb_y            (sb_y),
    .sb_sx4          (sb_sx4),
    .sb_sy4          (sb_sy4),
    .sb_alpha        (sb_alpha),
    .sb_beta         (sb_beta),
    .sb_gamma        (sb_gamma),
    .sb_delta        (sb_delta),
    .sb_compound     (sb_compound),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_first        (px_first),
    .px_status       (px_status),
    .px_job_last     (px_job_last)
  );

  // =====================================================================
  // Output port
  // =====================================================================

  logic ev_job_done;
  logic ev_miss;
  logic ev_invalid;
  logic ev_reject;
  logic out_busy;

  wmp_out #(
    .H_LANES       (H_LANES),
    .RESETS        (OUT_RESETS),
    .STATUS_COPIES (STATUS_COPIES)
  ) u_out (
    .clk          (clk),
    .rst_n        (core_reset_copy[OUT_FIRST +: OUT_RESETS]),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_first     (px_first),
    .px_status    (px_status),
    .px_job_last  (px_job_last),
    .st_push      (st_push),
    .st_word      (st_word),
    .pred_valid   (pred_valid),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_invalid (pred_invalid),
    .pred_ready   (pred_ready),
    .beat_taken   (beat_taken),
    .ev_job_done  (ev_job_done),
    .ev_miss      (ev_miss),
    .ev_invalid   (ev_invalid),
    .ev_reject    (ev_reject),
    .out_busy     (out_busy)
  );

  // =====================================================================
  // Register ring
  // =====================================================================

  // A slot counts from sb_start until its first sample reaches wmp_out,
  // whose own busy holds from then on. Up to two slots are in the filter.
  logic [1:0] filter_slots;
  logic       filter_busy;
  logic       core_busy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      filter_slots <= 2'd0;
    end else begin
      filter_slots <= filter_slots + 2'(sb_start) - 2'(px_valid && px_first);
    end
  end

  assign filter_busy = sb_start || (filter_slots != 2'd0);
  assign core_busy   = cmd_busy | setup_busy | seq_busy | filter_busy | out_busy;

  wmp_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_accept     (cfg_accept),
    .cfg_translate  (cfg_translate),
    .cfg_clear      (),
    .core_busy      (core_busy),
    .set_full       (set_full),
    .ev_job_done    (ev_job_done),
    .ev_miss        (ev_miss),
    .ev_invalid     (ev_invalid),
    .ev_reject      (ev_reject)
  );

endmodule
