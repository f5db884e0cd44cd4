// Register port on cfg_clk: a four-phase request/acknowledge handshake with
// the host, the MODE_MASK register, and the register side of both crossings.
// The mask is announced to the core by a toggle over held data after every
// write and whenever either domain leaves reset. A counter read raises a
// request into the core domain, waits for its acknowledge and then copies
// the core's held snapshot into cfg_rdata.
// Registers that a reset does not clear load only through signals that
// change at edges of cfg_clk: both resets assert asynchronously, so each
// reaches the mask toggle, the resend flag and the clock gates through a
// synchronizer of its own.
module fbc_register_port
  import fbc_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  reset_n,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic                  cfg_req,
  output logic                  cfg_ack,
  input  logic                  cfg_we,
  input  logic [3:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  mask_toggle,
  output logic [2:0]            mask,
  output logic                  counter_request,
  output logic [1:0]            counter_select,
  input  logic                  counter_acknowledge,
  input  logic [COUNT_BITS-1:0] snapshot
);

  localparam logic [3:0] MODE_MASK = 4'd0;

  logic reset;
  logic reset_clocked_n;
  logic reset_clocked;
  logic core_reset_clocked_n;
  logic acknowledge;
  logic acknowledge_synchronized;
  logic access;
  logic counter_address;
  logic mask_write;
  logic counter_start;
  logic counter_done;
  logic immediate;
  logic immediate_read;
  logic resend;
  logic send;
  logic select_clock;
  logic read_clock;

  assign reset = !reset_n;
  assign cfg_ack = acknowledge & reset_n;

  fbc_synchronizer reset_synchronizer (
    .clk     (cfg_clk),
    .data_in (reset_n),
    .data_out(reset_clocked_n)
  );

  assign reset_clocked = !reset_clocked_n;

  fbc_synchronizer core_reset_synchronizer (
    .clk     (cfg_clk),
    .data_in (core_reset_n),
    .data_out(core_reset_clocked_n)
  );

  fbc_synchronizer acknowledge_synchronizer (
    .clk     (cfg_clk),
    .data_in (counter_acknowledge),
    .data_out(acknowledge_synchronized)
  );

  // Access decode
  assign access = cfg_req & !acknowledge & !counter_request;
  assign counter_address = (cfg_addr[3:2] == 2'b01);
  assign mask_write = access & cfg_we & (cfg_addr == MODE_MASK);
  assign immediate = access & (cfg_we | !counter_address);
  assign immediate_read = immediate & !cfg_we;
  assign counter_start = access & !cfg_we & counter_address & !acknowledge_synchronized;
  assign counter_done = counter_request & acknowledge_synchronized;

  // The mask is sent again once both domains are out of reset.
  assign send = mask_write | (resend & core_reset_clocked_n);

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      counter_request <= 1'b0;
      mask <= 3'b111;
      mask_toggle <= 1'b0;
      resend <= 1'b1;
    end
    else begin
      if (immediate || counter_done) begin
        acknowledge <= 1'b1;
      end
      else if (!cfg_req) begin
        acknowledge <= 1'b0;
      end
      if (counter_start) begin
        counter_request <= 1'b1;
      end
      else if (counter_done) begin
        counter_request <= 1'b0;
      end
      if (mask_write) begin
        mask <= cfg_wdata[2:0];
      end
      mask_toggle <= mask_toggle ^ send;
      resend <= !core_reset_clocked_n | (resend & !send);
    end
  end

  // Counter select, held for the whole request
  fbc_clock_gate select_gate (
    .clk        (cfg_clk),
    .enable     (counter_start | reset_clocked),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  always_ff @(posedge select_clock) begin
    counter_select <= cfg_addr[1:0];
  end

  // Read data
  fbc_clock_gate read_gate (
    .clk        (cfg_clk),
    .enable     (immediate_read | counter_done | reset_clocked),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      cfg_rdata <= '0;
    end
    else if (counter_done) begin
      cfg_rdata <= snapshot;
    end
    else if (cfg_addr == MODE_MASK) begin
      cfg_rdata <= {28'd0, 1'b1, mask};
    end
    else begin
      cfg_rdata <= '0;
    end
  end

endmodule
