// Core side of a counter read: a four-phase request and acknowledge with the
// register port. When the synchronized request rises, the selected counter
// is copied into the snapshot register and the acknowledge is raised; it
// falls again after the request does. The snapshot is neither reset nor
// clocked by reset, so a core reset cannot change it while the register
// port may still be copying it after an acknowledge that was already on its
// way. The port holds the counter select for the whole request.
module fbc_counter_snapshot
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  request,
  input  logic [1:0]            select,
  input  logic [MODES*COUNT_BITS-1:0] counts,
  output logic                  acknowledge,
  output logic [COUNT_BITS-1:0] snapshot
);

  logic request_synchronized;
  logic capture;
  logic snapshot_clock;

  fbc_synchronizer request_synchronizer (
    .clk     (clk),
    .data_in (request),
    .data_out(request_synchronized)
  );

  assign capture = request_synchronized & !acknowledge & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_synchronized;
    end
  end

  fbc_clock_gate snapshot_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= counts[COUNT_BITS*select +: COUNT_BITS];
  end

endmodule
