// Read order proof: every read that a tag bank grants is made by its header's deadline, at an edge at
// which no write lands on its word. The writes seen ahead come from a shift chain, so a word masked
// at an edge in this cycle was already masked at that edge in the last one, and we assume only that.
module read_order_proof (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      request,
  input  logic [3:0][7:0] request_index,
  input  logic [3:0][2:0] request_domain,
  input  logic [3:0]      request_last,
  input  logic [3:0]      request_early,
  input  logic [3:0]      early_request,
  input  logic [3:0][7:0] early_index,
  input  logic [3:0][2:0] early_domain,
  input  logic [3:0]      write_valid,
  input  logic [3:0][6:0] write_word,
  output logic            proof_env,
  output logic [20:0]     proof_holds
);

  logic [3:0] grant;
  logic       read_valid;
  logic [7:0] read_index;
  logic       booked_valid;
  logic [7:0] booked_index;
  logic [2:0] booked_domain;
  logic       flight_valid;
  logic       flight_booked;
  logic [1:0] flight_slice;
  logic [7:0] flight_index;
  logic [2:0] flight_domain;
  logic       flight_last;
  logic [4:0] flight_targets;

  rtr_tag_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_domain (request_domain),
    .request_last   (request_last),
    .request_early  (request_early),
    .grant          (grant),
    .early_request  (early_request),
    .early_index    (early_index),
    .early_domain   (early_domain),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .booked_valid   (booked_valid),
    .booked_index   (booked_index),
    .booked_domain  (booked_domain),
    .flight_valid   (flight_valid),
    .flight_booked  (flight_booked),
    .flight_slice   (flight_slice),
    .flight_index   (flight_index),
    .flight_domain  (flight_domain),
    .flight_last    (flight_last),
    .flight_targets (flight_targets)
  );

  logic proof_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proof_armed <= 1'b1;
    end
  end

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // The relation is a strict total order when it is transitive, since the arbiter builds it from one
  // bit per pair and so never has both or neither of two slices ahead of the other.
  function automatic logic is_order(input logic [3:0][3:0] ahead);
    logic transitive;
    transitive = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        for (int u = 0; u < 4; u++) begin
          if (s != t && t != u && s != u && ahead[s][t] && ahead[t][u] && !ahead[s][u]) begin
            transitive = 1'b0;
          end
        end
      end
    end
    return transitive;
  endfunction

  // Write inputs of the last cycle
  logic [3:0]      write_valid_was;
  logic [3:0][6:0] write_word_was;

  always_ff @(posedge clk) begin
    write_valid_was <= write_valid;
    write_word_was <= write_word;
  end

  logic masks_monotone;

  always_comb begin
    masks_monotone = 1'b1;
    for (int k = 0; k < 3; k++) begin
      if (write_valid[k] && !(write_valid_was[k+1] && write_word_was[k+1] == write_word[k])) begin
        masks_monotone = 1'b0;
      end
    end
  end

  // Masked words and the state of the arbiter
  logic [3:0]      waiting;
  logic [1:0]      booked;
  logic [1:0][6:0] booked_word;
  logic [3:0][2:0] masked;

  assign waiting = u_arbiter.waiting_q;
  assign booked = u_arbiter.booked_valid_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      booked_word[k] = u_arbiter.booked_index_q[k][7:1];
    end
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        masked[t][k] = write_valid[k] && write_word[k] == u_arbiter.waiting_index_q[t][7:1];
      end
    end
  end

  // Edges c+1 to c+3 that each waiting read can use, and the waiting reads ahead of it
  logic [3:0][2:0] usable;
  logic [3:0][2:0] ahead_count;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      usable[t][0] = !booked[0] && !masked[t][0];
      usable[t][1] = !booked[1] && !masked[t][1];
      usable[t][2] = !masked[t][2];
      ahead_count[t] = ones(waiting & u_arbiter.waiting_ahead[t]);
    end
  end

  // Booking of the waiting reads that miss edge c+1
  logic [3:0] remaining;
  logic [3:0] book_second;
  logic [3:0] book_third;
  logic [3:0] booked_usable;

  assign remaining = u_arbiter.remaining;
  assign book_second = u_arbiter.book_second;
  assign book_third = u_arbiter.book_third;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      booked_usable[t] = (!book_second[t] || usable[t][1]) && (!book_third[t] || usable[t][2]);
    end
  end

  // Targets of the read at the next edge, before they age at that edge
  logic [4:0] read_targets;

  always_comb begin
    read_targets = 5'b00000;
    if (booked[0]) begin
      read_targets = u_arbiter.booked_targets[0];
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (u_arbiter.waiting_pick[t]) begin
          read_targets = read_targets | u_arbiter.waiting_targets[t];
        end
        if (u_arbiter.granted_pick[t]) begin
          read_targets = read_targets | 5'b00001;
        end
      end
    end
  end

  logic [20:0] holds;

  // grants still waiting
  assign holds[0] = u_arbiter.waiting_count_q == ones(waiting);

  // booking never fails
  assign holds[1] = ones(remaining) <= 3'd2;
  assign holds[2] = ones(book_second) <= 3'd1 && ones(book_third) <= 3'd1;
  assign holds[3] = !(booked[1] && |book_second);
  assign holds[4] = &booked_usable;

  // no read meets a write of its word
  assign holds[5] = !(read_valid && write_valid[0] && read_index[7:1] == write_word[0]);
  assign holds[6] = !(booked[0] && write_valid[0] && write_word[0] == booked_word[0]);
  assign holds[7] = !(booked[1] && write_valid[1] && write_word[1] == booked_word[1]);

  // deadlines
  assign holds[8] = !booked[0] || !u_arbiter.booked_targets_q[0][4];
  assign holds[9] = !booked[1] || u_arbiter.booked_targets_q[1][4:3] == 2'b00;
  for (genvar t = 0; t < 4; t++) begin : g_waiting_targets
    assign holds[10+t] = !waiting[t] || u_arbiter.waiting_targets_q[t][4:2] == 3'b000;
  end
  assign holds[14] = !read_valid || !read_targets[4];

  // each waiting read has more usable edges than waiting reads ahead of it
  for (genvar t = 0; t < 4; t++) begin : g_hall
    assign holds[15+t] = !waiting[t] || ones({1'b0, usable[t]}) > ahead_count[t];
  end

  // Orders of this cycle's requests and of the waiting reads
  // The waiting order is loaded at the reset edge from the order before its reset, so it is an order
  // only from the first grant on.
  assign holds[19] = is_order(u_arbiter.ahead);
  assign holds[20] = waiting == 4'b0000 || is_order(u_arbiter.waiting_ahead);

  assign proof_holds = holds | {21{!proof_armed}};

  // Assumptions of this edge and the last, and every invariant one edge back
  logic proof_was_ok = 1'b1;
  logic proof_env_was = 1'b1;
  logic proof_env_now;

  assign proof_env_now = !scan_en && proof_was_ok && (!proof_armed || masks_monotone);
  assign proof_env = proof_env_now && proof_env_was;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
    proof_env_was <= proof_env_now;
  end

endmodule
