// One lane of modes 0 and 1: a sample keeps its sign and a six-bit significand
// rounded at the target exponent, and is rebuilt as a half to measure its error.
// The first stage aligns and finds the rounding, the second saturates and
// renormalizes the reconstruction, and the third forms |a - a'|.
module fbc_exponent_lane (
  input  logic        first_clock,
  input  logic        second_clock,
  input  logic        third_clock,
  input  logic [15:0] sample,
  input  logic [4:0]  target,
  output logic [6:0]  code,
  output logic [14:0] error
);

  logic [4:0]  exponent;
  logic [10:0] significand;
  logic [4:0]  distance;
  logic [2:0]  shift;
  logic [17:0] aligned;
  logic        round_up;

  logic [5:0]  first_truncated;
  logic        first_round_up;
  logic        first_sign;
  logic [14:0] first_magnitude;
  logic [4:0]  first_target;

  logic [6:0]  rounded;
  logic [5:0]  kept;
  logic [2:0]  leading;
  logic [5:0]  normalized;
  logic [14:0] reconstruction;

  logic [6:0]  second_code;
  logic [14:0] second_magnitude;
  logic [14:0] second_reconstruction;

  // Alignment: the significand over 2^(distance + 5), with twelve fraction bits.
  // A distance of 7 or more leaves nothing above the rounding bit.
  always_comb begin
    exponent = (sample[14:10] == 5'd0) ? 5'd1 : sample[14:10];
    significand = {sample[14:10] != 5'd0, sample[9:0]};
    distance = target - exponent;
    shift = (distance > 5'd6) ? 3'd7 : distance[2:0];
    aligned = {significand, 7'd0} >> shift;
    round_up = aligned[11] && ((aligned[10:0] != 11'd0) || aligned[12]);
  end

  always_ff @(posedge first_clock) begin
    first_truncated <= aligned[17:12];
    first_round_up <= round_up;
    first_sign <= sample[15];
    first_magnitude <= sample[14:0];
    first_target <= target;
  end

  // Saturation and norm(32m, target). A subnormal result has a target of at
  // most five, the leading zeros of a nonzero m.
  always_comb begin
    rounded = {1'b0, first_truncated} + {6'd0, first_round_up};
    kept = rounded[6] ? 6'd63 : rounded[5:0];
    casez (kept)
      6'b1?????: leading = 3'd0;
      6'b01????: leading = 3'd1;
      6'b001???: leading = 3'd2;
      6'b0001??: leading = 3'd3;
      6'b00001?: leading = 3'd4;
      default:   leading = 3'd5;
    endcase
    normalized = kept << leading;
    if (kept == 6'd0) begin
      reconstruction = 15'd0;
    end
    else if (first_target > {2'd0, leading}) begin
      reconstruction = {first_target - {2'd0, leading}, normalized[4:0], 5'd0};
    end
    else begin
      reconstruction = {4'd0, kept, 5'd0} << (first_target[2:0] - 3'd1);
    end
  end

  always_ff @(posedge second_clock) begin
    second_code <= {first_sign, kept};
    second_magnitude <= first_magnitude;
    second_reconstruction <= reconstruction;
  end

  // Error
  always_ff @(posedge third_clock) begin
    code <= second_code;
    if (second_magnitude >= second_reconstruction) begin
      error <= second_magnitude - second_reconstruction;
    end
    else begin
      error <= second_reconstruction - second_magnitude;
    end
  end

endmodule
