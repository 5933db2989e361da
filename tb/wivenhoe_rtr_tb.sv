// Self-checking testbench of the router, driven and observed only at its ports
module wivenhoe_rtr_tb;
  import rtr_ref_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Proxy tags per slice. This is the only place that names the value.
  localparam int TAGS = 256;
  localparam int QUIET_RESET = 512;
  localparam int LATENCY = 8;
  localparam int CONVERSION_CYCLES = 24;
  localparam int NO_PROGRESS_LIMIT = 4000;
  localparam int NP_RESERVE = 20;

  typedef struct packed {
    logic [175:0] header;
    logic         non_posted;
  } item_t;

  typedef struct packed {
    logic [175:0] header;
    logic         non_posted;
    int           due;
  } timed_t;

  typedef struct packed {
    int           slice;
    int           accept_edge;
    int           load_edge;
    logic [175:0] header;
    logic [173:0] decision;
    prediction_t  pred;
  } capture_t;

  typedef struct packed {
    int accept_edge;
    int proxy_bank;
    int proxy_word;
  } accept_note_t;

  typedef struct packed {
    int slice;
    int accept_edge;
    int load_edge;
    int proxy_bank;
    int proxy_word;
    int write_word;
  } latency_note_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } beat_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 0.909;
  int   period_ps = 909;

  // ports of the router
  logic         west_valid [4];
  logic [175:0] west_header [4];
  logic         west_ready [4];
  logic         west_np_ready [4];
  logic         east_valid [4];
  logic [173:0] east_decision [4];
  logic         east_ready [4];
  logic         east_np_space [4];
  logic         east_thermal_trip;
  logic         mgmt_valid = 1'b0;
  logic [63:0]  mgmt_data = '0;
  logic         mgmt_last = 1'b0;
  logic         mgmt_ready;
  logic         mgmt_rsp_valid;
  logic [63:0]  mgmt_rsp_data;
  logic         mgmt_rsp_last;
  logic         mgmt_rsp_ready = 1'b1;
  logic [9:0]   sensor_code;
  logic         sensor_valid;
  logic         sensor_alarm;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  wivenhoe_rtr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .west0_valid       (west_valid[0]),
    .west0_header      (west_header[0]),
    .west0_ready       (west_ready[0]),
    .west0_np_ready    (west_np_ready[0]),
    .west1_valid       (west_valid[1]),
    .west1_header      (west_header[1]),
    .west1_ready       (west_ready[1]),
    .west1_np_ready    (west_np_ready[1]),
    .west2_valid       (west_valid[2]),
    .west2_header      (west_header[2]),
    .west2_ready       (west_ready[2]),
    .west2_np_ready    (west_np_ready[2]),
    .west3_valid       (west_valid[3]),
    .west3_header      (west_header[3]),
    .west3_ready       (west_ready[3]),
    .west3_np_ready    (west_np_ready[3]),
    .east0_valid       (east_valid[0]),
    .east0_decision    (east_decision[0]),
    .east0_ready       (east_ready[0]),
    .east0_np_space    (east_np_space[0]),
    .east1_valid       (east_valid[1]),
    .east1_decision    (east_decision[1]),
    .east1_ready       (east_ready[1]),
    .east1_np_space    (east_np_space[1]),
    .east2_valid       (east_valid[2]),
    .east2_decision    (east_decision[2]),
    .east2_ready       (east_ready[2]),
    .east2_np_space    (east_np_space[2]),
    .east3_valid       (east_valid[3]),
    .east3_decision    (east_decision[3]),
    .east3_ready       (east_ready[3]),
    .east3_np_space    (east_np_space[3]),
    .east_thermal_trip (east_thermal_trip),
    .mgmt_valid        (mgmt_valid),
    .mgmt_data         (mgmt_data),
    .mgmt_last         (mgmt_last),
    .mgmt_ready        (mgmt_ready),
    .mgmt_rsp_valid    (mgmt_rsp_valid),
    .mgmt_rsp_data     (mgmt_rsp_data),
    .mgmt_rsp_last     (mgmt_rsp_last),
    .mgmt_rsp_ready    (mgmt_rsp_ready),
    .sensor_code       (sensor_code),
    .sensor_valid      (sensor_valid),
    .sensor_alarm      (sensor_alarm),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  rtr_model model;
  string    test_name = "workload";
  int       seed = 1;
  int       cycle = 0;
  int       cycle_limit = 60000;
  event     monitor_done;

  // run bookkeeping
  bit  reset_seen = 1'b0;
  bit  in_reset = 1'b0;
  bit  want_reset = 1'b1;
  int  release_edge = -1;
  int  quiet_min_edge = -1;
  int  quiet_max_edge = -1;
  int  last_progress_edge = 0;
  int  decisions_checked = 0;
  int  min_latency = 1000;
  bit  finishing = 1'b0;

  // ingress queues and the device model
  item_t  direct_q [4][$];
  item_t  posted_q [4][$];
  item_t  np_q [4][$];
  timed_t device_q [4][$];
  item_t  present [4];
  bit     presenting [4];
  bit     generate_on = 1'b0;
  bit     device_auto = 1'b1;
  bit     capture_on = 1'b0;
  capture_t captured [$];
  accept_note_t accept_notes [4][$];
  latency_note_t latency_notes [$];
  bit     latency_record = 1'b0;

  // traffic mix, in percent unless noted
  int offer_percent = 100;
  int w_mwr = 40;
  int w_mrd = 28;
  int w_cfg = 5;
  int w_msg = 6;
  int w_io = 3;
  int w_atomic = 3;
  int w_stray = 0;
  int w_bad = 0;
  int cross_percent = 25;
  int miss_percent = 2;
  int error1_per_mille = 0;
  int error2_per_mille = 0;
  int ep_percent = 1;
  int split_percent = 20;
  int ur_percent = 2;
  int device_delay_min = 40;
  int device_delay_max = 160;
  int foreign_domain_percent = 10;
  int focus_percent = 0;
  logic [3:0] traffic_slices = 4'b1111;
  logic [7:0] allowed_domains = 8'hff;

  // east side and management response policies
  int  east_ready_percent [4];
  int  np_space_percent [4];
  int  east_force [4];
  int  np_space_force [4];
  int  rsp_ready_percent = 100;
  bit  east_ready_ever_low [4];

  // management driver
  beat_t       mgmt_beats [$];
  int          mgmt_submitted = 0;
  int          mgmt_completed = 0;
  logic [7:0]  mgmt_status_log [$];
  logic [63:0] mgmt_data_log [$];
  logic [63:0] rx_beat0;
  logic [63:0] rx_beat1;
  int          rx_count = 0;
  int          rx_first_edge = -1;
  bit          mgmt_beat_taken = 1'b0;
  int          sensor_config_edge = -100000;
  int          disabled_domain = -1;
  bit          cmd_outstanding = 1'b0;
  int          rsp_beat = 0;
  logic [63:0] rsp_beat0;
  bit          rsp_seen = 1'b0;
  logic [63:0] rsp_hold;
  int          quiet_write_edge = -1;
  int          quiet_write_value = 0;

  // sensor observation
  int          code_now = 0;
  int          sensor_last_valid_edge = -1;
  int          sensor_pulses = 0;
  int          sensor_spacing_check = 0;
  logic [9:0]  sensor_last_code = '0;
  logic        sensor_last_alarm = 1'b0;
  bit          sensor_seen = 1'b0;
  int          trip_change_edge = -1;
  logic        trip_expected = 1'b0;

  // sampled state of the previous edge
  logic        prev_rst = 1'b0;
  logic        prev_east_valid [4];
  logic        prev_east_taken [4];
  logic [173:0] prev_east_decision [4];
  int          east_first_seen [4];
  logic        prev_np_space [4];
  logic        prev_rsp_valid = 1'b0;
  logic        prev_rsp_taken = 1'b0;
  logic        prev_sensor_valid = 1'b0;
  int          np_ready_low_edges [4];
  int          posted_while_np_low [4];
  int          np_accepted [4];
  int          accepted [4];
  int          transfers [4];
  int          np_out [4];
  int          window_start = -1;
  int          window_end = -1;
  int          window_count [4];

  // table plan of the run
  domain_t     plan_domain [8];
  logic [56:0] plan_addr [256];
  logic [25:0] plan_id [256];

  // ------------------------------------------------------------------
  // random numbers: own generator, so every simulator draws the same
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic logic [31:0] rand32();
    return 32'(rand64());
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand64() >> 33) % n;
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // failure and pass

  bit failed = 1'b0;

  // A failing run ends with $fatal, because $finish would leave the exit status at 0.
  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "bench failed at cycle %0d", cycle);
  endfunction

  // ------------------------------------------------------------------
  // header construction

  function automatic logic [175:0] seal_header(logic [166:0] data);
    logic [8:0] check;
    check = model.header_code.encode({89'b0, data});
    return {check, data};
  endfunction

  function automatic logic [175:0] make_header(logic [2:0] d, logic [3:0] port, logic [31:0] dw0,
                                               logic [31:0] dw1, logic [31:0] dw2, logic [31:0] dw3);
    return seal_header({d, port, rand32(), dw0, dw1, dw2, dw3});
  endfunction

  function automatic logic [31:0] make_dw0(logic [2:0] fmt, logic [4:0] typ, logic t9, logic t8,
                                           logic ep, logic [9:0] length);
    logic [31:0] dw0;
    dw0 = rand32();
    dw0[31:29] = fmt;
    dw0[28:24] = typ;
    dw0[23] = t9;
    dw0[19] = t8;
    dw0[14] = ep;
    dw0[9:0] = length;
    return dw0;
  endfunction

  function automatic logic [15:0] host_requester(logic [2:0] d);
    domain_t dr;
    dr = plan_domain[d];
    if (d == 3'd1 && chance(focus_percent)) return {8'(dr.bus_base + 8'd3), 5'(rand_below(32)), 3'(rand_below(8))};
    return {8'(dr.bus_base + 8'(rand_below(24))), 5'(rand_below(32)), 3'(rand_below(8))};
  endfunction

  function automatic logic [9:0] random_length();
    if (chance(3)) return 10'd0;
    return 10'(1 + rand_below(32));
  endfunction

  // an address in the window of domain d: cross < 0 any segment, 0 same domain, 1 other domain
  function automatic logic [63:0] pick_address(logic [2:0] d, logic [3:0] port, int want_cross, bit miss);
    domain_t dr;
    logic [63:0] base;
    logic [56:0] entry;
    int shift;
    int segment;
    logic [63:0] offset;
    logic [63:0] high;
    int step;
    dr = plan_domain[d];
    base = {dr.window_base, 20'b0};
    shift = int'(dr.seg_shift);
    if (miss) begin
      step = 4 * (1 + rand_below(1000));
      if (base >= 64'h10_0000 && chance(50)) return base - 64'(step);
      return base + (64'd32 << shift) + 64'(step);
    end
    segment = rand_below(32);
    if (d == 3'd0 && chance(focus_percent)) return base + (64'd5 << shift) + (rand64() & ((64'd1 << shift) - 4));
    for (int tries = 0; tries < 24; tries++) begin
      entry = plan_addr[{d, 5'(segment)}];
      if (entry[56] && entry[33 + int'(port)] && (want_cross < 0 || (entry[51:49] != d) == (want_cross == 1))) break;
      segment = rand_below(32);
    end
    entry = plan_addr[{d, 5'(segment)}];
    high = 64'(rand_below(int'(entry[11:0]) + 1));
    if (chance(2)) high = 64'(rand_below(4096));
    offset = (high << (shift - 12)) | (rand64() & ((64'd1 << (shift - 12)) - 1));
    offset = offset & ~64'd3;
    return base + (64'(segment) << shift) + offset;
  endfunction

  function automatic item_t gen_memory(logic [2:0] d, logic [3:0] port, int kind, int want_cross);
    item_t item;
    logic [63:0] address;
    logic [2:0] fmt;
    logic [4:0] typ;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] dw3;
    bit four;
    address = pick_address(d, port, want_cross, chance(miss_percent));
    if (kind == KIND_IO && address[63:32] != 0) kind = KIND_MRD;
    four = (address[63:32] != 0) || (kind != KIND_IO && chance(4));
    case (kind)
      KIND_MWR: begin
        fmt = four ? 3'b011 : 3'b010;
        typ = 5'b00000;
      end
      KIND_MRDLK: begin
        fmt = four ? 3'b001 : 3'b000;
        typ = 5'b00001;
      end
      KIND_IO: begin
        fmt = chance(50) ? 3'b000 : 3'b010;
        typ = 5'b00010;
      end
      KIND_ATOMIC: begin
        fmt = four ? 3'b011 : 3'b010;
        typ = 5'(5'b01100 + 5'(rand_below(3)));
      end
      default: begin
        fmt = four ? 3'b001 : 3'b000;
        typ = 5'b00000;
      end
    endcase
    dw0 = make_dw0(fmt, typ, chance(20), chance(20), chance(ep_percent), random_length());
    dw1 = {host_requester(d), 16'(rand64())};
    if (four) begin
      dw2 = address[63:32];
      dw3 = {address[31:2], 2'(rand_below(4))};
    end else begin
      dw2 = {address[31:2], 2'(rand_below(4))};
      dw3 = rand32();
    end
    item.header = make_header(d, port, dw0, dw1, dw2, dw3);
    item.non_posted = (kind != KIND_MWR);
    return item;
  endfunction

  function automatic logic [175:0] memory_header(logic [2:0] d, logic [3:0] port, int kind, int want_cross);
    item_t item;
    item = gen_memory(d, port, kind, want_cross);
    return item.header;
  endfunction

  function automatic logic [7:0] pick_bus(logic [2:0] d, bit miss);
    domain_t dr;
    dr = plan_domain[d];
    if (miss) return dr.bus_base + 8'(32 + rand_below(200));
    if (d == 3'd1 && chance(focus_percent)) return dr.bus_base + 8'd3;
    return dr.bus_base + 8'(rand_below(32));
  endfunction

  function automatic item_t gen_config(logic [2:0] d, logic [3:0] port);
    item_t item;
    logic [31:0] dw0;
    logic [31:0] dw2;
    dw0 = make_dw0(chance(50) ? 3'b000 : 3'b010, chance(70) ? 5'b00101 : 5'b00100, chance(20), chance(20),
                   chance(ep_percent), 10'd1);
    dw2 = {pick_bus(d, chance(miss_percent)), 5'(rand_below(32)), 3'(rand_below(8)), 4'b0, 10'(rand_below(1024)), 2'b0};
    item.header = make_header(d, port, dw0, {host_requester(d), 16'(rand64())}, dw2, rand32());
    item.non_posted = 1'b1;
    return item;
  endfunction

  function automatic item_t gen_message(logic [2:0] d, logic [3:0] port);
    item_t item;
    logic [2:0] routing;
    logic [31:0] dw0;
    logic [31:0] dw2;
    routing = chance(40) ? 3'b010 : 3'(rand_below(6));
    dw0 = make_dw0(chance(70) ? 3'b001 : 3'b011, {2'b10, routing}, 1'b0, 1'b0, chance(ep_percent),
                   chance(70) ? 10'd0 : 10'd1);
    dw2 = {pick_bus(d, chance(miss_percent)), 24'(rand64())};
    item.header = make_header(d, port, dw0, {host_requester(d), 16'(rand64())}, dw2, rand32());
    item.non_posted = 1'b0;
    return item;
  endfunction

  // completion that no request asked for: ID routed, or proxy-like and unexpected
  function automatic item_t gen_stray(logic [2:0] d, logic [3:0] port);
    item_t item;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    domain_t dr;
    logic [1:0] owner;
    logic [7:0] index;
    dr = plan_domain[d];
    dw0 = make_dw0(chance(50) ? 3'b000 : 3'b010, chance(90) ? 5'b01010 : 5'b01011, 1'b0, 1'b0,
                   chance(ep_percent), 10'd1);
    dw1 = {16'(rand64()), 3'b000, 1'b0, 12'd4};
    if (chance(60)) begin
      dw2 = {pick_bus(d, chance(miss_percent)), 8'(rand64()), 16'(rand64())};
    end else begin
      owner = 2'(rand_below(4));
      index = 8'(rand_below(256));
      dw2 = {dr.proxy_bus, dr.proxy_dev, 1'b0, owner, index, 1'b0, 7'(rand_below(128))};
      // A tag may be allocated and written before its request is seen at the east port, so
      // a random index could hit it. T9 or T8 makes the completion unexpected whatever the bank holds.
      if (chance(50)) dw0[23] = 1'b1;
      else dw0[19] = 1'b1;
    end
    item.header = make_header(d, port, dw0, dw1, dw2, rand32());
    item.non_posted = 1'b0;
    return item;
  endfunction

  function automatic item_t gen_unsupported(logic [2:0] d, logic [3:0] port);
    item_t item;
    logic [31:0] dw0;
    dw0 = rand32();
    while (rtr_model::kind_of(dw0) != KIND_OTHER) dw0 = rand32();
    item.header = make_header(d, port, dw0, rand32(), rand32(), rand32());
    item.non_posted = 1'b0;
    return item;
  endfunction

  function automatic logic [175:0] inject_errors(logic [175:0] header);
    int first;
    int second;
    if (rand_below(1000) < error1_per_mille) begin
      first = rand_below(176);
      header[first] = ~header[first];
    end else if (rand_below(1000) < error2_per_mille) begin
      first = rand_below(176);
      second = rand_below(175);
      if (second >= first) second++;
      header[first] = ~header[first];
      header[second] = ~header[second];
    end
    return header;
  endfunction

  function automatic logic [2:0] pick_domain(logic [3:0] port);
    logic [2:0] d;
    d = chance(100 - foreign_domain_percent) ? 3'(port % 8) : 3'(rand_below(8));
    for (int tries = 0; tries < 16 && !allowed_domains[d]; tries++) d = 3'(rand_below(8));
    return d;
  endfunction

  function automatic item_t gen_random(int s);
    item_t item;
    logic [3:0] port;
    logic [2:0] d;
    int total;
    int pick;
    int want_cross;
    port = 4'(4 * s + rand_below(4));
    d = pick_domain(port);
    want_cross = chance(cross_percent) ? 1 : (chance(50) ? 0 : -1);
    total = w_mwr + w_mrd + w_cfg + w_msg + w_io + w_atomic + w_stray + w_bad;
    pick = rand_below(total);
    if (pick < w_mwr) item = gen_memory(d, port, KIND_MWR, want_cross);
    else if (pick < w_mwr + w_mrd) item = gen_memory(d, port, chance(5) ? KIND_MRDLK : KIND_MRD, want_cross);
    else if (pick < w_mwr + w_mrd + w_cfg) item = gen_config(d, port);
    else if (pick < w_mwr + w_mrd + w_cfg + w_msg) item = gen_message(d, port);
    else if (pick < w_mwr + w_mrd + w_cfg + w_msg + w_io) item = gen_memory(d, port, KIND_IO, want_cross);
    else if (pick < w_mwr + w_mrd + w_cfg + w_msg + w_io + w_atomic) item = gen_memory(d, port, KIND_ATOMIC, want_cross);
    else if (pick < total - w_bad) item = gen_stray(d, port);
    else item = gen_unsupported(d, port);
    item.header = inject_errors(item.header);
    return item;
  endfunction

  // ------------------------------------------------------------------
  // device model: answers every routed non-posted request

  function automatic void schedule(int s, logic [175:0] header, int due);
    timed_t entry;
    int position;
    entry.header = header;
    entry.non_posted = 1'b0;
    entry.due = due;
    position = device_q[s].size();
    while (position > 0 && device_q[s][position - 1].due > due) position--;
    device_q[s].insert(position, entry);
  endfunction

  function automatic logic [175:0] make_completion(logic [2:0] d, logic [3:0] port, logic [173:0] request,
                                                   logic [2:0] status, bit with_data, logic [9:0] length,
                                                   logic [11:0] byte_count, logic [6:0] lower);
    logic [31:0] rq0;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    rq0 = request[127:96];
    dw0 = make_dw0(with_data ? 3'b010 : 3'b000, (rtr_model::kind_of(rq0) == KIND_MRDLK) ? 5'b01011 : 5'b01010,
                   rq0[23], rq0[19], 1'b0, with_data ? length : 10'd0);
    dw0[22:20] = rq0[22:20];
    dw0[13:12] = rq0[13:12];
    dw1 = {16'(rand64()), status, 1'b0, byte_count};
    dw2 = {request[95:80], request[79:72], 1'b0, lower};
    return make_header(d, port, dw0, dw1, dw2, rand32());
  endfunction

  function automatic void device_answer(logic [173:0] decision, prediction_t pr);
    logic [3:0] port;
    int s;
    int due;
    int kind;
    logic [31:0] rq0;
    logic [6:0] lower;
    int length;
    int parts;
    int remaining;
    port = decision[163:160];
    s = int'(port) / 4;
    rq0 = decision[127:96];
    kind = int'(pr.kind);
    due = cycle + device_delay_min + rand_below(device_delay_max - device_delay_min + 1);
    lower = rq0[29] ? {decision[6:2], 2'b00} : {decision[38:34], 2'b00};
    if (chance(ur_percent)) begin
      schedule(s, make_completion(pr.target_domain, port, decision, chance(50) ? 3'b001 : 3'b100, 1'b0, 10'd0,
                                  12'd4, lower), due);
      return;
    end
    if (kind == KIND_MRD || kind == KIND_MRDLK) begin
      length = (rq0[9:0] == 0) ? 1024 : int'(rq0[9:0]);
      parts = (length >= 3 && chance(split_percent)) ? 2 + rand_below(2) : 1;
      remaining = length;
      for (int i = 0; i < parts; i++) begin
        int piece;
        piece = (i == parts - 1) ? remaining : 1 + rand_below(remaining - (parts - 1 - i));
        schedule(s, make_completion(pr.target_domain, port, decision, 3'b000, 1'b1, 10'(piece),
                                    12'(4 * remaining), 7'(int'(lower) + 4 * (length - remaining))), due + i);
        remaining -= piece;
      end
    end else if ((kind == KIND_IO || kind == KIND_CFG) && rq0[30]) begin
      schedule(s, make_completion(pr.target_domain, port, decision, 3'b000, 1'b0, 10'd0, 12'd4, lower), due);
    end else begin
      schedule(s, make_completion(pr.target_domain, port, decision, 3'b000, 1'b1, 10'd1, 12'd4, lower), due);
    end
  endfunction

  // ------------------------------------------------------------------
  // table contents

  localparam logic [63:0] WINDOW_BASE [8] = '{
    64'h0000_0000_8000_0000, 64'h0000_0000_C000_0000, 64'h0000_0001_0000_0000, 64'h0000_0040_0000_0000,
    64'h0000_0000_0010_0000, 64'h0000_0000_F000_0000, 64'hFFFF_FF00_0000_0000, 64'h0000_1000_0000_0000};
  localparam int SEG_SHIFT [8] = '{20, 24, 28, 30, 12, 24, 34, 40};

  function automatic logic [20:0] offset_for(logic [2:0] d, int segment);
    logic [63:0] start;
    int kind;
    start = WINDOW_BASE[d] + (64'(segment) << SEG_SHIFT[d]);
    kind = segment % 8;
    if (kind == 3) return 21'd0;
    if (kind == 2) begin
      if (start[63:32] == 0) return 21'(4096 + rand_below(2048));
      return 21'(-(int'(start[51:20]) & 32'h000f_ffff)) + 21'(rand_below(2048));
    end
    return 21'(rand64());
  endfunction

  function automatic void plan_tables();
    for (int d = 0; d < 8; d++) begin
      plan_domain[d] = '0;
      plan_domain[d].enable = (d != disabled_domain);
      plan_domain[d].upstream_port = 4'(rand_below(16));
      plan_domain[d].error_port = 4'(rand_below(16));
      plan_domain[d].window_base = WINDOW_BASE[d][63:20];
      plan_domain[d].seg_shift = 6'(SEG_SHIFT[d]);
      plan_domain[d].bus_base = 8'(32 * d);
      plan_domain[d].proxy_bus = 8'(32 * d + 31);
      plan_domain[d].proxy_dev = 5'(rand_below(32));
      plan_domain[d].known = 4'hf;
      for (int i = 0; i < 32; i++) begin
        logic [56:0] entry;
        logic [25:0] id;
        logic [2:0] target;
        target = 3'(d);
        if (i % 4 == 1) target = 3'(d + 1 + rand_below(7));
        if (int'(target) == disabled_domain) target = 3'(d);
        entry = '0;
        entry[56] = (i != 31) && chance(97);
        entry[55:52] = 4'(rand_below(16));
        entry[51:49] = target;
        entry[48:33] = (i == 30) ? 16'(rand64()) : (chance(8) ? ~(16'd1 << rand_below(16)) : 16'hffff);
        entry[32:12] = offset_for(3'(d), i);
        entry[11:0] = (i == 29) ? 12'(rand_below(1024)) : 12'hfff;
        plan_addr[32 * d + i] = entry;
        // bus offsets 0..23 hold the domain's own requesters, 24..29 lead into other domains
        id = '0;
        id[25] = (i != 30) && chance(97);
        id[24:21] = 4'(rand_below(16));
        id[20:18] = (i >= 24 && i < 30) ? 3'(d + 1 + rand_below(7)) : 3'(d);
        if (int'(id[20:18]) == disabled_domain) id[20:18] = 3'(d);
        id[17:10] = 8'(rand64());
        id[9] = chance(50);
        id[8] = (i >= 24 && i < 27) ? 1'b1 : ((i >= 27 && i < 30) ? 1'b0 : chance(50));
        id[7:0] = 8'(rand64());
        plan_id[32 * d + i] = id;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // management port

  function automatic logic [63:0] command(logic [7:0] opcode, int s, int d, int index, int select);
    return {opcode, 2'(s), 3'(d), 8'(index), 3'(select), 40'b0};
  endfunction

  // beats: 1 or 2 as the opcode needs; 3 adds an extra beat; 0 ends a two-beat command early
  function automatic int mgmt_post(logic [63:0] beat0, logic [63:0] beat1, int beats);
    beat_t b;
    b.data = beat0;
    b.last = (beats <= 1);
    mgmt_beats.push_back(b);
    if (beats >= 2) begin
      b.data = beat1;
      b.last = (beats == 2);
      mgmt_beats.push_back(b);
    end
    if (beats == 3) begin
      b.data = ~beat1;
      b.last = 1'b1;
      mgmt_beats.push_back(b);
    end
    mgmt_status_log.push_back(8'hff);
    mgmt_data_log.push_back('0);
    return mgmt_submitted++;
  endfunction

  task automatic mgmt(input logic [63:0] beat0, input logic [63:0] beat1, input int beats,
                      output logic [7:0] status, output logic [63:0] data);
    int id;
    int start;
    id = mgmt_post(beat0, beat1, beats);
    start = cycle;
    while (mgmt_completed <= id) begin
      @(monitor_done);
      if (cycle - start > 3000) fail($sformatf("management command %h got no response", beat0));
    end
    status = mgmt_status_log[id];
    data = mgmt_data_log[id];
  endtask

  task automatic mgmt_write(input logic [7:0] opcode, input int d, input int index, input int select,
                            input logic [63:0] value);
    logic [7:0] status;
    logic [63:0] data;
    mgmt(command(opcode, 0, d, index, select), value, 2, status, data);
  endtask

  task automatic mgmt_read(input logic [7:0] opcode, input int s, input int d, input int index, input int select,
                           output logic [63:0] data);
    logic [7:0] status;
    mgmt(command(opcode, s, d, index, select), '0, 1, status, data);
  endtask

  task automatic write_domain(int d, domain_t value);
    mgmt_write(OP_DOMAIN_WRITE, d, 0, 1, {value.window_base, 20'b0});
    mgmt_write(OP_DOMAIN_WRITE, d, 0, 2, 64'(value.seg_shift));
    mgmt_write(OP_DOMAIN_WRITE, d, 0, 3, 64'({value.proxy_dev, value.proxy_bus, value.bus_base}));
    mgmt_write(OP_DOMAIN_WRITE, d, 0, 0, 64'({value.error_port, value.upstream_port, 3'b0, value.enable}));
  endtask

  task automatic program_tables();
    for (int i = 0; i < 256; i++) begin
      mgmt_write(OP_ADDR_WRITE, i / 32, i % 32, 0, 64'(plan_addr[i]));
      mgmt_write(OP_ID_WRITE, i / 32, i % 32, 0, 64'(plan_id[i]));
    end
    for (int d = 0; d < 8; d++) write_domain(d, plan_domain[d]);
  endtask

  task automatic read_free_counts(output int counts [4]);
    logic [63:0] data;
    for (int s = 0; s < 4; s++) begin
      mgmt_read(OP_STATUS_READ, s, 0, 0, 2, data);
      counts[s] = int'(data[8:0]);
    end
  endtask

  task automatic check_pool_full(string when);
    int counts [4];
    read_free_counts(counts);
    for (int s = 0; s < 4; s++) begin
      if (counts[s] != TAGS) fail($sformatf("%s: slice %0d free count %0d, not %0d", when, s, counts[s], TAGS));
    end
  endtask

  task automatic check_logs();
    logic [63:0] data;
    for (int s = 0; s < 4; s++) begin
      mgmt_read(OP_STATUS_READ, s, 0, 0, 0, data);
      mgmt_read(OP_STATUS_READ, s, 0, 0, 1, data);
    end
  endtask

  // ------------------------------------------------------------------
  // sequencing helpers

  task automatic tick(int n = 1);
    repeat (n) @(monitor_done);
  endtask

  function automatic bit traffic_idle();
    for (int s = 0; s < 4; s++) begin
      if (presenting[s] || direct_q[s].size() > 0 || posted_q[s].size() > 0 || np_q[s].size() > 0
          || device_q[s].size() > 0) return 1'b0;
    end
    return model.in_flight() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    int start;
    start = cycle;
    generate_on = 1'b0;
    while (!traffic_idle()) begin
      tick();
      if (cycle - start > limit) fail($sformatf("traffic did not drain: %0d decisions missing", model.in_flight()));
    end
    tick(16);
    captured.delete();
  endtask

  task automatic apply_reset(int cycles);
    want_reset = 1'b1;
    tick(cycles);
    want_reset = 1'b0;
    while (in_reset) tick();
  endtask

  task automatic bring_up();
    logic [63:0] data;
    apply_reset(6);
    plan_tables();
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd64);
    program_tables();
    mgmt_read(OP_DOMAIN_READ, 0, 3, 0, 1, data);
    mgmt_read(OP_DOMAIN_READ, 0, 5, 0, 3, data);
    mgmt_read(OP_ADDR_READ, 1, 2, 7, 0, data);
    mgmt_read(OP_ID_READ, 3, 6, 9, 0, data);
    while (cycle < quiet_max_edge + 2) tick();
  endtask

  // injects a header into slice s at the next free cycle
  task automatic inject(int s, logic [175:0] header, bit non_posted);
    item_t item;
    item.header = header;
    item.non_posted = non_posted;
    direct_q[s].push_back(item);
  endtask

  // waits for the decision of the given header and returns it
  task automatic await_decision(logic [175:0] header, output capture_t found);
    int start;
    start = cycle;
    forever begin
      for (int i = 0; i < captured.size(); i++) begin
        if (captured[i].header == header) begin
          found = captured[i];
          captured.delete(i);
          return;
        end
      end
      tick();
      if (cycle - start > 2000) fail($sformatf("no decision for directed header %h", header));
    end
  endtask

  // a cross-domain read from slice s; returns its decision
  task automatic cross_read(int s, logic [2:0] d, output capture_t found);
    item_t item;
    logic [3:0] port;
    port = 4'(4 * s);
    for (int tries = 0; tries < 64; tries++) begin
      item = gen_memory(d, port, KIND_MRD, 1);
      found.pred = model.predict(item.header, s, '0, 1'b1);
      if (found.pred.error == 0 && found.pred.proxy_request) break;
    end
    if (!(found.pred.error == 0 && found.pred.proxy_request)) fail("no cross-domain segment for a directed read");
    inject(s, item.header, 1'b1);
    await_decision(item.header, found);
  endtask

  function automatic logic [175:0] answer_for(capture_t request, logic [2:0] status, bit with_data,
                                              logic [9:0] length, logic [11:0] byte_count, logic [6:0] lower);
    logic [3:0] port;
    port = request.decision[163:160];
    return make_completion(request.pred.target_domain, port, request.decision, status, with_data, length,
                           byte_count, lower);
  endfunction

  // directed reads held by the tag runs, by slice and by tag
  logic [175:0] batch_headers [4][$];
  capture_t     held [4][$];
  capture_t     by_tag [4][256];
  bit           has_tag [4][256];

  // a cross-domain read for slice s from any enabled domain
  function automatic item_t cross_item(int s);
    item_t item;
    prediction_t pred;
    logic [2:0] d;
    for (int tries = 0; tries < 256; tries++) begin
      d = 3'(rand_below(8));
      if (!plan_domain[d].enable) continue;
      item = gen_memory(d, 4'(4 * s + rand_below(4)), chance(10) ? KIND_MRDLK : KIND_MRD, 1);
      pred = model.predict(item.header, s, '0, 1'b1);
      if (pred.error == 0 && pred.proxy_request) return item;
    end
    fail("no cross-domain segment for a directed read");
    return item;
  endfunction

  // a non-posted read for slice s that stays in its domain and holds no tag
  function automatic logic [175:0] local_read(int s);
    item_t item;
    prediction_t pred;
    for (int tries = 0; tries < 256; tries++) begin
      item = gen_memory(3'(rand_below(8)), 4'(4 * s + rand_below(4)), KIND_MRD, 0);
      pred = model.predict(item.header, s, '0, 1'b1);
      if (!pred.proxy_request) return item.header;
    end
    fail("no local read for a directed burst");
    return item.header;
  endfunction

  task automatic issue_reads(int s, int n);
    item_t item;
    for (int k = 0; k < n; k++) begin
      item = cross_item(s);
      inject(s, item.header, 1'b1);
      batch_headers[s].push_back(item.header);
    end
  endtask

  // waits for the reads issued on slice s and files them by proxy tag
  task automatic collect_reads(int s);
    capture_t found;
    int tag;
    while (batch_headers[s].size() > 0) begin
      await_decision(batch_headers[s].pop_front(), found);
      tag = int'(found.decision[79:72]);
      if (has_tag[s][tag]) fail($sformatf("slice %0d: tag %0d handed out twice", s, tag));
      held[s].push_back(found);
      by_tag[s][tag] = found;
      has_tag[s][tag] = 1'b1;
    end
  endtask

  function automatic logic [175:0] last_answer(capture_t request);
    return answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
  endfunction

  // the request's completion sent with the proxy ID of another domain
  function automatic logic [175:0] wrong_domain_answer(capture_t request);
    logic [2:0] other_domain;
    domain_t other;
    logic [175:0] header;
    logic [31:0] dw2;
    other_domain = request.pred.target_domain + 3'(1 + rand_below(7));
    other = model.domain[other_domain];
    header = last_answer(request);
    dw2 = header[63:32];
    dw2[31:18] = {other.proxy_bus, other.proxy_dev, 1'b0};
    return seal_header({other_domain, header[163:64], dw2, header[31:0]});
  endfunction

  // a last completion for tag {owner, index} with the proxy ID of domain d
  function automatic logic [175:0] stray_answer(int owner, int index, logic [2:0] d);
    domain_t dr;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dr = model.domain[d];
    dw0 = make_dw0(chance(50) ? 3'b010 : 3'b000, 5'b01010, 1'b0, 1'b0, 1'b0, 10'd1);
    dw1 = {16'(rand64()), 3'b000, 1'b0, 12'd4};
    dw2 = {dr.proxy_bus, dr.proxy_dev, 1'b0, 2'(owner), 8'(index), 1'b0, 7'd0};
    return make_header(d, 4'(rand_below(16)), dw0, dw1, dw2, rand32());
  endfunction

  // ------------------------------------------------------------------
  // driver: every input changes at the falling edge

  always @(negedge clk) begin : driver
    if (want_reset) begin
      rst_n = 1'b0;
      for (int s = 0; s < 4; s++) begin
        presenting[s] = 1'b0;
        west_valid[s] = 1'b0;
        direct_q[s].delete();
        posted_q[s].delete();
        np_q[s].delete();
        device_q[s].delete();
        accept_notes[s].delete();
      end
      mgmt_beats.delete();
      mgmt_valid = 1'b0;
      mgmt_last = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    for (int s = 0; s < 4; s++) begin
      bit np_allowed;
      while (device_q[s].size() > 0 && device_q[s][0].due <= cycle) begin
        item_t item;
        item.header = device_q[s][0].header;
        item.non_posted = 1'b0;
        posted_q[s].push_back(item);
        void'(device_q[s].pop_front());
      end
      np_allowed = rst_n && west_ready[s] === 1'b1 && west_np_ready[s] === 1'b1;
      if (rst_n && !presenting[s]) begin
        if (direct_q[s].size() > 0 && (!direct_q[s][0].non_posted || np_allowed)) begin
          present[s] = direct_q[s].pop_front();
          presenting[s] = 1'b1;
        end else if (direct_q[s].size() == 0) begin
          if (np_q[s].size() > 0 && np_allowed && (posted_q[s].size() == 0 || chance(50))) begin
            present[s] = np_q[s].pop_front();
            presenting[s] = 1'b1;
          end else if (posted_q[s].size() > 0) begin
            present[s] = posted_q[s].pop_front();
            presenting[s] = 1'b1;
          end else if (generate_on && traffic_slices[s] && chance(offer_percent)) begin
            item_t item;
            item = gen_random(s);
            if (!item.non_posted) begin
              present[s] = item;
              presenting[s] = 1'b1;
            end else if (np_allowed && np_q[s].size() == 0) begin
              present[s] = item;
              presenting[s] = 1'b1;
            end else if (np_q[s].size() < 4) begin
              np_q[s].push_back(item);
            end
          end
        end
      end
      west_valid[s] = presenting[s];
      west_header[s] = presenting[s] ? present[s].header : 176'({rand64(), rand64(), rand64()});

      case (east_force[s])
        0: east_ready[s] = 1'b0;
        1: east_ready[s] = 1'b1;
        default: east_ready[s] = chance(east_ready_percent[s]);
      endcase
      case (np_space_force[s])
        0: east_np_space[s] = 1'b0;
        1: east_np_space[s] = 1'b1;
        default: east_np_space[s] = chance(np_space_percent[s]);
      endcase
    end

    if (!want_reset && (!mgmt_valid || mgmt_beat_taken)) begin
      if (mgmt_beats.size() > 0) begin
        beat_t b;
        b = mgmt_beats.pop_front();
        mgmt_valid = 1'b1;
        mgmt_data = b.data;
        mgmt_last = b.last;
      end else begin
        mgmt_valid = 1'b0;
        mgmt_last = 1'b0;
      end
    end
    mgmt_rsp_ready = chance(rsp_ready_percent);
  end

  // ------------------------------------------------------------------
  // monitor: samples at the rising edge, before the router's registers change

  task automatic check_reset_outputs();
    for (int s = 0; s < 4; s++) begin
      if (west_ready[s] !== 1'b0 || west_np_ready[s] !== 1'b0 || east_valid[s] !== 1'b0)
        fail($sformatf("slice %0d: ready %b np_ready %b east_valid %b while in reset", s, west_ready[s],
                       west_np_ready[s], east_valid[s]));
    end
    if (mgmt_ready !== 1'b0 || mgmt_rsp_valid !== 1'b0 || sensor_valid !== 1'b0 || sensor_alarm !== 1'b0
        || sensor_code !== 10'd0)
      fail($sformatf("management or sensor output active in reset: ready %b rsp %b sensor %b %b %h",
                     mgmt_ready, mgmt_rsp_valid, sensor_valid, sensor_alarm, sensor_code));
  endtask

  task automatic check_unknowns();
    for (int s = 0; s < 4; s++) begin
      if ($isunknown({west_ready[s], west_np_ready[s], east_valid[s]}))
        fail($sformatf("slice %0d: unknown control output", s));
      if (east_valid[s] && $isunknown(east_decision[s])) fail($sformatf("slice %0d: unknown decision bits", s));
    end
    if ($isunknown({mgmt_ready, mgmt_rsp_valid, sensor_valid, sensor_alarm, sensor_code}))
      fail("unknown management or sensor output");
    if (mgmt_rsp_valid && $isunknown({mgmt_rsp_data, mgmt_rsp_last})) fail("unknown management response");
    if ($isunknown(east_thermal_trip)) fail("unknown east_thermal_trip");
  endtask

  task automatic east_output(int s);
    prediction_t matched;
    string message;
    int load_edge;
    int read_edge;
    int accept_edge;
    accept_note_t note;
    capture_t entry;
    load_edge = east_first_seen[s] - 1;
    read_edge = east_ready_ever_low[s] ? -1 : load_edge - 6;
    accept_edge = model.inflight[s].size() > 0 ? model.inflight[s][0].accept_edge : -1;
    entry.header = model.inflight[s].size() > 0 ? model.inflight[s][0].header : '0;
    if (!model.check_output(s, east_decision[s], load_edge, read_edge, matched, message)) fail(message);
    decisions_checked++;
    transfers[s]++;
    if (matched.non_posted) np_out[s]++;
    last_progress_edge = cycle;
    if (load_edge - accept_edge < min_latency) min_latency = load_edge - accept_edge;
    if (load_edge - accept_edge < LATENCY)
      fail($sformatf("slice %0d: decision loaded %0d edges after its header", s, load_edge - accept_edge));
    note = accept_notes[s].pop_front();
    if (latency_record) begin
      latency_note_t l;
      l.slice = s;
      l.accept_edge = accept_edge;
      l.load_edge = load_edge;
      l.proxy_bank = note.proxy_bank;
      l.proxy_word = note.proxy_word;
      l.write_word = matched.proxy_request ? int'(east_decision[s][79:73]) : -1;
      latency_notes.push_back(l);
    end
    if (cycle >= window_start && cycle < window_end) window_count[s]++;
    if (device_auto && matched.respond && !finishing) device_answer(east_decision[s], matched);
    if (capture_on) begin
      entry.slice = s;
      entry.accept_edge = accept_edge;
      entry.load_edge = load_edge;
      entry.decision = east_decision[s];
      entry.pred = matched;
      captured.push_back(entry);
    end
  endtask

  task automatic mgmt_response_done();
    logic [7:0] opcode;
    logic [7:0] status;
    logic [7:0] status_alt;
    logic [63:0] data;
    logic [63:0] care;
    logic [7:0] got_status;
    mgmt_command_t cmd;
    model.mgmt_expect(cycle, opcode, status, status_alt, data, care, cmd);
    got_status = rsp_beat0[55:48];
    if (rsp_beat0[63:56] != opcode || rsp_beat0[47:0] != 48'b0)
      fail($sformatf("management response beat %h to command %h", rsp_beat0, opcode));
    if (got_status != status && got_status != status_alt)
      fail($sformatf("management command %h (slice %0d domain %0d index %0d select %0d): status %0d, expected %0d",
                     opcode, cmd.slice, cmd.domain, cmd.index, cmd.select, got_status, status));
    if ((mgmt_rsp_data & care) != (data & care))
      fail($sformatf("management command %h (slice %0d domain %0d index %0d select %0d): data %h, expected %h under %h",
                     opcode, cmd.slice, cmd.domain, cmd.index, cmd.select, mgmt_rsp_data, data, care));
    if (opcode == OP_SENSOR_READ && got_status == ST_OK) begin
      if (mgmt_rsp_data[9:0] != sensor_last_code || mgmt_rsp_data[16] != sensor_last_alarm
          || mgmt_rsp_data[18] != sensor_seen || mgmt_rsp_data[17] != east_thermal_trip)
        fail($sformatf("sensor read %h: code %h alarm %b trip %b seen %b expected", mgmt_rsp_data,
                       sensor_last_code, sensor_last_alarm, east_thermal_trip, sensor_seen));
    end
    if (opcode == OP_FLUSH) model.flush_done(cmd, got_status);
    if (opcode == OP_CTRL_WRITE && cmd.select == 3'd0 && cmd.length_status == ST_OK && quiet_max_edge >= cmd.cmd_edge) begin
      quiet_min_edge = cmd.cmd_edge + int'(cmd.data[19:0]) - 1;
      quiet_max_edge = cycle + int'(cmd.data[19:0]) + 4;
    end
    model.mgmt_retire();
    mgmt_status_log[mgmt_completed] = got_status;
    mgmt_data_log[mgmt_completed] = mgmt_rsp_data;
    mgmt_completed++;
    cmd_outstanding = 1'b0;
  endtask

  always @(posedge clk) begin : monitor
    cycle++;
    mgmt_beat_taken = 1'b0;

    if (cycle > cycle_limit) fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    if (model.in_flight() > 0 && cycle - last_progress_edge > NO_PROGRESS_LIMIT)
      fail($sformatf("no decision for %0d cycles with %0d headers inside", NO_PROGRESS_LIMIT, model.in_flight()));

    // reset
    if (reset_seen && !prev_rst) check_reset_outputs();
    if (!rst_n) begin
      if (!in_reset) begin
        model.reset();
        cmd_outstanding = 1'b0;
        rx_count = 0;
        rsp_beat = 0;
        rsp_seen = 1'b0;
        while (mgmt_completed < mgmt_submitted) begin
          mgmt_status_log[mgmt_completed] = 8'hfe;
          mgmt_completed++;
        end
        for (int s = 0; s < 4; s++) begin
          accept_notes[s].delete();
          east_ready_ever_low[s] = 1'b0;
        end
      end
      in_reset = 1'b1;
      reset_seen = 1'b1;
      last_progress_edge = cycle;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      quiet_min_edge = cycle + QUIET_RESET;
      quiet_max_edge = cycle + QUIET_RESET + 4;
      sensor_last_valid_edge = -1;
      sensor_seen = 1'b0;
      sensor_last_code = '0;
      sensor_last_alarm = 1'b0;
    end

    if (reset_seen && !in_reset) begin
      if (prev_rst) check_unknowns();
      if (release_edge == cycle - 1) begin
        for (int s = 0; s < 4; s++) begin
          if (west_ready[s] !== 1'b1) fail($sformatf("slice %0d: west ready low in the first cycle after reset", s));
        end
        if (mgmt_ready !== 1'b1) fail("management ready low in the first cycle after reset");
      end

      // management commands, ahead of the headers of the same edge, whose bank reads come two
      // edges later and see a flush step taken now
      if (cmd_outstanding && mgmt_ready) fail("management ready while a command is pending");
      if (mgmt_valid && mgmt_ready) begin
        mgmt_beat_taken = 1'b1;
        if (rx_count == 0) rx_first_edge = cycle;
        if (rx_count == 0) rx_beat0 = mgmt_data;
        else if (rx_count == 1) rx_beat1 = mgmt_data;
        rx_count++;
        if (mgmt_last) begin
          model.mgmt_command(rx_beat0, rx_beat1, rx_count, cycle);
          if (rx_beat0[63:56] == OP_CTRL_WRITE && rx_beat0[42:40] == 3'd0) quiet_write_edge = cycle;
          if (rx_beat0[63:56] == OP_CTRL_WRITE && rx_beat0[42:40] >= 3'd2) sensor_config_edge = cycle;
          rx_count = 0;
          cmd_outstanding = 1'b1;
        end
      end

      // load edges of this edge's east transfers, so that the model can pair completions of one
      // tag that two slices read in one cycle
      for (int s = 0; s < 4; s++) begin
        model.edge_load[s] = -1;
        if (east_valid[s] && east_ready[s])
          model.edge_load[s] = (!prev_east_valid[s] || prev_east_taken[s]) ? cycle - 1 : east_first_seen[s] - 1;
      end

      for (int s = 0; s < 4; s++) begin
        // quiet time, non-posted space and admission
        if (cycle <= quiet_min_edge && west_np_ready[s])
          fail($sformatf("slice %0d: np_ready high %0d cycles after reset, inside the quiet time", s, cycle - release_edge));
        if (cycle == quiet_max_edge + 1 && prev_np_space[s] && !west_np_ready[s] && model.outstanding(s) < TAGS - 16)
          fail($sformatf("slice %0d: np_ready still low %0d cycles after reset", s, cycle - release_edge));
        if (!prev_np_space[s] && west_np_ready[s] && cycle - release_edge > 1)
          fail($sformatf("slice %0d: np_ready high one cycle after np_space was low", s));
        if (!west_np_ready[s] && cycle > quiet_max_edge) np_ready_low_edges[s]++;

        // west acceptance
        if (west_valid[s] && west_ready[s]) begin
          prediction_t pr;
          accept_note_t note;
          if (present[s].non_posted && !west_np_ready[s])
            fail($sformatf("slice %0d: bench offered a non-posted header without np_ready", s));
          pr = model.accept(s, west_header[s], cycle);
          note.accept_edge = cycle;
          note.proxy_bank = pr.snap.proxy ? int'(pr.snap.owner) : -1;
          note.proxy_word = pr.snap.proxy ? int'(pr.snap.index[7:1]) : -1;
          accept_notes[s].push_back(note);
          presenting[s] = 1'b0;
          accepted[s]++;
          if (present[s].non_posted) np_accepted[s]++;
          else if (!west_np_ready[s]) posted_while_np_low[s]++;
          if (model.in_flight() == 1) last_progress_edge = cycle;
        end

        // east port
        if (!east_ready[s]) east_ready_ever_low[s] = 1'b1;
        if (prev_east_valid[s] && !prev_east_taken[s]) begin
          if (!east_valid[s] || east_decision[s] != prev_east_decision[s])
            fail($sformatf("slice %0d: east decision dropped or changed before its transfer", s));
        end
        if (east_valid[s] && (!prev_east_valid[s] || prev_east_taken[s])) east_first_seen[s] = cycle;
        prev_east_taken[s] = east_valid[s] && east_ready[s];
        prev_east_valid[s] = east_valid[s];
        prev_east_decision[s] = east_decision[s];
        if (east_valid[s] && east_ready[s]) east_output(s);
        prev_np_space[s] = east_np_space[s];
      end

      // management responses
      if (prev_rsp_valid && !prev_rsp_taken && (!mgmt_rsp_valid || mgmt_rsp_data != rsp_hold))
        fail("management response dropped or changed before its transfer");
      if (mgmt_rsp_valid && !rsp_seen && rsp_beat == 0) begin
        model.mgmt_response_seen(cycle);
        rsp_seen = 1'b1;
      end
      if (mgmt_rsp_valid && mgmt_rsp_ready) begin
        if (model.mgmt_pending.size() == 0) fail("management response with no command");
        if (rsp_beat == 0) begin
          if (mgmt_rsp_last) fail("management response ends on its first beat");
          rsp_beat0 = mgmt_rsp_data;
          rsp_beat = 1;
        end else begin
          if (!mgmt_rsp_last) fail("management response longer than two beats");
          mgmt_response_done();
          rsp_beat = 0;
          rsp_seen = 1'b0;
        end
      end
      prev_rsp_valid = mgmt_rsp_valid;
      prev_rsp_taken = mgmt_rsp_valid && mgmt_rsp_ready;
      rsp_hold = mgmt_rsp_data;

      // sensor
      if (sensor_valid) begin
        if (prev_sensor_valid) fail("sensor_valid longer than one cycle");
        if (sensor_code != 10'(code_now)) fail($sformatf("sensor code %0d, sensor gave %0d", sensor_code, code_now));
        // A conversion that started before a configuration write may end under the new values.
        if (cycle - sensor_config_edge > CONVERSION_CYCLES + 16) begin
          if (sensor_alarm != (sensor_code >= model.sensor_threshold))
            fail($sformatf("sensor alarm %b for code %0d and threshold %0d", sensor_alarm, sensor_code, model.sensor_threshold));
          if (!model.sensor_enable) fail("sensor conversion while disabled");
        end
        if (sensor_spacing_check > 0 && sensor_last_valid_edge >= 0 && cycle - sensor_last_valid_edge != sensor_spacing_check)
          fail($sformatf("sensor conversions %0d cycles apart, interval %0d", cycle - sensor_last_valid_edge, sensor_spacing_check));
        if (cycle - sensor_config_edge > model.sensor_interval + CONVERSION_CYCLES + 16
            && thermal_sensor_env::trim_value != model.sensor_trim)
          fail($sformatf("sensor trim %0d, programmed %0d", thermal_sensor_env::trim_value, model.sensor_trim));
        sensor_last_valid_edge = cycle;
        sensor_last_code = sensor_code;
        sensor_last_alarm = sensor_alarm;
        sensor_seen = 1'b1;
        sensor_pulses++;
      end
      prev_sensor_valid = sensor_valid;
    end
    if (trip_change_edge >= 0) begin
      int age;
      age = cycle - trip_change_edge;
      if (age <= 3 && east_thermal_trip === trip_expected)
        fail($sformatf("east_thermal_trip followed the sensor after %0d edges, before three synchronizer stages", age));
      if (age == 4 && east_thermal_trip !== trip_expected) fail("east_thermal_trip late by more than three stages");
      if (age == 4) trip_change_edge = -1;
    end
    prev_rst = rst_n;
    -> monitor_done;
  end

  // ------------------------------------------------------------------
  // output timing: every output is a register of clk, so it may change only at a rising edge

  localparam int OUTPUT_BITS = 3 * 4 + 4 * 174 + 3 + 64 + 1 + 12 + 36;

  realtime rise_time = 0.0;
  logic [OUTPUT_BITS-1:0] router_outputs;
  logic [OUTPUT_BITS-1:0] outputs_before;

  assign router_outputs = {west_ready[0], west_ready[1], west_ready[2], west_ready[3],
                           west_np_ready[0], west_np_ready[1], west_np_ready[2], west_np_ready[3],
                           east_valid[0], east_valid[1], east_valid[2], east_valid[3],
                           east_decision[0], east_decision[1], east_decision[2], east_decision[3],
                           east_thermal_trip, mgmt_ready, mgmt_rsp_valid, mgmt_rsp_data, mgmt_rsp_last,
                           sensor_code, sensor_valid, sensor_alarm, scan_out};

  always @(posedge clk) rise_time = $realtime;

  always @(router_outputs) begin
    if ($realtime > 0.0 && $realtime - rise_time > period_ns / 10.0)
      fail($sformatf("outputs changed at %t, %t after the rising edge (bits %h)", $realtime, $realtime - rise_time,
                     router_outputs ^ outputs_before));
    outputs_before = router_outputs;
  end

  // ------------------------------------------------------------------
  // runs

  // Headers that find their slice's pipeline empty, with east_ready high, no management command and
  // no completion among them, meet none of the three front holds and must take exactly LATENCY edges.
  task automatic lone_headers();
    capture_t found;
    logic [175:0] header;
    logic [3:0] port;
    logic [2:0] d;
    capture_t answers [$];
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 10; k++) begin
        port = 4'(4 * s + k % 4);
        d = 3'(k % 8);
        case (k % 5)
          0: header = memory_header(d, port, KIND_MWR, 0);
          1: header = local_read(s);
          2: header = cross_item(s).header;
          3: header = gen_config(d, port).header;
          default: header = gen_message(d, port).header;
        endcase
        inject(s, header, k % 5 == 1 || k % 5 == 2 || k % 5 == 3);
        await_decision(header, found);
        if (found.load_edge - found.accept_edge != LATENCY)
          fail($sformatf("slice %0d: lone header %h took %0d edges, not %0d", s, header[127:96],
                         found.load_edge - found.accept_edge, LATENCY));
        if (found.pred.respond) answers.push_back(found);
        tick(1 + k % 4);
      end
    end

    // answered only now, so that no completion meets a lone header
    foreach (answers[i]) device_answer(answers[i].decision, answers[i].pred);
    device_auto = 1'b1;
    capture_on = 1'b0;
    drain();
  endtask

  task automatic run_workload();
    real lowest;
    int latency_max;
    int traffic_start;
    real rate;
    bring_up();
    lone_headers();
    traffic_start = cycle;
    generate_on = 1'b1;
    window_start = cycle + 1500;
    window_end = window_start + 6000;
    latency_record = 1'b1;
    while (cycle < window_end) tick();
    generate_on = 1'b0;
    latency_record = 1'b0;
    drain();
    check_pool_full("end of workload");
    check_logs();

    lowest = 1.0e9;
    for (int s = 0; s < 4; s++) begin
      rate = real'(window_count[s]) * 1000.0 / (real'(window_end - window_start) * real'(period_ps) / 1000.0);
      $display("slice %0d: %0d decisions in %0d cycles, %0.1f M headers/s", s, window_count[s],
               window_end - window_start, rate);
      if (rate < lowest) lowest = rate;
    end
    latency_max = worst_latency();
    $display("proxied %0d, restored %0d, unexpected %0d, decisions %0d, traffic from cycle %0d", model.proxied,
             model.restored, model.unexpected, decisions_checked, traffic_start);
    // Cut, not rounded, to one decimal, so that the figure never overstates the rate.
    $display("FIGURE slice_mheaders_per_s %0.1f", $floor(lowest * 10.0) / 10.0);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Longest latency of a header that met no bank conflict (east_ready stays high in this run).
  // A proxy completion is counted as conflicting when another one asked for its bank within
  // three edges, or when its owner wrote the same bank word shortly before; every header of
  // that slice accepted up to twelve edges after it is left out.
  function automatic int worst_latency();
    int worst;
    int first;
    int last;
    int span;
    int bank_count [];
    int written_word [];
    bit risky [];
    worst = 0;
    first = 1 << 30;
    last = -1;
    foreach (latency_notes[i]) begin
      if (latency_notes[i].accept_edge < first) first = latency_notes[i].accept_edge;
      if (latency_notes[i].accept_edge > last) last = latency_notes[i].accept_edge;
    end
    if (last < 0) return 0;
    span = last - first + 32;
    bank_count = new[4 * span];
    written_word = new[4 * span];
    risky = new[4 * span];
    foreach (written_word[i]) begin
      bank_count[i] = 0;
      written_word[i] = -1;
      risky[i] = 1'b0;
    end
    foreach (latency_notes[i]) begin
      latency_note_t n;
      n = latency_notes[i];
      if (n.proxy_bank >= 0) bank_count[4 * (n.accept_edge - first + 16) + n.proxy_bank]++;
      if (n.write_word >= 0) written_word[4 * (n.accept_edge - first + 16) + n.slice] = n.write_word;
    end
    foreach (latency_notes[i]) begin
      latency_note_t c;
      int e;
      int requests;
      bit conflict;
      c = latency_notes[i];
      if (c.proxy_bank < 0) continue;
      e = c.accept_edge - first + 16;
      requests = 0;
      conflict = 1'b0;
      for (int k = e - 3; k <= e + 3; k++) requests += bank_count[4 * k + c.proxy_bank];
      for (int k = e - 12; k <= e + 2; k++) if (written_word[4 * k + c.proxy_bank] == c.proxy_word) conflict = 1'b1;
      if (requests > 1 || conflict) risky[4 * e + c.slice] = 1'b1;
    end
    foreach (latency_notes[i]) begin
      latency_note_t h;
      int e;
      bit skip;
      h = latency_notes[i];
      e = h.accept_edge - first + 16;
      skip = 1'b0;
      for (int k = e - 12; k <= e; k++) if (risky[4 * k + h.slice]) skip = 1'b1;
      if (!skip && h.load_edge - h.accept_edge > worst) worst = h.load_edge - h.accept_edge;
    end
    return worst;
  endfunction

  task automatic run_backpressure();
    capture_t found;
    int decisions_before;
    bring_up();
    for (int s = 0; s < 4; s++) begin
      east_force[s] = 2;
      np_space_force[s] = 2;
      np_space_percent[s] = 80;
    end
    east_ready_percent[0] = 50;
    east_ready_percent[1] = 90;
    east_ready_percent[2] = 25;
    east_ready_percent[3] = 70;
    rsp_ready_percent = 60;
    offer_percent = 90;
    generate_on = 1'b1;
    tick(3000);
    for (int s = 0; s < 4; s++) east_force[s] = 0;
    tick(200);
    for (int s = 0; s < 4; s++) if (west_ready[s]) fail($sformatf("slice %0d: west ready with east blocked for 200 cycles", s));
    for (int s = 0; s < 4; s++) east_ready_percent[s] = 60;
    for (int s = 0; s < 4; s++) east_force[s] = 2;
    tick(2000);

    // a full output queue drains at one per cycle while np_space stays low
    generate_on = 1'b0;
    w_mrd = 80;
    w_mwr = 10;
    for (int s = 0; s < 4; s++) begin
      east_force[s] = 0;
      np_space_force[s] = 1;
    end
    generate_on = 1'b1;
    tick(60);
    generate_on = 1'b0;
    for (int s = 0; s < 4; s++) np_space_force[s] = 0;
    tick(4);
    for (int s = 0; s < 4; s++) begin
      if (west_np_ready[s]) fail($sformatf("slice %0d: np_ready high while np_space low", s));
      east_force[s] = 1;
    end
    decisions_before = decisions_checked;
    tick(8);
    if (decisions_checked - decisions_before != 32)
      fail($sformatf("output queues gave %0d decisions in 8 cycles with np_space low, expected 32", decisions_checked - decisions_before));
    for (int s = 0; s < 4; s++) np_space_force[s] = 1;
    rsp_ready_percent = 100;
    drain();
    capture_on = 1'b1;
    cross_read(0, 3'd0, found);
    capture_on = 1'b0;
    drain();
    np_space_fall();
    check_pool_full("end of backpressure");
  endtask

  // Reads queued behind a blocked east port (first pass) or flowing at one per cycle (second pass)
  // when np_space falls. The reads at the heads of the queues must leave while np_space stays low,
  // posted writes behind them must pass, and no slice may give more than NP_RESERVE non-posted
  // decisions after the fall.
  task automatic np_space_fall();
    int at_fall [4];
    // local reads hold no tag, so the device need not answer them
    device_auto = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 4; s++) begin
        east_force[s] = pass;
        np_space_force[s] = 1;
        for (int n = 0; n < 40; n++) inject(s, local_read(s), 1'b1);
      end
      tick(pass == 0 ? 60 : 12);
      for (int s = 0; s < 4; s++) begin
        direct_q[s].delete();
        np_space_force[s] = 0;
        at_fall[s] = np_out[s];
        for (int n = 0; n < 6; n++) inject(s, memory_header(3'(n), 4'(4 * s + n % 4), KIND_MWR, 0), 1'b0);
      end
      tick(4);
      for (int s = 0; s < 4; s++) east_force[s] = 1;
      tick(60);
      if (model.in_flight() != 0)
        fail($sformatf("%0d headers still inside 60 cycles after np_space fell", model.in_flight()));
      for (int s = 0; s < 4; s++) begin
        $display("slice %0d: %0d non-posted decisions after np_space fell, east port %s", s, np_out[s] - at_fall[s],
                 pass == 0 ? "blocked" : "flowing");
        if (np_out[s] - at_fall[s] > NP_RESERVE)
          fail($sformatf("slice %0d: %0d non-posted decisions after np_space fell, more than %0d", s,
                         np_out[s] - at_fall[s], NP_RESERVE));
        if (pass == 0 && np_out[s] - at_fall[s] < LATENCY)
          fail($sformatf("slice %0d: only %0d reads left a blocked queue after np_space fell", s, np_out[s] - at_fall[s]));
        np_space_force[s] = 1;
      end
      drain();
    end
    device_auto = 1'b1;
  endtask

  task automatic run_mgmt_live();
    logic [7:0] status;
    logic [63:0] data;
    logic [56:0] entry_a;
    logic [56:0] entry_b;
    logic [25:0] id_a;
    logic [25:0] id_b;
    domain_t dom;
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    // all slices hammer domain 0 and 1 segments and buses that are about to change
    allowed_domains = 8'b0000_0011;
    foreign_domain_percent = 100;
    w_mwr = 35;
    w_mrd = 30;
    w_cfg = 20;
    w_msg = 15;
    w_io = 0;
    w_atomic = 0;
    cross_percent = 10;
    generate_on = 1'b1;
    entry_a = plan_addr[5];
    entry_a[56] = 1'b1;
    entry_a[51:49] = 3'd0;
    entry_a[48:33] = 16'hffff;
    entry_a[11:0] = 12'hfff;
    plan_addr[5] = entry_a;
    entry_b = entry_a;
    entry_b[55:52] = entry_a[55:52] + 4'd7;
    entry_b[32:12] = entry_a[32:12] + 21'd3;
    id_a = plan_id[32 + 3];
    id_a[25] = 1'b1;
    id_a[20:18] = 3'd1;
    plan_id[32 + 3] = id_a;
    id_b = id_a;
    id_b[24:21] = id_a[24:21] + 4'd5;
    id_b[17:10] = id_a[17:10] ^ 8'h5a;
    mgmt_write(OP_ADDR_WRITE, 0, 5, 0, 64'(entry_a));
    mgmt_write(OP_ID_WRITE, 1, 3, 0, 64'(id_a));
    focus_percent = 60;
    tick(200);
    for (int round = 0; round < 60; round++) begin
      mgmt_write(OP_ADDR_WRITE, 0, 5, 0, 64'((round % 2 == 0) ? entry_b : entry_a));
      mgmt_write(OP_ID_WRITE, 1, 3, 0, 64'((round % 2 == 0) ? id_b : id_a));
      if (round % 3 == 0) begin
        dom = model.domain[0];
        dom.upstream_port = dom.upstream_port + 4'd1;
        mgmt_write(OP_DOMAIN_WRITE, 0, 0, 0, 64'({dom.error_port, dom.upstream_port, 3'b0, dom.enable}));
        dom = model.domain[1];
        dom.error_port = dom.error_port + 4'd3;
        mgmt_write(OP_DOMAIN_WRITE, 1, 0, 0, 64'({dom.error_port, dom.upstream_port, 3'b0, dom.enable}));
      end
      if (round % 5 == 0) begin
        mgmt_read(OP_ADDR_READ, round % 4, 0, 5, 0, data);
        mgmt_read(OP_ID_READ, (round + 1) % 4, 1, round % 32, 0, data);
        mgmt_read(OP_DOMAIN_READ, 0, 1, 0, 0, data);
      end
      tick(rand_below(12));
    end
    focus_percent = 0;

    // Enable and both ports of a domain change in one write while every slice sends that domain's
    // messages and window misses back to back. Each header must see the whole write or none of it.
    generate_on = 1'b0;
    drain();
    miss_percent = 100;
    for (int d = 0; d < 8; d++) begin
      for (int round = 0; round < 4; round++) begin
        dom = model.domain[d];
        dom.enable = ~dom.enable;
        dom.upstream_port = dom.upstream_port + 4'd5;
        dom.error_port = dom.error_port + 4'd3;
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < 24; k++) begin
            logic [31:0] dw0;
            if (k % 3 == 2) begin
              inject(s, memory_header(3'(d), 4'(4 * s + k % 4), KIND_MWR, 0), 1'b0);
            end else begin
              dw0 = make_dw0(3'b001 | 3'(2 * (k % 2)), 5'b10000 | 5'(k % 2), 1'b0, 1'b0, 1'b0, 10'(k % 2));
              inject(s, make_header(3'(d), 4'(4 * s + k % 4), dw0, rand32(), rand32(), rand32()), 1'b0);
            end
          end
        end
        tick(4 + rand_below(8));
        mgmt_write(OP_DOMAIN_WRITE, d, 0, 0, 64'({dom.error_port, dom.upstream_port, 3'b0, dom.enable}));
        plan_domain[d].enable = dom.enable;
        plan_domain[d].upstream_port = dom.upstream_port;
        plan_domain[d].error_port = dom.error_port;
        drain();
      end
    end
    miss_percent = 2;
    generate_on = 1'b1;

    // command faults: nothing may change
    mgmt(command(8'h06, 0, 0, 0, 0), '0, 1, status, data);
    if (status != ST_BAD_OPCODE) fail("opcode 06 not refused");
    mgmt(command(OP_ADDR_WRITE, 0, 0, 4, 0), 64'h1, 0, status, data);
    if (status != ST_BAD_LENGTH) fail("short address write not refused");
    mgmt(command(OP_ID_WRITE, 0, 1, 4, 0), 64'h155, 3, status, data);
    if (status != ST_BAD_LENGTH) fail("long ID write not refused");
    mgmt(command(OP_ADDR_READ, 0, 0, 4, 0), 64'h155, 2, status, data);
    if (status != ST_BAD_LENGTH) fail("long address read not refused");
    mgmt(command(OP_DOMAIN_WRITE, 0, 2, 0, 2), 64'd11, 2, status, data);
    if (status != ST_BAD_ARG) fail("segment shift 11 accepted");
    mgmt(command(OP_DOMAIN_WRITE, 0, 2, 0, 2), 64'd41, 2, status, data);
    if (status != ST_BAD_ARG) fail("segment shift 41 accepted");
    mgmt_read(OP_ADDR_READ, 2, 0, 4, 0, data);
    mgmt_read(OP_ID_READ, 1, 1, 4, 0, data);
    mgmt_read(OP_DOMAIN_READ, 0, 2, 0, 2, data);

    // window and segment size of a live domain
    mgmt_write(OP_DOMAIN_WRITE, 0, 0, 2, 64'd21);
    tick(100);
    mgmt_write(OP_DOMAIN_WRITE, 0, 0, 1, 64'h0000_0000_8100_0000);
    tick(100);
    generate_on = 1'b0;
    drain();
    $display("table switches seen both ways: %0d, ambiguous decisions %0d", model.switches_seen, model.candidates_ambiguous);
    if (model.switches_seen < 20) fail($sformatf("only %0d table changes were seen old and new under traffic", model.switches_seen));
    check_pool_full("end of management run");
    check_logs();
  endtask

  task automatic run_reset();
    capture_t request;
    capture_t late_request;
    logic [175:0] late;
    logic [175:0] first_header [4];
    logic [63:0] data;
    logic [7:0] status;
    bring_up();
    capture_on = 1'b1;
    device_auto = 1'b0;
    cross_read(1, 3'd2, late_request);
    device_auto = 1'b1;
    capture_on = 1'b0;
    captured.delete();
    generate_on = 1'b1;
    tick(300 + rand_below(50));

    // reset in mid-traffic, with a table write on the way
    void'(mgmt_post(command(OP_ADDR_WRITE, 0, 4, 9, 0), 64'(plan_addr[4 * 32 + 9]), 2));
    tick(2);
    want_reset = 1'b1;
    generate_on = 1'b0;
    tick(5);
    want_reset = 1'b0;

    // first cycle after reset: a header on every slice and a management beat, offered from
    // the last reset cycle on
    for (int s = 0; s < 4; s++) begin
      item_t item;
      item = gen_memory(3'(s), 4'(4 * s), KIND_MWR, 0);
      first_header[s] = item.header;
      inject(s, item.header, 1'b0);
    end
    void'(mgmt_post(command(OP_CTRL_WRITE, 0, 0, 0, 0), 64'd300, 2));
    while (in_reset) tick();
    tick(1);
    for (int s = 0; s < 4; s++) begin
      if (model.inflight[s].size() == 0 || model.inflight[s][0].accept_edge != release_edge + 1)
        fail($sformatf("slice %0d: header offered in the first cycle after reset not taken then", s));
    end
    if (rx_first_edge != release_edge + 1) fail("management beat offered after reset not taken in the first cycle");
    while (mgmt_completed < mgmt_submitted) tick();
    if (mgmt_status_log[mgmt_submitted - 1] != ST_OK) fail("quiet-time write after reset refused");

    // sensor sequencer restarted with its reset interval
    while (!sensor_seen && cycle - release_edge < 1024 + CONVERSION_CYCLES + 16) tick();
    if (!sensor_seen) fail("no sensor conversion within the reset interval");

    // tables are unknown after reset: program again, then a late completion
    program_tables();
    while (cycle < quiet_max_edge + 2) tick();
    late = answer_for(late_request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
    capture_on = 1'b1;
    inject(2, late, 1'b0);
    await_decision(late, request);
    capture_on = 1'b0;
    if (request.pred.error != ERR_UNEXPECTED) fail("late completion after reset not unexpected");
    generate_on = 1'b1;
    tick(1500);
    drain();
    check_pool_full("after reset");
    mgmt(command(OP_SENSOR_READ, 0, 0, 0, 0), '0, 1, status, data);

    // a window miss logged in every slice, then a reset with no error decision inside: every log
    // must read clear afterwards
    begin
      int usual;
      usual = miss_percent;
      miss_percent = 100;
      for (int s = 0; s < 4; s++) inject(s, memory_header(3'(s), 4'(4 * s), KIND_MWR, 0), 1'b0);
      miss_percent = usual;
    end
    drain();
    check_logs();
    apply_reset(3);
    check_logs();
    check_pool_full("after a quiet reset");
    short_reset();
    reset_burst();
  endtask

  // A reset that covers a single rising edge and is let go just after it, as a register would let
  // it go. Every domain is enabled with nonzero ports beforehand, so a domain register that misses
  // the edge still routes a write after the reset instead of sending it to error port 0.
  task automatic short_reset();
    for (int d = 0; d < 8; d++) mgmt_write(OP_DOMAIN_WRITE, d, 0, 0, 64'({4'(9 + d % 4), 4'(d + 1), 3'b0, 1'b1}));
    want_reset = 1'b1;
    tick();
    if (!in_reset) fail("short reset not applied at the rising edge");
    #(period_ns / 10.0);
    want_reset = 1'b0;
    rst_n = 1'b1;
    tick();
    if (in_reset) fail("short reset still applied one edge after its release");
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 8; d++) inject(s, memory_header(3'(d), 4'(4 * s + rand_below(4)), KIND_MWR, 0), 1'b0);
    end
    drain();
  endtask

  task automatic run_errors();
    logic [63:0] data;
    logic [7:0] status;
    capture_t request;
    capture_t got;
    logic [175:0] header;
    // domain 6 stays disabled and no table entry leads into it
    disabled_domain = 6;
    bring_up();
    error1_per_mille = 20;
    error2_per_mille = 10;
    ep_percent = 3;
    w_stray = 8;
    w_bad = 3;
    miss_percent = 8;
    generate_on = 1'b1;
    tick(3000);
    drain();
    check_logs();
    mgmt(command(OP_CLEAR_LOGS, 0, 0, 0, 0), '0, 1, status, data);
    check_logs();

    // one correctable, then one uncorrectable header in slice 2
    error1_per_mille = 0;
    error2_per_mille = 0;
    capture_on = 1'b1;
    header = memory_header(3'd2, 4'd8, KIND_MWR, 0);
    header[100] = ~header[100];
    inject(2, header, 1'b0);
    await_decision(header, got);
    check_logs();
    header = memory_header(3'd2, 4'd9, KIND_MWR, 0);
    header[7] = ~header[7];
    header[170] = ~header[170];
    inject(2, header, 1'b0);
    await_decision(header, got);
    if (got.pred.error != ERR_HEADER_ECC) fail("double-bit header error not reported");
    check_logs();

    // unexpected completions against a live tag of slice 1
    cross_read(1, 3'd1, request);
    begin
      logic [175:0] wrong;
      logic [31:0] dw0;
      logic [31:0] dw2;
      logic [2:0] other_domain;
      domain_t other;
      // wrong function: names slice 3
      wrong = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      dw2 = wrong[63:32];
      dw2[17:16] = 2'd3;
      wrong = seal_header({wrong[166:64], dw2, wrong[31:0]});
      inject(3, wrong, 1'b0);
      await_decision(wrong, got);
      if (got.pred.error != ERR_UNEXPECTED) fail("completion naming another slice not unexpected");
      // T9 and T8 set
      for (int b = 0; b < 2; b++) begin
        wrong = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
        dw0 = wrong[127:96];
        if (b == 0) dw0[23] = 1'b1;
        else dw0[19] = 1'b1;
        wrong = seal_header({wrong[166:128], dw0, wrong[95:0]});
        inject(b, wrong, 1'b0);
        await_decision(wrong, got);
        if (got.pred.error != ERR_UNEXPECTED) fail("completion with T9 or T8 set not unexpected");
      end
      // clear valid bit: a free index of slice 1
      wrong = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      dw2 = wrong[63:32];
      dw2[15:8] = dw2[15:8] + 8'd77;
      wrong = seal_header({wrong[166:64], dw2, wrong[31:0]});
      inject(0, wrong, 1'b0);
      await_decision(wrong, got);
      if (got.pred.error != ERR_UNEXPECTED) fail("completion on a clear valid bit not unexpected");
      // another domain, with its own proxy ID and the live index
      other_domain = request.pred.target_domain + 3'd1;
      if (int'(other_domain) == disabled_domain) other_domain = other_domain + 3'd1;
      other = model.domain[other_domain];
      wrong = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      dw2 = wrong[63:32];
      dw2[31:18] = {other.proxy_bus, other.proxy_dev, 1'b0};
      wrong = seal_header({other_domain, wrong[163:64], dw2, wrong[31:0]});
      inject(2, wrong, 1'b0);
      await_decision(wrong, got);
      if (got.pred.error != ERR_UNEXPECTED) fail("completion from another domain not unexpected");
      if (!got.decision[164]) fail("unexpected completion not poisoned");
      if (TAGS < 256) begin
        wrong = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
        dw2 = wrong[63:32];
        dw2[15:8] = 8'(TAGS);
        wrong = seal_header({wrong[166:64], dw2, wrong[31:0]});
        inject(0, wrong, 1'b0);
        await_decision(wrong, got);
        if (got.pred.error != ERR_UNEXPECTED) fail("completion with index at TAGS not unexpected");
      end
      // the real completion still restores
      header = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      inject(1, header, 1'b0);
      await_decision(header, got);
      if (!got.pred.frees) fail("real completion after the unexpected ones did not restore");
    end
    capture_on = 1'b0;
    drain();
    check_logs();

    // table words read back with their check bits
    for (int i = 0; i < 24; i++) begin
      mgmt_read(OP_ADDR_READ, i % 4, i % 8, (i * 7) % 32, 0, data);
      mgmt_read(OP_ID_READ, (i + 1) % 4, (i + 3) % 8, (i * 11) % 32, 0, data);
    end

    // every single-bit header error in every slice, and a sample of double errors
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 176; b++) begin
        header = memory_header(3'((s + b) % 6), 4'(4 * s + b % 4), KIND_MWR, 0);
        header[b] = ~header[b];
        inject(s, header, 1'b0);
      end
      for (int k = 0; k < 32; k++) begin
        int first;
        int second;
        first = rand_below(176);
        second = (first + 1 + rand_below(175)) % 176;
        header = memory_header(3'((s + k) % 6), 4'(4 * s + k % 4), KIND_MWR, 0);
        header[first] = ~header[first];
        header[second] = ~header[second];
        inject(s, header, 1'b0);
      end
    end
    drain();
    check_logs();

    // The first error's syndrome is the header's for every routing error: a corrected header that
    // misses its window, then one of the disabled domain, first in every slice.
    miss_percent = 100;
    for (int round = 0; round < 2; round++) begin
      mgmt(command(OP_CLEAR_LOGS, 0, 0, 0, 0), '0, 1, status, data);
      for (int s = 0; s < 4; s++) begin
        header = memory_header(round == 0 ? 3'(s) : 3'(disabled_domain), 4'(4 * s), KIND_MWR, 0);
        header[17 + 37 * s + 11 * round] = ~header[17 + 37 * s + 11 * round];
        inject(s, header, 1'b0);
        header = memory_header(3'(s + 1), 4'(4 * s + 1), KIND_MWR, 0);
        header[140 - s] = ~header[140 - s];
        inject(s, header, 1'b0);
      end
      drain();
      check_logs();
    end
    miss_percent = 8;
    check_pool_full("end of errors");

    // errors in flight in every slice when reset comes: the logs read clear after it, and the
    // first headers after it log DISABLED
    error1_per_mille = 30;
    error2_per_mille = 20;
    w_bad = 10;
    generate_on = 1'b1;
    tick(300);
    want_reset = 1'b1;
    generate_on = 1'b0;
    tick(4);
    want_reset = 1'b0;
    while (in_reset) tick();
    check_logs();
    error1_per_mille = 0;
    error2_per_mille = 0;
    for (int s = 0; s < 4; s++) begin
      header = make_header(3'(s), 4'(4 * s), make_dw0(3'b010, 5'b00000, 1'b0, 1'b0, 1'b0, 10'd1), rand32(), rand32(), rand32());
      header[60 + s] = ~header[60 + s];
      inject(s, header, 1'b0);
    end
    drain();
    check_logs();
    check_pool_full("after reset in the errors run");
  endtask

  task automatic run_tag_pressure();
    logic [56:0] entry;
    int counts [4];
    bring_up();
    // domain 0, segments 0..3: reads to a device on port 1 (slice 0) in domain 5
    for (int i = 0; i < 4; i++) begin
      entry = plan_addr[i];
      entry[56] = 1'b1;
      entry[55:52] = 4'd1;
      entry[51:49] = 3'd5;
      entry[48:33] = 16'hffff;
      entry[11:0] = 12'hfff;
      mgmt_write(OP_ADDR_WRITE, 0, i, 0, 64'(entry));
      plan_addr[i] = entry;
    end
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    device_delay_min = 500;
    device_delay_max = 700;
    split_percent = 30;
    ur_percent = 3;
    traffic_slices = 4'b1110;
    offer_percent = 40;
    generate_on = 1'b1;
    for (int n = 0; n < 3 * TAGS; n++) begin
      item_t item;
      logic [63:0] address;
      logic [31:0] dw0;
      address = {32'b0, 32'h8000_0000} + 64'(rand_below(4) << 20) + 64'(4 * rand_below(1000));
      dw0 = make_dw0(3'b000, 5'b00000, chance(30), chance(30), 1'b0, 10'(1 + rand_below(8)));
      item.header = make_header(3'd0, 4'd0, dw0, {host_requester(3'd0), 16'(rand64())}, {address[31:2], 2'b00},
                                rand32());
      item.non_posted = 1'b1;
      np_q[0].push_back(item);
      if (n % 2 == 0) begin
        item = gen_memory(3'd0, 4'd2, KIND_MWR, 0);
        posted_q[0].push_back(item);
      end
    end
    while (np_q[0].size() > 0) begin
      tick();
      if (cycle > cycle_limit - 8000) fail("reads did not get through");
    end
    $display("slice 0: np_ready low for %0d cycles, %0d posted or completions taken meanwhile, %0d reads",
             np_ready_low_edges[0], posted_while_np_low[0], np_accepted[0]);
    if (np_ready_low_edges[0] < 100) fail("tag pool never ran dry: np_ready did not fall");
    if (posted_while_np_low[0] < 100) fail("posted headers and completions did not pass while np_ready was low");
    generate_on = 1'b0;
    drain();
    read_free_counts(counts);
    check_pool_full("end of tag pressure");
    tag_sweeps();

    // Cross-domain reads offered in every cycle that np_ready allows, and no completion, each of
    // which must get a tag of its own. A read taken at edge e leaves stage 0 at e + 1, and
    // np_ready at that edge already counts its credit, so a stream that never waits stops after
    // TAGS - 2 reads: the two skid entries of NP_MARGIN stay empty.
    begin
      int admitted;
      int quiet;
      admitted = np_accepted[0];
      issue_reads(0, TAGS + 8);
      quiet = 0;
      while (quiet < 100) begin
        tick();
        quiet = west_np_ready[0] ? 0 : quiet + 1;
      end
      admitted = np_accepted[0] - admitted;
      $display("slice 0: %0d reads admitted back to back with no completion", admitted);
      if (admitted != TAGS - 2)
        fail($sformatf("%0d reads admitted back to back with no completion, not %0d", admitted, TAGS - 2));
      direct_q[0].delete();
      while (batch_headers[0].size() > admitted) void'(batch_headers[0].pop_back());
      collect_reads(0);
      while (held[0].size() > 0) begin
        capture_t c;
        c = held[0].pop_front();
        has_tag[0][int'(c.decision[79:72])] = 1'b0;
        inject(held[0].size() % 4, last_answer(c), 1'b0);
      end
      drain();
      check_pool_full("after the back-to-back reads");
    end
  endtask

  task automatic run_banks();
    capture_t owner0 [4];
    capture_t owner3;
    capture_t request;
    capture_t pair [2];
    capture_t got;
    logic [175:0] header;
    int reached;
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;

    // R2: slices 1 and 2 hit bank 0 together, then slice 1 hits bank 3
    for (int offset = 0; offset < 4; offset++) begin
      for (int i = 0; i < 2; i++) cross_read(0, 3'd0, owner0[i]);
      cross_read(3, 3'd4, owner3);
      drain();
      inject(1, answer_for(owner0[0], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      inject(2, answer_for(owner0[1], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      for (int k = 0; k < offset; k++) inject(1, memory_header(3'd4, 4'd4, KIND_MWR, 0), 1'b0);
      inject(1, answer_for(owner3, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      drain();
    end

    // four completions for one bank in one cycle, then one per bank
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) cross_read(round == 0 ? 0 : i, 3'(i), owner0[i]);
      drain();
      for (int s = 0; s < 4; s++) inject(s, answer_for(owner0[s], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      drain();
    end

    shared_reads();
    neighbour_reads();

    // R6: last completions of slice-0 tags with a local release and a flush free in slice 0
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd8);
    for (int trial = 0; trial < 21; trial++) begin
      capture_t flushed;
      logic [7:0] status;
      logic [63:0] data;
      int release_shift;
      int flush_lead;
      release_shift = trial % 7;
      flush_lead = 3 * (trial / 7);
      for (int i = 0; i < 4; i++) cross_read(0, 3'(i), owner0[i]);
      cross_read(0, 3'd2, flushed);
      drain();
      mgmt(command(OP_FLUSH, 0, 0, int'(flushed.decision[79:72]), 0), '0, 1, status, data);
      tick(20);
      void'(mgmt_post(command(OP_FLUSH, 0, 0, int'(flushed.decision[79:72]), 0), '0, 1));
      tick(flush_lead);
      for (int s = 0; s < 4; s++) inject(s, answer_for(owner0[s], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      tick(release_shift);
      inject(0, memory_header(3'd0, 4'd1, KIND_MRD, 0), 1'b1);
      drain();
      while (mgmt_completed < mgmt_submitted) tick();
      check_pool_full($sformatf("after five frees, trial %0d", trial));
    end

    // a bank read on the word that the owner is writing in the same edge
    reached = 0;
    for (int delta = 0; delta < 14; delta++) begin
      cross_read(0, 3'd1, pair[0]);
      if (pair[0].decision[72]) begin
        inject(1, answer_for(pair[0], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
        cross_read(0, 3'd1, pair[0]);
      end
      drain();
      // the next cross-domain read of slice 0 takes the odd half of the same word
      header = answer_for(pair[0], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      begin
        item_t item;
        for (int tries = 0; tries < 64; tries++) begin
          item = gen_memory(3'd1, 4'd0, KIND_MRD, 1);
          request.pred = model.predict(item.header, 0, '0, 1'b1);
          if (request.pred.error == 0 && request.pred.proxy_request) break;
        end
        inject(0, item.header, 1'b1);
        tick(1);
        tick(delta);
        inject(2, header, 1'b0);
        await_decision(item.header, pair[1]);
      end
      await_decision(header, got);
      if (!got.pred.frees) fail("completion colliding with a bank write not restored");
      if (pair[1].decision[79:73] == pair[0].decision[79:73]) reached++;
      inject(3, answer_for(pair[1], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
      drain();
      captured.delete();
    end
    $display("same-word bank cases: %0d of 14", reached);
    if (reached < 10) fail($sformatf("only %0d reads met a write of the same bank word", reached));

    // Every slice sends bursts at one bank, with other headers between the completions. The
    // completions are not the last of their requests, so one held tag can be read again and again.
    for (int b = 0; b < 4; b++) issue_reads(b, 6);
    for (int b = 0; b < 4; b++) collect_reads(b);
    for (int round = 0; round < 40; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          int b;
          int free_index;
          capture_t c;
          b = (round + k / 2 + ((s == round % 4 && k % 3 == 0) ? 1 : 0)) % 4;
          c = held[b][rand_below(held[b].size())];
          case (rand_below(6))
            0, 1: inject(s, answer_for(c, 3'b000, 1'b1, 10'd1, 12'd8, 7'd0), 1'b0);
            2: inject(s, memory_header(3'(s), 4'(4 * s + k % 4), KIND_MWR, 0), 1'b0);
            3: begin
              free_index = rand_below(TAGS);
              while (model.busy[b][free_index]) free_index = rand_below(TAGS);
              inject(s, stray_answer(b, free_index, c.pred.target_domain), 1'b0);
            end
            4: inject(s, wrong_domain_answer(c), 1'b0);
            default: inject(s, local_read(s), 1'b1);
          endcase
        end
      end
      tick(rand_below(8));
    end
    drain();
    for (int b = 0; b < 4; b++) begin
      while (held[b].size() > 0) begin
        capture_t c;
        c = held[b].pop_front();
        has_tag[b][int'(c.decision[79:72])] = 1'b0;
        inject((b + 1) % 4, last_answer(c), 1'b0);
      end
    end
    drain();
    check_pool_full("after the bank bursts");
    early_reads();
    device_auto = 1'b1;
    capture_on = 1'b0;
    generate_on = 1'b1;
    w_mrd = 50;
    cross_percent = 80;
    tick(2000);
    drain();
    check_pool_full("end of bank cases");
  endtask

  // headers of the shared-read cases, by slice, and the outcome each must have
  localparam int OUT_PART = 0;
  localparam int OUT_LAST = 1;
  localparam int OUT_UNEXPECTED = 2;
  localparam int OUT_ANY = 3;
  logic [175:0] round_header [4][$];
  int           round_outcome [4][$];
  capture_t     round_got [4][$];

  function automatic logic [175:0] part_answer(capture_t request);
    return answer_for(request, 3'b000, 1'b1, 10'd1, 12'd8, 7'd0);
  endfunction

  function automatic void plan_round(int s, logic [175:0] header, int outcome);
    round_header[s].push_back(header);
    round_outcome[s].push_back(outcome);
  endfunction

  // Sends the planned headers of every slice back to back from one edge, so that the r-th header of
  // each slice is taken at the same edge. Headers of the first exact_rounds rounds must take exactly
  // LATENCY edges, and the slices together must lose lost_cycles cycles (-1: not checked).
  task automatic play_rounds(string name, int exact_rounds, int lost_cycles);
    capture_t got [4][$];
    capture_t found;
    int first;
    int lost;
    for (int s = 0; s < 4; s++) begin
      foreach (round_header[s][r]) inject(s, round_header[s][r], 1'b0);
    end
    first = 1 << 30;
    for (int s = 0; s < 4; s++) begin
      foreach (round_header[s][r]) begin
        await_decision(round_header[s][r], found);
        got[s].push_back(found);
        if (r == 0 && found.accept_edge < first) first = found.accept_edge;
      end
    end
    lost = 0;
    for (int s = 0; s < 4; s++) begin
      foreach (got[s][r]) begin
        capture_t c;
        int latency;
        logic [3:0] error_port;
        c = got[s][r];
        latency = c.load_edge - c.accept_edge;
        if (c.accept_edge != first + r)
          fail($sformatf("%s: header %0d of slice %0d taken at edge %0d, not %0d", name, r, s, c.accept_edge, first + r));
        if (r < exact_rounds && latency != LATENCY)
          fail($sformatf("%s: header %0d of slice %0d took %0d edges, its front held", name, r, s, latency));
        if (r == got[s].size() - 1) lost += latency - LATENCY;
        error_port = model.domain[c.header[166:164]].error_port;
        case (round_outcome[s][r])
          OUT_PART: if (c.pred.error != ERR_NONE || c.pred.frees)
            fail($sformatf("%s: part completion %0d of slice %0d not restored with its tag kept", name, r, s));
          OUT_LAST: if (c.pred.error != ERR_NONE || !c.pred.frees)
            fail($sformatf("%s: last completion %0d of slice %0d did not free its tag", name, r, s));
          OUT_UNEXPECTED: if (c.pred.error != ERR_UNEXPECTED || !c.decision[164] || c.decision[163:160] != error_port)
            fail($sformatf("%s: completion %0d of slice %0d not unexpected and poisoned to the error port", name, r, s));
          default: ;
        endcase
      end
    end
    if (lost_cycles >= 0 && lost != lost_cycles)
      fail($sformatf("%s: %0d cycles lost, not %0d", name, lost, lost_cycles));
    for (int s = 0; s < 4; s++) begin
      round_got[s] = got[s];
      round_header[s].delete();
      round_outcome[s].delete();
    end
  endtask

  // Two slices send completions of two tags of one bank in the same cycles. The next completion of
  // a tag from the same slice shares that tag's read while it is still due, and the other slice's
  // completion takes an edge of its own.
  task automatic shared_reads();
    capture_t first;
    capture_t second;
    int counts [4];
    for (int trial = 0; trial < 40; trial++) begin
      int variant;
      int place;
      int bank;
      int x;
      int y;
      variant = trial % 5;
      place = trial / 5;
      bank = place % 4;
      x = (bank + place / 4) % 4;
      y = (x + 1 + place % 3) % 4;
      cross_read(bank, 3'(trial), first);
      cross_read(bank, 3'(trial + 3), second);
      drain();
      case (variant)
        // split completions of both tags, then their last ones
        0: begin
          for (int r = 0; r < 2 + place % 3; r++) begin
            plan_round(x, part_answer(first), OUT_PART);
            plan_round(y, part_answer(second), OUT_PART);
          end
          plan_round(x, last_answer(first), OUT_LAST);
          plan_round(y, last_answer(second), OUT_LAST);
          play_rounds($sformatf("split completions of bank %0d on slices %0d and %0d", bank, x, y), 8, 0);
        end
        // the last completion shares, and a duplicate behind it on the same slice reads the clear bit
        1: begin
          plan_round(x, part_answer(first), OUT_PART);
          plan_round(y, part_answer(second), OUT_PART);
          plan_round(x, last_answer(first), OUT_LAST);
          plan_round(y, last_answer(second), OUT_LAST);
          plan_round(x, answer_for(first, 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), OUT_UNEXPECTED);
          plan_round(y, memory_header(3'(y), 4'(4 * y), KIND_MWR, 0), OUT_ANY);
          plan_round(y, last_answer(second), OUT_UNEXPECTED);
          play_rounds($sformatf("last sharer of bank %0d on slices %0d and %0d", bank, x, y), 4, 0);
        end
        // A first pair of the other tags keeps the early read from the last completions, so one of
        // them is granted and waits a cycle for its edge. Its duplicate cannot share a read that a
        // last completion has joined and is refused once, until that read has been made.
        2: begin
          plan_round(x, part_answer(second), OUT_PART);
          plan_round(y, part_answer(first), OUT_PART);
          plan_round(x, last_answer(first), OUT_LAST);
          plan_round(y, last_answer(second), OUT_LAST);
          plan_round(x, answer_for(first, 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), OUT_UNEXPECTED);
          plan_round(y, last_answer(second), OUT_UNEXPECTED);
          play_rounds($sformatf("duplicates behind booked last completions of bank %0d on slices %0d and %0d", bank, x, y),
                      2, 1);
        end
        // the next completion of each tag comes through the other slice
        3: begin
          plan_round(x, part_answer(first), OUT_PART);
          plan_round(y, part_answer(second), OUT_PART);
          plan_round(x, part_answer(second), OUT_PART);
          plan_round(y, part_answer(first), OUT_PART);
          play_rounds($sformatf("swapped completions of bank %0d on slices %0d and %0d", bank, x, y), 1, -1);
        end
        // the next completion of each tag comes with another domain's proxy ID
        default: begin
          plan_round(x, part_answer(first), OUT_PART);
          plan_round(y, part_answer(second), OUT_PART);
          plan_round(x, wrong_domain_answer(first), OUT_UNEXPECTED);
          plan_round(y, wrong_domain_answer(second), OUT_UNEXPECTED);
          play_rounds($sformatf("completions from another domain on bank %0d, slices %0d and %0d", bank, x, y), 1, -1);
        end
      endcase
      if (variant >= 3) begin
        plan_round(y, last_answer(first), OUT_LAST);
        plan_round(x, last_answer(second), OUT_LAST);
        play_rounds($sformatf("last completions of bank %0d after case %0d", bank, variant), 0, -1);
      end
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("shared-read case %0d: bank %0d free count %0d", variant, bank, counts[bank]));
    end
  endtask

  // Two tags of one bank that differ in bit 2 alone, read back to back through one slice while the
  // first one's read is still due. The second must take a read of its own and restore its own
  // request, since sharing that read would hand it the other tag's entry. A first round on other tags
  // keeps the early read off both. Two slices play such a pair at once, and the four start phases
  // move the arbiter's rotating order against the pairs. The six reads fit edges 1 to 6 of the
  // first round (one early read, then one a cycle), so no cycle is lost.
  task automatic neighbour_reads();
    capture_t reads [16];
    capture_t first;
    int counts [4];
    $display("reads of bit-2 neighbours: cycle %0d", cycle);
    for (int bank = 0; bank < 4; bank++) begin
      int low;
      int partner [16];
      int lead [2][$];
      logic [2:0] target;

      // sixteen reads into one domain take sixteen tags in a row
      cross_read(bank, 3'(bank + 1), first);
      target = first.pred.target_domain;
      reads[0] = first;
      for (int i = 1; i < 16; i++) cross_read_to(bank, target, reads[i]);
      drain();
      low = int'(reads[0].decision[79:72]);
      for (int i = 1; i < 16; i++)
        if (int'(reads[i].decision[79:72]) != (low + i) % TAGS)
          fail($sformatf("bank %0d: read %0d took tag %0d after %0d", bank, i, reads[i].decision[79:72], low));

      // pairs led by the tag with bit 2 clear, and by the tag with bit 2 set
      for (int i = 0; i < 16; i++) begin
        partner[i] = -1;
        for (int j = 0; j < 16; j++)
          if ((reads[i].decision[79:72] ^ 8'd4) == reads[j].decision[79:72]) partner[i] = j;
        if (partner[i] >= 0) lead[int'(reads[i].decision[74])].push_back(i);
      end
      if (lead[0].size() < 2 || lead[1].size() < 2)
        fail($sformatf("bank %0d: %0d and %0d pairs of tags differing in bit 2 alone", bank, lead[0].size(), lead[1].size()));

      for (int play = 0; play < 32; play++) begin
        int x;
        int y;
        int upper;
        int used [4];
        int order [4][3];
        int others [$];
        upper = play / 16;
        x = (play / 4) % 4;
        y = (x + 1) % 4;
        used = '{lead[upper][0], partner[lead[upper][0]], lead[upper][1], partner[lead[upper][1]]};
        for (int i = 0; i < 16; i++) begin
          bit taken;
          taken = 1'b0;
          foreach (used[k]) if (used[k] == i) taken = 1'b1;
          if (!taken) others.push_back(i);
        end
        order[x] = '{others[0], used[0], used[1]};
        order[y] = '{others[1], used[2], used[3]};
        for (int r = 0; r < 3; r++) begin
          plan_round(x, part_answer(reads[order[x][r]]), OUT_PART);
          plan_round(y, part_answer(reads[order[y][r]]), OUT_PART);
        end
        tick(play % 4);
        play_rounds($sformatf("tags %0d and %0d of bank %0d on slice %0d, %0d and %0d on slice %0d",
                              reads[used[0]].decision[79:72], reads[used[1]].decision[79:72], bank, x,
                              reads[used[2]].decision[79:72], reads[used[3]].decision[79:72], y), 2, 0);
        for (int r = 0; r < 3; r++) begin
          check_restored(round_got[x][r], reads[order[x][r]].header,
                         $sformatf("part completion of tag %0d of bank %0d through slice %0d",
                                   reads[order[x][r]].decision[79:72], bank, x), 1'b0);
          check_restored(round_got[y][r], reads[order[y][r]].header,
                         $sformatf("part completion of tag %0d of bank %0d through slice %0d",
                                   reads[order[y][r]].decision[79:72], bank, y), 1'b0);
        end
        drain();
      end

      for (int i = 0; i < 16; i++) inject((bank + i) % 4, last_answer(reads[i]), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("bit-2 neighbours of bank %0d: free count %0d", bank, counts[bank]));
    end
  endtask

  // ------------------------------------------------------------------
  // early bank reads

  // a cross-domain read of slice s into domain target; returns its decision
  task automatic cross_read_to(int s, logic [2:0] target, output capture_t found);
    item_t item;
    for (int tries = 0; tries < 256; tries++) begin
      item = cross_item(s);
      if (model.predict(item.header, s, '0, 1'b1).target_domain == target) break;
    end
    if (model.predict(item.header, s, '0, 1'b1).target_domain != target)
      fail($sformatf("no cross-domain read of slice %0d into domain %0d", s, target));
    inject(s, item.header, 1'b1);
    await_decision(item.header, found);
  endtask

  // Two held reads of bank b into one domain whose tags share a bank word, the even tag first.
  task automatic hold_word(int b, output capture_t even, output capture_t odd);
    capture_t first;
    capture_t second;
    logic [2:0] target;
    cross_read(b, 3'(b + 1), first);
    target = first.pred.target_domain;
    cross_read_to(b, target, second);
    if (first.decision[72]) begin
      inject((b + 1) % 4, last_answer(first), 1'b0);
      first = second;
      cross_read_to(b, target, second);
    end
    if (second.decision[79:72] != (first.decision[79:72] | 8'd1))
      fail($sformatf("bank %0d: reads took tags %0d and %0d, not one word", b, first.decision[79:72], second.decision[79:72]));
    even = first;
    odd = second;
  endtask

  function automatic logic [175:0] filler(int s);
    return memory_header(3'(s), 4'(4 * s + 1), KIND_MWR, 0);
  endfunction

  // Completions that the early read can serve: a bank reads one stage-0 request at an edge that
  // nothing else uses, and the read serves the header that enters stage 1 at that edge with the same
  // owner, index and domain. Each case is played from one edge, and where the early read and the
  // read window cover every request, no front may hold and every header must take exactly eight
  // edges.
  task automatic early_reads();
    capture_t c [4];
    capture_t even;
    capture_t odd;
    logic [175:0] header;
    int counts [4];
    int restored;
    int unexpected;

    // three completions for three tags of one bank in one cycle, then four
    $display("early reads, three and four in one cycle: cycle %0d", cycle);
    for (int trial = 0; trial < 8; trial++) begin
      int bank;
      int skip;
      int k;
      bank = trial % 4;
      skip = (bank + 1 + trial / 4) % 4;
      for (int i = 0; i < 4; i++) cross_read(bank, 3'(trial + 2 * i), c[i]);
      drain();
      k = 0;
      for (int s = 0; s < 4; s++) begin
        if (trial < 4 && s == skip) continue;
        plan_round(s, (trial % 2 == 0) ? last_answer(c[k]) : part_answer(c[k]), (trial % 2 == 0) ? OUT_LAST : OUT_PART);
        k++;
      end
      if (trial < 4) play_rounds($sformatf("three completions for bank %0d in one cycle", bank), 1, 0);
      else play_rounds($sformatf("four completions for bank %0d in one cycle", bank), 0, 0);
      for (int i = 0; i < 4; i++) if (trial % 2 == 1 || i >= k) inject(i, last_answer(c[i]), 1'b0);
      drain();
    end

    // A completion read early sits in stage 1 while three completions for the same bank wait in the
    // west port registers. A stage-1 request that was served early does not hold the next edge, so one
    // of the three is read early and the other two take edges of their window, and no front holds.
    $display("early reads, three behind a served one: cycle %0d", cycle);
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int served;
      int k;
      bank = trial % 4;
      served = (bank + trial / 4) % 4;
      for (int i = 0; i < 4; i++) cross_read(bank, 3'(trial + 3 * i), c[i]);
      drain();
      k = 1;
      for (int s = 0; s < 4; s++) begin
        if (s == served) begin
          plan_round(s, part_answer(c[0]), OUT_PART);
          plan_round(s, filler(s), OUT_ANY);
        end else begin
          plan_round(s, filler(s), OUT_ANY);
          plan_round(s, part_answer(c[k]), OUT_PART);
          k++;
        end
      end
      play_rounds($sformatf("three completions for bank %0d behind one of slice %0d read early", bank, served), 2, 0);
      for (int i = 0; i < 4; i++) inject(i, last_answer(c[i]), 1'b0);
      drain();
    end

    // two completions for one bank in one cycle and two more in the next
    $display("early reads, two and two: cycle %0d", cycle);
    for (int trial = 0; trial < 8; trial++) begin
      int bank;
      int x;
      bank = (trial + 2) % 4;
      x = trial % 4;
      for (int i = 0; i < 4; i++) cross_read(bank, 3'(3 * trial + i), c[i]);
      drain();
      for (int i = 0; i < 4; i++) begin
        if (i >= 2) plan_round((x + i) % 4, filler((x + i) % 4), OUT_ANY);
        plan_round((x + i) % 4, (trial < 4) ? last_answer(c[i]) : part_answer(c[i]), (trial < 4) ? OUT_LAST : OUT_PART);
      end
      play_rounds($sformatf("two and two completions for bank %0d", bank), 2, 0);
      if (trial >= 4) for (int i = 0; i < 4; i++) inject(i, last_answer(c[i]), 1'b0);
      drain();
    end

    // early reads that serve nothing: headers that look like completions by their raw bits but
    // are not proxy completions, and proxy completions whose tag, domain or owner field was
    // corrected; a live tag that the raw bits name must keep its valid bit
    $display("early reads, reads that serve nothing: cycle %0d", cycle);
    for (int trial = 0; trial < 20; trial++) begin
      int bank;
      int x;
      int y;
      logic [31:0] dw2;
      bank = trial % 4;
      x = (bank + 1 + trial / 4) % 4;
      y = (x + 1 + trial % 3) % 4;
      hold_word(bank, even, odd);
      drain();
      case (trial / 4)
        0, 1: begin
          header = last_answer(even);
          dw2 = header[63:32];
          if (trial / 4 == 0) dw2[18] = 1'b1;
          else dw2[23:19] = dw2[23:19] + 5'd1;
          header = seal_header({header[166:64], dw2, header[31:0]});
          if (model.predict(header, x, '0, 1'b1).snap.proxy) fail("early read case: the header is a proxy completion");
          plan_round(x, header, OUT_ANY);
          plan_round(y, filler(y), OUT_ANY);
          plan_round(y, last_answer(even), OUT_LAST);
        end
        default: begin
          // raw tag of the odd neighbour, raw domain one off, raw owner one off
          header = last_answer(even);
          header[(trial / 4 == 2) ? 40 : ((trial / 4 == 3) ? 164 : 48)] ^= 1'b1;
          plan_round(x, header, OUT_LAST);
          plan_round(y, filler(y), OUT_ANY);
          plan_round(y, last_answer(odd), OUT_LAST);
        end
      endcase
      play_rounds($sformatf("early read of bank %0d that serves nothing, case %0d", bank, trial / 4), 2, 0);
      if (trial / 4 <= 1) inject(y, last_answer(odd), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("early read case %0d: bank %0d free count %0d", trial / 4, bank, counts[bank]));
    end

    // a last completion read early, and a duplicate through another slice 0 to 3 cycles later
    $display("early reads, duplicates: cycle %0d", cycle);
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int gap;
      int x;
      int y;
      bank = trial % 4;
      gap = trial / 4;
      x = (bank + gap) % 4;
      y = (x + 1 + trial % 3) % 4;
      cross_read(bank, 3'(trial), c[0]);
      drain();
      restored = model.restored;
      unexpected = model.unexpected;
      plan_round(x, last_answer(c[0]), (gap == 0) ? OUT_ANY : OUT_LAST);
      for (int k = 0; k < gap; k++) plan_round(y, filler(y), OUT_ANY);
      plan_round(y, answer_for(c[0], 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), (gap == 0) ? OUT_ANY : OUT_UNEXPECTED);
      play_rounds($sformatf("early last completion of bank %0d and a duplicate %0d cycles later", bank, gap), gap + 1, 0);
      if (model.restored - restored != 1 || model.unexpected - unexpected != 1)
        fail($sformatf("early last completion of bank %0d and a duplicate %0d cycles later: %0d restored, %0d unexpected",
                       bank, gap, model.restored - restored, model.unexpected - unexpected));
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("early duplicate case: bank %0d free count %0d", bank, counts[bank]));
    end

    // A completion of the even tag of a word while the owner writes the odd tag: the early read may
    // not take the edge at which the write lands, which would read the word as it changes.
    $display("early reads, writes: cycle %0d", cycle);
    for (int trial = 0; trial < 14; trial++) begin
      capture_t request;
      capture_t got;
      item_t item;
      int bank;
      int shift;
      int start;
      bank = trial % 2;
      shift = trial / 2 - 3;
      cross_read(bank, 3'(trial), even);
      if (even.decision[72]) begin
        inject((bank + 1) % 4, last_answer(even), 1'b0);
        cross_read(bank, 3'(trial + 1), even);
      end
      drain();
      item = cross_item(bank);
      header = last_answer(even);
      // the read is taken at edge r and its write lands at r + 8; the completion asks early one
      // edge after it is taken
      start = cycle;
      while (cycle <= start + 8 + shift) begin
        if (cycle == start + 1) inject(bank, item.header, 1'b1);
        if (cycle == start + 8 + shift) inject(2 + bank, header, 1'b0);
        tick();
      end
      await_decision(item.header, request);
      await_decision(header, got);
      if (request.decision[79:73] != even.decision[79:73])
        fail($sformatf("bank %0d: read after tag %0d took tag %0d, not the odd half of its word", bank, even.decision[79:72],
                       request.decision[79:72]));
      if (got.accept_edge + 1 - request.load_edge != shift)
        fail($sformatf("early read next to a write: completion asked %0d edges from the write, not %0d",
                       got.accept_edge + 1 - request.load_edge, shift));
      if (!got.pred.frees || got.load_edge - got.accept_edge != LATENCY)
        fail($sformatf("early read %0d edges from a write of its word: restored %b in %0d edges", shift, got.pred.frees,
                       got.load_edge - got.accept_edge));
      inject(3 - bank, last_answer(request), 1'b0);
      drain();
    end

    // split completions of one read through one slice, each read early, then a duplicate of the last
    $display("early reads, split completions: cycle %0d", cycle);
    for (int bank = 0; bank < 4; bank++) begin
      int x;
      x = (bank + 2) % 4;
      cross_read(bank, 3'(bank + 4), c[0]);
      drain();
      for (int r = 0; r < 3; r++) plan_round(x, part_answer(c[0]), OUT_PART);
      plan_round(x, last_answer(c[0]), OUT_LAST);
      plan_round(x, answer_for(c[0], 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), OUT_UNEXPECTED);
      play_rounds($sformatf("split completions of bank %0d through slice %0d", bank, x), 5, 0);
      drain();
    end
    check_pool_full("after the early read cases");
  endtask

  // ------------------------------------------------------------------
  // read window

  capture_t     fill_reads [6];
  int           fill_bank = -1;

  // six held reads of bank b whose completions fill the bank's edges ahead of a case
  task automatic hold_fills(int b);
    if (fill_bank == b) return;
    if (fill_bank >= 0) release_fills();
    for (int i = 0; i < 6; i++) cross_read(b, 3'(b + 1 + i), fill_reads[i]);
    drain();
    fill_bank = b;
  endtask

  task automatic release_fills();
    if (fill_bank < 0) return;
    for (int i = 0; i < 6; i++) inject(i % 4, last_answer(fill_reads[i]), 1'b0);
    drain();
    fill_bank = -1;
  endtask

  function automatic void pad_rounds(int s, int rounds);
    while (round_header[s].size() < rounds) plan_round(s, filler(s), OUT_ANY);
  endfunction

  // Part completions of the held fills that take the bank's edges ahead of a completion that slice
  // x sends next, so that the bank reads it at its edge depth (1 to 5) with no front held. The bank
  // is idle before the first round, whose first completion is read early. Depth 1 to 4 puts that
  // many fills in one round, and depth 5 puts two in one round and four in the next. Returns the
  // round of the completion, with the fills from round base on.
  function automatic int plan_fill(int x, int depth, int base);
    int rounds;
    int used;
    used = 0;
    rounds = base + ((depth == 5) ? 2 : 1);
    for (int r = base; r < rounds; r++) begin
      int count;
      count = (depth == 5) ? ((r == base) ? 2 : 4) : depth;
      for (int k = 0; k < count; k++) begin
        int s;
        s = (count == 4) ? (x + k) % 4 : (x + 1 + k) % 4;
        pad_rounds(s, r);
        plan_round(s, part_answer(fill_reads[used]), OUT_PART);
        used++;
      end
    end
    for (int s = 0; s < 4; s++) pad_rounds(s, rounds);
    return rounds;
  endfunction

  // Headers taken at the edges of the plan's rounds, and whether exactly one of two last
  // completions of one tag restored and freed while the other came out unexpected and poisoned.
  function automatic bit one_restored(capture_t first, capture_t second);
    logic [3:0] error_port;
    capture_t restored;
    capture_t other;
    error_port = model.domain[first.header[166:164]].error_port;
    if (first.pred.frees == second.pred.frees) return 1'b0;
    restored = first.pred.frees ? first : second;
    other = first.pred.frees ? second : first;
    return restored.pred.error == ERR_NONE && other.pred.error == ERR_UNEXPECTED && other.decision[164]
           && other.decision[163:160] == error_port;
  endfunction

  // As many reads for one bank as the rounds leave edges for lose nothing, and each read beyond
  // them holds a front. The first round's completions ask early while the bank is idle, so one of
  // them is read at edge 1. Two rounds then have edges 1 to 6 of the first one: three and three fit,
  // four and three or three and four lose a cycle, and four and four lose three (the last two
  // requests of the second round are refused, and one of them again in the next cycle). Three and
  // three whose first round carries a corrected bit lose one, since an early read serves only a
  // header that needed no correction.
  task automatic window_fill();
    int counts [4];
    $display("read window, rounds that fill it: cycle %0d", cycle);
    for (int trial = 0; trial < 20; trial++) begin
      int bank;
      int variant;
      int first_count;
      int second_count;
      int lost;
      int used;
      capture_t c [8];
      bank = trial % 4;
      variant = trial / 4;
      first_count = (variant == 1 || variant == 4) ? 4 : 3;
      second_count = (variant == 2 || variant == 4) ? 4 : 3;
      case (variant)
        0: lost = 0;
        4: lost = 3;
        default: lost = 1;
      endcase
      for (int i = 0; i < first_count + second_count; i++) cross_read(bank, 3'(trial + i), c[i]);
      drain();
      used = 0;
      for (int k = 0; k < first_count; k++) begin
        logic [175:0] header;
        header = part_answer(c[used]);
        if (variant == 3) header[5] = ~header[5];
        plan_round((bank + 1 + k) % 4, header, OUT_PART);
        used++;
      end
      for (int s = 0; s < 4; s++) pad_rounds(s, 1);
      for (int k = 0; k < second_count; k++) begin
        plan_round((bank + 2 + k) % 4, part_answer(c[used]), OUT_PART);
        used++;
      end
      tick(trial % 3);
      play_rounds($sformatf("%0d and %0d completions for bank %0d%s", first_count, second_count, bank,
                            (variant == 3) ? ", first round corrected" : ""), (lost == 0) ? 2 : 1, lost);
      for (int i = 0; i < first_count + second_count; i++) inject(i % 4, last_answer(c[i]), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("read window fill: bank %0d free count %0d", bank, counts[bank]));
    end
  endtask

  // A last completion L and a duplicate D of the same tag, 0 to 5 cycles apart, through one slice or
  // two. The first read of the tag restores and frees, the other is unexpected. Alone, L is read
  // early and D finds the bit clear without a hold. Behind four fills, L is booked at its edge 4
  // (five edges after the fills' round). On L's slice D is refused while L's read is due, which
  // costs two cycles for D taken one cycle after L, one for two cycles and none from three. On
  // another slice D is not ordered against L and is granted an edge of its own at once, after L's
  // edge for D taken one cycle or more after L, and in the arbiter's order when both come in one
  // cycle, so that either of the two may restore.
  task automatic duplicate_distances();
    capture_t request;
    int counts [4];
    $display("read window, duplicate last completions: cycle %0d", cycle);
    for (int busy = 0; busy < 2; busy++) begin
      for (int gap = 0; gap <= 5; gap++) begin
        for (int two = 0; two < 2; two++) begin
          int bank;
          int x;
          int y;
          int start;
          int lost;
          int restored;
          int unexpected;
          if (gap == 0 && two == 0) continue;
          bank = (gap + 2 * two + busy) % 4;
          x = (bank + 1 + gap) % 4;
          y = two ? (x + 1 + gap % 3) % 4 : x;
          if (busy) hold_fills(bank);
          cross_read(bank, 3'(gap + 3 * two), request);
          drain();
          restored = model.restored;
          unexpected = model.unexpected;
          start = busy ? plan_fill(x, 4, 0) : 0;
          pad_rounds(x, start);
          plan_round(x, last_answer(request), (gap == 0) ? OUT_ANY : OUT_LAST);
          pad_rounds(y, start + gap);
          plan_round(y, answer_for(request, 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), (gap == 0) ? OUT_ANY : OUT_UNEXPECTED);
          lost = (busy && !two && gap <= 2) ? 3 - gap : 0;
          play_rounds($sformatf("last completion of bank %0d and a duplicate %0d cycles later, %s, %s", bank, gap,
                                two ? "two slices" : "one slice", busy ? "booked behind four fills" : "alone"),
                      start + 1, lost);
          if (!one_restored(round_got[x][start], round_got[y][start + gap]))
            fail($sformatf("last completion of bank %0d and a duplicate %0d cycles later: not exactly one restored and the other unexpected",
                           bank, gap));
          if (model.restored - restored != 1 || model.unexpected - unexpected != 1)
            fail($sformatf("last completion of bank %0d and a duplicate %0d cycles later: %0d restored, %0d unexpected",
                           bank, gap, model.restored - restored, model.unexpected - unexpected));
          drain();
          read_free_counts(counts);
          if (counts[bank] != TAGS - (busy ? 6 : 0))
            fail($sformatf("duplicate %0d cycles behind a last completion: bank %0d free count %0d", gap, bank, counts[bank]));
        end
      end
    end
    release_fills();
  endtask

  // Split completions N, P2 to P5 of one read through slice x, with N read at its edge 1 to 5.
  // While N's read is due (granted last cycle, booked two or one edges ahead, or at the edge of the
  // cycle) each later part shares it, so no front holds. Then the last completion and a duplicate.
  //
  // Then S5 cases: N, j parts, the last completion L and a duplicate D. L joins N's read in each
  // state that N's read passes through, and D may not share it: D is refused until N's read has
  // been made, which costs one cycle with N at edge 4 and D right behind L, and two or one with N at
  // edge 5 and no part or one part before L.
  task automatic shared_slots();
    capture_t request;
    int counts [4];
    int unexpected;
    int s5_depth [10];
    int s5_parts [10];
    int s5_lost [10];
    s5_depth = '{1, 2, 3, 4, 4, 4, 5, 5, 5, 5};
    s5_parts = '{0, 0, 0, 0, 1, 2, 0, 1, 2, 3};
    s5_lost = '{0, 0, 0, 1, 0, 0, 2, 1, 0, 0};
    $display("read window, shared reads at every edge: cycle %0d", cycle);
    for (int trial = 0; trial < 20; trial++) begin
      int bank;
      int x;
      int depth;
      int parts;
      int lost;
      int start;
      int restored;
      bank = trial % 4;
      x = (bank + 1 + trial / 4) % 4;
      if (trial < 10) begin
        depth = 1 + trial % 5;
        parts = 4;
        lost = 0;
      end else begin
        depth = s5_depth[trial - 10];
        parts = s5_parts[trial - 10];
        lost = s5_lost[trial - 10];
      end
      hold_fills(bank);
      cross_read(bank, 3'(trial), request);
      drain();
      restored = model.restored;
      unexpected = model.unexpected;
      start = plan_fill(x, depth, 0);
      plan_round(x, part_answer(request), OUT_PART);
      for (int k = 0; k < parts; k++) plan_round(x, part_answer(request), OUT_PART);
      plan_round(x, last_answer(request), OUT_LAST);
      plan_round(x, answer_for(request, 3'b000, 1'b0, 10'd0, 12'd4, 7'd0), OUT_UNEXPECTED);
      play_rounds($sformatf("split completions of bank %0d on slice %0d read at edge %0d, %0d parts before the last",
                            bank, x, depth, parts), (lost == 0) ? start + parts + 3 : start + parts + 2, lost);
      for (int r = start; r <= start + parts + 1; r++)
        check_restored(round_got[x][r], request.header,
                       $sformatf("completion %0d of tag %0d read at edge %0d", r - start, request.decision[79:72], depth),
                       r == start + parts + 1);
      if (model.restored - restored != 1 || model.unexpected - unexpected != 1)
        fail($sformatf("shared read at edge %0d: %0d last completions restored and %0d unexpected", depth,
                       model.restored - restored, model.unexpected - unexpected));
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS - 6) fail($sformatf("shared read at edge %0d: bank %0d free count %0d", depth, bank, counts[bank]));
    end
    release_fills();
  endtask

  // A part completion P that shares a read granted in the cycle before needs no edge, but counts in
  // the rank of the requests behind it. Slice x's N is read at its edge 3, so N waits for its edge
  // in the cycle in which x's next part P shares it and two or three other slices ask for the bank.
  // Each of them counts four usable edges against one waiting read plus its rank. Two fit wherever P
  // stands in the arbiter's rotating order. Of three, the last in the order has rank 3 when P is
  // ahead of it and is refused once, so the round loses one cycle, or none when P is last; P itself
  // is never held.
  task automatic sharer_rank();
    capture_t request;
    int counts [4];
    int held_rounds;
    $display("read window, a sharer beside other requests: cycle %0d", cycle);
    held_rounds = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int x;
      int start;
      int others;
      int lost;
      bank = trial % 4;
      x = (bank + trial / 4) % 4;
      others = (trial < 8) ? 2 : 3;
      hold_fills(bank);
      cross_read(bank, 3'(trial), request);
      drain();
      start = plan_fill(x, 3, 0);
      plan_round(x, part_answer(request), OUT_PART);
      plan_round(x, part_answer(request), OUT_PART);
      for (int k = 1; k <= others; k++) begin
        pad_rounds((x + k) % 4, start + 1);
        plan_round((x + k) % 4, part_answer(fill_reads[2 + k]), OUT_PART);
      end
      tick(trial % 4);
      play_rounds($sformatf("sharer on slice %0d beside %0d requests for bank %0d", x, others, bank),
                  (others == 2) ? start + 2 : start + 1, (others == 2) ? 0 : -1);
      lost = 0;
      for (int s = 0; s < 4; s++) begin
        capture_t last;
        last = round_got[s][round_got[s].size() - 1];
        lost += last.load_edge - last.accept_edge - LATENCY;
      end
      if (round_got[x][start + 1].load_edge - round_got[x][start + 1].accept_edge != LATENCY)
        fail($sformatf("sharer on slice %0d beside %0d requests for bank %0d: the sharer was held", x, others, bank));
      if (lost > 1) fail($sformatf("sharer on slice %0d beside %0d requests for bank %0d: %0d cycles lost, not 0 or 1", x, others,
                                   bank, lost));
      held_rounds += lost;
      inject(x, last_answer(request), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS - 6) fail($sformatf("sharer beside other requests: bank %0d free count %0d", bank, counts[bank]));
    end
    $display("sharer beside three requests: %0d of 8 rounds lost a cycle", held_rounds);
    release_fills();
  endtask

  // S1: slice 0 takes a completion C for the even tag of a word of bank 2 at edge t, and slice 2
  // allocates the odd tag of the word in cycle t - 1, so its write lands at t + 5, the last edge of
  // C's window. Two completions for bank 2 at t - 2 and four at t - 1 take edges t - 1 to t + 4. C
  // counts three usable edges against three reads still waiting, is refused once, and its read is
  // booked at t + 6, after the write. C must restore its own requester exactly.
  task automatic write_at_window_end();
    capture_t even;
    capture_t odd;
    capture_t got;
    item_t item;
    logic [175:0] header;
    int counts [4];
    $display("read window, a write at the last edge: cycle %0d", cycle);
    for (int trial = 0; trial < 4; trial++) begin
      hold_fills(2);
      cross_read(2, 3'(trial + 1), even);
      if (even.decision[72]) begin
        inject(1, last_answer(even), 1'b0);
        cross_read(2, 3'(trial + 1), even);
      end
      drain();
      item = cross_item(2);
      plan_round(2, item.header, OUT_ANY);
      for (int s = 0; s < 4; s++) pad_rounds(s, 1);
      plan_round(1, part_answer(fill_reads[0]), OUT_PART);
      plan_round(3, part_answer(fill_reads[1]), OUT_PART);
      for (int s = 0; s < 4; s++) pad_rounds(s, 2);
      for (int s = 0; s < 4; s++) plan_round(s, part_answer(fill_reads[2 + s]), OUT_PART);
      plan_round(0, last_answer(even), OUT_LAST);
      tick(trial);
      play_rounds($sformatf("tag %0d of bank 2 read next to the write of tag %0d", even.decision[79:72],
                            even.decision[79:72] + 1), 3, 1);
      odd = round_got[2][0];
      if (odd.decision[79:72] != (even.decision[79:72] | 8'd1))
        fail($sformatf("write at the window's end: slice 2 allocated tag %0d after tag %0d, not the odd half of its word",
                       odd.decision[79:72], even.decision[79:72]));
      check_restored(round_got[0][3], even.header, $sformatf("tag %0d read next to a write of its word", even.decision[79:72]));
      header = last_answer(odd);
      inject(3, header, 1'b0);
      await_decision(header, got);
      check_restored(got, item.header, $sformatf("tag %0d written next to a read of its word", odd.decision[79:72]));
      drain();
      read_free_counts(counts);
      if (counts[2] != TAGS - 6) fail($sformatf("write at the window's end: bank 2 free count %0d", counts[2]));
    end
    release_fills();
  endtask

  // S3: an ID-routed completion whose function number names the bank waits in a west port register
  // beside three proxy completions for that bank, and three more follow. The ID-routed one has a
  // requester bus that is no domain's proxy bus, so it may not ask early, and the early edge goes
  // to a proxy completion: three and three then fit with no front held. The trials move the
  // ID-routed header over the slices and the start against the early read's rotating order.
  task automatic id_routed_early();
    capture_t c [6];
    int counts [4];
    $display("read window, an ID-routed completion beside proxy completions: cycle %0d", cycle);
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int lone;
      int used;
      logic [2:0] d;
      logic [31:0] dw2;
      bank = trial % 4;
      lone = (trial / 4 + trial) % 4;
      for (int i = 0; i < 6; i++) cross_read(bank, 3'(trial + i), c[i]);
      drain();
      d = 3'(lone + 4 * (trial % 2));
      if (!plan_domain[d].enable) d = 3'(lone);
      dw2 = {8'(plan_domain[d].bus_base + 8'(rand_below(24))), 5'(rand_below(32)), 1'b0, 2'(bank),
             c[trial % 6].decision[79:72], 1'b0, 7'd0};
      plan_round(lone, make_header(d, 4'(4 * lone), make_dw0(3'b010, 5'b01010, 1'b0, 1'b0, 1'b0, 10'd1),
                                   {16'(rand64()), 3'b000, 1'b0, 12'd4}, dw2, rand32()), OUT_ANY);
      used = 0;
      for (int k = 1; k < 4; k++) begin
        plan_round((lone + k) % 4, part_answer(c[used]), OUT_PART);
        used++;
      end
      for (int k = 1; k < 4; k++) begin
        plan_round((lone + k) % 4, part_answer(c[used]), OUT_PART);
        used++;
      end
      tick(trial % 4);
      play_rounds($sformatf("ID-routed completion on slice %0d beside three and three for bank %0d", lone, bank), 2, 0);
      for (int i = 0; i < 6; i++) inject(i % 4, last_answer(c[i]), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("ID-routed early case: bank %0d free count %0d", bank, counts[bank]));
    end
  endtask

  // A completion C that enters an empty stage 1 and is refused in its first cycle there. Slice x
  // sends a part completion in the first round, nothing in the second and C in the third, while
  // the other three slices send two rounds of part completions for the same bank. One request of
  // the second round is refused. It goes first in the third cycle and takes the last usable edge,
  // so C is refused once and takes nine edges. C must still be restored from its own read.
  task automatic refused_after_gap();
    capture_t reads [8];
    capture_t got [8];
    logic [175:0] headers [8];
    int counts [4];
    $display("read window, a refused completion behind an empty stage 1: cycle %0d", cycle);
    release_fills();
    for (int x = 0; x < 4; x++) begin
      int bank;
      int first;
      int held_second;
      bank = (x + 1) % 4;
      for (int i = 0; i < 8; i++) cross_read(bank, 3'(bank + 1 + i), reads[i]);
      drain();
      foreach (headers[i]) headers[i] = part_answer(reads[i]);
      for (int k = 0; k < 4; k++) inject((x + k) % 4, headers[k], 1'b0);
      for (int k = 0; k < 3; k++) inject((x + 1 + k) % 4, headers[4 + k], 1'b0);
      tick(2);
      inject(x, headers[7], 1'b0);
      foreach (headers[i]) await_decision(headers[i], got[i]);

      first = got[0].accept_edge;
      held_second = 0;
      foreach (got[i]) begin
        int round;
        int latency;
        round = (i < 4) ? 0 : ((i < 7) ? 1 : 2);
        latency = got[i].load_edge - got[i].accept_edge;
        if (got[i].accept_edge != first + round)
          fail($sformatf("refused after a gap on slice %0d: completion %0d taken at edge %0d, not %0d", x, i,
                         got[i].accept_edge, first + round));
        if (got[i].pred.error != ERR_NONE || got[i].pred.frees || got[i].decision[164])
          fail($sformatf("refused after a gap on slice %0d: part completion %0d not restored with its tag kept", x, i));
        check_restored(got[i], reads[i].header, $sformatf("refused after a gap on slice %0d, completion %0d", x, i), 1'b0);
        if (round == 1 && latency == LATENCY + 1) held_second++;
        else if (latency != ((round == 2) ? LATENCY + 1 : LATENCY))
          fail($sformatf("refused after a gap on slice %0d: completion %0d of round %0d took %0d edges", x, i, round,
                         latency));
      end
      if (held_second != 1)
        fail($sformatf("refused after a gap on slice %0d: %0d requests of the second round held, not 1", x, held_second));

      for (int i = 0; i < 8; i++) inject(i % 4, last_answer(reads[i]), 1'b0);
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS) fail($sformatf("refused after a gap: bank %0d free count %0d", bank, counts[bank]));
    end
  endtask

  task automatic read_window_cases();
    window_fill();
    duplicate_distances();
    shared_slots();
    sharer_rank();
    write_at_window_end();
    id_routed_early();
    refused_after_gap();
  endtask

  // The read window's bank cases run as a test of their own, which keeps each test's code small
  // enough for the simulator's build.
  task automatic run_window();
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;
    read_window_cases();
    device_auto = 1'b1;
    capture_on = 1'b0;
    generate_on = 1'b1;
    w_mrd = 50;
    cross_percent = 80;
    tick(2000);
    drain();
    check_pool_full("end of read window cases");
  endtask

  // S4: the last completion of a tag read at its edge 1 to 5 (behind fills), with the first flush
  // step of that tag taken at edge A so that the read lands one edge before A to three after it. A
  // read at A + 1 or earlier hits, restores and frees the tag, and its free cancels the flush (the
  // second step at A + 8 answers CANCELLED). A read at A + 2 or later finds the bit cleared by the
  // first step, is unexpected, and the second step frees the tag.
  int window_flush_id = -1;

  task automatic flush_read_window();
    bit seen [int];
    $display("flush against reads at every edge of the window: cycle %0d", cycle);
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd7);
    for (int trial = 0; trial < 25; trial++) begin
      capture_t request;
      capture_t got;
      logic [7:0] status;
      logic [63:0] data;
      int counts [4];
      int bank;
      int x;
      int depth;
      int distance;
      int start;
      int tag;
      int flush_plan;
      int flush_edge;
      int read_edge;
      depth = 1 + trial / 5;
      distance = trial % 5 - 1;
      bank = trial % 4;
      x = (bank + 1 + trial / 4) % 4;
      hold_fills(bank);
      cross_read(bank, 3'(trial), request);
      drain();
      tag = int'(request.decision[79:72]);
      // two rounds of writes ahead, so that the first step can come before the completion
      for (int s = 0; s < 4; s++) pad_rounds(s, 2);
      start = plan_fill(x, depth, 2);
      plan_round(x, last_answer(request), OUT_ANY);
      // the first round is taken at the next edge
      flush_plan = cycle + 1 + start + depth - distance;
      window_flush_id = -1;
      fork
        begin
          while (cycle < flush_plan - 1) tick();
          window_flush_id = mgmt_post(command(OP_FLUSH, bank, 0, tag, 0), '0, 1);
        end
      join_none
      play_rounds($sformatf("last completion of tag %0d of bank %0d read at its edge %0d against a flush", tag, bank, depth),
                  start + 1, 0);
      while (window_flush_id < 0 || mgmt_completed <= window_flush_id) tick();
      if (mgmt_status_log[window_flush_id] != ST_OK) fail("flush against a booked read: first step refused");
      flush_edge = rx_first_edge;
      got = round_got[x][start];
      read_edge = got.accept_edge + depth;
      seen[10 * depth + read_edge - flush_edge] = 1'b1;
      while (cycle < flush_edge + 8) tick();
      mgmt(command(OP_FLUSH, bank, 0, tag, 0), '0, 1, status, data);
      if (got.pred.frees != (read_edge <= flush_edge + 1))
        fail($sformatf("tag %0d read at edge %0d of its completion, %0d edges from the first flush step: restored %b",
                       tag, depth, read_edge - flush_edge, got.pred.frees));
      if (status != ((read_edge <= flush_edge + 1) ? ST_CANCELLED : ST_OK))
        fail($sformatf("tag %0d read at edge %0d of its completion, %0d edges from the first flush step: second step answered %0d",
                       tag, depth, read_edge - flush_edge, status));
      if (got.pred.frees) check_restored(got, request.header, "last completion read before a flush step");
      drain();
      read_free_counts(counts);
      if (counts[bank] != TAGS - 6) fail($sformatf("flush against a booked read: bank %0d free count %0d", bank, counts[bank]));
    end
    release_fills();
    for (int depth = 1; depth <= 5; depth++) begin
      for (int distance = -1; distance <= 3; distance++)
        if (!seen.exists(10 * depth + distance))
          fail($sformatf("flush against a booked read: no read at edge %0d of its completion %0d edges from the first step",
                         depth, distance));
    end
    $display("flush against reads at every edge of the window: %0d placements", seen.size());
  endtask

  // A reset while every bank has reads booked and refused requests waiting (first point), or about
  // when the bank writes of cross-domain reads pass the band's write registers (second point). Headers
  // offered in the first cycle after the reset are taken then, nothing from before the reset comes
  // out, every tag is free after the quiet time, and a completion for any index of any owner in the
  // domains of those reads is unexpected.
  task automatic reset_burst();
    $display("reset among booked reads: cycle %0d", cycle);
    for (int point = 0; point < 2; point++) begin
      logic [175:0] late [$];
      logic [2:0] targets [4];
      int restored;
      program_tables();
      while (cycle < quiet_max_edge + 2) tick();
      capture_on = 1'b1;
      device_auto = 1'b0;
      for (int s = 0; s < 4; s++) issue_reads(s, 8);
      for (int s = 0; s < 4; s++) collect_reads(s);
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 6; r++) begin
          if (r == 4) begin
            item_t item;
            item = cross_item(s);
            targets[s] = model.predict(item.header, s, '0, 1'b1).target_domain;
            inject(s, item.header, 1'b1);
          end else begin
            int b;
            b = (r / 2 + 1) % 4;
            inject(s, part_answer(held[b][(r % 2) * 4 + s]), 1'b0);
          end
        end
      end
      for (int b = 0; b < 4; b++) foreach (held[b][i]) late.push_back(last_answer(held[b][i]));
      tick((point == 0) ? 3 : 12);
      want_reset = 1'b1;
      tick(4);
      want_reset = 1'b0;
      for (int s = 0; s < 4; s++) inject(s, memory_header(3'(s), 4'(4 * s), KIND_MWR, 0), 1'b0);
      while (in_reset) tick();
      tick(1);
      for (int s = 0; s < 4; s++) begin
        if (model.inflight[s].size() == 0 || model.inflight[s][0].accept_edge != release_edge + 1)
          fail($sformatf("slice %0d: header offered in the first cycle after a reset among booked reads not taken then", s));
        held[s].delete();
        for (int i = 0; i < TAGS; i++) has_tag[s][i] = 1'b0;
      end
      drain();
      check_pool_full("right after a reset among booked reads");
      program_tables();
      while (cycle < quiet_max_edge + 2) tick();
      restored = model.restored;
      foreach (late[i]) inject(i % 4, late[i], 1'b0);
      for (int o = 0; o < 4; o++) begin
        for (int i = 0; i < TAGS; i++) inject((o + i) % 4, stray_answer(o, i, targets[o]), 1'b0);
      end
      drain();
      if (model.restored != restored) fail($sformatf("%0d completions restored after a reset among booked reads", model.restored - restored));
      check_pool_full("after a reset among booked reads");
      capture_on = 1'b0;
      device_auto = 1'b1;
    end
  endtask

  task automatic run_completions();
    capture_t reads [10];
    capture_t got;
    capture_t stale;
    logic [175:0] header;
    logic [7:0] status;
    logic [63:0] data;
    int counts [4];
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;

    // split completions keep the tag until the last
    for (int i = 0; i < 10; i++) cross_read(0, 3'(i % 4), reads[i]);
    drain();
    read_free_counts(counts);
    if (counts[0] != TAGS - 10) fail($sformatf("free count %0d with 10 reads out", counts[0]));
    for (int i = 0; i < 10; i++) begin
      logic [6:0] lower;
      lower = 7'(4 * i);
      case (i % 5)
        0: header = answer_for(reads[i], 3'b000, 1'b1, 10'd1, 12'd8, lower);
        1: header = answer_for(reads[i], 3'b000, 1'b1, 10'd1, 12'd2, 7'h3f);
        2: header = answer_for(reads[i], 3'b000, 1'b1, 10'd512, 12'd0, 7'd0);
        3: header = answer_for(reads[i], 3'b000, 1'b1, 10'd2, 12'd12, lower);
        default: header = answer_for(reads[i], 3'b000, 1'b1, 10'd3, 12'd16, 7'h02);
      endcase
      inject(1 + i % 3, header, 1'b0);
      await_decision(header, got);
      if (got.pred.frees || got.pred.error != 0) fail($sformatf("split completion %0d freed its tag", i));
    end
    drain();
    read_free_counts(counts);
    if (counts[0] != TAGS - 10) fail($sformatf("free count %0d after first parts, tags freed early", counts[0]));
    for (int i = 0; i < 10; i++) begin
      case (i % 5)
        0: header = answer_for(reads[i], 3'b000, 1'b1, 10'd1, 12'd4, 7'(4 * i + 4));
        1: header = answer_for(reads[i], 3'b000, 1'b1, 10'd1, 12'd1, 7'h40);
        2: header = answer_for(reads[i], 3'b000, 1'b1, 10'd0, 12'd0, 7'd0);
        3: header = answer_for(reads[i], 3'b100, 1'b0, 10'd0, 12'd4, 7'd0);
        default: header = answer_for(reads[i], 3'b001, 1'b0, 10'd0, 12'd4, 7'd0);
      endcase
      inject(3 - i % 3, header, 1'b0);
      await_decision(header, got);
      if (!got.pred.frees) fail($sformatf("last completion %0d kept its tag", i));
    end
    // completion without data and SC status ends a configuration write
    for (int i = 0; i < 3; i++) begin
      cross_read(2, 3'd3, reads[0]);
      header = answer_for(reads[0], 3'b000, 1'b0, 10'd0, 12'd4, 7'd0);
      inject(1, header, 1'b0);
      await_decision(header, got);
      if (!got.pred.frees) fail("completion without data kept its tag");
    end
    // and it ends its request whatever its length and byte count say. The completion builder clears
    // Length when there is no data, so the reserved Length of 1 is set here and the header sealed
    // again. Byte count 0 (4096) with lower address bits set is past 4 x 1024 with Length 0.
    for (int s = 0; s < 4; s++) begin
      for (int form = 0; form < 2; form++) begin
        logic [3:0] error_port;
        cross_read(s, 3'(s + 1 + 4 * form), reads[0]);
        if (form == 0) begin
          header = answer_for(reads[0], 3'b000, 1'b0, 10'd0, 12'd8, 7'd0);
          header[105:96] = 10'd1;
          header = seal_header(header[166:0]);
        end else begin
          header = answer_for(reads[0], 3'b000, 1'b0, 10'd0, 12'd0, 7'(1 + s % 3));
        end
        inject((s + 1) % 4, header, 1'b0);
        await_decision(header, got);
        check_restored(got, reads[0].header, $sformatf("completion without data, Length %0d, byte count %0d, lower address %h",
                                                       header[105:96], header[75:64], header[38:32]));
        if (got.pred.error != ERR_NONE || got.decision[164])
          fail("completion without data and a byte count past its length not restored");
        drain();
        read_free_counts(counts);
        if (counts[s] != TAGS) fail($sformatf("completion without data and a byte count past its length: slice %0d free count %0d",
                                              s, counts[s]));
        header = last_answer(reads[0]);
        inject((s + 2) % 4, header, 1'b0);
        await_decision(header, got);
        error_port = model.domain[header[166:164]].error_port;
        if (got.pred.error != ERR_UNEXPECTED || !got.decision[164] || got.decision[163:160] != error_port)
          fail("completion behind a last one without data not unexpected and poisoned to the error port");
      end
    end
    drain();
    check_pool_full("after completions without data");

    // a completion without data is routed by its tag entry alone, also while the ID entry of the
    // domain's proxy bus is invalid or leads into another domain
    for (int k = 0; k < 4; k++) begin
      logic [25:0] id;
      logic [2:0] target;
      int entry;
      cross_read(k, 3'(2 * k + 1), reads[0]);
      target = reads[0].pred.target_domain;
      entry = 32 * int'(target) + int'(plan_domain[target].proxy_bus - plan_domain[target].bus_base);
      id = plan_id[entry];
      if (k % 2 == 0) begin
        id[25] = 1'b0;
      end else begin
        id[25] = 1'b1;
        id[20:18] = target + 3'(k);
        id[8] = 1'b0;
      end
      mgmt_write(OP_ID_WRITE, int'(target), entry % 32, 0, 64'(id));
      status = (k == 1) ? 3'b001 : ((k == 2) ? 3'b100 : 3'b000);
      header = answer_for(reads[0], 3'(status), 1'b0, 10'd0, 12'd4, 7'd0);
      inject(k, header, 1'b0);
      await_decision(header, got);
      if (!got.pred.frees || got.pred.error != ERR_NONE || got.decision[164])
        fail($sformatf("completion without data, status %0d, through slice %0d not restored while its proxy bus entry %s",
                       status, k, (k % 2 == 0) ? "is invalid" : "leads into another domain"));
      mgmt_write(OP_ID_WRITE, int'(target), entry % 32, 0, 64'(plan_id[entry]));
    end
    drain();
    check_pool_full("after split completions");

    // late completion after a two-step flush, and after a double flush
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd200);
    cross_read(3, 3'd5, stale);
    cross_read(3, 3'd6, reads[1]);
    drain();
    mgmt(command(OP_FLUSH, 3, 0, int'(stale.decision[79:72]), 0), '0, 1, status, data);
    if (status != ST_OK) fail("first flush step refused");
    header = answer_for(stale, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
    inject(0, header, 1'b0);
    await_decision(header, got);
    if (got.pred.error != ERR_UNEXPECTED || !got.decision[164]) fail("completion of a stale tag not unexpected");
    mgmt(command(OP_FLUSH, 3, 0, int'(stale.decision[79:72]), 0), '0, 1, status, data);
    if (status != ST_NOT_READY) fail("second flush step before the delay not refused");
    mgmt(command(OP_FLUSH, 3, 0, int'(reads[1].decision[79:72]), 0), '0, 1, status, data);
    if (status != ST_BUSY) fail("flush of another tag while one is pending not refused");
    read_free_counts(counts);
    if (counts[3] != TAGS - 2) fail($sformatf("free count %0d during the flush delay", counts[3]));
    tick(240);
    mgmt(command(OP_FLUSH, 3, 0, int'(stale.decision[79:72]), 0), '0, 1, status, data);
    if (status != ST_OK) fail("second flush step refused after the delay");
    read_free_counts(counts);
    if (counts[3] != TAGS - 1) fail($sformatf("free count %0d after the flush", counts[3]));
    inject(1, header, 1'b0);
    await_decision(header, got);
    if (got.pred.error != ERR_UNEXPECTED) fail("late completion after a flush not unexpected");
    // second full flush of the same, now free, tag must not add to the count
    mgmt(command(OP_FLUSH, 3, 0, int'(stale.decision[79:72]), 0), '0, 1, status, data);
    tick(240);
    mgmt(command(OP_FLUSH, 3, 0, int'(stale.decision[79:72]), 0), '0, 1, status, data);
    read_free_counts(counts);
    if (counts[3] != TAGS - 1) fail($sformatf("free count %0d after a double flush", counts[3]));
    inject(2, header, 1'b0);
    await_decision(header, got);
    if (got.pred.error != ERR_UNEXPECTED) fail("late completion after a double flush not unexpected");
    header = answer_for(reads[1], 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
    inject(0, header, 1'b0);
    await_decision(header, got);
    drain();

    completion_races();
    capture_on = 1'b0;
    device_auto = 1'b1;
    drain();

    // random traffic with many splits and errored completions
    split_percent = 60;
    ur_percent = 15;
    cross_percent = 60;
    generate_on = 1'b1;
    tick(2500);
    drain();
    check_pool_full("end of completions");
  endtask

  // Edge cases of the tag flush and of duplicate completions, from the interface's sections
  // Tag flush and Collisions. Each case is placed by the edges at which the router takes the
  // flush command and the headers, and is judged from the edges it actually got.
  task automatic completion_races();
    capture_t request;
    capture_t got;
    capture_t got2;
    logic [175:0] header;
    logic [175:0] header2;
    logic [7:0] status;
    logic [63:0] data;
    int counts [4];
    int first_edge;
    int second_edge;
    int offset;
    int tag;
    int id;
    int reached;
    bit seen [int];

    // second flush step just before and at the delay, and at the eight-cycle floor
    begin
      int delays [2];
      int gaps [8];
      int earliest;
      earliest = 1 << 30;
      delays = '{40, 3};
      gaps = '{38, 39, 40, 41, 6, 7, 8, 9};
      for (int trial = 0; trial < 8; trial++) begin
        int delay;
        int floor_gap;
        delay = delays[trial / 4];
        floor_gap = (delay > FLUSH_MIN_GAP) ? delay : FLUSH_MIN_GAP;
        mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'(delay));
        cross_read(trial % 4, 3'(trial), request);
        tag = int'(request.decision[79:72]);
        mgmt(command(OP_FLUSH, trial % 4, 0, tag, 0), '0, 1, status, data);
        first_edge = rx_first_edge;
        while (cycle < first_edge + gaps[trial] - 1) tick();
        mgmt(command(OP_FLUSH, trial % 4, 0, tag, 0), '0, 1, status, data);
        offset = rx_first_edge - first_edge;
        seen[offset] = 1'b1;
        if (delay < FLUSH_MIN_GAP && offset < earliest) earliest = offset;
        if (status != ((offset < floor_gap) ? ST_NOT_READY : ST_OK))
          fail($sformatf("second flush step %0d edges after the first, delay %0d: status %0d", offset, delay, status));
        if (status == ST_NOT_READY) begin
          tick(floor_gap);
          mgmt(command(OP_FLUSH, trial % 4, 0, tag, 0), '0, 1, status, data);
        end
        header = last_answer(request);
        inject((trial + 1) % 4, header, 1'b0);
        await_decision(header, got);
        if (got.pred.error != ERR_UNEXPECTED) fail("completion of a flushed tag not unexpected");
      end
      // A first step that answers only when the slices are done can leave the port no earlier
      // second step than the floor, and then the floor has nothing to refuse.
      $display("second flush steps seen at gaps of %p edges, %0d at the earliest", seen, earliest);
      if (!seen.exists(39) || !seen.exists(40) || (earliest < FLUSH_MIN_GAP && !seen.exists(FLUSH_MIN_GAP - 1))
          || (earliest <= FLUSH_MIN_GAP && !seen.exists(FLUSH_MIN_GAP)))
        fail("second flush steps did not reach the edges around the delay");
      seen.delete();
    end
    read_free_counts(counts);

    // two last completions for one tag, 0 to 4 cycles apart, in one slice or in two
    for (int gap = 0; gap <= 4; gap++) begin
      for (int two = 0; two < 2; two++) begin
        int owner;
        int first;
        int second;
        logic [3:0] error_port;
        if (gap == 0 && two == 0) continue;
        owner = (gap + 2 * two) % 4;
        first = (owner + 1 + gap) % 4;
        second = two ? (first + 1 + gap % 3) % 4 : first;
        cross_read(owner, 3'(gap + 3 * two), request);
        drain();
        header = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
        header2 = answer_for(request, 3'b000, 1'b0, 10'd0, 12'd4, 7'd0);
        inject(first, header, 1'b0);
        if (gap > 0) tick(gap);
        inject(second, header2, 1'b0);
        await_decision(header, got);
        await_decision(header2, got2);
        if (got2.accept_edge - got.accept_edge != gap)
          fail($sformatf("duplicate completions taken %0d edges apart, not %0d", got2.accept_edge - got.accept_edge, gap));
        error_port = model.domain[request.pred.target_domain].error_port;
        if (gap == 0) begin
          if (got.pred.frees == got2.pred.frees) fail("two last completions in one cycle: not exactly one restored");
          if (got2.pred.frees) begin
            request = got;
            got = got2;
            got2 = request;
          end
        end
        if (!got.pred.frees) fail($sformatf("first of two last completions %0d cycles apart not restored", gap));
        if (got2.pred.error != ERR_UNEXPECTED || !got2.decision[164] || got2.decision[163:160] != error_port)
          fail($sformatf("second of two last completions %0d cycles apart not unexpected and poisoned to the error port", gap));
        read_free_counts(counts);
      end
    end

    // flush against the tag's own last completion, taken 9 edges before to 2 edges after the first step
    // A lone completion is read early, at its edge 1, so it is still expected when
    // the edge that takes the first step also takes the completion.
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd7);
    for (int delta = -9; delta <= 2; delta++) begin
      int owner;
      owner = (delta + 9) % 4;
      cross_read(owner, 3'(delta + 9), request);
      drain();
      tag = int'(request.decision[79:72]);
      header = last_answer(request);
      if (delta < 0) begin
        inject((owner + 1) % 4, header, 1'b0);
        tick(-delta);
        id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
      end else begin
        id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
        tick(delta);
        inject((owner + 1) % 4, header, 1'b0);
      end
      await_decision(header, got);
      while (mgmt_completed <= id) tick();
      first_edge = rx_first_edge;
      offset = got.accept_edge - first_edge;
      seen[offset] = 1'b1;
      while (cycle < first_edge + 8) tick();
      mgmt(command(OP_FLUSH, owner, 0, tag, 0), '0, 1, status, data);
      if (got.pred.frees != (offset <= 0))
        fail($sformatf("completion taken %0d edges from the first flush step: restored %b", offset, got.pred.frees));
      if (status != ((offset >= -6 && offset <= 0) ? ST_CANCELLED : ST_OK))
        fail($sformatf("completion taken %0d edges from the first flush step: second step status %0d", offset, status));
      read_free_counts(counts);
    end
    $display("completions against a flush at offsets %p", seen);
    for (int k = -7; k <= 0; k++) if (!seen.exists(k)) fail($sformatf("no completion %0d edges from a flush step", k));
    seen.delete();

    // flush of a free tag against the request that takes it next, with its bank write landing
    // before the first step's clear, after it, or after the second step
    reached = 0;
    for (int trial = 0; trial < 22; trial++) begin
      capture_t previous;
      item_t item;
      int owner;
      int delta;
      int landing;
      owner = trial % 4;
      cross_read(owner, 3'(trial), previous);
      inject((owner + 1) % 4, last_answer(previous), 1'b0);
      drain();
      tag = (int'(previous.decision[79:72]) + 1) % TAGS;
      item = cross_item(owner);
      if (trial < 12) begin
        // request accepted 10 edges before to 1 edge after the first step
        delta = trial - 10;
        if (delta < 0) begin
          inject(owner, item.header, 1'b1);
          tick(-delta);
          id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
        end else begin
          id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
          tick(delta);
          inject(owner, item.header, 1'b1);
        end
        await_decision(item.header, request);
        while (mgmt_completed <= id) tick();
        first_edge = rx_first_edge;
        while (cycle < first_edge + 8) tick();
        id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
        while (mgmt_completed <= id) tick();
        second_edge = rx_first_edge;
      end else begin
        // request accepted 9 edges before to the edge of the second step
        delta = trial - 21;
        mgmt(command(OP_FLUSH, owner, 0, tag, 0), '0, 1, status, data);
        first_edge = rx_first_edge;
        while (cycle < first_edge + 12) tick();
        inject(owner, item.header, 1'b1);
        tick(-delta);
        id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
        await_decision(item.header, request);
        while (mgmt_completed <= id) tick();
        second_edge = rx_first_edge;
      end
      status = mgmt_status_log[id];
      read_free_counts(counts);
      header = last_answer(request);
      inject((owner + 2) % 4, header, 1'b0);
      await_decision(header, got);
      if (int'(request.decision[79:72]) == tag) begin
        reached++;
        landing = request.load_edge;
        seen[landing - first_edge] = 1'b1;
        if (status != ((landing >= first_edge + 2 && landing <= second_edge + 7) ? ST_CANCELLED : ST_OK))
          fail($sformatf("write landing %0d edges after the first flush step, %0d after the second: status %0d",
                         landing - first_edge, landing - second_edge, status));
        if (got.pred.frees != (landing >= first_edge + 2))
          fail($sformatf("request written %0d edges after the first flush step: completion restored %b",
                         landing - first_edge, got.pred.frees));
      end
      drain();
      read_free_counts(counts);
    end
    $display("requests on a flushed free tag: %0d of 22 took it, landing offsets %p", reached, seen);
    if (reached < 20) fail($sformatf("only %0d requests took the flushed tag", reached));
    seen.delete();
  endtask

  // ------------------------------------------------------------------
  // flush window

  function automatic bit take_decision(logic [175:0] header, output capture_t found);
    foreach (captured[i]) begin
      if (captured[i].header == header) begin
        found = captured[i];
        captured.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A completion that restores must carry the requester ID, tag and source port of its own request.
  function automatic void check_restored(capture_t completion, logic [175:0] request, string what, bit last = 1'b1);
    logic [173:0] d;
    d = completion.decision;
    if (completion.pred.frees != last || d[63:48] != request[95:80] || d[47:40] != request[79:72] || d[119] != request[119]
        || d[115] != request[115] || d[163:160] != request[163:160])
      fail($sformatf("%s: completion restored to requester %h tag %b%b%h port %0d, its request came from %h tag %b%b%h port %0d",
                     what, d[63:48], d[119], d[115], d[47:40], d[163:160], request[95:80], request[119], request[115],
                     request[79:72], request[163:160]));
  endfunction

  // Edges between a first flush step and the earliest second step that the port takes, both
  // posted at once on a free tag of slice 0.
  task automatic earliest_second_step(output int gap);
    int first_id;
    int second_id;
    int first_edge;
    logic [7:0] status;
    logic [63:0] data;
    first_id = mgmt_post(command(OP_FLUSH, 0, 0, TAGS - 1, 0), '0, 1);
    second_id = mgmt_post(command(OP_FLUSH, 0, 0, TAGS - 1, 0), '0, 1);
    while (mgmt_completed <= first_id) tick();
    first_edge = rx_first_edge;
    while (mgmt_completed <= second_id) tick();
    gap = rx_first_edge - first_edge;
    if (mgmt_status_log[second_id] == ST_NOT_READY) begin
      while (cycle < first_edge + FLUSH_MIN_GAP) tick();
      mgmt(command(OP_FLUSH, 0, 0, TAGS - 1, 0), '0, 1, status, data);
    end
  endtask

  // Both flush steps of the tag, the first at the fourth edge from now and the second gap edges later,
  // with the non-posted header taken so that its allocation lands offset edges from the second step.
  task automatic flush_around(int owner, int tag, int gap, int offset, logic [175:0] header, output int first_edge,
                              output int second_edge, output logic [7:0] status, output capture_t taker);
    int start;
    int first_plan;
    int second_plan;
    int accept_plan;
    int first_id;
    int second_id;
    bit have;
    start = cycle;
    first_plan = start + 4;
    second_plan = first_plan + gap;
    accept_plan = second_plan + offset - 3;
    first_id = 1 << 30;
    second_id = 1 << 30;
    first_edge = -1;
    second_edge = -1;
    have = 1'b0;
    while (first_edge < 0 || second_edge < 0 || !have) begin
      if (cycle == first_plan - 1) first_id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
      if (cycle == accept_plan - 1) inject(owner, header, 1'b1);
      if (cycle == second_plan - 1) second_id = mgmt_post(command(OP_FLUSH, owner, 0, tag, 0), '0, 1);
      tick();
      if (first_edge < 0 && mgmt_completed > first_id) first_edge = rx_first_edge;
      if (second_edge < 0 && mgmt_completed > second_id) second_edge = rx_first_edge;
      if (!have) have = take_decision(header, taker);
      if (cycle - start > 1000) fail("flush window: steps or header did not complete");
    end
    if (mgmt_status_log[first_id] != ST_OK) fail($sformatf("flush window: first step answered %0d", mgmt_status_log[first_id]));
    status = mgmt_status_log[second_id];
    if (taker.load_edge - 5 <= first_edge)
      fail($sformatf("flush window: tag %0d taken at edge %0d, before the first step at %0d", tag, taker.load_edge - 5, first_edge));
  endtask

  // A tag that is free at the first flush step (edge A) is taken by a cross-domain read whose
  // allocation (its edge 3) lands first_offset to last_offset edges from the edge B that takes the
  // second step, gap edges after A. The read takes the tag after the step had armed it, so the second
  // step must answer CANCELLED and leave the tag with the read, unless the allocation lands at the
  // flush free's edge (B + 3) or later, where the allocation wins and the step answers OK. Local
  // reads then walk the allocator once round, so that the next cross-domain read would get the
  // tag if the flush had freed it, and each read's completion must restore its own requester.
  task automatic flush_window(int gap, int first_offset, int last_offset);
    bit seen [int];
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      capture_t previous;
      capture_t taker;
      capture_t next;
      capture_t got;
      item_t item;
      item_t next_item;
      logic [175:0] header;
      logic [7:0] status;
      logic [7:0] expected;
      int owner;
      int tag;
      int first_edge;
      int second_edge;
      int pick;
      int counts [4];
      owner = (offset - first_offset + gap) % 4;
      cross_read(owner, 3'(offset - first_offset), previous);
      inject((owner + 1) % 4, last_answer(previous), 1'b0);
      drain();
      tag = (int'(previous.decision[79:72]) + 1) % TAGS;
      item = cross_item(owner);
      flush_around(owner, tag, gap, offset, item.header, first_edge, second_edge, status, taker);
      pick = taker.load_edge - 5;
      if (int'(taker.decision[79:72]) != tag)
        fail($sformatf("flush window: slice %0d gave tag %0d after tag %0d, not the next free tag %0d", owner,
                       int'(taker.decision[79:72]), int'(previous.decision[79:72]), tag));
      seen[pick - second_edge] = 1'b1;
      expected = (pick <= second_edge + 2) ? ST_CANCELLED : ST_OK;
      if (status != expected)
        fail($sformatf("flush window: tag %0d of slice %0d taken %0d edges after the first step and %0d from the second: second step answered %0d, not %0d",
                       tag, owner, pick - first_edge, pick - second_edge, status, expected));
      read_free_counts(counts);
      if (counts[owner] != TAGS - 1)
        fail($sformatf("flush window: slice %0d free count %0d while one read holds the flushed tag", owner, counts[owner]));

      // once round the allocator, then a read that finds the next free tag
      for (int n = 0; n < TAGS - 1; n++) inject(owner, local_read(owner), 1'b1);
      next_item = cross_item(owner);
      inject(owner, next_item.header, 1'b1);
      await_decision(next_item.header, next);
      if (next.decision[79:72] == taker.decision[79:72])
        fail($sformatf("flush window: tag %0d of slice %0d handed out again while the read that took it %0d edges from the second step holds it",
                       tag, owner, pick - second_edge));

      header = last_answer(taker);
      inject((owner + 1) % 4, header, 1'b0);
      await_decision(header, got);
      check_restored(got, item.header, $sformatf("flush window, tag %0d taken %0d edges from the second step", tag, pick - second_edge));
      header = last_answer(next);
      inject((owner + 2) % 4, header, 1'b0);
      await_decision(header, got);
      check_restored(got, next_item.header, "flush window, the read after the walk");
      drain();
      check_pool_full("after a flush window case");
    end
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("flush window: no allocation %0d edges from the second step, %0d after the first", offset, gap));
    end
    $display("flush window: allocations %0d to %0d edges from the second step, %0d edges after the first", first_offset,
             last_offset, gap);
  endtask

  // The same with a local read as the taker, which takes the tag at its edge 3 and releases it at its
  // edge 5. A hand-out from A + 3 on disarms the tag, and the second step must answer CANCELLED, also
  // though the tag is free again by then. Earlier, or at the free's edge or later, it answers OK.
  task automatic flush_local_window(int gap, int first_offset, int last_offset);
    bit seen [int];
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      capture_t previous;
      capture_t taker;
      logic [7:0] status;
      logic [7:0] expected;
      int owner;
      int tag;
      int first_edge;
      int second_edge;
      int pick;
      owner = (offset - first_offset) % 4;
      cross_read(owner, 3'(offset - first_offset), previous);
      inject((owner + 1) % 4, last_answer(previous), 1'b0);
      drain();
      tag = (int'(previous.decision[79:72]) + 1) % TAGS;
      flush_around(owner, tag, gap, offset, local_read(owner), first_edge, second_edge, status, taker);
      pick = taker.load_edge - 5;
      seen[pick - second_edge] = 1'b1;
      expected = (pick >= first_edge + 3 && pick <= second_edge + 2) ? ST_CANCELLED : ST_OK;
      if (status != expected)
        fail($sformatf("flush window: local read allocated %0d edges after the first step and %0d from the second on slice %0d: second step answered %0d, not %0d",
                       pick - first_edge, pick - second_edge, owner, status, expected));
      drain();
      check_pool_full("after a flush window case with a local read");
    end
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if (!seen.exists(offset))
        fail($sformatf("flush window: no local allocation %0d edges from the second step, %0d after the first", offset, gap));
    end
    $display("flush window: local allocations %0d to %0d edges from the second step, %0d edges after the first",
             first_offset, last_offset, gap);
  endtask

  task automatic run_flush();
    int gap;
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'(FLUSH_MIN_GAP));
    earliest_second_step(gap);
    $display("earliest second flush step %0d edges after the first", gap);
    flush_window(12, -9, 4);
    if (gap < FLUSH_MIN_GAP) gap = FLUSH_MIN_GAP;
    flush_window(gap, 1 - gap, 4);
    flush_local_window(12, -11, 4);
    foreign_flush();
    flush_read_window();
    capture_on = 1'b0;
    device_auto = 1'b1;
    drain();
    check_pool_full("end of the flush run");
  endtask

  // A flush names its owner slice. Each slice in turn holds a read on a tag while both steps flush
  // that tag in every other slice, and the free counts read afterwards must show the read still
  // holding it.
  task automatic foreign_flush();
    capture_t held;
    capture_t got;
    logic [175:0] header;
    logic [7:0] status;
    logic [63:0] data;
    int counts [4];
    int tag;
    int first_edge;
    for (int holder = 0; holder < 4; holder++) begin
      cross_read(holder, 3'(holder + 2), held);
      tag = int'(held.decision[79:72]);
      for (int step = 1; step < 4; step++) begin
        mgmt(command(OP_FLUSH, (holder + step) % 4, 0, tag, 0), '0, 1, status, data);
        first_edge = rx_first_edge;
        while (cycle < first_edge + FLUSH_MIN_GAP + 2) tick();
        mgmt(command(OP_FLUSH, (holder + step) % 4, 0, tag, 0), '0, 1, status, data);
      end
      read_free_counts(counts);
      header = last_answer(held);
      inject((holder + 1) % 4, header, 1'b0);
      await_decision(header, got);
    end
  endtask

  task automatic run_translate();
    logic [56:0] entry;
    logic [25:0] id;
    capture_t got;
    capture_t request;
    logic [175:0] header;
    logic [63:0] address;
    logic [31:0] dw0;
    bring_up();
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;

    // across 4 GB both ways, and onto its edges
    begin
      logic [63:0] targets [6];
      logic [2:0] doms [6];
      logic [63:0] sources [6];
      targets[0] = 64'h0000_0001_0000_0000;  doms[0] = 3'd0; sources[0] = 64'h0000_0000_8040_0000;
      targets[1] = 64'h0000_0000_FFF0_0000;  doms[1] = 3'd0; sources[1] = 64'h0000_0000_8050_0000;
      targets[2] = 64'h0000_0000_4000_0000;  doms[2] = 3'd2; sources[2] = 64'h0000_0001_2000_0000;
      targets[3] = 64'h0000_0000_FFF0_0000;  doms[3] = 3'd2; sources[3] = 64'h0000_0001_4000_0000;
      targets[4] = 64'h0000_0000_00F0_0000;  doms[4] = 3'd6; sources[4] = 64'hFFFF_FF00_0100_0000;
      targets[5] = 64'h0000_0012_3450_0000;  doms[5] = 3'd1; sources[5] = 64'h0000_0000_C100_0000;
      for (int i = 0; i < 6; i++) begin
        domain_t dr;
        int segment;
        logic [63:0] difference;
        dr = model.domain[doms[i]];
        segment = int'((sources[i] - {dr.window_base, 20'b0}) >> dr.seg_shift);
        difference = targets[i] - sources[i];
        entry = plan_addr[32 * doms[i] + segment];
        entry[56] = 1'b1;
        entry[51:49] = doms[i];
        entry[48:33] = 16'hffff;
        entry[32:12] = difference[40:20];
        entry[11:0] = 12'hfff;
        mgmt_write(OP_ADDR_WRITE, int'(doms[i]), segment, 0, 64'(entry));
        for (int form = 0; form < 4; form++) begin
          address = sources[i] + ((form == 3) ? 64'h000f_fff0 : 64'(16 * form));
          dw0 = make_dw0((form % 2 == 0) ? 3'b000 : 3'b011, 5'b00000, 1'b0, 1'b0, 1'b0, 10'd4);
          if (address[63:32] != 0 || form % 2 == 1)
            header = make_header(doms[i], 4'(i), {dw0[31:30], 1'b1, dw0[28:0]}, rand32(), address[63:32],
                                 {address[31:2], 2'b01});
          else
            header = make_header(doms[i], 4'(i), dw0, rand32(), {address[31:2], 2'b10}, rand32());
          inject(i % 4, header, dw0[30] == 1'b0);
          await_decision(header, got);
          if (got.pred.error != 0) fail($sformatf("translation case %0d routed with error %0d", i, got.pred.error));
          if (got.decision[125] != ((address + (targets[i] - sources[i])) >> 32 != 0))
            fail($sformatf("translation case %0d: format bit %b", i, got.decision[125]));
        end
      end
    end

    // configuration: bus rewrite, type 1 to type 0, cross rules
    for (int off = 0; off < 8; off++) begin
      id = plan_id[32 * 3 + off];
      id[25] = 1'b1;
      id[20:18] = (off < 4) ? 3'd3 : 3'd5;
      id[9] = off[0];
      id[8] = off[1];
      mgmt_write(OP_ID_WRITE, 3, off, 0, 64'(id));
      for (int typ = 0; typ < 2; typ++) begin
        dw0 = make_dw0(3'b000, typ == 0 ? 5'b00101 : 5'b00100, 1'b0, 1'b1, 1'b0, 10'd1);
        header = make_header(3'd3, 4'd3, dw0, {host_requester(3'd3), 16'(rand64())},
                             {8'(8'd96 + 8'(off)), 5'd1, 3'd2, 4'd0, 10'd16, 2'd0}, rand32());
        inject(off % 4, header, 1'b1);
        await_decision(header, got);
        if (off >= 4 && got.pred.error == 0) begin
          inject(3, answer_for(got, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0), 1'b0);
        end
      end
    end
    drain();

    // messages
    for (int routing = 0; routing < 6; routing++) begin
      for (int off = 0; off < 8; off++) begin
        dw0 = make_dw0(3'b001, {2'b10, 3'(routing)}, 1'b0, 1'b0, 1'b0, 10'd0);
        header = make_header(3'd3, 4'd5, dw0, rand32(), {8'(8'd96 + 8'(off)), 24'h0}, rand32());
        inject(off % 4, header, 1'b0);
      end
    end
    drain();

    // proxy completions for every slice's proxy ID
    for (int s = 0; s < 4; s++) begin
      cross_read(s, 3'(s), request);
      header = answer_for(request, 3'b000, 1'b1, 10'd1, 12'd4, 7'd0);
      inject(3 - s, header, 1'b0);
      await_decision(header, got);
      if (!got.pred.frees) fail($sformatf("completion for slice %0d's proxy ID not restored", s));
    end
    capture_on = 1'b0;
    device_auto = 1'b1;
    drain();
    register_fields();
    type_sweep();
    window_edges();
    segment_sizes();
    generate_on = 1'b1;
    cross_percent = 50;
    tick(2000);
    drain();
    check_pool_full("end of translation");
  endtask

  function automatic logic [175:0] write_to(logic [2:0] d, logic [3:0] port, logic [63:0] address);
    logic [31:0] dw0;
    dw0 = make_dw0((address[63:32] != 0) ? 3'b011 : 3'b010, 5'b00000, 1'b0, 1'b0, chance(5), 10'(1 + rand_below(16)));
    if (address[63:32] != 0)
      return make_header(d, port, dw0, rand32(), address[63:32], {address[31:2], 2'(rand_below(4))});
    return make_header(d, port, dw0, rand32(), {address[31:2], 2'(rand_below(4))}, rand32());
  endfunction

  // Domain registers written with data outside their fields. The bits that sit where select 0
  // keeps enable and ports differ from them, and must change nothing there.
  task automatic register_fields();
    logic [63:0] data;
    domain_t dr;
    logic [19:0] low;
    for (int d = 0; d < 8; d++) begin
      // new ports first, none of them 0, the value after reset
      dr = model.domain[d];
      dr.error_port = 4'(1 + (int'(dr.error_port) + d) % 15);
      dr.upstream_port = 4'(1 + (int'(dr.upstream_port) + 2 * d) % 15);
      plan_domain[d].error_port = dr.error_port;
      plan_domain[d].upstream_port = dr.upstream_port;
      mgmt_write(OP_DOMAIN_WRITE, d, 0, 0, 64'({dr.error_port, dr.upstream_port, 3'b0, dr.enable}));
      low = {8'(rand64()), ~dr.error_port, ~dr.upstream_port, 3'(rand64()), ~dr.enable};
      mgmt_write(OP_DOMAIN_WRITE, d, 0, 1, {dr.window_base, low});
      mgmt_write(OP_DOMAIN_WRITE, d, 0, 3, {43'(rand64()), dr.proxy_dev, dr.proxy_bus, dr.bus_base});
      mgmt_read(OP_DOMAIN_READ, 0, d, 0, 0, data);
      mgmt_read(OP_DOMAIN_READ, 0, d, 0, 1, data);
      mgmt_read(OP_DOMAIN_READ, 0, d, 0, 3, data);
    end
    // errors go to error_port and messages to upstream_port in every slice
    miss_percent = 100;
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 8; d++) begin
        logic [31:0] dw0;
        inject(s, memory_header(3'(d), 4'(4 * s + d % 4), KIND_MWR, 0), 1'b0);
        dw0 = make_dw0(3'b001, 5'b10000 + 5'(d % 2), 1'b0, 1'b0, 1'b0, 10'd0);
        inject(s, make_header(3'(d), 4'(4 * s), dw0, rand32(), rand32(), rand32()), 1'b0);
      end
    end
    miss_percent = 2;
    drain();
  endtask

  // every Fmt with every Type, in every slice
  task automatic type_sweep();
    localparam logic [2:0] LOW_DOMAINS [4] = '{3'd0, 3'd1, 3'd4, 3'd5};
    for (int s = 0; s < 4; s++) begin
      for (int fmt = 0; fmt < 8; fmt++) begin
        for (int typ = 0; typ < 32; typ++) begin
          logic [2:0] d;
          logic [3:0] port;
          logic [31:0] dw0;
          logic [31:0] dw2;
          logic [31:0] dw3;
          logic [63:0] address;
          int kind;
          d = LOW_DOMAINS[rand_below(4)];
          port = 4'(4 * s + rand_below(4));
          dw0 = make_dw0(3'(fmt), 5'(typ), chance(10), chance(10), chance(5), random_length());
          kind = rtr_model::kind_of(dw0);
          address = pick_address(d, port, -1, chance(10));
          if (fmt % 2 == 1) begin
            dw2 = address[63:32];
            dw3 = {address[31:2], 2'(rand_below(4))};
          end else begin
            dw2 = {address[31:2], 2'(rand_below(4))};
            dw3 = rand32();
          end
          if (kind == KIND_CFG || kind == KIND_CPL || kind == KIND_MSG) dw2 = {pick_bus(d, chance(10)), 24'(rand64())};
          inject(s, make_header(d, port, dw0, {host_requester(d), 16'(rand64())}, dw2, dw3),
                 rtr_model::kind_non_posted(kind));
        end
      end
    end
    drain();
  endtask

  // Limits probed at the limit and one above, with limits of every width, for every segment size
  // in use, then addresses around the window and far above it.
  task automatic window_edges();
    logic [56:0] entry;
    logic [63:0] base;
    logic [63:0] address;
    int shift;
    for (int d = 0; d < 8; d++) begin
      base = {model.domain[d].window_base, 20'b0};
      shift = int'(model.domain[d].seg_shift);
      for (int b = 0; b < 12; b++) begin
        entry = '0;
        entry[56] = 1'b1;
        entry[55:52] = 4'(rand_below(16));
        entry[51:49] = 3'(d);
        entry[48:33] = 16'hffff;
        entry[11:0] = 12'((1 << b) - 1);
        mgmt_write(OP_ADDR_WRITE, d, b, 0, 64'(entry));
        plan_addr[32 * d + b] = entry;
      end
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 12; b++) begin
          for (int above = 0; above < 2; above++) begin
            logic [63:0] field;
            field = 64'((1 << b) - 1 + above);
            address = base + (64'(b) << shift) + (field << (shift - 12))
                      + (rand64() & ((64'd1 << (shift - 12)) - 1) & ~64'd3);
            inject(s, write_to(3'(d), 4'(4 * s + b % 4), address), 1'b0);
          end
        end
        if (base >= 64'd4) inject(s, write_to(3'(d), 4'(4 * s), base - 64'd4), 1'b0);
        inject(s, write_to(3'(d), 4'(4 * s), base + (64'd32 << shift) - 64'd4), 1'b0);
        for (int k = shift + 5; k < 64; k++) begin
          address = base + (64'd1 << k);
          if (address > base) inject(s, write_to(3'(d), 4'(4 * s + 1), address), 1'b0);
        end
      end
      drain();
    end
  endtask

  // every segment size from 12 to 40 in every domain, probed at segment starts and ends
  task automatic segment_sizes();
    for (int d = 0; d < 8; d++) begin
      logic [5:0] saved;
      logic [63:0] base;
      saved = model.domain[d].seg_shift;
      base = {model.domain[d].window_base, 20'b0};
      for (int shift = 12; shift <= 40; shift++) begin
        mgmt_write(OP_DOMAIN_WRITE, d, 0, 2, 64'(shift));
        plan_domain[d].seg_shift = 6'(shift);
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < 3; j++) begin
            logic [63:0] rel;
            rel = (64'(1 + (7 * shift + 3 * s + 11 * j) % 31) << shift)
                  + ((s + j) % 2 == 1 ? (64'd1 << shift) - 64'd4 : 64'(4 * rand_below(64)));
            inject(s, write_to(3'(d), 4'(4 * s + (shift + j) % 4), base + rel), 1'b0);
          end
          if ((s + shift) % 4 == 0) inject(s, write_to(3'(d), 4'(4 * s), base + (64'd32 << shift)), 1'b0);
        end
      end
      mgmt_write(OP_DOMAIN_WRITE, d, 0, 2, 64'(saved));
      plan_domain[d].seg_shift = saved;
    end
    drain();
  endtask

  task automatic run_sensor();
    int codes [8];
    logic [7:0] status;
    logic [63:0] data;
    codes = '{100, 499, 500, 1023, 0, 777, 501, 3};
    apply_reset(4);
    code_now = 321;
    thermal_sensor_env::code_value = code_now;
    while (!sensor_seen && cycle - release_edge < 1024 + CONVERSION_CYCLES + 16) tick();
    if (!sensor_seen) fail("no sensor conversion within the reset interval");
    $display("first conversion %0d cycles after reset", sensor_last_valid_edge - release_edge);
    if (sensor_alarm) fail("alarm below the reset threshold");
    mgmt(command(OP_SENSOR_READ, 0, 0, 0, 0), '0, 1, status, data);

    mgmt_write(OP_CTRL_WRITE, 0, 0, 2, 64'd64);
    mgmt_write(OP_CTRL_WRITE, 0, 0, 3, 64'({1'b1, 4'd5, 6'd0, 10'd500}));
    for (int i = 0; i < 2; i++) begin
      int pulses;
      int start;
      pulses = sensor_pulses;
      start = cycle;
      while (sensor_pulses == pulses) begin
        tick();
        if (cycle - start > 1100) fail("no sensor conversion after the interval was set to 64");
      end
    end
    sensor_spacing_check = 64;
    for (int i = 0; i < 8; i++) begin
      int pulses;
      pulses = sensor_pulses;
      while (sensor_pulses == pulses) tick();
      code_now = codes[i];
      thermal_sensor_env::code_value = code_now;
      tick(2);
      mgmt(command(OP_SENSOR_READ, 0, 0, 0, 0), '0, 1, status, data);
    end
    begin
      int pulses;
      pulses = sensor_pulses;
      while (sensor_pulses == pulses) tick();
    end
    sensor_spacing_check = 0;

    // threshold and trim change
    mgmt_write(OP_CTRL_WRITE, 0, 0, 3, 64'({1'b1, 4'd9, 6'd0, 10'd2}));
    tick(3 * 64);
    mgmt_write(OP_CTRL_WRITE, 0, 0, 3, 64'({1'b0, 4'd9, 6'd0, 10'd2}));
    begin
      int pulses;
      tick(CONVERSION_CYCLES + 4);
      pulses = sensor_pulses;
      tick(4 * 64);
      if (sensor_pulses != pulses) fail("sensor converted while disabled");
    end
    mgmt_write(OP_CTRL_WRITE, 0, 0, 3, 64'({1'b1, 4'd2, 6'd0, 10'd700}));
    tick(3 * 64);

    // writes of the other control registers leave threshold, trim and enable alone
    code_now = 650;
    thermal_sensor_env::code_value = code_now;
    for (int select = 0; select < 3; select++) begin
      int pulses;
      int start;
      logic [63:0] value;
      value = (select == 2) ? 64'd80 : 64'h0000_0000_0003_0041;
      mgmt_write(OP_CTRL_WRITE, 0, 0, select, value);
      for (int i = 0; i < 2; i++) begin
        pulses = sensor_pulses;
        start = cycle;
        while (sensor_pulses == pulses) begin
          tick();
          if (cycle - start > 4 * 80) fail($sformatf("no sensor conversion after a write of control register %0d", select));
        end
        if (cycle - sensor_config_edge > CONVERSION_CYCLES + 16 && sensor_alarm)
          fail($sformatf("alarm for code %0d after a write of control register %0d", code_now, select));
      end
    end
    code_now = 700;
    thermal_sensor_env::code_value = code_now;
    tick(3 * 80);
    if (!sensor_alarm) fail("no alarm for a code at the threshold");

    // trip: three synchronizer stages, also through reset
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      /* verilator lint_off ZERODLY */
      #(real'(period_ps) / 3000.0);
      /* verilator lint_on ZERODLY */
      trip_expected = ~trip_expected;
      thermal_sensor_env::trip_level = trip_expected;
      trip_change_edge = cycle;
      if (i == 2) want_reset = 1'b1;
      tick(8);
      want_reset = 1'b0;
      mgmt(command(OP_SENSOR_READ, 0, 0, 0, 0), '0, 1, status, data);
    end
    while (in_reset) tick();
    tick(4);
  endtask

  // every tag of every bank through its whole life, then flushes of every index
  task automatic tag_sweeps();
    logic [7:0] status;
    logic [63:0] data;
    int counts [4];
    int first_tag [4];
    for (int s = 0; s < 4; s++) east_force[s] = 1;
    capture_on = 1'b1;
    device_auto = 1'b0;
    mgmt_write(OP_CTRL_WRITE, 0, 0, 1, 64'd7);

    // Every tag of every bank is written, answered from another domain, answered through another
    // slice and answered again. A batch is answered before the next one writes the following tags.
    for (int batch = 0; batch < TAGS / 8; batch++) begin
      for (int s = 0; s < 4; s++) issue_reads(s, 8);
      for (int s = 0; s < 4; s++) collect_reads(s);
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 8; j++) begin
          capture_t c;
          c = held[s].pop_front();
          has_tag[s][int'(c.decision[79:72])] = 1'b0;
          inject((s + j) % 4, wrong_domain_answer(c), 1'b0);
          inject((s + 1 + j + batch) % 4, last_answer(c), 1'b0);
          inject((s + 2 + j + batch) % 4, last_answer(c), 1'b0);
        end
      end
      drain();
    end
    check_pool_full("after every tag was used once");

    // a completion for every free tag, in the domain its last request went to
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < TAGS; i++) inject((o + i) % 4, stray_answer(o, i, model.tag_domain[o][i]), 1'b0);
    end
    drain();

    // All but NP_MARGIN tags of every slice held at once. The pool hands them out in round-robin
    // order, so first_tag[s] + n is the slice's n-th read of the batch.
    for (int s = 0; s < 4; s++) issue_reads(s, TAGS - 4);
    for (int s = 0; s < 4; s++) collect_reads(s);
    for (int s = 0; s < 4; s++) first_tag[s] = int'(held[s][0].decision[79:72]);
    read_free_counts(counts);

    // completions of one owner through each slice while the other banks hold the same indexes
    for (int o = 0; o < 4; o++) begin
      for (int v = 0; v < 4; v++) begin
        int k;
        k = (first_tag[o] + TAGS - 28 + 4 * v + o) % TAGS;
        if (has_tag[o][k]) begin
          inject(v, last_answer(by_tag[o][k]), 1'b0);
          has_tag[o][k] = 1'b0;
        end
      end
    end
    drain();
    read_free_counts(counts);

    // after freeing the newest tags, new reads must wrap past every held tag
    for (int o = 0; o < 4; o++) begin
      for (int n = TAGS - 12; n < TAGS - 4; n++) begin
        int k;
        k = (first_tag[o] + n) % TAGS;
        if (has_tag[o][k]) begin
          inject((o + n) % 4, last_answer(by_tag[o][k]), 1'b0);
          has_tag[o][k] = 1'b0;
        end
      end
    end
    drain();
    for (int s = 0; s < 4; s++) issue_reads(s, 5);
    for (int s = 0; s < 4; s++) collect_reads(s);
    read_free_counts(counts);

    // One flush per index, of the slice index % 4, while the other banks' tags of that index are
    // answered. The flushed tag's own completion comes after the first step and is unexpected.
    for (int k = 0; k < TAGS; k++) begin
      int f;
      int first_edge;
      f = k % 4;
      mgmt(command(OP_FLUSH, f, 0, k, 0), '0, 1, status, data);
      first_edge = rx_first_edge;
      for (int o = 0; o < 4; o++) begin
        if (!has_tag[o][k]) continue;
        if (o == f) begin
          inject((o + 1) % 4, last_answer(by_tag[o][k]), 1'b0);
        end else begin
          inject((o + k) % 4, wrong_domain_answer(by_tag[o][k]), 1'b0);
          inject((o + 1 + k / 4) % 4, last_answer(by_tag[o][k]), 1'b0);
          inject((o + 2 + k / 4) % 4, last_answer(by_tag[o][k]), 1'b0);
        end
        has_tag[o][k] = 1'b0;
      end
      while (cycle < first_edge + 8) tick();
      mgmt(command(OP_FLUSH, f, 0, k, 0), '0, 1, status, data);
      if (k % 64 == 63) read_free_counts(counts);
    end
    drain();
    for (int s = 0; s < 4; s++) held[s].delete();
    check_pool_full("after the flush sweep");
    check_logs();
    $display("tag sweeps: proxied %0d, restored %0d, unexpected %0d", model.proxied, model.restored, model.unexpected);
  endtask

  // ------------------------------------------------------------------

  logic bench_ready = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand64());
    model = new(TAGS);
    for (int s = 0; s < 4; s++) begin
      west_valid[s] = 1'b0;
      west_header[s] = '0;
      east_ready[s] = 1'b1;
      east_np_space[s] = 1'b1;
      east_force[s] = 1;
      np_space_force[s] = 1;
      east_ready_percent[s] = 100;
      np_space_percent[s] = 100;
      presenting[s] = 1'b0;
      present[s] = '0;
      prev_east_valid[s] = 1'b0;
      prev_east_taken[s] = 1'b0;
      prev_east_decision[s] = '0;
      east_first_seen[s] = 0;
      prev_np_space[s] = 1'b1;
      np_ready_low_edges[s] = 0;
      posted_while_np_low[s] = 0;
      np_accepted[s] = 0;
      accepted[s] = 0;
      transfers[s] = 0;
      window_count[s] = 0;
      east_ready_ever_low[s] = 1'b0;
      for (int i = 0; i < 256; i++) has_tag[s][i] = 1'b0;
    end
    thermal_sensor_env::code_value = 0;
    thermal_sensor_env::trip_level = 1'b0;
    rsp_hold = '0;
    rx_beat0 = '0;
    rx_beat1 = '0;
    rsp_beat0 = '0;
    $display("test %s seed %0d period %0d ps TAGS %0d", test_name, seed, period_ps, TAGS);

    if (!(test_name inside {"workload", "backpressure", "mgmt_live", "reset", "errors", "tag_pressure", "banks", "window", "completions", "flush", "translate", "sensor"})) fail($sformatf("unknown test %s", test_name));
    bench_ready = 1'b1;
  end

  task automatic finish_test();
    finishing = 1'b1;
    if (model.in_flight() != 0) fail($sformatf("%0d headers never came out", model.in_flight()));
    $display("%0d decisions checked, errors by code: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             decisions_checked, model.errors_seen[1], model.errors_seen[2], model.errors_seen[3], model.errors_seen[4],
             model.errors_seen[5], model.errors_seen[6], model.errors_seen[7], model.errors_seen[8],
             model.errors_seen[9], model.errors_seen[10], model.errors_seen[11], model.errors_seen[12]);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test runs from an initial block of its own, so that the simulator builds each test as a
  // function of its own. As one function the whole testbench took over 40 minutes to compile.

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      cycle_limit = 30000;
      run_workload();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      cycle_limit = 30000;
      run_backpressure();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mgmt_live") begin
      cycle_limit = 40000;
      run_mgmt_live();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset") begin
      cycle_limit = 50000;
      run_reset();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      cycle_limit = 30000;
      run_errors();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "tag_pressure") begin
      cycle_limit = 50000;
      run_tag_pressure();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "banks") begin
      cycle_limit = 60000;
      run_banks();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "window") begin
      cycle_limit = 60000;
      run_window();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "completions") begin
      cycle_limit = 80000;
      run_completions();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "flush") begin
      cycle_limit = 40000;
      run_flush();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "translate") begin
      cycle_limit = 30000;
      run_translate();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "sensor") begin
      cycle_limit = 12000;
      run_sensor();
      finish_test();
    end
  end

  // clock: the half periods add up to the exact period at 1 ps resolution
  /* verilator lint_off ZERODLY */
  initial begin
    #0.001;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

endmodule
