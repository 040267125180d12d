// Memory BIST through the TAP

`timescale 1ns/1ps

`define RBP_IDLE_PORT(P) \
    .ig_in``P``_valid (1'b0), \
    .ig_in``P``_last (1'b0), \
    .ig_in``P``_data (512'd0), \
    .ig_in``P``_bytes (8'd0), \
    .ig_out``P``_ready (1'b1), \
    .eg_in``P``_valid (1'b0), \
    .eg_in``P``_last (1'b0), \
    .eg_in``P``_data (512'd0), \
    .eg_in``P``_meta (12'd0), \
    .eg_out``P``_ready (1'b1)

module rbp_bist_tap_tb;

  localparam [3:0] MBIST_START = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_CAPTURE = 4'b0001;
  localparam RESET_CYCLES = 8;
  localparam TRST_NS = 100;
  localparam SETTLE_TCK = 128;
  localparam RUN_TCK = 32;
  localparam POLLS = 8;
  localparam WATCHDOG_NS = 20000;

  reg clk;
  reg rst_n;
  reg jtag_tck;
  reg jtag_tms;
  reg jtag_tdi;
  reg jtag_trst_n;
  wire jtag_tdo;

  rbp_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo (jtag_tdo),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (68'd0),
    .cfg_in_valid (1'b0),
    .cfg_in_last (1'b0),
    .cfg_in_data (64'd0),
    .cfg_out_ready (1'b1),
    `RBP_IDLE_PORT(0),
    `RBP_IDLE_PORT(1),
    `RBP_IDLE_PORT(2),
    `RBP_IDLE_PORT(3),
    `RBP_IDLE_PORT(4),
    `RBP_IDLE_PORT(5),
    `RBP_IDLE_PORT(6),
    `RBP_IDLE_PORT(7)
  );

  integer cycle;
  integer poll;
  reg expect_fail;
  reg [8*8-1:0] expect_text;
  reg [3:0] captured;
  reg [15:0] status;
  reg [15:0] scratch;
  reg done;
  reg good;
  reg ignored;

  // Run the core clock at 941 ps
  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle = cycle + 1;
  end

  // Drive one TCK period of 40 ns, sampling TDO before the rising edge
  task tck_cycle(input tms, input tdi, output tdo);
    begin
      jtag_tms = tms;
      jtag_tdi = tdi;
      #20;
      tdo = jtag_tdo;
      jtag_tck = 1'b1;
      #20;
      jtag_tck = 1'b0;
    end
  endtask

  task tap_idle(input integer count);
    begin
      repeat (count) tck_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task shift_ir(input [3:0] code, output [3:0] capture);
    integer i;
    begin
      tck_cycle(1'b1, 1'b0, ignored);
      tck_cycle(1'b1, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
      for (i = 0; i < 4; i = i + 1)
        tck_cycle(i == 3, code[i], capture[i]);
      tck_cycle(1'b1, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  // Scan a data register from Run-Test/Idle and return there
  task shift_dr(input integer length, input [15:0] data_in, output [15:0] data_out);
    integer i;
    begin
      data_out = 16'd0;
      tck_cycle(1'b1, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
      for (i = 0; i < length; i = i + 1)
        tck_cycle(i == length - 1, data_in[i], data_out[i]);
      tck_cycle(1'b1, 1'b0, ignored);
      tck_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  task finish(input pass);
    begin
      if (pass)
        $display("BIST_TAP PASS");
      else
        $display("BIST_TAP FAIL");
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("bist: note watchdog at %0d ns, cycle %0d", WATCHDOG_NS, cycle);
    finish(1'b0);
  end

  initial begin : run
    // Read the expected outcome
    expect_text = 0;
    if (!$value$plusargs("expect=%s", expect_text) || (expect_text != "pass" && expect_text != "fail")) begin
      $display("bist: note give +expect=pass or +expect=fail");
      finish(1'b0);
      disable run;
    end
    expect_fail = (expect_text == "fail");
    $display("bist: note expecting %0s", expect_text);

    // Hold both resets from power-up
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("bist: note core reset released at cycle %0d", cycle);
    #(TRST_NS);
    jtag_trst_n = 1'b1;
    $display("bist: note TAP reset released at %0d ns", $time);

    // Step the TAP to Run-Test/Idle and wait out the core's clear
    // The core answers a request that it finds within 4096 cycles of its reset with an aborted
    // result, so the start comes after 128 TCK periods (5.1 us).
    repeat (5) tck_cycle(1'b1, 1'b0, ignored);
    tap_idle(SETTLE_TCK);

    // Start the run
    shift_ir(MBIST_START, captured);
    if (captured !== IR_CAPTURE) begin
      $display("bist: note instruction capture %b, not %b", captured, IR_CAPTURE);
      finish(1'b0);
      disable run;
    end
    shift_dr(1, 16'd1, scratch);
    $display("bist: note MBIST_START loaded at cycle %0d", cycle);
    tap_idle(RUN_TCK);

    // Poll the status until the result is valid and busy has cleared
    shift_ir(MBIST_STATUS, captured);
    done = 1'b0;
    for (poll = 1; poll <= POLLS && !done; poll = poll + 1) begin
      shift_dr(16, 16'd0, status);
      $display("bist: status %h poll %0d cycle %0d at %0d ns", status, poll, cycle, $time);
      done = (status[1:0] === 2'b10);
    end
    if (!done) begin
      $display("bist: note no result after %0d polls", POLLS);
      finish(1'b0);
      disable run;
    end

    // Judge the status against the expected outcome
    if (expect_fail)
      good = (status[15:12] === 4'd0) && (status[3:0] === 4'b0110) && (status[11:4] !== 8'd0) && ((^status[11:4]) !== 1'bx);
    else
      good = (status === 16'h0002);
    $display("bist: result %h", status);
    finish(good);
  end

endmodule
