// Proxy tag allocator of a slice.
// A busy bitmap holds the slice's tags. In cycle 2 a non-posted header takes the first free tag at or
// after the search mask, which starts just above the last tag handed out, and the bitmap takes up to
// six frees at the same edge. The free count falls when a non-posted header leaves stage 0 and rises
// by the frees that turned a busy bit free, one edge after they land, so it never overstates the
// pool. westN_np_ready is a register fed by the count, the quiet timer and the scheduler's space.
module rtr_tag_alloc
  import rtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        stage3_clk,

  // credit of a non-posted header leaving stage 0
  input  logic                        take,

  // allocation, cycle 2
  input  logic                        allocate,
  output logic [TAG_INDEX_WIDTH-1:0]  stage3_tag_index,

  // frees, applied at the next edge
  input  logic                        release_valid,
  input  logic [TAG_INDEX_WIDTH-1:0]  release_index,
  input  logic                        flush_mark,
  input  logic                        flush_valid,
  input  logic [TAG_INDEX_WIDTH-1:0]  flush_index,
  output logic                        flush_dropped,
  input  logic [3:0]                  free_in_valid,
  input  logic [31:0]                 free_in_index,

  // admission
  input  logic                        np_space,
  input  logic                        quiet_write,
  input  logic [QUIET_WIDTH-1:0]      quiet_value,
  output logic                        np_ready,
  output logic [TAG_COUNT_WIDTH-1:0]  free_count
);

  localparam int LANES = 6;

  // Hillis-Steele prefix OR, bit i is set when any bit at or below i is set
  function automatic logic [TAGS-1:0] prefix_or(input logic [TAGS-1:0] bits);
    logic [TAGS-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < TAGS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] search_mask;

  logic flush_free;

  // Free lanes: crossbar 0 to 3, local release, flush
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][TAG_INDEX_WIDTH-1:0] lane_index;

  assign lane_valid = {flush_free, release_valid, free_in_valid};
  assign lane_index = {flush_index, release_index, free_in_index};

  // Lane decode
  // The lane indices arrive late from the crossbar, so each lane is decoded once and the one-hot
  // rows serve both the bitmap update and the busy test, which is an AND-OR instead of a mux tree.
  logic [LANES-1:0][15:0]     lane_high;
  logic [LANES-1:0][15:0]     lane_low;
  logic [LANES-1:0][TAGS-1:0] lane_onehot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 16; k++) begin
        lane_high[lane][k] = lane_valid[lane] && lane_index[lane][7:4] == 4'(k);
        lane_low[lane][k] = lane_index[lane][3:0] == 4'(k);
      end
      for (int i = 0; i < TAGS; i++) begin
        lane_onehot[lane][i] = lane_high[lane][i / 16] && lane_low[lane][i % 16];
      end
    end
  end

  // Free mask
  logic [TAGS-1:0] free_mask;

  always_comb begin
    free_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      free_mask = free_mask | lane_onehot[lane];
    end
  end

  // Frees that turn a busy bit free, each tag counted once
  logic [LANES-1:0] lane_counts;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_counts[lane] = |(lane_onehot[lane] & busy);
      for (int other = 0; other < lane; other++) begin
        if (lane_valid[other] && lane_index[other] == lane_index[lane]) begin
          lane_counts[lane] = 1'b0;
        end
      end
    end
  end

  // Round-robin search
  logic [TAGS-1:0] free_tags;
  logic [TAGS-1:0] upper_tags;
  logic [TAGS-1:0] free_prefix;
  logic [TAGS-1:0] upper_prefix;
  logic [TAGS-1:0] chosen_prefix;
  logic [TAGS-1:0] candidates;
  logic [TAGS-1:0] chosen;
  logic            found;
  logic [TAG_INDEX_WIDTH-1:0] chosen_index;

  assign free_tags = ~busy;
  assign upper_tags = free_tags & search_mask;
  assign free_prefix = prefix_or(free_tags);
  assign upper_prefix = prefix_or(upper_tags);
  assign candidates = upper_prefix[TAGS-1] ? upper_tags : free_tags;
  assign chosen_prefix = upper_prefix[TAGS-1] ? upper_prefix : free_prefix;
  assign chosen = candidates & ~(chosen_prefix << 1);
  assign found = free_prefix[TAGS-1];

  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < TAGS; i++) begin
      if (chosen[i]) begin
        chosen_index = chosen_index | TAG_INDEX_WIDTH'(i);
      end
    end
  end

  // Flush arming
  // The first flush step arms the tag and handing the tag out disarms it, so that the second step
  // frees nothing that a request took in between. The hand-out is taken from the stage-3 register
  // one edge after the pick, to keep the compare off the search path. A free in the same cycle as
  // the pick loses to the allocation in the bitmap anyway.
  logic                       armed_q;
  logic [TAG_INDEX_WIDTH-1:0] armed_index_q;
  logic                       allocated_q;
  logic                       handed_out;

  assign handed_out = allocated_q && stage3_tag_index == armed_index_q;
  assign flush_dropped = !armed_q || handed_out || flush_index != armed_index_q;
  assign flush_free = flush_valid && !flush_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      allocated_q <= 1'b0;
    end else begin
      allocated_q <= allocate && found;
      if (flush_mark) begin
        armed_q <= 1'b1;
      end else if (flush_valid || handed_out) begin
        armed_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_mark) begin
      armed_index_q <= flush_index;
    end
  end

  // Bitmap
  logic bitmap_enable;
  logic bitmap_clk;

  assign bitmap_enable = allocate || (|lane_valid) || !rst_n;

  rtr_clock_gate u_bitmap_gate (
    .clk       (clk),
    .enable    (bitmap_enable),
    .scan_en   (scan_en),
    .gated_clk (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n) begin
      busy <= '0;
      search_mask <= '1;
    end else begin
      busy <= (busy & ~free_mask) | (chosen & {TAGS{allocate}});
      if (allocate && found) begin
        search_mask <= chosen_prefix << 1;
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_tag_index <= chosen_index;
  end

  // Free count
  logic [LANES-1:0]           counted;
  logic [2:0]                 added;
  logic [TAG_COUNT_WIDTH:0]   count_plus;
  logic [TAG_COUNT_WIDTH-1:0] count_next;
  logic                       margin_next;

  always_comb begin
    added = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      added = added + 3'(counted[lane]);
    end
  end

  assign count_plus = {1'b0, free_count} + {7'd0, added};

  // The late credit take only selects between two prepared results.
  always_comb begin
    if (take) begin
      count_next = TAG_COUNT_WIDTH'(count_plus - 1'b1);
      margin_next = count_plus >= (TAG_COUNT_WIDTH + 1)'(NP_MARGIN + 1);
    end else begin
      count_next = TAG_COUNT_WIDTH'(count_plus);
      margin_next = count_plus >= (TAG_COUNT_WIDTH + 1)'(NP_MARGIN);
    end
  end

  // Quiet timer
  logic [QUIET_WIDTH-1:0] quiet_timer;
  logic                   quiet_expired;

  assign quiet_expired = quiet_timer == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
      free_count <= TAG_COUNT_WIDTH'(TAGS);
      quiet_timer <= QUIET_WIDTH'(QUIET_RESET);
      np_ready <= 1'b0;
    end else begin
      counted <= lane_counts;
      free_count <= count_next;
      if (quiet_write && !quiet_expired) begin
        quiet_timer <= quiet_value;
      end else if (!quiet_expired) begin
        quiet_timer <= quiet_timer - 1'b1;
      end
      np_ready <= quiet_expired && np_space && margin_next;
    end
  end

endmodule
