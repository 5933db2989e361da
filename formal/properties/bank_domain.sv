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
  input  logic             write_valid,
  input  logic [7:0]       write_index,
  input  logic [31:0]      write_entry,
  input  logic [2:0]       write_domain,
  input  logic [2:0]       other_domain,
  input  logic             flush_valid,
  input  logic [7:0]       flush_index,
  output logic             proof_env,
  output logic [29:0]      proof_holds
);

  logic [2:0] second_domain;

`ifdef PROOF_DOMAIN_UNGATED
  assign second_domain = other_domain;
`else
  assign second_domain = write_valid ? write_domain : other_domain;
`endif

  logic [3:0]  grant_a, grant_b;
  logic        flush_written_a, flush_written_b;
  logic        slot_a_valid_a, slot_a_valid_b, slot_a_hit_a, slot_a_hit_b;
  logic [1:0]  slot_a_slice_a, slot_a_slice_b;
  logic        slot_b_valid_a, slot_b_valid_b, slot_b_hit_a, slot_b_hit_b;
  logic [1:0]  slot_b_slice_a, slot_b_slice_b;
  logic        early_valid_a, early_valid_b, early_hit_a, early_hit_b;
  logic [1:0]  early_slice_a, early_slice_b;
  logic [31:0] unused_a0, unused_a1, unused_a2, unused_b0, unused_b1, unused_b2;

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
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .write_domain   (write_domain),
    .flush_valid    (flush_valid),
    .flush_index    (flush_index),
    .flush_written  (flush_written_a),
    .slot_a_valid   (slot_a_valid_a),
    .slot_a_slice   (slot_a_slice_a),
    .slot_a_hit     (slot_a_hit_a),
    .slot_a_entry   (unused_a0),
    .slot_b_valid   (slot_b_valid_a),
    .slot_b_slice   (slot_b_slice_a),
    .slot_b_hit     (slot_b_hit_a),
    .slot_b_entry   (unused_a1),
    .early_valid    (early_valid_a),
    .early_slice    (early_slice_a),
    .early_hit      (early_hit_a),
    .early_entry    (unused_a2)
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
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .write_domain   (second_domain),
    .flush_valid    (flush_valid),
    .flush_index    (flush_index),
    .flush_written  (flush_written_b),
    .slot_a_valid   (slot_a_valid_b),
    .slot_a_slice   (slot_a_slice_b),
    .slot_a_hit     (slot_a_hit_b),
    .slot_a_entry   (unused_b0),
    .slot_b_valid   (slot_b_valid_b),
    .slot_b_slice   (slot_b_slice_b),
    .slot_b_hit     (slot_b_hit_b),
    .slot_b_entry   (unused_b1),
    .early_valid    (early_valid_b),
    .early_slice    (early_slice_b),
    .early_hit      (early_hit_b),
    .early_entry    (unused_b2)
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

  logic [29:0] holds;

  // write registers
  assign holds[0] = first.write1_valid_q == second.write1_valid_q;
  assign holds[1] = !first.write1_valid_q
                    || (first.write1_index_q == second.write1_index_q && first.write1_entry_q == second.write1_entry_q
                        && first.write1_domain_q == second.write1_domain_q);
  assign holds[2] = first.write2_valid_q == second.write2_valid_q;
  assign holds[3] = !first.write2_valid_q
                    || (first.write2_index_q == second.write2_index_q && first.write2_entry_q == second.write2_entry_q
                        && first.write2_domain_q == second.write2_domain_q);

  // valid bits and the domains of valid tags
  assign holds[4] = first.valid_q == second.valid_q;
  assign holds[5] = domains_equal;

  // arbitration and booked reads
  assign holds[6] = first.u_arbiter.pointer_q == second.u_arbiter.pointer_q;
  assign holds[7] = first.u_arbiter.low_first_q == second.u_arbiter.low_first_q;
  assign holds[8] = first.u_arbiter.reserved_q == second.u_arbiter.reserved_q;
  assign holds[9] = !first.u_arbiter.reserved_q
                    || (first.reserved_slice_q == second.reserved_slice_q
                        && first.reserved_index_q == second.reserved_index_q
                        && first.reserved_domain_q == second.reserved_domain_q
                        && first.reserved_last_q == second.reserved_last_q);
  assign holds[10] = first.early_granted_q == second.early_granted_q;
  assign holds[11] = first.repeat_q == second.repeat_q;
  assign holds[12] = first.early_pointer_q == second.early_pointer_q;

  // read in flight
  assign holds[13] = first.flight_valid_q == second.flight_valid_q
                     && first.flight_early_read_q == second.flight_early_read_q
                     && first.flight_slot_a_q == second.flight_slot_a_q
                     && first.flight_shared_q == second.flight_shared_q;
  assign holds[14] = !first.flight_valid_q
                     || (first.flight_slice_q == second.flight_slice_q && first.flight_index_q == second.flight_index_q
                         && first.flight_domain_q == second.flight_domain_q
                         && first.flight_last_q == second.flight_last_q);
  assign holds[15] = !(first.flight_valid_q && !first.flight_slot_a_q && !first.flight_early_read_q)
                     || first.flight_early_hit_q == second.flight_early_hit_q;

  // an early read is never a last completion's, so its looked-up hit is never used
  assign holds[29] = !first.flight_early_read_q || !first.flight_last_q;

  // result registers
  assign holds[16] = first.slot_a_valid == second.slot_a_valid;
  assign holds[17] = !first.slot_a_valid
                     || (first.slot_a_slice == second.slot_a_slice && first.slot_a_hit == second.slot_a_hit);
  assign holds[18] = first.early_valid_q == second.early_valid_q;
  assign holds[19] = !first.early_valid_q
                     || (first.early_slice_q == second.early_slice_q && first.early_hit_q == second.early_hit_q);
  assign holds[20] = first.early_valid == second.early_valid;
  assign holds[21] = !first.early_valid
                     || (first.early_slice == second.early_slice && first.early_hit == second.early_hit);

  // SRAM pins
  assign holds[22] = first.read_valid == second.read_valid;
  assign holds[23] = !first.read_valid || first.read_index[7:1] == second.read_index[7:1];

  // outputs
  assign holds[24] = grant_a == grant_b;
  assign holds[25] = flush_written_a == flush_written_b;
  assign holds[26] = slot_b_valid_a == slot_b_valid_b;
  assign holds[27] = !slot_b_valid_a || (slot_b_slice_a == slot_b_slice_b && slot_b_hit_a == slot_b_hit_b);
  assign holds[28] = slot_a_valid_a == slot_a_valid_b && early_valid_a == early_valid_b
                     && (!slot_a_valid_a || (slot_a_slice_a == slot_a_slice_b && slot_a_hit_a == slot_a_hit_b))
                     && (!early_valid_a || (early_slice_a == early_slice_b && early_hit_a == early_hit_b));

  assign proof_holds = holds | {30{!proof_armed}};

  // every invariant one edge back
  logic proof_was_ok = 1'b1;

  assign proof_env = !scan_en && proof_was_ok;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
  end

endmodule
