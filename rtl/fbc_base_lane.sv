// One lane of mode 2: a sample keeps a six-bit offset from its channel's base,
// rounded at the channel's shift. The first stage forms the offset and the
// headroom below the largest finite value, the second rounds, and the third
// forms the error. The error is the rounding remainder, or its complement when
// rounding up, or the headroom when the rebuilt value saturates.
module fbc_base_lane (
  input  logic        first_clock,
  input  logic        second_clock,
  input  logic        third_clock,
  input  logic [15:0] sample,
  input  logic [15:0] base_key,
  input  logic [3:0]  shift,
  input  logic [9:0]  round_mask,
  input  logic [9:0]  half,
  output logic [5:0]  code,
  output logic [9:0]  error
);

  logic [15:0] key;
  logic [15:0] correction;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [15:0] difference;
  logic [9:0]  headroom;

  logic [15:0] first_difference;
  logic [9:0]  first_headroom;

  logic [15:0] shifted;
  logic [5:0]  truncated;
  logic [9:0]  remainder;
  logic [9:0]  negated;
  logic [9:0]  complement;
  logic        half_set;
  logic        sticky;
  logic        increment;

  logic [5:0]  second_offset;
  logic [9:0]  second_candidate;
  logic        second_increment;
  logic [9:0]  second_headroom;

  // Offset v - L from the ordered keys: the sample's sign and the base's key
  // bit correct for the key of a negative value being one below -v.
  always_comb begin
    key = sample[15] ? {1'b0, ~sample[14:0]} : {1'b1, sample[14:0]};
    correction = {14'd0, sample[15] && base_key[15], sample[15] ^ base_key[15]};
    save_sum = key ^ ~base_key ^ correction;
    save_carry = ((key & ~base_key) | (key & correction) | (~base_key & correction)) << 1;
    if (!sample[15] && sample[14:11] == 4'b1111) begin
      headroom = ~sample[9:0];
    end
    else begin
      headroom = 10'h3FF;
    end
  end

  fbc_fast_adder #(
    .WIDTH(16)
  ) offset_adder (
    .first (save_sum),
    .second(save_carry),
    .sum   (difference)
  );

  always_ff @(posedge first_clock) begin
    first_difference <= difference;
    first_headroom <= headroom;
  end

  // Rounding: the offset never reaches 64 before rounding. The masks mark
  // the bits below the shift and the bit just below it.
  fbc_fast_adder #(
    .WIDTH(10)
  ) complement_adder (
    .first (~remainder),
    .second(10'd1),
    .sum   (negated)
  );

  always_comb begin
    shifted = first_difference >> shift;
    truncated = shifted[5:0];
    remainder = first_difference[9:0] & round_mask;
    complement = negated & round_mask;
    half_set = (first_difference[9:0] & half) != 10'd0;
    sticky = (first_difference[9:0] & (round_mask >> 1)) != 10'd0;
    increment = half_set && (sticky || truncated[0]) && (truncated != 6'd63);
  end

  always_ff @(posedge second_clock) begin
    second_offset <= truncated + {5'd0, increment};
    second_candidate <= increment ? complement : remainder;
    second_increment <= increment;
    second_headroom <= first_headroom;
  end

  // Saturation at the largest finite value
  always_ff @(posedge third_clock) begin
    code <= second_offset;
    if (second_increment && second_headroom < second_candidate) begin
      error <= second_headroom;
    end
    else begin
      error <= second_candidate;
    end
  end

endmodule
