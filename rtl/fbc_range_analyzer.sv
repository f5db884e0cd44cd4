// Range analysis of one block, from the ordered keys of its samples (the
// sign-ordered value plus 32768, with -0 just below +0). The first stage
// reduces each channel's quads to their largest exponent and their smallest
// and largest key, the second reduces the channel and forms the target
// exponents of modes 0 and 1, and the third forms the shift of mode 2, its
// rounding masks and the header fields of the code words.
module fbc_range_analyzer
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  block_valid,
  input  logic [BLOCK_BITS-1:0] block_keys,
  output logic [4:0]            exponent [4],
  output logic [4:0]            quad_exponent [4][4],
  output logic [15:0]           base_key [4],
  output logic [3:0]            shift [4],
  output logic [9:0]            round_mask [4],
  output logic [9:0]            half [4],
  output logic [19:0]           header_exponents,
  output logic [31:0]           header_offsets,
  output logic [79:0]           header_bases
);

  function automatic logic [4:0] larger(input logic [4:0] first, input logic [4:0] second);
    return (first > second) ? first : second;
  endfunction

  logic        quad_valid;
  logic        channel_valid;
  logic        quad_clock;
  logic        channel_clock;
  logic        header_clock;

  logic [4:0]  sample_exponent [4][4][4];
  logic [15:0] sample_key [4][4][4];
  logic [4:0]  quad_exponent_next [4][4];
  logic [4:0]  quad_largest [4][4];
  logic [15:0] quad_low_register [4][4];
  logic [15:0] quad_high_register [4][4];
  logic [15:0] quad_low [4][4];
  logic [15:0] quad_high [4][4];
  logic [15:0] channel_low [4];
  logic [15:0] channel_high [4];
  logic [4:0]  channel_exponent [4];
  logic [4:0]  target [4][4];
  logic [15:0] high_key [4];
  logic [15:0] range [4];
  logic [3:0]  channel_shift [4];
  logic [9:0]  channel_round_mask [4];
  logic [9:0]  channel_half [4];
  logic [15:0] base [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
      channel_valid <= 1'b0;
    end
    else begin
      quad_valid <= block_valid;
      channel_valid <= quad_valid;
    end
  end

  fbc_clock_gate quad_gate (
    .clk        (clk),
    .enable     (block_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (quad_clock)
  );

  fbc_clock_gate channel_gate (
    .clk        (clk),
    .enable     (quad_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (channel_clock)
  );

  fbc_clock_gate header_gate (
    .clk        (clk),
    .enable     (channel_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (header_clock)
  );

  // Quad stage: sample n of quad q in channel c is pixel (2(q/2) + n/2, 2(q%2) + n%2)
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 4; n++) begin
          automatic int y = 2 * (q / 2) + n / 2;
          automatic int x = 2 * (q % 2) + n % 2;
          automatic int i = 4 * (4 * y + x) + c;
          automatic logic [15:0] key = block_keys[16 * i +: 16];
          sample_exponent[c][q][n] = key[14:10] ^ {5{!key[15]}};
          sample_key[c][q][n] = key;
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : quad_channel
    for (genvar q = 0; q < 4; q++) begin : quad
      fbc_range_select select (
        .key (sample_key[c][q]),
        .low (quad_low[c][q]),
        .high(quad_high[c][q])
      );
    end
  end

  // effective exponent: an exponent field of 0 counts as 1
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < 4; q++) begin
        quad_exponent_next[c][q] = larger(larger(sample_exponent[c][q][0], sample_exponent[c][q][1]),
                                          larger(sample_exponent[c][q][2], sample_exponent[c][q][3]));
        if (quad_exponent_next[c][q] == 5'd0) begin
          quad_exponent_next[c][q] = 5'd1;
        end
      end
    end
  end

  always_ff @(posedge quad_clock) begin
    quad_largest <= quad_exponent_next;
    quad_low_register <= quad_low;
    quad_high_register <= quad_high;
  end

  // Channel stage
  for (genvar c = 0; c < 4; c++) begin : channel
    logic [15:0] unused_high;
    logic [15:0] unused_low;

    fbc_range_select low_select (
      .key (quad_low_register[c]),
      .low (channel_low[c]),
      .high(unused_high)
    );

    fbc_range_select high_select (
      .key (quad_high_register[c]),
      .low (unused_low),
      .high(channel_high[c])
    );

    assign channel_exponent[c] = larger(larger(quad_largest[c][0], quad_largest[c][1]),
                                        larger(quad_largest[c][2], quad_largest[c][3]));

    // mode 1 exponent max(Q, E - 3)
    for (genvar q = 0; q < 4; q++) begin : quad
      assign target[c][q] = ({1'b0, quad_largest[c][q]} + 6'd3 >= {1'b0, channel_exponent[c]})
                          ? quad_largest[c][q]
                          : channel_exponent[c] - 5'd3;
    end
  end

  always_ff @(posedge channel_clock) begin
    exponent <= channel_exponent;
    quad_exponent <= target;
    base_key <= channel_low;
    high_key <= channel_high;
  end

  // Header stage: H - L is high_key + ~base_key + 1, less one when the keys
  // straddle zero, since the key of a negative value is one below -v
  for (genvar c = 0; c < 4; c++) begin : range_adder
    logic carry;
    logic [16:0] sum;

    assign carry = !(high_key[c][15] && !base_key[c][15]);

    fbc_fast_adder #(
      .WIDTH(17)
    ) adder (
      .first ({high_key[c], carry}),
      .second({~base_key[c], carry}),
      .sum   (sum)
    );

    assign range[c] = sum[16:1];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_shift[c] = 4'd0;
      for (int b = 6; b < 16; b++) begin
        if (range[c][b]) begin
          channel_shift[c] = 4'(b - 5);
        end
      end
      base[c] = base_key[c][15] ? {1'b0, base_key[c][14:0]} : {1'b1, base_key[c][14:0]} + 16'd1;
      // mask bit b is set when the range reaches 2^(b + 6)
      channel_round_mask[c][9] = range[c][15];
      for (int b = 8; b >= 0; b--) begin
        channel_round_mask[c][b] = channel_round_mask[c][b + 1] || range[c][b + 6];
      end
      channel_half[c] = channel_round_mask[c] & ~(channel_round_mask[c] >> 1);
    end
  end

  always_ff @(posedge header_clock) begin
    shift <= channel_shift;
    round_mask <= channel_round_mask;
    half <= channel_half;
    for (int c = 0; c < 4; c++) begin
      header_exponents[5 * c +: 5] <= exponent[c];
      header_bases[20 * c +: 20] <= {channel_shift[c], base[c]};
      for (int q = 0; q < 4; q++) begin
        header_offsets[2 * (4 * c + q) +: 2] <= 2'(exponent[c] - quad_exponent[c][q]);
      end
    end
  end

endmodule
