// Tag bank of one slice: the entry SRAM, the valid bits and target domains, and one read per edge.
// The owner's writes wait two registers before they reach the SRAM, and the valid bit and domain are
// set at the same edge. The indices that the owner allocates arrive five edges before their write can
// land, so the read order never books a read on a word that is being written. A booked read has its
// hit looked up in the cycle before its edge, any other read in the cycle after. A last completion's
// read that finds its entry clears the valid bit at the next edge.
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

  // owner's allocation, from its stage-3 register
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_index,

  // owner's registered write
  input  logic             write_valid,
  input  logic [7:0]       write_index,
  input  logic [31:0]      write_entry,
  input  logic [2:0]       write_domain,

  // pending flush; the first step clears the valid bit
  input  logic             flush_valid,
  input  logic [7:0]       flush_index,
  output logic             flush_written,

  // result of the read made at the last edge, and the headers of one slice that it serves
  output logic             result_valid,
  output logic [1:0]       result_slice,
  output logic [4:0]       result_targets,
  output logic             result_hit,
  output logic [31:0]      result_entry
);

  localparam int IndexWidth = $clog2(TAGS);

  // Allocations seen ahead, landing at edges c+4 and c+3
  logic       alloc4_valid_q;
  logic [6:0] alloc4_word_q;
  logic       alloc5_valid_q;
  logic [6:0] alloc5_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc4_valid_q <= 1'b0;
      alloc5_valid_q <= 1'b0;
    end else begin
      alloc4_valid_q <= alloc_valid;
      alloc5_valid_q <= alloc4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    alloc4_word_q <= alloc_index[7:1];
    alloc5_word_q <= alloc4_word_q;
  end

  // Write delay, landing at edges c+2 (W1) and c+1 (W2)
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

  // Read order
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
  logic       flight_late_last;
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
    .write_valid    ({alloc4_valid_q, alloc5_valid_q, write1_valid_q, write2_valid_q}),
    .write_word     ({alloc4_word_q, alloc5_word_q, write1_index_q[7:1], write2_index_q[7:1]}),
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
    .flight_late_last (flight_late_last),
    .flight_targets (flight_targets)
  );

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

  // Hit of the read in flight. A booked read's hit was looked up before its edge; any other read's
  // result waits at least two registers in the band, so its lookup after the edge is off the
  // return path. A clear still pending from the last edge's read applies to both.
  logic       raw_hit;
  logic       booked_hit_q;
  logic       pending_q;
  logic [7:0] pending_index_q;

  assign raw_hit = flight_booked ? booked_hit_q
                                 : {1'b0, flight_index} < 9'(TAGS)
                                   && valid_q[flight_index[IndexWidth-1:0]]
                                   && domain_q[flight_index[IndexWidth-1:0]] == flight_domain;
  assign result_hit = raw_hit && !(pending_q && pending_index_q == flight_index);

  // A last completion that finds its entry clears the valid bit at the edge after its read. A
  // duplicate reads at a later edge, finds the bit clear and frees nothing. The last flag of a
  // header that joined the read only in this cycle comes from the slice late in the cycle, so that
  // clear is held one edge as pending and lands an edge later, and every read in between applies it
  // by an index compare.
  logic consume_valid;
  logic pending_next;

  assign consume_valid = flight_valid && flight_last && result_hit;
  assign pending_next = flight_valid && flight_late_last && result_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_index_q <= flight_index;
  end

  // Hit of the read booked for the next edge, with the clears that land at that edge applied. No set
  // needs the same, because no read is booked where a write lands on its word.
  logic booked_valid_bit;
  logic booked_hit;

  always_comb begin
    booked_valid_bit = valid_q[booked_index[IndexWidth-1:0]];
    if (consume_valid && flight_index == booked_index) begin
      booked_valid_bit = 1'b0;
    end
    if (pending_q && pending_index_q == booked_index) begin
      booked_valid_bit = 1'b0;
    end
    if (flush_valid && flush_index == booked_index) begin
      booked_valid_bit = 1'b0;
    end
  end

  assign booked_hit = {1'b0, booked_index} < 9'(TAGS) && booked_valid_bit
                      && domain_q[booked_index[IndexWidth-1:0]] == booked_domain;

  always_ff @(posedge clk) begin
    booked_hit_q <= booked_hit;
  end

  // A write that lands in the same edge as a clear of the same tag wins. The owner allocates a tag
  // only after its free has reached the bitmap, so a write never meets the clear of the completion
  // that freed the tag, which came at least nine edges earlier.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
      end else if (write2_valid_q && write2_index_q == 8'(i)) begin
        valid_q[i] <= 1'b1;
      end else begin
        if (consume_valid && flight_index == 8'(i)) begin
          valid_q[i] <= 1'b0;
        end
        if (pending_q && pending_index_q == 8'(i)) begin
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

  // Result of the read in flight, to the delay line of its slice
  assign result_valid = flight_valid;
  assign result_slice = flight_slice;
  assign result_targets = flight_targets;
  assign result_entry = flight_index[0] ? read_data[63:32] : read_data[31:0];

endmodule
