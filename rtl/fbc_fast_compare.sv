// Unsigned first <= second with a logarithmic tree of greater and equal
// flags, from the top bit down. Synthesis maps a plain compare to a chain as
// long as the operands.
module fbc_fast_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic             not_above
);

  logic [WIDTH-1:0] greater;
  logic [WIDTH-1:0] equal;

  // Each level joins a group with the one below it, bits updated from the top
  always_comb begin
    greater = first & ~second;
    equal = ~(first ^ second);
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        greater[i] = greater[i] || (equal[i] && greater[i - distance]);
        equal[i] = equal[i] && equal[i - distance];
      end
    end
    not_above = !greater[WIDTH-1];
  end

endmodule
