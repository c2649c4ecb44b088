// =====================================================================
// wmp_refwin.sv  reference window fill, sets and SRAM banks
// =====================================================================

module wmp_refwin #(
  parameter int LANES  = 2,
  parameter int RESETS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [RESETS-1:0]      rst_n,
  input  logic                   fill_valid,
  input  logic [127:0]           fill_data,
  output logic                   fill_ready,
  output logic [1:0]             set_full,
  input  logic                   start,
  input  logic                   status,
  input  logic                   job_last,
  input  logic                   set,
  input  logic [6:0]             x,
  input  logic [5:0]             y,
  output logic [1:0][3:0][63:0]  read_data,
  output logic [1:0]             read_request,
  output logic [1:0]             read_rotate,
  output logic [2:0]             read_field
);

  localparam int ROW_CYCLES = 8 / LANES;

  // Reset copy of each register group: fill side, read sequence, SRAM
  // enables
  localparam int GROUPS     = 3;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_reset
    assign group_reset_n[group] = rst_n[group % RESETS];
  end

  // ===================================================================
  // Fill side
  // ===================================================================

  logic        fill_set;
  logic [5:0]  fill_row;
  logic [2:0]  fill_beat;
  logic [1:0]  set_taken;
  logic        transfer;
  logic        window_done;

  logic        write_valid;
  logic        write_end;
  logic        write_set;
  logic        write_odd;
  logic [7:0]  write_address;
  logic [119:0] write_samples;

  logic        end_valid;
  logic        end_set;

  logic [1:0]  released;
  logic [1:0]  taken_next;

  assign transfer    = fill_valid & fill_ready;
  assign window_done = transfer & fill_data[121];

  // Beat position. fill_valid and the marker bits come late, so they
  // only gate the load and clear the value; the increments come from
  // the registers alone. Each position register is a copy register,
  // whose module boundary keeps synthesis from moving the load
  // multiplexer in front of the increment.
  logic [5:0] row_increment;
  logic [2:0] beat_increment;

  assign row_increment  = fill_row + 6'd1;
  assign beat_increment = fill_beat + 3'd1;

  wmp_copy_reg #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_fill_set (
    .clk    (clk),
    .rst_n  (group_reset_n[0]),
    .enable (window_done),
    .d      (~fill_set),
    .q      (fill_set)
  );

  wmp_copy_reg #(
    .WIDTH (6),
    .RESET (1'b1)
  ) u_fill_row (
    .clk    (clk),
    .rst_n  (group_reset_n[0]),
    .enable (transfer & (fill_data[121] | fill_data[120])),
    .d      ({6{~fill_data[121]}} & row_increment),
    .q      (fill_row)
  );

  wmp_copy_reg #(
    .WIDTH (3),
    .RESET (1'b1)
  ) u_fill_beat (
    .clk    (clk),
    .rst_n  (group_reset_n[0]),
    .enable (transfer),
    .d      ({3{~(fill_data[121] | fill_data[120])}} & beat_increment),
    .q      (fill_beat)
  );

  // Beat register: word columns 2b and 2b+1 at address 4y + b/2
  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      write_valid <= 1'b0;
      write_end   <= 1'b0;
    end else begin
      write_valid <= transfer;
      write_end   <= window_done;
    end
  end

  always_ff @(posedge clk) begin
    write_set     <= fill_set;
    write_odd     <= fill_beat[0];
    write_address <= {fill_row, 2'b00} + {6'd0, fill_beat[2:1]};
  end

  // The samples are read only at the end of a write_valid cycle, so they
  // are loaded only at a transfer. Each group of 30 samples bits has its
  // own gate and its own copy of fill_ready, so that fill_valid reaches
  // each enable through one AND gate: the gates sit early in the clock
  // tree, which leaves the port less time than any other path.
  localparam int SAMPLE_GROUPS = 4;
  localparam int GROUP_BITS    = 120 / SAMPLE_GROUPS;

  logic                     ready_next;
  logic [SAMPLE_GROUPS-1:0] ready_copy;
  logic [SAMPLE_GROUPS-1:0] samples_clock;

  for (genvar group = 0; group < SAMPLE_GROUPS; group++) begin : g_samples
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_ready (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (ready_next),
      .q      (ready_copy[group])
    );

    wmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & ready_copy[group]),
      .test_enable (scan_en),
      .gated_clk   (samples_clock[group])
    );

    always_ff @(posedge samples_clock[group]) begin
      write_samples[GROUP_BITS*group +: GROUP_BITS] <= fill_data[GROUP_BITS*group +: GROUP_BITS];
    end
  end

  // Set state. A set is taken from its win_end beat until its release,
  // so fill_ready already drops while that beat is still in flight.
  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      end_valid <= 1'b0;
      end_set   <= 1'b0;
    end else begin
      end_valid <= write_valid & write_end;
      end_set   <= write_set;
    end
  end

  always_comb begin
    taken_next = set_taken & ~released;
    if (window_done)
      taken_next[fill_set] = 1'b1;
  end

  // fill_ready and its copies take the same next value, reset included.
  // The end of a window selects between two values formed from the
  // registers, so that fill_valid passes only the final selection.
  logic ready_after_end;
  logic ready_otherwise;

  assign ready_after_end = ~(set_taken[~fill_set] & ~released[~fill_set]);
  assign ready_otherwise = ~(set_taken[fill_set] & ~released[fill_set]);
  assign ready_next      = group_reset_n[0] & (window_done ? ready_after_end : ready_otherwise);

  always_ff @(posedge clk) begin
    fill_ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[0]) begin
      set_taken  <= '0;
      set_full   <= '0;
    end else begin
      set_taken  <= taken_next;
      for (int index = 0; index < 2; index++) begin
        if (released[index])
          set_full[index] <= 1'b0;
        else if (end_valid && end_set == 1'(index))
          set_full[index] <= 1'b1;
      end
    end
  end

  // ===================================================================
  // Read side
  // ===================================================================

  logic        read_setup;
  logic        read_setup_next;
  logic [2:0]  setup_copy;
  logic [6:0]  slot_x;
  logic [6:0]  slot_x_field;
  logic [3:1][6:0] slot_x_term;
  logic [5:0]  slot_y;
  logic        slot_set;
  logic        slot_last;
  logic [4:0]  column_word;
  logic [3:0][2:0] column_offset;
  logic        read_active;
  logic [1:0]  read_phase;
  logic [3:0]  read_count;
  logic [5:0]  read_row;
  logic        read_issue;
  logic        release_pending;
  logic        status_release;

  // x / 6 as (x * 43) >> 8, exact for every 7-bit x. The divider that
  // synthesis builds for / 6 put up to 27 loads on one bit. Each term of
  // 43 = 1 + 2 + 8 + 32 reads its own copy of the column, so that
  // synthesis keeps the adder instead of folding it into one function of
  // seven inputs.
  function automatic logic [4:0] sixth(input logic [3:0][6:0] value);
    logic [12:0] product;
    product = 13'(value[0])
            + (13'(value[1]) << 1)
            + (13'(value[2]) << 3)
            + (13'(value[3]) << 5);
    return product[12:8];
  endfunction

  assign column_word = sixth({slot_x_term, slot_x});

  always_ff @(posedge clk) begin
    if (start && !status) begin
      slot_x    <= x;
      slot_y    <= y;
      slot_set  <= set;
      slot_last <= job_last;
    end
  end

  // The field select takes its own copy of the slot column
  wmp_copy_reg #(
    .WIDTH (7)
  ) u_slot_x_field (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (start && !status),
    .d      (x),
    .q      (slot_x_field)
  );

  // Copies of the slot column for the terms of 2, 8 and 32. With every
  // term on one copy, slot_x[5] drove 31 loads (fanout check of run R17).
  for (genvar term = 1; term < 4; term++) begin : g_slot_x_term
    wmp_copy_reg #(
      .WIDTH (7)
    ) u_slot_x (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (start && !status),
      .d      (x),
      .q      (slot_x_term[term])
    );
  end

  // read_setup copies for the rotate and field, and for two pairs of
  // banks, loaded with its next value including the reset
  assign read_setup_next = group_reset_n[1] & start & ~status;

  for (genvar copy = 0; copy < 3; copy++) begin : g_setup_copy
    wmp_copy_reg #(
      .USE_ENABLE (1'b0)
    ) u_read_setup (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (read_setup_next),
      .q      (setup_copy[copy])
    );
  end

  // Bank k reads word column c0 + ((k - c0) mod 4)
  always_ff @(posedge clk) begin
    if (setup_copy[0]) begin
      read_rotate <= column_word[1:0];
      read_field  <= 3'(slot_x_field % 7'd6);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      if (setup_copy[1 + bank / 2])
        column_offset[bank] <= {1'b0, column_word[3:2]}
                             + {2'd0, (2'(bank) < column_word[1:0])};
  end

  // Row sequence, one row every ROW_CYCLES cycles
  assign read_issue = read_active && (read_phase == 2'd0);

  always_ff @(posedge clk) begin
    if (!group_reset_n[1]) begin
      read_setup      <= 1'b0;
      read_active     <= 1'b0;
      read_phase      <= '0;
      read_count      <= '0;
      release_pending <= 1'b0;
    end else begin
      read_setup      <= read_setup_next;
      release_pending <= read_issue && (read_count == 4'd14) && slot_last;
      if (read_setup) begin
        read_active <= 1'b1;
        read_phase  <= '0;
        read_count  <= '0;
      end else if (read_active) begin
        read_phase <= (read_phase == 2'(ROW_CYCLES - 1)) ? 2'd0 : read_phase + 2'd1;
        if (read_issue) begin
          read_count <= read_count + 4'd1;
          if (read_count == 4'd14)
            read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_setup)
      read_row <= slot_y;
    else if (read_issue)
      read_row <= read_row + 6'd1;
  end

  // Releases: after the last row read, or at once for a status slot
  assign status_release = start & status & job_last;

  always_comb begin
    released = '0;
    if (status_release)
      released[set] = 1'b1;
    if (release_pending)
      released[slot_set] = 1'b1;
  end

  // ===================================================================
  // SRAM ports
  // ===================================================================

  logic [3:0][59:0] bank_data;
  logic [3:0][7:0]  read_address;

  // An SRAM writes its bank data only at the edge after a write_valid
  // cycle, so the bank data is loaded only at the end of such a cycle.
  logic bank_data_clock;

  wmp_clock_gate u_bank_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_data_clock)
  );

  // Write data and read addresses, shared by the two sets of a bank pair
  for (genvar bank = 0; bank < 4; bank++) begin : g_pair
    always_ff @(posedge bank_data_clock) begin
      bank_data[bank] <= write_samples[60*(bank%2) +: 60];
    end

    assign read_address[bank] = {read_row, 2'b00} + {5'd0, column_offset[bank]};
  end

  // A set is never read and written at once, so one address register serves both
  for (genvar index = 0; index < 2; index++) begin : g_set
    logic fill_hit;
    logic read_hit;

    assign fill_hit = write_valid && (write_set == 1'(index));
    assign read_hit = read_issue && (slot_set == 1'(index));

    always_ff @(posedge clk) begin
      if (!group_reset_n[1])
        read_request[index] <= 1'b0;
      else
        read_request[index] <= read_hit;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic       enable;
      logic       write;
      logic [7:0] address;

      always_ff @(posedge clk) begin
        if (!group_reset_n[2]) begin
          enable <= 1'b0;
          write  <= 1'b0;
        end else begin
          enable <= (fill_hit && (write_odd == 1'(bank / 2))) || read_hit;
          write  <= fill_hit && (write_odd == 1'(bank / 2));
        end
      end

      always_ff @(posedge clk) begin
        address <= fill_hit ? write_address : read_address[bank];
      end

      // The SRAM draws its clock energy on every edge, enabled or not.
      // Its gate passes only the edges of an access.
      logic sram_clock;

      wmp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (sram_clock)
      );

      wmp_sram u_sram (
        .clk        (sram_clock),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data ({4'd0, bank_data[bank]}),
        .read_data  (read_data[index][bank])
      );
    end
  end

  logic unused_bits;
  assign unused_bits = ^{fill_data[127:122], column_word[4]};

endmodule
