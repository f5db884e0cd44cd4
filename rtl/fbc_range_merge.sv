// Smallest and largest of four ordered keys in two levels: the keys are
// compared in pairs, and the smaller and the larger of each pair meet in a
// second compare.
module fbc_range_merge (
  input  logic [15:0] key [4],
  output logic [15:0] low,
  output logic [15:0] high
);

  logic        pair_ordered [2];
  logic [15:0] pair_low [2];
  logic [15:0] pair_high [2];
  logic        low_ordered;
  logic        high_ordered;

  for (genvar p = 0; p < 2; p++) begin : pair
    fbc_fast_compare #(
      .WIDTH(16)
    ) compare (
      .first    (key[2 * p]),
      .second   (key[2 * p + 1]),
      .not_above(pair_ordered[p])
    );

    assign pair_low[p] = pair_ordered[p] ? key[2 * p] : key[2 * p + 1];
    assign pair_high[p] = pair_ordered[p] ? key[2 * p + 1] : key[2 * p];
  end

  fbc_fast_compare #(
    .WIDTH(16)
  ) low_compare (
    .first    (pair_low[0]),
    .second   (pair_low[1]),
    .not_above(low_ordered)
  );

  fbc_fast_compare #(
    .WIDTH(16)
  ) high_compare (
    .first    (pair_high[1]),
    .second   (pair_high[0]),
    .not_above(high_ordered)
  );

  assign low = low_ordered ? pair_low[0] : pair_low[1];
  assign high = high_ordered ? pair_high[0] : pair_high[1];

endmodule
