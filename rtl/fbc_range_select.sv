// Smallest and largest of four ordered keys. All six pairs are compared at
// once, so each result takes one comparator and a one-hot select. Equal keys
// give the same value whichever of them is chosen.
module fbc_range_select (
  input  logic [15:0] key [4],
  output logic [15:0] low,
  output logic [15:0] high
);

  logic ordered [4][4];
  logic lowest  [4];
  logic highest [4];

  // pair compares, key[i] <= key[j] for i < j
  for (genvar i = 0; i < 4; i++) begin : row
    for (genvar j = 0; j < 4; j++) begin : column
      if (i < j) begin : pair
        fbc_fast_compare #(
          .WIDTH(16)
        ) compare (
          .first    (key[i]),
          .second   (key[j]),
          .not_above(ordered[i][j])
        );
      end
      else begin : unused
        assign ordered[i][j] = 1'b0;
      end
    end
  end

  // lowest keeps ties at the lower index, highest at the higher one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lowest[i] = 1'b1;
      highest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          lowest[i] = lowest[i] && ordered[i][j];
          highest[i] = highest[i] && !ordered[i][j];
        end
        if (j < i) begin
          lowest[i] = lowest[i] && !ordered[j][i];
          highest[i] = highest[i] && ordered[j][i];
        end
      end
    end
  end

  always_comb begin
    low = '0;
    high = '0;
    for (int i = 0; i < 4; i++) begin
      low = low | ({16{lowest[i]}} & key[i]);
      high = high | ({16{highest[i]}} & key[i]);
    end
  end

endmodule
