// Two-operand adder with a Kogge-Stone carry tree. Synthesis maps a plain sum
// to a carry chain as long as the operands, which the error trees can't afford.
module fbc_fast_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  // Each level joins groups twice as wide. Bits are updated from the top, so
  // a bit still reads the level below from its lower neighbor.
  always_comb begin
    half_sum = first ^ second;
    carry_generate = first & second;
    carry_propagate = half_sum;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] || (carry_propagate[i] && carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] && carry_propagate[i - distance];
      end
    end
    sum = half_sum ^ {carry_generate[WIDTH-2:0], 1'b0};
  end

endmodule
