// Memory BIST control

module rbp_bist_ctrl (
  input         tck,
  input         trst_n,
  input         tap_reset,
  input         start,
  output [15:0] status,
  input         clk,
  input         reset,
  input         test_mode,
  output        bist_run,
  input  [7:0]  bist_done,
  input  [7:0]  bist_fail
);

  localparam CORE_START = 2'd0;
  localparam CORE_IDLE  = 2'd1;
  localparam CORE_RUN   = 2'd2;
  localparam CORE_DONE  = 2'd3;

  reg       request_q;
  reg       result_valid_q;
  reg       result_aborted_q;
  reg [7:0] result_fail_q;

  reg [1:0] core_state_q;
  reg       run_q;
  reg       done_q;
  reg       aborted_q;
  reg [7:0] fail_q;
  reg [7:0] part_done_q;
  reg [7:0] part_fail_q;
  reg [11:0] settle_q;

  wire request_core;
  wire done_tck;

  // Cross the request into the core clock, held low in test mode
  rbp_sync u_request_sync (
    .clk (clk),
    .d   (request_q & ~test_mode),
    .q   (request_core)
  );

  // Cross done back into TCK
  rbp_sync u_done_sync (
    .clk (tck),
    .d   (done_q),
    .q   (done_tck)
  );

  // Raise the request on a start and lower it on done
  wire busy = request_q | done_tck;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_aborted_q <= 1'b0;
      result_fail_q <= 8'd0;
    end
    else if (tap_reset) begin
      request_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_aborted_q <= 1'b0;
      result_fail_q <= 8'd0;
    end
    else if (start & ~busy) begin
      request_q <= 1'b1;
      result_valid_q <= 1'b0;
      result_aborted_q <= 1'b0;
      result_fail_q <= 8'd0;
    end
    else if (request_q & done_tck) begin
      request_q <= 1'b0;
      result_valid_q <= 1'b1;
      result_aborted_q <= aborted_q;
      result_fail_q <= fail_q;
    end
  end

  assign status = {4'd0, result_fail_q, result_aborted_q, |result_fail_q, result_valid_q, busy};

  // Collect the partitions' results
  always @(posedge clk) begin
    if (reset) begin
      part_done_q <= 8'd0;
      part_fail_q <= 8'd0;
    end
    else begin
      part_done_q <= bist_done;
      part_fail_q <= bist_fail;
    end
  end

  // Answer the request, aborting one found high when the core reset ends
  // The result registers have no reset and change only while done is low. After a reset,
  // done stays low for 4096 cycles (3.85 us) before a request found high is answered, which
  // is more than the two periods of the slowest TCK (1 MHz) in which the TCK side can still
  // load the result after the fall, so a core reset never alters a result being loaded.
  always @(posedge clk) begin
    if (reset) begin
      core_state_q <= CORE_START;
      run_q <= 1'b0;
      done_q <= 1'b0;
      settle_q <= 12'd0;
    end
    else begin
      case (core_state_q)
        CORE_START: begin
          settle_q <= settle_q + 12'd1;
          if (settle_q == 12'd4095) begin
            if (request_core) begin
              core_state_q <= CORE_DONE;
              done_q <= 1'b1;
            end
            else
              core_state_q <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_core) begin
            core_state_q <= CORE_RUN;
            run_q <= 1'b1;
          end
        end
        CORE_RUN: begin
          if (~request_core) begin
            core_state_q <= CORE_IDLE;
            run_q <= 1'b0;
          end
          else if (&part_done_q) begin
            core_state_q <= CORE_DONE;
            run_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
        default: begin
          if (~request_core) begin
            core_state_q <= CORE_IDLE;
            done_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the result while done is low
  always @(posedge clk) begin
    if ((core_state_q == CORE_START) & ~reset & (settle_q == 12'd4095)) begin
      aborted_q <= 1'b1;
      fail_q <= 8'd0;
    end
    else if ((core_state_q == CORE_RUN) & ~reset & request_core & (&part_done_q)) begin
      aborted_q <= 1'b0;
      fail_q <= part_fail_q;
    end
  end

  assign bist_run = run_q;

endmodule
