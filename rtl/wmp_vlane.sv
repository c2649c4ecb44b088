// =====================================================================
// wmp_vlane.sv  8-tap vertical warp filter lane
// =====================================================================

module wmp_vlane #(
  parameter int LANE  = 0,
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 phase_enable,
  input  logic                 term_clk,
  input  logic                 prepare,
  input  logic                 run,
  input  logic          [15:0] position,
  input  logic signed   [15:0] column_term,
  input  logic signed   [15:0] row_term,
  input  logic    [7:0][15:0]  intermediates,
  input  logic                 compound,
  output logic          [15:0] sample
);

  localparam int WIDTH        = 24;
  localparam int PRODUCTS     = 26;
  localparam int OPERANDS     = PRODUCTS + 2;
  localparam int FIRST_LEVELS = 3;

  // Radix-4 digits of each tap position, set by the tap ranges
  function automatic int digits(input int tap);
    if (tap == 0 || tap == 7)
      return 2;
    if (tap == 1 || tap == 6)
      return 3;
    return 4;
  endfunction

  function automatic int reduced(input int count, input int levels);
    int result_count;
    result_count = count;
    for (int level = 0; level < levels; level++)
      result_count = (result_count / 3) * 2 + result_count % 3;
    return result_count;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while (reduced(count, levels) > 2)
      levels++;
    return levels;
  endfunction

  function automatic int first_product(input int tap);
    int index;
    index = 0;
    for (int earlier = 0; earlier < tap; earlier++)
      index += digits(earlier);
    return index;
  endfunction

  // Sign offsets of every product, plus the rounding of one output format
  function automatic logic [WIDTH-1:0] tree_bias(input logic [WIDTH-1:0] rounding);
    logic [WIDTH-1:0] total;
    total = rounding;
    for (int tap = 0; tap < 8; tap++)
      for (int index = 0; index < digits(tap); index++)
        total -= WIDTH'(65536) << (2 * index);
    return total;
  endfunction

  // The compound offset of 24576 is added before the shift by 7
  localparam int               LEVELS        = tree_levels(OPERANDS);
  localparam logic [WIDTH-1:0] BIAS_FINAL    = tree_bias(WIDTH'(1024));
  localparam logic [WIDTH-1:0] BIAS_COMPOUND = tree_bias(WIDTH'(64 + 24576 * 128));

  logic                  lane_clock;
  logic                  phase_clock;
  logic           [12:0] offset_high;
  logic           [15:0] offset_low;
  logic [7:0][3:0][2:0]  digit;
  logic            [8:0] negations;
  logic   [7:0][15:0]    selected;
  logic                  compound_selected;
  logic                  compound_products;
  logic                  compound_rows;
  logic      [WIDTH-1:0] leaf [OPERANDS];
  logic      [WIDTH-1:2] sum_row;
  logic      [WIDTH-1:2] carry_row;
  logic      [WIDTH-1:2] sum;
  logic           [15:0] sample_next;

  wmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  // Phase and coefficient gate
  wmp_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  wmp_phase #(
    .LANE       (LANE),
    .STRIDE     (LANES),
    .ROW_ORIGIN (4)
  ) u_phase (
    .clk         (lane_clock),
    .phase_clk   (phase_clock),
    .term_clk    (term_clk),
    .prepare     (prepare),
    .run         (run),
    .position    (position),
    .column_term (column_term),
    .row_term    (row_term),
    .offset_high (offset_high),
    .offset_low  (offset_low)
  );

  wmp_coef u_coef (
    .clk         (phase_clock),
    .offset_high (offset_high),
    .offset_low  (offset_low),
    .digit       (digit),
    .negations   (negations)
  );

  // Tap select register
  always_ff @(posedge lane_clock) begin
    selected          <= intermediates;
    compound_selected <= compound;
    compound_products <= compound_selected;
    compound_rows     <= compound_products;
  end

  // Radix-4 products of the intermediates, offset to be positive
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    for (genvar index = 0; index < digits(tap); index++) begin : g_digit
      logic        negative;
      logic [16:0] magnitude;
      logic [16:0] product;

      assign negative  = digit[tap][index][2];
      assign magnitude = ({17{digit[tap][index][1]}} & {selected[tap][15], selected[tap]})
                       | ({17{digit[tap][index][0]}} & {selected[tap], 1'b0});
      assign product   = magnitude ^ {17{negative}};

      assign leaf[first_product(tap) + index] = WIDTH'({~product[16], product[15:0]}) << (2 * index);
    end
  end

  assign leaf[PRODUCTS]     = WIDTH'(negations);
  assign leaf[PRODUCTS + 1] = compound_selected ? BIAS_COMPOUND : BIAS_FINAL;

  // Carry-save tree, registered after the first levels
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int ABOVE  = reduced(OPERANDS, level - 1);
    localparam int COUNT  = reduced(OPERANDS, level);
    localparam int GROUPS = ABOVE / 3;

    logic [WIDTH-1:0] above [ABOVE];
    logic [WIDTH-1:0] node [COUNT];
    logic [WIDTH-1:0] row [COUNT];

    for (genvar index = 0; index < ABOVE; index++) begin : g_above
      if (level == 1) begin : g_leaf
        assign above[index] = leaf[index];
      end else begin : g_inner
        assign above[index] = g_level[level-1].row[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = above[3*group];
      assign second = above[3*group+1];
      assign third  = above[3*group+2];

      assign node[2*group]   = first ^ second ^ third;
      assign node[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
      assign node[2*GROUPS+rest] = above[3*GROUPS+rest];
    end

    // The bias leaf passes the first levels as the last row. Its register
    // would hold a copy of compound_products and constant bits, so the
    // row is formed again from that flag.
    if (level == FIRST_LEVELS) begin : g_register
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        if (index == COUNT - 1) begin : g_bias
          assign row[index] = compound_products ? BIAS_COMPOUND : BIAS_FINAL;
        end else begin : g_hold
          always_ff @(posedge lane_clock) begin
            row[index] <= node[index];
          end
        end
      end
    end else begin : g_wire
      for (genvar index = 0; index < COUNT; index++) begin : g_pass
        assign row[index] = node[index];
      end
    end
  end

  // Last level registered without its two low bits. Only one row above
  // it has a live bit 0, so its carry row ends in two zeros and the low
  // bits of the other row reach only sum bits that Round2 drops.
  always_ff @(posedge lane_clock) begin
    sum_row   <= g_level[LEVELS].row[0][WIDTH-1:2];
    carry_row <= g_level[LEVELS].row[1][WIDTH-1:2];
  end

  // Final add, Round2 and Clip1 or compound offset
  assign sum = sum_row + carry_row;

  always_comb begin
    if (compound_rows)
      sample_next = sum[22:7];
    else if (sum[23])
      sample_next = 16'd0;
    else if (sum[22:21] != 2'b00)
      sample_next = 16'd1023;
    else
      sample_next = {6'd0, sum[20:11]};
  end

  always_ff @(posedge lane_clock) begin
    sample <= sample_next;
  end

  logic unused_bits;
  assign unused_bits = ^sum[6:2];

endmodule
