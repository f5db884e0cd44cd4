// Unit bench of the register port, the counters and both crossings with their resets: access timing, mask announcements, snapshots.
`timescale 1ns / 1ps

module fbc_register_tb;

  import fbc_pkg::*;

  localparam realtime CLOCK_PERIOD = 0.9375;
  localparam realtime CONFIG_PERIOD = 5.0;

  logic                  clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_rst_n = 1'b0;
  logic                  cfg_req = 1'b0;
  logic                  cfg_ack;
  logic                  cfg_we = 1'b0;
  logic [3:0]            cfg_addr = '0;
  logic [31:0]           cfg_wdata = '0;
  logic [31:0]           cfg_rdata;
  logic                  word_valid = 1'b0;
  logic [1:0]            word_mode = '0;

  logic                  core_reset_n;
  logic                  core_reset;
  logic                  config_reset_n;
  logic                  core_reset_config_n;
  logic                  config_reset_core_n;
  logic [MODES*COUNT_BITS-1:0]  counts;
  logic                  mask_toggle;
  logic [2:0]            mask;
  logic                  counter_request;
  logic [1:0]            counter_select;
  logic                  counter_acknowledge;
  logic [COUNT_BITS-1:0] snapshot;
  logic [3:0]            core_mask;

  fbc_reset_sync core_reset_sync (.clk(clk), .reset_in_n(rst_n), .reset_out_n(core_reset_n));
  fbc_reset_sync config_reset_sync (.clk(cfg_clk), .reset_in_n(cfg_rst_n), .reset_out_n(config_reset_n));
  fbc_reset_sync core_reset_config_sync (.clk(cfg_clk), .reset_in_n(rst_n), .reset_out_n(core_reset_config_n));
  fbc_reset_sync config_reset_core_sync (.clk(clk), .reset_in_n(cfg_rst_n), .reset_out_n(config_reset_core_n));

  always @(posedge clk) begin
    core_reset <= !core_reset_n;
  end

  fbc_counters counters (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (1'b0),
    .word_valid(word_valid),
    .word_mode (word_mode),
    .counts    (counts)
  );

  fbc_counter_snapshot counter_snapshot (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (1'b0),
    .request    (counter_request),
    .select     (counter_select),
    .counts     (counts),
    .acknowledge(counter_acknowledge),
    .snapshot   (snapshot)
  );

  fbc_mask_receiver mask_receiver (
    .clk           (clk),
    .reset         (core_reset),
    .config_reset_n(config_reset_core_n),
    .toggle        (mask_toggle),
    .mask          (mask),
    .core_mask     (core_mask)
  );

  fbc_register_port register_port (
    .cfg_clk            (cfg_clk),
    .reset_n            (config_reset_n),
    .core_reset_n       (core_reset_config_n),
    .scan_en            (1'b0),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .mask_toggle        (mask_toggle),
    .mask               (mask),
    .counter_request    (counter_request),
    .counter_select     (counter_select),
    .counter_acknowledge(counter_acknowledge),
    .snapshot           (snapshot)
  );

  always #(CLOCK_PERIOD / 2) clk = !clk;

  // cfg_clk starts at a random phase against clk
  initial begin
    #($urandom % 5000 / 1000.0);
    forever #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  int unsigned errors = 0;
  int unsigned model [MODES];
  bit          counting = 1'b0;
  bit          watch = 1'b0;
  int unsigned watch_mode = 0;
  bit          seen [int unsigned];
  bit          seen_before [int unsigned];
  logic [3:0]  mask_old = 4'hF;
  logic [3:0]  mask_new = 4'hF;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $realtime, text);
  endtask

  // Blocks decided at random, counted by the bench as the core should
  always @(posedge clk) begin
    if (!core_reset_n || core_reset) begin
      for (int mode = 0; mode < MODES; mode++) begin
        model[mode] = 0;
      end
    end
    else if (word_valid) begin
      model[word_mode] = model[word_mode] + 1;
    end
    if (watch) begin
      seen[model[watch_mode]] = 1'b1;
      if (rst_n) begin
        seen_before[model[watch_mode]] = 1'b1;
      end
    end
    #0.1;
    word_valid <= counting && (($urandom % 3) == 0);
    word_mode <= 2'($urandom);
  end

  // The core's mask only ever moves from the old value to the new one
  always @(posedge clk) begin
    if (core_reset_n && !core_reset && core_mask !== mask_old && core_mask !== mask_new) begin
      fail($sformatf("core mask %h, neither %h nor %h", core_mask, mask_old, mask_new));
    end
  end

  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] data, output logic [31:0] result, output int unsigned cycles);
    @(posedge cfg_clk);
    #0.2;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!cfg_ack);
    result = cfg_rdata;
    #0.2;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack);
  endtask

  task automatic write_mask(input logic [2:0] value);
    logic [31:0] result;
    int unsigned cycles;
    mask_old = core_mask;
    mask_new = {1'b1, value};
    access(1'b1, 4'd0, {29'h1FFF_FFFF, value}, result, cycles);
    if (cycles > 3) begin
      fail($sformatf("write took %0d cycles", cycles));
    end
    // cfg_ack rose at the last edge; the core copy must follow within 8 clk cycles
    repeat (8) @(posedge clk);
    #0.1;
    if (core_mask !== mask_new) begin
      fail($sformatf("core mask %h 8 cycles after the write of %h", core_mask, mask_new));
    end
    mask_old = mask_new;
    access(1'b0, 4'd0, '0, result, cycles);
    if (result !== {28'd0, mask_new} || cycles > 3) begin
      fail($sformatf("MODE_MASK reads %h after %0d cycles", result, cycles));
    end
  endtask

  task automatic read_counter(input int unsigned mode, input int unsigned limit);
    logic [31:0] result;
    int unsigned cycles;
    seen.delete();
    watch_mode = mode;
    @(posedge cfg_clk);
    watch = 1'b1;
    access(1'b0, 4'(4 + mode), '0, result, cycles);
    watch = 1'b0;
    if (!seen.exists(result)) begin
      fail($sformatf("counter %0d read %0d, which it never held during the read", mode, result));
    end
    if (cycles > limit) begin
      fail($sformatf("counter read took %0d cycles", cycles));
    end
  endtask

  // Both resets from a random start
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #40;
    cfg_rst_n = 1'b1;
    #3;
    rst_n = 1'b1;
    mask_old = 4'hF;
    mask_new = 4'hF;
    #40;
  endtask

  initial begin
    logic [31:0] result;
    int unsigned cycles;
    realtime     release_time;

    power_up();
    if (mask_toggle !== 1'b1 || core_mask !== 4'hF) begin
      fail("mask not sent once after power-up");
    end
    counting = 1'b1;

    // Accesses and their timing
    for (int round = 0; round < 6; round++) begin
      write_mask(3'($urandom));
      for (int mode = 0; mode < MODES; mode++) begin
        read_counter(mode, 8);
      end
      access(1'b0, 4'(8 + round), '0, result, cycles);
      if (result !== '0 || cycles > 3) begin
        fail($sformatf("unlisted address reads %h after %0d cycles", result, cycles));
      end
    end
    $display("accesses done");

    // Case 1: a register-port reset alone, with the toggle and one mask bit cleared ahead of the others
    for (int round = 0; round < 8; round++) begin
      // Two writes leave the toggle at 1, so that the reset clears it
      write_mask(3'(round % 2 == 0 ? 0 : $urandom));
      if (round % 2 == 0) begin
        write_mask(3'd0);
      end
      mask_new = 4'hF;
      #($urandom % 5000 / 1000.0);
      cfg_rst_n = 1'b0;
      #0.05;
      if (cfg_ack) begin
        fail("cfg_ack high after cfg_rst_n fell");
      end
      // The reset is held for its minimum length, 4 cfg_clk cycles
      fork
        #(4 * CONFIG_PERIOD - 0.05);
        begin
          force register_port.mask_toggle = 1'b0;
          force register_port.mask = {mask_old[2:1], 1'b1};
          repeat (2) @(posedge cfg_clk);
          release register_port.mask;
          @(posedge cfg_clk);
          release register_port.mask_toggle;
        end
      join
      if (core_mask !== mask_old) begin
        fail("core mask changed during a register-port reset");
      end
      cfg_rst_n = 1'b1;
      release_time = $realtime;
      wait ($realtime >= release_time + 4 * CONFIG_PERIOD);
      repeat (8) @(posedge clk);
      #0.1;
      if (core_mask !== 4'hF) begin
        fail($sformatf("core mask %h after the register-port reset", core_mask));
      end
      mask_old = 4'hF;
    end
    $display("register-port resets done");

    // Case 2: a core reset while the acknowledge of a counter read is on its way
    for (int delay = 0; delay < 16; delay++) begin
      seen.delete();
      seen_before.delete();
      watch_mode = delay % MODES;
      @(posedge cfg_clk);
      watch = 1'b1;
      fork
        access(1'b0, 4'(4 + delay % MODES), '0, result, cycles);
        begin
          wait (counter_acknowledge);
          repeat (delay) @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          // The minimum core reset: 32 clk cycles and 4 cfg_clk edges
          fork
            repeat (32) @(posedge clk);
            repeat (4) @(posedge cfg_clk);
          join
          rst_n = 1'b1;
        end
      join
      watch = 1'b0;
      if (!seen.exists(result)) begin
        fail($sformatf("counter read %0d across a core reset %0d cycles after its acknowledge", result, delay));
      end
      // From six clk cycles on, the port has certainly caught the acknowledge before the reset dropped it
      if (delay >= 6 && !seen_before.exists(result)) begin
        fail($sformatf("counter read %0d, not the snapshot taken before a core reset %0d cycles after its acknowledge", result, delay));
      end
      wait (rst_n);
      #60;
    end
    $display("core resets during counter reads done");

    // A read that waits for the core, and the mask sent again after a core reset
    write_mask(3'b010);
    mask_old = 4'hF;
    mask_new = 4'hA;
    rst_n = 1'b0;
    #10;
    seen.delete();
    watch_mode = 2;
    fork
      begin
        watch = 1'b1;
        access(1'b0, 4'd6, '0, result, cycles);
        watch = 1'b0;
      end
      begin
        #40;
        if (cfg_ack) begin
          fail("counter read completed while the core was in reset");
        end
        rst_n = 1'b1;
        release_time = $realtime;
        wait (cfg_ack);
        if ($realtime - release_time > 10 * CONFIG_PERIOD) begin
          fail($sformatf("waiting counter read took %0.1f ns after rst_n rose", $realtime - release_time));
        end
      end
    join
    if (!seen.exists(result)) begin
      fail($sformatf("waiting counter read returned %0d", result));
    end
    if (core_mask !== 4'hA) begin
      fail($sformatf("core mask %h after a core reset, register holds A", core_mask));
    end

    // A register-port reset ends a counter read, and the next one completes
    rst_n = 1'b0;
    fork
      begin
        @(posedge cfg_clk);
        #0.2;
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = 4'd5;
        repeat (3) @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        #25;
        cfg_rst_n = 1'b1;
        #12;
        rst_n = 1'b1;
      end
    join
    mask_old = 4'hF;
    mask_new = 4'hF;
    #60;
    read_counter(1, 8);
    if (core_mask !== 4'hF) begin
      fail($sformatf("core mask %h after both resets", core_mask));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
