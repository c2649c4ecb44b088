// =====================================================================
// wmp_ring.sv  register ring node, CONTROL copy and status counts
// =====================================================================

module wmp_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_accept,
  output logic        cfg_translate,
  output logic        cfg_clear,
  input  logic        core_busy,
  input  logic [1:0]  set_full,
  input  logic        ev_job_done,
  input  logic        ev_miss,
  input  logic        ev_invalid,
  input  logic        ev_reject
);

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_JOBS     = 8'h03;
  localparam logic [7:0]  ADDR_MISSES   = 8'h04;
  localparam logic [7:0]  ADDR_INVALIDS = 8'h05;
  localparam logic [7:0]  ADDR_REJECTS  = 8'h06;
  localparam logic [15:0] BLOCK_ID      = 16'h5750;
  localparam logic [6:0]  HOPS_SERVED   = 7'd127;

  // A core reset can end while the ring still holds a request that rose
  // before it in its synchronizer. For this many clk cycles after its
  // reset the core raises no status request and holds the CONTROL
  // acknowledge high. With the shortest reset the acknowledge is then
  // high for at least 37 clk cycles, 33.6 ns at 909 ps, so the ring side
  // samples it through both synchronizer stages, and the status receiver,
  // held in reset until the second ring_clk edge after rst_n rises, runs
  // before the first request.
  localparam int          GUARD_CYCLES  = 32;

  // ===================================================================
  // Ring input stage
  // ===================================================================

  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // ===================================================================
  // Packet decode
  // ===================================================================

  logic       expect_data;
  logic       serve;
  logic       serve_write;
  logic [7:0] serve_addr;
  logic [6:0] hops;
  logic       is_header;

  assign hops      = in_data[14:8];
  assign is_header = in_valid && !expect_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      expect_data <= 1'b0;
      serve       <= 1'b0;
    end else if (in_valid) begin
      expect_data <= !expect_data;
      serve       <= is_header && (hops == 7'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      serve_write <= in_data[15];
      serve_addr  <= in_data[7:0];
    end
  end

  // ===================================================================
  // CONTROL register
  // ===================================================================

  logic control_write;
  logic control_accept;
  logic control_translate;
  logic clear_pending;
  logic ctrl_load;

  assign control_write = in_valid && expect_data && serve && serve_write && (serve_addr == ADDR_CONTROL);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      control_accept    <= 1'b1;
      control_translate <= 1'b0;
      clear_pending     <= 1'b0;
    end else begin
      if (control_write) begin
        control_accept    <= in_data[0];
        control_translate <= in_data[2];
      end
      clear_pending <= (clear_pending && !ctrl_load) || (control_write && in_data[1]);
    end
  end

  // ===================================================================
  // CONTROL handshake, ring side
  // ===================================================================

  logic ctrl_req;
  logic ctrl_loaded;
  logic ctrl_ack_sync;
  logic ctrl_accept_held;
  logic ctrl_translate_held;
  logic ctrl_clear_held;

  // The data is loaded one cycle before the request rises, so it has a
  // whole ring_clk period to settle before the core can see the request.
  assign ctrl_load = !ctrl_req && !ctrl_loaded && !ctrl_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ctrl_req    <= 1'b0;
      ctrl_loaded <= 1'b0;
    end else if (ctrl_load) begin
      ctrl_loaded <= 1'b1;
    end else if (!ctrl_req) begin
      ctrl_req <= ctrl_loaded;
    end else if (ctrl_ack_sync) begin
      ctrl_req    <= 1'b0;
      ctrl_loaded <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_n && ctrl_load) begin
      ctrl_accept_held    <= control_accept;
      ctrl_translate_held <= control_translate;
      ctrl_clear_held     <= clear_pending;
    end
  end

  // ===================================================================
  // CONTROL handshake, core side
  // ===================================================================

  logic       ctrl_req_sync;
  logic       ctrl_ack;
  logic       ctrl_capture;
  logic [5:0] guard_count;
  logic       guard_done;

  wmp_sync u_sync_ctrl_req (
    .clk      (clk),
    .async_in (ctrl_req),
    .sync_out (ctrl_req_sync)
  );

  assign ctrl_capture = ctrl_req_sync && !ctrl_ack;

  // The acknowledge is high through a core reset and the guard time after
  // it, so the ring side drops any value that it loaded before or during
  // the reset without the core taking it. The first value taken is then
  // one loaded after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_ack      <= 1'b1;
      cfg_accept    <= 1'b1;
      cfg_translate <= 1'b0;
      cfg_clear     <= 1'b0;
    end else begin
      ctrl_ack  <= ctrl_req_sync || !guard_done;
      cfg_clear <= ctrl_capture && ctrl_clear_held;
      if (ctrl_capture) begin
        cfg_accept    <= ctrl_accept_held;
        cfg_translate <= ctrl_translate_held;
      end
    end
  end

  wmp_sync u_sync_ctrl_ack (
    .clk      (ring_clk),
    .async_in (ctrl_ack),
    .sync_out (ctrl_ack_sync)
  );

  // ===================================================================
  // Counts
  // ===================================================================

  logic [15:0] jobs_count;
  logic [15:0] miss_count;
  logic [15:0] invalid_count;
  logic [15:0] reject_count;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      jobs_count    <= '0;
      miss_count    <= '0;
      invalid_count <= '0;
      reject_count  <= '0;
    end else begin
      if (ev_job_done) begin
        jobs_count <= jobs_count + 1'b1;
      end
      if (ev_miss && miss_count != 16'hffff) begin
        miss_count <= miss_count + 1'b1;
      end
      if (ev_invalid && invalid_count != 16'hffff) begin
        invalid_count <= invalid_count + 1'b1;
      end
      if (ev_reject && reject_count != 16'hffff) begin
        reject_count <= reject_count + 1'b1;
      end
    end
  end

  // ===================================================================
  // Status handshake, core side
  // ===================================================================

  logic        stat_req;
  logic        stat_ack;
  logic        stat_ack_sync;
  logic        stat_load;
  logic        busy_held;
  logic [1:0]  set_full_held;
  logic [15:0] jobs_held;
  logic [15:0] miss_held;
  logic [15:0] invalid_held;
  logic [15:0] reject_held;

  assign guard_done = (guard_count == 6'(GUARD_CYCLES));
  assign stat_load  = !stat_req && !stat_ack_sync && guard_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
    end else if (stat_load) begin
      stat_req <= 1'b1;
    end else if (stat_ack_sync) begin
      stat_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && stat_load) begin
      busy_held     <= core_busy;
      set_full_held <= set_full;
      jobs_held     <= jobs_count;
      miss_held     <= miss_count;
      invalid_held  <= invalid_count;
      reject_held   <= reject_count;
    end
  end

  wmp_sync u_sync_stat_ack (
    .clk      (clk),
    .async_in (stat_ack),
    .sync_out (stat_ack_sync)
  );

  // ===================================================================
  // Status handshake, ring side
  // ===================================================================

  // The receiver is reset by the core reset seen in the ring domain, not
  // by the ring reset, so the copies stay fresh through a ring reset and
  // read as zero while the core is held in reset.
  logic        core_ready;
  logic        stat_req_sync;
  logic        stat_capture;
  logic        busy_copy;
  logic [1:0]  set_full_copy;
  logic [15:0] jobs_copy;
  logic [15:0] miss_copy;
  logic [15:0] invalid_copy;
  logic [15:0] reject_copy;

  wmp_sync u_sync_core_ready (
    .clk      (ring_clk),
    .async_in (rst_n),
    .sync_out (core_ready)
  );

  wmp_sync u_sync_stat_req (
    .clk      (ring_clk),
    .async_in (stat_req),
    .sync_out (stat_req_sync)
  );

  assign stat_capture = stat_req_sync && !stat_ack;

  always_ff @(posedge ring_clk) begin
    if (!core_ready) begin
      stat_ack      <= 1'b0;
      busy_copy     <= 1'b0;
      set_full_copy <= '0;
      jobs_copy     <= '0;
      miss_copy     <= '0;
      invalid_copy  <= '0;
      reject_copy   <= '0;
    end else begin
      stat_ack <= stat_req_sync;
      if (stat_capture) begin
        busy_copy     <= busy_held;
        set_full_copy <= set_full_held;
        jobs_copy     <= jobs_held;
        miss_copy     <= miss_held;
        invalid_copy  <= invalid_held;
        reject_copy   <= reject_held;
      end
    end
  end

  // ===================================================================
  // Read data
  // ===================================================================

  logic [15:0]     read_data;
  logic [15:0]     read_value;
  logic [3:0][7:0] read_addr;

  // Each nibble of the read data has its own copy of the address
  for (genvar copy = 0; copy < 4; copy++) begin : g_read_addr
    wmp_copy_reg #(
      .WIDTH (8)
    ) u_read_addr (
      .clk    (ring_clk),
      .rst_n  (1'b1),
      .enable (is_header),
      .d      (in_data[7:0]),
      .q      (read_addr[copy])
    );
  end

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      ADDR_ID:       return BLOCK_ID;
      ADDR_CONTROL:  return {13'd0, control_translate, 1'b0, control_accept};
      ADDR_STATUS:   return {12'd0, set_full_copy, busy_copy, core_ready};
      ADDR_JOBS:     return jobs_copy;
      ADDR_MISSES:   return miss_copy;
      ADDR_INVALIDS: return invalid_copy;
      ADDR_REJECTS:  return reject_copy;
      default:       return '0;
    endcase
  endfunction

  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      read_value               = register_value(read_addr[nibble]);
      read_data[4*nibble +: 4] = read_value[4*nibble +: 4];
    end
  end

  // ===================================================================
  // Ring output stage
  // ===================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header && hops == 7'd0) begin
      ring_out_data <= {in_data[15], HOPS_SERVED, in_data[7:0]};
    end else if (is_header && hops != HOPS_SERVED) begin
      ring_out_data <= {in_data[15], hops - 7'd1, in_data[7:0]};
    end else if (in_valid && expect_data && serve && !serve_write) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
