// =====================================================================
// wmp_tb.sv  self-checking top-level testbench of wmp
// =====================================================================

`timescale 1ns/1ps

module wmp_tb;

  // =====================================================================
  // Sizes and limits
  // =====================================================================

  localparam int      CMD_DEPTH       = 1 << 16;
  localparam int      FILL_DEPTH      = 1 << 16;
  localparam int      EXPECT_DEPTH    = 1 << 16;
  localparam int      JOB_DEPTH       = 1 << 13;
  localparam int      SLOT_DEPTH      = 1 << 13;

  localparam realtime RING_PERIOD     = 10.0;
  localparam int      RESET_MIN       = 4;
  localparam int      HANDSHAKE_LIMIT = 12;
  localparam int      SETTLE_RING     = 2 * HANDSHAKE_LIMIT + 4;
  localparam int      SETUP_LIMIT     = 96;
  localparam int      FILTER_LATENCY  = 46;
  localparam int      SLOT_LIMIT      = 64;
  localparam int      IDLE_LIMIT      = 40000;
  localparam int      RESUME_LIMIT    = 200;
  localparam int      RUN_LIMIT       = 2000000;

  // Command beat kinds, header beats H0 to H2 are kinds 0 to 2
  localparam byte unsigned HEADER0 = 8'd0;
  localparam byte unsigned PAIR    = 8'd3;

  localparam int      READY_HIGH      = 0;
  localparam int      READY_LOW       = 1;
  localparam int      READY_RANDOM    = 2;
  localparam int      READY_SWEEP     = 3;

  localparam int      SWEEP_LENGTHS   = 8;
  localparam int      SWEEP_STEPS     = 16 * SWEEP_LENGTHS;

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_JOBS     = 8'h03;
  localparam logic [7:0]  ADDR_MISSES   = 8'h04;
  localparam logic [7:0]  ADDR_INVALIDS = 8'h05;
  localparam logic [7:0]  ADDR_REJECTS  = 8'h06;
  localparam logic [15:0] ID_VALUE      = 16'h5750;
  localparam logic [15:0] CONTROL_RESET = 16'h0001;

  localparam realtime NEVER = 1.0e15;

  // Expected-beat bit 66 leaves the needed-window fields of a miss open
  localparam logic [65:0] NEED_OPEN = {2'b11, 64'hF8C0_0000_0000_FFFF};

  // =====================================================================
  // Ports and design
  // =====================================================================

  logic          clk;
  logic          rst_n;
  logic          cmd_valid;
  logic [63:0]   cmd_data;
  logic          cmd_ready;
  logic          fill_valid;
  logic [127:0]  fill_data;
  logic          fill_ready;
  logic          pred_valid;
  logic [63:0]   pred_data;
  logic          pred_last;
  logic          pred_invalid;
  logic          pred_ready;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  wmp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_last      (pred_last),
    .pred_invalid   (pred_invalid),
    .pred_ready     (pred_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =====================================================================
  // Run state
  // =====================================================================

  string       test_list;
  string       tests [$];
  string       test_name;
  string       case_name;
  bit          failed;
  realtime     clk_period;
  realtime     ring_phase;
  int unsigned cycle;
  int unsigned ring_cycle;
  int unsigned progress_cycle;

  // Case data
  logic [63:0]  cmd_beat    [CMD_DEPTH];
  logic [127:0] fill_beat   [FILL_DEPTH];
  logic [67:0]  expect_beat [EXPECT_DEPTH];
  logic [31:0]  case_length [3];
  int           cmd_total;
  int           fill_total;
  int           expect_total;
  int           job_total;

  byte unsigned cmd_kind         [CMD_DEPTH];
  int           cmd_job          [CMD_DEPTH];
  int           fill_job         [FILL_DEPTH];
  int           job_cmd_first    [JOB_DEPTH];
  int           job_cmd_end      [JOB_DEPTH];
  int           job_fill_first   [JOB_DEPTH];
  int           job_fill_end     [JOB_DEPTH];
  int           job_expect_first [JOB_DEPTH];
  int           job_expect_end   [JOB_DEPTH];

  // Command stream
  bit          cmd_enable;
  int          cmd_next;
  int          cmd_limit;
  int          cmd_idle_percent;
  int          cmd_pause_permille;
  int          cmd_pause_max;
  int          cmd_wait;
  bit          cmd_accept;
  int          headers_taken;
  realtime     header_time;
  realtime     header_block_from;
  realtime     header_block_until;
  int unsigned job_command_cycle [JOB_DEPTH];

  // Fill stream
  bit          fill_enable;
  int          fill_next;
  int          fill_limit;
  int          fill_idle_percent;
  int          fill_pause_permille;
  int          fill_pause_max;
  int          fill_wait;
  bit          fill_accept;

  // Output stream
  int          expect_next;
  int          expect_limit;
  int          jobs_done;
  int          ready_mode;
  int          ready_percent;
  int          ready_stall_max;
  int          stall_left;
  int          sweep_step;
  int          sweep_length [SWEEP_LENGTHS];
  int          subblock_beat;
  bit          subblock_stalled;
  bit          held;
  logic [65:0] held_beat;
  logic [63:0] reported_miss;
  int          slot_count;
  int unsigned slot_cycle [SLOT_DEPTH];
  realtime     slot_time  [SLOT_DEPTH];
  int unsigned job_first_cycle  [JOB_DEPTH];
  int unsigned job_second_cycle [JOB_DEPTH];

  // Reset edge counts
  bit          core_reset_seen;
  bit          ring_reset_seen;
  int          core_fall_edges;
  int          core_rise_edges;
  int          ring_fall_edges;
  int          ring_rise_edges;
  realtime     core_release_time;
  realtime     ring_release_time;

  // Register ring
  logic [17:0] ring_queue [$];
  logic [15:0] ring_captured [$];
  bit          ring_send_in_reset;
  realtime     ring_mark_time;
  bit          ring_expect_valid   [16];
  logic [15:0] ring_expect_word    [16];
  bit          ring_expect_capture [16];
  int          ring_pending;
  bit          ring_model_data;
  bit          ring_model_served;
  bit          ring_model_write;

  // =====================================================================
  // Helpers
  // =====================================================================

  // Only the first failure is reported, because $finish ends the run at the end of the time step
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s [case %s, clk cycle %0d, time %0.3f ns]",
               test_name, reason, case_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic string beat_text(logic [65:0] beat);
    return $sformatf("invalid %0d last %0d data %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic bit core_live();
    return core_reset_seen && rst_n === 1'b1 && core_rise_edges >= 4;
  endfunction

  function automatic bit ring_live();
    return ring_reset_seen && ring_rst_n === 1'b1 && ring_rise_edges >= 4;
  endfunction

  function automatic int draw_gap(int idle_percent, int pause_permille, int pause_max);
    int gap;
    gap = 0;
    if (pause_permille > 0 && $urandom % 1000 < pause_permille) begin
      gap = random_range(1, pause_max);
    end
    else begin
      while (idle_percent > 0 && $urandom % 100 < idle_percent && gap < 24)
        gap++;
    end
    return gap;
  endfunction

  // Moves an asynchronous event away from both edges of its clock
  function automatic realtime clear_of_edges(realtime at, realtime origin, realtime period);
    realtime half;
    realtime phase;
    half  = period / 2.0;
    phase = at - origin - $floor((at - origin) / half) * half;
    if (phase < 0.1 * half)
      at = at + 0.2 * half;
    else if (phase > 0.9 * half)
      at = at + 0.3 * half;
    return at;
  endfunction

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // =====================================================================
  // Case files
  // =====================================================================

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open ", path});
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string base;
    case_name = name;
    base = {"tests/cases/", name};
    require_file({base, ".len.hex"});
    require_file({base, ".cmd.hex"});
    require_file({base, ".fill.hex"});
    require_file({base, ".exp.hex"});
    $readmemh({base, ".len.hex"}, case_length);
    cmd_total    = int'(case_length[0]);
    fill_total   = int'(case_length[1]);
    expect_total = int'(case_length[2]);
    if (cmd_total > CMD_DEPTH || fill_total > FILL_DEPTH || expect_total > EXPECT_DEPTH)
      fail("case larger than the bench arrays");
    $readmemh({base, ".cmd.hex"}, cmd_beat);
    $readmemh({base, ".fill.hex"}, fill_beat);
    $readmemh({base, ".exp.hex"}, expect_beat);
    index_case();
    $display("case %s: %0d jobs, %0d command beats, %0d fill beats, %0d output beats",
             name, job_total, cmd_total, fill_total, expect_total);
  endtask

  // Splits the three streams into jobs and cross-checks them
  task automatic index_case();
    int          position;
    int          job;
    int          pairs;
    int          size;
    logic [63:0] header;

    position = 0;
    job      = 0;
    while (position < cmd_total) begin
      if (job >= JOB_DEPTH - 1)
        fail("case holds too many jobs");
      header = cmd_beat[position];
      pairs  = header[0] ? int'(header[7:4]) : 0;
      job_cmd_first[job] = position;
      for (int k = 0; k < 3 + pairs && position + k < CMD_DEPTH; k++) begin
        cmd_kind[position + k] = (k < 3) ? 8'(k) : PAIR;
        cmd_job[position + k]  = job;
      end
      position = position + 3 + pairs;
      job_cmd_end[job] = position;
      job++;
    end
    if (position != cmd_total)
      fail("command stream ends inside a job");
    job_total = job;

    job = 0;
    job_fill_first[0] = 0;
    for (int i = 0; i < fill_total; i++) begin
      fill_job[i] = job;
      if (fill_beat[i][121]) begin
        job_fill_end[job] = i + 1;
        job++;
        if (job < JOB_DEPTH)
          job_fill_first[job] = i + 1;
      end
    end
    if (job != job_total || (fill_total > 0 && !fill_beat[fill_total - 1][121]))
      fail($sformatf("fill stream holds %0d windows for %0d jobs", job, job_total));
    for (int j = 0; j < job_total; j++) begin
      header = cmd_beat[job_cmd_first[j] + 2];
      size   = (int'(header[37:32]) + 1) * (int'(header[42:40]) + 1);
      if (size != job_fill_end[j] - job_fill_first[j])
        fail($sformatf("window of job %0d disagrees with its header beat H2", j));
    end

    job = 0;
    job_expect_first[0] = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (expect_beat[i][64]) begin
        job_expect_end[job] = i + 1;
        job++;
        if (job < JOB_DEPTH)
          job_expect_first[job] = i + 1;
      end
    end
    if (job != job_total || (expect_total > 0 && !expect_beat[expect_total - 1][64]))
      fail($sformatf("expected stream holds %0d jobs for %0d", job, job_total));
  endtask

  // Appends continuation jobs that return status beats (reasons 4 and 5)
  task automatic append_status_jobs(int count);
    int          donor;
    int          size;
    int          best;
    int          last_new;
    logic [3:0]  tag;
    logic [3:0]  block_tag;
    logic [63:0] header0;
    logic [63:0] header1;
    logic [3:0]  reason;

    donor    = 0;
    best     = FILL_DEPTH;
    last_new = -1;
    for (int j = 0; j < job_total; j++) begin
      size = job_fill_end[j] - job_fill_first[j];
      if (size < best) begin
        best  = size;
        donor = j;
      end
      if (cmd_beat[job_cmd_first[j]][0])
        last_new = j;
    end
    block_tag = (last_new >= 0) ? cmd_beat[job_cmd_first[last_new]][11:8] : 4'h0;

    for (int e = 0; e < count; e++) begin
      header0 = cmd_beat[job_cmd_first[donor]];
      header1 = cmd_beat[job_cmd_first[donor] + 1];
      header0[0]   = 1'b0;
      header0[7:4] = 4'h0;
      if (e % 2 == 0) begin
        tag    = block_tag ^ 4'h1;
        reason = 4'd4;
      end
      else begin
        tag    = block_tag;
        reason = 4'd5;
        header1[45:43] = 3'd5;
      end
      header0[11:8] = tag;
      cmd_beat[cmd_total]     = header0;
      cmd_beat[cmd_total + 1] = header1;
      cmd_beat[cmd_total + 2] = cmd_beat[job_cmd_first[donor] + 2];
      cmd_total = cmd_total + 3;
      for (int i = job_fill_first[donor]; i < job_fill_end[donor]; i++) begin
        fill_beat[fill_total] = fill_beat[i];
        fill_total++;
      end
      expect_beat[expect_total] = {2'b00, 1'b1, 1'b1, 52'h0, tag, 4'h0, reason};
      expect_total++;
    end
    index_case();
  endtask

  // Command beat fields
  function automatic logic [63:0] header0(bit new_block, bit compound, int pairs, logic [3:0] tag,
                                          int w4_log2, int h4_log2, int mv_row, int mv_col);
    logic [63:0] beat;
    beat        = '0;
    beat[0]     = new_block;
    beat[1]     = compound;
    beat[7:4]   = 4'(pairs);
    beat[11:8]  = tag;
    beat[18:16] = 3'(w4_log2);
    beat[21:19] = 3'(h4_log2);
    beat[47:32] = 16'(mv_row);
    beat[63:48] = 16'(mv_col);
    return beat;
  endfunction

  function automatic logic [63:0] header1(int mi_row, int mi_col, int col8, int row8,
                                          int cols_m1, int rows_m1);
    logic [63:0] beat;
    beat        = '0;
    beat[15:0]  = 16'(mi_row);
    beat[31:16] = 16'(mi_col);
    beat[35:32] = 4'(col8);
    beat[39:36] = 4'(row8);
    beat[42:40] = 3'(cols_m1);
    beat[45:43] = 3'(rows_m1);
    return beat;
  endfunction

  function automatic logic [63:0] header2(int win_x, int win_y, int win_rows_m1, int win_beats_m1);
    logic [63:0] beat;
    beat        = '0;
    beat[15:0]  = 16'(win_x);
    beat[31:16] = 16'(win_y);
    beat[37:32] = 6'(win_rows_m1);
    beat[42:40] = 3'(win_beats_m1);
    return beat;
  endfunction

  function automatic logic [63:0] pair_beat(int mid_y, int mid_x, int mv_row, int mv_col);
    return {16'(mv_col), 16'(mv_row), 16'(mid_x), 16'(mid_y)};
  endfunction

  // Appends one job with a flat window and its expected beats
  task automatic append_flat_job(logic [63:0] head0, logic [63:0] head1, int win_x, int win_y,
                                 int win_rows, int win_beats, logic [9:0] flat, bit miss);
    logic [63:0] sample_word;
    int          beats;
    cmd_beat[cmd_total]     = head0;
    cmd_beat[cmd_total + 1] = head1;
    cmd_beat[cmd_total + 2] = header2(win_x, win_y, win_rows - 1, win_beats - 1);
    cmd_total = cmd_total + 3;
    for (int r = 0; r < win_rows; r++) begin
      for (int b = 0; b < win_beats; b++) begin
        fill_beat[fill_total] = {6'd0, r == win_rows - 1 && b == win_beats - 1, b == win_beats - 1,
                                 {12{flat}}};
        fill_total++;
      end
    end
    if (miss) begin
      expect_beat[expect_total] = {2'b01, 1'b1, 1'b1, 52'h0, head0[11:8], 4'h0, 4'd3};
      expect_total++;
    end
    else begin
      sample_word = head0[1] ? {4{16'(16 * int'(flat) + 24576)}} : {4{6'd0, flat}};
      beats = 16 * (int'(head1[42:40]) + 1) * (int'(head1[45:43]) + 1);
      for (int i = 0; i < beats; i++) begin
        expect_beat[expect_total] = {2'b00, 1'b0, i == beats - 1, sample_word};
        expect_total++;
      end
    end
  endtask

  // Translation block beyond plane column 4096, predicted from a flat window.
  // Every Warped_Filters row sums to 128, so a flat window of value C gives C
  // (final) or 16 C + 24576 (compound) in every sample, whatever the phases.
  // The three pairs carry the block's own motion vector and were chosen so
  // that det resolves through Div_Lut entry 218, which leaves the diagonal
  // parameters at 65520. The window has 8 rows and 9 columns of slack
  // around the footprints of the central 2 x 2 sub-blocks.
  task automatic build_translation_case();
    localparam int          MI_ROW     = 520;
    localparam int          MI_COL     = 1040;
    localparam int          SIZE_LOG2  = 4;
    localparam int          MV_ROW     = -20;
    localparam int          MV_COL     = 36;
    localparam int          MID_Y      = 4 * MI_ROW + 2 * (1 << SIZE_LOG2) - 1;
    localparam int          MID_X      = 4 * MI_COL + 2 * (1 << SIZE_LOG2) - 1;
    localparam int          WIN_X      = 4176;
    localparam int          WIN_Y      = 2090;
    localparam int          WIN_ROWS   = 39;
    localparam int          WIN_BEATS  = 4;
    localparam logic [9:0]  FLAT       = 10'd517;
    localparam logic [3:0]  TAG        = 4'h5;
    logic [63:0] head1;

    case_name    = "translation";
    cmd_total    = 0;
    fill_total   = 0;
    expect_total = 0;
    head1 = header1(MI_ROW, MI_COL, 3, 3, 1, 1);
    append_flat_job(header0(1'b1, 1'b0, 3, TAG, SIZE_LOG2, SIZE_LOG2, MV_ROW, MV_COL), head1,
                    WIN_X, WIN_Y, WIN_ROWS, WIN_BEATS, FLAT, 1'b0);
    cmd_beat[cmd_total]     = pair_beat(MID_Y - 12, MID_X - 16, MV_ROW, MV_COL);
    cmd_beat[cmd_total + 1] = pair_beat(MID_Y - 17, MID_X + 12, MV_ROW, MV_COL);
    cmd_beat[cmd_total + 2] = pair_beat(MID_Y + 16, MID_X + 40, MV_ROW, MV_COL);
    cmd_total = cmd_total + 3;
    append_flat_job(header0(1'b0, 1'b1, 0, TAG, SIZE_LOG2, SIZE_LOG2, MV_ROW, MV_COL), head1,
                    WIN_X, WIN_Y, WIN_ROWS, WIN_BEATS, FLAT, 1'b0);
    index_case();
    $display("case %s: %0d jobs, %0d command beats, %0d fill beats, %0d output beats",
             case_name, job_total, cmd_total, fill_total, expect_total);
  endtask

  // Zoom block for the window-miss round trip. The pairs follow the motion
  // field x' = 1.11 x + 0.07 y, so the corners of a 2 x 5 job span 11
  // columns and the needed window takes three beats.
  localparam int ZOOM_MI_ROW = 100;
  localparam int ZOOM_MI_COL = 200;
  localparam int ZOOM_MV_ROW = -12;
  localparam int ZOOM_MV_COL = 20;
  localparam logic [3:0] ZOOM_TAG = 4'h9;
  localparam logic [9:0] ZOOM_FLAT = 10'd301;

  // New-block job of the zoom block with a one-beat window, a certain miss
  task automatic build_zoom_case();
    int          mid_y;
    int          mid_x;
    int          offsets [5][3];
    logic [63:0] head0;

    case_name    = "zoom_miss";
    cmd_total    = 0;
    fill_total   = 0;
    expect_total = 0;
    mid_y   = 4 * ZOOM_MI_ROW + 63;
    mid_x   = 4 * ZOOM_MI_COL + 63;
    // row and column offsets from the block centre, column motion less the block's
    offsets = '{'{-30, -68, -77}, '{30, -68, -43}, '{-68, -20, -56}, '{-68, 36, -6}, '{68, 60, 91}};
    head0   = header0(1'b1, 1'b0, 5, ZOOM_TAG, 5, 5, ZOOM_MV_ROW, ZOOM_MV_COL);
    append_flat_job(head0, header1(ZOOM_MI_ROW, ZOOM_MI_COL, 2, 3, 1, 4),
                    4 * ZOOM_MI_COL, 4 * ZOOM_MI_ROW, 1, 1, ZOOM_FLAT, 1'b1);
    for (int i = 0; i < 5; i++)
      cmd_beat[cmd_total + i] = pair_beat(mid_y + offsets[i][0], mid_x + offsets[i][1],
                                          ZOOM_MV_ROW, ZOOM_MV_COL + offsets[i][2]);
    cmd_total = cmd_total + 5;
    index_case();
  endtask

  // Counts of the ring registers over jobs first to last
  task automatic case_counts(int first, int last, output int jobs, output int misses,
                             output int invalids, output int rejects);
    logic [67:0] beat;
    jobs     = 0;
    misses   = 0;
    invalids = 0;
    rejects  = 0;
    for (int j = first; j <= last; j++) begin
      jobs++;
      beat = expect_beat[job_expect_first[j]];
      if (beat[65]) begin
        case (beat[3:0])
          4'd1, 4'd2: invalids++;
          4'd3:       misses++;
          4'd4, 4'd5: rejects++;
          default:    ;
        endcase
      end
    end
  endtask

  // =====================================================================
  // Clocks and reset edge counts
  // =====================================================================

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1)
      core_rise_edges++;
    else
      core_fall_edges++;
  end

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_reset_seen = 1'b1;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n === 1'b1)
      ring_rise_edges++;
    else
      ring_fall_edges++;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_edges = 0;
  end

  // Ring reset drops every word in flight
  always @(negedge ring_rst_n) begin
    ring_fall_edges = 0;
    ring_reset_seen = 1'b1;
    ring_queue.delete();
    for (int s = 0; s < 16; s++)
      ring_expect_valid[s] = 1'b0;
    ring_pending      = 0;
    ring_model_data   = 1'b0;
    ring_model_served = 1'b0;
  end

  // Outputs held low from the third edge after assertion to the fourth after release
  always @(negedge clk) begin
    if (core_reset_seen && ((rst_n !== 1'b1 && core_fall_edges >= 3) || (rst_n === 1'b1 && core_rise_edges <= 4))) begin
      if (cmd_ready !== 1'b0 || fill_ready !== 1'b0 || pred_valid !== 1'b0)
        fail($sformatf("cmd_ready %b fill_ready %b pred_valid %b during core reset (edge %0d after %s)",
                       cmd_ready, fill_ready, pred_valid,
                       rst_n === 1'b1 ? core_rise_edges : core_fall_edges,
                       rst_n === 1'b1 ? "release" : "assertion"));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen && ((ring_rst_n !== 1'b1 && ring_fall_edges >= 3) || (ring_rst_n === 1'b1 && ring_rise_edges <= 4))) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
    end
  end

  // =====================================================================
  // Command stream
  // =====================================================================

  always @(negedge clk) begin
    realtime edge_time;
    int      job;

    if (cmd_accept) begin
      cmd_accept = 1'b0;
      cmd_valid  = 1'b0;
      cmd_next++;
    end

    if (!cmd_enable) begin
      cmd_valid = 1'b0;
    end
    else if (!cmd_valid && cmd_next < cmd_limit) begin
      if (cmd_wait > 0) begin
        cmd_wait--;
      end
      else begin
        cmd_valid = 1'b1;
        cmd_data  = cmd_beat[cmd_next];
        cmd_wait  = draw_gap(cmd_idle_percent, cmd_pause_permille, cmd_pause_max);
      end
    end

    if (cmd_valid && cmd_ready === 1'b1) begin
      cmd_accept     = 1'b1;
      edge_time      = $realtime + clk_period / 2.0;
      job            = cmd_job[cmd_next];
      progress_cycle = cycle;
      if (cmd_kind[cmd_next] == HEADER0) begin
        headers_taken++;
        header_time = edge_time;
        if (edge_time > header_block_from && edge_time < header_block_until)
          fail($sformatf("header of job %0d accepted while CONTROL accept is 0", job));
      end
      if (cmd_next + 1 == job_cmd_end[job])
        job_command_cycle[job] = cycle + 1;
    end

    if (!cmd_valid)
      cmd_data = {$urandom, $urandom};
  end

  // =====================================================================
  // Fill stream
  // =====================================================================

  always @(negedge clk) begin
    if (fill_accept) begin
      fill_accept = 1'b0;
      fill_valid  = 1'b0;
      fill_next++;
    end

    if (!fill_enable) begin
      fill_valid = 1'b0;
    end
    else if (!fill_valid && fill_next < fill_limit) begin
      if (fill_wait > 0) begin
        fill_wait--;
      end
      else begin
        fill_valid = 1'b1;
        fill_data  = fill_beat[fill_next];
        fill_wait  = draw_gap(fill_idle_percent, fill_pause_permille, fill_pause_max);
      end
    end

    if (fill_valid && fill_ready === 1'b1) begin
      fill_accept    = 1'b1;
      progress_cycle = cycle;
    end

    if (!fill_valid)
      fill_data = {$urandom, $urandom, $urandom, $urandom};
  end

  // =====================================================================
  // Output stream
  // =====================================================================

  function automatic logic choose_ready();
    logic ready;
    ready = 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_LOW: begin
        ready = 1'b0;
      end
      READY_RANDOM: begin
        if ($urandom % 100 >= ready_percent) begin
          stall_left = $urandom % ready_stall_max;
          ready      = 1'b0;
        end
      end
      READY_SWEEP: begin
        if (sweep_step >= SWEEP_STEPS) begin
          if ($urandom % 100 >= 70) begin
            stall_left = $urandom % 40;
            ready      = 1'b0;
          end
        end
        else if (pred_valid === 1'b1 && expect_next < expect_limit && !expect_beat[expect_next][65]
                 && subblock_beat == sweep_step % 16 && !subblock_stalled) begin
          stall_left       = sweep_length[sweep_step / 16] - 1;
          subblock_stalled = 1'b1;
          ready            = 1'b0;
          sweep_step++;
        end
      end
      default: ;
    endcase
    return ready;
  endfunction

  always @(negedge clk) begin
    bit          live;
    logic [65:0] beat;
    logic [67:0] wanted;

    live = core_live();
    if (live) begin
      if (pred_valid !== 1'b0 && pred_valid !== 1'b1)
        fail("pred_valid unknown after reset");
      if (held && (pred_valid !== 1'b1 || {pred_invalid, pred_last, pred_data} !== held_beat))
        fail($sformatf("output beat %0d changed while pred_ready was low: held %s, now valid %b %s",
                       expect_next, beat_text(held_beat), pred_valid,
                       beat_text({pred_invalid, pred_last, pred_data})));
    end

    pred_ready = choose_ready();
    held       = 1'b0;

    if (live && pred_valid === 1'b1) begin
      beat = {pred_invalid, pred_last, pred_data};
      if (expect_next >= expect_limit)
        fail($sformatf("unexpected output beat after %0d beats: %s", expect_next, beat_text(beat)));
      if (pred_ready) begin
        wanted = expect_beat[expect_next];
        if (wanted[66] ? ((beat & NEED_OPEN) !== (wanted[65:0] & NEED_OPEN)) : (beat !== wanted[65:0]))
          fail($sformatf("output beat %0d (job %0d, beat %0d of the job) is %s, expected %s",
                         expect_next, jobs_done, expect_next - job_expect_first[jobs_done],
                         beat_text(beat), beat_text(wanted[65:0])));
        if (wanted[66])
          reported_miss = beat[63:0];
        if (expect_next == job_expect_first[jobs_done])
          job_first_cycle[jobs_done] = cycle + 1;
        if (expect_next == job_expect_first[jobs_done] + 1)
          job_second_cycle[jobs_done] = cycle + 1;
        if (!wanted[65]) begin
          if (subblock_beat == 0 && slot_count < SLOT_DEPTH) begin
            slot_cycle[slot_count] = cycle + 1;
            slot_time[slot_count]  = $realtime;
            slot_count++;
          end
          subblock_beat = (subblock_beat + 1) % 16;
          if (subblock_beat == 0)
            subblock_stalled = 1'b0;
        end
        else if (slot_count < SLOT_DEPTH) begin
          slot_cycle[slot_count] = cycle + 1;
          slot_time[slot_count]  = $realtime;
          slot_count++;
        end
        if (wanted[64])
          jobs_done++;
        expect_next++;
        progress_cycle = cycle;
      end
      else begin
        held      = 1'b1;
        held_beat = beat;
      end
    end
  end

  // =====================================================================
  // Register ring
  // =====================================================================

  // Expected word leaving this node, for a word entering it
  task automatic ring_model(logic [15:0] word, int slot);
    logic [15:0] out;
    logic [6:0]  hops;
    bit          capture;
    capture = 1'b0;
    if (!ring_model_data) begin
      hops = word[14:8];
      if (hops == 7'd0) begin
        out               = {word[15], 7'd127, word[7:0]};
        ring_model_served = 1'b1;
        ring_model_write  = word[15];
      end
      else if (hops == 7'd127) begin
        out               = word;
        ring_model_served = 1'b0;
      end
      else begin
        out               = {word[15], hops - 7'd1, word[7:0]};
        ring_model_served = 1'b0;
      end
      ring_model_data = 1'b1;
    end
    else begin
      out             = word;
      capture         = ring_model_served && !ring_model_write;
      ring_model_data = 1'b0;
    end
    ring_expect_valid[slot]   = 1'b1;
    ring_expect_word[slot]    = out;
    ring_expect_capture[slot] = capture;
    ring_pending++;
  endtask

  always @(negedge ring_clk) begin
    int          slot;
    logic [17:0] entry;

    slot = int'(ring_cycle % 16);
    if (ring_live()) begin
      if (ring_expect_valid[slot]) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring word %04h missing on ring_out", ring_expect_word[slot]));
        if (!ring_expect_capture[slot] && ring_out_data !== ring_expect_word[slot])
          fail($sformatf("ring_out word %04h, expected %04h", ring_out_data, ring_expect_word[slot]));
        if (ring_expect_capture[slot])
          ring_captured.push_back(ring_out_data);
      end
      else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("unexpected ring_out word %04h (valid %b)", ring_out_data, ring_out_valid));
      end
    end
    if (ring_expect_valid[slot]) begin
      ring_expect_valid[slot] = 1'b0;
      ring_pending--;
    end

    if (ring_queue.size() > 0 && (ring_live() || ring_send_in_reset)) begin
      entry         = ring_queue.pop_front();
      ring_in_valid = entry[16];
      ring_in_data  = entry[16] ? entry[15:0] : 16'($urandom);
      if (entry[17])
        ring_mark_time = $realtime + RING_PERIOD / 2.0;
      if (entry[16] && ring_live())
        ring_model(entry[15:0], int'((ring_cycle + 2) % 16));
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 16'($urandom);
    end
  end

  task automatic wait_ring_idle();
    int start;
    start = cycle;
    while (!ring_live() || ring_queue.size() > 0 || ring_pending > 0) begin
      @(posedge ring_clk);
      if (cycle - start > 100000)
        fail("register ring does not drain");
    end
  endtask

  task automatic ring_post(bit write, logic [7:0] address, logic [6:0] hops, logic [15:0] data, int gap);
    ring_queue.push_back({1'b0, 1'b1, write, hops, address});
    repeat (gap) ring_queue.push_back(18'h0);
    ring_queue.push_back({1'b1, 1'b1, data});
  endtask

  task automatic ring_packet(bit write, logic [7:0] address, logic [6:0] hops, logic [15:0] data,
                             int gap, output logic [15:0] result);
    wait_ring_idle();
    ring_captured.delete();
    ring_post(write, address, hops, data, gap);
    wait_ring_idle();
    if (hops == 7'd0 && !write) begin
      if (ring_captured.size() != 1)
        fail($sformatf("read of ring address %02h returned no data word", address));
      result = ring_captured.pop_front();
    end
    else begin
      result = data;
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_packet(1'b0, address, 7'd0, 16'($urandom), random_range(0, 2), value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] ignored;
    ring_packet(1'b1, address, 7'd0, value, random_range(0, 2), ignored);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] value, string what);
    logic [15:0] read_value;
    ring_read(address, read_value);
    if (read_value !== value)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, read_value, value));
  endtask

  task automatic expect_counts(int jobs, int misses, int invalids, int rejects, string what);
    expect_register(ADDR_JOBS,     16'(jobs),     {what, ", JOBS"});
    expect_register(ADDR_MISSES,   16'(misses),   {what, ", MISSES"});
    expect_register(ADDR_INVALIDS, 16'(invalids), {what, ", INVALIDS"});
    expect_register(ADDR_REJECTS,  16'(rejects),  {what, ", REJECTS"});
  endtask

  // =====================================================================
  // Stream control
  // =====================================================================

  task automatic set_gaps(int cmd_idle, int fill_idle, int pause_permille, int pause_max);
    cmd_idle_percent    = cmd_idle;
    fill_idle_percent   = fill_idle;
    cmd_pause_permille  = pause_permille;
    fill_pause_permille = pause_permille;
    cmd_pause_max       = pause_max;
    fill_pause_max      = pause_max;
  endtask

  task automatic set_ready(int mode, int percent, int stall_max);
    ready_mode      = mode;
    ready_percent   = percent;
    ready_stall_max = stall_max;
    stall_left      = 0;
  endtask

  // Restarts all three streams at a job boundary, first beats at once
  task automatic start_streams(int first_job);
    cmd_accept       = 1'b0;
    fill_accept      = 1'b0;
    cmd_next         = job_cmd_first[first_job];
    fill_next        = job_fill_first[first_job];
    expect_next      = job_expect_first[first_job];
    cmd_limit        = cmd_total;
    fill_limit       = fill_total;
    expect_limit     = expect_total;
    headers_taken    = first_job;
    jobs_done        = first_job;
    cmd_wait         = 0;
    fill_wait        = 0;
    subblock_beat    = 0;
    subblock_stalled = 1'b0;
    held             = 1'b0;
    progress_cycle   = cycle;
    cmd_enable       = 1'b1;
    fill_enable      = 1'b1;
  endtask

  task automatic stop_streams();
    cmd_enable   = 1'b0;
    fill_enable  = 1'b0;
    expect_next  = 0;
    expect_limit = 0;
    jobs_done    = 0;
  endtask

  function automatic bit streams_done();
    return cmd_next >= cmd_limit && fill_next >= fill_limit && expect_next >= expect_limit;
  endfunction

  task automatic wait_streams_done(int limit, string what);
    int unsigned start;
    start = cycle;
    while (!streams_done()) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s incomplete: %0d of %0d command beats, %0d of %0d fill beats, %0d of %0d output beats",
                       what, cmd_next, cmd_limit, fill_next, fill_limit, expect_next, expect_limit));
    end
  endtask

  // Waits until every command and fill beat has been taken
  task automatic wait_streams_fed(int limit, string what);
    int unsigned start;
    start = cycle;
    while (cmd_next < cmd_limit || fill_next < fill_limit) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d of %0d command beats, %0d of %0d fill beats taken",
                       what, cmd_next, cmd_limit, fill_next, fill_limit));
    end
  endtask

  // Waits until every job whose header was taken has returned its last beat
  task automatic wait_jobs_drained(int limit, string what);
    int unsigned start;
    start = cycle;
    while (jobs_done < headers_taken) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d jobs accepted but only %0d completed", what, headers_taken, jobs_done));
    end
  endtask

  // No output beat may appear while nothing is outstanding
  task automatic quiet_check(int count);
    expect_limit = expect_next;
    clock_cycles(count);
  endtask

  task automatic run_loaded_case(int limit);
    start_streams(0);
    wait_streams_done(limit, {"case ", case_name});
    quiet_check(100);
    $display("case %s matched: %0d output beats, %0d jobs", case_name, expect_total, job_total);
  endtask

  // =====================================================================
  // Resets
  // =====================================================================

  // Core reset of length clk periods at a time clear of the clock edges;
  // the streams run on until the reset takes hold at the third edge.
  task automatic core_reset_at(realtime at, int length);
    realtime fall;
    if (at < $realtime)
      at = $realtime;
    wait_until(clear_of_edges(at, 0.0, clk_period));
    rst_n = 1'b0;
    fall  = $realtime;
    $display("%0.3f ns: core reset for %0d cycles (%0d of %0d command beats, %0d of %0d fill beats, %0d of %0d output beats)",
             fall, length, cmd_next, cmd_limit, fill_next, fill_limit, expect_next, expect_limit);
    repeat (3) @(posedge clk);
    stop_streams();
    wait_until(fall + length * clk_period);
    rst_n             = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    core_reset_at($realtime + clk_period * (0.1 + 0.3 * ($urandom % 100) / 100.0), length);
  endtask

  task automatic ring_reset_at(realtime at, int length);
    realtime fall;
    if (at < $realtime)
      at = $realtime;
    wait_until(clear_of_edges(at, ring_phase, RING_PERIOD));
    ring_rst_n = 1'b0;
    fall       = $realtime;
    $display("%0.3f ns: ring reset for %0d ring cycles", fall, length);
    wait_until(fall + length * RING_PERIOD);
    ring_rst_n        = 1'b1;
    ring_release_time = $realtime;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_at($realtime + RING_PERIOD * (0.1 + 0.3 * ($urandom % 100) / 100.0), length);
  endtask

  task automatic both_resets(realtime ring_fall, realtime core_offset);
    fork
      ring_reset_at(ring_fall, RESET_MIN);
      core_reset_at(ring_fall + core_offset, RESET_MIN);
    join
  endtask

  task automatic wait_live();
    while (!core_live() || !ring_live())
      @(posedge clk);
  endtask

  // =====================================================================
  // Accept control
  // =====================================================================

  // CONTROL accept = 0 holds back every job header after the write settles
  task automatic block_headers(string what);
    ring_write(ADDR_CONTROL, 16'h0000);
    expect_headers_held(what);
  endtask

  // Job headers held once the CONTROL write marked on the ring has settled
  task automatic expect_headers_held(string what);
    header_block_until = NEVER;
    header_block_from  = ring_mark_time + HANDSHAKE_LIMIT * RING_PERIOD + 2.0 * clk_period;
    $display("%0.3f ns: %s, job headers held from %0.3f ns", $realtime, what, header_block_from);
    wait_until(header_block_from);
    wait_jobs_drained(100000, what);
    clock_cycles(300);
    if (cmd_next >= cmd_limit)
      fail({what, ": every job was taken before accept fell, so the hold was not seen"});
    if (cmd_kind[cmd_next] != HEADER0 || !cmd_valid)
      fail({what, ": command stream not held at a job header"});
  endtask

  // After accept returns, the held header must be taken by an idle block
  task automatic expect_resume(realtime effective, string what);
    int taken;
    taken = headers_taken;
    $display("%0.3f ns: %s, header expected by %0.3f ns", $realtime, what,
             effective + HANDSHAKE_LIMIT * RING_PERIOD + RESUME_LIMIT * clk_period);
    while (headers_taken == taken) begin
      @(posedge clk);
      if ($realtime > effective + HANDSHAKE_LIMIT * RING_PERIOD + RESUME_LIMIT * clk_period)
        fail({what, ": job header not accepted after accept returned to 1"});
    end
  endtask

  task automatic unblock_headers(string what);
    header_block_until = $realtime;
    ring_write(ADDR_CONTROL, 16'h0001);
    header_block_from  = NEVER;
    expect_resume(ring_mark_time, what);
  endtask

  // =====================================================================
  // Tests
  // =====================================================================

  // Random gaps first, then full rate after a core reset
  task automatic test_single(string name, int cmd_idle, int fill_idle);
    load_case(name);
    set_gaps(cmd_idle, fill_idle, 5, 40);
    set_ready(READY_RANDOM, 80, 12);
    run_loaded_case(RUN_LIMIT);
    core_reset(RESET_MIN);
    set_gaps(0, 0, 0, 1);
    set_ready(READY_HIGH, 100, 1);
    run_loaded_case(RUN_LIMIT);
  endtask

  task automatic test_review();
    string names [7];
    names = '{"r2_divlut", "r3_miss", "r4_extreme", "r6_allfail", "solver", "stale", "s3_window"};
    set_gaps(25, 15, 5, 40);
    set_ready(READY_RANDOM, 75, 10);
    foreach (names[i]) begin
      load_case(names[i]);
      if (i > 0)
        core_reset(RESET_MIN);
      run_loaded_case(RUN_LIMIT);
    end
    core_reset(RESET_MIN);
    build_translation_case();
    run_loaded_case(RUN_LIMIT);

    // The job sent again with the window its miss reported must predict
    build_zoom_case();
    run_loaded_case(RUN_LIMIT);
    $display("zoom block miss reports x %0d y %0d, %0d rows, %0d beats",
             $signed(reported_miss[31:16]), $signed(reported_miss[47:32]),
             int'(reported_miss[53:48]) + 1, int'(reported_miss[58:56]) + 1);
    append_flat_job(header0(1'b0, 1'b0, 0, ZOOM_TAG, 5, 5, ZOOM_MV_ROW, ZOOM_MV_COL),
                    header1(ZOOM_MI_ROW, ZOOM_MI_COL, 2, 3, 1, 4),
                    int'($signed(reported_miss[31:16])), int'($signed(reported_miss[47:32])),
                    int'(reported_miss[53:48]) + 1, int'(reported_miss[58:56]) + 1, ZOOM_FLAT, 1'b0);
    index_case();
    start_streams(1);
    wait_streams_done(RUN_LIMIT, "zoom block sent again with the reported window");
    quiet_check(100);
  endtask

  task automatic test_backpressure();
    string names [3];
    names = '{"workload", "basic", "compound"};
    sweep_length = '{1, 2, 3, 7, 16, 17, 40, 100};
    sweep_step   = 0;
    set_gaps(10, 10, 0, 1);
    set_ready(READY_SWEEP, 100, 1);
    foreach (names[i]) begin
      load_case(names[i]);
      if (i > 0)
        core_reset(RESET_MIN);
      run_loaded_case(RUN_LIMIT);
      $display("ready sweep: %0d of %0d drop points and lengths done", sweep_step, SWEEP_STEPS);
    end
    if (sweep_step < SWEEP_STEPS)
      fail($sformatf("cases too short for the ready sweep (%0d of %0d)", sweep_step, SWEEP_STEPS));
  endtask

  // Commands run far ahead while the windows trickle in
  task automatic test_late_fill();
    string names [2];
    names = '{"basic", "compound"};
    foreach (names[i]) begin
      load_case(names[i]);
      if (i > 0)
        core_reset(RESET_MIN);
      cmd_idle_percent    = 0;
      cmd_pause_permille  = 0;
      fill_idle_percent   = 70;
      fill_pause_permille = 20;
      fill_pause_max      = 300;
      set_ready(READY_RANDOM, 85, 8);
      start_streams(0);
      fill_limit = 0;
      clock_cycles(2000);
      $display("%0d job headers taken before the first fill beat", headers_taken);
      fill_limit = fill_total;
      wait_streams_done(RUN_LIMIT, {"case ", case_name});
      quiet_check(100);
      $display("case %s matched with late windows", case_name);
    end
  endtask

  task automatic test_workload();
    int          job;
    int          first;
    int          last;
    int          first_latency;
    int          second_latency;
    int          figure;
    int          longest;
    int          slow;
    longint      span;

    load_case("workload");
    set_gaps(0, 0, 0, 1);
    set_ready(READY_HIGH, 100, 1);

    // First new-block job that predicts
    job = -1;
    for (int j = 0; j < job_total && job < 0; j++) begin
      if (cmd_beat[job_cmd_first[j]][0] && !expect_beat[job_expect_first[j]][65]
          && job_expect_end[j] - job_expect_first[j] >= 2)
        job = j;
    end
    if (job < 0)
      fail("workload holds no predicted new-block job for the setup latency");

    // Setup latency with the window complete and the output idle
    start_streams(0);
    cmd_limit = job_cmd_first[job];
    while (jobs_done < job || fill_next < job_fill_end[job]) begin
      @(posedge clk);
      if (cycle - progress_cycle > IDLE_LIMIT)
        fail("workload: window of the latency job never completed");
    end
    clock_cycles(20);
    cmd_limit = cmd_total;
    while (expect_next < job_expect_first[job] + 2) begin
      @(posedge clk);
      if (cycle - progress_cycle > IDLE_LIMIT)
        fail("workload: latency job returned no output");
    end
    first_latency  = int'(job_first_cycle[job] - job_command_cycle[job]);
    second_latency = int'(job_second_cycle[job] - job_command_cycle[job]);
    $display("FIGURE setup_to_first_beat_cycles %0d", first_latency);
    $display("job %0d: last command beat to first output beat %0d cycles, to second beat %0d cycles",
             job, first_latency, second_latency);
    if (second_latency > SETUP_LIMIT + FILTER_LATENCY)
      fail($sformatf("setup plus filter latency %0d cycles to the second beat, limit %0d",
                     second_latency, SETUP_LIMIT + FILTER_LATENCY));

    wait_streams_done(RUN_LIMIT, "case workload");
    quiet_check(100);

    // Steady state over the middle half of the filter slots
    first = slot_count / 4;
    last  = (3 * slot_count) / 4;
    if (last - first < 16)
      fail("workload too short for a steady-state figure");
    span   = longint'(slot_cycle[last]) - longint'(slot_cycle[first]);
    figure = int'((span + longint'(last) - longint'(first) - 1) / (longint'(last) - longint'(first)));
    longest = 0;
    slow    = 0;
    for (int i = first; i < last; i++) begin
      if (slot_cycle[i + 1] - slot_cycle[i] > SLOT_LIMIT)
        slow++;
      if (int'(slot_cycle[i + 1] - slot_cycle[i]) > longest)
        longest = int'(slot_cycle[i + 1] - slot_cycle[i]);
    end
    $display("slot gaps: %0d above %0d cycles, longest %0d", slow, SLOT_LIMIT, longest);
    $display("FIGURE subblock_cycles %0d", figure);
    $display("FIGURE steady_start_ns %0d", longint'(slot_time[first]));
    $display("FIGURE steady_end_ns %0d", longint'(slot_time[last]));
    $display("%0d filter slots in %0d cycles over the middle half of the workload", last - first, span);
    if (figure > SLOT_LIMIT)
      fail($sformatf("%0d cycles per sub-block, limit %0d", figure, SLOT_LIMIT));
  endtask

  task automatic test_ring();
    logic [15:0] value;
    int          jobs;
    int          misses;
    int          invalids;
    int          rejects;
    int          extra_first;
    int          total_misses;
    int          total_invalids;
    string       count_cases [2];

    count_cases    = '{"invalid", "stale"};
    total_misses   = 0;
    total_invalids = 0;

    // Identity, defaults and unused addresses
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after reset");
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0001, "STATUS idle after reset");
    expect_counts(0, 0, 0, 0, "counts after reset");

    // JOBS reads 0 through the first status transfers after a core reset,
    // with the release at each clk cycle of a ring_clk period
    for (int phase = 0; phase < 10; phase++) begin
      @(posedge ring_clk);
      clock_cycles(phase);
      core_reset(RESET_MIN);
      ring_captured.delete();
      for (int k = 0; k < 12; k++)
        ring_post(1'b0, ADDR_JOBS, 7'd0, 16'($urandom), 0);
      wait_ring_idle();
      if (ring_captured.size() != 12)
        fail("JOBS reads after a core reset returned no data word");
      foreach (ring_captured[k])
        if (ring_captured[k] !== 16'h0000)
          fail($sformatf("JOBS reads %04h in read %0d after a core reset released at clk phase %0d, expected 0",
                         ring_captured[k], k, phase));
    end
    expect_register(8'h07, 16'h0000, "unused address 07");
    expect_register(8'h81, 16'h0000, "unused address 81");
    expect_register(8'hff, 16'h0000, "unused address ff");
    ring_write(ADDR_ID, 16'h1234);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    ring_write(8'h07, 16'hffff);
    expect_register(8'h07, 16'h0000, "unused address after a write");
    ring_write(ADDR_JOBS, 16'h00ff);
    expect_register(ADDR_JOBS, 16'h0000, "JOBS after a write");

    // Packets for other nodes and packets already served
    ring_packet(1'b0, ADDR_ID, 7'd3, 16'hbeef, 0, value);
    ring_packet(1'b1, ADDR_CONTROL, 7'd1, 16'h0000, 1, value);
    ring_packet(1'b1, ADDR_CONTROL, 7'd126, 16'h0000, 0, value);
    ring_packet(1'b1, ADDR_CONTROL, 7'd127, 16'h0000, 2, value);
    ring_packet(1'b0, ADDR_STATUS, 7'd127, 16'h5a5a, 0, value);
    ring_packet(1'b0, ADDR_ID, 7'd64, 16'h0000, 5, value);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after writes to other nodes");

    // Idle cycles between header and data, and packets back to back
    for (int gap = 0; gap < 20; gap = gap * 2 + 1) begin
      ring_packet(1'b0, ADDR_ID, 7'd0, 16'h0000, gap, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %04h with %0d idle cycles before the data word", value, gap));
    end
    ring_captured.delete();
    ring_post(1'b0, ADDR_ID, 7'd0, 16'h0000, 0);
    ring_post(1'b0, ADDR_ID, 7'd2, 16'h1111, 0);
    ring_post(1'b0, ADDR_CONTROL, 7'd0, 16'h0000, 0);
    ring_post(1'b1, ADDR_CONTROL, 7'd0, 16'h0001, 0);
    wait_ring_idle();
    if (ring_captured.size() != 2 || ring_captured[0] !== ID_VALUE || ring_captured[1] !== CONTROL_RESET)
      fail("back-to-back packets returned wrong data");

    // CONTROL write and read back, clear reads 0
    ring_write(ADDR_CONTROL, 16'h0000);
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL after writing 0");
    ring_write(ADDR_CONTROL, 16'h0003);
    expect_register(ADDR_CONTROL, 16'h0001, "CONTROL after writing accept and clear");

    // Reference sets fill without jobs
    load_case("ring_jobs");
    append_status_jobs(4);
    extra_first = job_total - 4;
    if (extra_first < 3)
      fail("ring_jobs needs at least three jobs");
    set_gaps(20, 10, 5, 40);
    set_ready(READY_RANDOM, 80, 10);
    start_streams(0);
    cmd_limit  = 0;
    fill_limit = job_fill_end[0];
    while (fill_next < fill_limit)
      @(posedge clk);
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0005, "STATUS with set 0 full");
    fill_limit = job_fill_end[1];
    while (fill_next < fill_limit)
      @(posedge clk);
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h000d, "STATUS with both sets full");
    fill_limit = job_fill_end[2];
    clock_cycles(300);
    if (fill_next != job_fill_end[1])
      fail("fill beat accepted while both sets hold windows of jobs not yet finished");

    // Busy while the output is held
    set_ready(READY_LOW, 0, 1);
    cmd_limit  = cmd_total;
    fill_limit = fill_total;
    while (expect_next == 0 && !(pred_valid === 1'b1)) begin
      @(posedge clk);
      if (cycle - progress_cycle > IDLE_LIMIT)
        fail("ring_jobs returned no output");
    end
    ring_cycles(SETTLE_RING);
    ring_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("STATUS %04h while a job holds its output, expected core_ready and busy", value));
    set_ready(READY_RANDOM, 80, 10);

    // accept = 0 holds the next job header, accepted jobs complete
    while (headers_taken < 2)
      @(posedge clk);
    block_headers("accept 0 in ring_jobs");
    ring_cycles(SETTLE_RING);
    ring_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("STATUS %04h with no job in progress, expected core_ready and not busy", value));
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL while accept is 0");
    unblock_headers("accept 1 in ring_jobs");

    // Counts over the case and its status jobs
    wait_streams_done(RUN_LIMIT, "case ring_jobs");
    quiet_check(50);
    ring_cycles(SETTLE_RING);
    case_counts(0, job_total - 1, jobs, misses, invalids, rejects);
    $display("ring_jobs counts: jobs %0d misses %0d invalids %0d rejects %0d", jobs, misses, invalids, rejects);
    expect_counts(jobs, misses, invalids, rejects, "after ring_jobs");
    expect_register(ADDR_STATUS, 16'h0001, "STATUS idle after ring_jobs");

    // Clear
    ring_write(ADDR_CONTROL, 16'h0003);
    expect_register(ADDR_CONTROL, 16'h0001, "CONTROL after clear");
    ring_cycles(SETTLE_RING);
    expect_counts(0, 0, 0, 0, "after clear");

    // Status jobs again, then a long core reset clears the counts
    start_streams(extra_first);
    wait_streams_done(RUN_LIMIT, "status jobs");
    quiet_check(50);
    ring_cycles(SETTLE_RING);
    expect_counts(4, 0, 0, 4, "after the status jobs");
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    stop_streams();
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS during a core reset");
    expect_register(ADDR_JOBS, 16'h0000, "JOBS during a core reset");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL during a core reset");
    wait_until(clear_of_edges($realtime, 0.0, clk_period));
    rst_n = 1'b1;
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0001, "STATUS after a core reset");
    expect_counts(0, 0, 0, 0, "after a core reset");

    // Clear, then a ring reset before the next CONTROL transfer. The status
    // beats are held until the write has settled, so all four count.
    set_ready(READY_LOW, 0, 1);
    start_streams(extra_first);
    wait_streams_fed(100000, "status jobs before the clear");
    clock_cycles(8 * SLOT_LIMIT);
    wait_ring_idle();
    ring_post(1'b1, ADDR_CONTROL, 7'd0, 16'h0003, 0);
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    fork
      ring_reset_at(ring_mark_time + 6.5 * RING_PERIOD, 20);
      begin
        wait_until(ring_mark_time + HANDSHAKE_LIMIT * RING_PERIOD + 2.0 * clk_period);
        set_ready(READY_HIGH, 100, 1);
        wait_streams_done(100000, "status jobs after the clear");
        if (ring_rst_n === 1'b1)
          fail("status beats after the clear not returned within the ring reset");
      end
    join
    wait_live();
    quiet_check(50);
    ring_cycles(SETTLE_RING);
    expect_counts(4, 0, 0, 4, "status beats returned after a clear and a ring reset");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the clear and a ring reset");
    set_ready(READY_RANDOM, 80, 10);

    // Counts of every status reason, each case after a core reset
    foreach (count_cases[i]) begin
      load_case(count_cases[i]);
      core_reset(RESET_MIN);
      run_loaded_case(RUN_LIMIT);
      ring_cycles(SETTLE_RING);
      case_counts(0, job_total - 1, jobs, misses, invalids, rejects);
      $display("%s counts: jobs %0d misses %0d invalids %0d rejects %0d", case_name, jobs, misses, invalids, rejects);
      expect_counts(jobs, misses, invalids, rejects, {"after ", case_name});
      total_misses   += misses;
      total_invalids += invalids;
    end
    if (total_misses == 0 || total_invalids == 0)
      fail("the count cases hold no window miss or no invalid block");
  endtask

  task automatic test_reset_core();
    bit          ring_done;
    int unsigned start;
    int          count;

    load_case("basic");
    if (job_total < 3)
      fail("basic needs at least three jobs");
    set_gaps(25, 20, 5, 30);
    set_ready(READY_RANDOM, 80, 10);
    start_streams(0);

    // Random points over the whole case, a ring read across one reset
    for (int i = 0; i < 8; i++) begin
      count = random_range(100, 9000);
      while (count > 0 && !streams_done()) begin
        @(posedge clk);
        count--;
      end
      ring_done = 1'b0;
      if (i == 1) begin
        fork
          begin
            expect_register(ADDR_ID, ID_VALUE, "ID read across a core reset");
            ring_done = 1'b1;
          end
        join_none
        #(RING_PERIOD * 1.5);
      end
      core_reset(RESET_MIN);
      start_streams(0);
      if (i == 1)
        wait (ring_done);
    end

    // Mid-fill in the second window, then the first window goes to set 0
    start = cycle;
    while (!(fill_next < fill_total && fill_job[fill_next] == 1 && fill_next > job_fill_first[1]
             && fill_next + 1 < job_fill_end[1])) begin
      @(posedge clk);
      if (cycle - start > 100000 || fill_next >= job_fill_end[1])
        fail("second window never started");
    end
    core_reset(RESET_MIN);
    start_streams(0);
    cmd_limit  = 0;
    fill_limit = job_fill_end[0];
    while (fill_next < fill_limit)
      @(posedge clk);
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0005, "STATUS after one window following a core reset");
    cmd_limit  = cmd_total;
    fill_limit = fill_total;

    // Mid-pairs
    start = cycle;
    while (!(cmd_next < cmd_total && cmd_kind[cmd_next] == PAIR && cmd_kind[cmd_next - 1] == PAIR)) begin
      @(posedge clk);
      if (cycle - start > 100000 || cmd_next >= cmd_total)
        fail("no job with two pairs to reset in");
    end
    core_reset(RESET_MIN);
    start_streams(0);

    // Mid-output with pred_ready low
    set_ready(READY_LOW, 0, 1);
    count = 0;
    start = cycle;
    while (count < 8) begin
      @(posedge clk);
      count = (pred_valid === 1'b1) ? count + 1 : 0;
      if (cycle - start > 100000)
        fail("no output to hold before the reset");
    end
    core_reset(RESET_MIN);
    set_ready(READY_RANDOM, 80, 10);
    start_streams(0);

    // accept = 0 written before the reset reaches the core again after it
    clock_cycles(random_range(200, 800));
    block_headers("accept 0 before a core reset");
    header_block_from = NEVER;
    core_reset(RESET_MIN);
    start_streams(0);
    header_block_from = core_release_time + HANDSHAKE_LIMIT * RING_PERIOD + 2.0 * clk_period;
    wait_until(header_block_from);
    wait_jobs_drained(100000, "accept 0 after a core reset");
    clock_cycles(300);
    if (cmd_next >= cmd_limit)
      fail("every job was taken after the core reset, so the hold was not seen");
    unblock_headers("accept 1 after a core reset");
    wait_streams_done(RUN_LIMIT, "case basic after the last core reset");
    quiet_check(100);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL at the end");
  endtask

  task automatic test_reset_ring();
    load_case("basic");
    set_gaps(25, 20, 5, 30);
    set_ready(READY_RANDOM, 80, 10);
    start_streams(0);
    clock_cycles(random_range(200, 600));

    // Mid-packet, words sent during the reset are lost
    wait_ring_idle();
    ring_queue.push_back({2'b01, 1'b0, 7'd0, ADDR_ID});
    ring_cycles(1);
    fork
      ring_reset(RESET_MIN);
      begin
        wait (ring_rst_n === 1'b0);
        ring_send_in_reset = 1'b1;
        ring_cycles(1);
        ring_post(1'b0, ADDR_ID, 7'd0, 16'h0000, 1);
        ring_post(1'b0, ADDR_CONTROL, 7'd3, 16'h0000, 0);
      end
    join
    ring_send_in_reset = 1'b0;
    ring_queue.delete();
    wait_live();
    ring_cycles(8);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a ring reset mid-packet");
    expect_register(ADDR_ID, ID_VALUE, "ID after a ring reset mid-packet");

    // accept = 0, then a ring reset returns it to 1
    block_headers("accept 0 before a ring reset");
    ring_reset(RESET_MIN);
    header_block_until = ring_release_time;
    header_block_from  = NEVER;
    expect_resume(ring_release_time, "accept after a ring reset");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a ring reset");

    // Ring resets at random points, some inside a packet
    for (int i = 0; i < 4; i++) begin
      clock_cycles(random_range(100, 400));
      wait_ring_idle();
      ring_post(i % 2 == 0, ADDR_CONTROL, 7'd0, 16'h0001, random_range(0, 6));
      ring_cycles(random_range(0, 4));
      ring_reset(RESET_MIN);
      wait_live();
      expect_register(ADDR_ID, ID_VALUE, "ID after a ring reset in traffic");
    end

    wait_streams_done(RUN_LIMIT, "case basic across ring resets");
    quiet_check(100);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL at the end");
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0001, "STATUS at the end");
  endtask

  task automatic test_reset_both();
    realtime offsets [5];
    realtime ring_fall;
    realtime settled;
    int      taken;

    load_case("basic");
    set_gaps(25, 20, 5, 30);
    set_ready(READY_RANDOM, 80, 10);
    offsets = '{0.0, 2.0 * clk_period, -2.0 * clk_period, 20.0, 4.0 * RING_PERIOD - 2.0 * clk_period};

    // Together and overlapping in both orders, from random states
    for (int i = 0; i < 5; i++) begin
      start_streams(0);
      clock_cycles(random_range(50, 2500));
      if (i % 2 == 1)
        ring_post(1'b0, ADDR_STATUS, 7'd0, 16'h0000, random_range(0, 3));
      @(posedge ring_clk);
      ring_fall = $realtime + RING_PERIOD * (0.1 + 0.3 * ($urandom % 100) / 100.0);
      both_resets(ring_fall, offsets[i]);
      wait_live();
      quiet_check(50);
    end

    // Ring reset at each ring cycle of a CONTROL transfer in flight
    start_streams(0);
    for (int k = 0; k <= HANDSHAKE_LIMIT + 1; k++) begin
      clock_cycles(random_range(50, 600));
      wait_ring_idle();
      ring_post(1'b1, ADDR_CONTROL, 7'd0, 16'h0000, 0);
      while (ring_queue.size() > 0)
        @(posedge ring_clk);
      ring_fall = ring_mark_time + k * RING_PERIOD + RING_PERIOD * (0.1 + 0.3 * ($urandom % 100) / 100.0);
      both_resets(ring_fall, offsets[k % 5]);
      wait_live();
      quiet_check(20);
      settled = (core_release_time > ring_release_time + HANDSHAKE_LIMIT * RING_PERIOD)
              ? core_release_time : ring_release_time + HANDSHAKE_LIMIT * RING_PERIOD;
      wait_until(settled + 2.0 * clk_period);
      start_streams(0);
      taken = 0;
      while (headers_taken == 0) begin
        @(posedge clk);
        if (++taken > RESUME_LIMIT)
          fail($sformatf("job header not accepted after a ring reset %0d ring cycles into a CONTROL write", k));
      end
      expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
    end

    // Final state is idle with CONTROL at its reset value
    clock_cycles(random_range(50, 600));
    @(posedge ring_clk);
    both_resets($realtime + RING_PERIOD * 0.3, 0.0);
    wait_live();
    quiet_check(300);
    ring_cycles(SETTLE_RING);
    expect_register(ADDR_STATUS, 16'h0001, "STATUS idle after both resets");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
    run_loaded_case(RUN_LIMIT);
  endtask

  // Resets followed by an access in their first cycle
  function automatic bit new_block_job(int job);
    return cmd_beat[job_cmd_first[job]][0];
  endfunction

  // Copies job to the end of the case, with a stale status beat (reason 4)
  // in place of its output when stale is set
  task automatic append_job(int job, bit stale);
    for (int i = job_cmd_first[job]; i < job_cmd_end[job]; i++) begin
      cmd_beat[cmd_total] = cmd_beat[i];
      cmd_total++;
    end
    for (int i = job_fill_first[job]; i < job_fill_end[job]; i++) begin
      fill_beat[fill_total] = fill_beat[i];
      fill_total++;
    end
    if (stale) begin
      expect_beat[expect_total] = {2'b00, 1'b1, 1'b1, 52'h0, cmd_beat[job_cmd_first[job]][11:8], 4'h0, 4'd4};
      expect_total++;
    end
    else begin
      for (int i = job_expect_first[job]; i < job_expect_end[job]; i++) begin
        expect_beat[expect_total] = expect_beat[i];
        expect_total++;
      end
    end
  endtask

  task automatic start_jobs(int first, int last);
    start_streams(first);
    cmd_limit    = job_cmd_end[last];
    fill_limit   = job_fill_end[last];
    expect_limit = job_expect_end[last];
  endtask

  // Reset points: 0 anywhere, 1 between two pair beats, 2 inside a job's
  // output, 3 inside a window
  function automatic bit at_reset_point(int point);
    int job;
    case (point)
      1: return cmd_next > 0 && cmd_next < cmd_limit && cmd_kind[cmd_next] == PAIR
                && cmd_kind[cmd_next - 1] == PAIR;
      2: return pred_valid === 1'b1 && expect_next > job_expect_first[jobs_done];
      3: begin
        if (!fill_valid || fill_next >= fill_limit)
          return 1'b0;
        job = fill_job[fill_next];
        return fill_next > job_fill_first[job] && fill_next + 1 < job_fill_end[job];
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic wait_reset_point(int point, string what);
    int unsigned start;
    start = cycle;
    while (!at_reset_point(point)) begin
      @(posedge clk);
      if (cycle - start > 100000 || streams_done())
        fail($sformatf("%s: reset point %0d never reached", what, point));
    end
  endtask

  // The core is idle after a core reset, with accept at its reset value
  task automatic expect_first_header(int taken, int limit, string what);
    int unsigned start;
    start = cycle;
    while (headers_taken == taken) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: first job header not accepted within %0d clk cycles", what, limit));
    end
    $display("%s: first job header taken at clk edge %0d after the core reset ends", what,
             int'($ceil((header_time - core_release_time) / clk_period)));
  endtask

  // Core reset alone at its minimum length in mid-traffic. The release
  // falls early in a clk cycle, so the streams present the next jobs to
  // the first rising edge after it.
  task automatic test_reset_core_first();
    int          traffic_last;
    int          first_limit;
    int          block_job;
    int          stale_job;
    int          smallest;
    int          first;
    int          point;
    int          kind;
    int          jobs;
    int          misses;
    int          invalids;
    int          rejects;
    int unsigned start;
    logic [3:0]  tag;
    string       what;

    // Within one ring_clk period of the fifth edge, which no CONTROL
    // handshake can match, so the core must use the reset value of accept
    first_limit = 5 + int'(RING_PERIOD / clk_period);

    load_case("basic");
    traffic_last = job_total - 1;

    // Smallest block sent as a new-block job and one continuation
    block_job = -1;
    stale_job = -1;
    smallest  = EXPECT_DEPTH;
    for (int j = 0; j < job_total; j++) begin
      if (!new_block_job(j) && stale_job < 0)
        stale_job = j;
      if (j + 1 < job_total && new_block_job(j) && !new_block_job(j + 1)
          && job_expect_end[j + 1] - job_expect_first[j] < smallest) begin
        smallest  = job_expect_end[j + 1] - job_expect_first[j];
        block_job = j;
      end
    end
    if (block_job < 0 || stale_job < 0)
      fail("basic holds no block with a continuation job");

    // Jobs after the reset: a continuation, then a whole block
    append_job(stale_job, 1'b1);
    append_job(block_job, 1'b0);
    append_job(block_job + 1, 1'b0);
    index_case();

    // Kinds: 0 continuation first, 1 new-block job first, 2 window alone
    // first, 3 commands alone first
    for (int i = 0; i < 8; i++) begin
      point = i % 4;
      kind  = (i + i / 4) % 4;
      first = (kind == 0) ? traffic_last + 1 : traffic_last + 2;
      what  = $sformatf("core reset %0d (point %0d, kind %0d)", i, point, kind);
      set_gaps(25, 20, 5, 30);
      set_ready(READY_RANDOM, 80, 10);
      start_jobs(0, traffic_last);
      clock_cycles(random_range(100, 1500));
      wait_reset_point(point, what);
      core_reset(RESET_MIN);

      // The continuation names tag 0, or the last block taken before the reset
      if (kind == 0) begin
        tag = 4'h0;
        for (int j = 0; i >= 4 && j < headers_taken && j <= traffic_last; j++)
          if (new_block_job(j))
            tag = cmd_beat[job_cmd_first[j]][11:8];
        cmd_beat[job_cmd_first[first]][11:8]       = tag;
        expect_beat[job_expect_first[first]][11:8] = tag;
        $display("%s: continuation with tag %0d sent first", what, tag);
      end
      start_jobs(first, job_total - 1);
      case (kind)
        2: begin
          cmd_limit  = job_cmd_first[first];
          fill_limit = job_fill_end[first];
          start      = cycle;
          while (fill_next < fill_limit) begin
            @(posedge clk);
            if (cycle - start > 100000)
              fail({what, ": first window not taken"});
          end
          ring_cycles(SETTLE_RING);
          expect_register(ADDR_STATUS, 16'h0005, {what, ", STATUS with the first window after the reset"});
          cmd_limit  = cmd_total;
          fill_limit = fill_total;
        end
        3: begin
          fill_limit   = job_fill_first[first];
          expect_limit = expect_next;
          expect_first_header(first, first_limit, what);
          clock_cycles(200);
          fill_limit   = fill_total;
          expect_limit = expect_total;
        end
        default: expect_first_header(first, first_limit, what);
      endcase

      wait_streams_done(RUN_LIMIT, what);
      quiet_check(50);
      ring_cycles(SETTLE_RING);
      case_counts(first, job_total - 1, jobs, misses, invalids, rejects);
      expect_counts(jobs, misses, invalids, rejects, {what, ", counts of the jobs after it"});
      expect_register(ADDR_STATUS, 16'h0001, {what, ", STATUS idle"});
    end
  endtask

  // Ring reset alone at its minimum length in mid-traffic. Words that
  // reach the ring up to the fourth ring_clk edge after the release are
  // lost, and the packet whose header arrives at the fifth edge is served.
  task automatic test_reset_ring_first();
    int          traffic_last;
    int          lost_edge;
    int          state;
    int          completed;
    logic [17:0] entry;
    logic [15:0] wanted;
    string       what;

    // Short jobs, so that a held header is reached soon
    load_case("workload");
    traffic_last = (job_total < 40) ? job_total - 1 : 39;
    set_gaps(25, 20, 5, 30);
    set_ready(READY_RANDOM, 80, 10);
    completed = 0;
    start_jobs(0, traffic_last);

    // States: 0 read in flight, 1 accept 0 written before, 2 CONTROL
    // write in flight
    for (int i = 0; i < 12; i++) begin
      lost_edge = 1 + i % 4;
      state     = i / 4;
      what      = $sformatf("ring reset %0d (state %0d, lost word at edge %0d)", i, state, lost_edge);
      if (streams_done() || (state != 0 && traffic_last + 1 - headers_taken < 4)) begin
        wait_streams_done(RUN_LIMIT, what);
        completed += jobs_done;
        start_jobs(0, traffic_last);
      end
      clock_cycles(random_range(100, 600));

      wait_ring_idle();
      case (state)
        0: ring_post(1'b0, ADDR_ID, 7'd0, 16'h0000, random_range(0, 3));
        1: block_headers({what, ", accept 0 before the reset"});
        default: ring_post(1'b1, ADDR_CONTROL, 7'd0, 16'h0001, random_range(0, 3));
      endcase
      if (state != 1)
        ring_cycles(random_range(0, 3));
      ring_reset(RESET_MIN);

      // The release lies before the next falling edge, which drives the word for edge 1
      ring_send_in_reset = 1'b1;
      ring_captured.delete();
      for (int e = 1; e <= 4; e++) begin
        if (e == lost_edge)
          entry = {2'b01, 1'b1, 7'd0, ADDR_CONTROL};
        else if (e == lost_edge + 1)
          entry = {2'b01, 16'h0000};
        else
          entry = 18'h0;
        ring_queue.push_back(entry);
      end
      case (state)
        0: ring_post(1'b0, ADDR_CONTROL, 7'd0, 16'h5a5a, 0);
        1: ring_post(1'b0, ADDR_ID, 7'd0, 16'h0000, 0);
        default: ring_post(1'b1, ADDR_CONTROL, 7'd0, 16'h0000, 0);
      endcase

      // Accept 0 held by the core until the reset value arrives
      if (state == 1) begin
        header_block_until = ring_release_time;
        header_block_from  = NEVER;
        expect_resume(ring_release_time, {what, ", accept after the reset"});
      end

      wait_ring_idle();
      ring_send_in_reset = 1'b0;
      if (state == 2) begin
        expect_headers_held({what, ", accept 0 written at the first ring edge"});
        unblock_headers({what, ", accept 1 again"});
      end
      else begin
        wanted = (state == 0) ? CONTROL_RESET : ID_VALUE;
        if (ring_captured.size() != 1 || ring_captured[0] !== wanted)
          fail($sformatf("%s: read at the fifth ring edge returned %0d words, first %04h, expected %04h",
                         what, ring_captured.size(),
                         ring_captured.size() > 0 ? ring_captured[0] : 16'hxxxx, wanted));
      end
      expect_register(ADDR_CONTROL, CONTROL_RESET, {what, ", CONTROL"});
    end

    wait_streams_done(RUN_LIMIT, "case workload across the ring resets");
    quiet_check(100);
    ring_cycles(SETTLE_RING);
    expect_counts(completed + jobs_done, 0, 0, 0, "counts kept by the core across the ring resets");
    expect_register(ADDR_STATUS, 16'h0001, "STATUS at the end");
  endtask

  // Both resets swept over a ring transfer
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_LAST  = HANDSHAKE_LIMIT + 2;

  // Both resets at their minimum lengths, the ring reset falling in each
  // ring_clk cycle from the header of a CONTROL write, or of a status read
  // sent as a job completes, to the end of its handshake. The core reset
  // falls from 3 clk cycles before to 7 after it. Job 0 of the case then
  // runs alone, sent as soon as CONTROL must have reached the core.
  task automatic test_reset_sweep();
    string       names [2];
    realtime     sent;
    realtime     ring_fall;
    realtime     core_offset;
    realtime     settled;
    int          done;
    int unsigned start;
    logic [7:0]  address;
    string       what;

    names = '{"basic", "workload"};
    foreach (names[transfer]) begin
      load_case(names[transfer]);
      if (!new_block_job(0) || (job_total > 1 && !new_block_job(1)))
        fail({case_name, ": job 0 is not a block of its own"});
      for (int k = SWEEP_FIRST; k <= SWEEP_LAST; k++) begin
        what = $sformatf("both resets %0d ring cycles after the header of a %s", k,
                         transfer == 0 ? "CONTROL write" : "status read");
        set_gaps(25, 20, 5, 30);
        set_ready(READY_RANDOM, 80, 10);
        start_streams(0);
        clock_cycles(random_range(50, 800));
        wait_ring_idle();

        if (transfer == 0) begin
          ring_queue.push_back({2'b11, 1'b1, 7'd0, ADDR_CONTROL});
          ring_queue.push_back({2'b01, (k % 2 == 0) ? 16'h0000 : 16'h0002});
        end
        else begin
          done  = jobs_done;
          start = cycle;
          while (jobs_done == done) begin
            @(posedge clk);
            if (cycle - start > 100000)
              fail({what, ": no job completed"});
          end
          address = (k % 2 == 0) ? ADDR_STATUS : ADDR_JOBS;
          ring_queue.push_back({2'b11, 1'b0, 7'd0, address});
          ring_queue.push_back({2'b01, 16'($urandom)});
        end
        sent = $realtime;
        wait (ring_mark_time > sent);

        // ring_mark_time is the edge that samples the header
        ring_fall   = ring_mark_time + RING_PERIOD * (k + ((k < 0) ? 0.6 : 0.1) + 0.3 * ($urandom % 100) / 100.0);
        core_offset = ((((k - SWEEP_FIRST) * 7) % 11) - 3) * clk_period;
        both_resets(ring_fall, core_offset);
        wait_live();
        quiet_check(20);
        settled = ring_release_time + HANDSHAKE_LIMIT * RING_PERIOD;
        if (core_release_time > settled)
          settled = core_release_time;
        wait_until(settled + 2.0 * clk_period);
        start_jobs(0, 0);
        expect_first_header(0, RESUME_LIMIT, what);
        wait_streams_done(100000, {what, ", job after the resets"});
        quiet_check(50);
        expect_register(ADDR_CONTROL, CONTROL_RESET, {what, ", CONTROL"});
        ring_cycles(SETTLE_RING);
        expect_register(ADDR_STATUS, 16'h0001, {what, ", STATUS"});
        expect_register(ADDR_JOBS, 16'h0001, {what, ", JOBS after one job"});
      end
    end
  endtask

  // =====================================================================
  // Main sequence
  // =====================================================================

  // One run may name several tests with commas between them
  function automatic void split_tests(string list, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Both resets together between the tests of one run
  task automatic fresh_start();
    stop_streams();
    header_block_from  = NEVER;
    header_block_until = NEVER;
    ring_send_in_reset = 1'b0;
    set_gaps(0, 0, 0, 1);
    set_ready(READY_HIGH, 100, 1);
    @(posedge ring_clk);
    both_resets($realtime + RING_PERIOD * 0.3, 0.0);
    wait_live();
    clock_cycles(2);
  endtask

  task automatic initialize();
    rst_n              = 1'b1;
    ring_rst_n         = 1'b1;
    clk                = 1'b0;
    ring_clk           = 1'b0;
    cmd_valid          = 1'b0;
    cmd_data           = '0;
    fill_valid         = 1'b0;
    fill_data          = '0;
    pred_ready         = 1'b0;
    ring_in_valid      = 1'b0;
    ring_in_data       = '0;
    scan_en            = 1'b0;
    scan_in            = '0;
    case_name          = "-";
    failed             = 1'b0;
    cycle              = 0;
    ring_cycle         = 0;
    progress_cycle     = 0;
    cmd_total          = 0;
    fill_total         = 0;
    expect_total       = 0;
    job_total          = 0;
    job_cmd_first[0]   = 0;
    job_fill_first[0]  = 0;
    job_expect_first[0] = 0;
    cmd_enable         = 1'b0;
    cmd_next           = 0;
    cmd_limit          = 0;
    cmd_wait           = 0;
    cmd_accept         = 1'b0;
    headers_taken      = 0;
    header_time        = 0.0;
    header_block_from  = NEVER;
    header_block_until = NEVER;
    fill_enable        = 1'b0;
    fill_next          = 0;
    fill_limit         = 0;
    fill_wait          = 0;
    fill_accept        = 1'b0;
    expect_next        = 0;
    expect_limit       = 0;
    jobs_done          = 0;
    stall_left         = 0;
    sweep_step         = 0;
    subblock_beat      = 0;
    subblock_stalled   = 1'b0;
    held               = 1'b0;
    held_beat          = '0;
    slot_count         = 0;
    core_reset_seen    = 1'b0;
    ring_reset_seen    = 1'b0;
    core_fall_edges    = 0;
    core_rise_edges    = 0;
    ring_fall_edges    = 0;
    ring_rise_edges    = 0;
    core_release_time  = 0.0;
    ring_release_time  = 0.0;
    ring_queue.delete();
    ring_captured.delete();
    ring_send_in_reset = 1'b0;
    ring_mark_time     = 0.0;
    ring_pending       = 0;
    ring_model_data    = 1'b0;
    ring_model_served  = 1'b0;
    ring_model_write   = 1'b0;
    for (int s = 0; s < 16; s++) begin
      ring_expect_valid[s]   = 1'b0;
      ring_expect_word[s]    = '0;
      ring_expect_capture[s] = 1'b0;
    end
    for (int s = 0; s < SWEEP_LENGTHS; s++)
      sweep_length[s] = 1;
    set_gaps(0, 0, 0, 1);
    set_ready(READY_HIGH, 100, 1);
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_list))
      test_list = "basic";
    test_name = test_list;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (clk_period <= 0.0)
      fail("period_ns must be positive");

    // Ring clock phase drawn so that its edges miss those of clk
    ring_phase = 2.0 * clk_period + clk_period * (0.05 + 0.4 * ($urandom % 1000) / 1000.0);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        #(RUN_LIMIT * clk_period);
        fail("watchdog: run time exceeded");
      end
      forever begin
        @(posedge clk);
        if ((cmd_enable && cmd_next < cmd_limit) || (fill_enable && fill_next < fill_limit)
            || expect_next < expect_limit) begin
          if (cycle - progress_cycle > IDLE_LIMIT)
            fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d command, %0d of %0d fill, %0d of %0d output beats)",
                           IDLE_LIMIT, cmd_next, cmd_limit, fill_next, fill_limit, expect_next, expect_limit));
        end
        else begin
          progress_cycle = cycle;
        end
      end
    join_none

    // Both resets asserted by a falling edge before the first clock edges,
    // because a reset input that starts low gives the flip-flops no event.
    #(clk_period * 0.25);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        clock_cycles(16);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        ring_cycles(6);
        #(RING_PERIOD * 0.3);
        ring_rst_n = 1'b1;
      end
    join
    wait_live();
    clock_cycles(2);

    split_tests(test_list, tests);
    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0)
        fresh_start();
      $display("test %s, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, clk_period, RING_PERIOD);
      case (test_name)
        "basic":            test_single("basic", 30, 20);
        "compound":         test_single("compound", 30, 20);
        "invalid":          test_single("invalid", 30, 20);
        "review":           test_review();
        "backpressure":     test_backpressure();
        "late_fill":        test_late_fill();
        "reset_core":       test_reset_core();
        "reset_ring":       test_reset_ring();
        "reset_both":       test_reset_both();
        "ring":             test_ring();
        "workload":         test_workload();
        "reset_core_first": test_reset_core_first();
        "reset_ring_first": test_reset_ring_first();
        "reset_sweep":      test_reset_sweep();
        "clamps":           test_single("clamps", 30, 20);
        default:            fail({"unknown test ", test_name});
      endcase
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
