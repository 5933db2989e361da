// Tag owner proof: a tag that the allocator of the watched slice holds free has no entry in its bank
// and no write or free of it on the way, and the bank's delayed write never lands on a valid tag of
// another domain. The watched slice and bank are PROOF_BANK (1 unless defined), and the watched tag is
// a free constant picked before the first reset, so the proof covers every tag. Each bit of
// proof_holds is proved by one-step induction from an edge at which all held
// (formal/prove_invariants).
`ifndef PROOF_BANK
`define PROOF_BANK 1
`endif

module tag_owner_proof
  import rtr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          west_valid,
  input  logic [3:0][175:0]   west_header,
  input  logic [3:0]          east_ready,
  input  logic [3:0]          east_np_space,
  input  logic                mgmt_valid,
  input  logic [63:0]         mgmt_data,
  input  logic                mgmt_last,
  input  logic                mgmt_rsp_ready,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  input  logic [7:0]          tag_choice,
  output logic                proof_env,
  output logic [108:0]        proof_holds
);

  wivenhoe_rtr rtr (
    .clk            (clk),
    .rst_n          (rst_n),
    .west0_valid    (west_valid[0]),
    .west0_header   (west_header[0]),
    .west1_valid    (west_valid[1]),
    .west1_header   (west_header[1]),
    .west2_valid    (west_valid[2]),
    .west2_header   (west_header[2]),
    .west3_valid    (west_valid[3]),
    .west3_header   (west_header[3]),
    .east0_ready    (east_ready[0]),
    .east0_np_space (east_np_space[0]),
    .east1_ready    (east_ready[1]),
    .east1_np_space (east_np_space[1]),
    .east2_ready    (east_ready[2]),
    .east2_np_space (east_np_space[2]),
    .east3_ready    (east_ready[3]),
    .east3_np_space (east_np_space[3]),
    .mgmt_valid     (mgmt_valid),
    .mgmt_data      (mgmt_data),
    .mgmt_last      (mgmt_last),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in)
  );

  localparam int B = `PROOF_BANK;

  logic       proof_armed = 1'b0;
  logic [7:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proof_armed <= 1'b1;
    end
    if (!proof_armed) begin
      tag <= tag_choice;
    end
  end

  // Slices: stage-1 request, allocation path and frees at the pins

  logic [3:0]      st1_valid, st1_tagreq, st1_last;
  logic [3:0][1:0] st1_owner;
  logic [3:0][7:0] st1_index;
  logic [3:0][2:0] st1_domain;
  logic [3:0]      req_valid, req_early, req_last, asks, go;
  logic [3:0][1:0] req_owner;
  logic [3:0][7:0] req_index;
  logic [3:0][2:0] req_domain;

  logic [3:0][TAGS-1:0] busy;
  logic [3:0]           st2_valid, st3_valid, st4_valid, st3_np, st4_np, found, allocated;
  logic [3:0][7:0]      idx3, idx4, idx_wr;
  logic [3:0][2:0]      dom4, dom_wr;
  logic [3:0]           wr_valid;
  logic [3:0]           armed;
  logic [3:0][7:0]      armed_index;
  logic [3:0][3:0]      pin_valid;
  logic [3:0][31:0]     pin_index;
  logic [3:0]           cfg_active;
  logic [3:0][2:0]      cfg_op;
  logic [3:0][1:0]      cfg_select;
  logic [3:0][10:0]     cfg_data;

`define PROOF_SLICE(n) \
  assign st1_valid[n] = rtr.u_slice``n.stage1_valid; \
  assign st1_tagreq[n] = rtr.u_slice``n.stage1_tag_request; \
  assign st1_last[n] = rtr.u_slice``n.stage1_last; \
  assign st1_owner[n] = rtr.u_slice``n.stage1_data[49:48]; \
  assign st1_index[n] = rtr.u_slice``n.stage1_data[47:40]; \
  assign st1_domain[n] = rtr.u_slice``n.stage1_data[166:164]; \
  assign req_valid[n] = rtr.u_slice``n.tag_req_valid; \
  assign req_early[n] = rtr.u_slice``n.tag_req_early; \
  assign req_last[n] = rtr.u_slice``n.tag_req_last; \
  assign asks[n] = rtr.u_slice``n.stage1_asks_tag; \
  assign go[n] = rtr.u_slice``n.stage1_go; \
  assign req_owner[n] = rtr.u_slice``n.tag_req_owner; \
  assign req_index[n] = rtr.u_slice``n.tag_req_index; \
  assign req_domain[n] = rtr.u_slice``n.tag_req_domain; \
  assign busy[n] = rtr.u_slice``n.u_tag_alloc.busy; \
  assign st2_valid[n] = rtr.u_slice``n.stage2_valid; \
  assign st3_valid[n] = rtr.u_slice``n.stage3_valid; \
  assign st4_valid[n] = rtr.u_slice``n.stage4_valid; \
  assign st3_np[n] = rtr.u_slice``n.stage3_non_posted; \
  assign st4_np[n] = rtr.u_slice``n.stage4_non_posted; \
  assign found[n] = rtr.u_slice``n.u_tag_alloc.found; \
  assign allocated[n] = rtr.u_slice``n.u_tag_alloc.allocated_q; \
  assign idx3[n] = rtr.u_slice``n.stage3_tag_index; \
  assign idx4[n] = rtr.u_slice``n.stage4_tag_index; \
  assign idx_wr[n] = rtr.u_slice``n.u_decision.tag_wr_index; \
  assign dom4[n] = rtr.u_slice``n.u_decision.target_domain; \
  assign dom_wr[n] = rtr.u_slice``n.u_decision.tag_wr_domain; \
  assign wr_valid[n] = rtr.u_slice``n.u_decision.tag_wr_valid; \
  assign armed[n] = rtr.u_slice``n.u_tag_alloc.armed_q; \
  assign armed_index[n] = rtr.u_slice``n.u_tag_alloc.armed_index_q; \
  assign pin_valid[n] = rtr.u_slice``n.free_in_valid_q; \
  assign pin_index[n] = rtr.u_slice``n.free_in_index_q; \
  assign cfg_active[n] = rtr.u_slice``n.cfg_active; \
  assign cfg_op[n] = rtr.u_slice``n.cfg_op_q; \
  assign cfg_select[n] = rtr.u_slice``n.cfg_select_q; \
  assign cfg_data[n] = rtr.u_slice``n.cfg_data_q[10:0];

  `PROOF_SLICE(0)
  `PROOF_SLICE(1)
  `PROOF_SLICE(2)
  `PROOF_SLICE(3)

  // Band: grants, delay lines and the free crossbar

  logic [3:0]           grant;
  logic [3:0][4:0]      line_request, line_last, line_hit;
  logic [3:0][4:0][1:0] line_owner;
  logic [3:0][4:0][7:0] line_index;

  assign grant = rtr.u_tag_xbar.tag_req_grant;
  assign line_request = rtr.u_tag_xbar.line_request_q;
  assign line_last = rtr.u_tag_xbar.line_last_q;
  assign line_hit = rtr.u_tag_xbar.line_hit_q;
  assign line_owner = rtr.u_tag_xbar.line_owner_q;
  assign line_index = rtr.u_tag_xbar.line_index_q;

  // Banks: booked, waiting and flight records of the read order

  logic [3:0][1:0]      bk_booked;
  logic [3:0][1:0][1:0] bk_booked_slice;
  logic [3:0][1:0][7:0] bk_booked_index;
  logic [3:0][1:0]      bk_booked_last;
  logic [3:0][1:0][4:0] bk_booked_targets;
  logic [3:0][3:0]      bk_waiting;
  logic [3:0][3:0][7:0] bk_waiting_index;
  logic [3:0][3:0]      bk_waiting_last;
  logic [3:0][3:0][4:0] bk_waiting_targets;
  logic [3:0]           bk_flight_read, bk_flight_early;
  logic [3:0][1:0]      bk_flight_slice;
  logic [3:0][7:0]      bk_flight_index;
  logic [3:0][2:0]      bk_flight_domain;
  logic [3:0]           bk_flight_last;
  logic [3:0][4:0]      bk_flight_targets;
  logic [3:0]           bk_w2v;
  logic [3:0][7:0]      bk_w2idx;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bk_booked[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.booked_valid_q;
    assign bk_booked_slice[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.booked_slice_q;
    assign bk_booked_index[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.booked_index_q;
    assign bk_booked_last[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.booked_last_q;
    assign bk_booked_targets[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.booked_targets_q;
    assign bk_waiting[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.waiting_q;
    assign bk_waiting_index[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.waiting_index_q;
    assign bk_waiting_last[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.waiting_last_q;
    assign bk_waiting_targets[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.waiting_targets_q;
    assign bk_flight_read[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_read_q;
    assign bk_flight_early[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_early_q;
    assign bk_flight_slice[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_slice_q;
    assign bk_flight_index[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_index_q;
    assign bk_flight_domain[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_domain_q;
    assign bk_flight_last[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_last_q;
    assign bk_flight_targets[b] = rtr.u_tag_xbar.g_bank[b].u_bank.u_arbiter.flight_targets_q;
    assign bk_w2v[b] = rtr.u_tag_xbar.g_bank[b].u_bank.write2_valid_q;
    assign bk_w2idx[b] = rtr.u_tag_xbar.g_bank[b].u_bank.write2_index_q;
  end

  // Targets of a record in the delay line of its slice
  // Bit p of a registered record's targets (p from 1) serves the header at line position p - 1. The
  // record's headers all asked bank b with its index, and at most one of them, which the record's last
  // flag then shows, carries the last flag.
  function automatic logic targets_match(input logic [4:0] targets, input logic [4:0] request,
                                         input logic [4:0][1:0] owner, input logic [4:0][7:0] index,
                                         input logic [1:0] bank, input logic [7:0] read_index);
    logic ok;
    ok = !targets[0];
    for (int p = 1; p < 5; p++) begin
      if (targets[p] && !(request[p - 1] && owner[p - 1] == bank && index[p - 1] == read_index)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  function automatic logic lasts_match(input logic [4:0] targets, input logic [4:0] last, input logic record_last);
    logic [3:0] lasts;
    lasts = targets[4:1] & last[3:0];
    return (lasts == 4'd0 || record_last) && (lasts & (lasts - 4'd1)) == 4'd0;
  endfunction

  // Watched bank and allocator

  logic       busy_w;
  logic       valid_w;
  logic [2:0] domain_w;
  logic       pending_clear_w;

  assign busy_w = busy[B][tag];
  assign valid_w = rtr.u_tag_xbar.g_bank[B].u_bank.valid_q[tag];
  assign domain_w = rtr.u_tag_xbar.g_bank[B].u_bank.domain_q[tag];
  assign pending_clear_w = rtr.u_tag_xbar.g_bank[B].u_bank.pending_q
                           && rtr.u_tag_xbar.g_bank[B].u_bank.pending_index_q == tag;

  logic [7:0] idx_w1, idx_w2;
  logic [2:0] dom_w1, dom_w2;
  logic       st3_alloc, st4_alloc, w0_valid, w1_valid, w2_valid;

  assign idx_w1 = rtr.u_tag_xbar.g_bank[B].u_bank.write1_index_q;
  assign idx_w2 = rtr.u_tag_xbar.g_bank[B].u_bank.write2_index_q;
  assign dom_w1 = rtr.u_tag_xbar.g_bank[B].u_bank.write1_domain_q;
  assign dom_w2 = rtr.u_tag_xbar.g_bank[B].u_bank.write2_domain_q;
  assign st3_alloc = st3_valid[B] && st3_np[B];
  assign st4_alloc = st4_valid[B] && st4_np[B];
  assign w0_valid = wr_valid[B];
  assign w1_valid = rtr.u_tag_xbar.g_bank[B].u_bank.write1_valid_q;
  assign w2_valid = bk_w2v[B];

  // Holders of the watched tag
  // A request holds the tag as an allocation in stages 3 and 4, as the entry write on its way, as
  // the valid entry without a pending clear, or, for a last completion whose read found it, in its
  // slice's delay line, the crossbar's free register and the owner's pin register. A valid bit whose
  // clear is pending has already handed the tag to the delay line. At most one of these is set, and
  // any of them means the busy bit is set.

  logic t_s3, t_s4, t_w0, t_w1, t_w2, t_v;
  logic [3:0][4:0] t_line;
  logic [3:0] t_x, t_pin;

  assign t_s3 = st3_alloc && idx3[B] == tag;
  assign t_s4 = st4_alloc && idx4[B] == tag;
  assign t_w0 = w0_valid && idx_wr[B] == tag;
  assign t_w1 = w1_valid && idx_w1 == tag;
  assign t_w2 = w2_valid && idx_w2 == tag;
  assign t_v = valid_w && !pending_clear_w;

  for (genvar s = 0; s < 4; s++) begin : g_holder
    for (genvar p = 0; p < 5; p++) begin : g_position
      assign t_line[s][p] = line_request[s][p] && line_last[s][p] && line_hit[s][p] && line_owner[s][p] == 2'(B)
                            && line_index[s][p] == tag;
    end
    assign t_x[s] = rtr.u_tag_xbar.free_in_valid[B][s] && rtr.u_tag_xbar.free_index_q[s] == tag;
    assign t_pin[s] = pin_valid[B][s] && pin_index[B][8*s +: 8] == tag;
  end

  logic [5:0] holders;

  always_comb begin
    holders = 6'(t_s3) + 6'(t_s4) + 6'(t_w0) + 6'(t_w1) + 6'(t_w2) + 6'(t_v);
    for (int s = 0; s < 4; s++) begin
      holders = holders + 6'(t_x[s]) + 6'(t_pin[s]);
      for (int p = 0; p < 5; p++) begin
        holders = holders + 6'(t_line[s][p]);
      end
    end
  end

  logic [4:0] line_any;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      line_any[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        line_any[p] = line_any[p] || t_line[s][p];
      end
    end
  end

  // Tag flush of the watched tag

  logic        pending_w;
  logic        armed_w;
  logic [15:0] age;
  logic        none_or_picked;

  assign pending_w = rtr.u_config.pending_q && !rtr.u_config.cancelled_q
                     && rtr.u_config.pending_slice_q == 2'(B) && rtr.u_config.pending_index_q == tag;
  assign armed_w = armed[B] && armed_index[B] == tag;
  assign age = rtr.u_config.pending_age_q;
  assign none_or_picked = holders == 6'd0 || (holders == 6'd1 && t_s3 && allocated[B]);

  logic first_step_sent, second_step_sent, first_step_taken, second_step_taken;

  assign first_step_sent = rtr.u_config.cfg_valid && rtr.u_config.cfg_op == CFG_CONTROL
                           && rtr.u_config.cfg_select == CONTROL_FLUSH_FREE && !rtr.u_config.cfg_data[10];
  assign second_step_sent = rtr.u_config.cfg_valid && rtr.u_config.cfg_op == CFG_CONTROL
                            && rtr.u_config.cfg_select == CONTROL_FLUSH_FREE && rtr.u_config.cfg_data[10];
  assign first_step_taken = cfg_active[B] && cfg_op[B] == CFG_CONTROL && cfg_select[B] == CONTROL_FLUSH_FREE
                            && !cfg_data[B][10];
  assign second_step_taken = cfg_active[B] && cfg_op[B] == CFG_CONTROL && cfg_select[B] == CONTROL_FLUSH_FREE
                             && cfg_data[B][10] && cfg_data[B][9:0] == {2'(B), tag};

  // Copies of the write that set the watched tag's entry
  // Stages 3 and 4 and the write registers keep their last header when no new one arrives. The
  // same_* bits say that two neighbouring positions hold one header, and the copy_* bits that a
  // position holds the header whose write last set the entry.

  logic same34, same4w, same1, same2;
  logic copy3, copy4, copy_wr, copy_w1, copy_w2;
  logic adv2, adv3, adv4;

  assign adv2 = st2_valid[B];
  assign adv3 = st3_valid[B];
  assign adv4 = st4_valid[B];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same34 <= 1'b0;
      same4w <= 1'b0;
      same1 <= 1'b0;
      same2 <= 1'b0;
      copy3 <= 1'b0;
      copy4 <= 1'b0;
      copy_wr <= 1'b0;
      copy_w1 <= 1'b0;
      copy_w2 <= 1'b0;
    end else begin
      same34 <= !adv2 && (adv3 || same34);
      same4w <= !adv3 && (adv4 || same4w);
      same1 <= !adv4 || same4w;
      same2 <= same1;
      if (t_w2) begin
        copy_w2 <= same2;
        copy_w1 <= same2 && same1;
        copy_wr <= same2 && same1 && (!adv4 || same4w);
        copy4 <= same2 && same1 && same4w && (!adv3 || same34);
        copy3 <= !adv2 && same2 && same1 && same4w && same34;
      end else begin
        copy_w2 <= copy_w1;
        copy_w1 <= copy_wr;
        copy_wr <= adv4 ? copy4 : copy_wr;
        copy4 <= adv3 ? copy3 : copy4;
        copy3 <= !adv2 && copy3;
      end
    end
  end

  // Invariants

  logic [47:0] pair_holds;
  logic [1:0]  hit_holds;
  logic [11:0] slice_holds;
  logic [2:0]  holder_holds;
  logic        lane_holds;
  logic [17:0] flush_holds;
  logic [24:0] write_holds;

  for (genvar b = 0; b < 4; b++) begin : g_pair
    localparam int K = 12 * b;

    // booked reads, grants waiting for an edge and the read in flight serve headers that asked bank b
    for (genvar k = 0; k < 2; k++) begin : g_booked
      assign pair_holds[K+k] = !bk_booked[b][k]
                               || (targets_match(bk_booked_targets[b][k], line_request[bk_booked_slice[b][k]],
                                                 line_owner[bk_booked_slice[b][k]], line_index[bk_booked_slice[b][k]],
                                                 2'(b), bk_booked_index[b][k])
                                   && lasts_match(bk_booked_targets[b][k], line_last[bk_booked_slice[b][k]],
                                                  bk_booked_last[b][k]));
    end
    for (genvar s = 0; s < 4; s++) begin : g_waiting
      assign pair_holds[K+2+s] = !bk_waiting[b][s]
                                 || (targets_match(bk_waiting_targets[b][s], line_request[s], line_owner[s],
                                                   line_index[s], 2'(b), bk_waiting_index[b][s])
                                     && lasts_match(bk_waiting_targets[b][s], line_last[s], bk_waiting_last[b][s]));

      // an early read serves only the header that it was made for
      assign pair_holds[K+6+s] = !(bk_flight_early[b] && bk_flight_slice[b] == 2'(s) && req_early[s] && req_valid[s]
                                   && req_owner[s] == 2'(b))
                                 || req_index[s] == bk_flight_index[b];
    end
    assign pair_holds[K+10] = !bk_flight_read[b]
                              || (targets_match(bk_flight_targets[b], line_request[bk_flight_slice[b]],
                                                line_owner[bk_flight_slice[b]], line_index[bk_flight_slice[b]],
                                                2'(b), bk_flight_index[b])
                                  && lasts_match(bk_flight_targets[b], line_last[bk_flight_slice[b]], bk_flight_last[b]));

    // an early read is made only at an edge that no due read takes
    assign pair_holds[K+11] = !(bk_flight_early[b] && bk_flight_read[b]);
  end

  // a booked read that found the watched tag before its edge finds it valid at its edge, and an early
  // read is never a booked one
  assign hit_holds[0] = !(bk_flight_read[B] && rtr.u_tag_xbar.g_bank[B].u_bank.u_arbiter.flight_booked_q
                          && rtr.u_tag_xbar.g_bank[B].u_bank.booked_hit_q && bk_flight_index[B] == tag)
                        || valid_w;
  assign hit_holds[1] = !(bk_flight_early[B] && rtr.u_tag_xbar.g_bank[B].u_bank.u_arbiter.flight_booked_q);

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_holds[3*s] = req_owner[s] == st1_owner[s] && req_index[s] == st1_index[s]
                              && req_domain[s] == st1_domain[s];
    assign slice_holds[3*s+1] = req_valid[s] == asks[s];
    assign slice_holds[3*s+2] = !asks[s] || (st1_valid[s] && st1_tagreq[s] && !go[s]);
  end

  assign holder_holds[0] = holders <= 6'd1;
  assign holder_holds[1] = holders == 6'd0 || busy_w;
  assign holder_holds[2] = allocated[B] == st3_alloc;

  // no two lanes free the watched tag at one edge, at the crossbar or at the owner's pins, which is
  // where a free counted twice would inflate the owner's free count
  assign lane_holds = $countones(t_x) <= 1 && $countones(t_pin) <= 1;

  assign flush_holds[0] = !rtr.u_config.pending_q || age >= 16'd1;
  assign flush_holds[1] = !(rtr.u_config.pending_q && age == 16'd1) || rtr.u_config.flush_valid;
  assign flush_holds[2] = !(pending_w && age >= 16'd2 && valid_w);
  for (genvar p = 0; p < 5; p++) begin : g_flush_line
    assign flush_holds[3+p] = !(pending_w && age >= 16'(p + 3) && line_any[p]);
  end
  assign flush_holds[8] = !(pending_w && age >= 16'd8 && |t_x);
  assign flush_holds[9] = !(pending_w && age >= 16'd2 && |t_pin);
  assign flush_holds[10] = !(pending_w && armed_w && age >= 16'd4 && t_s4);
  assign flush_holds[11] = !(pending_w && armed_w && age >= 16'd5 && t_w0);
  assign flush_holds[12] = !(pending_w && armed_w && age >= 16'd6 && t_w1);
  assign flush_holds[13] = !(pending_w && armed_w && age >= 16'd7 && t_w2);
  assign flush_holds[14] = !first_step_sent
                           || (rtr.u_config.pending_q && age == 16'd1
                               && rtr.u_config.pending_slice_q == rtr.u_config.cfg_data[9:8]
                               && rtr.u_config.pending_index_q == rtr.u_config.cfg_data[7:0]
                               && rtr.u_config.state_q != 3'd3 && rtr.u_config.state_q != 3'd4);
  assign flush_holds[15] = !first_step_taken
                           || (rtr.u_config.pending_q && age == 16'd2
                               && rtr.u_config.pending_slice_q == cfg_data[B][9:8]
                               && rtr.u_config.pending_index_q == cfg_data[B][7:0]);
  assign flush_holds[16] = !second_step_sent
                           || (rtr.u_config.pending_q && age >= 16'd9
                               && rtr.u_config.pending_slice_q == rtr.u_config.cfg_data[9:8]
                               && rtr.u_config.pending_index_q == rtr.u_config.cfg_data[7:0]
                               && (!(rtr.u_config.cfg_data[9:0] == {2'(B), tag} && armed_w) || none_or_picked));
  assign flush_holds[17] = !(second_step_taken && armed_w) || none_or_picked;

  assign write_holds[0] = !same34 || idx3[B] == idx4[B];
  assign write_holds[1] = !same4w || (idx_wr[B] == idx4[B] && dom_wr[B] == dom4[B]);
  assign write_holds[2] = !same1 || (idx_w1 == idx_wr[B] && dom_w1 == dom_wr[B]);
  assign write_holds[3] = !same2 || (idx_w2 == idx_w1 && dom_w2 == dom_w1);
  assign write_holds[4] = !t_w2 || ((idx_w1 != tag || same2) && (idx_wr[B] != tag || (same2 && same1))
                                    && (idx4[B] != tag || (same2 && same1 && same4w))
                                    && (idx3[B] != tag || (same2 && same1 && same4w && same34)));
  assign write_holds[5] = !t_w1 || ((idx_wr[B] != tag || same1) && (idx4[B] != tag || (same1 && same4w))
                                    && (idx3[B] != tag || (same1 && same4w && same34)));
  assign write_holds[6] = !t_w0 || ((idx4[B] != tag || same4w) && (idx3[B] != tag || (same4w && same34)));
  assign write_holds[7] = !t_s4 || idx3[B] != tag || same34;
  assign write_holds[8] = !(valid_w && idx3[B] == tag) || copy3;
  assign write_holds[9] = !(valid_w && idx4[B] == tag) || copy4;
  assign write_holds[10] = !(valid_w && idx_wr[B] == tag) || copy_wr;
  assign write_holds[11] = !(valid_w && idx_w1 == tag) || copy_w1;
  assign write_holds[12] = !(valid_w && idx_w2 == tag) || copy_w2;
  assign write_holds[13] = !(valid_w && copy3) || idx3[B] == tag;
  assign write_holds[14] = !(valid_w && copy4) || (idx4[B] == tag && dom4[B] == domain_w);
  assign write_holds[15] = !(valid_w && copy_wr) || (idx_wr[B] == tag && dom_wr[B] == domain_w);
  assign write_holds[16] = !(valid_w && copy_w1) || (idx_w1 == tag && dom_w1 == domain_w);
  assign write_holds[17] = !(valid_w && copy_w2) || (idx_w2 == tag && dom_w2 == domain_w);

  // a new header is not yet in the next position, and the writer's copies run back from the oldest
  assign write_holds[18] = !(adv3 && same34);
  assign write_holds[19] = !(adv4 && same4w);
  assign write_holds[20] = !copy3 || (!adv3 && same34 && copy4);
  assign write_holds[21] = !copy4 || (!adv4 && same4w && copy_wr);
  assign write_holds[22] = !copy_wr || (same1 && copy_w1);
  assign write_holds[23] = !copy_w1 || (same2 && copy_w2);

  // the register that lands at the next edge without a write names no valid tag of another domain
  assign write_holds[24] = !(!w2_valid && idx_w2 == tag && valid_w && dom_w2 != domain_w);

  assign proof_holds = {write_holds, flush_holds, lane_holds, holder_holds, slice_holds, hit_holds, pair_holds}
                       | {109{!proof_armed}};

  // Assumptions of this edge and the last, and every invariant one edge back
  // The watched slice's header in stage 2 finds a free tag, which the tag pool proof shows under the
  // ingress rule.
  logic proof_was_ok = 1'b1;
  logic proof_env_was = 1'b1;
  logic proof_env_now;
  logic pick_ok;

`ifdef PROOF_WITHOUT_PICK_RULE
  assign pick_ok = 1'b1;
`else
  assign pick_ok = !st2_valid[B] || found[B];
`endif
  assign proof_env_now = !scan_en && proof_was_ok && (!proof_armed || pick_ok);
  assign proof_env = proof_env_now && proof_env_was;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
    proof_env_was <= proof_env_now;
  end

endmodule
