// One lane of mode 3: the magnitude rounded to one fraction bit, saturated at
// 61. The error is the remainder, or its complement when rounding up. Two more
// stages carry the result so that it meets the other encoders' errors.
module fbc_fallback_lane (
  input  logic        first_clock,
  input  logic        second_clock,
  input  logic        third_clock,
  input  logic [15:0] sample,
  output logic [6:0]  code,
  output logic [8:0]  error
);

  logic [5:0] truncated;
  logic [8:0] remainder;
  logic       increment;

  logic [6:0] first_code;
  logic [8:0] first_error;
  logic [6:0] second_code;
  logic [8:0] second_error;

  always_comb begin
    truncated = sample[14:9];
    remainder = sample[8:0];
    increment = remainder[8] && ((remainder[7:0] != 8'd0) || truncated[0]) && (truncated < 6'd61);
  end

  always_ff @(posedge first_clock) begin
    first_code <= {sample[15], truncated + {5'd0, increment}};
    first_error <= increment ? ~remainder + 9'd1 : remainder;
  end

  always_ff @(posedge second_clock) begin
    second_code <= first_code;
    second_error <= first_error;
  end

  always_ff @(posedge third_clock) begin
    code <= second_code;
    error <= second_error;
  end

endmodule
