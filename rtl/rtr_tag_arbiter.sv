// Read order of one tag bank.
// A read is due from the cycle in which it is granted until its deadline, the fifth edge of its
// header's window. The next edge goes to the due read with the earliest deadline: a read booked for
// it, then last cycle's grants, then this cycle's, and only then an early read for a header still in
// its slice's west port register. Last cycle's grants that did not get the next edge are booked at
// the two edges after it. A request is granted when its usable edges exceed the grants still
// waiting plus its rank, it shares a due read of the same slice and entry that no last completion
// has joined, and it is refused while a read of the same index that it cannot share is due.
module rtr_tag_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // stage-1 requests of the four slices
  input  logic [3:0]      request,
  input  logic [3:0][7:0] request_index,
  input  logic [3:0][2:0] request_domain,
  input  logic [3:0]      request_last,
  input  logic [3:0]      request_early,
  output logic [3:0]      grant,

  // stage-0 early requests
  input  logic [3:0]      early_request,
  input  logic [3:0][7:0] early_index,
  input  logic [3:0][2:0] early_domain,

  // words that writes may land on at edges c+1 to c+4
  input  logic [3:0]      write_valid,
  input  logic [3:0][6:0] write_word,

  // read at the next edge
  output logic            read_valid,
  output logic [7:0]      read_index,

  // read booked for the next edge, whose hit is looked up in this cycle
  output logic            booked_valid,
  output logic [7:0]      booked_index,
  output logic [2:0]      booked_domain,

  // read made at the last edge, with the headers it serves by age (bit 0: the header in stage 1)
  output logic            flight_valid,
  output logic            flight_booked,
  output logic [1:0]      flight_slice,
  output logic [7:0]      flight_index,
  output logic [2:0]      flight_domain,
  output logic            flight_last,
  output logic            flight_late_last,
  output logic [4:0]      flight_targets
);

  // Order of this cycle's requests
  // Pairs of slices in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_index(input int low, input int high);
    return (low == 0) ? (high - 1) : (low + high);
  endfunction

  function automatic logic [3:0][3:0] ahead_matrix(input logic [5:0] low_first);
    logic [3:0][3:0] ahead;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (t == s) begin
          ahead[s][t] = 1'b0;
        end else if (t < s) begin
          ahead[s][t] = low_first[pair_index(t, s)];
        end else begin
          ahead[s][t] = !low_first[pair_index(s, t)];
        end
      end
    end
    return ahead;
  endfunction

  logic [1:0]      pointer_q;
  logic [5:0]      low_first_q;
  logic [3:0][3:0] ahead;

  assign ahead = ahead_matrix(low_first_q);

  // Booked reads: entry 0 for edge c+1, entry 1 for edge c+2
  logic [1:0]      booked_valid_q;
  logic [1:0][1:0] booked_slice_q;
  logic [1:0][7:0] booked_index_q;
  logic [1:0][2:0] booked_domain_q;
  logic [1:0]      booked_last_q;
  logic [1:0][4:0] booked_targets_q;

  // Grants of the last cycle without an edge, one per slice, in the order of that cycle
  logic [3:0]      waiting_q;
  logic [3:0][7:0] waiting_index_q;
  logic [3:0][2:0] waiting_domain_q;
  logic [3:0]      waiting_last_q;
  logic [3:0][4:0] waiting_targets_q;
  logic [5:0]      waiting_low_first_q;
  logic [2:0]      waiting_count_q;
  logic [3:0][3:0] waiting_ahead;

  assign waiting_ahead = ahead_matrix(waiting_low_first_q);

  // Read made at the last edge
  logic       flight_read_q;
  logic       flight_booked_q;
  logic [1:0] flight_slice_q;
  logic [7:0] flight_index_q;
  logic [2:0] flight_domain_q;
  logic       flight_last_q;
  logic [4:0] flight_targets_q;
  logic       flight_early_q;

  // Usable edges c+1 to c+4 of a word
  function automatic logic [3:0] usable_edges(input logic [6:0] word,
                                              input logic [1:0] booked,
                                              input logic [3:0] written,
                                              input logic [3:0][6:0] written_word);
    logic [3:0] usable;
    for (int k = 0; k < 4; k++) begin
      usable[k] = !(written[k] && written_word[k] == word);
    end
    usable[0] = usable[0] && !booked[0];
    usable[1] = usable[1] && !booked[1];
    return usable;
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Early read at the last edge, served by its header now in stage 1
  logic [3:0] served;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      served[s] = request[s] && request_early[s] && flight_early_q && flight_slice_q == 2'(s);
    end
  end

  // Due reads of the requesting slice with the same index
  // A request shares such a read when the domain is the same and no last completion made or joined
  // it. At most one due read can match, since a second one would have shared the first or been
  // refused. Otherwise it is refused until that read has been made, so the reads of one tag from one
  // slice stay in grant order. The read in flight has been made and is only shared.
  logic [3:0] match_flight;
  logic [3:0] match_booked0;
  logic [3:0] match_booked1;
  logic [3:0] match_waiting;
  logic [3:0] open_flight;
  logic [3:0] open_booked0;
  logic [3:0] open_booked1;
  logic [3:0] open_waiting;
  logic [3:0] share;
  logic [3:0] conflict;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      match_flight[s] = flight_read_q && flight_slice_q == 2'(s) && flight_index_q == request_index[s];
      match_booked0[s] = booked_valid_q[0] && booked_slice_q[0] == 2'(s) && booked_index_q[0] == request_index[s];
      match_booked1[s] = booked_valid_q[1] && booked_slice_q[1] == 2'(s) && booked_index_q[1] == request_index[s];
      match_waiting[s] = waiting_q[s] && waiting_index_q[s] == request_index[s];
      open_flight[s] = !flight_last_q && flight_domain_q == request_domain[s];
      open_booked0[s] = !booked_last_q[0] && booked_domain_q[0] == request_domain[s];
      open_booked1[s] = !booked_last_q[1] && booked_domain_q[1] == request_domain[s];
      open_waiting[s] = !waiting_last_q[s] && waiting_domain_q[s] == request_domain[s];
      share[s] = request[s] && !served[s]
                 && ((match_flight[s] && open_flight[s]) || (match_booked0[s] && open_booked0[s])
                     || (match_booked1[s] && open_booked1[s]) || (match_waiting[s] && open_waiting[s]));
      conflict[s] = (match_booked0[s] && !open_booked0[s]) || (match_booked1[s] && !open_booked1[s])
                    || (match_waiting[s] && !open_waiting[s]);
    end
  end

  // Grant by count
  // Every request ahead counts in the rank, sharers and refused ones too, which keeps the compares of
  // the sharing and order rules out of the other requests' grants. It can only refuse a request that
  // would have fitted. The count is compared by its threshold, one of at most four usable edges.
  logic [3:0]      asks;
  logic [3:0]      needs_edge;
  logic [3:0][3:0] request_usable;
  logic [3:0][3:0] at_least;
  logic [3:0][3:0] rank_is;
  logic [4:0]      waiting_is;
  logic [3:0]      fits;
  logic [3:0]      granted;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      waiting_is[k] = waiting_count_q == 3'(k);
    end
    for (int s = 0; s < 4; s++) begin
      asks[s] = request[s] && !served[s];
      needs_edge[s] = asks[s] && !share[s];
    end
    for (int s = 0; s < 4; s++) begin
      request_usable[s] = usable_edges(request_index[s][7:1], booked_valid_q, write_valid, write_word);
      for (int k = 0; k < 4; k++) begin
        at_least[s][k] = count_ones(request_usable[s]) > 3'(k);
        rank_is[s][k] = count_ones(ahead[s] & asks) == 3'(k);
      end
      fits[s] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 4 - w; r++) begin
          fits[s] = fits[s] || (waiting_is[w] && rank_is[s][r] && at_least[s][w + r]);
        end
      end
      granted[s] = needs_edge[s] && !conflict[s] && fits[s];
      grant[s] = served[s] || share[s] || granted[s];
    end
  end

  // Next edge
  // This cycle's requests take the next edge in their order before their grant is known, so that the
  // count stays off the read address. A request picked that way but refused leaves its edge unused,
  // which the grant of every request behind it has already allowed for, since the refused one counts
  // in their rank.
  logic [3:0] waiting_can;
  logic [3:0] waiting_pick;
  logic [3:0] request_can;
  logic [3:0] request_pick;
  logic [3:0] granted_pick;
  logic [3:0] early_can;
  logic [3:0] early_pick;
  logic [1:0] early_pointer_q;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      waiting_can[t] = waiting_q[t] && !booked_valid_q[0]
                       && usable_edges(waiting_index_q[t][7:1], booked_valid_q, write_valid, write_word)[0];
      request_can[t] = needs_edge[t] && request_usable[t][0];
    end
    for (int t = 0; t < 4; t++) begin
      waiting_pick[t] = waiting_can[t] && !(|(waiting_can & waiting_ahead[t]));
      request_pick[t] = request_can[t] && !(|(request_can & ahead[t])) && !(|waiting_can);
      granted_pick[t] = request_pick[t] && granted[t];
    end
  end

  // An early read takes only an edge that no due read can use, and never overtakes a due read of
  // its index from its own slice. A request of this cycle that shares a read also keeps the edge
  // from it, which leaves the sharing compares out of the early pick.
  logic [3:0] asks_next_edge;
  logic       next_edge_taken;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      asks_next_edge[t] = asks[t] && request_usable[t][0];
    end
  end

  assign next_edge_taken = booked_valid_q[0] || (|waiting_can) || (|asks_next_edge);

  always_comb begin
    logic taken;
    for (int e = 0; e < 4; e++) begin
      early_can[e] = early_request[e] && !next_edge_taken
                     && usable_edges(early_index[e][7:1], booked_valid_q, write_valid, write_word)[0]
                     && !(request[e] && !served[e] && request_index[e] == early_index[e])
                     && !(waiting_q[e] && waiting_index_q[e] == early_index[e])
                     && !(booked_valid_q[1] && booked_slice_q[1] == 2'(e) && booked_index_q[1] == early_index[e]);
    end
    taken = 1'b0;
    early_pick = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (early_can[2'(early_pointer_q + 2'(k))] && !taken) begin
        early_pick[2'(early_pointer_q + 2'(k))] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  // Due reads after this cycle's joins
  logic [3:0]      join_flight;
  logic [3:0]      join_booked0;
  logic [3:0]      join_booked1;
  logic [3:0]      join_waiting;
  logic [1:0][4:0] booked_targets;
  logic [1:0]      booked_last;
  logic [3:0][4:0] waiting_targets;
  logic [3:0]      waiting_last;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      booked_targets[k] = booked_targets_q[k];
      booked_last[k] = booked_last_q[k];
    end
    for (int s = 0; s < 4; s++) begin
      waiting_targets[s] = waiting_targets_q[s];
      waiting_last[s] = waiting_last_q[s];
    end
    for (int s = 0; s < 4; s++) begin
      join_flight[s] = share[s] && match_flight[s] && open_flight[s];
      join_booked0[s] = share[s] && !join_flight[s] && match_booked0[s] && open_booked0[s];
      join_booked1[s] = share[s] && !join_flight[s] && !join_booked0[s] && match_booked1[s] && open_booked1[s];
      join_waiting[s] = share[s] && !join_flight[s] && !join_booked0[s] && !join_booked1[s];
      if (join_booked0[s]) begin
        booked_targets[0][0] = 1'b1;
        booked_last[0] = booked_last[0] || request_last[s];
      end
      if (join_booked1[s]) begin
        booked_targets[1][0] = 1'b1;
        booked_last[1] = booked_last[1] || request_last[s];
      end
      if (join_waiting[s]) begin
        waiting_targets[s][0] = 1'b1;
        waiting_last[s] = waiting_last[s] || request_last[s];
      end
    end
  end

  // Read in flight as it serves this cycle
  // A last completion that joins the read in flight, or that its early read serves, is known only
  // late in this cycle, so its flag leaves apart from the booked one and the bank clears for it one
  // edge later.
  always_comb begin
    flight_valid = flight_read_q;
    flight_booked = flight_booked_q;
    flight_slice = flight_slice_q;
    flight_index = flight_index_q;
    flight_domain = flight_domain_q;
    flight_last = flight_read_q && flight_last_q;
    flight_late_last = 1'b0;
    flight_targets = flight_targets_q;
    for (int s = 0; s < 4; s++) begin
      if (join_flight[s]) begin
        flight_targets[0] = 1'b1;
        flight_late_last = flight_late_last || request_last[s];
      end
      if (served[s]) begin
        flight_valid = 1'b1;
        flight_late_last = flight_late_last || request_last[s];
        flight_targets = 5'b00001;
      end
    end
  end

  // Read at the next edge
  always_comb begin
    read_valid = booked_valid_q[0] || (|waiting_pick) || (|request_pick) || (|early_pick);
    read_index = 8'd0;
    if (booked_valid_q[0]) begin
      read_index = booked_index_q[0];
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (waiting_pick[t]) begin
          read_index = read_index | waiting_index_q[t];
        end
        if (request_pick[t]) begin
          read_index = read_index | request_index[t];
        end
        if (early_pick[t]) begin
          read_index = read_index | early_index[t];
        end
      end
    end
  end

  assign booked_valid = booked_valid_q[0];
  assign booked_index = booked_index_q[0];
  assign booked_domain = booked_domain_q[0];

  // Booking of last cycle's grants that did not get the next edge, in their order: each takes the
  // earlier of c+2 and c+3 that it can use and the one ahead of it left. The grant rule leaves at
  // most two of them.
  logic [3:0] remaining;
  logic [3:0] remaining_first;
  logic [3:0] can_second;
  logic [3:0] can_third;
  logic       first_takes_second;
  logic [3:0] book_second;
  logic [3:0] book_third;

  always_comb begin
    remaining = waiting_q & ~waiting_pick;
    for (int t = 0; t < 4; t++) begin
      remaining_first[t] = remaining[t] && !(|(remaining & waiting_ahead[t]));
      can_second[t] = usable_edges(waiting_index_q[t][7:1], booked_valid_q, write_valid, write_word)[1];
      can_third[t] = usable_edges(waiting_index_q[t][7:1], booked_valid_q, write_valid, write_word)[2];
    end
    first_takes_second = |(remaining_first & can_second);
    for (int t = 0; t < 4; t++) begin
      if (remaining_first[t]) begin
        book_second[t] = can_second[t];
      end else begin
        book_second[t] = remaining[t] && !first_takes_second && can_second[t];
      end
      book_third[t] = remaining[t] && !book_second[t];
    end
  end

  // Next order of requests
  logic [3:0] refused_next;
  logic [1:0] pointer_next;
  logic [5:0] low_first_next;

  assign refused_next = request & ~grant;
  assign pointer_next = pointer_q + 2'd1;

  always_comb begin
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        if (refused_next[low] != refused_next[high]) begin
          low_first_next[pair_index(low, high)] = refused_next[low];
        end else begin
          low_first_next[pair_index(low, high)] = (2'(low) - pointer_next) < (2'(high) - pointer_next);
        end
      end
    end
  end

  // Registers
  logic [3:0] waiting_next;

  assign waiting_next = granted & ~granted_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 2'd0;
      low_first_q <= 6'b111111;
      early_pointer_q <= 2'd0;
      booked_valid_q <= 2'b00;
      waiting_q <= 4'b0000;
      waiting_count_q <= 3'd0;
      flight_read_q <= 1'b0;
      flight_early_q <= 1'b0;
    end else begin
      pointer_q <= pointer_next;
      low_first_q <= low_first_next;
      early_pointer_q <= early_pointer_q + 2'd1;
      booked_valid_q[0] <= booked_valid_q[1] || (|book_second);
      booked_valid_q[1] <= |book_third;
      waiting_q <= waiting_next;
      waiting_count_q <= count_ones(waiting_next);
      flight_read_q <= booked_valid_q[0] || (|waiting_pick) || (|granted_pick);
      flight_early_q <= |early_pick;
    end
  end

  always_ff @(posedge clk) begin
    waiting_low_first_q <= low_first_q;
    for (int s = 0; s < 4; s++) begin
      waiting_index_q[s] <= request_index[s];
      waiting_domain_q[s] <= request_domain[s];
      waiting_last_q[s] <= request_last[s];
      waiting_targets_q[s] <= 5'b00010;
    end
  end

  // Booked entries move one edge closer, and targets age by one
  always_ff @(posedge clk) begin
    if (booked_valid_q[1]) begin
      booked_slice_q[0] <= booked_slice_q[1];
      booked_index_q[0] <= booked_index_q[1];
      booked_domain_q[0] <= booked_domain_q[1];
      booked_last_q[0] <= booked_last[1];
      booked_targets_q[0] <= {booked_targets[1][3:0], 1'b0};
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (book_second[t]) begin
          booked_slice_q[0] <= 2'(t);
          booked_index_q[0] <= waiting_index_q[t];
          booked_domain_q[0] <= waiting_domain_q[t];
          booked_last_q[0] <= waiting_last[t];
          booked_targets_q[0] <= {waiting_targets[t][3:0], 1'b0};
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (book_third[t]) begin
        booked_slice_q[1] <= 2'(t);
        booked_index_q[1] <= waiting_index_q[t];
        booked_domain_q[1] <= waiting_domain_q[t];
        booked_last_q[1] <= waiting_last[t];
        booked_targets_q[1] <= {waiting_targets[t][3:0], 1'b0};
      end
    end
  end

  // Record of the read made at the next edge
  always_ff @(posedge clk) begin
    flight_booked_q <= booked_valid_q[0];
    if (booked_valid_q[0]) begin
      flight_slice_q <= booked_slice_q[0];
      flight_index_q <= booked_index_q[0];
      flight_domain_q <= booked_domain_q[0];
      flight_last_q <= booked_last[0];
      flight_targets_q <= {booked_targets[0][3:0], 1'b0};
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (waiting_pick[t]) begin
          flight_slice_q <= 2'(t);
          flight_index_q <= waiting_index_q[t];
          flight_domain_q <= waiting_domain_q[t];
          flight_last_q <= waiting_last[t];
          flight_targets_q <= {waiting_targets[t][3:0], 1'b0};
        end
        if (request_pick[t]) begin
          flight_slice_q <= 2'(t);
          flight_index_q <= request_index[t];
          flight_domain_q <= request_domain[t];
          flight_last_q <= request_last[t];
          flight_targets_q <= 5'b00010;
        end
        if (early_pick[t]) begin
          flight_slice_q <= 2'(t);
          flight_index_q <= early_index[t];
          flight_domain_q <= early_domain[t];
          flight_last_q <= 1'b0;
          flight_targets_q <= 5'b00000;
        end
      end
    end
  end

endmodule
