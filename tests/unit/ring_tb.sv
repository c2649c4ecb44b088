// =====================================================================
// ring_tb.sv  unit testbench of the register ring node
// =====================================================================

`timescale 1ns / 1ps

module ring_tb;

  // The ring period is 2 ps off 10 ns, so the phase between the clocks
  // slides through a whole clk period every 500 ring cycles.
  localparam realtime CLK_HALF  = 0.5;
  localparam realtime RING_HALF = 5.001;
  localparam realtime RING_T    = 2 * RING_HALF;
  localparam realtime LIMIT     = 12 * RING_T;
  localparam int      HISTORY   = 512;

  // ===================================================================
  // Clocks, resets and DUT
  // ===================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.37;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  always #CLK_HALF clk = ~clk;

  logic        core_arst_n;
  logic        ring_arst_n;
  logic        rst_n;
  logic        ring_reset_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        cfg_accept;
  logic        cfg_clear;
  logic        core_busy;
  logic [1:0]  set_full;
  logic        ev_job_done;
  logic        ev_miss;
  logic        ev_invalid;
  logic        ev_reject;

  wmp_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (core_arst_n),
    .rst_n  (rst_n)
  );

  wmp_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_arst_n),
    .rst_n  (ring_reset_n)
  );

  wmp_ring dut (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_accept     (cfg_accept),
    .cfg_clear      (cfg_clear),
    .core_busy      (core_busy),
    .set_full       (set_full),
    .ev_job_done    (ev_job_done),
    .ev_miss        (ev_miss),
    .ev_invalid     (ev_invalid),
    .ev_reject      (ev_reject)
  );

  int errors;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // ===================================================================
  // Core side model and history
  // ===================================================================

  int      ev_percent;
  bit      core_quiet;
  logic [15:0] model_jobs;
  logic [15:0] model_miss;
  logic [15:0] model_invalid;
  logic [15:0] model_reject;
  int      clear_pulses;

  realtime hist_time     [HISTORY];
  logic [66:0] hist_value [HISTORY];
  int      hist_next;

  always @(posedge clk) begin
    hist_time[hist_next]  = $realtime;
    hist_value[hist_next] = rst_n ? {core_busy, set_full, model_jobs, model_miss, model_invalid, model_reject} : '0;
    hist_next = (hist_next + 1) % HISTORY;

    if ({model_jobs, model_miss, model_invalid, model_reject} !=
        {dut.jobs_count, dut.miss_count, dut.invalid_count, dut.reject_count}) begin
      fail("count registers differ from the model");
    end

    if (!rst_n || cfg_clear) begin
      model_jobs    <= '0;
      model_miss    <= '0;
      model_invalid <= '0;
      model_reject  <= '0;
    end else begin
      model_jobs <= model_jobs + 16'(ev_job_done);
      if (ev_miss && model_miss != 16'hffff) model_miss <= model_miss + 1'b1;
      if (ev_invalid && model_invalid != 16'hffff) model_invalid <= model_invalid + 1'b1;
      if (ev_reject && model_reject != 16'hffff) model_reject <= model_reject + 1'b1;
    end
    if (cfg_clear) begin
      clear_pulses++;
    end

    // core drive, quiet in reset as the real core is
    if (!rst_n || core_quiet) begin
      ev_job_done <= 1'b0;
      ev_miss     <= 1'b0;
      ev_invalid  <= 1'b0;
      ev_reject   <= 1'b0;
      if (!rst_n) begin
        core_busy <= 1'b0;
        set_full  <= 2'b00;
      end
    end else begin
      ev_job_done <= ($urandom_range(0, 99) < ev_percent);
      ev_miss     <= ($urandom_range(0, 99) < ev_percent);
      ev_invalid  <= ($urandom_range(0, 99) < ev_percent);
      ev_reject   <= ($urandom_range(0, 99) < ev_percent);
      core_busy   <= 1'($urandom);
      set_full    <= 2'($urandom);
    end
  end

  // Age of a read value: time since the core last held it.
  realtime worst_age;

  task automatic check_age(input string name, input int field, input logic [15:0] value,
                           input realtime read_time);
    realtime age;
    bit      found;
    found = 1'b0;
    age   = 0;
    for (int n = 1; n <= HISTORY && !found; n++) begin
      int          i;
      logic [15:0] held;
      i = (hist_next - n + HISTORY) % HISTORY;
      case (field)
        0: held = {12'd0, hist_value[i][65:64], hist_value[i][66], 1'b0};
        1: held = hist_value[i][63:48];
        2: held = hist_value[i][47:32];
        3: held = hist_value[i][31:16];
        default: held = hist_value[i][15:0];
      endcase
      if (hist_time[i] <= read_time && held == value) begin
        found = 1'b1;
        age   = read_time - hist_time[i];
      end
    end
    if (!found) begin
      fail($sformatf("%s read %h matches no core value of the last %0d ns", name, value, HISTORY));
    end else begin
      if (age > worst_age) begin
        worst_age = age;
      end
      if (age > LIMIT) begin
        fail($sformatf("%s read %h is %.1f ring cycles old", name, value, age / RING_T));
      end
    end
  endtask

  // ===================================================================
  // Ring driver, monitor and node model
  // ===================================================================

  logic [15:0] send_word [$];
  int          idle_percent;
  int          rcycle;
  int          in_cycle [$];
  logic [15:0] in_word  [$];
  realtime     ring_edge_time [4];

  bit          model_expect_data;
  bit          model_serve;
  bit          model_write;
  logic [7:0]  model_addr;
  logic        model_accept;
  logic [7:0]  result_addr  [$];
  logic [15:0] result_value [$];
  realtime     result_time  [$];
  int          words_checked;
  int          hops_checked [4];

  always @(posedge ring_clk) begin
    ring_edge_time[rcycle % 4] = $realtime;
    rcycle <= rcycle + 1;

    if (!ring_reset_n) begin
      if (ring_out_valid) begin
        fail("ring_out_valid high in ring reset");
      end
      in_cycle.delete();
      in_word.delete();
      model_expect_data = 1'b0;
      model_serve       = 1'b0;
      model_accept      = 1'b1;
    end

    // output check: every word leaves exactly two cycles after it entered
    if (in_cycle.size() != 0 && in_cycle[0] + 3 < rcycle) begin
      fail("ring word lost");
      in_cycle.pop_front();
      in_word.pop_front();
    end
    if (ring_out_valid) begin
      if (in_cycle.size() == 0 || in_cycle[0] + 3 != rcycle) begin
        fail("ring word out of time");
      end else begin
        logic [15:0] word;
        logic [15:0] expected;
        word = in_word.pop_front();
        void'(in_cycle.pop_front());
        words_checked++;
        expected = word;
        if (!model_expect_data) begin
          model_serve = (word[14:8] == 7'd0);
          model_write = word[15];
          model_addr  = word[7:0];
          if (word[14:8] == 7'd0) begin
            expected[14:8] = 7'd127;
            hops_checked[0]++;
          end else if (word[14:8] != 7'd127) begin
            expected[14:8] = word[14:8] - 1'b1;
            hops_checked[(word[14:8] == 7'd1) ? 1 : 2]++;
          end else begin
            hops_checked[3]++;
          end
          if (ring_out_data != expected) begin
            fail($sformatf("header %h out as %h, expected %h", word, ring_out_data, expected));
          end
        end else begin
          if (model_serve && !model_write) begin
            result_addr.push_back(model_addr);
            result_value.push_back(ring_out_data);
            result_time.push_back(ring_edge_time[(rcycle + 3) % 4]);
            if (model_addr == 8'h00 && ring_out_data != 16'h5750) begin
              fail($sformatf("ID read %h", ring_out_data));
            end
            if (model_addr == 8'h01 && ring_out_data != {15'd0, model_accept}) begin
              fail($sformatf("CONTROL read %h, expected %h", ring_out_data, {15'd0, model_accept}));
            end
            if (model_addr > 8'h06 && ring_out_data != 16'h0000) begin
              fail($sformatf("address %h read %h", model_addr, ring_out_data));
            end
          end else if (ring_out_data != word) begin
            fail($sformatf("data word %h out as %h", word, ring_out_data));
          end
          if (model_serve && model_write && model_addr == 8'h01) begin
            model_accept = word[0];
          end
          model_serve = 1'b0;
        end
        model_expect_data = !model_expect_data;
      end
    end

    // drive
    if (ring_reset_n && send_word.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_word[0];
      in_cycle.push_back(rcycle);
      in_word.push_back(send_word.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'($urandom);
    end
  end

  // Output record
  logic [15:0] out_word [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_word.push_back(ring_out_data);
    end
  end

  // ===================================================================
  // Crossing checks
  // ===================================================================

  // A handshake data register may be captured only when it has been
  // stable for most of a ring period.
  realtime ctrl_data_change;
  realtime stat_data_change;
  realtime min_ctrl_settle;
  realtime min_stat_settle;

  logic [1:0]  ctrl_data_last;
  logic [66:0] stat_data_last;
  int          ctrl_data_changes;
  int          stat_data_changes;

  always @(posedge ring_clk) begin
    #0.01;
    if ({dut.ctrl_accept_held, dut.ctrl_clear_held} !== ctrl_data_last) begin
      ctrl_data_change = $realtime - 0.01;
      ctrl_data_changes++;
    end
    ctrl_data_last = {dut.ctrl_accept_held, dut.ctrl_clear_held};
  end

  always @(posedge clk) begin
    #0.01;
    if ({dut.busy_held, dut.set_full_held, dut.jobs_held, dut.miss_held, dut.invalid_held,
         dut.reject_held} !== stat_data_last) begin
      stat_data_change = $realtime - 0.01;
      stat_data_changes++;
    end
    stat_data_last = {dut.busy_held, dut.set_full_held, dut.jobs_held, dut.miss_held,
                      dut.invalid_held, dut.reject_held};
  end

  always @(posedge clk) begin
    if (rst_n && dut.ctrl_capture) begin
      if ($realtime - ctrl_data_change < min_ctrl_settle) begin
        min_ctrl_settle = $realtime - ctrl_data_change;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (dut.core_ready && dut.stat_capture) begin
      if ($realtime - stat_data_change < min_stat_settle) begin
        min_stat_settle = $realtime - stat_data_change;
      end
    end
  end

  // Handshake periods
  realtime ctrl_last_load;
  realtime stat_last_load;
  realtime ctrl_period_max;
  realtime stat_period_max;

  always @(posedge ring_clk) begin
    if (ring_reset_n && dut.ctrl_load) begin
      if (ctrl_last_load > 0 && $realtime - ctrl_last_load > ctrl_period_max) begin
        ctrl_period_max = $realtime - ctrl_last_load;
      end
      ctrl_last_load = $realtime;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.stat_load) begin
      if (stat_last_load > 0 && $realtime - stat_last_load > stat_period_max) begin
        stat_period_max = $realtime - stat_last_load;
      end
      stat_last_load = $realtime;
    end
  end

  // CONTROL transfers
  // A transfer takes the ring value of accept and any clear written since
  // the last transfer began. A write on the edge that starts a transfer
  // goes to the next one, as the register changes only after that edge.
  bit          transfer_watch;
  logic [15:0] control_sent [$];
  logic        ring_accept;
  bit          ring_clear;
  logic        load_accept [$];
  bit          load_clear  [$];
  logic        core_accept_seen [$];
  logic        core_accept_last;

  always @(posedge ring_clk) begin
    if (transfer_watch && ring_reset_n) begin
      if (dut.ctrl_load) begin
        load_accept.push_back(ring_accept);
        load_clear.push_back(ring_clear);
        ring_clear = 1'b0;
      end
      if (dut.control_write) begin
        if (control_sent.size() == 0) begin
          fail("CONTROL written with no write in flight");
        end else begin
          logic [15:0] word;
          word        = control_sent.pop_front();
          ring_accept = word[0];
          ring_clear  = ring_clear || word[1];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (transfer_watch && rst_n && cfg_accept != core_accept_last) begin
      core_accept_seen.push_back(cfg_accept);
      core_accept_last = cfg_accept;
    end
  end

  // ===================================================================
  // Ring access tasks
  // ===================================================================

  task automatic send_packet(input logic write, input logic [6:0] hops, input logic [7:0] addr,
                             input logic [15:0] data);
    send_word.push_back({write, hops, addr});
    send_word.push_back(data);
  endtask

  task automatic wait_ring_idle();
    int guard;
    guard = 0;
    while ((send_word.size() != 0 || in_cycle.size() != 0) && guard < 10000) begin
      @(posedge ring_clk);
      guard++;
    end
    @(posedge ring_clk);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] value, output realtime when);
    result_addr.delete();
    result_value.delete();
    result_time.delete();
    send_packet(1'b0, 7'd0, addr, 16'($urandom));
    wait_ring_idle();
    if (result_value.size() != 1 || result_addr[0] != addr) begin
      fail($sformatf("read of %h returned no result", addr));
      value = 'x;
      when  = 0;
    end else begin
      value = result_value[0];
      when  = result_time[0];
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] value);
    send_packet(1'b1, 7'd0, addr, value);
    wait_ring_idle();
  endtask

  // Reads every register and checks copies against the core history.
  task automatic read_all(input string name);
    logic [15:0] value;
    realtime     when;
    reg_read(8'h00, value, when);
    reg_read(8'h01, value, when);
    reg_read(8'h02, value, when);
    if (value[0] != rst_n && ($realtime - when) > 0) begin
      // core_ready lags the core reset by the synchronizer only
      if (value[0] != dut.core_ready) begin
        fail($sformatf("%s: STATUS.core_ready %b", name, value[0]));
      end
    end
    if (value[15:4] != '0) begin
      fail($sformatf("%s: STATUS reserved bits %h", name, value));
    end
    check_age({name, " STATUS"}, 0, {value[15:1], 1'b0}, when);
    reg_read(8'h03, value, when);
    check_age({name, " JOBS"}, 1, value, when);
    reg_read(8'h04, value, when);
    check_age({name, " MISSES"}, 2, value, when);
    reg_read(8'h05, value, when);
    check_age({name, " INVALIDS"}, 3, value, when);
    reg_read(8'h06, value, when);
    check_age({name, " REJECTS"}, 4, value, when);
    reg_read(8'h07, value, when);
    reg_read(8'hff, value, when);
  endtask

  // CONTROL write, timed from the edge that writes the register.
  realtime write_latency_max;

  task automatic write_accept(input logic accept);
    realtime start;
    send_packet(1'b1, 7'd0, 8'h01, {15'd0, accept});
    wait (dut.control_write == 1'b1);
    @(posedge ring_clk);
    start = $realtime;
    while (cfg_accept != accept && $realtime - start < 4 * LIMIT) begin
      @(posedge clk);
    end
    if ($realtime - start > write_latency_max) begin
      write_latency_max = $realtime - start;
    end
    if (cfg_accept != accept || $realtime - start > LIMIT) begin
      fail($sformatf("CONTROL.accept=%b reached the core after %.2f ring cycles",
                     accept, ($realtime - start) / RING_T));
    end
    wait_ring_idle();
  endtask

  // ===================================================================
  // Reset helpers
  // ===================================================================

  // Checks the synchronizer timing: logic in reset from the third edge
  // after the fall to the fourth edge after the rise.
  task automatic pulse_core_reset(input int cycles);
    int edge_count;
    #0.23;
    core_arst_n = 1'b0;
    edge_count  = 0;
    while (rst_n) begin
      @(posedge clk);
      #0.01;
      edge_count++;
    end
    if (edge_count != 2) begin
      fail($sformatf("core rst_n fell after edge %0d", edge_count));
    end
    repeat (cycles - edge_count) @(posedge clk);
    #0.31;
    core_arst_n = 1'b1;
    edge_count  = 0;
    while (!rst_n) begin
      @(posedge clk);
      #0.01;
      edge_count++;
    end
    if (edge_count != 4) begin
      fail($sformatf("core rst_n rose after edge %0d", edge_count));
    end
  endtask

  task automatic pulse_ring_reset(input int cycles);
    int edge_count;
    #1.7;
    ring_arst_n = 1'b0;
    edge_count  = 0;
    while (ring_reset_n) begin
      @(posedge ring_clk);
      #0.01;
      edge_count++;
    end
    if (edge_count != 2) begin
      fail($sformatf("ring reset fell after edge %0d", edge_count));
    end
    repeat (cycles - edge_count) @(posedge ring_clk);
    #3.3;
    ring_arst_n = 1'b1;
    edge_count  = 0;
    while (!ring_reset_n) begin
      @(posedge ring_clk);
      #0.01;
      edge_count++;
    end
    if (edge_count != 4) begin
      fail($sformatf("ring reset rose after edge %0d", edge_count));
    end
  endtask

  // ===================================================================
  // Tests
  // ===================================================================

  // A lost packet can leave a task waiting forever. The run then ends
  // here with a failure.
  initial begin
    #2_000_000;
    fail("time limit of 2 ms reached");
    $display("FAIL ring_tb errors %0d, stopped at the time limit", errors);
    $finish;
  end

  realtime ctrl_period_steady;
  realtime stat_period_steady;
  realtime core_reset_latency_max;
  realtime ring_reset_latency_max;
  int      accept_glitches;
  int      hidden_trials;
  int      shown_trials;
  int      merged_trials;
  int      stray_cases;
  string   corrupt;

  initial begin
    errors            = 0;
    core_arst_n       = 1'b0;
    ring_arst_n       = 1'b0;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    core_busy         = 1'b0;
    set_full          = '0;
    ev_job_done       = 1'b0;
    ev_miss           = 1'b0;
    ev_invalid        = 1'b0;
    ev_reject         = 1'b0;
    ev_percent        = 0;
    core_quiet        = 1'b1;
    idle_percent      = 0;
    hist_next         = 0;
    rcycle            = 0;
    model_accept      = 1'b1;
    min_ctrl_settle   = 1.0e9;
    min_stat_settle   = 1.0e9;
    worst_age         = 0;
    write_latency_max = 0;
    ctrl_last_load    = 0;
    stat_last_load    = 0;
    ctrl_period_max   = 0;
    stat_period_max   = 0;
    clear_pulses      = 0;
    transfer_watch    = 1'b0;
    hidden_trials     = 0;
    shown_trials      = 0;
    merged_trials     = 0;
    stray_cases       = 0;
    corrupt           = "";
    void'($value$plusargs("corrupt=%s", corrupt));
    core_reset_latency_max = 0;
    ring_reset_latency_max = 0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_time[i]  = -1.0e9;
      hist_value[i] = '0;
    end

    // power-up, both resets together
    repeat (8) @(posedge ring_clk);
    core_arst_n = 1'b1;
    ring_arst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    if (cfg_accept != 1'b1 || cfg_clear != 1'b0) begin
      fail("CONTROL not at reset value after power-up");
    end

    // ---- hops and served packets, random idles
    idle_percent = 30;
    for (int n = 0; n < 400; n++) begin
      logic [6:0] hops;
      logic [7:0] addr;
      int         pick;
      pick = $urandom_range(0, 3);
      hops = (pick == 0) ? 7'd0 : (pick == 1) ? 7'd1 : (pick == 2) ? 7'd5 : 7'd127;
      if ($urandom_range(0, 4) == 0) hops = 7'($urandom_range(2, 126));
      addr = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 7));
      // writes keep accept at 1 here and never set clear
      send_packet(1'($urandom), hops, addr,
                  (addr == 8'h01) ? 16'h0001 : 16'($urandom) & ~16'h0002);
    end
    wait_ring_idle();
    idle_percent = 0;

    // ---- register reads with a quiet core
    core_quiet = 1'b0;
    ev_percent = 20;
    repeat (3000) @(posedge clk);
    core_quiet = 1'b1;
    repeat (20) @(posedge ring_clk);
    read_all("quiet");

    // ---- age of the copies under dense events
    ev_percent = 100;
    core_quiet = 1'b0;
    for (int n = 0; n < 200; n++) begin
      logic [15:0] value;
      realtime     when;
      repeat ($urandom_range(0, 13)) @(posedge clk);
      reg_read(8'h03, value, when);
      check_age("dense JOBS", 1, value, when);
    end
    ev_percent = 30;
    for (int n = 0; n < 40; n++) begin
      read_all("busy");
    end

    // ---- CONTROL writes
    for (int n = 0; n < 60; n++) begin
      repeat ($urandom_range(0, 60)) @(posedge clk);
      write_accept(1'b0);
      repeat ($urandom_range(0, 60)) @(posedge clk);
      write_accept(1'b1);
    end
    ctrl_period_steady = ctrl_period_max;
    stat_period_steady = stat_period_max;

    // ---- clear: one pulse per write, counts restart from zero
    for (int n = 0; n < 20; n++) begin
      int          pulses_before;
      logic [15:0] value;
      realtime     when;
      core_quiet = 1'b0;
      ev_percent = 50;
      repeat (200) @(posedge clk);
      core_quiet = 1'b1;
      pulses_before = clear_pulses;
      send_packet(1'b1, 7'd0, 8'h01, 16'h0003);
      wait_ring_idle();
      repeat (14) @(posedge ring_clk);
      if (clear_pulses != pulses_before + 1) begin
        fail($sformatf("clear gave %0d pulses", clear_pulses - pulses_before));
      end
      reg_read(8'h01, value, when);
      if (value != 16'h0001) fail($sformatf("CONTROL read %h after clear", value));
      for (int a = 3; a <= 6; a++) begin
        reg_read(8'(a), value, when);
        if (value != 16'h0000) fail($sformatf("count %0d read %h after clear", a, value));
      end
    end

    // ---- second CONTROL write while a transfer is in flight
    core_quiet = 1'b1;
    write_accept(1'b1);
    repeat (20) @(posedge ring_clk);
    for (int n = 0; n < 120; n++) begin
      logic [15:0] words [$];
      logic [15:0] reads [$];
      logic        expected [$];
      logic        previous;
      bit          with_reads;
      bit          zero_written;
      int          clear_words;
      int          clear_loads;
      int          pulses_before;
      string       seen_text;
      string       expected_text;

      case (n % 3)
        0:       words = '{16'h0000, 16'h0001};
        1:       words = '{16'h0003, 16'h0002, 16'h0003};
        default: words = '{16'h0002, 16'h0001};
      endcase
      with_reads   = (n % 6 >= 3);
      idle_percent = (n % 8 == 7) ? 30 : 0;

      // start the watch with the core and the ring both at accept 1
      if (cfg_accept != 1'b1) fail("second write: cfg_accept not 1 at the start");
      control_sent.delete();
      load_accept.delete();
      load_clear.delete();
      core_accept_seen.delete();
      result_addr.delete();
      result_value.delete();
      result_time.delete();
      ring_accept      = 1'b1;
      ring_clear       = 1'b0;
      core_accept_last = 1'b1;
      pulses_before    = clear_pulses;
      transfer_watch   = 1'b1;

      // writes swept over the transfer phases
      @(posedge ring_clk iff (ring_reset_n && dut.ctrl_load));
      repeat (n % 9) @(posedge ring_clk);
      foreach (words[k]) begin
        control_sent.push_back(words[k]);
        send_packet(1'b1, 7'd0, 8'h01, words[k]);
        if (with_reads) send_packet(1'b0, 7'd0, 8'h01, 16'($urandom));
      end
      send_packet(1'b0, 7'd0, 8'h01, 16'($urandom));
      wait_ring_idle();
      repeat (3 * 12) @(posedge ring_clk);
      transfer_watch = 1'b0;
      idle_percent   = 0;

      // reads return the latest write at once
      reads.delete();
      foreach (words[k]) begin
        if (with_reads) reads.push_back({15'd0, words[k][0]});
      end
      reads.push_back({15'd0, words[words.size() - 1][0]});
      if (result_value.size() != reads.size()) begin
        fail($sformatf("second write %0d: %0d CONTROL reads returned, expected %0d",
                       n, result_value.size(), reads.size()));
      end else begin
        foreach (reads[k]) begin
          if (result_value[k] != reads[k]) begin
            fail($sformatf("second write %0d: CONTROL read %0d returned %h, expected %h",
                           n, k, result_value[k], reads[k]));
          end
        end
      end

      // the core takes the accept values loaded at transfer starts, in order
      expected.delete();
      previous = 1'b1;
      foreach (load_accept[k]) begin
        if (load_accept[k] != previous) expected.push_back(load_accept[k]);
        previous = load_accept[k];
      end
      if (corrupt == "transfer" && n == 0) begin
        if (expected.size() == 0) expected = '{1'b0, 1'b1};
        else expected.delete();
      end
      seen_text     = "";
      expected_text = "";
      foreach (core_accept_seen[k]) seen_text = {seen_text, $sformatf(" %b", core_accept_seen[k])};
      foreach (expected[k]) expected_text = {expected_text, $sformatf(" %b", expected[k])};
      if (core_accept_seen != expected) begin
        fail($sformatf("second write %0d: cfg_accept took {%s }, transfers carried {%s }",
                       n, seen_text, expected_text));
      end
      if (cfg_accept != words[words.size() - 1][0]) begin
        fail($sformatf("second write %0d: cfg_accept %b after the writes, expected %b",
                       n, cfg_accept, words[words.size() - 1][0]));
      end

      // clears written between transfer starts arrive as one pulse
      clear_words  = 0;
      clear_loads  = 0;
      zero_written = 1'b0;
      foreach (words[k]) begin
        if (words[k][1]) clear_words++;
        if (!words[k][0]) zero_written = 1'b1;
      end
      foreach (load_clear[k]) begin
        if (load_clear[k]) clear_loads++;
      end
      if (ring_clear) fail($sformatf("second write %0d: clear never transferred", n));
      if (clear_pulses - pulses_before != clear_loads) begin
        fail($sformatf("second write %0d: %0d clear pulses, %0d transfers carried a clear",
                       n, clear_pulses - pulses_before, clear_loads));
      end
      if ((clear_words > 0 && clear_loads < 1) || clear_loads > clear_words) begin
        fail($sformatf("second write %0d: %0d clears written, %0d transferred",
                       n, clear_words, clear_loads));
      end

      // both outcomes of an overwritten accept must occur over the sweep
      if (zero_written && expected.size() == 0) hidden_trials++;
      if (zero_written && expected.size() != 0) shown_trials++;
      if (clear_loads < clear_words) merged_trials++;
    end

    // ---- saturation and wrap
    core_quiet = 1'b1;
    @(posedge clk);
    force ev_miss = 1'b1;
    force ev_invalid = 1'b1;
    force ev_reject = 1'b1;
    force ev_job_done = 1'b1;
    repeat (65536 + 10) @(posedge clk);
    release ev_miss;
    release ev_invalid;
    release ev_reject;
    release ev_job_done;
    repeat (20) @(posedge ring_clk);
    begin
      logic [15:0] value;
      realtime     when;
      reg_read(8'h04, value, when);
      if (value != 16'hffff) fail($sformatf("MISSES %h at saturation", value));
      reg_read(8'h05, value, when);
      if (value != 16'hffff) fail($sformatf("INVALIDS %h at saturation", value));
      reg_read(8'h06, value, when);
      if (value != 16'hffff) fail($sformatf("REJECTS %h at saturation", value));
      reg_read(8'h03, value, when);
      check_age("wrapped JOBS", 1, value, when);
      if (value > 16'd20) fail($sformatf("JOBS %h did not wrap", value));
    end

    // ---- ring reset alone, swept over the handshake phases
    core_quiet = 1'b0;
    ev_percent = 30;
    for (int n = 0; n < 160; n++) begin
      realtime release_time;
      int      length;
      int      pulses_before;
      write_accept(1'b0);
      if (n % 4 == 0) begin
        send_packet(1'b1, 7'd0, 8'h01, 16'h0002);
        wait_ring_idle();
      end
      pulses_before = clear_pulses;
      @(posedge clk);
      #(0.37 + 0.9 * n);
      length = (n % 3 == 0) ? 4 : $urandom_range(4, 12);
      fork
        pulse_ring_reset(length);
        begin
          // the core keeps its copy until the reset value arrives
          while (ring_arst_n == 1'b1 || ring_reset_n == 1'b0) begin
            @(posedge clk);
            if (cfg_accept != 1'b0 && ring_reset_n == 1'b0 && n % 4 != 0) accept_glitches++;
          end
        end
      join
      release_time = $realtime;
      while (cfg_accept != 1'b1 && $realtime - release_time < 4 * LIMIT) @(posedge clk);
      if ($realtime - release_time > ring_reset_latency_max) ring_reset_latency_max = $realtime - release_time;
      if (cfg_accept != 1'b1 || $realtime - release_time > LIMIT) begin
        fail($sformatf("ring reset: accept back after %.2f ring cycles", ($realtime - release_time) / RING_T));
      end
      model_accept = 1'b1;
      if (clear_pulses - pulses_before > 1) begin
        fail($sformatf("ring reset: clear delivered %0d times", clear_pulses - pulses_before));
      end
      if (n % 8 == 1) begin
        read_all("after ring reset");
      end
    end

    // ---- data word after a ring reset
    // The data word completes a CONTROL write whose header went out
    // before the reset. The node takes it as a header, and the word after
    // it as that header's data word.
    for (int n = 0; n < 3; n++) begin
      logic [15:0] stray;
      logic [15:0] follow;
      logic [15:0] expected [$];
      logic [15:0] value;
      realtime     when;
      int          pulses_before;

      follow = 16'hc3c3;
      case (n)
        0:       begin stray = 16'h0000; expected = '{16'h7f00, 16'h5750}; end
        1:       begin stray = 16'h0502; expected = '{16'h0402, follow}; end
        default: begin stray = 16'h7f02; expected = '{16'h7f02, follow}; end
      endcase
      if (corrupt == "stray" && n == 0) expected[0] = stray;
      pulses_before = clear_pulses;

      send_word.push_back({1'b1, 7'd0, 8'h01});
      wait_ring_idle();
      pulse_ring_reset(4);
      out_word.delete();
      send_word.push_back(stray);
      send_word.push_back(follow);
      wait_ring_idle();

      // taken as a header
      if (out_word != expected) begin
        fail($sformatf("data word %h after ring reset: out %0d words %p, expected %p",
                       stray, out_word.size(), out_word, expected));
      end

      // the write is lost
      reg_read(8'h01, value, when);
      if (value != 16'h0001) begin
        fail($sformatf("data word %h after ring reset: CONTROL read %h, expected 0001", stray, value));
      end
      repeat (14) @(posedge ring_clk);
      if (cfg_accept != 1'b1 || clear_pulses != pulses_before) begin
        fail($sformatf("data word %h after ring reset: cfg_accept %b and %0d clears at the core",
                       stray, cfg_accept, clear_pulses - pulses_before));
      end

      // the whole packet sent again takes effect
      reg_write(8'h01, stray);
      repeat (14) @(posedge ring_clk);
      reg_read(8'h01, value, when);
      if (value != {15'd0, stray[0]}) begin
        fail($sformatf("packet %h sent again: CONTROL read %h", stray, value));
      end
      if (cfg_accept != stray[0] || clear_pulses - pulses_before != int'(stray[1])) begin
        fail($sformatf("packet %h sent again: cfg_accept %b and %0d clears at the core",
                       stray, cfg_accept, clear_pulses - pulses_before));
      end
      write_accept(1'b1);
      stray_cases++;
    end

    // ---- packet in progress dropped by a ring reset
    send_word.push_back({1'b0, 7'd0, 8'h00});
    repeat (3) @(posedge ring_clk);
    pulse_ring_reset(4);
    read_all("dropped packet");

    // ---- core reset alone, swept over the handshake phases
    write_accept(1'b0);
    for (int n = 0; n < 200; n++) begin
      realtime release_time;
      int      length;
      int      pulses_before;
      bit      seen_copy;
      if (n % 5 == 0) begin
        send_packet(1'b1, 7'd0, 8'h01, 16'h0002);
        wait_ring_idle();
      end
      @(posedge ring_clk);
      #(0.29 + 0.71 * n);
      length = (n % 3 == 0) ? 4 : $urandom_range(4, 40);
      pulses_before = clear_pulses;
      pulse_core_reset(length);
      if (cfg_accept != 1'b1) begin
        fail("core reset: cfg_accept not 1 after reset");
      end
      release_time = $realtime;
      pulses_before = clear_pulses;
      while (cfg_accept != 1'b0 && $realtime - release_time < 4 * LIMIT) @(posedge clk);
      if ($realtime - release_time > core_reset_latency_max) core_reset_latency_max = $realtime - release_time;
      if (cfg_accept != 1'b0 || $realtime - release_time > LIMIT) begin
        fail($sformatf("core reset: CONTROL back after %.2f ring cycles", ($realtime - release_time) / RING_T));
      end
      repeat (20) @(posedge ring_clk);
      if (clear_pulses - pulses_before > 1) begin
        fail($sformatf("core reset: clear delivered %0d times", clear_pulses - pulses_before));
      end
      if (n % 10 == 3) begin
        read_all("after core reset");
      end
    end

    // ---- reads during a long core reset
    begin
      logic [15:0] value;
      realtime     when;
      core_arst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      reg_read(8'h02, value, when);
      if (value != 16'h0000) fail($sformatf("STATUS %h in core reset", value));
      reg_read(8'h03, value, when);
      if (value != 16'h0000) fail($sformatf("JOBS %h in core reset", value));
      core_arst_n = 1'b1;
      repeat (20) @(posedge ring_clk);
      reg_read(8'h02, value, when);
      if (value[0] != 1'b1) fail("STATUS.core_ready low after core reset");
    end

    // ---- both resets, overlapping in either order
    for (int n = 0; n < 40; n++) begin
      write_accept(1'b0);
      fork
        begin
          #(0.53 * n);
          pulse_core_reset($urandom_range(4, 30));
        end
        begin
          #(1.9 * n);
          pulse_ring_reset($urandom_range(4, 8));
        end
      join
      model_accept = 1'b1;
      repeat (14) @(posedge ring_clk);
      if (cfg_accept != 1'b1) fail("both resets: cfg_accept not 1");
      read_all("both resets");
    end

    // ---- summary
    $display("ring words %0d  headers hops0 %0d hops1 %0d hops2-126 %0d hops127 %0d",
             words_checked, hops_checked[0], hops_checked[1], hops_checked[2], hops_checked[3]);
    $display("CONTROL write latency worst %.2f ring cycles (limit 12)", write_latency_max / RING_T);
    $display("CONTROL after core reset worst %.2f ring cycles, after ring reset %.2f",
             core_reset_latency_max / RING_T, ring_reset_latency_max / RING_T);
    $display("steady handshake period: CONTROL %.2f, status %.2f ring cycles",
             ctrl_period_steady / RING_T, stat_period_steady / RING_T);
    $display("status copy worst age %.2f ring cycles (limit 12)", worst_age / RING_T);
    $display("data settled before capture: CONTROL %.2f ns, status %.2f ns (%0d and %0d data changes)",
             min_ctrl_settle, min_stat_settle, ctrl_data_changes, stat_data_changes);
    $display("second CONTROL write: accept 0 overwritten unseen %0d, seen %0d, clears merged %0d",
             hidden_trials, shown_trials, merged_trials);
    if (hidden_trials == 0 || shown_trials == 0 || merged_trials == 0) begin
      fail("second CONTROL write: sweep missed an outcome");
    end
    if (stray_cases != 3) fail($sformatf("data word after ring reset: %0d of 3 cases run", stray_cases));
    if (accept_glitches != 0) fail($sformatf("cfg_accept changed %0d times in ring reset", accept_glitches));
    if (min_ctrl_settle < 0.9 * RING_T || min_stat_settle < 0.9 * RING_T) begin
      fail("handshake data captured less than a ring period after a change");
    end
    if (errors == 0 && words_checked > 1500) begin
      $display("PASS ring_tb");
    end else begin
      $display("FAIL ring_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
