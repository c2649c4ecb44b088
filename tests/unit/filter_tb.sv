// =====================================================================
// filter_tb.sv  unit testbench of the warp filter path
// =====================================================================

`timescale 1ns/1ps

module filter_tb;

  parameter int H_LANES = 2;

  localparam int V_LANES    = H_LANES / 2;
  localparam int SPACING    = 128 / H_LANES;
  localparam int OUTPUTS    = 64 / V_LANES;
  localparam int ROW_CYCLES = 8 / H_LANES;
  localparam int COLUMNS    = 8 / V_LANES;
  localparam int HALVES     = (H_LANES == 2) ? 1 : 2;
  localparam int HALF_REUSE = 64;
  localparam int LATENCY    = 36;
  localparam int START_READ = 3;
  localparam int MAX_BEATS  = 1 << 18;
  localparam int MAX_SLOTS  = 4096;

  // ===================================================================
  // Stimulus memories
  // ===================================================================

  logic [127:0] fill_memory [MAX_BEATS];
  logic [127:0] slot_memory [MAX_SLOTS];
  logic [15:0]  expect_memory [MAX_SLOTS*64];
  logic [31:0]  counts [2];
  int           beat_count;
  int           slot_count;

  // ===================================================================
  // Device under test
  // ===================================================================

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      fill_valid = 1'b0;
  logic [127:0]              fill_data = '0;
  logic                      fill_ready;
  logic [1:0]                set_full;
  logic                      sb_start = 1'b0;
  logic                      sb_status = 1'b0;
  logic                      sb_job_last = 1'b0;
  logic                      sb_set = 1'b0;
  logic [6:0]                sb_x = '0;
  logic [5:0]                sb_y = '0;
  logic [15:0]               sb_sx4 = '0;
  logic [15:0]               sb_sy4 = '0;
  logic signed [15:0]        sb_alpha = '0;
  logic signed [15:0]        sb_beta = '0;
  logic signed [15:0]        sb_gamma = '0;
  logic signed [15:0]        sb_delta = '0;
  logic                      sb_compound = 1'b0;
  logic                      px_valid;
  logic [16*V_LANES-1:0]     px_data;
  logic                      px_first;
  logic                      px_status;
  logic                      px_job_last;

  always #0.5 clk = ~clk;

  wmp_filter #(
    .H_LANES (H_LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .set_full        (set_full),
    .sb_start        (sb_start),
    .sb_start_window (sb_start),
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

  // SRAM ports seen from inside the reference window unit
  logic [1:0][3:0]       ram_enable;
  logic [1:0][3:0]       ram_write;
  logic [1:0][3:0]       ram_unknown;

  for (genvar index = 0; index < 2; index++) begin : g_probe_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_probe_bank
      assign ram_enable[index][bank] = dut.u_refwin.g_set[index].g_bank[bank].u_sram.u_ram.ce_in;
      assign ram_write[index][bank]  = dut.u_refwin.g_set[index].g_bank[bank].u_sram.u_ram.we_in;
      assign ram_unknown[index][bank] = ram_enable[index][bank]
          && ((^{dut.u_refwin.g_set[index].g_bank[bank].u_sram.u_ram.we_in,
                  dut.u_refwin.g_set[index].g_bank[bank].u_sram.u_ram.addr_in}) === 1'bx);
    end
  end

  // Transpose buffer: clock enable of each written group, and the
  // registered selects with the clock enable of the lane that consumes them
  logic [HALVES-1:0][14:0][ROW_CYCLES-1:0]           tp_write;
  logic [V_LANES-1:0][14:0][HALVES-1:0][COLUMNS-1:0] tp_row_select;
  logic [V_LANES-1:0][7:0][7:0]                      tp_tap_select;
  logic [V_LANES-1:0]                                tp_consume;

  for (genvar half = 0; half < HALVES; half++) begin : g_probe_half
    for (genvar row = 0; row < 15; row++) begin : g_probe_row
      for (genvar step = 0; step < ROW_CYCLES; step++) begin : g_probe_step
        assign tp_write[half][row][step] =
            dut.u_transpose.g_half[half].g_row[row].g_step[step].write_enable;
      end
    end
  end

  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_probe_lane
    assign tp_row_select[lane] = dut.u_transpose.g_lane[lane].row_select;
    assign tp_tap_select[lane] = dut.u_transpose.g_lane[lane].tap_select;
    assign tp_consume[lane]    = dut.g_vlane[lane].u_vlane.enable;
  end

  // ===================================================================
  // Bookkeeping, all sampled at the falling edge
  // ===================================================================

  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  running = 1'b0;

  int  slot_edge [MAX_SLOTS];
  int  slot_read_edge [MAX_SLOTS];
  int  slot_reads [MAX_SLOTS];
  int  slot_spacing [MAX_SLOTS];
  bit  slot_boundary [MAX_SLOTS];
  int  slot_errors [MAX_SLOTS];
  int  started = 0;
  int  back_to_back = 0;
  int  boundaries = 0;
  int  delayed = 0;
  int  reading_slot = -1;

  int  windows_done = 0;
  bit  model_taken [2];
  bit  model_full [2];
  int  rise_edge [2];
  int  fall_edge [2];
  int  taken_fall_edge [2];

  int  output_slot = 0;
  int  output_index = 0;
  int  first_edge = 0;

  int  start_history [HALVES];
  bit  tp_awaiting [HALVES][15][8];
  int  tp_writes = 0;
  int  tp_last_reads = 0;

  // Bad input: +corrupt=slots starts one slot an edge early,
  // +corrupt=write writes one transpose row before its last read,
  // +corrupt=samples or +corrupt=bank_data opens a gate on every edge,
  // +corrupt=lookahead opens the phase gates a cycle late, and
  // +corrupt=phase_open holds them open
  string corrupt = "";

  // Start schedule, random gaps unless given. back_to_back and
  // job_boundary start each slot SPACING edges after the last, and
  // credit_delay one edge later, as after a wait for an output credit.
  string schedule = "";

  // Phase gates on the lane gates instead (+phase_gate=lane)
  string phase_gate = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit slot_status(input int slot);
    return slot_memory[slot][0];
  endfunction

  function automatic bit slot_last(input int slot);
    return slot_memory[slot][1];
  endfunction

  // ===================================================================
  // Fill driver
  // ===================================================================

  // Inputs change a quarter cycle after the rising edge, and the
  // monitors sample at the falling edge, so neither races the other.
  bit fill_transfer = 1'b0;

  initial begin : fill_driver
    int beat;
    beat = 0;
    wait (running);
    while (beat < beat_count) begin
      @(posedge clk);
      #0.25;
      if (fill_transfer)
        beat++;
      if (beat == beat_count) begin
        fill_valid = 1'b0;
        break;
      end
      if (!fill_valid || fill_transfer) begin
        if ($urandom_range(99) < 25) begin
          fill_valid = 1'b0;
          fill_data  = {$urandom, $urandom, $urandom, $urandom};
        end else begin
          fill_valid = 1'b1;
          fill_data  = fill_memory[beat];
        end
      end
    end
  end

  // ===================================================================
  // Slot driver, as the sequencer: a job waits for its set to be full
  // ===================================================================

  task automatic scramble_fields();
    sb_status   = 1'($urandom);
    sb_job_last = 1'($urandom);
    sb_set      = 1'($urandom);
    sb_x        = 7'($urandom);
    sb_y        = 6'($urandom);
    sb_sx4      = 16'($urandom);
    sb_sy4      = 16'($urandom);
    sb_alpha    = 16'($urandom);
    sb_beta     = 16'($urandom);
    sb_gamma    = 16'($urandom);
    sb_delta    = 16'($urandom);
    sb_compound = 1'($urandom);
  endtask

  initial begin : slot_driver
    int last_start;
    int gap;
    int spacing;
    bit shortened;
    logic [127:0] word;
    last_start = -1000;
    shortened  = 1'b0;
    wait (running);
    for (int slot = 0; slot < slot_count; slot++) begin
      word = slot_memory[slot];
      if (schedule == "credit_delay")
        gap = 1;
      else if (schedule == "back_to_back" || schedule == "job_boundary")
        gap = 0;
      else
        gap = ($urandom_range(99) < 20) ? $urandom_range(40) : 0;
      spacing = (corrupt == "slots" && !shortened) ? SPACING - 1 : SPACING;
      do begin
        @(posedge clk);
        #0.25;
        scramble_fields();
        sb_start = 1'b0;
      end while ((cycle + 1 - last_start < spacing + gap) || (word[4] && !set_full[word[3]]));
      sb_start    = 1'b1;
      sb_status   = word[0];
      sb_job_last = word[1];
      sb_compound = word[2];
      sb_set      = word[3];
      sb_x        = word[14:8];
      sb_y        = word[21:16];
      sb_sx4      = word[47:32];
      sb_sy4      = word[63:48];
      sb_alpha    = word[79:64];
      sb_beta     = word[95:80];
      sb_gamma    = word[111:96];
      sb_delta    = word[127:112];
      slot_spacing[slot] = cycle + 1 - last_start;
      slot_boundary[slot] = (slot > 0) && slot_last(slot - 1);
      slot_errors[slot] = 0;
      if (cycle + 1 - last_start == SPACING)
        back_to_back++;
      if (cycle + 1 - last_start == SPACING && slot_boundary[slot])
        boundaries++;
      if (cycle + 1 - last_start == SPACING + 1)
        delayed++;
      if (cycle + 1 - last_start < SPACING)
        shortened = 1'b1;
      last_start  = cycle + 1;
      slot_edge[slot] = cycle + 1;
      slot_reads[slot] = 0;
      slot_read_edge[slot] = -1;
      if (!word[0])
        reading_slot = slot;
      started = slot + 1;
      if (word[0] && word[1])
        fall_edge[word[3]] = cycle + 1;
      else if (word[1])
        fall_edge[word[3]] = cycle + 1 + START_READ + 14 * ROW_CYCLES;
    end
    @(posedge clk);
    #0.25;
    sb_start = 1'b0;
    scramble_fields();
  end

  // ===================================================================
  // Monitors
  // ===================================================================

  always @(negedge clk) begin
    if (running) begin
      // Set model: rise two edges after the win_end transfer
      for (int index = 0; index < 2; index++) begin
        if (rise_edge[index] == cycle)
          model_full[index] = 1'b1;
        if (fall_edge[index] == cycle) begin
          model_full[index]  = 1'b0;
          model_taken[index] = 1'b0;
        end
      end
      if (sb_start && !model_full[sb_set])
        fail($sformatf("slot started on set %0d, which is not full", sb_set));
      if (set_full != {model_full[1], model_full[0]})
        fail($sformatf("set_full %b, expected %b", set_full, {model_full[1], model_full[0]}));
      if (fill_ready != !model_taken[windows_done % 2])
        fail($sformatf("fill_ready %b with target set %0d taken %b", fill_ready,
                       windows_done % 2, model_taken[windows_done % 2]));

      // Transfer at the coming edge
      fill_transfer = fill_valid && fill_ready;
      if (fill_valid && fill_ready && fill_data[121]) begin
        model_taken[windows_done % 2] = 1'b1;
        rise_edge[windows_done % 2]   = cycle + 3;
        windows_done++;
      end

      // Known control outputs, and a known address whenever an SRAM is enabled
      if ((^{px_valid, px_first, px_status, px_job_last, set_full, fill_ready}) === 1'bx)
        fail($sformatf("unknown control output %b %b %b %b %b %b", px_valid, px_first, px_status, px_job_last, set_full, fill_ready));
      if ((^ram_enable) === 1'bx)
        fail("unknown SRAM enable");
      if (ram_unknown != 8'd0)
        fail($sformatf("SRAM enabled with an unknown address or write (%b)", ram_unknown));

      // SRAM reads, captured at the coming edge
      for (int index = 0; index < 2; index++) begin
        if ((ram_enable[index] & ram_write[index]) != 4'd0 && model_full[index])
          fail($sformatf("write into full set %0d", index));
        if ((ram_enable[index] & ~ram_write[index]) != 4'd0) begin
          if ((ram_enable[index] & ~ram_write[index]) != 4'hf)
            fail("read of only some banks");
          if (reading_slot < 0 || slot_memory[reading_slot][3] != 1'(index))
            fail($sformatf("read of set %0d outside a slot", index));
          else begin
            if (slot_read_edge[reading_slot] < 0) begin
              slot_read_edge[reading_slot] = cycle + 1;
              if (cycle + 1 - slot_edge[reading_slot] != START_READ)
                fail($sformatf("slot %0d: first read %0d edges after sb_start", reading_slot,
                               cycle + 1 - slot_edge[reading_slot]));
            end
            if (cycle + 1 != slot_read_edge[reading_slot] + ROW_CYCLES * slot_reads[reading_slot])
              fail($sformatf("slot %0d: row %0d read at the wrong edge", reading_slot,
                             slot_reads[reading_slot]));
            slot_reads[reading_slot]++;
            if (slot_reads[reading_slot] > 15)
              fail("more than 15 row reads");
          end
        end
      end
    end
  end

  // Gated reference window registers: the samples are clocked only at a
  // transfer, and the bank data only at the edge after a write_valid
  // cycle. Every other edge leaves both unchanged, so only their clocks
  // show an open gate.
  bit samples_load   = 1'b0;
  bit bank_data_load = 1'b0;

  always @(negedge clk) begin
    samples_load   = fill_valid && fill_ready;
    bank_data_load = dut.u_refwin.write_valid;
  end

  for (genvar group = 0; group < 4; group++) begin : g_samples_check
    always @(posedge dut.u_refwin.samples_clock[group])
      if (running && !samples_load)
        fail($sformatf("write_samples group %0d clocked without a transfer", group));
  end

  always @(posedge dut.u_refwin.bank_data_clock)
    if (running && !bank_data_load)
      fail("bank_data clocked after a cycle without write_valid");

  // Slot spacing: starts at least SPACING edges apart, and the starts of
  // one transpose half at least HALF_REUSE edges apart
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < HALVES; index++)
        start_history[index] = -1000;
    end else if (dut.sb_start) begin
      if (cycle + 1 - start_history[0] < SPACING)
        fail($sformatf("slot started at edge %0d, %0d edges after the last start, less than %0d",
                       cycle + 1, cycle + 1 - start_history[0], SPACING));
      if (cycle + 1 - start_history[HALVES-1] < HALF_REUSE)
        fail($sformatf("slot started at edge %0d, %0d edges after the last start on its transpose half, less than %0d",
                       cycle + 1, cycle + 1 - start_history[HALVES-1], HALF_REUSE));
      for (int index = HALVES - 1; index > 0; index--)
        start_history[index] = start_history[index-1];
      start_history[0] = cycle + 1;
    end
  end

  // Transpose entries: an entry awaits its last read from its write on,
  // and is not written again before that read. A read is the sample of the
  // registered selects by the vertical lane at the coming edge, which takes
  // the value from before a write at the same edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < HALVES; half++)
        for (int row = 0; row < 15; row++)
          for (int column = 0; column < 8; column++)
            tp_awaiting[half][row][column] = 1'b0;
    end else begin
      for (int lane = 0; lane < V_LANES; lane++) begin
        if (tp_consume[lane]) begin
          for (int tap = 0; tap < 8; tap++) begin
            for (int first = 0; first < 8; first++) begin
              int row;
              row = first + tap;
              if (tp_tap_select[lane][tap][first] && first == ((row < 7) ? row : 7)) begin
                for (int half = 0; half < HALVES; half++) begin
                  for (int select = 0; select < COLUMNS; select++) begin
                    if (tp_row_select[lane][row][half][select]) begin
                      tp_awaiting[half][row][V_LANES*select+lane] = 1'b0;
                      tp_last_reads++;
                    end
                  end
                end
              end
            end
          end
        end
      end
      for (int half = 0; half < HALVES; half++) begin
        for (int row = 0; row < 15; row++) begin
          for (int step = 0; step < ROW_CYCLES; step++) begin
            if (tp_write[half][row][step]) begin
              for (int lane = 0; lane < H_LANES; lane++) begin
                int column;
                column = H_LANES * step + lane;
                if (tp_awaiting[half][row][column])
                  fail($sformatf("transpose entry (half %0d, row %0d, column %0d) written at edge %0d before its last read",
                                 half, row, column, cycle + 1));
                tp_awaiting[half][row][column] = 1'b1;
                tp_writes++;
              end
            end
          end
        end
      end
    end
  end

  // Bad input: one write of row 14 goes to row 7, whose entries await
  // their last reads. The row is then forced to its own value for a
  // cycle, since a released variable keeps its forced value until it is
  // next assigned.
  initial begin : write_corruption
    wait (running);
    if (corrupt == "write") begin
      do
        @(negedge clk);
      while (!(dut.u_transpose.write_valid && dut.u_transpose.write_row == 4'd14));
      force dut.u_transpose.write_row = 4'd7;
      @(negedge clk);
      force dut.u_transpose.write_row = 4'd14;
      @(negedge clk);
      release dut.u_transpose.write_row;
    end
  end

  // Bad input: +corrupt=samples or +corrupt=bank_data holds the gate of
  // that group open
  initial begin : gate_corruption
    wait (running);
    if (corrupt == "samples")
      force dut.u_refwin.g_samples[2].u_gate.enable = 1'b1;
    if (corrupt == "bank_data")
      force dut.u_refwin.u_bank_data_gate.enable = 1'b1;
  end

  // Phase gates: each lane's phase clock rises at every edge from the run
  // to the last coefficient of a filtered slot and at no other edge. The
  // horizontal run is taken at edge 2 after the start and the vertical
  // one at edge 34, a cycle ahead of the samples. The lane gates of
  // +phase_gate=lane open wider and are not judged.
  localparam int H_PHASE_FIRST = 2;
  localparam int H_PHASE_LAST  = H_PHASE_FIRST + 15 * ROW_CYCLES + 1;
  localparam int V_PHASE_FIRST = 34;
  localparam int V_PHASE_LAST  = V_PHASE_FIRST + OUTPUTS + 1;

  function automatic bit phase_due(input int edge_number, input int first, input int last);
    for (int slot = (started > 4) ? started - 4 : 0; slot < started; slot++)
      if (!slot_status(slot) && edge_number >= slot_edge[slot] + first
          && edge_number <= slot_edge[slot] + last)
        return 1'b1;
    return 1'b0;
  endfunction

  for (genvar lane = 0; lane < H_LANES + V_LANES; lane++) begin : g_phase_clock
    localparam bit VERTICAL = (lane >= H_LANES);
    localparam int INDEX    = VERTICAL ? lane - H_LANES : lane;
    int ticks = 0;
    int seen = 0;
    bit due = 1'b0;

    if (VERTICAL) begin : g_vertical
      always @(posedge dut.g_vlane[INDEX].u_vlane.phase_clock)
        ticks++;
    end else begin : g_horizontal
      always @(posedge dut.g_hlane[lane].u_hlane.phase_clock)
        ticks++;
    end

    always @(negedge clk) begin
      string kind;
      kind = VERTICAL ? "vertical" : "horizontal";
      if (running && phase_gate != "lane") begin
        if (ticks != seen && !due)
          fail($sformatf("%s lane %0d: phase clock at edge %0d, outside its window",
                         kind, INDEX, cycle));
        if (ticks == seen && due)
          fail($sformatf("%s lane %0d: phase gate closed at edge %0d, inside its window",
                         kind, INDEX, cycle));
      end
      seen = ticks;
      due  = VERTICAL ? phase_due(cycle + 1, V_PHASE_FIRST, V_PHASE_LAST)
                      : phase_due(cycle + 1, H_PHASE_FIRST, H_PHASE_LAST);
    end
  end

  // Bad input: +corrupt=lookahead gives each phase gate its enable of the
  // cycle before, so that the lookahead registers open an edge after the
  // run, and +corrupt=phase_open holds the phase gates open. With
  // +phase_gate=lane the phase gates follow the lane gates, which open at
  // the sub-block start. Each gate takes one force of a bench variable,
  // because Verilator mishandles several force statements on one net.
  logic h_phase_forced = 1'b0;
  logic v_phase_forced = 1'b0;
  logic h_phase_previous = 1'b0;
  logic v_phase_previous = 1'b0;

  // Values for the cycle, once the inputs have settled
  always @(posedge clk) begin
    #0.3;
    if (corrupt == "phase_open") begin
      h_phase_forced = 1'b1;
      v_phase_forced = 1'b1;
    end else if (phase_gate == "lane") begin
      h_phase_forced = dut.h_enable;
      v_phase_forced = dut.v_enable;
    end else begin
      h_phase_forced = h_phase_previous;
      v_phase_forced = v_phase_previous;
    end
    h_phase_previous = dut.h_phase_enable;
    v_phase_previous = dut.v_phase_enable;
  end

  for (genvar lane = 0; lane < H_LANES; lane++) begin : g_hlane_gate
    initial begin
      wait (running);
      if (corrupt == "lookahead" || corrupt == "phase_open" || phase_gate == "lane")
        force dut.g_hlane[lane].u_hlane.phase_enable = h_phase_forced;
    end
  end

  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_vlane_gate
    initial begin
      wait (running);
      if (corrupt == "lookahead" || corrupt == "phase_open" || phase_gate == "lane")
        force dut.g_vlane[lane].u_vlane.phase_enable = v_phase_forced;
    end
  end

  // Output samples, in slot order
  always @(negedge clk) begin
    if (running && px_valid) begin
      int reference;
      if (output_slot >= started)
        fail("px_valid without a slot");
      else begin
        reference = slot_status(output_slot) ? slot_edge[output_slot] + START_READ
                                             : slot_read_edge[output_slot];
        if (px_first != (output_index == 0))
          fail($sformatf("slot %0d sample %0d: px_first %b", output_slot, output_index, px_first));
        if (cycle != reference + LATENCY + output_index)
          fail($sformatf("slot %0d sample %0d at edge %0d, expected %0d", output_slot,
                         output_index, cycle, reference + LATENCY + output_index));
        if (px_status != slot_status(output_slot) || px_job_last != slot_last(output_slot))
          fail($sformatf("slot %0d: px_status %b px_job_last %b", output_slot, px_status,
                         px_job_last));
        if (!slot_status(output_slot)) begin
          for (int lane = 0; lane < V_LANES; lane++) begin
            int row;
            int column;
            logic [15:0] expected;
            row      = output_index / (8 / V_LANES);
            column   = V_LANES * (output_index % (8 / V_LANES)) + lane;
            expected = expect_memory[64 * output_slot + 8 * row + column];
            checked++;
            if (px_data[16*lane +: 16] !== expected) begin
              slot_errors[output_slot]++;
              fail($sformatf("slot %0d sample (%0d,%0d): %0d, expected %0d", output_slot, row,
                             column, px_data[16*lane +: 16], expected));
            end
          end
        end
        if (output_slot < started && !slot_status(output_slot)
            && slot_reads[output_slot] != 15 && output_index == OUTPUTS - 1)
          fail($sformatf("slot %0d read %0d rows", output_slot, slot_reads[output_slot]));
        output_index++;
        if (output_index == OUTPUTS) begin
          output_index = 0;
          output_slot++;
        end
      end
    end
  end

  // ===================================================================
  // Schedule coverage
  // ===================================================================

  // Each schedule must reach its case on at least a quarter of the slots,
  // or a sixteenth for job boundaries. Slots with wrong samples are
  // counted by the spacing of their start.
  task automatic report_schedule();
    int wanted;
    int reached;
    int failed [4];
    for (int index = 0; index < 4; index++)
      failed[index] = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_errors[slot] != 0) begin
        failed[0]++;
        if (slot_spacing[slot] == SPACING)
          failed[1]++;
        if (slot_spacing[slot] == SPACING && slot_boundary[slot])
          failed[2]++;
        if (slot_spacing[slot] == SPACING + 1)
          failed[3]++;
      end
    end
    $display("filter_tb H_LANES=%0d: schedule '%s', %0d job boundaries back to back, %0d starts an edge late",
             H_LANES, schedule, boundaries, delayed);
    $display("filter_tb H_LANES=%0d: slots with wrong samples %0d (back to back %0d, job boundary %0d, an edge late %0d)",
             H_LANES, failed[0], failed[1], failed[2], failed[3]);
    wanted  = 0;
    reached = 0;
    if (schedule == "back_to_back") begin
      wanted  = slot_count / 4;
      reached = back_to_back;
    end else if (schedule == "job_boundary") begin
      wanted  = slot_count / 16;
      reached = boundaries;
    end else if (schedule == "credit_delay") begin
      wanted  = slot_count / 4;
      reached = delayed;
    end else if (schedule != "") begin
      fail($sformatf("unknown schedule '%s'", schedule));
    end
    if (reached < wanted)
      fail($sformatf("schedule '%s' reached its case %0d times, fewer than %0d", schedule, reached, wanted));
  endtask

  // ===================================================================
  // Sequence
  // ===================================================================

  initial begin : sequence_control
    string directory;
    int    timeout;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/rtl-filter/vectors";
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    if (!$value$plusargs("schedule=%s", schedule))
      schedule = "";
    if (!$value$plusargs("phase_gate=%s", phase_gate))
      phase_gate = "";
    $readmemh({directory, "/counts.hex"}, counts);
    beat_count = counts[0];
    slot_count = counts[1];
    $readmemh({directory, "/fill.hex"}, fill_memory, 0, beat_count - 1);
    $readmemh({directory, "/slots.hex"}, slot_memory, 0, slot_count - 1);
    $readmemh({directory, "/expect.hex"}, expect_memory, 0, 64 * slot_count - 1);
    for (int index = 0; index < 2; index++) begin
      model_full[index]  = 1'b0;
      model_taken[index] = 1'b0;
      rise_edge[index]   = -1;
      fall_edge[index]   = -1;
    end

    // Reset: every output low, nothing full
    repeat (6) begin
      @(negedge clk);
      if (cycle > 1 && (px_valid !== 1'b0 || set_full !== 2'b00 || fill_ready !== 1'b0))
        fail("outputs active during reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (px_valid !== 1'b0 || set_full !== 2'b00 || fill_ready !== 1'b1)
      fail("state after reset");
    running = 1'b1;

    timeout = 0;
    while (output_slot < slot_count && timeout < 20000) begin
      @(negedge clk);
      timeout = px_valid ? 0 : timeout + 1;
    end
    if (output_slot < slot_count)
      fail($sformatf("time-out with %0d of %0d slots out", output_slot, slot_count));
    repeat (100) @(negedge clk);
    if (set_full !== 2'b00 || fill_ready !== 1'b1)
      fail("sets not released at the end");

    // Second reset
    running = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (120) begin
      @(negedge clk);
      if (px_valid !== 1'b0 || set_full !== 2'b00)
        fail("activity after the second reset");
    end

    $display("filter_tb H_LANES=%0d: slots %0d (%0d back to back), samples checked %0d, beats %0d, errors %0d",
             H_LANES, slot_count, back_to_back, checked, beat_count, errors);
    $display("filter_tb H_LANES=%0d: transpose entries written %0d, last reads %0d",
             H_LANES, tp_writes, tp_last_reads);
    report_schedule();
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
