// Reference model of the block

`include "rbp_params.vh"

package rbp_model;

  localparam int MAX_OPTION_BYTES = `RBP_MAX_OPTION_BYTES;

  typedef logic [1023:0] window_t;

  // Regions of a partition as the model numbers them
  localparam int REGION_WAY0 = 0;
  localparam int REGION_WAY1 = 1;
  localparam int REGION_RPF = 2;
  localparam int REGION_VMAP = 3;
  localparam int REGION_PRUNE0 = 4;
  localparam int REGION_ADJACENCY = 8;
  localparam int REGION_FABRIC_PORT = 9;
  localparam int REGION_CLEAR = 15;

  // One table write in the order the decoder accepted it
  typedef struct packed {
    longint unsigned seq;
    logic [3:0] region;
    logic [7:0] index;
    logic [127:0] value;
    longint t_accept;
    longint t_response;
    bit done;
  } table_write_t;

  // Items that the drivers send
  typedef struct {
    window_t window;
    int bytes;
    logic [11:0] meta;
    int kind;
    int gap;
    int split;
  } data_item_t;

  localparam int ITEM_FRAME = 0;
  localparam int ITEM_LONE_LAST = 1;
  localparam int ITEM_FIRST_ONLY = 2;

  // Configuration responses expected
  localparam int CFG_PLAIN = 0;
  localparam int CFG_TABLE_WRITE = 1;
  localparam int CFG_COUNTER_WRITE = 2;
  localparam int CFG_COUNTER_READ = 3;

  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
    bit other_status_ok;
    logic [7:0] other_status;
    int kind;
    int partition;
    int port;
    int reason;
    longint t_accept;
    longint t_response;
    logic [31:0] base_value;
    longint base_accept;
    longint base_response;
  } cfg_expect_t;

  // Drop counters: events and the value last set
  typedef struct {
    longint t_first;
    longint t_valid;
  } drop_event_t;

  // The model is a class because its methods are compiled once. The simulator inlines
  // package and module functions at every call, which made the bench too large to compile.
  class rbp_reference;

  // Tables after every folded write
  static logic [63:0] way_base [8][2][256];
  static logic [63:0] rpf_base [8][256];
  static logic [127:0] vmap_base [8][256];
  static logic [63:0] prune_base [8][4][256];
  static logic [127:0] adjacency_base [8][8];
  static logic [5:0] fabric_port_base [8];

  // Writes not yet folded into the tables
  static table_write_t write_log [8][$];
  static longint unsigned write_count [8];

  // Staging registers, updated in request order
  static logic [63:0] vmap_staging [8];
  static logic [63:0] adjacency_staging [8];

  // Drop counters of the top
  static drop_event_t drop_events [8][8][$];
  static logic [31:0] counter_base [8][8];
  static longint counter_write_accept [8][8];
  static longint counter_write_response [8][8];
  static logic [15:0] known_nick [8][$];
  static int vlan_words;
  // Random numbers of the bench's own, so that every simulator repeats a run
  static logic [63:0] rng_state;
  // Values for unknown lanes come from a sequence of their own, so the main sequence is kept
  static logic [63:0] fill_state;

  static function automatic logic [7:0] window_byte(window_t w, int i);
    if (i < 0 || i > 127)
      return 8'h00;
    return w[8*i +: 8];
  endfunction

  static function automatic logic [15:0] window_half(window_t w, int i);
    return {window_byte(w, i), window_byte(w, i + 1)};
  endfunction

  // Zero every byte at and beyond the count
  static function automatic window_t mask_window(window_t w, int bytes);
    window_t m;
    m = '0;
    for (int i = 0; i < 128; i++)
      if (i < bytes)
        m[8*i +: 8] = w[8*i +: 8];
    return m;
  endfunction

  static function automatic int clip_count(int bytes);
    if (bytes > 128)
      return 128;
    if (bytes < 0)
      return 0;
    return bytes;
  endfunction

  static function automatic logic [7:0] hash0(logic [15:0] n);
    return n[15:8] ^ n[7:0];
  endfunction

  static function automatic logic [7:0] hash1(logic [15:0] n);
    return n[7:0] ^ {n[11:8], n[15:12]};
  endfunction

  // Reset every table, register and counter
  static function automatic void reset_all();
    for (int p = 0; p < 8; p++) begin
      clear_srams(p);
      for (int a = 0; a < 8; a++)
        adjacency_base[p][a] = '0;
      fabric_port_base[p] = '0;
      vmap_staging[p] = '0;
      adjacency_staging[p] = '0;
      write_log[p].delete();
    end
  endfunction

  // Clear the SRAM tables of one partition (BIST and clear)
  static function automatic void clear_srams(int p);
    fold_all(p);
    zero_srams(p);
  endfunction

  static function automatic void zero_srams(int p);
    for (int i = 0; i < 256; i++) begin
      way_base[p][0][i] = '0;
      way_base[p][1][i] = '0;
      rpf_base[p][i] = '0;
      vmap_base[p][i] = '0;
      for (int b = 0; b < 4; b++)
        prune_base[p][b][i] = '0;
    end
  endfunction

  // Apply one write to the folded tables
  static function automatic void apply_write(int p, table_write_t w);
    case (w.region)
      REGION_WAY0, REGION_WAY1: way_base[p][w.region][w.index] = w.value[63:0];
      REGION_RPF: rpf_base[p][w.index] = w.value[63:0];
      REGION_VMAP: vmap_base[p][w.index] = w.value;
      4, 5, 6, 7: prune_base[p][w.region - 4][w.index] = w.value[63:0];
      REGION_ADJACENCY: adjacency_base[p][w.index[2:0]] = w.value;
      REGION_FABRIC_PORT: fabric_port_base[p] = w.value[5:0];
      REGION_CLEAR: zero_srams(p);
      default: ;
    endcase
  endfunction

  static function automatic void fold_all(int p);
    while (write_log[p].size() > 0) begin
      apply_write(p, write_log[p][0]);
      void'(write_log[p].pop_front());
    end
  endfunction

  // Fold the oldest answered writes that no frame in flight can still miss
  static function automatic void fold_before(int p, longint oldest_frame_accept);
    while (write_log[p].size() > 0 && write_log[p][0].done && write_log[p][0].t_response < oldest_frame_accept) begin
      apply_write(p, write_log[p][0]);
      void'(write_log[p].pop_front());
    end
  endfunction

  // Record a table write accepted by the decoder
  static function automatic void log_write(int p, int region, int index, logic [127:0] value, longint t_accept);
    table_write_t w;
    w.seq = write_count[p];
    w.region = region[3:0];
    w.index = index[7:0];
    w.value = value;
    w.t_accept = t_accept;
    w.t_response = 0;
    w.done = 0;
    write_count[p]++;
    write_log[p].push_back(w);
  endfunction

  // Record the SRAM clear of a BIST run as a write that takes effect at an edge
  static function automatic void log_clear(int p, longint t);
    log_write(p, REGION_CLEAR, 0, '0, t);
    write_log[p][$].t_response = t;
    write_log[p][$].done = 1;
  endfunction

  static function automatic void log_response(int p, longint t_response);
    for (int k = write_log[p].size() - 1; k >= 0; k--)
      if (!write_log[p][k].done) begin
        write_log[p][k].done = 1;
        write_log[p][k].t_response = t_response;
      end
  endfunction

  // Read a table entry as it stands after the writes before a version
  static function automatic logic [127:0] table_read(int p, int region, logic [7:0] index, longint unsigned version);
    logic [127:0] value;

    // give an unknown word for an unknown index, as the SRAM does
    if ($isunknown(index))
      return 'x;

    case (region)
      REGION_WAY0, REGION_WAY1: value = {64'd0, way_base[p][region][index]};
      REGION_RPF: value = {64'd0, rpf_base[p][index]};
      REGION_VMAP: value = vmap_base[p][index];
      4, 5, 6, 7: value = {64'd0, prune_base[p][region - 4][index]};
      REGION_ADJACENCY: value = adjacency_base[p][index];
      REGION_FABRIC_PORT: value = {122'd0, fabric_port_base[p]};
      default: value = '0;
    endcase
    for (int k = 0; k < write_log[p].size(); k++)
      if (write_log[p][k].seq < version && write_log[p][k].region == REGION_CLEAR && region < REGION_ADJACENCY)
        value = '0;
      else if (write_log[p][k].seq < version && write_log[p][k].region == region && write_log[p][k].index == index)
        value = write_log[p][k].value;
    return value;
  endfunction

  // Number of logged writes that must be seen by a frame accepted at an edge
  static function automatic longint unsigned versions_answered_before(int p, longint t);
    longint unsigned v;
    v = write_count[p] - write_log[p].size();
    for (int k = 0; k < write_log[p].size(); k++)
      if (write_log[p][k].done && write_log[p][k].t_response < t)
        v = write_log[p][k].seq + 1;
    return v;
  endfunction

  // Number of logged writes accepted before an edge
  static function automatic longint unsigned versions_accepted_before(int p, longint t);
    longint unsigned v;
    v = write_count[p] - write_log[p].size();
    for (int k = 0; k < write_log[p].size(); k++)
      if (write_log[p][k].t_accept < t)
        v = write_log[p][k].seq + 1;
    return v;
  endfunction

  // Number of logged writes before the first clear that a frame accepted at an edge must not see
  static function automatic longint unsigned versions_before_clear(int p, longint t);
    for (int k = 0; k < write_log[p].size(); k++)
      if (write_log[p][k].region == REGION_CLEAR && write_log[p][k].t_accept > t)
        return write_log[p][k].seq;
    return write_count[p];
  endfunction

  // Parsed header fields
  typedef struct {
    int tag_bytes;
    logic [15:0] ethertype;
    logic [15:0] trill;
    logic [1:0] version;
    logic multi;
    int option_bytes;
    logic [5:0] hop;
    logic [15:0] egress_nick;
    logic [15:0] ingress_nick;
    logic [11:0] inner_vlan;
  } header_t;

  static function automatic header_t parse(window_t w);
    header_t h;
    h.tag_bytes = (window_half(w, 12) == 16'h8100) ? 4 : 0;
    h.ethertype = window_half(w, 12 + h.tag_bytes);
    h.trill = window_half(w, 14 + h.tag_bytes);
    h.version = h.trill[15:14];
    h.multi = h.trill[11];
    h.option_bytes = 4 * int'(h.trill[10:6]);
    h.hop = h.trill[5:0];
    h.egress_nick = window_half(w, 16 + h.tag_bytes);
    h.ingress_nick = window_half(w, 18 + h.tag_bytes);
    h.inner_vlan = window_half(w, 34 + h.tag_bytes + h.option_bytes) & 16'h0fff;
    return h;
  endfunction

  // Look up a nickname in both ways
  static function automatic bit nick_lookup(int p, logic [15:0] n, longint unsigned version, output int way, output int index, output logic [63:0] entry);
    logic [63:0] e0;
    logic [63:0] e1;
    e0 = table_read(p, REGION_WAY0, hash0(n), version);
    e1 = table_read(p, REGION_WAY1, hash1(n), version);
    if (e0[63] && e0[47:32] == n) begin
      way = 0;
      index = hash0(n);
      entry = e0;
      return 1;
    end
    if (e1[63] && e1[47:32] == n) begin
      way = 1;
      index = hash1(n);
      entry = e1;
      return 1;
    end
    way = 0;
    index = 0;
    entry = '0;
    return 0;
  endfunction

  // Ingress descriptor of one frame, with the way tables at one version and the rest at another
  static function automatic logic [127:0] ingress(int p, window_t raw, int bytes_in, longint unsigned way_version, longint unsigned other_version);
    window_t w;
    header_t h;
    int bytes;
    int reason;
    logic [127:0] d;
    int egress_way;
    int egress_index;
    logic [63:0] egress_entry;
    int ingress_way;
    int ingress_index;
    logic [63:0] ingress_entry;
    bit egress_hit;
    bit ingress_hit;
    logic [1:0] tree;
    logic [10:0] rpf_index;
    logic [7:0] rpf_entry;
    logic [7:0] group;
    logic [63:0] mask;

    bytes = clip_count(bytes_in);
    w = mask_window(raw, bytes);
    h = parse(w);
    d = '0;
    d[63:48] = h.egress_nick;
    d[47:32] = h.ingress_nick;
    d[8] = h.multi;

    // check the header
    reason = 0;
    if (h.ethertype != 16'h22f3 || h.version != 0)
      reason = 1;
    else if (h.hop == 0)
      reason = 2;
    else if (h.option_bytes > MAX_OPTION_BYTES)
      reason = 3;
    else if (36 + h.tag_bytes + h.option_bytes > bytes)
      reason = 4;
    if (reason != 0) begin
      d[3] = 1;
      d[2:0] = reason[2:0];
      return d;
    end
    d[31:20] = h.inner_vlan;

    // look up the nicknames
    egress_hit = nick_lookup(p, h.egress_nick, way_version, egress_way, egress_index, egress_entry);
    ingress_hit = nick_lookup(p, h.ingress_nick, way_version, ingress_way, ingress_index, ingress_entry);
    if (!h.multi) begin
      if (!egress_hit) begin
        d[3] = 1;
        d[2:0] = 5;
        return d;
      end
      d[19:14] = egress_entry[13:8];
      d[13:11] = egress_entry[6:4];
      return d;
    end
    if (!egress_hit || !ingress_hit) begin
      d[3] = 1;
      d[2:0] = 5;
      return d;
    end

    // check the reverse path
    tree = egress_entry[1:0];
    rpf_index = {tree, ingress_way[0], ingress_index[7:0]};
    rpf_entry = table_read(p, REGION_RPF, rpf_index[10:3], other_version) >> (8 * rpf_index[2:0]);
    if (!rpf_entry[7] || rpf_entry[5:0] != table_read(p, REGION_FABRIC_PORT, 0, other_version)) begin
      d[3] = 1;
      d[2:0] = 6;
      return d;
    end

    // select the pruning mask
    group = table_read(p, REGION_VMAP, h.inner_vlan[11:4], other_version) >> (8 * h.inner_vlan[3:0]);
    mask = table_read(p, REGION_PRUNE0 + tree, group, other_version);
    d[127:64] = mask;
    d[10:9] = tree;
    return d;
  endfunction

  // Egress rewrite of one frame: output window and result
  static function automatic void egress(int p, window_t raw, logic [11:0] meta, longint unsigned version, output window_t out, output logic [16:0] result);
    window_t w;
    header_t h;
    int bytes;
    int header_end;
    int delta;
    int covered;
    int valid;
    logic [127:0] adjacency;
    bit strip;
    bit has_tag;
    logic [7:0] head [0:19];
    int head_length;
    logic [15:0] trill;

    bytes = clip_count(int'(meta[11:4]));
    strip = meta[3];
    w = mask_window(raw, bytes);
    h = parse(w);
    header_end = 20 + h.tag_bytes + h.option_bytes;
    out = '0;

    // drop
    if (h.ethertype != 16'h22f3 || h.version != 0 || h.option_bytes > MAX_OPTION_BYTES || header_end > bytes || (!strip && h.hop == 0)) begin
      result = {1'b1, bytes[7:0], 8'd0};
      return;
    end

    // strip
    if (strip) begin
      delta = -header_end;
      covered = bytes;
      valid = covered + delta;
      for (int i = 0; i < valid; i++)
        out[8*i +: 8] = window_byte(w, header_end + i);
      result = {1'b0, covered[7:0], valid[7:0]};
      return;
    end

    // swap
    adjacency = table_read(p, REGION_ADJACENCY, meta[2:0], version);
    has_tag = adjacency[16];
    for (int i = 0; i < 6; i++) begin
      head[i] = adjacency[127 - 8*i -: 8];
      head[6 + i] = adjacency[79 - 8*i -: 8];
    end
    head_length = 12;
    if (has_tag) begin
      head[12] = 8'h81;
      head[13] = 8'h00;
      head[14] = adjacency[15:8];
      head[15] = adjacency[7:0];
      head_length = 16;
    end
    trill = h.trill;
    trill[5:0] = h.hop - 1;
    head[head_length] = 8'h22;
    head[head_length + 1] = 8'hf3;
    head[head_length + 2] = trill[15:8];
    head[head_length + 3] = trill[7:0];
    head_length += 4;
    delta = head_length - (16 + h.tag_bytes);
    covered = (bytes + delta <= 128) ? bytes : 128 - delta;
    valid = covered + delta;
    for (int i = 0; i < valid; i++)
      if (i < head_length)
        out[8*i +: 8] = head[i];
      else
        out[8*i +: 8] = window_byte(w, i - delta);
    result = {1'b0, covered[7:0], valid[7:0]};
  endfunction

  static function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  static function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  static function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  static function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32*i +: 32] = random32();
    return beat;
  endfunction

  // Frame layout helpers
  static function automatic window_t set_byte(window_t w, int i, logic [7:0] value);
    if (i >= 0 && i < 128)
      w[8*i +: 8] = value;
    return w;
  endfunction

  static function automatic window_t set_half(window_t w, int i, logic [15:0] value);
    w = set_byte(w, i, value[15:8]);
    w = set_byte(w, i + 1, value[7:0]);
    return w;
  endfunction

  // Build a TRILL frame over random bytes
  static function automatic window_t make_frame(bit has_tag, int option_bytes, bit multi, logic [5:0] hop, logic [15:0] egress_nick, logic [15:0] ingress_nick, logic [11:0] vlan, logic [1:0] version, logic [15:0] ethertype);
    window_t w;
    int t;
    logic [15:0] trill;
    w = {random_beat(), random_beat()};
    t = has_tag ? 4 : 0;
    if (has_tag)
      w = set_half(w, 12, 16'h8100);
    trill = {version, random32() % 4 == 0 ? 2'b11 : 2'b00, multi, 5'(option_bytes / 4), hop};
    w = set_half(w, 12 + t, ethertype);
    w = set_half(w, 14 + t, trill);
    w = set_half(w, 16 + t, egress_nick);
    w = set_half(w, 18 + t, ingress_nick);
    w = set_half(w, 34 + t + option_bytes, {4'(random32()), vlan});
    return w;
  endfunction

  // Lanes at and beyond the count get random values or unknowns
  static function automatic window_t scramble_tail(window_t w, int bytes, bit unknown);
    for (int i = 0; i < 128; i++)
      if (i >= bytes)
        w[8*i +: 8] = unknown ? 8'hxx : 8'(random32());
    return w;
  endfunction

  // Give every unknown byte a defined value from the fill sequence
  static function automatic window_t define_lanes(window_t w);
    for (int i = 0; i < 128; i++)
      if ($isunknown(w[8*i +: 8])) begin
        fill_state ^= fill_state << 13;
        fill_state ^= fill_state >> 7;
        fill_state ^= fill_state << 17;
        w[8*i +: 8] = fill_state[39:32] ^ fill_state[7:0];
      end
    return w;
  endfunction

  // Mark the bits that are unknown in a result where the model's are defined
  static function automatic bit [1023:0] unknown_bits(logic [1023:0] seen, logic [1023:0] expected);
    bit [1023:0] marked;
    marked = '0;
    for (int i = 0; i < 1024; i++)
      marked[i] = $isunknown(seen[i]) && !$isunknown(expected[i]);
    return marked;
  endfunction

  static function automatic logic [15:0] nick_for(int way, logic [7:0] index);
    logic [7:0] high;
    high = 8'(random32());
    if (way == 0)
      return {high, index ^ high};
    return {high, index ^ {high[3:0], high[7:4]}};
  endfunction

  static function automatic logic [15:0] unknown_nick(int p);
    logic [15:0] n;
    int w;
    int i;
    logic [63:0] e;
    do
      n = 16'(random32());
    while (nick_lookup(p, n, write_count[p], w, i, e));
    return n;
  endfunction

  static function automatic logic [15:0] pick_known(int p);
    if (known_nick[p].size() == 0)
      return unknown_nick(p);
    return known_nick[p][random_range(0, known_nick[p].size() - 1)];
  endfunction

  // Decode one accepted configuration request as the model sees it
  static function automatic cfg_expect_t cfg_decode(logic [63:0] header, logic [63:0] data, longint t);
    cfg_expect_t e;
    logic [7:0] opcode;
    logic [31:0] address;
    int target;
    int region;
    logic [11:0] offset;
    bit opcode_ok;
    bit address_ok;
    logic [7:0] status;
    logic [63:0] read_data;
    logic [127:0] value;
    int p;
    int r;

    opcode = header[63:56];
    address = header[31:0];
    target = address[31:28];
    region = address[15:12];
    offset = address[11:0];
    opcode_ok = opcode == 8'h01 || opcode == 8'h02;
    if (target < 8)
      address_ok = region <= 8 || (region == 9 && offset == 0);
    else if (target == 8)
      address_ok = region == 0 && offset[11:6] == 0 && offset[2:0] != 0;
    else
      address_ok = 0;

    e = '{default: 0};
    e.kind = CFG_PLAIN;
    e.t_accept = t;
    status = 0;
    read_data = 0;
    if (!opcode_ok) begin
      status = 1;
      e.other_status_ok = !address_ok;
      e.other_status = 2;
    end else if (!address_ok)
      status = 2;
    else if (target < 8) begin
      p = target;
      e.partition = p;
      if (opcode == 8'h01) begin
        e.kind = CFG_TABLE_WRITE;
        case (region)
          3: begin
            if (!offset[8])
              vmap_staging[p] = data;
            else
              log_write(p, REGION_VMAP, offset[7:0], {data, vmap_staging[p]}, t);
          end
          8: begin
            if (!offset[0])
              adjacency_staging[p] = data;
            else begin
              value = {data, adjacency_staging[p]};
              value[31:17] = 0;
              log_write(p, REGION_ADJACENCY, offset[3:1], value, t);
            end
          end
          9: log_write(p, REGION_FABRIC_PORT, 0, {122'd0, data[5:0]}, t);
          default: log_write(p, region, offset[7:0], {64'd0, data}, t);
        endcase
      end else begin
        case (region)
          3: begin
            value = table_read(p, REGION_VMAP, offset[7:0], write_count[p]);
            read_data = offset[8] ? value[127:64] : value[63:0];
          end
          8: begin
            value = table_read(p, REGION_ADJACENCY, offset[3:1], write_count[p]);
            read_data = offset[0] ? value[127:64] : value[63:0];
          end
          9: read_data = {58'd0, table_read(p, REGION_FABRIC_PORT, 0, write_count[p]) & 6'h3f};
          default: read_data = table_read(p, region, offset[7:0], write_count[p]);
        endcase
      end
    end else begin
      p = offset[5:3];
      r = offset[2:0];
      e.port = p;
      e.reason = r;
      if (opcode == 8'h01) begin
        e.kind = CFG_COUNTER_WRITE;
        counter_base[p][r] = data[31:0];
        counter_write_accept[p][r] = t;
        counter_write_response[p][r] = -1;
        drop_events[p][r].delete();
      end else begin
        e.kind = CFG_COUNTER_READ;
        e.base_value = counter_base[p][r];
        e.base_accept = counter_write_accept[p][r];
        e.base_response = counter_write_response[p][r];
      end
    end
    e.header = {opcode, header[55:48], status, 8'h00, address};
    e.data = read_data;
    return e;
  endfunction

  // Build one ingress frame of a random kind
  static function automatic data_item_t random_ingress(int p, int drop_percent);
    data_item_t item;
    bit has_tag;
    int options;
    bit multi;
    logic [5:0] hop;
    logic [1:0] version;
    logic [15:0] ethertype;
    logic [15:0] egress_nick;
    logic [15:0] ingress_nick;
    int header_end;
    int kind;

    has_tag = chance(50);
    options = 4 * random_range(0, MAX_OPTION_BYTES / 4);
    multi = chance(60);
    hop = 6'(random_range(1, 63));
    version = 0;
    ethertype = 16'h22f3;
    egress_nick = pick_known(p);
    ingress_nick = pick_known(p);
    header_end = 36 + (has_tag ? 4 : 0) + options;
    item.bytes = random_range(header_end, 128);
    kind = chance(drop_percent) ? random_range(1, 9) : 0;
    case (kind)
      1: ethertype = chance(50) ? 16'(random32()) : 16'h0800;
      2: version = 2'(random_range(1, 3));
      3: hop = 0;
      4: options = 4 * random_range(MAX_OPTION_BYTES / 4 + 1, chance(50) ? MAX_OPTION_BYTES / 4 + 1 : 31);
      5: item.bytes = random_range(0, header_end - 1);
      6: egress_nick = unknown_nick(p);
      7: ingress_nick = unknown_nick(p);
      8: item.bytes = random_range(129, 255);
      9: begin
        hop = 0;
        version = 2'(random_range(0, 3));
        item.bytes = random_range(0, 128);
      end
      default: ;
    endcase
    if (ethertype == 16'h8100 && !has_tag)
      ethertype = 16'h8101;
    // VLANs beyond the configured map words read group 0, which every bank holds
    item.window = make_frame(has_tag, options, multi, hop, egress_nick, ingress_nick, chance(50) ? 12'(random32()) : 12'(random_range(0, 16 * vlan_words - 1)), version, ethertype);
    item.window = scramble_tail(item.window, item.bytes, chance(30));
    item.meta = 0;
    item.kind = ITEM_FRAME;
    item.gap = 0;
    item.split = 0;
    return item;
  endfunction

  // Build one egress frame
  static function automatic data_item_t random_egress(int p, int drop_percent, int bytes);
    data_item_t item;
    bit has_tag;
    int options;
    logic [5:0] hop;
    logic [1:0] version;
    logic [15:0] ethertype;
    int header_end;
    bit strip;
    int kind;

    has_tag = chance(50);
    options = 4 * random_range(0, MAX_OPTION_BYTES / 4);
    hop = 6'(random_range(1, 63));
    version = 0;
    ethertype = 16'h22f3;
    strip = chance(40);
    header_end = 20 + (has_tag ? 4 : 0) + options;
    item.bytes = bytes > 0 ? bytes : random_range(header_end, 128);
    kind = chance(drop_percent) ? random_range(1, 5) : 0;
    case (kind)
      1: ethertype = 16'h88cc;
      2: version = 2'(random_range(1, 3));
      3: options = 4 * random_range(MAX_OPTION_BYTES / 4 + 1, 31);
      4: item.bytes = random_range(1, header_end - 1);
      5: hop = 0;
      default: ;
    endcase
    item.window = make_frame(has_tag, options, chance(50), hop, 16'(random32()), 16'(random32()), 12'(random32()), version, ethertype);
    item.window = scramble_tail(item.window, item.bytes, chance(30));
    item.meta = {8'(item.bytes), strip, 3'(random32())};
    item.kind = ITEM_FRAME;
    item.gap = 0;
    item.split = 0;
    return item;
  endfunction

  endclass

endpackage
