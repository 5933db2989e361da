// Tag owner proof: a tag that slice 1's allocator holds free has no entry in bank 1 and no write or
// free of it on the way, and bank 1's delayed write never lands on a valid tag of another domain.
// The watched tag is a free constant picked before the first reset, so the proof covers every tag.
// Each bit of proof_holds is proved by one-step induction from an edge at which all held
// (formal/prove_invariants).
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
  output logic [197:0]        proof_holds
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

  // Headers of the four slices by stage

  logic [3:0]      st1_valid, st2_valid, st3_valid, st4_valid, st5_valid;
  logic [3:0]      st1_tagreq, st2_tagreq, st3_tagreq, st4_tagreq, st5_tagreq;
  logic [3:0]      st1_last, st2_last, st3_last, st4_last, st5_last;
  logic [3:0][1:0] st1_owner, st2_owner, st3_owner, st4_owner, st5_owner;
  logic [3:0][7:0] st1_index, st2_index, st3_index, st4_index, st5_index;
  logic [3:0][2:0] st1_domain, st2_domain, st3_domain, st4_domain;
  logic [3:0]      st5_hit;

  logic [3:0]      req_valid, req_early, asks, go;
  logic [3:0][1:0] req_owner;
  logic [3:0][7:0] req_index;
  logic [3:0][2:0] req_domain;

  logic [3:0]      free_valid;
  logic [3:0][1:0] free_owner;
  logic [3:0][7:0] free_index;

`define PROOF_SLICE(n) \
  assign st1_valid[n] = rtr.u_slice``n.stage1_valid; \
  assign st2_valid[n] = rtr.u_slice``n.stage2_valid; \
  assign st3_valid[n] = rtr.u_slice``n.stage3_valid; \
  assign st4_valid[n] = rtr.u_slice``n.stage4_valid; \
  assign st5_valid[n] = rtr.u_slice``n.stage5_valid; \
  assign st1_tagreq[n] = rtr.u_slice``n.stage1_tag_request; \
  assign st2_tagreq[n] = rtr.u_slice``n.stage2_tag_request; \
  assign st3_tagreq[n] = rtr.u_slice``n.stage3_tag_request; \
  assign st4_tagreq[n] = rtr.u_slice``n.stage4_tag_request; \
  assign st5_tagreq[n] = rtr.u_slice``n.u_decision.stage5_tag_request; \
  assign st1_last[n] = rtr.u_slice``n.stage1_last; \
  assign st2_last[n] = rtr.u_slice``n.stage2_last; \
  assign st3_last[n] = rtr.u_slice``n.stage3_last; \
  assign st4_last[n] = rtr.u_slice``n.stage4_last; \
  assign st5_last[n] = rtr.u_slice``n.u_decision.stage5_last; \
  assign st1_owner[n] = rtr.u_slice``n.stage1_data[49:48]; \
  assign st2_owner[n] = rtr.u_slice``n.stage2_data[49:48]; \
  assign st3_owner[n] = rtr.u_slice``n.stage3_data[49:48]; \
  assign st4_owner[n] = rtr.u_slice``n.stage4_data[49:48]; \
  assign st5_owner[n] = rtr.u_slice``n.u_decision.stage5_data[49:48]; \
  assign st1_index[n] = rtr.u_slice``n.stage1_data[47:40]; \
  assign st2_index[n] = rtr.u_slice``n.stage2_data[47:40]; \
  assign st3_index[n] = rtr.u_slice``n.stage3_data[47:40]; \
  assign st4_index[n] = rtr.u_slice``n.stage4_data[47:40]; \
  assign st5_index[n] = rtr.u_slice``n.u_decision.stage5_data[47:40]; \
  assign st1_domain[n] = rtr.u_slice``n.stage1_data[166:164]; \
  assign st2_domain[n] = rtr.u_slice``n.stage2_data[166:164]; \
  assign st3_domain[n] = rtr.u_slice``n.stage3_data[166:164]; \
  assign st4_domain[n] = rtr.u_slice``n.stage4_data[166:164]; \
  assign st5_hit[n] = rtr.u_slice``n.u_decision.stage5_tag_hit; \
  assign req_valid[n] = rtr.u_slice``n.tag_req_valid; \
  assign req_early[n] = rtr.u_slice``n.tag_req_early; \
  assign asks[n] = rtr.u_slice``n.stage1_asks_tag; \
  assign go[n] = rtr.u_slice``n.stage1_go; \
  assign req_owner[n] = rtr.u_slice``n.tag_req_owner; \
  assign req_index[n] = rtr.u_slice``n.tag_req_index; \
  assign req_domain[n] = rtr.u_slice``n.tag_req_domain; \
  assign free_valid[n] = rtr.u_slice``n.u_decision.tag_free_valid; \
  assign free_owner[n] = rtr.u_slice``n.u_decision.tag_free_owner; \
  assign free_index[n] = rtr.u_slice``n.u_decision.tag_free_index;

  `PROOF_SLICE(0)
  `PROOF_SLICE(1)
  `PROOF_SLICE(2)
  `PROOF_SLICE(3)

  // Banks

  logic [3:0]      bk_reserved, bk_res_last;
  logic [3:0][1:0] bk_res_slice;
  logic [3:0][7:0] bk_res_index;
  logic [3:0][2:0] bk_res_domain;
  logic [3:0]      bk_fv, bk_fa, bk_fe, bk_fsh, bk_flast, bk_fehit, bk_flhit;
  logic [3:0][1:0] bk_fslice;
  logic [3:0][7:0] bk_findex;
  logic [3:0][2:0] bk_fdomain;
  logic [3:0][3:0] bk_egq, bk_rep;
  logic [3:0]      bk_sav, bk_evq, bk_ev;
  logic [3:0][1:0] bk_saslice, bk_esq, bk_es;
  logic [3:0]      bk_w2v;
  logic [3:0][7:0] bk_w2idx;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bk_reserved[b] = rtr.u_tag_xbar.g_bank[b].u_bank.slot_a_reserved;
    assign bk_res_last[b] = rtr.u_tag_xbar.g_bank[b].u_bank.reserved_last_q;
    assign bk_res_slice[b] = rtr.u_tag_xbar.g_bank[b].u_bank.reserved_slice_q;
    assign bk_res_index[b] = rtr.u_tag_xbar.g_bank[b].u_bank.reserved_index_q;
    assign bk_res_domain[b] = rtr.u_tag_xbar.g_bank[b].u_bank.reserved_domain_q;
    assign bk_fv[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_valid_q;
    assign bk_fa[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_slot_a_q;
    assign bk_fe[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_early_read_q;
    assign bk_fsh[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_shared_q;
    assign bk_flast[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_last_q;
    assign bk_fehit[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_early_hit_q;
    assign bk_flhit[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_late_hit;
    assign bk_fslice[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_slice_q;
    assign bk_findex[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_index_q;
    assign bk_fdomain[b] = rtr.u_tag_xbar.g_bank[b].u_bank.flight_domain_q;
    assign bk_egq[b] = rtr.u_tag_xbar.g_bank[b].u_bank.early_granted_q;
    assign bk_rep[b] = rtr.u_tag_xbar.g_bank[b].u_bank.repeat_q;
    assign bk_sav[b] = rtr.u_tag_xbar.g_bank[b].u_bank.slot_a_valid;
    assign bk_saslice[b] = rtr.u_tag_xbar.g_bank[b].u_bank.slot_a_slice;
    assign bk_evq[b] = rtr.u_tag_xbar.g_bank[b].u_bank.early_valid_q;
    assign bk_esq[b] = rtr.u_tag_xbar.g_bank[b].u_bank.early_slice_q;
    assign bk_ev[b] = rtr.u_tag_xbar.g_bank[b].u_bank.early_valid;
    assign bk_es[b] = rtr.u_tag_xbar.g_bank[b].u_bank.early_slice;
    assign bk_w2v[b] = rtr.u_tag_xbar.g_bank[b].u_bank.write2_valid_q;
    assign bk_w2idx[b] = rtr.u_tag_xbar.g_bank[b].u_bank.write2_index_q;
  end

  // Bank 1 and the allocator of slice 1, at the watched tag

  logic       busy_w;
  logic       valid_w;
  logic [2:0] domain_w;

  assign busy_w = rtr.u_slice1.u_tag_alloc.busy[tag];
  assign valid_w = rtr.u_tag_xbar.g_bank[1].u_bank.valid_q[tag];
  assign domain_w = rtr.u_tag_xbar.g_bank[1].u_bank.domain_q[tag];

  logic [7:0] idx3, idx4, idx_wr, idx_w1, idx_w2;
  logic [2:0] dom4, dom_wr, dom_w1, dom_w2;
  logic       st3_alloc, st4_alloc, wr_valid, w1_valid, w2_valid;

  assign idx3 = rtr.u_slice1.stage3_tag_index;
  assign idx4 = rtr.u_slice1.stage4_tag_index;
  assign idx_wr = rtr.u_slice1.u_decision.tag_wr_index;
  assign idx_w1 = rtr.u_tag_xbar.g_bank[1].u_bank.write1_index_q;
  assign idx_w2 = rtr.u_tag_xbar.g_bank[1].u_bank.write2_index_q;
  assign dom4 = rtr.u_slice1.u_decision.target_domain;
  assign dom_wr = rtr.u_slice1.u_decision.tag_wr_domain;
  assign dom_w1 = rtr.u_tag_xbar.g_bank[1].u_bank.write1_domain_q;
  assign dom_w2 = rtr.u_tag_xbar.g_bank[1].u_bank.write2_domain_q;
  assign st3_alloc = rtr.u_slice1.stage3_valid && rtr.u_slice1.stage3_non_posted;
  assign st4_alloc = rtr.u_slice1.stage4_valid && rtr.u_slice1.stage4_non_posted;
  assign wr_valid = rtr.u_slice1.u_decision.tag_wr_valid;
  assign w1_valid = rtr.u_tag_xbar.g_bank[1].u_bank.write1_valid_q;
  assign w2_valid = rtr.u_tag_xbar.g_bank[1].u_bank.write2_valid_q;

  // Holders of the watched tag
  // A request holds the tag as an allocation in stages 3 and 4, as the entry write on its way, as
  // the valid entry, or as the free of a last completion that found it. At most one of these is
  // set, and any of them means the busy bit is set.

  logic t_s3, t_s4, t_w0, t_w1, t_w2, t_v;
  logic [3:0] hdr2_w, hdr3_w, hdr4_w, hdr5_w;
  logic [3:0] t_a, t_eq, t_e, t_4, t_5, t_6, t_7, t_8;

  assign t_s3 = st3_alloc && idx3 == tag;
  assign t_s4 = st4_alloc && idx4 == tag;
  assign t_w0 = wr_valid && idx_wr == tag;
  assign t_w1 = w1_valid && idx_w1 == tag;
  assign t_w2 = w2_valid && idx_w2 == tag;
  assign t_v = valid_w;

  for (genvar s = 0; s < 4; s++) begin : g_holder
    assign hdr2_w[s] = st2_valid[s] && st2_tagreq[s] && st2_last[s] && st2_owner[s] == 2'd1 && st2_index[s] == tag;
    assign hdr3_w[s] = st3_valid[s] && st3_tagreq[s] && st3_last[s] && st3_owner[s] == 2'd1 && st3_index[s] == tag;
    assign hdr4_w[s] = st4_valid[s] && st4_tagreq[s] && st4_last[s] && st4_owner[s] == 2'd1 && st4_index[s] == tag;
    assign hdr5_w[s] = st5_valid[s] && st5_tagreq[s] && st5_last[s] && st5_owner[s] == 2'd1 && st5_index[s] == tag;
    assign t_a[s] = rtr.u_tag_xbar.g_bank[1].u_bank.slot_a_valid
                    && rtr.u_tag_xbar.g_bank[1].u_bank.slot_a_slice == 2'(s)
                    && rtr.u_tag_xbar.g_bank[1].u_bank.slot_a_hit && hdr3_w[s];
    assign t_eq[s] = rtr.u_tag_xbar.g_bank[1].u_bank.early_valid_q
                     && rtr.u_tag_xbar.g_bank[1].u_bank.early_slice_q == 2'(s)
                     && rtr.u_tag_xbar.g_bank[1].u_bank.early_hit_q && hdr2_w[s];
    assign t_e[s] = rtr.u_tag_xbar.g_bank[1].u_bank.early_valid
                    && rtr.u_tag_xbar.g_bank[1].u_bank.early_slice == 2'(s)
                    && rtr.u_tag_xbar.g_bank[1].u_bank.early_hit && hdr3_w[s];
    assign t_4[s] = hdr4_w[s] && rtr.u_tag_xbar.tag_rsp_hit[s];
    assign t_5[s] = hdr5_w[s] && st5_hit[s];
    assign t_6[s] = free_valid[s] && free_owner[s] == 2'd1 && free_index[s] == tag;
    assign t_7[s] = rtr.u_tag_xbar.free_in_valid[1][s] && rtr.u_tag_xbar.free_index_q[s] == tag;
    assign t_8[s] = rtr.u_slice1.free_in_valid_q[s] && rtr.u_slice1.free_in_index_q[8*s +: 8] == tag;
  end

  logic [5:0] holders;

  always_comb begin
    holders = 6'(t_s3) + 6'(t_s4) + 6'(t_w0) + 6'(t_w1) + 6'(t_w2) + 6'(t_v);
    for (int s = 0; s < 4; s++) begin
      holders = holders + 6'(t_a[s]) + 6'(t_eq[s]) + 6'(t_e[s]) + 6'(t_4[s]) + 6'(t_5[s]) + 6'(t_6[s])
                + 6'(t_7[s]) + 6'(t_8[s]);
    end
  end

  // Tag flush of the watched tag

  logic        pending_w;
  logic        armed_w;
  logic [15:0] age;
  logic        allocated;
  logic        none_or_picked;

  assign pending_w = rtr.u_config.pending_q && !rtr.u_config.cancelled_q
                     && rtr.u_config.pending_slice_q == 2'd1 && rtr.u_config.pending_index_q == tag;
  assign armed_w = rtr.u_slice1.u_tag_alloc.armed_q && rtr.u_slice1.u_tag_alloc.armed_index_q == tag;
  assign age = rtr.u_config.pending_age_q;
  assign allocated = rtr.u_slice1.u_tag_alloc.allocated_q;
  assign none_or_picked = holders == 6'd0 || (holders == 6'd1 && t_s3 && allocated);

  logic first_step_sent, second_step_sent, first_step_taken, second_step_taken;

  assign first_step_sent = rtr.u_config.cfg_valid && rtr.u_config.cfg_op == CFG_CONTROL
                           && rtr.u_config.cfg_select == CONTROL_FLUSH_FREE && !rtr.u_config.cfg_data[10];
  assign second_step_sent = rtr.u_config.cfg_valid && rtr.u_config.cfg_op == CFG_CONTROL
                            && rtr.u_config.cfg_select == CONTROL_FLUSH_FREE && rtr.u_config.cfg_data[10];
  assign first_step_taken = rtr.u_slice1.cfg_active && rtr.u_slice1.cfg_op_q == CFG_CONTROL
                            && rtr.u_slice1.cfg_select_q == CONTROL_FLUSH_FREE && !rtr.u_slice1.cfg_data_q[10];
  assign second_step_taken = rtr.u_slice1.cfg_active && rtr.u_slice1.cfg_op_q == CFG_CONTROL
                             && rtr.u_slice1.cfg_select_q == CONTROL_FLUSH_FREE && rtr.u_slice1.cfg_data_q[10]
                             && rtr.u_slice1.cfg_data_q[9:0] == {2'd1, tag};

  // Copies of the write that set the watched tag's entry
  // Stages 3 and 4 and the write registers keep their last header when no new one arrives. The
  // same_* bits say that two neighbouring positions hold one header, and the copy_* bits that a
  // position holds the header whose write last set the entry.

  logic same34, same4w, same1, same2;
  logic copy3, copy4, copy_wr, copy_w1, copy_w2;
  logic adv2, adv3, adv4;

  assign adv2 = rtr.u_slice1.stage2_valid;
  assign adv3 = rtr.u_slice1.stage3_valid;
  assign adv4 = rtr.u_slice1.stage4_valid;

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

  logic [127:0] pair_holds;
  logic [11:0]  bank_holds;
  logic [11:0]  slice_holds;
  logic [2:0]   holder_holds;
  logic [17:0]  flush_holds;
  logic [24:0]  write_holds;

  for (genvar b = 0; b < 4; b++) begin : g_pair_b
    for (genvar s = 0; s < 4; s++) begin : g_pair_s
      localparam int K = 8 * (4 * b + s);

      // a booked slot-B read belongs to the header in stage 2
      assign pair_holds[K] = !(bk_reserved[b] && bk_res_slice[b] == 2'(s))
                             || (st2_valid[s] && st2_tagreq[s] && st2_owner[s] == 2'(b)
                                 && st2_index[s] == bk_res_index[b] && st2_domain[s] == bk_res_domain[b]
                                 && st2_last[s] == bk_res_last[b]);

      // a slot-A read in flight belongs to the header in stage 2
      assign pair_holds[K+1] = !(bk_fv[b] && bk_fa[b] && bk_fslice[b] == 2'(s))
                               || (st2_valid[s] && st2_tagreq[s] && st2_owner[s] == 2'(b)
                                   && st2_index[s] == bk_findex[b] && st2_domain[s] == bk_fdomain[b]
                                   && st2_last[s] == bk_flast[b]);

      // a slot-B read in flight belongs to the header in stage 3, and a sharer to the one in stage 2
      assign pair_holds[K+2] = !(bk_fv[b] && !bk_fa[b] && !bk_fe[b] && bk_fslice[b] == 2'(s))
                               || (st3_valid[s] && st3_tagreq[s] && st3_owner[s] == 2'(b)
                                   && st3_index[s] == bk_findex[b] && st3_domain[s] == bk_fdomain[b]
                                   && st3_last[s] == (bk_flast[b] && !bk_fsh[b])
                                   && (!bk_fsh[b] || (st2_valid[s] && st2_tagreq[s] && st2_owner[s] == 2'(b)
                                                      && st2_index[s] == bk_findex[b]
                                                      && st2_domain[s] == bk_fdomain[b]
                                                      && st2_last[s] == bk_flast[b])));

      // an early read serves only the header that it was made for
      assign pair_holds[K+3] = !(bk_egq[b][s] && req_early[s] && req_valid[s] && req_owner[s] == 2'(b))
                               || (bk_findex[b] == req_index[s] && bk_fdomain[b] == req_domain[s]);

      // a repeated entry comes from the slot-A read of the header ahead
      assign pair_holds[K+4] = !bk_rep[b][s]
                               || (bk_fv[b] && bk_fa[b] && bk_fslice[b] == 2'(s) && !bk_flast[b] && bk_egq[b] == 4'd0
                                   && (!(req_early[s] && req_valid[s] && req_owner[s] == 2'(b))
                                       || (bk_findex[b] == req_index[s] && bk_fdomain[b] == req_domain[s])));

      // results reach the header that asked this bank
      assign pair_holds[K+5] = !(bk_sav[b] && bk_saslice[b] == 2'(s))
                               || (st3_valid[s] && st3_tagreq[s] && st3_owner[s] == 2'(b));
      assign pair_holds[K+6] = !(bk_evq[b] && bk_esq[b] == 2'(s))
                               || (st2_valid[s] && st2_tagreq[s] && st2_owner[s] == 2'(b));
      assign pair_holds[K+7] = !(bk_ev[b] && bk_es[b] == 2'(s))
                               || (st3_valid[s] && st3_tagreq[s] && st3_owner[s] == 2'(b));
    end

    // an early read is in flight for the slice that it was granted to
    assign bank_holds[3*b] = bk_fe[b] ? (bk_fv[b] && !bk_fa[b] && !bk_fsh[b] && !bk_flast[b]
                                         && bk_egq[b] == 4'(1 << bk_fslice[b]))
                                      : bk_egq[b] == 4'd0;

    // no delayed write lands on a booked read's word
    assign bank_holds[3*b+1] = !bk_reserved[b] || !(bk_w2v[b] && bk_w2idx[b][7:1] == bk_res_index[b][7:1]);

    // a slot-B read's early hit is the hit of its read edge
    assign bank_holds[3*b+2] = !(bk_fv[b] && !bk_fa[b] && !bk_fe[b]) || bk_fehit[b] == bk_flhit[b];
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_holds[3*s] = req_owner[s] == st1_owner[s] && req_index[s] == st1_index[s]
                              && req_domain[s] == st1_domain[s];
    assign slice_holds[3*s+1] = req_valid[s] == asks[s];
    assign slice_holds[3*s+2] = !asks[s] || (st1_valid[s] && st1_tagreq[s] && !go[s]);
  end

  assign holder_holds[0] = holders <= 6'd1;
  assign holder_holds[1] = holders == 6'd0 || busy_w;
  assign holder_holds[2] = allocated == st3_alloc;

  assign flush_holds[0] = !rtr.u_config.pending_q || age >= 16'd1;
  assign flush_holds[1] = !(rtr.u_config.pending_q && age == 16'd1) || rtr.u_config.flush_valid;
  assign flush_holds[2] = !(pending_w && age >= 16'd2 && t_v);
  assign flush_holds[3] = !(pending_w && age >= 16'd3 && |t_eq);
  assign flush_holds[4] = !(pending_w && age >= 16'd4 && (|t_a || |t_e));
  assign flush_holds[5] = !(pending_w && age >= 16'd5 && |t_4);
  assign flush_holds[6] = !(pending_w && age >= 16'd6 && |t_5);
  assign flush_holds[7] = !(pending_w && age >= 16'd7 && |t_6);
  assign flush_holds[8] = !(pending_w && age >= 16'd8 && |t_7);
  assign flush_holds[9] = !(pending_w && age >= 16'd2 && |t_8);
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
                               && rtr.u_config.pending_slice_q == rtr.u_slice1.cfg_data_q[9:8]
                               && rtr.u_config.pending_index_q == rtr.u_slice1.cfg_data_q[7:0]);
  assign flush_holds[16] = !second_step_sent
                           || (rtr.u_config.pending_q && age >= 16'd9
                               && rtr.u_config.pending_slice_q == rtr.u_config.cfg_data[9:8]
                               && rtr.u_config.pending_index_q == rtr.u_config.cfg_data[7:0]
                               && (!(rtr.u_config.cfg_data[9:0] == {2'd1, tag} && armed_w) || none_or_picked));
  assign flush_holds[17] = !(second_step_taken && armed_w) || none_or_picked;

  assign write_holds[0] = !same34 || idx3 == idx4;
  assign write_holds[1] = !same4w || (idx_wr == idx4 && dom_wr == dom4);
  assign write_holds[2] = !same1 || (idx_w1 == idx_wr && dom_w1 == dom_wr);
  assign write_holds[3] = !same2 || (idx_w2 == idx_w1 && dom_w2 == dom_w1);
  assign write_holds[4] = !t_w2 || ((idx_w1 != tag || same2) && (idx_wr != tag || (same2 && same1))
                                    && (idx4 != tag || (same2 && same1 && same4w))
                                    && (idx3 != tag || (same2 && same1 && same4w && same34)));
  assign write_holds[5] = !t_w1 || ((idx_wr != tag || same1) && (idx4 != tag || (same1 && same4w))
                                    && (idx3 != tag || (same1 && same4w && same34)));
  assign write_holds[6] = !t_w0 || ((idx4 != tag || same4w) && (idx3 != tag || (same4w && same34)));
  assign write_holds[7] = !t_s4 || idx3 != tag || same34;
  assign write_holds[8] = !(t_v && idx3 == tag) || copy3;
  assign write_holds[9] = !(t_v && idx4 == tag) || copy4;
  assign write_holds[10] = !(t_v && idx_wr == tag) || copy_wr;
  assign write_holds[11] = !(t_v && idx_w1 == tag) || copy_w1;
  assign write_holds[12] = !(t_v && idx_w2 == tag) || copy_w2;
  assign write_holds[13] = !(t_v && copy3) || idx3 == tag;
  assign write_holds[14] = !(t_v && copy4) || (idx4 == tag && dom4 == domain_w);
  assign write_holds[15] = !(t_v && copy_wr) || (idx_wr == tag && dom_wr == domain_w);
  assign write_holds[16] = !(t_v && copy_w1) || (idx_w1 == tag && dom_w1 == domain_w);
  assign write_holds[17] = !(t_v && copy_w2) || (idx_w2 == tag && dom_w2 == domain_w);

  // a new header is not yet in the next position, and the writer's copies run back from the oldest
  assign write_holds[18] = !(adv3 && same34);
  assign write_holds[19] = !(adv4 && same4w);
  assign write_holds[20] = !copy3 || (!adv3 && same34 && copy4);
  assign write_holds[21] = !copy4 || (!adv4 && same4w && copy_wr);
  assign write_holds[22] = !copy_wr || (same1 && copy_w1);
  assign write_holds[23] = !copy_w1 || (same2 && copy_w2);

  // the register that lands at the next edge without a write names no valid tag of another domain
  assign write_holds[24] = !(!w2_valid && idx_w2 == tag && t_v && dom_w2 != domain_w);

  assign proof_holds = {write_holds, flush_holds, holder_holds, slice_holds, bank_holds, pair_holds}
                       | {198{!proof_armed}};

  // Assumptions of this edge and the last, and every invariant one edge back
  // Slice 1's header in stage 2 finds a free tag, which the tag pool proof shows under the ingress
  // rule.
  logic proof_was_ok = 1'b1;
  logic proof_env_was = 1'b1;
  logic proof_env_now;
  logic pick_ok;

`ifdef PROOF_WITHOUT_PICK_RULE
  assign pick_ok = 1'b1;
`else
  assign pick_ok = !rtr.u_slice1.stage2_valid || rtr.u_slice1.u_tag_alloc.found;
`endif
  assign proof_env_now = !scan_en && proof_was_ok && (!proof_armed || pick_ok);
  assign proof_env = proof_env_now && proof_env_was;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
    proof_env_was <= proof_env_now;
  end

endmodule
