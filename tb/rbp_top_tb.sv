// Block testbench

`timescale 1ns/1ps

module rbp_top_tb;
  import rbp_model::*;

  // run control
  real period_ns;
  string test_name;
  string test_list;
  string tests [$];
  int unsigned seed;
  longint cycle;
  longint watchdog_cycles;
  bit finished;

  logic clk;
  logic rst_n;

  // data ports
  logic [7:0] ig_in_valid;
  wire [7:0] ig_in_ready;
  logic [7:0] ig_in_last;
  logic [511:0] ig_in_data [8];
  logic [7:0] ig_in_bytes [8];
  wire [7:0] ig_out_valid;
  logic [7:0] ig_out_ready;
  wire [127:0] ig_out_desc [8];
  logic [7:0] eg_in_valid;
  wire [7:0] eg_in_ready;
  logic [7:0] eg_in_last;
  logic [511:0] eg_in_data [8];
  logic [11:0] eg_in_meta [8];
  wire [7:0] eg_out_valid;
  logic [7:0] eg_out_ready;
  wire [7:0] eg_out_last;
  wire [511:0] eg_out_data [8];
  wire [16:0] eg_out_meta [8];

  // configuration, test access and scan
  logic cfg_in_valid;
  wire cfg_in_ready;
  logic cfg_in_last;
  logic [63:0] cfg_in_data;
  wire cfg_out_valid;
  logic cfg_out_ready;
  wire cfg_out_last;
  wire [63:0] cfg_out_data;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_trst_n;
  wire jtag_tdo;
  logic scan_en;
  logic test_mode;
  logic [67:0] scan_in;
  wire [67:0] scan_out;

  rbp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ig_in0_valid(ig_in_valid[0]),
    .ig_in0_ready(ig_in_ready[0]),
    .ig_in0_last(ig_in_last[0]),
    .ig_in0_data(ig_in_data[0]),
    .ig_in0_bytes(ig_in_bytes[0]),
    .ig_out0_valid(ig_out_valid[0]),
    .ig_out0_ready(ig_out_ready[0]),
    .ig_out0_desc(ig_out_desc[0]),
    .eg_in0_valid(eg_in_valid[0]),
    .eg_in0_ready(eg_in_ready[0]),
    .eg_in0_last(eg_in_last[0]),
    .eg_in0_data(eg_in_data[0]),
    .eg_in0_meta(eg_in_meta[0]),
    .eg_out0_valid(eg_out_valid[0]),
    .eg_out0_ready(eg_out_ready[0]),
    .eg_out0_last(eg_out_last[0]),
    .eg_out0_data(eg_out_data[0]),
    .eg_out0_meta(eg_out_meta[0]),
    .ig_in1_valid(ig_in_valid[1]),
    .ig_in1_ready(ig_in_ready[1]),
    .ig_in1_last(ig_in_last[1]),
    .ig_in1_data(ig_in_data[1]),
    .ig_in1_bytes(ig_in_bytes[1]),
    .ig_out1_valid(ig_out_valid[1]),
    .ig_out1_ready(ig_out_ready[1]),
    .ig_out1_desc(ig_out_desc[1]),
    .eg_in1_valid(eg_in_valid[1]),
    .eg_in1_ready(eg_in_ready[1]),
    .eg_in1_last(eg_in_last[1]),
    .eg_in1_data(eg_in_data[1]),
    .eg_in1_meta(eg_in_meta[1]),
    .eg_out1_valid(eg_out_valid[1]),
    .eg_out1_ready(eg_out_ready[1]),
    .eg_out1_last(eg_out_last[1]),
    .eg_out1_data(eg_out_data[1]),
    .eg_out1_meta(eg_out_meta[1]),
    .ig_in2_valid(ig_in_valid[2]),
    .ig_in2_ready(ig_in_ready[2]),
    .ig_in2_last(ig_in_last[2]),
    .ig_in2_data(ig_in_data[2]),
    .ig_in2_bytes(ig_in_bytes[2]),
    .ig_out2_valid(ig_out_valid[2]),
    .ig_out2_ready(ig_out_ready[2]),
    .ig_out2_desc(ig_out_desc[2]),
    .eg_in2_valid(eg_in_valid[2]),
    .eg_in2_ready(eg_in_ready[2]),
    .eg_in2_last(eg_in_last[2]),
    .eg_in2_data(eg_in_data[2]),
    .eg_in2_meta(eg_in_meta[2]),
    .eg_out2_valid(eg_out_valid[2]),
    .eg_out2_ready(eg_out_ready[2]),
    .eg_out2_last(eg_out_last[2]),
    .eg_out2_data(eg_out_data[2]),
    .eg_out2_meta(eg_out_meta[2]),
    .ig_in3_valid(ig_in_valid[3]),
    .ig_in3_ready(ig_in_ready[3]),
    .ig_in3_last(ig_in_last[3]),
    .ig_in3_data(ig_in_data[3]),
    .ig_in3_bytes(ig_in_bytes[3]),
    .ig_out3_valid(ig_out_valid[3]),
    .ig_out3_ready(ig_out_ready[3]),
    .ig_out3_desc(ig_out_desc[3]),
    .eg_in3_valid(eg_in_valid[3]),
    .eg_in3_ready(eg_in_ready[3]),
    .eg_in3_last(eg_in_last[3]),
    .eg_in3_data(eg_in_data[3]),
    .eg_in3_meta(eg_in_meta[3]),
    .eg_out3_valid(eg_out_valid[3]),
    .eg_out3_ready(eg_out_ready[3]),
    .eg_out3_last(eg_out_last[3]),
    .eg_out3_data(eg_out_data[3]),
    .eg_out3_meta(eg_out_meta[3]),
    .ig_in4_valid(ig_in_valid[4]),
    .ig_in4_ready(ig_in_ready[4]),
    .ig_in4_last(ig_in_last[4]),
    .ig_in4_data(ig_in_data[4]),
    .ig_in4_bytes(ig_in_bytes[4]),
    .ig_out4_valid(ig_out_valid[4]),
    .ig_out4_ready(ig_out_ready[4]),
    .ig_out4_desc(ig_out_desc[4]),
    .eg_in4_valid(eg_in_valid[4]),
    .eg_in4_ready(eg_in_ready[4]),
    .eg_in4_last(eg_in_last[4]),
    .eg_in4_data(eg_in_data[4]),
    .eg_in4_meta(eg_in_meta[4]),
    .eg_out4_valid(eg_out_valid[4]),
    .eg_out4_ready(eg_out_ready[4]),
    .eg_out4_last(eg_out_last[4]),
    .eg_out4_data(eg_out_data[4]),
    .eg_out4_meta(eg_out_meta[4]),
    .ig_in5_valid(ig_in_valid[5]),
    .ig_in5_ready(ig_in_ready[5]),
    .ig_in5_last(ig_in_last[5]),
    .ig_in5_data(ig_in_data[5]),
    .ig_in5_bytes(ig_in_bytes[5]),
    .ig_out5_valid(ig_out_valid[5]),
    .ig_out5_ready(ig_out_ready[5]),
    .ig_out5_desc(ig_out_desc[5]),
    .eg_in5_valid(eg_in_valid[5]),
    .eg_in5_ready(eg_in_ready[5]),
    .eg_in5_last(eg_in_last[5]),
    .eg_in5_data(eg_in_data[5]),
    .eg_in5_meta(eg_in_meta[5]),
    .eg_out5_valid(eg_out_valid[5]),
    .eg_out5_ready(eg_out_ready[5]),
    .eg_out5_last(eg_out_last[5]),
    .eg_out5_data(eg_out_data[5]),
    .eg_out5_meta(eg_out_meta[5]),
    .ig_in6_valid(ig_in_valid[6]),
    .ig_in6_ready(ig_in_ready[6]),
    .ig_in6_last(ig_in_last[6]),
    .ig_in6_data(ig_in_data[6]),
    .ig_in6_bytes(ig_in_bytes[6]),
    .ig_out6_valid(ig_out_valid[6]),
    .ig_out6_ready(ig_out_ready[6]),
    .ig_out6_desc(ig_out_desc[6]),
    .eg_in6_valid(eg_in_valid[6]),
    .eg_in6_ready(eg_in_ready[6]),
    .eg_in6_last(eg_in_last[6]),
    .eg_in6_data(eg_in_data[6]),
    .eg_in6_meta(eg_in_meta[6]),
    .eg_out6_valid(eg_out_valid[6]),
    .eg_out6_ready(eg_out_ready[6]),
    .eg_out6_last(eg_out_last[6]),
    .eg_out6_data(eg_out_data[6]),
    .eg_out6_meta(eg_out_meta[6]),
    .ig_in7_valid(ig_in_valid[7]),
    .ig_in7_ready(ig_in_ready[7]),
    .ig_in7_last(ig_in_last[7]),
    .ig_in7_data(ig_in_data[7]),
    .ig_in7_bytes(ig_in_bytes[7]),
    .ig_out7_valid(ig_out_valid[7]),
    .ig_out7_ready(ig_out_ready[7]),
    .ig_out7_desc(ig_out_desc[7]),
    .eg_in7_valid(eg_in_valid[7]),
    .eg_in7_ready(eg_in_ready[7]),
    .eg_in7_last(eg_in_last[7]),
    .eg_in7_data(eg_in_data[7]),
    .eg_in7_meta(eg_in_meta[7]),
    .eg_out7_valid(eg_out_valid[7]),
    .eg_out7_ready(eg_out_ready[7]),
    .eg_out7_last(eg_out_last[7]),
    .eg_out7_data(eg_out_data[7]),
    .eg_out7_meta(eg_out_meta[7]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stop the run at the first fault
  task automatic fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("[%0.1f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic note(string message);
    $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
  endtask

  // Items in the drivers' queues
  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
    int kind;
    int gap;
    int split;
  } cfg_item_t;

  data_item_t ig_send [8][$];
  data_item_t eg_send [8][$];
  cfg_item_t cfg_send [$];

  // Driver states: -1 idle, 2 waiting, 3 between beats, 0 and 1 presenting a beat
  int ig_state [8];
  int ig_wait [8];
  data_item_t ig_current [8];
  int eg_state [8];
  int eg_wait [8];
  data_item_t eg_current [8];
  int cfg_state;
  int cfg_wait;
  cfg_item_t cfg_current;

  // Ready of the outputs in percent
  int ig_ready_percent [8];
  int eg_ready_percent [8];
  int cfg_ready_percent;

  // Transfers seen at the last rising edge
  bit [7:0] ig_in_fire;
  bit [7:0] eg_in_fire;
  bit cfg_in_fire;

  // Frames expected at the outputs
  typedef struct {
    window_t window;
    int bytes;
    logic [11:0] meta;
    longint t_first;
    longint t_valid;
    bit valid_seen;
  } frame_t;

  frame_t ig_expect [8][$];
  frame_t eg_expect [8][$];
  bit ig_holding [8];
  logic [511:0] ig_hold_data [8];
  int ig_hold_bytes [8];
  longint ig_hold_t [8];
  bit eg_holding [8];
  logic [511:0] eg_hold_data [8];
  logic [11:0] eg_hold_meta [8];
  longint eg_hold_t [8];

  // Output side state
  bit ig_out_waiting [8];
  logic [127:0] ig_out_previous [8];
  bit eg_out_waiting [8];
  logic [529:0] eg_out_previous [8];
  int eg_out_beat [8];
  window_t eg_next_window [8];
  logic [16:0] eg_next_meta [8];
  longint unsigned ig_way_version [8];
  longint unsigned ig_other_version [8];
  longint unsigned eg_version [8];

  // Latency and throughput records
  longint ig_ready_low_last [8];
  longint eg_ready_low_last [8];
  int ig_latency_max [8];
  int eg_latency_max [8];
  bit check_limits;
  longint ig_first_count [8];
  longint ig_first_start [8];
  longint ig_first_end [8];
  longint eg_first_count [8];
  longint eg_first_start [8];
  longint eg_first_end [8];
  bit [7:0] check_slot_rate;
  longint slot_stalls [8][$];
  longint ig_descriptors [8];
  longint eg_results [8];
  longint ig_reason_seen [8];
  longint eg_drops_seen;
  longint unsigned version_switches;


  cfg_expect_t cfg_expect [$];
  bit cfg_holding;
  logic [63:0] cfg_hold_header;
  int cfg_out_beat;
  bit cfg_out_waiting;
  logic [64:0] cfg_out_previous;
  longint cfg_responses;
  longint cfg_requests_expected;
  logic [63:0] cfg_last_read;
  bit cfg_data_unchecked;

  // Counter reads waiting for their frames
  cfg_expect_t counter_checks [$];
  longint counter_checks_done;

  // Reset tracking
  bit monitors_on;
  int reset_edge;
  longint release_edge;
  bit released;
  bit [7:0] eg_ready_seen_after_release;
  bit [7:0] ig_ready_seen_after_release;

  // Ingress closed for a BIST run, logged as an SRAM clear at the first edge with ready low
  bit clear_watch;
  bit [7:0] clear_logged;
  bit [7:0] clear_held_first;
  longint ig_low_since [8];
  longint ig_closed_for [8];

  // Ingress around a run asked for during a clear: 0 until closed, 1 closed, 2 open for good
  bit reopen_watch;
  int reopen_state [8];
  longint reopen_open_at [8];
  int reopen_first_beats [8];

  // Table set-up that the frame generators draw from
  logic [5:0] fabric_port [8];

  function automatic logic [31:0] partition_address(int p, int region, int offset);
    return {4'(p), 12'(rbp_reference::random32()), 4'(region), 12'(offset)};
  endfunction

  function automatic logic [31:0] counter_address(int p, int reason);
    return {4'h8, 12'(rbp_reference::random32()), 4'h0, 6'd0, 3'(p), 3'(reason)};
  endfunction

  // Pick the table versions that explain one descriptor
  task automatic check_descriptor(int p, frame_t f, logic [127:0] seen);
    longint unsigned low;
    longint unsigned way_high;
    longint unsigned other_high;
    longint unsigned clear_cap;
    logic [127:0] expected;
    bit matched;
    int latency;
    int reason;

    low = rbp_reference::versions_answered_before(p, f.t_first);
    way_high = rbp_reference::versions_accepted_before(p, f.t_first);
    other_high = rbp_reference::versions_accepted_before(p, cycle + 1);
    clear_cap = rbp_reference::versions_before_clear(p, f.t_first);
    if (way_high > clear_cap)
      way_high = clear_cap;
    if (other_high > clear_cap)
      other_high = clear_cap;
    matched = 0;
    for (longint unsigned vw = (low > ig_way_version[p] ? low : ig_way_version[p]); vw <= way_high && !matched; vw++)
      for (longint unsigned vo = (low > ig_other_version[p] ? low : ig_other_version[p]); vo <= other_high && !matched; vo++)
        if (rbp_reference::ingress(p, f.window, f.bytes, vw, vo) === seen) begin
          matched = 1;
          if (vw != ig_way_version[p] || vo != ig_other_version[p])
            version_switches++;
          ig_way_version[p] = vw;
          ig_other_version[p] = vo;
        end
    if (!matched) begin
      expected = rbp_reference::ingress(p, f.window, f.bytes, low > ig_way_version[p] ? low : ig_way_version[p], low > ig_other_version[p] ? low : ig_other_version[p]);
      if (rbp_reference::unknown_bits(seen, expected) != 0)
        fail($sformatf("ingress port %0d descriptor has unknown bits where the model expects defined values, frame in at cycle %0d (%0d bytes): expected %h, seen %h", p, f.t_first, f.bytes, expected, seen));
      else
        fail($sformatf("ingress port %0d descriptor mismatch, frame in at cycle %0d (%0d bytes): expected %h, seen %h (tables at %0d to %0d)", p, f.t_first, f.bytes, expected, seen, low, other_high));
    end

    // fail on an unknown descriptor that the model predicts too, since only unknown bytes inside the frame give one
    if (matched && $isunknown(seen))
      fail($sformatf("ingress port %0d descriptor %h is unknown as the model predicts, so the frame in at cycle %0d carries unknown bytes inside its %0d bytes", p, seen, f.t_first, f.bytes));

    // latency while the output was ready
    latency = int'(cycle - f.t_first);
    if (ig_ready_low_last[p] < f.t_first) begin
      if (latency > ig_latency_max[p])
        ig_latency_max[p] = latency;
      if (check_limits && latency > 14)
        fail($sformatf("ingress port %0d latency %0d cycles over 14 for frame in at cycle %0d", p, latency, f.t_first));
    end

    // record a drop for the counters
    ig_descriptors[p]++;
    if (seen[3]) begin
      reason = seen[2:0];
      ig_reason_seen[reason]++;
      rbp_reference::drop_events[p][reason].push_back('{f.t_first, f.t_valid});
    end
  endtask

  task automatic check_first_result(int p, frame_t f, logic [511:0] seen_data, logic [16:0] seen_meta);
    longint unsigned low;
    longint unsigned high;
    window_t out;
    logic [16:0] result;
    bit matched;
    int latency;

    low = rbp_reference::versions_answered_before(p, f.t_first);
    high = rbp_reference::versions_accepted_before(p, cycle + 1);
    matched = 0;
    for (longint unsigned v = (low > eg_version[p] ? low : eg_version[p]); v <= high && !matched; v++) begin
      rbp_reference::egress(p, f.window, f.meta, v, out, result);
      if (out[511:0] === seen_data && result === seen_meta) begin
        matched = 1;
        eg_version[p] = v;
      end
    end
    if (!matched) begin
      rbp_reference::egress(p, f.window, f.meta, low > eg_version[p] ? low : eg_version[p], out, result);
      if (rbp_reference::unknown_bits({seen_meta, seen_data}, {result, out[511:0]}) != 0)
        fail($sformatf("egress port %0d first beat has unknown bits where the model expects defined values, frame in at cycle %0d (meta %h): expected meta %h data %h, seen meta %h data %h", p, f.t_first, f.meta, result, out[511:0], seen_meta, seen_data));
      else
        fail($sformatf("egress port %0d first beat mismatch, frame in at cycle %0d (meta %h): expected meta %h data %h, seen meta %h data %h (tables at %0d to %0d of %0d)", p, f.t_first, f.meta, result, out[511:0], seen_meta, seen_data, low, high, rbp_reference::write_count[p]));
    end

    // fail on an unknown output that the model predicts too, in either beat
    if (matched && ($isunknown(out) || $isunknown(result)))
      fail($sformatf("egress port %0d output is unknown as the model predicts, so the frame in at cycle %0d (meta %h) carries unknown bytes inside its count: meta %h data %h", p, f.t_first, f.meta, result, out));
    eg_next_window[p] = out;
    eg_next_meta[p] = result;

    latency = int'(cycle - f.t_first);
    if (eg_ready_low_last[p] < f.t_first) begin
      if (latency > eg_latency_max[p])
        eg_latency_max[p] = latency;
      if (check_limits && latency > 8)
        fail($sformatf("egress port %0d latency %0d cycles over 8 for frame in at cycle %0d", p, latency, f.t_first));
    end
    eg_results[p]++;
    if (result[16]) begin
      eg_drops_seen++;
      rbp_reference::drop_events[p][7].push_back('{f.t_first, f.t_valid});
    end
  endtask

  // Judge a counter read once every frame that could count is resolved
  function automatic bit counter_ready(cfg_expect_t c);
    int p;
    p = c.port;
    if (ig_expect[p].size() > 0 && ig_expect[p][0].t_first < c.t_response)
      return 0;
    if (ig_holding[p] && ig_hold_t[p] < c.t_response)
      return 0;
    if (eg_expect[p].size() > 0 && eg_expect[p][0].t_first < c.t_response)
      return 0;
    if (eg_holding[p] && eg_hold_t[p] < c.t_response)
      return 0;
    return 1;
  endfunction

  task automatic check_counter(cfg_expect_t c);
    longint low;
    longint high;
    logic [31:0] offset;
    low = 0;
    high = 0;
    for (int k = 0; k < rbp_reference::drop_events[c.port][c.reason].size(); k++) begin
      if (rbp_reference::drop_events[c.port][c.reason][k].t_first > c.base_response && c.base_response >= 0 && rbp_reference::drop_events[c.port][c.reason][k].t_valid < c.t_accept)
        low++;
      if (rbp_reference::drop_events[c.port][c.reason][k].t_valid >= c.base_accept && rbp_reference::drop_events[c.port][c.reason][k].t_first < c.t_response)
        high++;
    end
    offset = c.data[31:0] - c.base_value - 32'(low);
    if (c.data[63:32] != 0 || longint'(offset) > high - low)
      fail($sformatf("counter port %0d reason %0d read %0d, expected %0d plus %0d to %0d (request at cycle %0d, response at %0d)", c.port, c.reason, c.data, c.base_value, low, high, c.t_accept, c.t_response));
    counter_checks_done++;
  endtask

  // Forget everything in flight when the core reset takes the data ports
  task automatic flush_data();
    for (int p = 0; p < 8; p++) begin
      ig_expect[p].delete();
      eg_expect[p].delete();
      ig_holding[p] = 0;
      eg_holding[p] = 0;
      ig_out_waiting[p] = 0;
      eg_out_waiting[p] = 0;
      eg_out_beat[p] = 0;
      slot_stalls[p].delete();
    end
  endtask

  task automatic flush_config();
    cfg_expect.delete();
    counter_checks.delete();
    cfg_holding = 0;
    cfg_out_beat = 0;
    cfg_out_waiting = 0;
    cfg_responses = 0;
    cfg_requests_expected = 0;
  endtask

  // Everything behind the ports is cleared once the data ports are held
  task automatic reset_model();
    rbp_reference::reset_all();
    for (int p = 0; p < 8; p++) begin
      ig_way_version[p] = rbp_reference::write_count[p];
      ig_other_version[p] = rbp_reference::write_count[p];
      eg_version[p] = rbp_reference::write_count[p];
      for (int r = 0; r < 8; r++) begin
        rbp_reference::counter_base[p][r] = 0;
        rbp_reference::counter_write_accept[p][r] = cycle;
        rbp_reference::counter_write_response[p][r] = cycle;
        rbp_reference::drop_events[p][r].delete();
      end
    end
  endtask

  // Clock
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // Sample every port at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edge++;
      ig_ready_seen_after_release = 0;
      eg_ready_seen_after_release = 0;
    end else if (reset_edge != 0) begin
      reset_edge = 0;
      release_edge = cycle;
      released = 1;
      eg_ready_seen_after_release = 0;
      ig_ready_seen_after_release = 0;
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: %s still running after %0d cycles", test_list, cycle));
    check_reset_ports();

    // judge no port before the first reset has taken it
    if (monitors_on) begin
      for (int p = 0; p < 8; p++) begin
        monitor_ingress(p);
        monitor_egress(p);
      end
      monitor_config();
    end
    if (reset_edge == 2)
      flush_config();
    if (reset_edge == 3) begin
      flush_data();
      reset_model();
      monitors_on = 1;
    end

    // time every long closed stretch of the ingress, and log the clear once it has lasted 32 edges
    for (int p = 0; p < 8; p++) begin
      if (!rst_n)
        ig_low_since[p] = -1;
      else if (ig_in_ready[p] === 1'b1) begin
        if (ig_low_since[p] >= 0 && cycle - ig_low_since[p] > 100)
          ig_closed_for[p] = cycle - ig_low_since[p];
        ig_low_since[p] = -1;
      end else if (ig_low_since[p] < 0)
        ig_low_since[p] = cycle;
    end
    if (clear_watch && rst_n)
      for (int p = 0; p < 8; p++) begin
        if (!clear_logged[p] && ig_low_since[p] >= 0 && cycle - ig_low_since[p] >= 32) begin
          rbp_reference::log_clear(p, ig_low_since[p]);
          clear_logged[p] = 1;
          clear_held_first[p] = ig_holding[p] && ig_hold_t[p] < ig_low_since[p];
        end
      end

    // once a port has opened after the clear, it must stay open until the watch ends
    if (reopen_watch)
      for (int p = 0; p < 8; p++) begin
        if (reopen_state[p] == 2 && ig_in_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d ig_in_ready fell again %0d cycles after it rose at cycle %0d, with %0d first beats taken, before the run asked for during the clear and the clear after it were over", p, cycle - reopen_open_at[p], reopen_open_at[p], reopen_first_beats[p]));
          reopen_state[p] = 1;
        end
        if (reopen_state[p] == 0 && ig_in_ready[p] !== 1'b1)
          reopen_state[p] = 1;
        else if (reopen_state[p] == 1 && rst_n && ig_in_ready[p] === 1'b1) begin
          reopen_state[p] = 2;
          reopen_open_at[p] = cycle;
          reopen_first_beats[p] = 0;
        end
        if (reopen_state[p] == 2 && ig_in_fire[p] && !ig_in_last[p])
          reopen_first_beats[p]++;
      end

    // judge counter reads whose frames are resolved
    while (counter_checks.size() > 0 && counter_ready(counter_checks[0]))
      check_counter(counter_checks.pop_front());

    // fold writes that every frame in flight has to see
    for (int p = 0; p < 8; p++) begin
      longint oldest;
      oldest = cycle + 1;
      if (ig_expect[p].size() > 0 && ig_expect[p][0].t_first < oldest)
        oldest = ig_expect[p][0].t_first;
      if (eg_expect[p].size() > 0 && eg_expect[p][0].t_first < oldest)
        oldest = eg_expect[p][0].t_first;
      if (ig_holding[p] && ig_hold_t[p] < oldest)
        oldest = ig_hold_t[p];
      if (eg_holding[p] && eg_hold_t[p] < oldest)
        oldest = eg_hold_t[p];
      rbp_reference::fold_before(p, oldest);
    end
  end

  // Check the ports that the core reset must hold
  task automatic check_reset_ports();
    if (reset_edge >= 3 && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
      fail($sformatf("configuration port not held at reset edge %0d: cfg_in_ready %b cfg_out_valid %b", reset_edge, cfg_in_ready, cfg_out_valid));
    if (reset_edge >= 4)
      for (int p = 0; p < 8; p++)
        if (ig_in_ready[p] !== 1'b0 || ig_out_valid[p] !== 1'b0 || eg_in_ready[p] !== 1'b0 || eg_out_valid[p] !== 1'b0)
          fail($sformatf("port %0d data ports not held at reset edge %0d: ig_in_ready %b ig_out_valid %b eg_in_ready %b eg_out_valid %b", p, reset_edge, ig_in_ready[p], ig_out_valid[p], eg_in_ready[p], eg_out_valid[p]));
    if (released && rst_n)
      for (int p = 0; p < 8; p++) begin
        if (ig_in_ready[p] === 1'b1 && !ig_ready_seen_after_release[p]) begin
          ig_ready_seen_after_release[p] = 1;
          if (cycle - release_edge < 256)
            fail($sformatf("port %0d ig_in_ready rose %0d cycles after the core reset ended, before the 256-cycle clear", p, cycle - release_edge));
        end
        if (eg_in_ready[p] === 1'b1)
          eg_ready_seen_after_release[p] = 1;
      end
  endtask

  task automatic monitor_ingress(int p);
    frame_t f;

    // input: take first beats and pair them with the next last beat
    ig_in_fire[p] = ig_in_valid[p] && ig_in_ready[p] === 1'b1;
    if (ig_in_valid[p] && ig_in_ready[p] !== 1'b1 && !ig_in_last[p] && check_slot_rate[p] && rst_n) begin
      while (slot_stalls[p].size() > 0 && slot_stalls[p][0] <= cycle - 16)
        void'(slot_stalls[p].pop_front());
      slot_stalls[p].push_back(cycle);
      if (slot_stalls[p].size() > 2)
        fail($sformatf("ingress port %0d held not ready for %0d cycles within 16 with its output ready", p, slot_stalls[p].size()));
    end
    if (ig_in_fire[p]) begin
      if (!ig_in_last[p]) begin
        ig_holding[p] = 1;
        ig_hold_data[p] = ig_in_data[p];
        ig_hold_bytes[p] = ig_in_bytes[p];
        ig_hold_t[p] = cycle;
        if (ig_first_count[p] == 0)
          ig_first_start[p] = cycle;
        ig_first_count[p]++;
        ig_first_end[p] = cycle;
      end else if (ig_holding[p]) begin
        f.window = {ig_in_data[p], ig_hold_data[p]};
        f.bytes = ig_hold_bytes[p];
        f.meta = 0;
        f.t_first = ig_hold_t[p];
        f.t_valid = 0;
        f.valid_seen = 0;
        ig_expect[p].push_back(f);
        ig_holding[p] = 0;
      end
    end

    // output: descriptors in order, held until taken
    if (ig_out_ready[p] !== 1'b1)
      ig_ready_low_last[p] = cycle;
    if (ig_out_valid[p] === 1'b1) begin
      if (ig_expect[p].size() == 0)
        fail($sformatf("ingress port %0d descriptor %h with no frame outstanding", p, ig_out_desc[p]));
      else begin
        if (!ig_expect[p][0].valid_seen) begin
          ig_expect[p][0].valid_seen = 1;
          ig_expect[p][0].t_valid = cycle;
        end
        if (ig_out_waiting[p] && ig_out_desc[p] !== ig_out_previous[p])
          fail($sformatf("ingress port %0d descriptor changed from %h to %h while not ready", p, ig_out_previous[p], ig_out_desc[p]));
        if (ig_out_ready[p] === 1'b1) begin
          ig_out_waiting[p] = 0;
          check_descriptor(p, ig_expect[p].pop_front(), ig_out_desc[p]);
        end else begin
          ig_out_waiting[p] = 1;
          ig_out_previous[p] = ig_out_desc[p];
        end
      end
    end else if (ig_out_waiting[p] && reset_edge == 0)
      fail($sformatf("ingress port %0d dropped its valid before the descriptor was taken", p));
  endtask

  task automatic monitor_egress(int p);
    frame_t f;
    logic [529:0] seen;

    eg_in_fire[p] = eg_in_valid[p] && eg_in_ready[p] === 1'b1;
    if (eg_in_fire[p]) begin
      if (!eg_in_last[p]) begin
        eg_holding[p] = 1;
        eg_hold_data[p] = eg_in_data[p];
        eg_hold_meta[p] = eg_in_meta[p];
        eg_hold_t[p] = cycle;
        if (eg_first_count[p] == 0)
          eg_first_start[p] = cycle;
        eg_first_count[p]++;
        eg_first_end[p] = cycle;
      end else if (eg_holding[p]) begin
        f.window = {eg_in_data[p], eg_hold_data[p]};
        f.bytes = eg_hold_meta[p][11:4];
        f.meta = eg_hold_meta[p];
        f.t_first = eg_hold_t[p];
        f.t_valid = 0;
        f.valid_seen = 0;
        eg_expect[p].push_back(f);
        eg_holding[p] = 0;
      end
    end

    if (eg_out_ready[p] !== 1'b1)
      eg_ready_low_last[p] = cycle;
    seen = {eg_out_last[p], eg_out_meta[p], eg_out_data[p]};
    if (eg_out_valid[p] === 1'b1) begin
      if (eg_out_waiting[p] && seen !== eg_out_previous[p])
        fail($sformatf("egress port %0d output beat changed while not ready", p));
      if (eg_out_beat[p] == 0 && eg_expect[p].size() == 0)
        fail($sformatf("egress port %0d output beat with no frame outstanding (meta %h)", p, eg_out_meta[p]));
      else begin
        if (eg_out_beat[p] == 0 && !eg_expect[p][0].valid_seen) begin
          eg_expect[p][0].valid_seen = 1;
          eg_expect[p][0].t_valid = cycle;
        end
        if (eg_out_ready[p] === 1'b1) begin
          eg_out_waiting[p] = 0;
          if (eg_out_beat[p] == 0) begin
            if (eg_out_last[p] !== 1'b0)
              fail($sformatf("egress port %0d first output beat has last %b", p, eg_out_last[p]));
            check_first_result(p, eg_expect[p].pop_front(), eg_out_data[p], eg_out_meta[p]);
            eg_out_beat[p] = 1;
          end else begin
            if (eg_out_last[p] !== 1'b1)
              fail($sformatf("egress port %0d second output beat has last %b", p, eg_out_last[p]));
            if (rbp_reference::unknown_bits({eg_out_meta[p], eg_out_data[p]}, {eg_next_meta[p], eg_next_window[p][1023:512]}) != 0)
              fail($sformatf("egress port %0d second beat has unknown bits where the model expects defined values: expected meta %h data %h, seen meta %h data %h", p, eg_next_meta[p], eg_next_window[p][1023:512], eg_out_meta[p], eg_out_data[p]));
            else if (eg_out_data[p] !== eg_next_window[p][1023:512] || eg_out_meta[p] !== eg_next_meta[p])
              fail($sformatf("egress port %0d second beat mismatch: expected meta %h data %h, seen meta %h data %h", p, eg_next_meta[p], eg_next_window[p][1023:512], eg_out_meta[p], eg_out_data[p]));
            eg_out_beat[p] = 0;
          end
        end else begin
          eg_out_waiting[p] = 1;
          eg_out_previous[p] = seen;
        end
      end
    end else if (eg_out_waiting[p] && reset_edge == 0)
      fail($sformatf("egress port %0d dropped its valid before the beat was taken", p));
  endtask

  task automatic monitor_config();
    cfg_expect_t e;
    logic [64:0] seen;

    cfg_in_fire = cfg_in_valid && cfg_in_ready === 1'b1;
    if (cfg_in_fire) begin
      if (!cfg_in_last) begin
        cfg_holding = 1;
        cfg_hold_header = cfg_in_data;
      end else if (cfg_holding) begin
        cfg_expect.push_back(rbp_reference::cfg_decode(cfg_hold_header, cfg_in_data, cycle));
        cfg_holding = 0;
      end
    end

    seen = {cfg_out_last, cfg_out_data};
    if (cfg_out_valid === 1'b1) begin
      if (cfg_out_waiting && seen !== cfg_out_previous)
        fail("configuration response word changed while not ready");
      if (cfg_expect.size() == 0)
        fail($sformatf("configuration response %h with no request outstanding", cfg_out_data));
      else if (cfg_out_ready === 1'b1) begin
        cfg_out_waiting = 0;
        if (cfg_out_beat == 0) begin
          if (cfg_out_last !== 1'b0)
            fail("configuration response header has last set");
          e = cfg_expect[0];
          if (cfg_out_data !== e.header && !(e.other_status_ok && cfg_out_data === {e.header[63:48], e.other_status, e.header[39:0]}))
            fail($sformatf("configuration response header mismatch: expected %h, seen %h", e.header, cfg_out_data));
          cfg_expect[0].t_response = cycle;
          if (e.kind == CFG_TABLE_WRITE)
            rbp_reference::log_response(e.partition, cycle);
          if (e.kind == CFG_COUNTER_WRITE)
            rbp_reference::counter_write_response[e.port][e.reason] = cycle;
          cfg_out_beat = 1;
        end else begin
          if (cfg_out_last !== 1'b1)
            fail("configuration response data word has last clear");
          e = cfg_expect.pop_front();
          cfg_last_read = cfg_out_data;
          if (e.kind == CFG_COUNTER_READ && e.header[47:40] == 0) begin
            e.data = cfg_out_data;
            counter_checks.push_back(e);
          end else if (cfg_out_data !== e.data && !cfg_data_unchecked)
            fail($sformatf("configuration response data mismatch for %h: expected %h, seen %h", e.header, e.data, cfg_out_data));
          cfg_out_beat = 0;
          cfg_responses++;
        end
      end else begin
        cfg_out_waiting = 1;
        cfg_out_previous = seen;
      end
    end else if (cfg_out_waiting && reset_edge == 0)
      fail("configuration output dropped its valid before the word was taken");
  endtask

  // Drive every input at the falling edge
  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      drive_ingress(p);
      drive_egress(p);
      ig_out_ready[p] <= ig_ready_percent[p] >= 100 || rbp_reference::chance(ig_ready_percent[p]);
      eg_out_ready[p] <= eg_ready_percent[p] >= 100 || rbp_reference::chance(eg_ready_percent[p]);
    end
    drive_config();
    cfg_out_ready <= cfg_ready_percent >= 100 || rbp_reference::chance(cfg_ready_percent);
  end

  task automatic drive_ingress(int p);
    if ((ig_state[p] == 0 || ig_state[p] == 1) && ig_in_fire[p]) begin
      if (ig_state[p] == 0 && ig_current[p].kind == ITEM_FRAME)
        ig_state[p] = ig_current[p].split > 0 ? 3 : 1;
      else
        ig_state[p] = -1;
      ig_wait[p] = ig_current[p].split - 1;
    end else if (ig_state[p] == 3) begin
      if (ig_wait[p] <= 0)
        ig_state[p] = 1;
      else
        ig_wait[p]--;
    end
    if (ig_state[p] == -1 && ig_send[p].size() > 0) begin
      ig_current[p] = ig_send[p].pop_front();
      ig_wait[p] = ig_current[p].gap;
      ig_state[p] = 2;
    end
    if (ig_state[p] == 2) begin
      if (ig_wait[p] <= 0)
        ig_state[p] = ig_current[p].kind == ITEM_LONE_LAST ? 1 : 0;
      else
        ig_wait[p]--;
    end
    ig_in_fire[p] = 0;
    if (ig_state[p] == 0 || ig_state[p] == 1) begin
      ig_in_valid[p] <= 1;
      ig_in_last[p] <= ig_state[p] == 1;
      ig_in_data[p] <= ig_state[p] == 1 ? ig_current[p].window[1023:512] : ig_current[p].window[511:0];
      ig_in_bytes[p] <= 8'(ig_current[p].bytes);
    end else begin
      ig_in_valid[p] <= 0;
      ig_in_last[p] <= 1'(rbp_reference::random32());
      ig_in_data[p] <= rbp_reference::random_beat();
      ig_in_bytes[p] <= 8'(rbp_reference::random32());
    end
  endtask

  task automatic drive_egress(int p);
    if ((eg_state[p] == 0 || eg_state[p] == 1) && eg_in_fire[p]) begin
      if (eg_state[p] == 0 && eg_current[p].kind == ITEM_FRAME)
        eg_state[p] = eg_current[p].split > 0 ? 3 : 1;
      else
        eg_state[p] = -1;
      eg_wait[p] = eg_current[p].split - 1;
    end else if (eg_state[p] == 3) begin
      if (eg_wait[p] <= 0)
        eg_state[p] = 1;
      else
        eg_wait[p]--;
    end
    if (eg_state[p] == -1 && eg_send[p].size() > 0) begin
      eg_current[p] = eg_send[p].pop_front();
      eg_wait[p] = eg_current[p].gap;
      eg_state[p] = 2;
    end
    if (eg_state[p] == 2) begin
      if (eg_wait[p] <= 0)
        eg_state[p] = eg_current[p].kind == ITEM_LONE_LAST ? 1 : 0;
      else
        eg_wait[p]--;
    end
    eg_in_fire[p] = 0;
    if (eg_state[p] == 0 || eg_state[p] == 1) begin
      eg_in_valid[p] <= 1;
      eg_in_last[p] <= eg_state[p] == 1;
      eg_in_data[p] <= eg_state[p] == 1 ? eg_current[p].window[1023:512] : eg_current[p].window[511:0];
      // the meta is read on the first beat only, so the second carries noise
      eg_in_meta[p] <= eg_state[p] == 1 ? 12'(rbp_reference::random32()) : eg_current[p].meta;
    end else begin
      eg_in_valid[p] <= 0;
      eg_in_last[p] <= 1'(rbp_reference::random32());
      eg_in_data[p] <= rbp_reference::random_beat();
      eg_in_meta[p] <= 12'(rbp_reference::random32());
    end
  endtask

  task automatic drive_config();
    if ((cfg_state == 0 || cfg_state == 1) && cfg_in_fire) begin
      if (cfg_state == 0 && cfg_current.kind == ITEM_FRAME)
        cfg_state = cfg_current.split > 0 ? 3 : 1;
      else
        cfg_state = -1;
      cfg_wait = cfg_current.split - 1;
    end else if (cfg_state == 3) begin
      if (cfg_wait <= 0)
        cfg_state = 1;
      else
        cfg_wait--;
    end
    if (cfg_state == -1 && cfg_send.size() > 0) begin
      cfg_current = cfg_send.pop_front();
      cfg_wait = cfg_current.gap;
      cfg_state = 2;
    end
    if (cfg_state == 2) begin
      if (cfg_wait <= 0)
        cfg_state = cfg_current.kind == ITEM_LONE_LAST ? 1 : 0;
      else
        cfg_wait--;
    end
    cfg_in_fire = 0;
    if (cfg_state == 0 || cfg_state == 1) begin
      cfg_in_valid <= 1;
      cfg_in_last <= cfg_state == 1;
      cfg_in_data <= cfg_state == 1 ? cfg_current.data : cfg_current.header;
    end else begin
      cfg_in_valid <= 0;
      cfg_in_last <= 1'(rbp_reference::random32());
      cfg_in_data <= {rbp_reference::random32(), rbp_reference::random32()};
    end
  endtask

  // Configuration requests
  task automatic cfg_post(logic [7:0] opcode, logic [31:0] address, logic [63:0] data);
    cfg_item_t item;
    item.header = {opcode, 8'(rbp_reference::random32()), 16'(rbp_reference::random32()), address};
    item.data = data;
    item.kind = ITEM_FRAME;
    item.gap = 0;
    item.split = 0;
    cfg_send.push_back(item);
    cfg_requests_expected++;
  endtask

  task automatic cfg_wait_all();
    while (cfg_send.size() > 0 || cfg_state != -1 || cfg_responses < cfg_requests_expected || counter_checks.size() > 0)
      @(posedge clk);
  endtask

  task automatic table_write(int p, int region, int offset, logic [63:0] data);
    cfg_post(8'h01, partition_address(p, region, offset), data);
  endtask

  task automatic cfg_table_read(int p, int region, int offset);
    cfg_post(8'h02, partition_address(p, region, offset), {rbp_reference::random32(), rbp_reference::random32()});
  endtask

  // Read and return one word, for checks that need the value
  task automatic cfg_read_value(logic [31:0] address, output logic [63:0] value);
    cfg_post(8'h02, address, 0);
    cfg_wait_all();
    value = cfg_last_read;
  endtask

  // Fill the tables of one partition with a small random set
  task automatic configure_partition(int p, int nicks, int rpf_good_percent, int adjacencies);
    logic [63:0] entry;
    logic [15:0] n;
    logic [63:0] word;
    rbp_reference::known_nick[p].delete();

    // fabric port number
    table_write(p, 9, 0, {58'(rbp_reference::random32()), fabric_port[p]});

    // nicknames at indices 0 to 7 of both ways
    for (int k = 0; k < nicks; k++) begin
      n = rbp_reference::nick_for(k % 2, 8'(k / 2));
      entry = {1'b1, 15'(rbp_reference::random32()), n, 18'(rbp_reference::random32()), 6'(rbp_reference::random32()), 1'(rbp_reference::random32()), 3'(rbp_reference::random32()), 2'(rbp_reference::random32()), 2'(rbp_reference::random32())};
      table_write(p, k % 2, k / 2, entry);
      rbp_reference::known_nick[p].push_back(n);
    end

    // RPF words that cover those indices on every tree
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 2; w++) begin
        for (int b = 0; b < 8; b++) begin
          if (rbp_reference::chance(rpf_good_percent))
            word[8*b +: 8] = {1'b1, 1'(rbp_reference::random32()), fabric_port[p]};
          else if (rbp_reference::chance(50))
            word[8*b +: 8] = {1'b0, 1'(rbp_reference::random32()), fabric_port[p]};
          else
            word[8*b +: 8] = {1'b1, 1'(rbp_reference::random32()), fabric_port[p] ^ 6'(rbp_reference::random_range(1, 63))};
        end
        table_write(p, 2, {t[1:0], w[0], 5'd0}, word);
      end

    // VLAN groups 0 and 1 for the first VLAN words, then their pruning masks
    for (int v = 0; v < rbp_reference::vlan_words; v++) begin
      logic [127:0] groups;
      for (int b = 0; b < 16; b++)
        groups[8*b +: 8] = 8'(rbp_reference::random32() % 2);
      table_write(p, 3, v, groups[63:0]);
      table_write(p, 3, 12'h100 | v, groups[127:64]);
    end
    for (int t = 0; t < 4; t++)
      for (int g = 0; g < 2; g++)
        table_write(p, 4 + t, g, {rbp_reference::random32(), rbp_reference::random32()});

    // adjacency entries through the staging register
    for (int a = 0; a < adjacencies; a++) begin
      table_write(p, 8, 2 * a, {rbp_reference::random32(), rbp_reference::random32()});
      table_write(p, 8, 2 * a + 1, {rbp_reference::random32(), rbp_reference::random32()});
    end
  endtask

  // Wait until every frame sent so far has its result
  task automatic drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      for (int p = 0; p < 8; p++)
        if (ig_send[p].size() > 0 || ig_state[p] != -1 || eg_send[p].size() > 0 || eg_state[p] != -1 || ig_expect[p].size() > 0 || eg_expect[p].size() > 0 || eg_out_beat[p] != 0)
          busy = 1;
      if (cfg_send.size() > 0 || cfg_state != -1 || cfg_responses < cfg_requests_expected || counter_checks.size() > 0)
        busy = 1;
      if (waited > limit)
        fail($sformatf("%0d cycles without draining every stream", limit));
    end while (busy);
  endtask

  task automatic all_ready(int percent);
    for (int p = 0; p < 8; p++) begin
      ig_ready_percent[p] = percent;
      eg_ready_percent[p] = percent;
    end
    cfg_ready_percent = percent;
  endtask

  // Core reset of a given length, with the port checks done at every edge
  task automatic core_reset(int cycles);
    @(negedge clk);
    note($sformatf("core reset for %0d cycles", cycles));
    rst_n <= 0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1;
  endtask

  // Wait for the clear after a core reset and check the egress came back first
  task automatic wait_clear();
    int waited;
    waited = 0;
    while (ig_ready_seen_after_release != 8'hff) begin
      @(posedge clk);
      waited++;
      if (waited > 400)
        fail("ig_in_ready did not return within 400 cycles of the core reset");
    end
    for (int p = 0; p < 8; p++)
      if (!eg_ready_seen_after_release[p] && eg_state[p] >= 0)
        fail($sformatf("port %0d eg_in_ready stayed 0 through the clear", p));
  endtask

  task automatic power_up();
    rst_n = 0;
    jtag_trst_n = 0;
    jtag_tck = 0;
    jtag_tms = 1;
    jtag_tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cfg_in_valid = 0;
    cfg_in_last = 0;
    cfg_in_data = 0;
    ig_in_valid = 0;
    eg_in_valid = 0;
    for (int p = 0; p < 8; p++) begin
      ig_in_last[p] = 0;
      ig_in_data[p] = 0;
      ig_in_bytes[p] = 0;
      eg_in_last[p] = 0;
      eg_in_data[p] = 0;
      eg_in_meta[p] = 0;
    end
    ig_out_ready = 8'hff;
    eg_out_ready = 8'hff;
    cfg_out_ready = 1;
    // Clock TCK at 25 MHz while the TAP reset is low, because a reset that is low from
    // time 0 has no falling edge for a two-state simulator to act on.
    if (!$test$plusargs("no_tck"))
      repeat (2) begin
        #20.0 jtag_tck = 1;
        #20.0 jtag_tck = 0;
      end
    #10.0 jtag_trst_n = 1;
    repeat (6) @(negedge clk);
    rst_n <= 1;
    wait_clear();
    note("out of reset");
  endtask

  // Test access port, one TCK cycle at 25 MHz
  event update_dr_event;
  bit tck_running;

  task automatic tck_cycle(bit tms, bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #20.0;
    tdo = jtag_tdo;
    jtag_tck = 1;
    #20.0;
    jtag_tck = 0;
  endtask

  task automatic tap_idle(int cycles);
    bit tdo;
    repeat (cycles) tck_cycle(0, 0, tdo);
  endtask

  // Five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = 0;
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_tms = 1;
    #20.0;
    jtag_tck = 1;
    ->update_dr_event;
    #20.0;
    jtag_tck = 0;
    tck_cycle(0, 0, tdo);
  endtask

  // Read MBIST_STATUS on a path through both pause states and every Update-to-Select arc
  task automatic tap_walk(logic [15:0] expected);
    bit tdo;
    logic [3:0] captured;
    logic [15:0] status;
    logic [3:0] code;
    code = 4'b1001;
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);

    // instruction in two halves around Pause-IR
    tck_cycle(0, code[0], captured[0]);
    tck_cycle(1, code[1], captured[1]);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, code[2], captured[2]);
    tck_cycle(1, code[3], captured[3]);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b across Pause-IR, expected 0001", captured));

    // Update-IR straight to Select-DR, then the status in two halves around Pause-DR
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 0; i < 8; i++)
      tck_cycle(i == 7, 0, status[i]);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int i = 8; i < 16; i++)
      tck_cycle(i == 15, 0, status[i]);
    if (status !== expected)
      fail($sformatf("MBIST_STATUS %h across Pause-DR, expected %h", status, expected));

    // Update-DR to Select-DR, Capture-DR to Exit1-DR, Exit2-DR to Update-DR, then Test-Logic-Reset
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode();
    logic [63:0] out;
    tap_shift_dr(32, 0, out);
    if (out[31:0] !== 32'h52420001)
      fail($sformatf("IDCODE read %h, expected 52420001", out[31:0]));
  endtask

  task automatic tap_reset_pin();
    jtag_trst_n = 0;
    #40.0;
    jtag_trst_n = 1;
  endtask

  task automatic mbist_start();
    logic [63:0] out;
    tap_instruction(4'b1000);
    tap_shift_dr(1, 1, out);
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [63:0] out;
    tap_instruction(4'b1001);
    tap_shift_dr(16, 0, out);
    status = out[15:0];
  endtask

  // Poll the status until the result is in
  task automatic mbist_wait(output logic [15:0] status);
    int polls;
    polls = 0;
    do begin
      tap_idle(16);
      mbist_status(status);
      polls++;
      if (polls > 40)
        fail($sformatf("memory BIST still busy after %0d polls, status %h", polls, status));
    end while (status[0] || !status[1]);
  endtask

  // Wait out the core side's 4096 cycles after a core reset, in which a request gets the aborted answer
  localparam int BIST_SETTLE_CYCLES = 4096;

  task automatic wait_bist_settle();
    while (cycle < release_edge + BIST_SETTLE_CYCLES + 16)
      @(posedge clk);
  endtask

  // Shift the bit of MBIST_START and stop in Pause-DR, so that its update can be timed
  task automatic tap_dr_to_pause(bit value);
    bit tdo;
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(1, value, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  // Leave Pause-DR through Exit2-DR and Update-DR, whose update edge comes 100 ns after the call
  task automatic tap_pause_to_update();
    bit tdo;
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  // Keep TCK running in Run-Test/Idle while other threads wait on the core
  bit tck_free;
  bit tck_free_active;

  task automatic tck_free_start();
    tck_free = 1;
    tck_free_active = 1;
    fork
      begin
        while (tck_free)
          tap_idle(1);
        tck_free_active = 0;
      end
    join_none
  endtask

  task automatic tck_free_stop();
    tck_free = 0;
    wait (!tck_free_active);
  endtask

  // Wait until every partition has taken its SRAMs for BIST, then clear them in the model
  task automatic expect_bist_owns();
    repeat (8) @(posedge clk);
    if (ig_in_ready !== 8'h00)
      fail($sformatf("ig_in_ready %b while memory BIST should own the SRAMs", ig_in_ready));
    for (int p = 0; p < 8; p++)
      rbp_reference::clear_srams(p);
  endtask

  task automatic wait_ingress_open(int limit);
    int waited;
    waited = 0;
    while (ig_in_ready !== 8'hff) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("ig_in_ready %b still not open after %0d cycles", ig_in_ready, limit));
    end
  endtask

  // A full run keeps the ingress closed for the 16-cycle wait, ten accesses to each of the
  // 256 words and the 256-cycle clear. The 200 cycles above that cover the collection of
  // the partitions' results and the fall of the request.
  task automatic check_run_length();
    @(posedge clk);
    for (int p = 0; p < 8; p++) begin
      note($sformatf("port %0d ingress closed for %0d cycles", p, ig_closed_for[p]));
      if (ig_closed_for[p] < 16 + 10 * 256 + 256 || ig_closed_for[p] > 16 + 10 * 256 + 256 + 200)
        fail($sformatf("port %0d ingress closed for %0d cycles by a BIST run, expected %0d to %0d", p, ig_closed_for[p], 16 + 10 * 256 + 256, 16 + 10 * 256 + 256 + 200));
    end
  endtask

  function automatic logic [15:0] expected_fault_status();
    string text;
    int p;
    if (!$value$plusargs("sram_fault=%s", text))
      return 16'h0002;
    p = -1;
    for (int i = 0; i + 6 < text.len(); i++)
      if (text.substr(i, i + 5) == "u_port")
        p = text.getc(i + 6) - "0";
    if (p < 0 || p > 7)
      return 16'h0002;
    return 16'h0006 | (16'h0010 << p);
  endfunction

  // Traffic helpers
  task automatic queue_ingress(int frames, int drop_percent, int gap_percent, int odd_percent);
    data_item_t item;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < frames; k++) begin
        item = rbp_reference::random_ingress(p, drop_percent);
        if (rbp_reference::chance(gap_percent))
          item.gap = rbp_reference::random_range(1, 4);
        if (rbp_reference::chance(odd_percent))
          item.kind = rbp_reference::chance(50) ? ITEM_LONE_LAST : ITEM_FIRST_ONLY;
        if (rbp_reference::chance(odd_percent))
          item.split = rbp_reference::random_range(1, 3);

        // define every lane of a lone beat, because the partition pairs it with another frame's beat
        if (item.kind != ITEM_FRAME)
          item.window = rbp_reference::define_lanes(item.window);
        ig_send[p].push_back(item);
      end
  endtask

  task automatic queue_egress(int frames, int drop_percent, int gap_percent, int odd_percent);
    data_item_t item;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < frames; k++) begin
        item = rbp_reference::random_egress(p, drop_percent, 0);
        if (rbp_reference::chance(gap_percent))
          item.gap = rbp_reference::random_range(1, 4);
        if (rbp_reference::chance(odd_percent))
          item.kind = rbp_reference::chance(50) ? ITEM_LONE_LAST : ITEM_FIRST_ONLY;
        if (rbp_reference::chance(odd_percent))
          item.split = rbp_reference::random_range(1, 3);

        // define every lane of a lone beat, because the partition pairs it with another frame's beat
        if (item.kind != ITEM_FRAME)
          item.window = rbp_reference::define_lanes(item.window);
        eg_send[p].push_back(item);
      end
  endtask

  task automatic random_back_pressure();
    for (int p = 0; p < 8; p++) begin
      ig_ready_percent[p] = rbp_reference::random_range(30, 100);
      eg_ready_percent[p] = rbp_reference::random_range(30, 100);
    end
    cfg_ready_percent = rbp_reference::random_range(30, 100);
  endtask

  task automatic set_fabric_ports();
    // numbers that differ from the partition index, such as 29 on port 5
    fabric_port = '{6'd12, 6'd40, 6'd7, 6'd33, 6'd58, 6'd29, 6'd3, 6'd17};
  endtask

  task automatic configure_all(int nicks, int rpf_good_percent, int adjacencies);
    for (int p = 0; p < 8; p++)
      configure_partition(p, nicks, rpf_good_percent, adjacencies);
    cfg_wait_all();
    note($sformatf("tables of all partitions configured, %0d requests", cfg_responses));
  endtask

  // Power virus: every port at back-to-back minimum multi-destination frames
  task automatic test_workload();
    data_item_t item;
    int frames;
    real ig_mpps;
    real eg_mpps;
    real rate;
    int ig_latency;
    int eg_latency;
    logic [15:0] root;
    logic [15:0] source;
    bit has_tag;
    int bytes;

    frames = 400;
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    configure_all(16, 100, 0);
    all_ready(100);
    check_limits = 1;
    for (int p = 0; p < 8; p++) begin
      ig_first_count[p] = 0;
      eg_first_count[p] = 0;
      ig_latency_max[p] = 0;
      eg_latency_max[p] = 0;
      for (int k = 0; k < frames; k++) begin
        has_tag = rbp_reference::chance(50);
        bytes = 36 + (has_tag ? 4 : 0) + MAX_OPTION_BYTES;
        if (bytes < 88)
          bytes = 88;
        root = rbp_reference::pick_known(p);
        source = rbp_reference::pick_known(p);
        item.window = rbp_reference::make_frame(has_tag, MAX_OPTION_BYTES, 1, 6'(rbp_reference::random_range(1, 63)), root, source, 12'(rbp_reference::random_range(0, 31)), 0, 16'h22f3);
        item.window = rbp_reference::scramble_tail(item.window, bytes, 0);
        item.bytes = bytes;
        item.meta = 0;
        item.kind = ITEM_FRAME;
        item.gap = 0;
        item.split = 0;
        ig_send[p].push_back(item);
        item.window = rbp_reference::make_frame(has_tag, MAX_OPTION_BYTES, 1, 6'(rbp_reference::random_range(1, 63)), root, source, 12'(rbp_reference::random32()), 0, 16'h22f3);
        item.window = rbp_reference::scramble_tail(item.window, bytes, 0);
        item.meta = {8'(bytes), 1'b1, 3'(rbp_reference::random32())};
        eg_send[p].push_back(item);
      end
    end
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    note($sformatf("%0d frames queued on every port in each direction", frames));
    drain(4 * frames + 200);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    // throughput over first beats taken, latency over frames with the output ready
    ig_mpps = 1.0e9;
    eg_mpps = 1.0e9;
    ig_latency = 0;
    eg_latency = 0;
    for (int p = 0; p < 8; p++) begin
      rate = 1000.0 * real'(ig_first_count[p] - 1) / (real'(ig_first_end[p] - ig_first_start[p]) * period_ns);
      if (rate < ig_mpps)
        ig_mpps = rate;
      rate = 1000.0 * real'(eg_first_count[p] - 1) / (real'(eg_first_end[p] - eg_first_start[p]) * period_ns);
      if (rate < eg_mpps)
        eg_mpps = rate;
      if (ig_latency_max[p] > ig_latency)
        ig_latency = ig_latency_max[p];
      if (eg_latency_max[p] > eg_latency)
        eg_latency = eg_latency_max[p];
      if (ig_descriptors[p] != frames || eg_results[p] != frames)
        fail($sformatf("port %0d gave %0d descriptors and %0d egress results for %0d frames", p, ig_descriptors[p], eg_results[p], frames));
    end
    for (int r = 1; r <= 6; r++)
      if (ig_reason_seen[r] != 0)
        fail($sformatf("%0d workload frames dropped with reason %0d", ig_reason_seen[r], r));
    $display("FIGURE ingress_mpps %0.1f", ig_mpps);
    $display("FIGURE egress_mpps %0.1f", eg_mpps);
    $display("FIGURE ingress_latency_cycles %0d", ig_latency);
    $display("FIGURE egress_latency_cycles %0d", eg_latency);
    if (ig_mpps < 531.0 || eg_mpps < 531.0)
      fail($sformatf("throughput %0.1f and %0.1f Mpps under 531", ig_mpps, eg_mpps));
  endtask

  // Random ingress frames against the model
  task automatic test_ingress();
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    configure_all(16, 70, 0);
    random_back_pressure();
    queue_ingress(160, 45, 10, 4);
    note("ingress frames queued with random back-pressure");
    drain(20000);
    all_ready(100);
    for (int r = 1; r <= 6; r++)
      if (ig_reason_seen[r] == 0)
        fail($sformatf("no ingress frame was dropped with reason %0d", r));
    note($sformatf("drops by reason 1 to 6: %0d %0d %0d %0d %0d %0d", ig_reason_seen[1], ig_reason_seen[2], ig_reason_seen[3], ig_reason_seen[4], ig_reason_seen[5], ig_reason_seen[6]));
  endtask

  // Egress rewrite, the window cases and the drops
  task automatic test_egress();
    data_item_t item;
    int sizes [3] = '{124, 125, 128};
    int counts [16] = '{0, 1, 6, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 129, 255};
    int drops_before;
    rbp_reference::vlan_words = 1;

    // adjacency 0 inserts a tag and adjacency 1 does not
    for (int p = 0; p < 8; p++)
      for (int a = 0; a < 8; a++) begin
        logic [63:0] low;
        low = {rbp_reference::random32(), rbp_reference::random32()};
        if (a == 0)
          low[16] = 1;
        if (a == 1)
          low[16] = 0;
        table_write(p, 8, 2 * a, low);
        table_write(p, 8, 2 * a + 1, {rbp_reference::random32(), rbp_reference::random32()});
      end
    cfg_wait_all();
    note("adjacency tables configured");

    // window cases in order on every port
    for (int p = 0; p < 8; p++)
      foreach (sizes[s])
        for (int has_tag = 0; has_tag < 2; has_tag++)
          for (int a = 0; a < 3; a++) begin
            item = rbp_reference::random_egress(p, 0, sizes[s]);
            item.window = rbp_reference::make_frame(has_tag, 4 * rbp_reference::random_range(0, MAX_OPTION_BYTES / 4), 0, 6'(rbp_reference::random_range(1, 63)), 16'(rbp_reference::random32()), 16'(rbp_reference::random32()), 12'(rbp_reference::random32()), 0, 16'h22f3);
            item.meta = {8'(sizes[s]), a == 2, a == 2 ? 3'(rbp_reference::random32()) : 3'(a)};
            eg_send[p].push_back(item);
          end
    all_ready(100);
    drain(2000);
    note("window cases of 124, 125 and 128 bytes passed");

    // byte counts that end inside the fixed header, and counts over 128
    drops_before = eg_drops_seen;
    for (int p = 0; p < 8; p++)
      foreach (counts[c])
        for (int has_tag = 0; has_tag < 2; has_tag++)
          for (int a = 0; a < 3; a++) begin
            item = rbp_reference::random_egress(p, 0, 128);
            item.window = rbp_reference::make_frame(has_tag, counts[c] > 128 ? 4 * rbp_reference::random_range(0, MAX_OPTION_BYTES / 4) : 0, 0, 6'(rbp_reference::random_range(1, 63)), 16'(rbp_reference::random32()), 16'(rbp_reference::random32()), 12'(rbp_reference::random32()), 0, 16'h22f3);

            // fill every lane at and beyond the count with a non-zero byte
            for (int i = counts[c]; i < 128; i++)
              item.window[8*i +: 8] = 8'(rbp_reference::random_range(1, 255));
            item.bytes = counts[c];
            item.meta = {8'(counts[c]), a == 2, a == 2 ? 3'(rbp_reference::random32()) : 3'(a)};
            eg_send[p].push_back(item);
          end
    drain(2000);
    note($sformatf("short counts and counts over 128 passed, %0d of %0d frames dropped", eg_drops_seen - drops_before, 8 * $size(counts) * 6));

    random_back_pressure();
    queue_egress(150, 40, 10, 4);
    drain(20000);
    all_ready(100);
    if (eg_drops_seen == 0)
      fail("no egress frame was dropped");
    note($sformatf("%0d egress drops seen", eg_drops_seen));
  endtask

  // Both directions with back-pressure, gaps and framing faults
  task automatic test_traffic();
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    configure_all(16, 70, 8);
    random_back_pressure();
    queue_ingress(120, 35, 20, 8);
    queue_egress(120, 30, 20, 8);
    drain(20000);
    all_ready(100);
    note($sformatf("%0d ingress version switches, %0d egress drops", version_switches, eg_drops_seen));
  endtask

  // Every region, bad requests, framing, back-pressure and test mode
  task automatic test_config();
    cfg_item_t item;
    logic [63:0] value;
    int p;
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    cfg_ready_percent = 40;

    // write and read back every region of two partitions
    for (int k = 0; k < 2; k++) begin
      p = k == 0 ? 5 : rbp_reference::random_range(0, 7);
      for (int region = 0; region < 8; region++)
        for (int i = 0; i < 4; i++) begin
          int offset;
          offset = region == 3 ? rbp_reference::random_range(0, 255) : rbp_reference::random_range(0, 4095);
          if (region == 3) begin
            table_write(p, region, offset, {rbp_reference::random32(), rbp_reference::random32()});
            cfg_table_read(p, region, offset);
            table_write(p, region, offset | 12'h100, {rbp_reference::random32(), rbp_reference::random32()});
            cfg_table_read(p, region, offset);
            cfg_table_read(p, region, offset | 12'h100);
          end else begin
            table_write(p, region, offset, {rbp_reference::random32(), rbp_reference::random32()});
            cfg_table_read(p, region, offset ^ 12'hf00);
          end
        end
      for (int a = 0; a < 8; a++) begin
        table_write(p, 8, 2 * a, {rbp_reference::random32(), rbp_reference::random32()});
        cfg_table_read(p, 8, 2 * a);
        table_write(p, 8, 2 * a, {rbp_reference::random32(), rbp_reference::random32()});
        table_write(p, 8, 2 * a + 1 + 16 * rbp_reference::random_range(0, 255), {rbp_reference::random32(), rbp_reference::random32()});
        cfg_table_read(p, 8, 2 * a);
        cfg_table_read(p, 8, 2 * a + 1);
      end
      table_write(p, 9, 0, {rbp_reference::random32(), rbp_reference::random32()});
      cfg_table_read(p, 9, 0);
      table_write(p, 9, rbp_reference::random_range(1, 4095), {rbp_reference::random32(), rbp_reference::random32()});
      cfg_table_read(p, 9, rbp_reference::random_range(1, 4095));
      cfg_wait_all();
      note($sformatf("regions of partition %0d written and read back", p));
    end

    // counters of the top
    for (int i = 0; i < 8; i++) begin
      int port;
      int reason;
      port = rbp_reference::random_range(0, 7);
      reason = rbp_reference::random_range(1, 7);
      cfg_post(8'h01, counter_address(port, reason), {rbp_reference::random32(), rbp_reference::random32()});
      cfg_post(8'h02, counter_address(port, reason), 0);
    end

    // unknown addresses and opcodes
    for (int target = 9; target < 16; target++)
      cfg_post(8'h02, {4'(target), 28'(rbp_reference::random32())}, 0);
    for (int region = 10; region < 16; region++)
      cfg_post(8'h01, partition_address(rbp_reference::random_range(0, 7), region, rbp_reference::random_range(0, 4095)), {rbp_reference::random32(), rbp_reference::random32()});
    cfg_post(8'h02, {4'h8, 12'(rbp_reference::random32()), 4'(rbp_reference::random_range(1, 15)), 12'h009}, 0);
    cfg_post(8'h01, {4'h8, 12'(rbp_reference::random32()), 4'h0, 6'd0, 3'(rbp_reference::random32()), 3'd0}, 1);
    cfg_post(8'h02, {4'h8, 12'(rbp_reference::random32()), 4'h0, 6'(rbp_reference::random_range(1, 63)), 3'(rbp_reference::random32()), 3'd2}, 0);
    foreach (fabric_port[i]) begin
      logic [7:0] opcode;
      opcode = i == 0 ? 8'h00 : i == 1 ? 8'h03 : i == 2 ? 8'hff : 8'(rbp_reference::random_range(3, 255));
      cfg_post(opcode, partition_address(rbp_reference::random_range(0, 7), rbp_reference::random_range(0, 9), 0), {rbp_reference::random32(), rbp_reference::random32()});
    end
    cfg_post(8'h04, {4'hb, 28'(rbp_reference::random32())}, 0);
    cfg_wait_all();
    note("unknown addresses and opcodes answered");

    // framing: a lone data word, and a header replaced by the next
    item.header = {8'h01, 8'h00, 16'h0000, partition_address(3, 0, 7)};
    item.data = 64'hdead;
    item.kind = ITEM_LONE_LAST;
    item.gap = 0;
    item.split = 0;
    cfg_send.push_back(item);
    item.kind = ITEM_FIRST_ONLY;
    cfg_send.push_back(item);
    cfg_post(8'h02, partition_address(3, 0, 7), 0);
    item.kind = ITEM_FRAME;
    item.split = 5;
    item.header = {8'h01, 8'h00, 16'h0000, partition_address(3, 1, 9)};
    item.data = {rbp_reference::random32(), rbp_reference::random32()};
    cfg_send.push_back(item);
    cfg_requests_expected++;
    cfg_post(8'h02, partition_address(3, 1, 9), 0);
    cfg_wait_all();
    note("framing rule on the configuration stream held");

    // staging: a low write alone changes no entry
    p = 2;
    table_write(p, 3, 17, 64'h1111);
    cfg_table_read(p, 3, 17);
    cfg_table_read(p, 3, 17 | 12'h100);
    table_write(p, 3, 17, 64'h2222);
    table_write(p, 3, 17 | 12'h100, 64'h3333);
    cfg_table_read(p, 3, 17);
    table_write(p, 8, 6, 64'hffff_ffff_ffff_ffff);
    cfg_table_read(p, 8, 6);
    table_write(p, 8, 7, 64'h4444);
    cfg_table_read(p, 8, 6);
    cfg_wait_all();
    note("staging registers checked");

    // test mode: the wrapper returns the word last written
    cfg_ready_percent = 100;
    @(negedge clk);
    test_mode = 1;
    table_write(4, 0, 3, 64'h8000_1234_0000_0a5a);
    table_write(4, 0, 9, 64'h0123_4567_89ab_cdef);
    cfg_wait_all();
    cfg_data_unchecked = 1;
    cfg_read_value(partition_address(4, 0, 3), value);
    cfg_data_unchecked = 0;
    if (value !== 64'h0123_4567_89ab_cdef)
      fail($sformatf("test mode read of way 0 returned %h, expected the last word written 0123456789abcdef", value));
    test_mode_srams(0);
    test_mode_srams(4);
    @(negedge clk);
    test_mode = 0;
    core_reset(4);
    wait_clear();
    cfg_table_read(4, 0, 3);
    cfg_table_read(4, 0, 9);
    cfg_wait_all();
    note("test mode smoke check passed");
  endtask

  // In test mode every SRAM of a partition returns its last written word, and reads leave it
  task automatic test_mode_srams(int p);
    logic [63:0] low;
    logic [63:0] high;
    cfg_data_unchecked = 1;
    for (int region = 0; region < 8; region++) begin
      low = {rbp_reference::random32(), rbp_reference::random32()};
      high = {rbp_reference::random32(), rbp_reference::random32()};
      if (region == 3) begin
        table_write(p, 3, 12'h020, low);
        table_write(p, 3, 12'h120, high);
      end else
        table_write(p, region, rbp_reference::random_range(0, 255), high);
      for (int k = 0; k < 2; k++) begin
        cfg_post(8'h02, partition_address(p, region, (region == 3 ? 12'h100 : 12'h000) | 12'(rbp_reference::random_range(0, 255))), {rbp_reference::random32(), rbp_reference::random32()});
        cfg_wait_all();
        if (cfg_last_read !== high)
          fail($sformatf("test mode read %0d of partition %0d region %0d returned %h, expected the last word written %h", k, p, region, cfg_last_read, high));
      end
      if (region == 3) begin
        cfg_post(8'h02, partition_address(p, 3, rbp_reference::random_range(0, 255)), 0);
        cfg_wait_all();
        if (cfg_last_read !== low)
          fail($sformatf("test mode read of the VLAN map low half of partition %0d returned %h, expected %h", p, cfg_last_read, low));
      end
    end
    cfg_data_unchecked = 0;
    note($sformatf("test mode: every SRAM of partition %0d returned its last written word", p));
  endtask

  // Drop counters: reads under traffic, writes, wrap and reset
  task automatic test_counters();
    data_item_t item;
    set_fabric_ports();
    rbp_reference::vlan_words = 1;
    configure_all(8, 60, 2);
    random_back_pressure();
    cfg_ready_percent = 100;
    queue_ingress(100, 60, 10, 0);
    queue_egress(100, 40, 10, 0);

    // reads and writes while the drops are counted
    for (int i = 0; i < 60; i++) begin
      cfg_post(8'h02, counter_address(rbp_reference::random_range(0, 7), rbp_reference::random_range(1, 7)), 0);
      if (i % 12 == 5)
        cfg_post(8'h01, counter_address(rbp_reference::random_range(0, 7), rbp_reference::random_range(1, 7)), {rbp_reference::random32(), 32'(rbp_reference::random_range(0, 1000))});
      repeat (rbp_reference::random_range(0, 20)) @(posedge clk);
    end
    drain(20000);
    all_ready(100);
    note($sformatf("%0d counter reads judged under traffic", counter_checks_done));

    // every counter at rest
    for (int p = 0; p < 8; p++)
      for (int r = 1; r <= 7; r++)
        cfg_post(8'h02, counter_address(p, r), 0);
    cfg_wait_all();
    note("all 56 counters read at rest");

    // write every counter with its own value and read it back
    for (int p = 0; p < 8; p++)
      for (int r = 1; r <= 7; r++)
        cfg_post(8'h01, counter_address(p, r), {rbp_reference::random32(), 32'h1000_0000 | 32'(8 * p + r)});
    for (int p = 0; p < 8; p++)
      for (int r = 1; r <= 7; r++)
        cfg_post(8'h02, counter_address(p, r), 0);
    cfg_wait_all();
    note("all 56 counters written and read back");

    // wrap at 2^32 on hop-count drops of port 6
    cfg_post(8'h01, counter_address(6, 2), 32'hffff_fffe);
    cfg_wait_all();
    for (int k = 0; k < 3; k++) begin
      item = rbp_reference::random_ingress(6, 0);
      item.window = rbp_reference::make_frame(0, 0, 0, 0, 16'h1234, 16'h5678, 0, 0, 16'h22f3);
      item.bytes = 64;
      ig_send[6].push_back(item);
    end
    drain(200);
    cfg_post(8'h02, counter_address(6, 2), 0);
    cfg_wait_all();
    if (cfg_last_read !== 64'd1)
      fail($sformatf("hop-count counter of port 6 read %h after wrapping, expected 1", cfg_last_read));
    note("counter wrapped at 2^32");

    // a core reset clears every counter
    core_reset(4);
    wait_clear();
    for (int p = 0; p < 8; p++)
      for (int r = 1; r <= 7; r++)
        cfg_post(8'h02, counter_address(p, r), 0);
    cfg_wait_all();
    note("counters cleared by the core reset");
  endtask

  // A full nickname rewrite of one partition at line rate, with staging writes against frames
  task automatic test_rewrite();
    int p;
    logic [63:0] entry;
    logic [15:0] n;
    data_item_t item;
    int written;
    p = 2;
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    configure_partition(p, 16, 100, 8);
    cfg_wait_all();
    note("partition 2 configured");
    all_ready(100);
    check_limits = 1;

    fork
      begin
        // keep port 2 busy in both directions until the rewrite ends
        while (!finished && written < 512) begin
          while (ig_send[p].size() < 4) begin
            item = rbp_reference::random_ingress(p, 10);
            item.window = rbp_reference::make_frame(rbp_reference::chance(50), 4 * rbp_reference::random_range(0, MAX_OPTION_BYTES / 4), rbp_reference::chance(70), 6'(rbp_reference::random_range(1, 63)), rbp_reference::pick_known(p), rbp_reference::pick_known(p), 12'(rbp_reference::random_range(0, 31)), 0, 16'h22f3);
            item.bytes = 128;
            ig_send[p].push_back(item);
          end
          while (eg_send[p].size() < 4) begin
            item = rbp_reference::random_egress(p, 5, 0);
            eg_send[p].push_back(item);
          end
          @(posedge clk);
        end
      end
      begin
        check_slot_rate[p] = 1;
        // both ways, every index, keeping the known nicknames at their slots
        for (int i = 0; i < 256; i++)
          for (int w = 0; w < 2; w++) begin
            entry = {1'b1, 15'(rbp_reference::random32()), 16'(rbp_reference::random32()), 18'(rbp_reference::random32()), 6'(rbp_reference::random32()), 1'(rbp_reference::random32()), 3'(rbp_reference::random32()), 2'(rbp_reference::random32()), 2'(rbp_reference::random32())};
            if (i < 8)
              entry[47:32] = rbp_reference::known_nick[p][2 * i + w];
            else if (rbp_reference::chance(30))
              entry[63] = 0;
            table_write(p, w, i, entry);
            written++;
            // a staging or narrow write between way writes
            if (written % 16 == 3)
              table_write(p, 3, rbp_reference::random_range(0, 1) | (written % 32 == 3 ? 12'h100 : 0), {rbp_reference::random32(), rbp_reference::random32()});
            if (written % 16 == 7)
              table_write(p, 8, rbp_reference::random_range(0, 15), {rbp_reference::random32(), rbp_reference::random32()});
            if (written % 16 == 11)
              table_write(p, 2, {rbp_reference::random_range(0, 3), 6'd0}, {rbp_reference::random32(), rbp_reference::random32()});
            if (written % 16 == 13)
              table_write(p, 4 + rbp_reference::random_range(0, 3), rbp_reference::random_range(0, 1), {rbp_reference::random32(), rbp_reference::random32()});
            if (written % 64 == 1)
              note($sformatf("%0d nickname entries rewritten", written));
            while (cfg_send.size() > 2)
              @(posedge clk);
          end
        cfg_wait_all();
        written = 512;
      end
    join
    check_slot_rate[p] = 0;
    drain(2000);
    note($sformatf("rewrite done: %0d descriptors, %0d egress results, %0d version switches, latency %0d and %0d cycles", ig_descriptors[p], eg_results[p], version_switches, ig_latency_max[p], eg_latency_max[p]));
  endtask

  // Keep every port busy in the background
  bit background_on;

  task automatic background_traffic(int drop_percent);
    data_item_t item;
    while (background_on && !finished) begin
      for (int p = 0; p < 8; p++) begin
        if (ig_send[p].size() < 3) begin
          item = rbp_reference::random_ingress(p, drop_percent);
          item.gap = rbp_reference::chance(20) ? rbp_reference::random_range(1, 3) : 0;
          ig_send[p].push_back(item);
        end
        if (eg_send[p].size() < 3) begin
          item = rbp_reference::random_egress(p, drop_percent, 0);
          item.gap = rbp_reference::chance(20) ? rbp_reference::random_range(1, 3) : 0;
          eg_send[p].push_back(item);
        end
      end
      if (cfg_send.size() < 2) begin
        if (rbp_reference::chance(50))
          cfg_post(8'h02, counter_address(rbp_reference::random_range(0, 7), rbp_reference::random_range(1, 7)), 0);
        else
          table_write(rbp_reference::random_range(0, 7), rbp_reference::random_range(0, 2), rbp_reference::random_range(0, 7), {rbp_reference::random32(), rbp_reference::random32()});
      end
      @(posedge clk);
    end
  endtask

  // Core reset between the two beats of a frame on every stream
  task automatic reset_between_beats();
    data_item_t item;
    cfg_item_t request;
    int waited;
    item = rbp_reference::random_ingress(1, 0);
    item.split = 40;
    ig_send[1].push_back(item);
    item = rbp_reference::random_egress(6, 0, 0);
    item.split = 40;
    eg_send[6].push_back(item);
    request.header = {8'h01, 8'h00, 16'h0000, partition_address(0, 0, 1)};
    request.data = 64'h8000_0000_0000_0000;
    request.kind = ITEM_FRAME;
    request.gap = 0;
    request.split = 40;
    cfg_send.push_back(request);
    waited = 0;
    while (!(ig_holding[1] && eg_holding[6] && cfg_holding)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("the split frames never had their first beats taken");
    end
    core_reset(4);
    note("core reset between the two beats of a frame on ports 1 and 6 and of a request");
  endtask

  task automatic check_cleared(int partitions);
    for (int p = 0; p < partitions; p++) begin
      cfg_table_read(p, 0, rbp_reference::random_range(0, 7));
      cfg_table_read(p, 1, rbp_reference::random_range(0, 7));
      cfg_table_read(p, 9, 0);
      cfg_table_read(p, 8, rbp_reference::random_range(0, 15));
      table_write(p, 8, 1, 64'h5a5a);
      cfg_table_read(p, 8, 0);
      cfg_post(8'h02, counter_address(p, rbp_reference::random_range(1, 7)), 0);
    end
  endtask

  // Core and TAP resets in mid-traffic
  task automatic test_reset(bit use_tap);
    set_fabric_ports();
    rbp_reference::vlan_words = 1;
    configure_all(8, 70, 2);
    random_back_pressure();
    background_on = 1;
    fork
      background_traffic(30);
    join_none

    // between two beats, then at the minimum length and at random lengths
    repeat (rbp_reference::random_range(50, 150)) @(posedge clk);
    background_on = 0;
    drain(20000);
    reset_between_beats();
    wait_clear();
    check_cleared(8);
    cfg_wait_all();
    for (int p = 0; p < 2; p++)
      configure_partition(p, 8, 70, 2);
    background_on = 1;
    fork
      background_traffic(30);
    join_none
    for (int k = 0; k < 4; k++) begin
      repeat (rbp_reference::random_range(20, 300)) @(posedge clk);
      core_reset(k == 0 ? 4 : rbp_reference::random_range(4, 12));
      note($sformatf("core reset %0d in mid-traffic", k));
      wait_clear();
      if (k == 1) begin
        background_on = 0;
        drain(20000);
        check_cleared(8);
        cfg_wait_all();
        background_on = 1;
        fork
          background_traffic(30);
        join_none
      end
    end

    // TAP reset alone leaves traffic running, then both together
    if (use_tap) begin
      repeat (100) @(posedge clk);
      tap_reset_pin();
      tap_idle(1);
      check_idcode();
      note("TAP reset alone in mid-traffic, IDCODE read in the first scan after it");
      repeat (50) @(posedge clk);
      fork
        core_reset(4);
        tap_reset_pin();
      join
      wait_clear();
      tap_idle(1);
      check_idcode();
      note("core and TAP resets together");
    end
    background_on = 0;
    drain(20000);
  endtask

  // TAP instructions and memory BIST with traffic around it
  task automatic test_bist();
    logic [63:0] out;
    logic [3:0] captured;
    logic [15:0] status;
    logic [15:0] expected;
    data_item_t item;
    set_fabric_ports();
    rbp_reference::vlan_words = 1;
    expected = expected_fault_status();

    // IDCODE after the reset, instruction capture, BYPASS on several codes
    tap_idle(2);
    check_idcode();
    foreach (fabric_port[i]) begin
      logic [3:0] code;
      code = i == 0 ? 4'b1111 : i == 1 ? 4'b0000 : 4'(rbp_reference::random_range(2, 7));
      tap_instruction(code);
      tap_shift_dr(9, 9'h15b, out);
      if (out[8:0] !== {8'h5b, 1'b0})
        fail($sformatf("BYPASS with code %b shifted out %b, expected %b", code, out[8:0], {8'h5b, 1'b0}));
    end
    tap_instruction(4'b0001);
    check_idcode();
    mbist_status(status);
    if (status !== 16'h0000)
      fail($sformatf("MBIST_STATUS %h before any run, expected 0000", status));
    tap_reset_by_tms();
    check_idcode();
    note("IDCODE, BYPASS and idle status checked");

    // a run with egress traffic going on and ingress frames waiting
    configure_all(8, 80, 2);
    all_ready(100);
    mbist_start();
    expect_bist_owns();
    queue_ingress(10, 20, 0, 0);
    queue_egress(40, 20, 0, 0);
    for (int p = 0; p < 8; p++)
      table_write(p, 0, 0, {1'b1, 15'd0, rbp_reference::nick_for(0, 0), 32'h0000_0000});
    mbist_wait(status);
    if (status !== expected)
      fail($sformatf("MBIST_STATUS %h after a run, expected %h", status, expected));
    note($sformatf("memory BIST result %h", status));
    wait_ingress_open(1000);
    check_run_length();
    drain(5000);
    for (int p = 0; p < 8; p++) begin
      cfg_table_read(p, 0, 0);
      cfg_table_read(p, 2, rbp_reference::random_range(0, 255));
    end
    cfg_wait_all();
    note("tables cleared after the run, writes during it kept, frames checked");

    // the pause states and the direct arcs of the TAP, then a start with the bit at 0
    tap_walk(16'h0002);
    check_idcode();
    tap_instruction(4'b1000);
    tap_shift_dr(1, 0, out);
    repeat (100) @(posedge clk);
    if (ig_in_ready !== 8'hff)
      fail("memory BIST started on an Update-DR of MBIST_START with the bit at 0");
    note("TAP pause states and direct Update-to-Select paths checked");

    // a core reset during the run gives an aborted result, and a new run can start
    if (expected == 16'h0002) begin
      mbist_start();
      expect_bist_owns();
      repeat (rbp_reference::random_range(100, 1500)) @(posedge clk);
      core_reset(4);
      mbist_wait(status);
      if (status !== 16'h000a)
        fail($sformatf("MBIST_STATUS %h after a core reset during the run, expected 000a (aborted)", status));
      wait_ingress_open(1000);
      note("core reset during the run read as aborted");
      mbist_start();
      expect_bist_owns();
      mbist_wait(status);
      if (status !== 16'h0002)
        fail($sformatf("MBIST_STATUS %h for the run after the aborted one, expected 0002", status));
      wait_ingress_open(1000);
      check_run_length();
      note("the next run passed");

      // test mode holds the request into the core
      @(negedge clk);
      test_mode = 1;
      mbist_start();
      repeat (100) @(posedge clk);
      if (ig_in_ready !== 8'hff)
        fail("memory BIST took the SRAMs with test_mode at 1");
      tap_reset_pin();
      tap_idle(1);
      @(negedge clk);
      test_mode = 0;
      repeat (100) @(posedge clk);
      if (ig_in_ready !== 8'hff)
        fail("memory BIST started when test_mode fell after a TAP reset");
      note("test_mode held the BIST request at 0");
    end

    // a run requested with ingress traffic on every port, without draining first
    configure_all(8, 80, 2);
    bist_under_traffic();
  endtask

  // Frames taken before the ingress closed must see the tables as they were before the run
  task automatic bist_under_traffic();
    logic [15:0] status;
    data_item_t item;
    int waited;
    all_ready(100);
    clear_logged = 0;
    clear_held_first = 0;
    clear_watch = 1;
    background_on = 1;
    fork
      while (background_on && !finished) begin
        for (int p = 0; p < 8; p++) begin
          if (ig_send[p].size() < 3) begin
            item = rbp_reference::random_ingress(p, 5);
            if (rbp_reference::chance(40))
              item.split = rbp_reference::random_range(1, 3);
            ig_send[p].push_back(item);
          end
          if (eg_send[p].size() < 3)
            eg_send[p].push_back(rbp_reference::random_egress(p, 5, 0));
        end
        @(posedge clk);
      end
    join_none
    repeat (rbp_reference::random_range(100, 200)) @(posedge clk);
    mbist_start();

    // stop feeding once every ingress is closed, and leave the queued frames waiting
    waited = 0;
    while (clear_logged != 8'hff) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("ingress of ports %b never closed for the BIST run", ~clear_logged));
    end
    background_on = 0;
    for (int p = 0; p < 8; p++)
      note($sformatf("port %0d ingress closed at cycle %0d%s", p, ig_low_since[p], clear_held_first[p] ? $sformatf(", first beat taken at cycle %0d still waiting for its second", ig_hold_t[p]) : ""));
    mbist_wait(status);
    if (status !== 16'h0002)
      fail($sformatf("MBIST_STATUS %h after a run under traffic, expected 0002", status));
    wait_ingress_open(1000);
    check_run_length();
    drain(5000);
    clear_watch = 0;
    note("frames around a run under traffic matched the tables before and after it");
  endtask

  // Failing SRAM: the result names its partition, and no core reset turns it into a pass
  task automatic test_bist_fault();
    logic [15:0] status;
    logic [15:0] expected;
    longint start;
    longint length;
    int offsets [6] = '{0, 30, 60, 90, 120, 150};
    expected = expected_fault_status();
    tap_idle(2);
    wait_bist_settle();
    mbist_start();
    start = cycle;
    expect_bist_owns();
    while (ig_in_ready !== 8'hff)
      @(posedge clk);
    length = cycle - start - 256;
    check_run_length();
    mbist_wait(status);
    if (status !== expected)
      fail($sformatf("MBIST_STATUS %h, expected %h", status, expected));
    note($sformatf("memory BIST result %h, run of about %0d cycles", status, length));

    // core resets close to the end of the run
    foreach (offsets[k]) begin
      wait_bist_settle();
      mbist_start();
      start = cycle;
      expect_bist_owns();
      // keep TCK running so that the TAP side can take the result
      tck_running = 1;
      fork
        while (tck_running)
          tap_idle(1);
      join_none
      while (cycle < start + length + offsets[k])
        @(posedge clk);
      core_reset(4);
      tck_running = 0;
      tap_idle(2);
      mbist_wait(status);
      if (status !== expected && status !== 16'h000a)
        fail($sformatf("MBIST_STATUS %h after a core reset %0d cycles from the end of the run, expected %h or 000a", status, offsets[k], expected));
      note($sformatf("core reset %0d cycles from the end of the run read %h", offsets[k], status));
      wait_ingress_open(1000);
    end
  endtask

  // Aborted answer after a core reset, captured at the last scan that must not see it
  task automatic test_bist_wait();
    logic [15:0] status;
    logic [63:0] out;
    longint resume;
    longint reset_cycle;
    longint edge_cycle;
    realtime edge_at;
    string cases [2] = '{"a run cut by a core reset", "a request raised inside the wait after a core reset"};
    tap_idle(2);
    foreach (cases[k]) begin
      wait_bist_settle();

      // request pending across the core side's wait, with TCK running in Run-Test/Idle
      if (k == 0) begin
        mbist_start();
        tap_instruction(4'b1001);
        expect_bist_owns();
        resume = cycle + rbp_reference::random_range(100, 1000);
        while (cycle < resume)
          tap_idle(1);
        reset_cycle = cycle;
        core_reset(4);
      end else begin
        reset_cycle = cycle;
        core_reset(4);
        resume = cycle + rbp_reference::random_range(100, 1500);
        while (cycle < resume)
          tap_idle(1);
        mbist_start();
        tap_instruction(4'b1001);
      end
      while (release_edge <= reset_cycle)
        @(negedge clk);

      // Place a Run-Test/Idle edge on the falling clk edge one cycle before 4096 cycles have
      // passed since rst_n rose. done is still low at that edge, so the TAP side loads the result
      // three edges later at the earliest, and the capture at that third edge must see busy alone.
      // The last idle cycle ends at most 64 ns before the edge, so the stretched period stays under 85 ns.
      edge_cycle = release_edge + BIST_SETTLE_CYCLES - 2;
      while ((edge_cycle - cycle) * period_ns > 64.0)
        tap_idle(1);
      jtag_tms = 0;
      while (cycle < edge_cycle)
        @(negedge clk);
      if (cycle != edge_cycle)
        fail($sformatf("TCK edge placed %0d cycles after rst_n rose, expected %0d", cycle + 1 - release_edge, edge_cycle + 1 - release_edge));
      edge_at = $realtime;
      jtag_tck = 1;
      #20.0;
      jtag_tck = 0;

      // capture three edges later
      tap_shift_dr(16, 0, out);
      if (out[15:0] !== 16'h0001)
        fail($sformatf("MBIST_STATUS %h captured three TCK edges after an edge at %0.3f ns, %0d cycles after rst_n rose, expected 0001 (busy, no result) for %s", out[15:0], edge_at, edge_cycle + 1 - release_edge, cases[k]));
      else
        note($sformatf("%s: MBIST_STATUS 0001 captured three TCK edges after an edge %0d cycles after rst_n rose", cases[k], edge_cycle + 1 - release_edge));

      // then the aborted result
      mbist_wait(status);
      if (status !== 16'h000a)
        fail($sformatf("MBIST_STATUS %h after %s, expected 000a (aborted)", status, cases[k]));
      wait_ingress_open(1000);
      note($sformatf("%s read 000a", cases[k]));
    end
  endtask

  // TAP resets during BIST, at each cycle of the request crossing and in mid-run
  task automatic test_tap_reset();
    logic [15:0] status;
    logic [63:0] value;
    bit started;
    int delays [10];
    int request_delay;
    set_fabric_ports();
    rbp_reference::vlan_words = 1;
    tap_idle(2);

    // mid-run: tables cleared, accepted writes kept
    configure_all(8, 80, 2);
    fork
      mbist_start();
      begin
        @(update_dr_event);
        request_delay = 0;
        while (ig_in_ready === 8'hff) begin
          @(posedge clk);
          request_delay++;
        end
      end
    join
    note($sformatf("memory BIST took the SRAMs %0d cycles after Update-DR", request_delay));
    expect_bist_owns();
    queue_ingress(10, 20, 0, 0);
    for (int p = 0; p < 8; p++)
      table_write(p, 1, 3, {1'b1, 15'd0, rbp_reference::nick_for(1, 3), 32'h0000_1234});
    repeat (rbp_reference::random_range(200, 1500)) @(posedge clk);
    tap_reset_pin();
    tap_idle(1);
    wait_ingress_open(1000);
    drain(5000);
    mbist_status(status);
    if (status !== 16'h0000)
      fail($sformatf("MBIST_STATUS %h after a TAP reset during the run, expected 0000", status));
    for (int p = 0; p < 8; p++) begin
      cfg_table_read(p, 1, 3);
      cfg_table_read(p, 0, rbp_reference::random_range(0, 7));
    end
    cfg_wait_all();
    note("TAP reset during the run: tables cleared, writes kept, traffic resumed");

    // at each cycle of the request crossing after Update-DR of MBIST_START
    delays[0] = 0;
    for (int i = 1; i < 10; i++)
      delays[i] = request_delay - 6 + i;
    foreach (delays[i]) begin
      int k;
      k = delays[i];
      table_write(0, 0, 5, {1'b1, 15'd0, rbp_reference::nick_for(0, 5), 32'h0000_0055});
      cfg_wait_all();
      fork
        mbist_start();
        begin
          @(update_dr_event);
          repeat (k) @(posedge clk);
          tap_reset_pin();
        end
      join
      tap_idle(1);
      started = 0;
      repeat (20) begin
        @(posedge clk);
        if (ig_in_ready !== 8'hff)
          started = 1;
      end
      wait_ingress_open(4000);
      cfg_data_unchecked = 1;
      cfg_read_value(partition_address(0, 0, 5), value);
      cfg_data_unchecked = 0;
      if (started && value !== 0)
        fail($sformatf("way entry %h survived a BIST run stopped %0d cycles after Update-DR", value, k));
      if (!started && value === 0)
        fail($sformatf("way entry cleared although no BIST run was seen, TAP reset %0d cycles after Update-DR", k));
      if (started)
        for (int p = 0; p < 8; p++)
          rbp_reference::clear_srams(p);
      mbist_status(status);
      if (status !== 16'h0000)
        fail($sformatf("MBIST_STATUS %h after a TAP reset %0d cycles after Update-DR", status, k));
      if (started)
        note($sformatf("TAP reset %0d cycles after Update-DR: the run started and was stopped", k));
      else
        note($sformatf("TAP reset %0d cycles after Update-DR: no run started", k));
    end

    // around the end of the pass, where the engine waits for its last compare
    for (int i = 0; i < 6; i++) begin
      longint closed_at;
      int k;
      k = 16 + 10 * 256 - 8 + 2 * i;
      table_write(0, 0, 6, {1'b1, 15'd0, rbp_reference::nick_for(0, 6), 32'h0000_0066});
      cfg_wait_all();
      mbist_start();
      while (ig_low_since[0] < 0)
        @(posedge clk);
      closed_at = ig_low_since[0];
      while (cycle < closed_at + k)
        @(posedge clk);
      tap_reset_pin();
      tap_idle(1);
      wait_ingress_open(1000);
      for (int p = 0; p < 8; p++)
        rbp_reference::clear_srams(p);
      cfg_table_read(0, 0, 6);
      cfg_wait_all();
      mbist_status(status);
      if (status !== 16'h0000)
        fail($sformatf("MBIST_STATUS %h after a TAP reset %0d cycles after the ingress closed", status, k));
      note($sformatf("TAP reset %0d cycles after the ingress closed: tables cleared, status 0000", k));
    end
    queue_ingress(10, 20, 0, 0);
    drain(5000);
  endtask

  // Multi-destination frames at the full rate, whose lookups pass in the tables as written
  task automatic feed_passing_frames();
    data_item_t item;
    bit has_tag;
    int options;
    while (background_on && !finished) begin
      for (int p = 0; p < 8; p++)
        while (ig_send[p].size() < 3) begin
          has_tag = rbp_reference::chance(50);
          options = 4 * rbp_reference::random_range(0, MAX_OPTION_BYTES / 4);
          item.window = rbp_reference::make_frame(has_tag, options, 1, 6'(rbp_reference::random_range(1, 63)), rbp_reference::pick_known(p), rbp_reference::pick_known(p), 12'(rbp_reference::random_range(0, 16 * rbp_reference::vlan_words - 1)), 0, 16'h22f3);
          item.bytes = rbp_reference::random_range(36 + (has_tag ? 4 : 0) + options, 128);
          item.window = rbp_reference::scramble_tail(item.window, item.bytes, rbp_reference::chance(30));
          item.meta = 0;
          item.kind = ITEM_FRAME;
          item.gap = 0;
          item.split = 0;
          ig_send[p].push_back(item);
        end
      @(posedge clk);
    end
  endtask

  // Ordinary frames, so that every ingress always has one waiting
  task automatic feed_waiting_frames();
    while (background_on && !finished) begin
      for (int p = 0; p < 8; p++)
        if (ig_send[p].size() < 3)
          ig_send[p].push_back(rbp_reference::random_ingress(p, 10));
      @(posedge clk);
    end
  endtask

  // A run stopped by a TAP reset shortly after the Update-DR of MBIST_START, under full-rate traffic
  task automatic test_bist_stop();
    real delays [12] = '{2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 6.0, 7.0, 8.0, 9.0, 10.0};
    logic [15:0] status;
    int waited;
    longint shortest;
    set_fabric_ports();
    rbp_reference::vlan_words = 2;
    all_ready(100);
    tap_idle(2);
    foreach (delays[i]) begin
      // write every table again, since the stop before cleared them
      configure_all(8, 100, 0);
      wait_bist_settle();
      for (int p = 0; p < 8; p++)
        ig_closed_for[p] = 0;
      clear_logged = 0;
      clear_held_first = 0;
      clear_watch = 1;
      background_on = 1;
      fork
        feed_passing_frames();
      join_none
      repeat (rbp_reference::random_range(40, 80)) @(posedge clk);

      // assert the TAP reset D ns after the update edge, and release it with TMS at 1
      fork
        begin
          mbist_start();
          jtag_tms = 1;
        end
        begin
          @(update_dr_event);
          @(posedge jtag_tck);
          #(delays[i]);
          jtag_trst_n = 0;
          #40.0;
          jtag_trst_n = 1;
        end
      join
      tap_idle(1);

      // the short request still starts a run, so every ingress closes
      waited = 0;
      while (clear_logged != 8'hff) begin
        @(posedge clk);
        waited++;
        if (waited > 400)
          fail($sformatf("ingress of ports %b never closed for the run stopped %0.1f ns after Update-DR", ~clear_logged, delays[i]));
      end
      wait_ingress_open(1000);
      repeat (100) @(posedge clk);
      background_on = 0;
      drain(5000);
      clear_watch = 0;

      // the stop waits as a run does, then clears every SRAM
      shortest = ig_closed_for[0];
      for (int p = 0; p < 8; p++) begin
        if (ig_closed_for[p] < 16 + 256)
          fail($sformatf("port %0d ingress closed for %0d cycles by a run stopped %0.1f ns after Update-DR, less than the 16-cycle wait and the 256-cycle clear", p, ig_closed_for[p], delays[i]));
        if (ig_closed_for[p] < shortest)
          shortest = ig_closed_for[p];
      end
      mbist_status(status);
      if (status !== 16'h0000)
        fail($sformatf("MBIST_STATUS %h after a TAP reset %0.1f ns after Update-DR, expected 0000", status, delays[i]));
      note($sformatf("TAP reset %0.1f ns after Update-DR: run stopped, ingress closed for %0d cycles or more, frames before and after it matched", delays[i], shortest));
    end
  endtask

  // Watch every ingress from its next closure until it has opened and the watch ends
  task automatic reopen_arm();
    for (int p = 0; p < 8; p++)
      reopen_state[p] = 0;
    reopen_watch = 1;
  endtask

  task automatic reopen_finish();
    wait_ingress_open(4000);
    repeat (100) @(posedge clk);
    background_on = 0;
    drain(5000);
    reopen_watch = 0;
    for (int p = 0; p < 8; p++)
      if (reopen_state[p] != 2)
        fail($sformatf("port %0d ingress never closed and opened again while watched", p));
  endtask

  // A table write and its read-back, on a table that takes no frame slot
  task automatic reopen_request();
    int p;
    int offset;
    p = rbp_reference::random_range(0, 7);
    offset = rbp_reference::random_range(0, 255);
    table_write(p, 2, offset, {rbp_reference::random32(), rbp_reference::random32()});
    cfg_table_read(p, 2, offset);
  endtask

  // Runs asked for during a clear, after a core reset and after a stopped run
  task automatic test_bist_reopen();
    int offsets [5] = '{135, 160, 185, 210, 240};
    int gaps [5] = '{5, 60, 130, 200, 250};
    logic [15:0] status;
    logic [15:0] expected;
    realtime update_at;
    int waited;
    set_fabric_ports();
    rbp_reference::vlan_words = 1;
    expected = expected_fault_status();
    all_ready(100);
    tap_idle(2);

    // Update-DR of MBIST_START R cycles after a core reset ends, with traffic and a request waiting
    foreach (offsets[i]) begin
      tap_instruction(4'b1000);
      tap_dr_to_pause(1);
      background_on = 1;
      fork
        feed_waiting_frames();
      join_none
      repeat (20) @(posedge clk);
      reopen_arm();
      core_reset(4);
      update_at = $realtime + period_ns / 2.0 + offsets[i] * period_ns;
      reopen_request();
      #(update_at - 100.0 - $realtime);
      tap_pause_to_update();

      // the request falls within the core side's wait after the reset, so it is answered as aborted
      mbist_wait(status);
      if (status !== 16'h000a)
        fail($sformatf("MBIST_STATUS %h for a request %0d cycles after a core reset, expected 000a (aborted)", status, offsets[i]));
      reopen_finish();
      note($sformatf("Update-DR %0d cycles after a core reset: ingress opened once after the clear, status 000a", offsets[i]));
    end

    // a run stopped by test_mode and asked for again W cycles later, inside the clear after the stop
    configure_all(8, 80, 2);
    foreach (gaps[i]) begin
      wait_bist_settle();
      background_on = 1;
      fork
        feed_waiting_frames();
      join_none
      clear_logged = 0;
      clear_held_first = 0;
      clear_watch = 1;
      reopen_arm();
      mbist_start();
      tck_free_start();
      waited = 0;
      while (clear_logged != 8'hff) begin
        @(posedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("ingress of ports %b never closed for the BIST run", ~clear_logged));
      end
      repeat (rbp_reference::random_range(100, 1000)) @(posedge clk);
      reopen_request();
      @(negedge clk);
      test_mode = 1;
      repeat (gaps[i]) @(negedge clk);
      test_mode = 0;
      tck_free_stop();
      mbist_wait(status);
      if (status !== expected)
        fail($sformatf("MBIST_STATUS %h for the run asked for again %0d cycles after its stop, expected %h", status, gaps[i], expected));
      reopen_finish();
      clear_watch = 0;
      note($sformatf("run asked for again %0d cycles after its stop: ingress closed until the run and its clear were over, status %h", gaps[i], status));
    end
  endtask

  // Run selection
  initial begin
    finished = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rbp_reference::rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    rbp_reference::fill_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int p = 0; p < 8; p++) begin
      ig_state[p] = -1;
      eg_state[p] = -1;
      eg_out_beat[p] = 0;
      ig_ready_percent[p] = 100;
      eg_ready_percent[p] = 100;
      ig_ready_low_last[p] = 0;
      eg_ready_low_last[p] = 0;
      rbp_reference::write_count[p] = 0;
      ig_low_since[p] = -1;
    end
    cfg_state = -1;
    cfg_ready_percent = 100;
    check_slot_rate = 0;
    rbp_reference::reset_all();
    $display("test %s, seed %0d, clock period %0.3f ns", test_list, seed, period_ns);

    // take the tests of a run in order, separated by commas
    test_name = "";
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        tests.push_back(test_name);
        test_name = "";
      end else
        test_name = {test_name, test_list.substr(i, i)};
    test_name = tests[0];
    watchdog_cycles = 0;
    foreach (tests[k])
      case (tests[k])
        "workload": watchdog_cycles += 12000;
        "ingress", "egress", "traffic", "config", "counters": watchdog_cycles += 25000;
        "rewrite": watchdog_cycles += 30000;
        "reset": watchdog_cycles += 30000;
        "bist": watchdog_cycles += 60000;
        "tap_reset": watchdog_cycles += 90000;
        "bist_fault": watchdog_cycles += 80000;
        "bist_wait": watchdog_cycles += 30000;
        "bist_stop": watchdog_cycles += 100000;
        "bist_reopen": watchdog_cycles += 100000;
        default: fail($sformatf("unknown test %s", tests[k]));
      endcase

    power_up();
    foreach (tests[k]) begin
      test_name = tests[k];
      case (test_name)
        "workload": test_workload();
        "ingress": test_ingress();
        "egress": test_egress();
        "traffic": test_traffic();
        "config": test_config();
        "counters": test_counters();
        "rewrite": test_rewrite();
        "reset": test_reset(!$test$plusargs("no_tck"));
        "bist", "bist_fault": begin
          if (test_name == "bist")
            test_bist();
          else
            test_bist_fault();
        end
        "tap_reset": test_tap_reset();
        "bist_stop": test_bist_stop();
        "bist_reopen": test_bist_reopen();
        "bist_wait": test_bist_wait();
        default: ;
      endcase
      drain(20000);
    end
    $display("FIGURE cycles %0d", cycle);
    note("done");
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
