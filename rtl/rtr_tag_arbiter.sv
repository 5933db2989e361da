// Read slot arbiter of one tag bank.
// A request that sits in a slice's stage-1 register in cycle c can read the bank at edge c+1 (slot A)
// or at edge c+2 (slot B). Slot A is gone when the previous cycle handed it out as a slot B, and an
// edge at which a delayed write lands on the requested word cannot serve that request. A request
// that shares the reserved slot-B read (same slice, same tag, not after a last completion) needs no
// slot of its own, and nor does one that the early read at edge c has served. Requests refused in the previous cycle go first, the rest in a rotating order; a
// request without a slot is refused in the same cycle.
module rtr_tag_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      request,
  input  logic [3:0][6:0] request_word,
  input  logic [3:0]      share,
  input  logic [3:0]      served,

  input  logic            write1_valid,
  input  logic [6:0]      write1_word,
  input  logic            write2_valid,
  input  logic [6:0]      write2_word,

  output logic [3:0]      grant,
  output logic [3:0]      grant_a,
  output logic [3:0]      grant_b,
  output logic            slot_a_reserved
);

  // Pairs of slices in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_index(input int low, input int high);
    return (low == 0) ? (high - 1) : (low + high);
  endfunction

  logic [1:0] pointer_q;
  logic [5:0] low_first_q;
  logic       reserved_q;

  // t is served before s
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (t == s) begin
          ahead[s][t] = 1'b0;
        end else if (t < s) begin
          ahead[s][t] = low_first_q[pair_index(t, s)];
        end else begin
          ahead[s][t] = !low_first_q[pair_index(s, t)];
        end
      end
    end
  end

  // Slots each request could use
  logic [3:0] can_a;
  logic [3:0] can_b;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      can_a[s] = request[s] && !served[s] && !reserved_q && !(write2_valid && write2_word == request_word[s]);
      can_b[s] = request[s] && !served[s] && !share[s] && !(write1_valid && write1_word == request_word[s]);
    end
  end

  // A request loses slot A to any earlier request that can use it, and slot B to any earlier
  // request that can use B and does not win A. The second rule is written out over pairs of
  // earlier requests, so that the grant is two gate levels of products behind can_a and can_b.
  logic [3:0] lose_a;
  logic [3:0] lose_b;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lose_a[s] = |(can_a & ahead[s]);
      lose_b[s] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        lose_b[s] = lose_b[s] || (ahead[s][t] && can_b[t] && !can_a[t]);
        for (int u = 0; u < 4; u++) begin
          lose_b[s] = lose_b[s] || (ahead[s][t] && ahead[t][u] && can_b[t] && can_a[u]);
        end
      end
      grant[s] = (can_a[s] && !lose_a[s]) || (can_b[s] && !lose_b[s]) || share[s] || served[s];
      grant_a[s] = can_a[s] && !lose_a[s];
    end
    grant_b = grant & ~grant_a & ~share & ~served;
  end

  assign slot_a_reserved = reserved_q;

  // Next order
  logic [3:0] refused_next;
  logic [1:0] pointer_next;
  logic [5:0] low_first_next;

  assign refused_next = request & ~grant;

  // The rotating part of the order turns every cycle instead of following the last slice served,
  // which would add the grant encoding to the end of an already long path.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 2'd0;
      low_first_q <= 6'b111111;
      reserved_q <= 1'b0;
    end else begin
      pointer_q <= pointer_next;
      low_first_q <= low_first_next;
      reserved_q <= |grant_b;
    end
  end

endmodule
