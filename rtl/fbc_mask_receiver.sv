// Core side of the mode-mask crossing. The register port holds the mask and
// announces each new value by flipping a toggle; the toggle passes a
// synchronizer and one more register, a stage longer than the path of the
// register-port reset into this domain. While either reset is asserted the
// announcements are ignored and the stored toggle follows the incoming one,
// so a toggle cleared by a register-port reset is never taken for a new mask.
// The register-port reset reaches the load through its own synchronizer, so
// the load enable changes only at edges of clk: the reset's asynchronous
// assertion inside the setup window would let each bit of the mask load or
// hold on its own.
module fbc_mask_receiver (
  input  logic       clk,
  input  logic       reset,
  input  logic       config_reset_n,
  input  logic       toggle,
  input  logic [2:0] mask,
  output logic [3:0] core_mask
);

  logic config_reset_clocked_n;
  logic toggle_synchronized;
  logic toggle_delayed;
  logic toggle_seen;
  logic announce;

  fbc_synchronizer config_reset_synchronizer (
    .clk     (clk),
    .data_in (config_reset_n),
    .data_out(config_reset_clocked_n)
  );

  fbc_synchronizer toggle_synchronizer (
    .clk     (clk),
    .data_in (toggle),
    .data_out(toggle_synchronized)
  );

  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_synchronized;
    toggle_seen <= toggle_delayed;
  end

  assign announce = (toggle_delayed ^ toggle_seen) & config_reset_clocked_n & !reset;

  // Bit 3 is always set: mode 3 can't be masked off.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_mask <= 4'hF;
    end
    else if (announce) begin
      core_mask <= {1'b1, mask};
    end
  end

endmodule
