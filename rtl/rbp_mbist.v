// Memory BIST and clear engine

module rbp_mbist (
  input          clk,
  input          reset,
  input          bist_run,
  input          frame_open,
  output         bist_done,
  output         bist_fail,
  output         sram_owned,
  output         bist_sel,
  output         bist_ce,
  output         bist_we,
  output [7:0]   bist_addr,
  output         bist_wdata,
  input  [63:0]  way0_rdata,
  input  [63:0]  way1_rdata,
  input  [63:0]  rpf_rdata,
  input  [127:0] vmap_rdata,
  input  [63:0]  prune0_rdata,
  input  [63:0]  prune1_rdata,
  input  [63:0]  prune2_rdata,
  input  [63:0]  prune3_rdata
);

  localparam MODE_CLEAR = 3'd0;
  localparam MODE_IDLE  = 3'd1;
  localparam MODE_RUN   = 3'd2;
  localparam MODE_WAIT  = 3'd3;
  localparam MODE_DONE  = 3'd4;
  localparam MODE_DRAIN = 3'd5;

  reg [2:0] mode_q;
  reg [2:0] element_q;
  reg       phase_q;
  reg [7:0] addr_q;
  reg       ce_q;
  reg       we_q;
  reg       data_q;
  reg       owned_q;
  reg       select_q;
  reg       done_q;
  reg       fail_q;
  reg       check_q;
  reg       expect_q;
  reg [7:0] mismatch_q;

  reg [2:0] next_mode;
  reg [2:0] next_element;
  reg       next_phase;
  reg [7:0] next_addr;

  // Decode the March C- element
  wire descending = (element_q == 3'd3) | (element_q == 3'd4);
  wire two_ops = (element_q != 3'd0) & (element_q != 3'd5);
  wire address_done = ~two_ops | phase_q;
  wire last_address = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
  wire next_descending = (element_q == 3'd2) | (element_q == 3'd3);

  // Step through clear, run and result
  always @* begin
    next_mode = mode_q;
    next_element = element_q;
    next_phase = phase_q;
    next_addr = addr_q;
    case (mode_q)
      // Keep the ports closed when a run is asked for during the clear
      MODE_CLEAR: begin
        next_addr = addr_q + 8'd1;
        if (addr_q == 8'd255) begin
          next_mode = bist_run ? MODE_DRAIN : MODE_IDLE;
          next_element = 3'd0;
          next_phase = 1'b0;
        end
      end
      MODE_IDLE: begin
        next_element = 3'd0;
        next_phase = 1'b0;
        next_addr = 8'd0;
        if (bist_run)
          next_mode = MODE_DRAIN;
      end
      // Let a frame already started arrive whole and finish its lookups before the first access
      // A stop during the wait still waits, since the clear after it writes every SRAM too.
      MODE_DRAIN: begin
        next_addr = frame_open ? 8'd0 : addr_q + 8'd1;
        if (addr_q == 8'd15) begin
          next_mode = bist_run ? MODE_RUN : MODE_CLEAR;
          next_addr = 8'd0;
        end
      end
      MODE_RUN: begin
        if (~bist_run) begin
          next_mode = MODE_CLEAR;
          next_addr = 8'd0;
        end
        else if (~address_done) begin
          next_phase = 1'b1;
        end
        else if (~last_address) begin
          next_phase = 1'b0;
          next_addr = descending ? addr_q - 8'd1 : addr_q + 8'd1;
        end
        else if (element_q == 3'd5) begin
          next_mode = MODE_WAIT;
          next_phase = 1'b0;
        end
        else begin
          next_element = element_q + 3'd1;
          next_phase = 1'b0;
          next_addr = next_descending ? 8'd255 : 8'd0;
        end
      end
      MODE_WAIT: begin
        next_phase = 1'b1;
        if (~bist_run) begin
          next_mode = MODE_CLEAR;
          next_addr = 8'd0;
        end
        else if (phase_q)
          next_mode = MODE_DONE;
      end
      default: begin
        if (~bist_run) begin
          next_mode = MODE_CLEAR;
          next_addr = 8'd0;
        end
      end
    endcase
  end

  // Register the state and the SRAM command
  always @(posedge clk) begin
    if (reset) begin
      mode_q <= MODE_CLEAR;
      element_q <= 3'd0;
      phase_q <= 1'b0;
      addr_q <= 8'd0;
      ce_q <= 1'b1;
      we_q <= 1'b1;
      data_q <= 1'b0;
      owned_q <= 1'b1;
      select_q <= 1'b1;
      done_q <= 1'b0;
    end
    else begin
      mode_q <= next_mode;
      element_q <= next_element;
      phase_q <= next_phase;
      addr_q <= next_addr;
      ce_q <= (next_mode == MODE_CLEAR) | (next_mode == MODE_RUN);
      we_q <= (next_mode == MODE_CLEAR) | ((next_mode == MODE_RUN) & ((next_element == 3'd0) | next_phase));
      data_q <= (next_mode == MODE_RUN) & (next_phase ? (next_element == 3'd1) | (next_element == 3'd3) : (next_element == 3'd2) | (next_element == 3'd4));
      owned_q <= next_mode != MODE_IDLE;
      select_q <= (next_mode != MODE_IDLE) & (next_mode != MODE_DRAIN);
      done_q <= next_mode == MODE_DONE;
    end
  end

  // Compare every read in the cycle after it
  always @(posedge clk) begin
    if (reset) begin
      check_q <= 1'b0;
      mismatch_q <= 8'd0;
    end
    else begin
      check_q <= ce_q & ~we_q;
      mismatch_q[0] <= check_q & (|(way0_rdata ^ {64{expect_q}}));
      mismatch_q[1] <= check_q & (|(way1_rdata ^ {64{expect_q}}));
      mismatch_q[2] <= check_q & (|(rpf_rdata ^ {64{expect_q}}));
      mismatch_q[3] <= check_q & (|(vmap_rdata ^ {128{expect_q}}));
      mismatch_q[4] <= check_q & (|(prune0_rdata ^ {64{expect_q}}));
      mismatch_q[5] <= check_q & (|(prune1_rdata ^ {64{expect_q}}));
      mismatch_q[6] <= check_q & (|(prune2_rdata ^ {64{expect_q}}));
      mismatch_q[7] <= check_q & (|(prune3_rdata ^ {64{expect_q}}));
    end
  end

  always @(posedge clk) begin
    expect_q <= data_q;
  end

  // Collect the result of a run
  always @(posedge clk) begin
    if (reset)
      fail_q <= 1'b0;
    else if (mode_q == MODE_DRAIN)
      fail_q <= 1'b0;
    else if (|mismatch_q)
      fail_q <= 1'b1;
  end

  assign sram_owned = owned_q | reset;
  assign bist_sel = select_q | reset;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_wdata = data_q;
  assign bist_done = done_q & ~reset;
  assign bist_fail = done_q & fail_q & ~reset;

endmodule
