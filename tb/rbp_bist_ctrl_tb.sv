// BIST control crossing testbench

`timescale 1ns/1ps

module rbp_bist_ctrl_tb;

  localparam int CORE_START = 0;

  // run control
  real tck_mhz;
  real tck_period_ns;
  real step_ns;
  real span_ns;
  int offsets;
  bit finished;

  logic tck;
  logic trst_n;
  logic tap_reset;
  logic start;
  wire [15:0] status;
  logic clk;
  logic reset;
  logic test_mode;
  wire bist_run;
  logic [7:0] bist_done;
  logic [7:0] bist_fail;

  rbp_bist_ctrl dut (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .start     (start),
    .status    (status),
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Stop the run at the first fault
  task automatic fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // Core clock at 941 ps, TCK free-running at the run's frequency
  initial begin
    clk = 0;
    forever begin
      #0.470 clk = 1;
      #0.471 clk = 0;
    end
  end

  initial begin
    tck = 0;
    wait (tck_period_ns > 0.0);
    forever begin
      #(tck_period_ns / 2.0) tck = 1;
      #(tck_period_ns / 2.0) tck = 0;
    end
  end

  // Partitions: every one done 20 cycles into the run, partition 3 failing, held until the run falls
  int run_cycles;

  always @(posedge clk) begin
    if (reset || !bist_run) begin
      run_cycles <= 0;
      bist_done <= 8'h00;
      bist_fail <= 8'h00;
    end else begin
      run_cycles <= run_cycles + 1;
      if (run_cycles == 20) begin
        bist_done <= 8'hff;
        bist_fail <= 8'h08;
      end
    end
  end

  // Times at which the core side's result bits change
  realtime changes [$];

  always @(dut.aborted_q or dut.fail_q)
    changes.push_back($realtime);

  task automatic core_reset(int cycles);
    @(negedge clk);
    reset = 1;
    repeat (cycles) @(negedge clk);
    reset = 0;
  endtask

  // Both sides idle for three TCK edges: not busy, done low and the core side past its wait
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      @(posedge tck);
      if (status[0] === 1'b0 && dut.done_q === 1'b0 && dut.core_state_q != CORE_START && !reset)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // One run, with a core reset a given time after the first TCK edge that samples done
  realtime smallest_margin;
  realtime sample_at;
  realtime load_at;
  realtime settled_at;

  task automatic run_with_reset(real offset_ns);
    wait_idle();

    // raise start for one TCK period, as the TAP does in Update-DR
    @(negedge tck);
    start = 1;
    @(negedge tck);
    start = 0;

    // find the edge at which done's first synchronizer register samples it high
    @(posedge dut.u_done_sync.stage1_q);
    sample_at = $realtime;
    changes.delete();
    settled_at = 0;
    load_at = 0;
    fork
      begin
        #(offset_ns);
        core_reset(4);
        wait (dut.core_state_q != CORE_START);
        settled_at = $realtime;
      end
      begin
        @(posedge dut.result_valid_q);
        load_at = $realtime;
      end
    join

    // no result bit may change from the sample edge up to the load edge
    foreach (changes[k])
      if (changes[k] >= sample_at && changes[k] <= load_at)
        fail($sformatf("TCK %0.1f MHz, core reset %0.1f ns after the sample edge: result bits changed at %0.2f ns, %0.2f ns after the edge that first sampled done and %0.2f ns before the edge that loaded the result", tck_mhz, offset_ns, changes[k], changes[k] - sample_at, load_at - changes[k]));
    if (settled_at - load_at < smallest_margin)
      smallest_margin = settled_at - load_at;

    // a run in which partition 3 failed never reads as a pass
    while (status[0] !== 1'b0)
      @(posedge clk);
    if (status === 16'h0002)
      fail($sformatf("TCK %0.1f MHz, core reset %0.1f ns after the sample edge: status 0002, a pass, for a run in which partition 3 failed", tck_mhz, offset_ns));
    else if (status !== 16'h0086 && status !== 16'h000a)
      fail($sformatf("TCK %0.1f MHz, core reset %0.1f ns after the sample edge: status %h, expected 0086 or 000a", tck_mhz, offset_ns, status));
  endtask

  // Watchdog
  initial begin
    wait (tck_period_ns > 0.0);
    #(offsets * (12.0 * tck_period_ns + 5000.0) + 10000.0);
    fail($sformatf("watchdog: still running at %0.1f ns", $realtime));
  end

  initial begin
    finished = 0;
    if (!$value$plusargs("tck_mhz=%f", tck_mhz))
      tck_mhz = 10.0;
    offsets = 111;
    tck_period_ns = 1000.0 / tck_mhz;
    step_ns = tck_period_ns / 50.0;
    span_ns = step_ns * (offsets - 1);
    smallest_margin = 1.0e9;
    $display("rbp_bist_ctrl crossing: TCK %0.1f MHz (%0.1f ns), core resets from 0 to %0.1f ns after the sample edge in steps of %0.2f ns", tck_mhz, tck_period_ns, span_ns, step_ns);

    // power up with both resets, then let the core side finish its wait
    trst_n = 0;
    tap_reset = 0;
    start = 0;
    test_mode = 0;
    reset = 1;
    repeat (8) @(negedge clk);
    reset = 0;
    #50.0;
    trst_n = 1;

    for (int k = 0; k < offsets; k++) begin
      run_with_reset(k * step_ns);
      if (k % 10 == 0 || k == offsets - 1)
        $display("[%0.1f ns] core reset %0.1f ns after the sample edge: load %0.1f ns after it, status %h", $realtime, k * step_ns, load_at - sample_at, status);
    end
    $display("FIGURE smallest_margin_ns %0.1f", smallest_margin);
    $display("rbp_bist_ctrl crossing: TCK %0.1f MHz, %0d core resets, result steady at every load, the core side's wait ends %0.1f ns or more after the load", tck_mhz, offsets, smallest_margin);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
