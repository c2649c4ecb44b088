// =====================================================================
// wmp_pipe_multiplier.sv  pipelined signed multiplier
// =====================================================================

module wmp_pipe_multiplier #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 25,
  parameter int CHUNK   = 7,
  parameter int SLICE   = 5,
  parameter int COPIES  = 1,
  parameter int STAGES  = 3
) (
  input  logic                                   clk,
  input  logic                                   load,
  input  logic signed [A_WIDTH-1:0]              a,
  input  logic signed [B_WIDTH-1:0]              b,
  output logic [COPIES-1:0][A_WIDTH+B_WIDTH-1:0] product
);

  localparam int CHUNKS      = (B_WIDTH + CHUNK - 1) / CHUNK;
  localparam int SLICES      = (A_WIDTH + SLICE - 1) / SLICE;
  localparam int PAIRS       = (CHUNKS + 1) / 2;
  localparam int PART_WIDTH  = A_WIDTH + CHUNK + 1;
  localparam int PAIR_WIDTH  = PART_WIDTH + CHUNK + 1;
  localparam int WIDTH       = A_WIDTH + B_WIDTH;
  localparam int SIGN_COPIES = 5;

  localparam int TILE_WIDTH  = SLICE + CHUNK + 2;

  if (STAGES != 3 && STAGES != 4) begin : g_stages_check
    $error("wmp_pipe_multiplier: STAGES must be 3 or 4");
  end

  logic signed [PART_WIDTH-1:0] part [CHUNKS];
  logic signed [PAIR_WIDTH-1:0] pair [PAIRS];
  logic [SIGN_COPIES-1:0]       pair_sign [PAIRS];
  logic        [WIDTH-1:0]      total;

  // stage 0: operands, one copy of a for each chunk of b and one copy of
  // the chunk for each slice of a, so that every operand bit drives a
  // single tile of the product
  for (genvar k = 0; k < CHUNKS; k++) begin : g_part
    localparam int B_LOW  = k * CHUNK;
    localparam int B_BITS = (B_WIDTH - B_LOW < CHUNK) ? B_WIDTH - B_LOW : CHUNK;
    localparam bit B_TOP  = (k == CHUNKS - 1);

    logic [A_WIDTH-1:0]           a_copy;
    logic signed [PART_WIDTH-1:0] tile_product [SLICES];
    logic signed [PART_WIDTH-1:0] part_sum;

    wmp_copy_reg #(
      .WIDTH (A_WIDTH)
    ) u_a (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (load),
      .d      (a),
      .q      (a_copy)
    );

    for (genvar s = 0; s < SLICES; s++) begin : g_tile
      localparam int A_LOW  = s * SLICE;
      localparam int A_BITS = (A_WIDTH - A_LOW < SLICE) ? A_WIDTH - A_LOW : SLICE;
      localparam bit A_TOP  = (s == SLICES - 1);

      localparam int S_BITS = A_TOP ? A_BITS : A_BITS + 1;

      logic [B_BITS-1:0]            digit_copy;
      logic signed [S_BITS-1:0]     slice;
      logic signed [PART_WIDTH-1:0] slice_product;

      wmp_copy_reg #(
        .WIDTH (B_BITS)
      ) u_digit (
        .clk    (clk),
        .rst_n  (1'b1),
        .enable (load),
        .d      (b[B_LOW +: B_BITS]),
        .q      (digit_copy)
      );

      // Only the top slice and the top chunk carry a sign. The sign of the
      // top chunk subtracts the slice instead of entering the product, so
      // it drives a single row.
      assign slice = signed'(S_BITS'(a_copy[A_LOW +: A_BITS]));

      if (B_TOP) begin : g_signed_digit
        logic signed [PART_WIDTH-1:0] sign_row;

        assign sign_row = digit_copy[B_BITS-1] ? PART_WIDTH'(slice) : '0;

        if (B_BITS > 1) begin : g_digit
          logic signed [B_BITS:0] digit;

          assign digit         = signed'({2'b00, digit_copy[B_BITS-2:0]});
          assign slice_product = slice * digit - (sign_row <<< (B_BITS - 1));
        end else begin : g_sign_only
          assign slice_product = -sign_row;
        end
      end else begin : g_unsigned_digit
        logic signed [B_BITS:0] digit;

        assign digit         = signed'({1'b0, digit_copy});
        assign slice_product = slice * digit;
      end

      // With four stages, stage 1 holds the tile products. A tile enters
      // the sum with its top bit inverted and unextended, and the chunk's
      // bias takes the weight of every top bit back, so that no tile
      // register drives a sign extension across the part.
      if (STAGES == 4) begin : g_staged
        logic [TILE_WIDTH-1:0] tile;

        always_ff @(posedge clk) begin
          tile <= TILE_WIDTH'(slice_product);
        end

        assign tile_product[s] = PART_WIDTH'({~tile[TILE_WIDTH-1], tile[TILE_WIDTH-2:0]}) << A_LOW;
      end else begin : g_direct
        assign tile_product[s] = slice_product <<< A_LOW;
      end
    end

    // next stage: operand a times the chunk, the sum of its tiles
    function automatic logic [PART_WIDTH-1:0] tile_bias();
      logic [PART_WIDTH-1:0] total;
      total = '0;
      if (STAGES == 4) begin
        for (int s = 0; s < SLICES; s++) begin
          total = total - (PART_WIDTH'(1) << (TILE_WIDTH - 1 + s * SLICE));
        end
      end
      return total;
    endfunction

    always_comb begin
      part_sum = signed'(tile_bias());
      for (int s = 0; s < SLICES; s++) begin
        part_sum = part_sum + tile_product[s];
      end
    end

    always_ff @(posedge clk) begin
      part[k] <= part_sum;
    end
  end

  // next to last stage: neighbouring chunks, with copies of each sign
  // bit for its extension in the final sum
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic signed [PAIR_WIDTH-1:0] pair_next;

    if (2 * j + 1 < CHUNKS) begin : g_two
      assign pair_next = PAIR_WIDTH'(part[2*j]) + (PAIR_WIDTH'(part[2*j+1]) <<< CHUNK);
    end else begin : g_one
      assign pair_next = PAIR_WIDTH'(part[2*j]);
    end

    always_ff @(posedge clk) begin
      pair[j] <= pair_next;
    end

    if (PAIR_WIDTH + 2 * CHUNK * j < WIDTH) begin : g_extended
      for (genvar copy = 0; copy < SIGN_COPIES; copy++) begin : g_sign
        wmp_copy_reg #(
          .USE_ENABLE (1'b0)
        ) u_sign (
          .clk    (clk),
          .rst_n  (1'b1),
          .enable (1'b1),
          .d      (pair_next[PAIR_WIDTH-1]),
          .q      (pair_sign[j][copy])
        );
      end
    end else begin : g_truncated
      assign pair_sign[j] = '0;
    end
  end

  // last stage: final sum, each third of a sign extension from its own copy
  function automatic logic [WIDTH-1:0] extended(input logic [PAIR_WIDTH-1:0]  value,
                                                input logic [SIGN_COPIES-1:0] sign);
    logic [WIDTH-1:0] result;
    result = WIDTH'(value);
    for (int i = PAIR_WIDTH; i < WIDTH; i++) begin
      result[i] = sign[(i - PAIR_WIDTH) * SIGN_COPIES / (WIDTH - PAIR_WIDTH)];
    end
    return result;
  endfunction

  always_comb begin
    total = '0;
    for (int j = 0; j < PAIRS; j++) begin
      total = total + (extended(pair[j], pair_sign[j]) << (2 * CHUNK * j));
    end
  end

  // Each copy of the product serves its own group of consumers
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_product
    wmp_copy_reg #(
      .WIDTH      (WIDTH),
      .USE_ENABLE (1'b0)
    ) u_product (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (1'b1),
      .d      (total),
      .q      (product[copy])
    );
  end

endmodule
