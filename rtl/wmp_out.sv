// =====================================================================
// wmp_out.sv  beat packing, output FIFO and prediction port
// =====================================================================

module wmp_out #(
  parameter int H_LANES       = 2,
  parameter int RESETS        = 1,
  parameter int STATUS_COPIES = 1
) (
  input  logic                      clk,
  input  logic [RESETS-1:0]         rst_n,
  input  logic                      scan_en,

  input  logic                      px_valid,
  input  logic [16*(H_LANES/2)-1:0] px_data,
  input  logic                      px_first,
  input  logic [STATUS_COPIES-1:0]  px_status,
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

  localparam int LANES        = H_LANES / 2;
  localparam int BEAT_CYCLES  = 4 / LANES;
  localparam int SLOT_CYCLES  = 64 / LANES;
  localparam int CYCLE_BITS   = $clog2(SLOT_CYCLES);
  localparam int PHASE_BITS   = (BEAT_CYCLES > 1) ? $clog2(BEAT_CYCLES) : 1;
  localparam int PACK_BITS    = 16 * (4 - LANES);
  localparam int DEPTH        = 16 * H_LANES;
  localparam int HALF         = DEPTH / 2;
  localparam int PTR_BITS     = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 66;
  localparam int ST_DEPTH     = 4;
  localparam int ST_PARTS     = 16;
  localparam int ST_WIDTH     = 64 / ST_PARTS;
  localparam int READ_PARTS   = 4;
  localparam int STATUS_PARTS = 16;

  // Reset copy of each register group: slot and status queue, FIFO
  // pointers and events, two halves of the read pointer
  localparam int GROUPS       = 4;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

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
    if (!group_reset_n[0]) begin
      slot_cycle <= '0;
      partial    <= 1'b0;
    end else if (px_valid) begin
      slot_cycle <= cycle_index + 1'b1;
      partial    <= !px_status[0] && !beat_end;
    end
  end

  // ===================================================================
  // Beat packing
  // ===================================================================

  logic [PACK_BITS-1:0] pack;
  logic [63:0]          packed_beat;

  always_ff @(posedge clk) begin
    for (int p = 0; p < BEAT_CYCLES - 1; p++) begin
      if (px_valid && !px_status[0] && phase == PHASE_BITS'(p)) begin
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

  assign st_pop = px_valid && px_first && px_status[0];

  // One gate per status entry, as for the FIFO entries
  for (genvar i = 0; i < ST_DEPTH; i++) begin : g_st_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] stored;

    assign entry_enable = st_push && (st_write_ptr == 2'(i));

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= st_word;
    end

    assign st_entry[i] = stored;
  end

  logic [1:0]   st_read_next;

  always_comb begin
    st_read_next = st_read_ptr;
    if (!group_reset_n[0]) begin
      st_read_next = '0;
    end else if (st_pop) begin
      st_read_next = st_read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    st_read_ptr <= st_read_next;
    if (!group_reset_n[0]) begin
      st_write_ptr <= '0;
      st_count     <= '0;
    end else begin
      if (st_push) begin
        st_write_ptr <= st_write_ptr + 1'b1;
      end
      st_count <= st_count + {2'b00, st_push} - {2'b00, st_pop};
    end
  end

  // Each part of the head word has its own copy of the read pointer,
  // loaded with its next value including the reset
  for (genvar part = 0; part < ST_PARTS; part++) begin : g_st_part
    logic [1:0] read_select;

    wmp_copy_reg #(
      .WIDTH      (2),
      .USE_ENABLE (1'b0)
    ) u_st_read_ptr (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (st_read_next),
      .q      (read_select)
    );

    assign st_head[ST_WIDTH*part +: ST_WIDTH] = st_entry[read_select][ST_WIDTH*part +: ST_WIDTH];
  end

  // ===================================================================
  // FIFO write
  // ===================================================================

  logic                  fifo_write;
  logic [ENTRY_BITS-2:0] write_entry;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   write_next;

  logic [ENTRY_BITS-2:0] status_entry;
  logic [ENTRY_BITS-2:0] beat_entry;

  assign fifo_write   = px_valid && (px_status[0] ? px_first : beat_end);
  assign status_entry = {1'b1, st_head};
  assign beat_entry   = {px_job_last && slot_end, packed_beat};

  // Each part of the entry below the status flag takes its own copy of
  // px_status
  for (genvar part = 0; part < STATUS_PARTS; part++) begin : g_status_part
    localparam int LOW   = part * (ENTRY_BITS - 1) / STATUS_PARTS;
    localparam int WIDTH = (part + 1) * (ENTRY_BITS - 1) / STATUS_PARTS - LOW;

    assign write_entry[LOW +: WIDTH] = px_status[(part + 1) % STATUS_COPIES] ? status_entry[LOW +: WIDTH]
                                                                             : beat_entry[LOW +: WIDTH];
  end

  // Each half of the entries decodes its own copy of the write pointer,
  // loaded with its next value including the reset. One pointer for all
  // 32 gate enables put 30 loads on write_ptr[1] (fanout check of run
  // R17).
  logic [1:0][PTR_BITS-1:0] write_select;

  for (genvar half = 0; half < 2; half++) begin : g_write_half
    wmp_copy_reg #(
      .WIDTH      (PTR_BITS),
      .USE_ENABLE (1'b0)
    ) u_write_ptr (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (write_next),
      .q      (write_select[half])
    );
  end

  // One gate per entry, so an entry is clocked only when it is written
  // and the storage needs no load multiplexer.
  logic [ENTRY_BITS-1:0] fifo_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_enable = fifo_write && (write_select[i / HALF] == PTR_BITS'(i));

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The status flag is px_status itself, so each half of the entries
    // takes its own copy
    always_ff @(posedge entry_clk) begin
      stored <= {px_status[(STATUS_PARTS + 1 + i / HALF) % STATUS_COPIES], write_entry};
    end

    assign fifo_entry[i] = stored;
  end

  // ===================================================================
  // FIFO pointers
  // ===================================================================

  logic [PTR_BITS:0] fifo_count;
  logic              fifo_read;
  logic              transfer;

  assign transfer  = pred_valid && pred_ready;
  assign fifo_read = (fifo_count != '0) && (!pred_valid || pred_ready);

  always_comb begin
    write_next = write_ptr;
    if (!group_reset_n[1]) begin
      write_next = '0;
    end else if (fifo_write) begin
      write_next = write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_ptr <= write_next;
    if (!group_reset_n[1]) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {{PTR_BITS{1'b0}}, fifo_write} - {{PTR_BITS{1'b0}}, fifo_read};
    end
  end

  // ===================================================================
  // Output register
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      pred_valid <= 1'b0;
    end else if (fifo_read) begin
      pred_valid <= 1'b1;
    end else if (pred_ready) begin
      pred_valid <= 1'b0;
    end
  end

  // One-hot read pointer. The copies are loaded with its next value
  // including the reset, so that the reset drives one gate a bit.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_select_next;

  always_comb begin
    read_select_next = read_select;
    if (fifo_read) begin
      read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
    if (!group_reset_n[2]) begin
      read_select_next[HALF-1:0] = HALF'(1);
    end
    if (!group_reset_n[3]) begin
      read_select_next[DEPTH-1:HALF] = '0;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= read_select_next;
  end

  // Each part of the read multiplexer has its own copy of the pointer, so
  // that a pointer bit drives one AND-OR input per entry bit
  logic [ENTRY_BITS-1:0] read_entry;

  for (genvar part = 0; part < READ_PARTS; part++) begin : g_read_part
    localparam int LOW   = part * ENTRY_BITS / READ_PARTS;
    localparam int WIDTH = (part + 1) * ENTRY_BITS / READ_PARTS - LOW;

    logic [DEPTH-1:0] part_select;
    logic [WIDTH-1:0] part_entry;

    wmp_copy_reg #(
      .WIDTH      (DEPTH),
      .USE_ENABLE (1'b0)
    ) u_read_select (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (read_select_next),
      .q      (part_select)
    );

    always_comb begin
      part_entry = '0;
      for (int i = 0; i < DEPTH; i++) begin
        part_entry = part_entry | (fifo_entry[i][LOW +: WIDTH] & {WIDTH{part_select[i]}});
      end
    end

    assign read_entry[LOW +: WIDTH] = part_entry;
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
    if (!group_reset_n[1]) begin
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
