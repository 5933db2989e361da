// Reference model of the router's decisions, tables, proxy tags and management port
package rtr_ref_model_pkg;

  // error codes
  localparam logic [3:0] ERR_NONE        = 4'd0;
  localparam logic [3:0] ERR_HEADER_ECC  = 4'd1;
  localparam logic [3:0] ERR_ADDR_ECC    = 4'd2;
  localparam logic [3:0] ERR_ID_ECC      = 4'd3;
  localparam logic [3:0] ERR_TAG_PARITY  = 4'd4;
  localparam logic [3:0] ERR_UNEXPECTED  = 4'd5;
  localparam logic [3:0] ERR_WINDOW      = 4'd6;
  localparam logic [3:0] ERR_INVALID     = 4'd7;
  localparam logic [3:0] ERR_MASK        = 4'd8;
  localparam logic [3:0] ERR_LIMIT       = 4'd9;
  localparam logic [3:0] ERR_DISABLED    = 4'd10;
  localparam logic [3:0] ERR_UNSUPPORTED = 4'd11;
  localparam logic [3:0] ERR_CROSS       = 4'd12;

  // header kinds
  localparam int KIND_MRD    = 0;
  localparam int KIND_MRDLK  = 1;
  localparam int KIND_MWR    = 2;
  localparam int KIND_IO     = 3;
  localparam int KIND_ATOMIC = 4;
  localparam int KIND_CFG    = 5;
  localparam int KIND_CPL    = 6;
  localparam int KIND_MSG    = 7;
  localparam int KIND_OTHER  = 8;

  // management opcodes and status
  localparam logic [7:0] OP_ADDR_WRITE   = 8'h01;
  localparam logic [7:0] OP_ID_WRITE     = 8'h02;
  localparam logic [7:0] OP_DOMAIN_WRITE = 8'h03;
  localparam logic [7:0] OP_CTRL_WRITE   = 8'h04;
  localparam logic [7:0] OP_CLEAR_LOGS   = 8'h05;
  localparam logic [7:0] OP_ADDR_READ    = 8'h08;
  localparam logic [7:0] OP_ID_READ      = 8'h09;
  localparam logic [7:0] OP_STATUS_READ  = 8'h0A;
  localparam logic [7:0] OP_SENSOR_READ  = 8'h0B;
  localparam logic [7:0] OP_DOMAIN_READ  = 8'h0C;
  localparam logic [7:0] OP_FLUSH        = 8'h10;

  localparam logic [7:0] ST_OK         = 8'd0;
  localparam logic [7:0] ST_BAD_OPCODE = 8'd1;
  localparam logic [7:0] ST_BAD_LENGTH = 8'd2;
  localparam logic [7:0] ST_BAD_ARG    = 8'd3;
  localparam logic [7:0] ST_NOT_READY  = 8'd4;
  localparam logic [7:0] ST_BUSY       = 8'd5;
  localparam logic [7:0] ST_CANCELLED  = 8'd6;

  // flush command outcomes known at the command edge
  localparam int FLUSH_NONE      = 0;
  localparam int FLUSH_FIRST     = 1;
  localparam int FLUSH_SECOND    = 2;
  localparam int FLUSH_BUSY      = 3;
  localparam int FLUSH_NOT_READY = 4;
  localparam int FLUSH_BAD_ARG   = 5;
  // A completion taken at the first step's edge is read early, one edge later, and is expected. Its
  // free passes the crossbar seven edges after that edge and cancels the flush from the eighth.
  localparam int FLUSH_MIN_GAP   = 8;

  localparam int NEVER = 32'h7fff_ffff;

  // A model fault is a bench failure: report it the same way and stop.
  bit model_failed = 1'b0;

  function automatic void model_fail(string message);
    if (model_failed) return;
    model_failed = 1'b1;
    $display("BENCH FAIL model: %s", message);
    $fatal(1, "reference model failed");
  endfunction

  typedef struct packed {
    logic         enable;
    logic [3:0]   upstream_port;
    logic [3:0]   error_port;
    logic [43:0]  window_base;
    logic [5:0]   seg_shift;
    logic [7:0]   bus_base;
    logic [7:0]   proxy_bus;
    logic [4:0]   proxy_dev;
    // written since reset: control ports, window base, segment shift, buses
    logic [3:0]   known;
  } domain_t;

  typedef struct packed {
    logic         uncorrectable;
    logic         corrected;
    logic [255:0] data;
    logic [8:0]   syndrome;
  } secded_result_t;

  // bank entry as seen by one completion at its acceptance
  typedef struct packed {
    logic        proxy;
    logic [1:0]  owner;
    logic [7:0]  index;
    logic        valid;
    logic [2:0]  domain;
    logic [31:0] entry;
  } tag_snapshot_t;

  typedef struct packed {
    logic [173:0]  decision;
    logic          dest_dont_care;
    logic          proxy_request;
    logic [31:0]   tag_entry;
    logic [2:0]    target_domain;
    logic          frees;
    logic          last;
    logic [1:0]    free_owner;
    logic [7:0]    free_index;
    logic          corrected;
    logic          respond;
    logic          non_posted;
    logic [3:0]    kind;
    logic [3:0]    error;
    logic [8:0]    syndrome;
    logic [2:0]    log_domain;
    logic [3:0]    log_port;
    logic [31:0]   log_dw0;
    tag_snapshot_t snap;
  } prediction_t;

  typedef struct packed {
    logic [175:0]  header;
    int            accept_edge;
    tag_snapshot_t snap;
    logic          last;
    logic          non_posted;
  } inflight_t;

  typedef struct {
    int          kind;        // 0 domain, 1 address table, 2 ID table
    int          index;
    domain_t     old_domain;
    domain_t     new_domain;
    logic [56:0] old_addr;
    logic [56:0] new_addr;
    logic        old_known;
    logic        new_known;
    logic [25:0] old_id;
    logic [25:0] new_id;
    int          cmd_edge;
    int          rsp_edge;
    int          last_old_edge;
    int          first_new_edge;
    int          old_seen;
    int          new_seen;
  } change_t;

  // A second flush step answered before every header of the owner slice that could still take
  // the tag had left. The answer is judged when the last of them has.
  typedef struct {
    logic [1:0]  slice;
    logic [7:0]  index;
    int          first_edge;
    int          second_edge;
    logic [7:0]  status;
    bit          taken;
    bit          maybe;
  } flush_verdict_t;

  typedef struct {
    logic [7:0]  opcode;
    logic [1:0]  slice;
    logic [2:0]  domain;
    logic [7:0]  index;
    logic [2:0]  select;
    logic [63:0] data;
    logic [7:0]  length_status;   // ST_OK or ST_BAD_LENGTH from the beat count
    int          cmd_edge;
    int          change_id;       // change record of a write, else -1
    int          flush_action;
  } mgmt_command_t;

  // Extended Hamming code of contract section 3
  class secded_code;
    int k;
    int r;
    logic [255:0] mask [9];
    logic [255:0] data_mask;
    int bit_at_position [512];

    function new(int data_bits, int hamming_bits);
      int position;
      int j;
      k = data_bits;
      r = hamming_bits;
      data_mask = '0;
      for (int i = 0; i < 9; i++) mask[i] = '0;
      for (int q = 0; q < 512; q++) bit_at_position[q] = -2;
      j = 0;
      position = 1;
      while (j < k) begin
        if ((position & (position - 1)) == 0) begin
          bit_at_position[position] = -1;
        end else begin
          bit_at_position[position] = j;
          for (int i = 0; i < r; i++) if (position[i]) mask[i][j] = 1'b1;
          data_mask[j] = 1'b1;
          j++;
        end
        position++;
      end
    endfunction

    function logic [8:0] encode(logic [255:0] data);
      logic [8:0] check;
      check = '0;
      data = data & data_mask;
      for (int i = 0; i < r; i++) check[i] = ^(data & mask[i]);
      check[r] = (^data) ^ (^check[7:0]);
      return check;
    endfunction

    function secded_result_t decode(logic [255:0] data, logic [8:0] check);
      secded_result_t result;
      logic [7:0] s;
      logic overall;
      int position;
      data = data & data_mask;
      s = '0;
      for (int i = 0; i < r; i++) s[i] = (^(data & mask[i])) ^ check[i];
      overall = ^data;
      for (int i = 0; i <= r; i++) overall = overall ^ check[i];
      result.uncorrectable = 1'b0;
      result.corrected = 1'b0;
      result.data = data;
      result.syndrome = '0;
      result.syndrome[r] = overall;
      for (int i = 0; i < r; i++) result.syndrome[i] = s[i];
      position = int'(s);
      if (overall == 1'b0) begin
        if (s != 0) result.uncorrectable = 1'b1;
      end else if (s == 0) begin
        result.corrected = 1'b1;
      end else if (position > k + r) begin
        result.uncorrectable = 1'b1;
      end else begin
        result.corrected = 1'b1;
        if (bit_at_position[position] >= 0) result.data[bit_at_position[position]] = ~data[bit_at_position[position]];
      end
      return result;
    endfunction
  endclass

  // Routing model: per-domain registers, tables, tag banks, error logs
  class rtr_model;
    int tags;
    secded_code header_code;
    secded_code decision_code;
    secded_code addr_code;
    secded_code id_code;

    domain_t     domain [8];
    logic [56:0] addr_table [256];
    logic        addr_known [256];
    logic [25:0] id_table [256];
    logic        id_known [256];

    // Tag state: busy = allocated in the bitmap. The bank valid bit is kept as the edge of the
    // last write and the first clear after it, so that a read can be judged at its own edge.
    logic        busy [4][256];
    int          set_edge [4][256];
    int          clear_edge [4][256];
    int          free_edge [4][256];
    int          flush_free_edge [4][256];
    // the last completion judged for each tag: its slice and load edge, the earliest edge its read
    // can have had, and whether it was a last completion that hit
    int          read_slice [4][256];
    int          read_load [4][256];
    int          read_at [4][256];
    logic        read_cleared [4][256];
    int          live_read_edge;
    // load edge of the decision that each slice hands over at the current edge, else -1
    int          edge_load [4];
    logic [2:0]  tag_domain [4][256];
    logic [31:0] tag_entry [4][256];
    int          busy_count [4];

    // error logs
    logic        first_valid [4];
    logic [3:0]  first_code [4];
    logic [8:0]  first_syndrome [4];
    logic [2:0]  first_domain [4];
    logic [3:0]  first_port [4];
    logic [31:0] first_dw0 [4];
    logic [15:0] next_mask [4];
    int          correctable [4];

    // control registers
    int          quiet_time;
    int          flush_delay;
    int          sensor_interval;
    logic [9:0]  sensor_threshold;
    logic [3:0]  sensor_trim;
    logic        sensor_enable;

    // flush state
    logic        flush_pending;
    logic [1:0]  flush_slice;
    logic [7:0]  flush_index;
    int          flush_edge;
    // allocation edges of the pending flush slice's non-posted headers that hold no proxy tag
    int          local_picks [$];
    flush_verdict_t verdicts [$];

    // pipelines, changes, management
    inflight_t     inflight [4][$];
    change_t       changes [$];
    logic          revert [$];
    mgmt_command_t mgmt_pending [$];

    // statistics
    int decisions;
    int proxied;
    int restored;
    int unexpected;
    int errors_seen [16];
    int candidates_ambiguous;
    int switches_seen;

    function new(int tag_count);
      tags = tag_count;
      header_code = new(167, 8);
      decision_code = new(165, 8);
      addr_code = new(57, 6);
      id_code = new(26, 5);
      for (int i = 0; i < 256; i++) begin
        addr_known[i] = 1'b0;
        id_known[i] = 1'b0;
        addr_table[i] = '0;
        id_table[i] = '0;
      end
      decisions = 0;
      proxied = 0;
      restored = 0;
      unexpected = 0;
      candidates_ambiguous = 0;
      switches_seen = 0;
      for (int i = 0; i < 16; i++) errors_seen[i] = 0;
      quiet_time = 512;
      flush_delay = 65535;
      live_read_edge = NEVER;
      for (int s = 0; s < 4; s++) edge_load[s] = -1;
      sensor_interval = 1024;
      sensor_threshold = 10'h3ff;
      sensor_trim = 4'd0;
      sensor_enable = 1'b1;
      reset();
    endfunction

    // Reset: domains disabled, tags free, logs clear; tables become unknown.
    function void reset();
      for (int d = 0; d < 8; d++) begin
        domain[d] = '0;
      end
      for (int i = 0; i < 256; i++) begin
        addr_known[i] = 1'b0;
        id_known[i] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 256; i++) begin
          busy[s][i] = 1'b0;
          set_edge[s][i] = NEVER;
          clear_edge[s][i] = -NEVER;
          free_edge[s][i] = -NEVER;
          flush_free_edge[s][i] = -NEVER;
          read_slice[s][i] = -1;
          read_load[s][i] = -NEVER;
          read_at[s][i] = -NEVER;
          read_cleared[s][i] = 1'b0;
          tag_domain[s][i] = '0;
          tag_entry[s][i] = '0;
        end
        busy_count[s] = 0;
        first_valid[s] = 1'b0;
        first_code[s] = '0;
        first_syndrome[s] = '0;
        first_domain[s] = '0;
        first_port[s] = '0;
        first_dw0[s] = '0;
        next_mask[s] = '0;
        correctable[s] = 0;
        inflight[s].delete();
      end
      changes.delete();
      revert.delete();
      mgmt_pending.delete();
      flush_pending = 1'b0;
      flush_slice = '0;
      flush_index = '0;
      flush_edge = 0;
      local_picks.delete();
      verdicts.delete();
      flush_delay = 65535;
      quiet_time = 512;
      sensor_interval = 1024;
      sensor_threshold = 10'h3ff;
      sensor_trim = 4'd0;
      sensor_enable = 1'b1;
    endfunction

    // Lookups through the change list: a reverted change gives its old value.
    function domain_t domain_at(int d);
      domain_t value;
      value = domain[d];
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].kind == 0 && changes[i].index == d) begin
          if (revert[i]) value = changes[i].old_domain;
          else break;
        end
      end
      return value;
    endfunction

    function void addr_at(int index, output logic [56:0] value, output logic known);
      value = addr_table[index];
      known = addr_known[index];
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].kind == 1 && changes[i].index == index) begin
          if (revert[i]) begin
            value = changes[i].old_addr;
            known = changes[i].old_known;
          end else break;
        end
      end
    endfunction

    function void id_at(int index, output logic [25:0] value, output logic known);
      value = id_table[index];
      known = id_known[index];
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].kind == 2 && changes[i].index == index) begin
          if (revert[i]) begin
            value = changes[i].old_id;
            known = changes[i].old_known;
          end else break;
        end
      end
    endfunction

    static function logic [31:0] tag_entry_of(logic [15:0] requester, logic [9:0] tag, logic [3:0] port);
      logic [31:0] entry;
      entry = {requester, tag, port, 1'b0, 1'b0};
      entry[0] = ^entry[31:1];
      return entry;
    endfunction

    // A bank write that lands at the edge of a clear wins over it.
    function bit valid_at(int o, int i, int e);
      return set_edge[o][i] <= e && !(clear_edge[o][i] > set_edge[o][i] && clear_edge[o][i] <= e);
    endfunction

    function void clear_valid(int o, int i, int e);
      if (clear_edge[o][i] > set_edge[o][i] && clear_edge[o][i] < e) return;
      clear_edge[o][i] = e;
    endfunction

    static function bit is_last_completion(logic [31:0] dw0, logic [31:0] dw1, logic [31:0] dw2);
      int byte_count;
      int length;
      if (dw1[15:13] != 3'b000) return 1'b1;
      if (dw0[30] == 1'b0) return 1'b1;
      byte_count = (dw1[11:0] == 0) ? 4096 : int'(dw1[11:0]);
      length = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
      return (byte_count + int'(dw2[1:0]) <= 4 * length);
    endfunction

    static function int kind_of(logic [31:0] dw0);
      logic [2:0] fmt;
      logic [4:0] typ;
      fmt = dw0[31:29];
      typ = dw0[28:24];
      if ((fmt == 3'b000 || fmt == 3'b001) && typ == 5'b00000) return KIND_MRD;
      if ((fmt == 3'b000 || fmt == 3'b001) && typ == 5'b00001) return KIND_MRDLK;
      if ((fmt == 3'b010 || fmt == 3'b011) && typ == 5'b00000) return KIND_MWR;
      if ((fmt == 3'b000 || fmt == 3'b010) && typ == 5'b00010) return KIND_IO;
      if ((fmt == 3'b010 || fmt == 3'b011) && (typ == 5'b01100 || typ == 5'b01101 || typ == 5'b01110)) return KIND_ATOMIC;
      if ((fmt == 3'b000 || fmt == 3'b010) && (typ == 5'b00100 || typ == 5'b00101)) return KIND_CFG;
      if ((fmt == 3'b000 || fmt == 3'b010) && (typ == 5'b01010 || typ == 5'b01011)) return KIND_CPL;
      if ((fmt == 3'b001 || fmt == 3'b011) && typ[4:3] == 2'b10) return KIND_MSG;
      return KIND_OTHER;
    endfunction

    static function bit kind_non_posted(int kind);
      return kind == KIND_MRD || kind == KIND_MRDLK || kind == KIND_IO || kind == KIND_ATOMIC || kind == KIND_CFG;
    endfunction

    function logic [173:0] seal(logic [164:0] data);
      logic [8:0] check;
      check = decision_code.encode({91'b0, data});
      return {check, data};
    endfunction

    // Fills the decision of an error: error port of the domain, poison, header as received.
    function void make_error(inout prediction_t pr, input logic [3:0] code, input logic [166:0] data);
      domain_t dr;
      dr = domain_at(int'(data[166:164]));
      pr.error = code;
      pr.proxy_request = 1'b0;
      pr.frees = 1'b0;
      pr.respond = 1'b0;
      pr.dest_dont_care = ~dr.known[0];
      pr.decision = seal({1'b1, dr.error_port, data[159:0]});
    endfunction

    // The decision for header h in slice s. With live set the tag banks are read now,
    // else the snapshot taken at acceptance is used.
    function prediction_t predict(logic [175:0] h, int s, tag_snapshot_t snap_in, bit live);
      prediction_t pr;
      secded_result_t hd;
      logic [166:0] data;
      logic [2:0] d;
      logic [3:0] p;
      logic [31:0] dw0, dw1, dw2, dw3;
      domain_t dr;
      int kind;
      logic [127:0] tlp_out;
      logic [3:0] dest;
      logic poison;

      pr = '0;
      hd = header_code.decode({89'b0, h[166:0]}, h[175:167]);
      data = hd.data[166:0];
      pr.log_domain = data[166:164];
      pr.log_port = data[163:160];
      pr.log_dw0 = data[127:96];
      pr.snap = snap_in;
      if (hd.uncorrectable) begin
        data = h[166:0];
        pr.log_domain = data[166:164];
        pr.log_port = data[163:160];
        pr.log_dw0 = data[127:96];
        pr.syndrome = hd.syndrome;
        pr.kind = 4'(KIND_OTHER);
        make_error(pr, ERR_HEADER_ECC, data);
        return pr;
      end
      pr.corrected = hd.corrected;
      pr.syndrome = hd.syndrome;

      d = data[166:164];
      p = data[163:160];
      dw0 = data[127:96];
      dw1 = data[95:64];
      dw2 = data[63:32];
      dw3 = data[31:0];
      dr = domain_at(int'(d));
      kind = kind_of(dw0);
      pr.kind = 4'(kind);
      pr.non_posted = kind_non_posted(kind);

      if (!dr.enable) begin
        make_error(pr, ERR_DISABLED, data);
        return pr;
      end
      if (kind == KIND_OTHER) begin
        make_error(pr, ERR_UNSUPPORTED, data);
        return pr;
      end

      tlp_out = data[127:0];
      poison = dw0[14];
      dest = '0;
      pr.target_domain = d;

      if (kind == KIND_MRD || kind == KIND_MRDLK || kind == KIND_MWR || kind == KIND_IO || kind == KIND_ATOMIC) begin
        logic [63:0] address;
        logic [63:0] base;
        logic [63:0] rel;
        logic [63:0] translated;
        logic [1:0] ph;
        logic [4:0] segment;
        logic [56:0] entry;
        logic known;
        int shift;
        address = dw0[29] ? {dw2, dw3[31:2], 2'b00} : {32'b0, dw2[31:2], 2'b00};
        ph = dw0[29] ? dw3[1:0] : dw2[1:0];
        base = {dr.window_base, 20'b0};
        shift = int'(dr.seg_shift);
        if (!dr.known[1] || !dr.known[2]) model_fail($sformatf("domain %0d window used before it was written", d));
        if (address < base) begin
          make_error(pr, ERR_WINDOW, data);
          return pr;
        end
        rel = address - base;
        if ((rel >> (shift + 5)) != 0) begin
          make_error(pr, ERR_WINDOW, data);
          return pr;
        end
        segment = 5'((rel >> shift) & 64'd31);
        addr_at(int'({d, segment}), entry, known);
        if (!known) model_fail($sformatf("address entry %0d used before it was written", {d, segment}));
        if (!entry[56]) begin
          make_error(pr, ERR_INVALID, data);
          return pr;
        end
        if (!entry[33 + int'(p)]) begin
          make_error(pr, ERR_MASK, data);
          return pr;
        end
        if (((rel >> (shift - 12)) & 64'hfff) > {52'b0, entry[11:0]}) begin
          make_error(pr, ERR_LIMIT, data);
          return pr;
        end
        translated = address + ({{43{entry[32]}}, entry[32:12]} << 20);
        if (translated[63:32] == 32'b0) begin
          tlp_out[125] = 1'b0;
          tlp_out[63:32] = {translated[31:2], ph};
          tlp_out[31:0] = 32'b0;
        end else begin
          tlp_out[125] = 1'b1;
          tlp_out[63:32] = translated[63:32];
          tlp_out[31:0] = {translated[31:2], ph};
        end
        dest = entry[55:52];
        pr.target_domain = entry[51:49];
      end else if (kind == KIND_CPL && dw2[31:16] == {dr.proxy_bus, dr.proxy_dev, 1'b0, dw2[17:16]}
                   && dr.known[3]) begin
        tag_snapshot_t snap;
        if (live) begin
          snap = '0;
          snap.proxy = 1'b1;
          snap.owner = dw2[17:16];
          snap.index = dw2[15:8];
          if (int'(dw2[15:8]) < tags) begin
            snap.valid = valid_at(int'(dw2[17:16]), int'(dw2[15:8]), live_read_edge);
            snap.domain = tag_domain[dw2[17:16]][dw2[15:8]];
            snap.entry = tag_entry[dw2[17:16]][dw2[15:8]];
          end
          pr.snap = snap;
        end else begin
          snap = snap_in;
        end
        pr.last = is_last_completion(dw0, dw1, dw2);
        if (dw0[23] || dw0[19] || int'(snap.index) >= tags || !snap.valid || snap.domain != d) begin
          make_error(pr, ERR_UNEXPECTED, data);
          return pr;
        end
        if (^snap.entry) begin
          make_error(pr, ERR_TAG_PARITY, data);
          return pr;
        end
        tlp_out[63:48] = snap.entry[31:16];
        tlp_out[47:40] = snap.entry[13:6];
        tlp_out[119] = snap.entry[15];
        tlp_out[115] = snap.entry[14];
        dest = snap.entry[5:2];
        if (pr.last) begin
          pr.frees = 1'b1;
          pr.free_owner = snap.owner;
          pr.free_index = snap.index;
        end
      end else if (kind == KIND_CFG || kind == KIND_CPL || (kind == KIND_MSG && dw0[26:24] == 3'b010)) begin
        logic [7:0] offset;
        logic [25:0] entry;
        logic known;
        if (!dr.known[3]) model_fail($sformatf("domain %0d bus registers used before they were written", d));
        offset = dw2[31:24] - dr.bus_base;
        if (offset >= 8'd32) begin
          make_error(pr, ERR_WINDOW, data);
          return pr;
        end
        id_at(int'({d, offset[4:0]}), entry, known);
        if (!known) model_fail($sformatf("ID entry %0d used before it was written", {d, offset[4:0]}));
        if (!entry[25]) begin
          make_error(pr, ERR_INVALID, data);
          return pr;
        end
        if (entry[20:18] != d && (kind != KIND_CFG || !entry[8])) begin
          make_error(pr, ERR_CROSS, data);
          return pr;
        end
        if (kind == KIND_CFG) begin
          tlp_out[63:56] = entry[17:10];
          if (dw0[28:24] == 5'b00101 && entry[9]) tlp_out[124:120] = 5'b00100;
        end
        dest = entry[24:21];
        pr.target_domain = entry[20:18];
      end else if (kind == KIND_MSG) begin
        if (!dr.known[0]) model_fail($sformatf("domain %0d upstream port used before it was written", d));
        dest = dr.upstream_port;
      end else begin
        model_fail($sformatf("kind %0d not routed", kind));
      end

      // proxy requester ID and tag of a cross-domain non-posted request
      if (pr.non_posted && pr.target_domain != d) begin
        domain_t td;
        td = domain_at(int'(pr.target_domain));
        pr.proxy_request = 1'b1;
        pr.tag_entry = tag_entry_of(dw1[31:16], {dw0[23], dw0[19], dw1[15:8]}, p);
        tlp_out[95:80] = {td.proxy_bus, td.proxy_dev, 1'b0, 2'(s)};
        tlp_out[119] = 1'b0;
        tlp_out[115] = 1'b0;
      end
      pr.respond = pr.non_posted;
      pr.decision = seal({poison, dest, data[159:128], tlp_out});
      return pr;
    endfunction

    // Acceptance of a header on a west port. The tag state is read and changed when the decision
    // leaves, in the order of the bank reads, which a front hold can move.
    function prediction_t accept(int s, logic [175:0] h, int edge_number);
      prediction_t pr;
      inflight_t item;
      live_read_edge = edge_number + 2;
      pr = predict(h, s, '0, 1'b1);
      item.header = h;
      item.accept_edge = edge_number;
      item.snap = pr.snap;
      item.last = pr.last;
      item.non_posted = pr.non_posted;
      inflight[s].push_back(item);
      return pr;
    endfunction

    // A proxy completion of the same tag that another slice, later in the monitor's order, hands
    // over with the same load edge. The two were granted in one cycle, in an order that the
    // arbiter chooses.
    function bit same_cycle_partner(int s, inflight_t item, int load_edge);
      inflight_t other;
      for (int t = s + 1; t < 4; t++) begin
        if (edge_load[t] != load_edge || inflight[t].size() == 0) continue;
        other = inflight[t][0];
        if (other.snap.proxy && other.snap.owner == item.snap.owner && other.snap.index == item.snap.index
            && other.last) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int oldest_accept_edge();
      int oldest;
      oldest = NEVER;
      for (int s = 0; s < 4; s++) begin
        if (inflight[s].size() > 0 && inflight[s][0].accept_edge < oldest) oldest = inflight[s][0].accept_edge;
      end
      return oldest;
    endfunction

    // Drops changes that no header in flight can still see as pending.
    function void prune_changes();
      int oldest;
      oldest = oldest_accept_edge();
      while (changes.size() > 0 && changes[0].rsp_edge != NEVER && changes[0].rsp_edge + 2 < oldest) begin
        changes.pop_front();
        revert.pop_front();
        for (int i = 0; i < mgmt_pending.size(); i++) begin
          if (mgmt_pending[i].change_id >= 0) mgmt_pending[i].change_id--;
        end
      end
    endfunction

    static function string field_differences(logic [173:0] expected, logic [173:0] got);
      string text;
      text = "";
      if (expected[173:165] != got[173:165]) text = {text, $sformatf(" check %h/%h", expected[173:165], got[173:165])};
      if (expected[164] != got[164]) text = {text, $sformatf(" poison %b/%b", expected[164], got[164])};
      if (expected[163:160] != got[163:160]) text = {text, $sformatf(" port %0d/%0d", expected[163:160], got[163:160])};
      if (expected[159:128] != got[159:128]) text = {text, $sformatf(" prefix %h/%h", expected[159:128], got[159:128])};
      for (int i = 3; i >= 0; i--) begin
        if (expected[32*i +: 32] != got[32*i +: 32])
          text = {text, $sformatf(" DW%0d %h/%h", 3 - i, expected[32*i +: 32], got[32*i +: 32])};
      end
      return text;
    endfunction

    // Checks one decision leaving east port s. read_edge is the edge of its table read,
    // or -1 when the decision may have waited in the output queue.
    function bit check_output(int s, logic [173:0] got, int load_edge, int read_edge,
                              output prediction_t matched, output string message);
      inflight_t item;
      int ambiguous [$];
      int combinations;
      int match_count;
      logic [15:0] choice_old;
      logic [15:0] choice_new;
      prediction_t pr;
      prediction_t first_pr;
      secded_result_t dd;
      bit tag_read;
      int tag_owner;
      int tag_index;
      int tag_edge;
      int window_first;
      int window_last;
      bit window_mixed;

      message = "";
      matched = '0;
      if (inflight[s].size() == 0) begin
        message = $sformatf("slice %0d: decision %h with no header accepted", s, got);
        return 1'b0;
      end
      item = inflight[s].pop_front();

      dd = decision_code.decode({91'b0, got[164:0]}, got[173:165]);
      if (dd.corrected || dd.uncorrectable) begin
        message = $sformatf("slice %0d: decision check bits wrong, syndrome %h, decision %h, header %h",
                            s, dd.syndrome, got, item.header);
        return 1'b0;
      end

      // A proxy completion reads its bank at one edge from its edge 1 to the fifth edge before its
      // load edge, which the arbiter picks. Reads of one tag from one slice come in grant order, so a
      // completion loaded later reads after the one before it. Reads of one tag from two slices are
      // not ordered, but of two last completions loaded together exactly one can hit. A decision
      // that may have waited in the output queue gives no order.
      tag_read = item.snap.proxy && int'(item.snap.index) < tags;
      window_mixed = 1'b0;
      if (tag_read) begin
        tag_owner = int'(item.snap.owner);
        tag_index = int'(item.snap.index);
        window_first = item.accept_edge + 1;
        window_last = load_edge - 3;
        if (read_edge >= 0 && ((read_load[tag_owner][tag_index] < load_edge && read_slice[tag_owner][tag_index] == s)
                               || (read_load[tag_owner][tag_index] == load_edge && read_cleared[tag_owner][tag_index]
                                   && item.last))
            && read_at[tag_owner][tag_index] + 1 > window_first)
          window_first = read_at[tag_owner][tag_index] + 1;
        if (window_first > window_last) window_first = window_last;
        tag_edge = window_first;
        item.snap.valid = valid_at(tag_owner, tag_index, window_first);
        for (int e = window_first + 1; e <= window_last; e++)
          if (valid_at(tag_owner, tag_index, e) != item.snap.valid) window_mixed = 1'b1;
        item.snap.domain = tag_domain[tag_owner][tag_index];
        item.snap.entry = tag_entry[tag_owner][tag_index];
      end

      for (int i = 0; i < changes.size(); i++) begin
        if (changes[i].cmd_edge > load_edge) revert[i] = 1'b1;
        else if (changes[i].rsp_edge < item.accept_edge) revert[i] = 1'b0;
        else begin
          revert[i] = 1'b0;
          ambiguous.push_back(i);
        end
      end
      if (ambiguous.size() > 6) model_fail($sformatf("%0d table changes overlap one header", ambiguous.size()));
      combinations = 1 << ambiguous.size();
      match_count = 0;
      choice_old = '0;
      choice_new = '0;
      for (int c = 0; c < combinations; c++) begin
        for (int a = 0; a < ambiguous.size(); a++) revert[ambiguous[a]] = c[a];
        pr = predict(item.header, s, item.snap, 1'b0);
        if (pr.proxy_request) begin
          logic [164:0] data;
          data = pr.decision[164:0];
          data[79:72] = got[79:72];
          pr.decision = seal(data);
        end
        if (pr.dest_dont_care) begin
          logic [164:0] data;
          data = pr.decision[164:0];
          data[163:160] = got[163:160];
          pr.decision = seal(data);
        end
        if (c == 0) first_pr = pr;
        if (pr.decision == got) begin
          if (match_count == 0) matched = pr;
          match_count++;
          for (int a = 0; a < ambiguous.size(); a++) begin
            if (c[a]) choice_old[a] = 1'b1;
            else choice_new[a] = 1'b1;
          end
        end
      end
      for (int i = 0; i < revert.size(); i++) revert[i] = 1'b0;

      // The valid bit changed inside the read window, or a last completion of the same tag loaded
      // at the same edge on a later slice may have been granted first.
      if (match_count == 0 && tag_read && (window_mixed || (item.snap.valid && same_cycle_partner(s, item, load_edge)))) begin
        tag_snapshot_t other;
        other = item.snap;
        other.valid = !item.snap.valid;
        pr = predict(item.header, s, other, 1'b0);
        if (pr.decision == got) begin
          matched = pr;
          match_count = 1;
          tag_edge = window_last;
          for (int e = window_last; e >= window_first; e--)
            if (valid_at(tag_owner, tag_index, e) == other.valid) tag_edge = e;
        end
      end

      if (match_count == 0) begin
        message = $sformatf("slice %0d: decision mismatch for header %h accepted at edge %0d (error %0d expected):%s",
                            s, item.header, item.accept_edge, first_pr.error,
                            field_differences(first_pr.decision, got));
        if (ambiguous.size() > 0) message = {message, $sformatf(" (%0d table changes in flight, none matches)", ambiguous.size())};
        return 1'b0;
      end
      if (ambiguous.size() > 0) candidates_ambiguous++;

      // one switch edge for every change, the same in all slices
      for (int a = 0; a < ambiguous.size(); a++) begin
        int i;
        i = ambiguous[a];
        if (choice_old[a] && !choice_new[a]) begin
          changes[i].old_seen++;
          if (read_edge >= 0) begin
            if (read_edge >= changes[i].rsp_edge) begin
              message = $sformatf("slice %0d: header read at edge %0d still used the old value of change %0d/%0d answered at edge %0d",
                                  s, read_edge, changes[i].kind, changes[i].index, changes[i].rsp_edge);
              return 1'b0;
            end
            if (read_edge > changes[i].last_old_edge) changes[i].last_old_edge = read_edge;
          end
        end
        if (choice_new[a] && !choice_old[a]) begin
          if (changes[i].new_seen == 0 && changes[i].old_seen > 0) switches_seen++;
          changes[i].new_seen++;
          if (read_edge >= 0 && read_edge < changes[i].first_new_edge) changes[i].first_new_edge = read_edge;
        end
        if (changes[i].last_old_edge >= changes[i].first_new_edge) begin
          message = $sformatf("slice %0d: change %0d/%0d seen new at edge %0d but old at edge %0d",
                              s, changes[i].kind, changes[i].index, changes[i].first_new_edge, changes[i].last_old_edge);
          return 1'b0;
        end
      end

      // A last completion that hits clears the valid bit at the edge after its read, and an
      // expected one sends its free through the free crossbar at edge 7.
      if (tag_read) begin
        read_slice[tag_owner][tag_index] = s;
        read_load[tag_owner][tag_index] = load_edge;
        read_at[tag_owner][tag_index] = tag_edge;
        read_cleared[tag_owner][tag_index] = (matched.error == ERR_NONE || matched.error == ERR_TAG_PARITY) && matched.last;
        if (read_cleared[tag_owner][tag_index]) clear_valid(tag_owner, tag_index, tag_edge + 1);
      end
      if (matched.frees) begin
        if (busy[tag_owner][tag_index]) busy_count[tag_owner]--;
        busy[tag_owner][tag_index] = 1'b0;
        free_edge[tag_owner][tag_index] = load_edge - 1;
      end

      // proxy tag of a cross-domain non-posted request
      if (matched.proxy_request) begin
        int index;
        index = int'(got[79:72]);
        if (index >= tags) begin
          message = $sformatf("slice %0d: proxy tag %0d not below TAGS %0d, header %h", s, index, tags, item.header);
          return 1'b0;
        end
        if (busy[s][index]) begin
          message = $sformatf("slice %0d: proxy tag %0d given while still outstanding, header %h", s, index, item.header);
          return 1'b0;
        end
        // A flush free that lands after the allocation (edge 3) returns the tag at once.
        if (flush_free_edge[s][index] <= load_edge - 5) begin
          busy[s][index] = 1'b1;
          busy_count[s]++;
        end
        set_edge[s][index] = load_edge;
        tag_domain[s][index] = matched.target_domain;
        tag_entry[s][index] = matched.tag_entry;
        proxied++;
      end
      if (matched.frees) restored++;
      if (matched.error == ERR_UNEXPECTED) unexpected++;

      // allocations that a pending flush or an open verdict must know of
      if (matched.non_posted) begin
        int pick_edge;
        pick_edge = load_edge - 5;
        if (!matched.proxy_request && flush_pending && s == int'(flush_slice)) local_picks.push_back(pick_edge);
        foreach (verdicts[v]) begin
          if (int'(verdicts[v].slice) != s || item.accept_edge >= verdicts[v].second_edge) continue;
          if (pick_edge > verdicts[v].second_edge + 2) continue;
          if (!matched.proxy_request && pick_edge >= verdicts[v].first_edge + 3) verdicts[v].maybe = 1'b1;
          if (matched.proxy_request && got[79:72] == verdicts[v].index && pick_edge >= verdicts[v].first_edge - 3)
            verdicts[v].taken = 1'b1;
        end
      end
      if (!close_verdicts(s, message)) return 1'b0;

      // error log
      if (matched.corrected && correctable[s] < 65535) correctable[s]++;
      if (matched.error != 0) begin
        errors_seen[matched.error]++;
        if (!first_valid[s]) begin
          first_valid[s] = 1'b1;
          first_code[s] = matched.error;
          first_syndrome[s] = matched.syndrome;
          first_domain[s] = matched.log_domain;
          first_port[s] = matched.log_port;
          first_dw0[s] = matched.log_dw0;
        end else begin
          next_mask[s][matched.error] = 1'b1;
        end
      end
      decisions++;
      prune_changes();
      return 1'b1;
    endfunction

    // Management command whose last beat was accepted at edge cmd_edge.
    function void mgmt_command(logic [63:0] beat0, logic [63:0] beat1, int beats, int cmd_edge);
      mgmt_command_t cmd;
      int needed;
      cmd.opcode = beat0[63:56];
      cmd.slice = beat0[55:54];
      cmd.domain = beat0[53:51];
      cmd.index = beat0[50:43];
      cmd.select = beat0[42:40];
      cmd.data = beat1;
      cmd.cmd_edge = cmd_edge;
      cmd.change_id = -1;
      cmd.flush_action = FLUSH_NONE;
      cmd.length_status = ST_OK;
      needed = (cmd.opcode >= OP_ADDR_WRITE && cmd.opcode <= OP_CTRL_WRITE) ? 2 : 1;
      if (beats != needed) cmd.length_status = ST_BAD_LENGTH;
      if (cmd.length_status == ST_OK) begin
        case (cmd.opcode)
          OP_ADDR_WRITE: cmd.change_id = write_addr(int'({cmd.domain, cmd.index[4:0]}), beat1[56:0], cmd_edge);
          OP_ID_WRITE: cmd.change_id = write_id(int'({cmd.domain, cmd.index[4:0]}), beat1[25:0], cmd_edge);
          OP_DOMAIN_WRITE: cmd.change_id = write_domain(int'(cmd.domain), int'(cmd.select), beat1, cmd_edge);
          OP_CTRL_WRITE: begin
            case (cmd.select)
              3'd0: quiet_time = int'(beat1[19:0]);
              3'd1: flush_delay = int'(beat1[15:0]);
              3'd2: sensor_interval = int'(beat1[15:0]);
              3'd3: begin
                sensor_threshold = beat1[9:0];
                sensor_trim = beat1[19:16];
                sensor_enable = beat1[20];
              end
              default: ;
            endcase
          end
          OP_CLEAR_LOGS: begin
            for (int s = 0; s < 4; s++) begin
              first_valid[s] = 1'b0;
              next_mask[s] = '0;
              correctable[s] = 0;
            end
          end
          OP_FLUSH: cmd.flush_action = flush_command(cmd);
          default: ;
        endcase
      end
      mgmt_pending.push_back(cmd);
    endfunction

    // A flush step at the edge that takes its last beat. The first step clears the valid bit two
    // edges later whichever request holds the tag. Whether a second step was cancelled is
    // decided at its response, when every free and write that could cancel it has been seen.
    function int flush_command(mgmt_command_t cmd);
      int gap;
      if (int'(cmd.index) >= tags) return FLUSH_BAD_ARG;
      if (!flush_pending) begin
        flush_pending = 1'b1;
        flush_slice = cmd.slice;
        flush_index = cmd.index;
        flush_edge = cmd.cmd_edge;
        local_picks.delete();
        clear_valid(int'(cmd.slice), int'(cmd.index), cmd.cmd_edge + 2);
        return FLUSH_FIRST;
      end
      if (flush_slice != cmd.slice || flush_index != cmd.index) return FLUSH_BUSY;
      gap = (flush_delay > FLUSH_MIN_GAP) ? flush_delay : FLUSH_MIN_GAP;
      if (cmd.cmd_edge - flush_edge < gap) return FLUSH_NOT_READY;
      return FLUSH_SECOND;
    endfunction

    // A write that lands by the second step cancels in the band. One that lands up to seven edges
    // later belongs to a request whose allocation (edge 3) came after the first step had armed the
    // tag, up to the edge before the flush free, and that allocation disarms it.
    function bit flush_cancelled(mgmt_command_t cmd);
      int s;
      int i;
      s = int'(cmd.slice);
      i = int'(cmd.index);
      if (free_edge[s][i] >= flush_edge + 1 && free_edge[s][i] <= cmd.cmd_edge) return 1'b1;
      if (set_edge[s][i] != NEVER && set_edge[s][i] >= flush_edge + 2 && set_edge[s][i] <= cmd.cmd_edge + 7) return 1'b1;
      return 1'b0;
    endfunction

    // A non-posted header of the owner slice taken before the second step may still take the tag,
    // and one that holds no proxy tag may have taken and released it unseen.
    function bit flush_local_pick(mgmt_command_t cmd);
      foreach (local_picks[k]) begin
        if (local_picks[k] >= flush_edge + 3 && local_picks[k] <= cmd.cmd_edge + 2) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit flush_undecided(mgmt_command_t cmd);
      int s;
      s = int'(cmd.slice);
      if (flush_local_pick(cmd)) return 1'b1;
      foreach (inflight[s][k]) begin
        if (inflight[s][k].non_posted && inflight[s][k].accept_edge < cmd.cmd_edge) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Judges the open verdicts of slice s once no header taken before their second step is left.
    function bit close_verdicts(int s, output string message);
      message = "";
      for (int v = verdicts.size() - 1; v >= 0; v--) begin
        bit open;
        flush_verdict_t r;
        r = verdicts[v];
        if (int'(r.slice) != s) continue;
        open = 1'b0;
        foreach (inflight[s][k]) begin
          if (inflight[s][k].non_posted && inflight[s][k].accept_edge < r.second_edge) open = 1'b1;
        end
        if (open) continue;
        verdicts.delete(v);
        if (r.taken && r.status != ST_CANCELLED) begin
          message = $sformatf("slice %0d: tag %0d taken after the first flush step (edge %0d), and the second step (edge %0d) answered %0d, not CANCELLED",
                              s, r.index, r.first_edge, r.second_edge, r.status);
          return 1'b0;
        end
        if (!r.taken && !r.maybe && r.status != ST_OK) begin
          message = $sformatf("slice %0d: second flush step of tag %0d (edge %0d) answered %0d with no free, write or allocation of the tag since the first",
                              s, r.index, r.second_edge, r.status);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int add_change(change_t change);
      change.rsp_edge = NEVER;
      change.last_old_edge = -1;
      change.first_new_edge = NEVER;
      change.old_seen = 0;
      change.new_seen = 0;
      changes.push_back(change);
      revert.push_back(1'b0);
      return changes.size() - 1;
    endfunction

    function int write_addr(int index, logic [56:0] value, int cmd_edge);
      change_t change;
      change = '{default: 0};
      change.kind = 1;
      change.index = index;
      change.old_addr = addr_table[index];
      change.old_known = addr_known[index];
      change.new_addr = value;
      change.new_known = 1'b1;
      change.cmd_edge = cmd_edge;
      addr_table[index] = value;
      addr_known[index] = 1'b1;
      return add_change(change);
    endfunction

    function int write_id(int index, logic [25:0] value, int cmd_edge);
      change_t change;
      change = '{default: 0};
      change.kind = 2;
      change.index = index;
      change.old_id = id_table[index];
      change.old_known = id_known[index];
      change.new_id = value;
      change.new_known = 1'b1;
      change.cmd_edge = cmd_edge;
      id_table[index] = value;
      id_known[index] = 1'b1;
      return add_change(change);
    endfunction

    function int write_domain(int d, int select, logic [63:0] value, int cmd_edge);
      change_t change;
      domain_t next;
      next = domain[d];
      case (select)
        0: begin
          next.enable = value[0];
          next.upstream_port = value[7:4];
          next.error_port = value[11:8];
          next.known[0] = 1'b1;
        end
        1: begin
          next.window_base = value[63:20];
          next.known[1] = 1'b1;
        end
        2: begin
          if (value[5:0] < 6'd12 || value[5:0] > 6'd40) return -2;
          next.seg_shift = value[5:0];
          next.known[2] = 1'b1;
        end
        3: begin
          next.bus_base = value[7:0];
          next.proxy_bus = value[15:8];
          next.proxy_dev = value[20:16];
          next.known[3] = 1'b1;
        end
        default: return -2;
      endcase
      change = '{default: 0};
      change.kind = 0;
      change.index = d;
      change.old_domain = domain[d];
      change.new_domain = next;
      change.cmd_edge = cmd_edge;
      domain[d] = next;
      return add_change(change);
    endfunction

    // Response to the oldest command: first sight of its response beat.
    function void mgmt_response_seen(int rsp_edge);
      if (mgmt_pending.size() == 0) return;
      if (mgmt_pending[0].change_id >= 0) changes[mgmt_pending[0].change_id].rsp_edge = rsp_edge;
    endfunction

    // Expected response of the oldest command. care masks the data bits that the
    // contract fixes; status_alt is a second acceptable status (flush timing).
    function void mgmt_expect(int now_edge, output logic [7:0] opcode, output logic [7:0] status,
                              output logic [7:0] status_alt, output logic [63:0] data, output logic [63:0] care,
                              output mgmt_command_t cmd);
      domain_t dr;
      logic alt_set;
      cmd = mgmt_pending[0];
      opcode = cmd.opcode;
      status = ST_OK;
      status_alt = ST_OK;
      alt_set = 1'b0;
      data = '0;
      care = '1;
      if (cmd.length_status != ST_OK) begin
        status = cmd.length_status;
        status_alt = status;
        if (!(cmd.opcode inside {OP_ADDR_WRITE, OP_ID_WRITE, OP_DOMAIN_WRITE, OP_CTRL_WRITE, OP_CLEAR_LOGS,
                                  OP_ADDR_READ, OP_ID_READ, OP_STATUS_READ, OP_SENSOR_READ, OP_DOMAIN_READ, OP_FLUSH})) begin
          status = ST_BAD_OPCODE;
          status_alt = ST_BAD_LENGTH;
        end
        care = '0;
        return;
      end
      case (cmd.opcode)
        OP_ADDR_WRITE, OP_ID_WRITE, OP_CTRL_WRITE, OP_CLEAR_LOGS: ;
        OP_DOMAIN_WRITE: if (cmd.change_id == -2) status = ST_BAD_ARG;
        OP_ADDR_READ: begin
          int index;
          index = int'({cmd.domain, cmd.index[4:0]});
          if (!addr_known[index]) care = '0;
          data = {addr_code.encode({199'b0, addr_table[index]})[6:0], addr_table[index]};
        end
        OP_ID_READ: begin
          int index;
          index = int'({cmd.domain, cmd.index[4:0]});
          if (!id_known[index]) care = '0;
          data = {32'b0, id_code.encode({230'b0, id_table[index]})[5:0], id_table[index]};
        end
        OP_STATUS_READ: begin
          case (cmd.select)
            3'd0: begin
              data[63] = first_valid[cmd.slice];
              if (first_valid[cmd.slice]) begin
                data[59:56] = first_code[cmd.slice];
                data[48:40] = first_syndrome[cmd.slice];
                data[38:36] = first_domain[cmd.slice];
                data[35:32] = first_port[cmd.slice];
                data[31:0] = first_dw0[cmd.slice];
                if (first_code[cmd.slice] == ERR_ADDR_ECC || first_code[cmd.slice] == ERR_ID_ECC) care[48:40] = '0;
              end else begin
                care = '0;
                care[63] = 1'b1;
              end
            end
            3'd1: begin
              data[15:0] = next_mask[cmd.slice];
              data[31:16] = 16'(correctable[cmd.slice]);
            end
            3'd2: begin
              data[8:0] = 9'(tags - busy_count[cmd.slice]);
              care[16] = 1'b0;
            end
            default: care = '0;
          endcase
        end
        OP_SENSOR_READ: care = '0;
        OP_DOMAIN_READ: begin
          dr = domain[cmd.domain];
          case (cmd.select)
            3'd0: begin
              data[0] = dr.enable;
              data[7:4] = dr.upstream_port;
              data[11:8] = dr.error_port;
              if (!dr.known[0]) care[11:4] = '0;
            end
            3'd1: begin
              data[63:20] = dr.window_base;
              if (!dr.known[1]) care = '0;
            end
            3'd2: begin
              data[5:0] = dr.seg_shift;
              if (!dr.known[2]) care = '0;
            end
            3'd3: begin
              data[7:0] = dr.bus_base;
              data[15:8] = dr.proxy_bus;
              data[20:16] = dr.proxy_dev;
              if (!dr.known[3]) care = '0;
            end
            default: care = '0;
          endcase
        end
        OP_FLUSH: begin
          case (cmd.flush_action)
            FLUSH_BAD_ARG: status = ST_BAD_ARG;
            FLUSH_BUSY: status = ST_BUSY;
            FLUSH_NOT_READY: status = ST_NOT_READY;
            FLUSH_SECOND: begin
              if (flush_cancelled(cmd)) begin
                status = ST_CANCELLED;
              end else if (flush_undecided(cmd)) begin
                status_alt = ST_CANCELLED;
                alt_set = 1'b1;
              end
            end
            default: status = ST_OK;
          endcase
        end
        default: begin
          status = ST_BAD_OPCODE;
          care = '0;
        end
      endcase
      if (status != ST_OK && cmd.opcode != OP_FLUSH) care = '0;
      if (!alt_set) status_alt = status;
    endfunction

    // Ends a second flush step at its response. Its free lands at the third edge after the
    // command edge, before the response. An allocation at that edge or later keeps the tag.
    function void flush_done(mgmt_command_t cmd, logic [7:0] status);
      int s;
      int i;
      if (cmd.flush_action != FLUSH_SECOND) return;
      s = int'(cmd.slice);
      i = int'(cmd.index);
      if (!flush_cancelled(cmd) && flush_undecided(cmd)) begin
        flush_verdict_t v;
        v.slice = cmd.slice;
        v.index = cmd.index;
        v.first_edge = flush_edge;
        v.second_edge = cmd.cmd_edge;
        v.status = status;
        v.taken = 1'b0;
        v.maybe = flush_local_pick(cmd);
        verdicts.push_back(v);
      end
      flush_pending = 1'b0;
      local_picks.delete();
      if (status != ST_OK) return;
      flush_free_edge[s][i] = cmd.cmd_edge + 3;
      if (set_edge[s][i] != NEVER && set_edge[s][i] >= cmd.cmd_edge + 8) return;
      if (busy[s][i]) busy_count[s]--;
      busy[s][i] = 1'b0;
    endfunction

    function void mgmt_retire();
      void'(mgmt_pending.pop_front());
      prune_changes();
    endfunction

    function int outstanding(int s);
      return busy_count[s];
    endfunction

    function int in_flight();
      return inflight[0].size() + inflight[1].size() + inflight[2].size() + inflight[3].size();
    endfunction
  endclass

endpackage
