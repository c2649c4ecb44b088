// =====================================================================
// latency_tb.sv  filter and setup latency of wmp at the pins
// =====================================================================

`timescale 1ns/1ps

module latency_tb;

  // =====================================================================
  // Sizes and limits
  // =====================================================================

  localparam int      DEPTH        = 1 << 16;
  localparam int      JOB_DEPTH    = 1 << 12;
  localparam int      SLOT_DEPTH   = 1 << 12;
  localparam realtime PERIOD       = 1.0;
  localparam realtime RING_PERIOD  = 10.0;
  localparam int      ROWS         = 15;
`ifdef WMP_H_LANES
  localparam int      H_LANES      = `WMP_H_LANES;
`else
  localparam int      H_LANES      = 2;
`endif
  localparam int      ROW_STEP     = 8 / H_LANES;
  localparam int      BEATS        = 16;
  localparam int      FILL_SETTLE  = 32;
  localparam int      JOB_TIMEOUT  = 5000;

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

`ifdef WMP_H_LANES
  wmp #(.H_LANES(H_LANES)) dut (
`else
  wmp dut (
`endif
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

  // SRAM pins, by a generated include
  `include "sram_paths.svh"

  // =====================================================================
  // Run state
  // =====================================================================

  string        case_name;
  int           filter_limit;
  int           setup_limit;
  int           errors;
  bit           live;

  logic [63:0]  cmd_beat    [DEPTH];
  logic [127:0] fill_beat   [DEPTH];
  logic [67:0]  expect_beat [DEPTH];
  logic [31:0]  case_length [3];
  int           cmd_total;
  int           fill_total;
  int           expect_total;
  int           job_total;

  int           job_cmd_first    [JOB_DEPTH];
  int           job_cmd_end      [JOB_DEPTH];
  int           job_fill_first   [JOB_DEPTH];
  int           job_fill_end     [JOB_DEPTH];
  int           job_expect_end   [JOB_DEPTH];
  int           job_slot_first   [JOB_DEPTH];
  int           job_slots        [JOB_DEPTH];
  bit           job_new_block    [JOB_DEPTH];
  int           job_pairs        [JOB_DEPTH];
  int           job_last_command [JOB_DEPTH];

  // Monitors
  int           cmd_taken;
  int           expect_next;
  int           beat_in_slot;
  int           slot_done;
  int           slot_second_beat [SLOT_DEPTH];
  int           read_groups;
  int           group_rows;
  int           group_bad;
  int           last_read_edge;
  int           group_edge       [SLOT_DEPTH];

  // =====================================================================
  // Tasks
  // =====================================================================

  function automatic int edge_now();
    return $rtoi($realtime / PERIOD);
  endfunction

  function automatic void error(string text);
    if (errors < 20)
      $display("latency: ERROR %s [edge %0d]", text, edge_now());
    errors++;
  endfunction

  // =====================================================================
  // Clocks
  // =====================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3 * RING_PERIOD);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // =====================================================================
  // Case files
  // =====================================================================

  task automatic load_case();
    string       base;
    int          position;
    int          job;
    int          slot;
    int          beats;
    logic [63:0] header;

    base = {"tests/cases/", case_name};
    $readmemh({base, ".len.hex"}, case_length);
    cmd_total    = int'(case_length[0]);
    fill_total   = int'(case_length[1]);
    expect_total = int'(case_length[2]);
    if (cmd_total <= 0 || cmd_total > DEPTH || fill_total > DEPTH || expect_total > DEPTH)
      $fatal(1, "latency: case %s has no usable lengths", case_name);
    $readmemh({base, ".cmd.hex"}, cmd_beat, 0, cmd_total - 1);
    $readmemh({base, ".fill.hex"}, fill_beat, 0, fill_total - 1);
    $readmemh({base, ".exp.hex"}, expect_beat, 0, expect_total - 1);

    // Commands
    position = 0;
    job      = 0;
    while (position < cmd_total) begin
      header               = cmd_beat[position];
      job_new_block[job]   = header[0];
      job_pairs[job]       = header[0] ? int'(header[7:4]) : 0;
      job_cmd_first[job]   = position;
      position             = position + 3 + job_pairs[job];
      job_cmd_end[job]     = position;
      job++;
    end
    job_total = job;
    if (position != cmd_total)
      $fatal(1, "latency: command stream ends inside a job");

    // Windows
    job = 0;
    job_fill_first[0] = 0;
    for (int i = 0; i < fill_total; i++)
      if (fill_beat[i][121]) begin
        job_fill_end[job] = i + 1;
        job++;
        job_fill_first[job] = i + 1;
      end
    if (job != job_total)
      $fatal(1, "latency: %0d windows for %0d jobs", job, job_total);

    // Output beats, sub-blocks of predicted jobs
    job   = 0;
    slot  = 0;
    beats = 0;
    job_slot_first[0] = 0;
    for (int i = 0; i < expect_total; i++) begin
      beats++;
      if (expect_beat[i][64]) begin
        job_expect_end[job] = i + 1;
        job_slots[job]      = expect_beat[i][65] ? 0 : beats / BEATS;
        slot                = slot + job_slots[job];
        beats               = 0;
        job++;
        job_slot_first[job] = slot;
      end
    end
    if (job != job_total)
      $fatal(1, "latency: expected beats hold %0d jobs for %0d", job, job_total);
    $display("latency: case %s, %0d jobs, %0d sub-blocks", case_name, job_total, slot);
  endtask

  // =====================================================================
  // Monitors
  // =====================================================================

  // Commands
  always @(posedge clk)
    if (live && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      for (int j = 0; j < job_total; j++)
        if (job_cmd_end[j] == cmd_taken + 1)
          job_last_command[j] = edge_now();
      cmd_taken++;
    end

  // Output beats
  always @(posedge clk)
    if (live && pred_valid === 1'b1 && pred_ready === 1'b1) begin : output_beat
      logic [65:0] beat;
      logic [67:0] wanted;
      beat = {pred_invalid, pred_last, pred_data};
      if (expect_next >= expect_total)
        error("output beat beyond the case");
      else begin
        wanted = expect_beat[expect_next];
        if (wanted[66] ? ((beat & NEED_OPEN) !== (wanted[65:0] & NEED_OPEN)) : (beat !== wanted[65:0]))
          error($sformatf("beat %0d is %h, expected %h", expect_next, beat, wanted[65:0]));
        if (!wanted[65]) begin
          if (beat_in_slot == 1)
            slot_second_beat[slot_done] = edge_now();
          beat_in_slot++;
          if (beat_in_slot == BEATS) begin
            beat_in_slot = 0;
            slot_done++;
          end
        end
      end
      expect_next++;
    end

  // SRAM reads, grouped into the 15 row reads of a sub-block
  task automatic note_read();
    int now;
    now = edge_now();
    if (now == last_read_edge)
      return;
    if (read_groups > 0 && now - last_read_edge == ROW_STEP && group_rows < ROWS) begin
      group_rows++;
    end
    else begin
      if (read_groups > 0 && group_rows != ROWS)
        group_bad++;
      group_edge[read_groups] = now;
      read_groups++;
      group_rows = 1;
    end
    last_read_edge = now;
  endtask

  for (genvar index = 0; index < SRAM_COUNT; index++) begin : g_probe
    always @(posedge sram_clk[index])
      if (live && sram_enable[index] === 1'b1 && sram_write[index] === 1'b0)
        note_read();
  end

  // =====================================================================
  // Stimulus
  // =====================================================================

  task automatic wait_ready(bit fill, int job);
    int waited;
    bit ready;
    waited = 0;
    do begin
      @(posedge clk);
      ready = fill ? fill_ready === 1'b1 : cmd_ready === 1'b1;
      waited++;
    end while (!ready && waited < JOB_TIMEOUT);
    if (!ready)
      $fatal(1, "latency: FAIL %s_ready of job %0d low for %0d cycles",
             fill ? "fill" : "cmd", job, JOB_TIMEOUT);
  endtask

  task automatic send_window(int job);
    for (int i = job_fill_first[job]; i < job_fill_end[job]; i++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_data  = fill_beat[i];
      wait_ready(1'b1, job);
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_commands(int job);
    for (int i = job_cmd_first[job]; i < job_cmd_end[job]; i++) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_data  = cmd_beat[i];
      wait_ready(1'b0, job);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_output(int job);
    int waited;
    waited = 0;
    while (expect_next < job_expect_end[job] && waited < JOB_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (expect_next < job_expect_end[job])
      $fatal(1, "latency: FAIL job %0d gave %0d of its output beats within %0d cycles",
             job, expect_next - (job == 0 ? 0 : job_expect_end[job - 1]), JOB_TIMEOUT);
  endtask

  // =====================================================================
  // Report
  // =====================================================================

  task automatic report();
    int slots;
    int first;
    int latency;
    int longest;
    int shortest;
    int slot;

    slots    = job_slot_first[job_total];
    longest  = 0;
    shortest = 1 << 30;
    if (read_groups > 0 && group_rows != ROWS)
      group_bad++;
    if (read_groups != slots)
      error($sformatf("%0d read bursts for %0d sub-blocks", read_groups, slots));
    if (group_bad > 0)
      error($sformatf("%0d read bursts are not %0d rows %0d cycles apart", group_bad, ROWS, ROW_STEP));
    if (slot_done != slots)
      error($sformatf("%0d sub-blocks returned of %0d", slot_done, slots));

    // Filter latency
    for (int j = 0; j < job_total; j++)
      for (int k = 0; k < job_slots[j]; k++) begin
        slot    = job_slot_first[j] + k;
        if (slot >= read_groups || slot >= slot_done)
          continue;
        latency  = slot_second_beat[slot] - group_edge[slot];
        longest  = latency > longest ? latency : longest;
        shortest = latency < shortest ? latency : shortest;
        $display("latency: filter  job %3d sub-block %3d  E0 %7d  row 0 beat 1 %7d  %3d cycles%s",
                 j, k, group_edge[slot], slot_second_beat[slot], latency,
                 latency > filter_limit ? "  over limit" : "");
      end
    if (slots > 0) begin
      $display("latency: filter latency %0d to %0d cycles over %0d sub-blocks, limit %0d",
               shortest, longest, slots, filter_limit);
      if (longest > filter_limit)
        error($sformatf("filter latency %0d over the limit %0d", longest, filter_limit));
      if (longest != shortest)
        error($sformatf("filter latency differs between sub-blocks (%0d to %0d)", shortest, longest));
    end
    else
      error("the case predicts no sub-block");

    // Setup latency
    longest = -1;
    for (int j = 0; j < job_total; j++) begin
      if (!job_new_block[j] || job_slots[j] == 0)
        continue;
      first   = job_slot_first[j];
      latency = group_edge[first] - job_last_command[j];
      longest = latency > longest ? latency : longest;
      $display("latency: setup   job %3d %s %7d  E0 %7d  %3d cycles%s", j,
               job_pairs[j] > 0 ? "last pair" : "H2 (no pair)", job_last_command[j],
               group_edge[first], latency, latency > setup_limit ? "  over limit" : "");
    end
    if (longest < 0)
      error("the case holds no predicted new-block job");
    else begin
      $display("latency: setup latency at most %0d cycles, limit %0d", longest, setup_limit);
      if (longest > setup_limit)
        error($sformatf("setup latency %0d over the limit %0d", longest, setup_limit));
    end
  endtask

  // =====================================================================
  // Run
  // =====================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "ring_jobs";
    if (!$value$plusargs("filter_limit=%d", filter_limit))
      filter_limit = 48;
    if (!$value$plusargs("setup_limit=%d", setup_limit))
      setup_limit = 96;

    errors         = 0;
    live           = 1'b0;
    cmd_taken      = 0;
    expect_next    = 0;
    beat_in_slot   = 0;
    slot_done      = 0;
    read_groups    = 0;
    group_rows     = 0;
    group_bad      = 0;
    last_read_edge = -100;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    pred_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    load_case();

    // Both resets, then time for the CONTROL copy. Flip-flops start at
    // random values, so nothing is counted before the reset has ended.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    #(4 * RING_PERIOD);
    ring_rst_n = 1'b1;
    repeat (400) @(negedge clk);
    live = 1'b1;

    // One job at a time: window, settle, commands, all output
    for (int j = 0; j < job_total; j++) begin
      send_window(j);
      repeat (FILL_SETTLE) @(negedge clk);
      send_commands(j);
      wait_output(j);
      repeat (8) @(negedge clk);
    end

    report();
    if (errors == 0)
      $display("latency: PASS");
    else
      $display("latency: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
