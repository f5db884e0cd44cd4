// Output beat buffer at the east pins: the current beat drives the port and
// the next beat waits behind it. The current register is loaded through a
// two-way multiplexer whose select is the live out_ready and whose inputs
// come from registers, so a beat advances on the ready of its own cycle. Of
// the next register only the valid bit sees out_ready, which keeps that
// input's fanout to one register. The queue sees only the registered space.
module fbc_beat_buffer
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_last,
  output logic                 space,
  input  logic                 out_ready,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_last
);

  localparam int ENTRY_BITS = BEAT_BITS + 2;
  localparam int GATES = 2;
  localparam int GATE_BITS = ENTRY_BITS / GATES;

  // Entries are {valid, last, data}.
  logic [ENTRY_BITS-1:0] current;
  logic [ENTRY_BITS-1:0] next;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] current_sent;
  logic [ENTRY_BITS-1:0] current_taken;
  logic [ENTRY_BITS-1:0] current_waiting;
  logic                  next_fill;
  logic [ENTRY_BITS-1:0] current_load;
  logic [ENTRY_BITS-1:0] next_load;
  logic                  current_valid;
  logic                  next_valid;
  logic                  clear;
  logic                  active;
  logic [GATES-1:0]      buffer_clock;

  assign current_valid = current[ENTRY_BITS-1];
  assign next_valid = next[ENTRY_BITS-1];
  assign incoming = {1'b1, beat_last, beat_data};
  assign space = !next_valid;
  assign current_sent = {1'b0, current[ENTRY_BITS-2:0]};
  assign next_fill = current_valid & beat_valid;

  // Legs for out_ready high (taken) and low (waiting)
  always_comb begin
    if (next_valid) begin
      current_taken = next;
    end
    else if (beat_valid) begin
      current_taken = incoming;
    end
    else begin
      current_taken = current_sent;
    end

    if (current_valid || !beat_valid) begin
      current_waiting = current;
    end
    else begin
      current_waiting = incoming;
    end
  end

  assign current_load = out_ready ? current_taken : current_waiting;

  // The next beat is copied whenever it arrives behind a valid one, but
  // counts only if the current beat is not taken in the same cycle.
  assign next_load = {!out_ready & (next_valid | next_fill), next_fill ? incoming[ENTRY_BITS-2:0] : next[ENTRY_BITS-2:0]};
  // Clear from the first edge of a core reset, so that no beat moves while
  // the pipelined reset is still on its way.
  assign clear = reset | !reset_n;
  assign active = current_valid | beat_valid | clear;

  for (genvar gate = 0; gate < GATES; gate++) begin : group
    fbc_clock_gate buffer_gate (
      .clk        (clk),
      .enable     (active),
      .test_enable(scan_en),
      .gated_clk  (buffer_clock[gate])
    );

    logic [GATE_BITS-1:0] current_group;
    logic [GATE_BITS-1:0] next_group;

    always_ff @(posedge buffer_clock[gate]) begin
      if (clear) begin
        current_group <= '0;
        next_group <= '0;
      end
      else begin
        current_group <= current_load[GATE_BITS*gate +: GATE_BITS];
        next_group <= next_load[GATE_BITS*gate +: GATE_BITS];
      end
    end

    assign current[GATE_BITS*gate +: GATE_BITS] = current_group;
    assign next[GATE_BITS*gate +: GATE_BITS] = next_group;
  end

  assign out_valid = current_valid & reset_n;
  assign out_last = current[ENTRY_BITS-2];
  assign out_data = current[BEAT_BITS-1:0];

  // The next beat never waits in front of an empty port.
  always @(posedge clk) begin
    if (!clear) begin
      assert (!next_valid || current_valid);
    end
  end

endmodule
