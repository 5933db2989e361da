// Tag bank of one slice: the entry SRAM, the valid bits and target domains, and one read per edge.
// The owner's writes wait two registers before they reach the SRAM, and the valid bit and domain are
// set at the same edge. Reads are granted by the slot arbiter; a slot-A read waits one register more
// than a slot-B read, so both reach the crossbar at the same point of their header. A slot-B read
// has its hit looked up a cycle ahead, a slot-A read in its extra cycle. A last completion's read that
// finds its entry clears the valid bit at the next edge. The next completion of the same tag from the
// same slice shares a reserved slot-B read and takes its result on the slot-A path, because split
// completions of one read arrive back to back and would otherwise each need a read of their own.
// An edge that no stage-1 request can use takes an early read for a header still in its slice's
// west port register. It serves that header only if the stage-1 request matches it a cycle later,
// and only then may its last completion clear the valid bit. Its result waits two registers.
module rtr_tag_bank
  import rtr_pkg::TAGS;
(
  input  logic             clk,
  input  logic             rst_n,

  // read requests of the four slices, stage-1 cycle
  input  logic [3:0]       request,
  input  logic [3:0][7:0]  request_index,
  input  logic [3:0][2:0]  request_domain,
  input  logic [3:0]       request_last,
  input  logic [3:0]       request_early,
  output logic [3:0]       grant,

  // early read requests of the four slices, stage-0 cycle
  input  logic [3:0]       early_request,
  input  logic [3:0][7:0]  early_index,
  input  logic [3:0][2:0]  early_domain,

  // owner's registered write
  input  logic             write_valid,
  input  logic [7:0]       write_index,
  input  logic [31:0]      write_entry,
  input  logic [2:0]       write_domain,

  // pending flush; the first step clears the valid bit
  input  logic             flush_valid,
  input  logic [7:0]       flush_index,
  output logic             flush_written,

  // slot-A result, registered
  output logic             slot_a_valid,
  output logic [1:0]       slot_a_slice,
  output logic             slot_a_hit,
  output logic [31:0]      slot_a_entry,

  // slot-B result, in the cycle after its read
  output logic             slot_b_valid,
  output logic [1:0]       slot_b_slice,
  output logic             slot_b_hit,
  output logic [31:0]      slot_b_entry,

  // early read result, two registers after its read
  output logic             early_valid,
  output logic [1:0]       early_slice,
  output logic             early_hit,
  output logic [31:0]      early_entry
);

  localparam int IndexWidth = $clog2(TAGS);

  // Write delay
  logic        write1_valid_q;
  logic [7:0]  write1_index_q;
  logic [31:0] write1_entry_q;
  logic [2:0]  write1_domain_q;
  logic        write2_valid_q;
  logic [7:0]  write2_index_q;
  logic [31:0] write2_entry_q;
  logic [2:0]  write2_domain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write1_valid_q <= 1'b0;
      write2_valid_q <= 1'b0;
    end else begin
      write1_valid_q <= write_valid;
      write2_valid_q <= write1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write1_index_q <= write_index;
    write1_entry_q <= write_entry;
    write1_domain_q <= write_domain;
    write2_index_q <= write1_index_q;
    write2_entry_q <= write1_entry_q;
    write2_domain_q <= write1_domain_q;
  end

  // Slot arbitration
  logic [3:0][6:0] request_word;
  logic [3:0]      share;
  logic [3:0]      grant_a;
  logic [3:0]      grant_b;
  logic            slot_a_reserved;

  // Slot-B request waiting for the next edge
  logic [1:0] reserved_slice_q;
  logic [7:0] reserved_index_q;
  logic [2:0] reserved_domain_q;
  logic       reserved_last_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_word[s] = request_index[s][7:1];
    end
  end

  // A reserved last completion is never shared, so that a duplicate behind it still reads a clear bit.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      share[s] = request[s] && slot_a_reserved && !reserved_last_q && reserved_slice_q == 2'(s)
                 && request_index[s] == reserved_index_q && request_domain[s] == reserved_domain_q;
    end
  end

  // Early reads
  // A request that the early read of this edge has served needs no slot. The early read of the next
  // edge goes only where no other request waits, so that it never books or takes a slot, and no
  // share can meet it (a share needs slot A booked, which needed a waiting request).
  logic [3:0] early_granted_q;
  logic [3:0] repeat_q;
  logic [1:0] early_pointer_q;
  logic [3:0] served;
  logic       early_edge_free;
  logic [3:0] can_early;
  logic [3:0] early_grant;

  assign served = request & request_early & (early_granted_q | repeat_q);

  always_comb begin
    early_edge_free = !slot_a_reserved && !(|(request & ~served));
    for (int s = 0; s < 4; s++) begin
      can_early[s] = early_request[s] && early_edge_free
                     && !(write2_valid_q && write2_index_q[7:1] == early_index[s][7:1]);
    end
  end

  // Repeated entries
  // Split completions of one read arrive back to back on one slice. The next header that asks for the
  // same entry as a slot-A read of this cycle takes that read as its own early read, unless the read
  // is for a last completion, whose clear the next header must see.
  logic [3:0] repeat_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      repeat_next[s] = grant_a[s] && !request_last[s] && early_request[s]
                       && early_index[s] == request_index[s] && early_domain[s] == request_domain[s];
    end
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    early_grant = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (can_early[2'(early_pointer_q + 2'(k))] && !taken) begin
        early_grant[2'(early_pointer_q + 2'(k))] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_granted_q <= 4'b0000;
      repeat_q <= 4'b0000;
      early_pointer_q <= 2'd0;
    end else begin
      early_granted_q <= early_grant;
      repeat_q <= repeat_next;
      early_pointer_q <= early_pointer_q + 2'd1;
    end
  end

  rtr_tag_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_word    (request_word),
    .share           (share),
    .served          (served),
    .write1_valid    (write1_valid_q),
    .write1_word     (write1_index_q[7:1]),
    .write2_valid    (write2_valid_q),
    .write2_word     (write2_index_q[7:1]),
    .grant           (grant),
    .grant_a         (grant_a),
    .grant_b         (grant_b),
    .slot_a_reserved (slot_a_reserved)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (grant_b[s]) begin
        reserved_slice_q <= 2'(s);
        reserved_index_q <= request_index[s];
        reserved_domain_q <= request_domain[s];
        reserved_last_q <= request_last[s];
      end
    end
  end

  // Read at this edge
  logic       read_valid;
  logic [1:0] read_slice;
  logic [7:0] read_index;
  logic [2:0] read_domain;
  logic       read_last;

  always_comb begin
    read_valid = slot_a_reserved || (|grant_a) || (|early_grant);
    read_slice = reserved_slice_q;
    read_index = reserved_index_q;
    read_domain = reserved_domain_q;
    read_last = reserved_last_q || (|(share & request_last));
    if (!slot_a_reserved) begin
      read_slice = 2'd0;
      read_index = 8'd0;
      read_domain = 3'd0;
      read_last = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (grant_a[s]) begin
          read_slice = read_slice | 2'(s);
          read_index = read_index | request_index[s];
          read_domain = read_domain | request_domain[s];
          read_last = read_last | request_last[s];
        end
        if (early_grant[s]) begin
          read_slice = read_slice | 2'(s);
          read_index = read_index | early_index[s];
          read_domain = read_domain | early_domain[s];
        end
      end
    end
  end

  logic [63:0] read_data;

  rtr_sram_128x64_2p u_sram (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_index[7:1]),
    .read_data     (read_data),
    .write_enable  (write2_valid_q),
    .write_address (write2_index_q[7:1]),
    .write_mask    (write2_index_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .write_data    ({write2_entry_q, write2_entry_q})
  );

  // The flushed tag is written at the next edge
  assign flush_written = write2_valid_q && write2_index_q == flush_index;

  // Valid bits and target domains
  logic [TAGS-1:0]      valid_q;
  logic [TAGS-1:0][2:0] domain_q;

  // Read in flight
  logic       flight_valid_q;
  logic       flight_early_read_q;
  logic       flight_slot_a_q;
  logic       flight_shared_q;
  logic [1:0] flight_slice_q;
  logic [7:0] flight_index_q;
  logic [2:0] flight_domain_q;
  logic       flight_last_q;
  logic       flight_early_hit_q;

  // Hit of a slot-A read, looked up after the read edge. Its result waits a register in the bank
  // anyway, so the lookup does not reach the return lanes.
  logic flight_late_hit;
  logic flight_hit;

  assign flight_late_hit = {1'b0, flight_index_q} < 9'(TAGS)
                           && valid_q[flight_index_q[IndexWidth-1:0]]
                           && domain_q[flight_index_q[IndexWidth-1:0]] == flight_domain_q;
  assign flight_hit = flight_slot_a_q ? flight_late_hit : flight_early_hit_q;

  // A last completion that finds its entry clears the valid bit at the edge after its read, so its
  // free needs no clear here. A duplicate last completion reads at a later edge, finds the bit clear
  // and frees nothing, so it cannot release the tag after the owner has handed it out again.
  logic consume_valid;

  // An early read is judged in its flight cycle, from the stage-1 request that it served.
  logic flight_served;

  assign flight_served = |served;
  assign consume_valid = flight_valid_q
                         && ((flight_last_q && flight_hit) || ((|(served & request_last)) && flight_late_hit));

  // Hit of a slot-B read, looked up in the cycle before its read edge from the reserved request and
  // registered with the read, so that only the lane crossbar lies between it and the slice. The
  // clears that land at the read edge (a consume by the read in flight, a flush) are applied here,
  // which gives the hit that the bits hold after that edge. No set needs the same, because the
  // arbiter never lets a write land on a read's word at the read edge.
  logic reserved_valid;
  logic reserved_hit;

  always_comb begin
    reserved_valid = valid_q[reserved_index_q[IndexWidth-1:0]];
    if (consume_valid && flight_index_q == reserved_index_q) begin
      reserved_valid = 1'b0;
    end
    if (flush_valid && flush_index == reserved_index_q) begin
      reserved_valid = 1'b0;
    end
  end

  assign reserved_hit = {1'b0, reserved_index_q} < 9'(TAGS) && reserved_valid
                        && domain_q[reserved_index_q[IndexWidth-1:0]] == reserved_domain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
      flight_early_read_q <= 1'b0;
      flight_slot_a_q <= 1'b0;
      flight_shared_q <= 1'b0;
    end else begin
      flight_valid_q <= read_valid;
      flight_early_read_q <= |early_grant;
      flight_slot_a_q <= !slot_a_reserved && !(|early_grant);
      flight_shared_q <= |share;
    end
  end

  always_ff @(posedge clk) begin
    flight_slice_q <= read_slice;
    flight_index_q <= read_index;
    flight_domain_q <= read_domain;
    flight_last_q <= read_last;
    flight_early_hit_q <= reserved_hit;
  end

  // A write that lands in the same edge as a clear of the same tag wins. The owner allocates a tag
  // only after its free has reached the bitmap, so a write never meets the clear of the completion
  // that freed the tag, which came at least eleven edges earlier.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
      end else if (write2_valid_q && write2_index_q == 8'(i)) begin
        valid_q[i] <= 1'b1;
      end else begin
        if (consume_valid && flight_index_q == 8'(i)) begin
          valid_q[i] <= 1'b0;
        end
        if (flush_valid && flush_index == 8'(i)) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (write2_valid_q && write2_index_q == 8'(i)) begin
        domain_q[i] <= write2_domain_q;
      end
    end
  end

  // Entry of the read in flight
  logic [31:0] flight_entry;

  assign flight_entry = flight_index_q[0] ? read_data[63:32] : read_data[31:0];

  // Slot-A result waits one register
  // A shared read gives the reserved request its slot-B result now and the sharer its slot-A result
  // a cycle later, both to the same slice. The sharer's hit is looked up after the read edge like any
  // slot-A hit, so a last sharer's own clear comes after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_a_valid <= 1'b0;
    end else begin
      slot_a_valid <= flight_valid_q && (flight_slot_a_q || flight_shared_q);
    end
  end

  always_ff @(posedge clk) begin
    slot_a_slice <= flight_slice_q;
    slot_a_hit <= flight_late_hit;
    slot_a_entry <= flight_entry;
  end

  assign slot_b_valid = flight_valid_q && !flight_slot_a_q && !flight_early_read_q;
  assign slot_b_slice = flight_slice_q;
  assign slot_b_hit = flight_early_hit_q;
  assign slot_b_entry = flight_entry;

  // Early result waits two registers
  logic        early_valid_q;
  logic [1:0]  early_slice_q;
  logic        early_hit_q;
  logic [31:0] early_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid_q <= 1'b0;
      early_valid <= 1'b0;
    end else begin
      early_valid_q <= flight_valid_q && flight_served;
      early_valid <= early_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    early_slice_q <= flight_slice_q;
    early_hit_q <= flight_late_hit;
    early_entry_q <= flight_entry;
    early_slice <= early_slice_q;
    early_hit <= early_hit_q;
    early_entry <= early_entry_q;
  end

endmodule
