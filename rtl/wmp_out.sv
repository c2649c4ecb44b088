// =====================================================================
// wmp_out.sv  beat packing, output FIFO and prediction port
// =====================================================================

module wmp_out #(
  parameter int H_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      px_valid,
  input  logic [16*(H_LANES/2)-1:0] px_data,
  input  logic                      px_first,
  input  logic                      px_status,
  input  logic                      px_job_last,

  input  logic                      st_push,
  input  logic [63:0]               st_word,

  output logic                      pred_valid,
  output logic [63:0]               pred_data,
  output logic                      pred_last,
  output logic                      pred_invalid,
  input  logic                      pred_ready,

  output logic                      beat_taken,
  output logic                      ev_job_done,
  output logic                      ev_miss,
  output logic                      ev_invalid,
  output logic                      ev_reject,
  output logic                      out_busy
);

  localparam int LANES       = H_LANES / 2;
  localparam int BEAT_CYCLES = 4 / LANES;
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int CYCLE_BITS  = $clog2(SLOT_CYCLES);
  localparam int PHASE_BITS  = (BEAT_CYCLES > 1) ? $clog2(BEAT_CYCLES) : 1;
  localparam int PACK_BITS   = 16 * (4 - LANES);
  localparam int DEPTH       = 32;
  localparam int PTR_BITS    = 5;
  localparam int ENTRY_BITS  = 66;
  localparam int ST_DEPTH    = 4;
  localparam int ST_PARTS    = 16;
  localparam int ST_WIDTH    = 64 / ST_PARTS;
  localparam int READ_PARTS  = 3;
  localparam int READ_WIDTH  = ENTRY_BITS / READ_PARTS;

  // ===================================================================
  // Slot position
  // ===================================================================

  logic [CYCLE_BITS-1:0] slot_cycle;
  logic [CYCLE_BITS-1:0] cycle_index;
  logic [PHASE_BITS-1:0] phase;
  logic                  beat_end;
  logic                  slot_end;
  logic                  partial;

  assign cycle_index = px_first ? '0 : slot_cycle;

  if (BEAT_CYCLES > 1) begin : g_phase
    assign phase = cycle_index[PHASE_BITS-1:0];
  end else begin : g_no_phase
    assign phase = '0;
  end

  assign beat_end = (phase == PHASE_BITS'(BEAT_CYCLES - 1));
  assign slot_end = (cycle_index == CYCLE_BITS'(SLOT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      partial    <= 1'b0;
    end else if (px_valid) begin
      slot_cycle <= cycle_index + 1'b1;
      partial    <= !px_status && !beat_end;
    end
  end

  // ===================================================================
  // Beat packing
  // ===================================================================

  logic [PACK_BITS-1:0] pack;
  logic [63:0]          packed_beat;

  always_ff @(posedge clk) begin
    for (int p = 0; p < BEAT_CYCLES - 1; p++) begin
      if (px_valid && !px_status && phase == PHASE_BITS'(p)) begin
        pack[p*16*LANES +: 16*LANES] <= px_data;
      end
    end
  end

  assign packed_beat = {px_data, pack};

  // ===================================================================
  // Status queue
  // ===================================================================

  logic [63:0]  st_entry [ST_DEPTH];
  logic [1:0]   st_write_ptr;
  logic [1:0]   st_read_ptr;
  logic [2:0]   st_count;
  logic         st_pop;
  logic [63:0]  st_head;

  assign st_pop = px_valid && px_first && px_status;

  always_ff @(posedge clk) begin
    if (st_push) begin
      st_entry[st_write_ptr] <= st_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_write_ptr <= '0;
      st_read_ptr  <= '0;
      st_count     <= '0;
    end else begin
      if (st_push) begin
        st_write_ptr <= st_write_ptr + 1'b1;
      end
      if (st_pop) begin
        st_read_ptr <= st_read_ptr + 1'b1;
      end
      st_count <= st_count + {2'b00, st_push} - {2'b00, st_pop};
    end
  end

  // Each part of the head word has its own copy of the read pointer
  for (genvar part = 0; part < ST_PARTS; part++) begin : g_st_part
    logic [1:0] read_select;

    wmp_copy_reg #(
      .WIDTH (2),
      .RESET (1'b1)
    ) u_st_read_ptr (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (st_pop),
      .d      (st_read_ptr + 1'b1),
      .q      (read_select)
    );

    assign st_head[ST_WIDTH*part +: ST_WIDTH] = st_entry[read_select][ST_WIDTH*part +: ST_WIDTH];
  end

  // ===================================================================
  // FIFO write
  // ===================================================================

  logic                  fifo_write;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [PTR_BITS-1:0]   write_ptr;

  assign fifo_write = px_valid && (px_status ? px_first : beat_end);

  always_comb begin
    if (px_status) begin
      write_entry = {1'b1, 1'b1, st_head};
    end else begin
      write_entry = {1'b0, px_job_last && slot_end, packed_beat};
    end
  end

  // One gate per entry, so an entry is clocked only when it is written
  // and the storage needs no load multiplexer.
  logic [ENTRY_BITS-1:0] fifo_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_enable = fifo_write && (write_ptr == PTR_BITS'(i));

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign fifo_entry[i] = stored;
  end

  // ===================================================================
  // FIFO pointers
  // ===================================================================

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   fifo_count;
  logic                fifo_read;
  logic                transfer;

  assign transfer  = pred_valid && pred_ready;
  assign fifo_read = (fifo_count != '0) && (!pred_valid || pred_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + {{PTR_BITS{1'b0}}, fifo_write} - {{PTR_BITS{1'b0}}, fifo_read};
    end
  end

  // ===================================================================
  // Output register
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else if (fifo_read) begin
      pred_valid <= 1'b1;
    end else if (pred_ready) begin
      pred_valid <= 1'b0;
    end
  end

  // Each part of the read multiplexer has its own copy of read_ptr
  logic [ENTRY_BITS-1:0] read_entry;

  for (genvar part = 0; part < READ_PARTS; part++) begin : g_read_part
    logic [PTR_BITS-1:0] read_select;

    wmp_copy_reg #(
      .WIDTH (PTR_BITS),
      .RESET (1'b1)
    ) u_read_ptr (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (fifo_read),
      .d      (read_ptr + 1'b1),
      .q      (read_select)
    );

    assign read_entry[READ_WIDTH*part +: READ_WIDTH] = fifo_entry[read_select][READ_WIDTH*part +: READ_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      {pred_invalid, pred_last, pred_data} <= read_entry;
    end
  end

  // ===================================================================
  // Credit and event pulses
  // ===================================================================

  logic [3:0] reason;

  assign reason = pred_data[3:0];

  // Registered one cycle after the transfer to keep pred_ready off the
  // credit and count paths. A late credit is always safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken  <= 1'b0;
      ev_job_done <= 1'b0;
      ev_miss     <= 1'b0;
      ev_invalid  <= 1'b0;
      ev_reject   <= 1'b0;
    end else begin
      beat_taken  <= transfer;
      ev_job_done <= transfer && pred_last;
      ev_miss     <= transfer && pred_invalid && (reason == 4'd3);
      ev_invalid  <= transfer && pred_invalid && (reason == 4'd1 || reason == 4'd2);
      ev_reject   <= transfer && pred_invalid && (reason == 4'd4 || reason == 4'd5);
    end
  end

  // ===================================================================
  // Busy
  // ===================================================================

  assign out_busy = (fifo_count != '0) || pred_valid || (st_count != '0) || partial;

endmodule
