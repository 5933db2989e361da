// Bank domain proof: a tag bank's results and stored state do not depend on write_domain at edges
// without write_valid. Two banks see the same inputs, except that the second takes another domain
// whenever write_valid is low, and every register that matters stays equal between them.
// The entry SRAMs are cut out, so the proof compares their pins instead of their data.
module bank_domain_proof (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       request,
  input  logic [3:0][7:0]  request_index,
  input  logic [3:0][2:0]  request_domain,
  input  logic [3:0]       request_last,
  input  logic [3:0]       request_early,
  input  logic [3:0]       early_request,
  input  logic [3:0][7:0]  early_index,
  input  logic [3:0][2:0]  early_domain,
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_index,
  input  logic             write_valid,
  input  logic [7:0]       write_index,
  input  logic [31:0]      write_entry,
  input  logic [2:0]       write_domain,
  input  logic [2:0]       other_domain,
  input  logic             flush_valid,
  input  logic [7:0]       flush_index,
  output logic             proof_env,
  output logic [31:0]      proof_holds
);

  logic [2:0] second_domain;

`ifdef PROOF_DOMAIN_UNGATED
  assign second_domain = other_domain;
`else
  assign second_domain = write_valid ? write_domain : other_domain;
`endif

  logic [3:0]  grant_a, grant_b;
  logic        flush_written_a, flush_written_b;
  logic        result_valid_a, result_valid_b, result_hit_a, result_hit_b;
  logic [1:0]  result_slice_a, result_slice_b;
  logic [4:0]  result_targets_a, result_targets_b;
  logic [31:0] unused_a, unused_b;

  rtr_tag_bank first (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_domain (request_domain),
    .request_last   (request_last),
    .request_early  (request_early),
    .grant          (grant_a),
    .early_request  (early_request),
    .early_index    (early_index),
    .early_domain   (early_domain),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .write_domain   (write_domain),
    .flush_valid    (flush_valid),
    .flush_index    (flush_index),
    .flush_written  (flush_written_a),
    .result_valid   (result_valid_a),
    .result_slice   (result_slice_a),
    .result_targets (result_targets_a),
    .result_hit     (result_hit_a),
    .result_entry   (unused_a)
  );

  rtr_tag_bank second (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_domain (request_domain),
    .request_last   (request_last),
    .request_early  (request_early),
    .grant          (grant_b),
    .early_request  (early_request),
    .early_index    (early_index),
    .early_domain   (early_domain),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .write_domain   (second_domain),
    .flush_valid    (flush_valid),
    .flush_index    (flush_index),
    .flush_written  (flush_written_b),
    .result_valid   (result_valid_b),
    .result_slice   (result_slice_b),
    .result_targets (result_targets_b),
    .result_hit     (result_hit_b),
    .result_entry   (unused_b)
  );

  logic proof_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proof_armed <= 1'b1;
    end
  end

  // Domains of valid tags
  logic domains_equal;

  always_comb begin
    domains_equal = 1'b1;
    for (int i = 0; i < 256; i++) begin
      if (first.valid_q[i] && first.domain_q[i] != second.domain_q[i]) begin
        domains_equal = 1'b0;
      end
    end
  end

  logic [31:0] holds;

  // allocations seen ahead and write registers
  assign holds[0] = first.alloc4_valid_q == second.alloc4_valid_q && first.alloc5_valid_q == second.alloc5_valid_q
                    && first.alloc4_word_q == second.alloc4_word_q && first.alloc5_word_q == second.alloc5_word_q;
  assign holds[1] = first.write1_valid_q == second.write1_valid_q;
  assign holds[2] = !first.write1_valid_q
                    || (first.write1_index_q == second.write1_index_q && first.write1_entry_q == second.write1_entry_q
                        && first.write1_domain_q == second.write1_domain_q);
  assign holds[3] = first.write2_valid_q == second.write2_valid_q;
  assign holds[4] = !first.write2_valid_q
                    || (first.write2_index_q == second.write2_index_q && first.write2_entry_q == second.write2_entry_q
                        && first.write2_domain_q == second.write2_domain_q);

  // valid bits and the domains of valid tags
  assign holds[5] = first.valid_q == second.valid_q;
  assign holds[6] = domains_equal;

  // order of requests
  assign holds[7] = first.u_arbiter.pointer_q == second.u_arbiter.pointer_q
                    && first.u_arbiter.low_first_q == second.u_arbiter.low_first_q
                    && first.u_arbiter.early_pointer_q == second.u_arbiter.early_pointer_q;

  // booked reads
  assign holds[8] = first.u_arbiter.booked_valid_q == second.u_arbiter.booked_valid_q;
  for (genvar k = 0; k < 2; k++) begin : g_booked
    assign holds[9+k] = !first.u_arbiter.booked_valid_q[k]
                        || (first.u_arbiter.booked_slice_q[k] == second.u_arbiter.booked_slice_q[k]
                            && first.u_arbiter.booked_index_q[k] == second.u_arbiter.booked_index_q[k]
                            && first.u_arbiter.booked_domain_q[k] == second.u_arbiter.booked_domain_q[k]
                            && first.u_arbiter.booked_last_q[k] == second.u_arbiter.booked_last_q[k]
                            && first.u_arbiter.booked_targets_q[k] == second.u_arbiter.booked_targets_q[k]);
  end

  // grants waiting for an edge; their fields are loaded at every edge
  assign holds[11] = first.u_arbiter.waiting_q == second.u_arbiter.waiting_q
                     && first.u_arbiter.waiting_count_q == second.u_arbiter.waiting_count_q;
  assign holds[12] = first.u_arbiter.waiting_index_q == second.u_arbiter.waiting_index_q
                     && first.u_arbiter.waiting_domain_q == second.u_arbiter.waiting_domain_q
                     && first.u_arbiter.waiting_last_q == second.u_arbiter.waiting_last_q
                     && first.u_arbiter.waiting_targets_q == second.u_arbiter.waiting_targets_q;
  assign holds[13] = first.u_arbiter.waiting_q == 4'b0000
                     || first.u_arbiter.waiting_low_first_q == second.u_arbiter.waiting_low_first_q;

  // read in flight
  assign holds[14] = first.u_arbiter.flight_read_q == second.u_arbiter.flight_read_q
                     && first.u_arbiter.flight_early_q == second.u_arbiter.flight_early_q;
  assign holds[15] = !(first.u_arbiter.flight_read_q || first.u_arbiter.flight_early_q)
                     || (first.u_arbiter.flight_booked_q == second.u_arbiter.flight_booked_q
                         && first.u_arbiter.flight_slice_q == second.u_arbiter.flight_slice_q
                         && first.u_arbiter.flight_index_q == second.u_arbiter.flight_index_q
                         && first.u_arbiter.flight_domain_q == second.u_arbiter.flight_domain_q
                         && first.u_arbiter.flight_last_q == second.u_arbiter.flight_last_q
                         && first.u_arbiter.flight_targets_q == second.u_arbiter.flight_targets_q);

  // a booked read's hit, looked up before its edge
  assign holds[16] = !(first.u_arbiter.flight_read_q && first.u_arbiter.flight_booked_q)
                     || first.booked_hit_q == second.booked_hit_q;

  // pending clear
  assign holds[17] = first.pending_q == second.pending_q;
  assign holds[18] = !first.pending_q || first.pending_index_q == second.pending_index_q;

  // an early read that served no header is neither valid in flight nor a booked read
  assign holds[19] = !first.u_arbiter.flight_early_q || !first.u_arbiter.flight_read_q;

  // SRAM pins
  assign holds[20] = first.read_valid == second.read_valid;
  assign holds[21] = !first.read_valid || first.read_index[7:1] == second.read_index[7:1];

  // the read booked for the next edge and its hit
  assign holds[22] = first.booked_valid == second.booked_valid;
  assign holds[23] = !first.booked_valid
                     || (first.booked_index == second.booked_index && first.booked_hit == second.booked_hit);

  // the read in flight as it serves this cycle
  assign holds[24] = first.flight_valid == second.flight_valid;
  assign holds[25] = !first.flight_valid
                     || (first.flight_slice == second.flight_slice && first.flight_index == second.flight_index
                         && first.flight_last == second.flight_last && first.flight_late_last == second.flight_late_last
                         && first.flight_targets == second.flight_targets);
  assign holds[26] = !first.flight_valid || first.result_hit == second.result_hit;
  assign holds[27] = first.consume_valid == second.consume_valid && first.pending_next == second.pending_next;

  // outputs
  assign holds[28] = grant_a == grant_b;
  assign holds[29] = flush_written_a == flush_written_b;
  assign holds[30] = result_valid_a == result_valid_b;
  assign holds[31] = !result_valid_a
                     || (result_slice_a == result_slice_b && result_targets_a == result_targets_b
                         && result_hit_a == result_hit_b);

  assign proof_holds = holds | {32{!proof_armed}};

  // every invariant one edge back
  logic proof_was_ok = 1'b1;

  assign proof_env = !scan_en && proof_was_ok;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
  end

endmodule
