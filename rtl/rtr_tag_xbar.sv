// Tag banks of the four slices with their read and free crossbars.
// A proxy completion in any slice reads the bank of the slice that owns its tag, and the entry comes
// back on the reading slice's own return lane at edge 5 of its header. A last completion that finds
// its entry clears the valid bit at the edge after its read, and its free later reaches the owner's
// bitmap through one register.
module rtr_tag_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // bank reads, stage-1 cycle of each slice
  input  logic [3:0]       tag_req_valid,
  input  logic [3:0][1:0]  tag_req_owner,
  input  logic [3:0][7:0]  tag_req_index,
  input  logic [3:0][2:0]  tag_req_domain,
  input  logic [3:0]       tag_req_last,
  input  logic [3:0]       tag_req_early,
  output logic [3:0]       tag_req_grant,

  // early bank reads, stage-0 cycle of each slice
  input  logic [3:0]       tag_early_valid,
  input  logic [3:0][1:0]  tag_early_owner,
  input  logic [3:0][7:0]  tag_early_index,
  input  logic [3:0][2:0]  tag_early_domain,
  output logic [3:0][31:0] tag_rsp_entry,
  output logic [3:0]       tag_rsp_hit,

  // bank writes, slice k into bank k
  input  logic [3:0]       tag_wr_valid,
  input  logic [3:0][7:0]  tag_wr_index,
  input  logic [3:0][31:0] tag_wr_entry,
  input  logic [3:0][2:0]  tag_wr_domain,

  // frees
  input  logic [3:0]       tag_free_valid,
  input  logic [3:0][1:0]  tag_free_owner,
  input  logic [3:0][7:0]  tag_free_index,
  output logic [3:0][3:0]  free_in_valid,
  output logic [3:0][31:0] free_in_index,

  // management flush: first step, and the pending tag freed or written since
  input  logic             flush_valid,
  input  logic [1:0]       flush_slice,
  input  logic [7:0]       flush_index,
  output logic             flush_cancel
);

  // Requests and frees sorted by bank
  logic [3:0][3:0] bank_request;
  logic [3:0][3:0] bank_early;
  logic [3:0][3:0] bank_free;
  logic [3:0][3:0] bank_grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_request[b][s] = tag_req_valid[s] && tag_req_owner[s] == 2'(b);
        bank_early[b][s] = tag_early_valid[s] && tag_early_owner[s] == 2'(b);
        bank_free[b][s] = tag_free_valid[s] && tag_free_owner[s] == 2'(b);
      end
    end
  end

  // Banks
  logic [3:0]       slot_a_valid;
  logic [3:0][1:0]  slot_a_slice;
  logic [3:0]       slot_a_hit;
  logic [3:0][31:0] slot_a_entry;
  logic [3:0]       slot_b_valid;
  logic [3:0][1:0]  slot_b_slice;
  logic [3:0]       slot_b_hit;
  logic [3:0][31:0] slot_b_entry;
  logic [3:0]       early_valid;
  logic [3:0][1:0]  early_slice;
  logic [3:0]       early_hit;
  logic [3:0][31:0] early_entry;
  logic [3:0]       flush_written;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rtr_tag_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (bank_request[b]),
      .request_index  (tag_req_index),
      .request_domain (tag_req_domain),
      .request_last   (tag_req_last),
      .request_early  (tag_req_early),
      .grant          (bank_grant[b]),
      .early_request  (bank_early[b]),
      .early_index    (tag_early_index),
      .early_domain   (tag_early_domain),
      .write_valid    (tag_wr_valid[b]),
      .write_index    (tag_wr_index[b]),
      .write_entry    (tag_wr_entry[b]),
      .write_domain   (tag_wr_domain[b]),
      .flush_valid    (flush_valid && flush_slice == 2'(b)),
      .flush_index    (flush_index),
      .flush_written  (flush_written[b]),
      .slot_a_valid   (slot_a_valid[b]),
      .slot_a_slice   (slot_a_slice[b]),
      .slot_a_hit     (slot_a_hit[b]),
      .slot_a_entry   (slot_a_entry[b]),
      .slot_b_valid   (slot_b_valid[b]),
      .slot_b_slice   (slot_b_slice[b]),
      .slot_b_hit     (slot_b_hit[b]),
      .slot_b_entry   (slot_b_entry[b]),
      .early_valid    (early_valid[b]),
      .early_slice    (early_slice[b]),
      .early_hit      (early_hit[b]),
      .early_entry    (early_entry[b])
    );
  end

  always_comb begin
    tag_req_grant = 4'b0000;
    for (int b = 0; b < 4; b++) begin
      tag_req_grant = tag_req_grant | bank_grant[b];
    end
  end

  // Return lanes. At most one bank result is due on a lane in any cycle, because every result
  // leaves here at the same point of its header and a slice sends one request per cycle.
  logic [3:0][31:0] lane_entry;
  logic [3:0]       lane_hit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_entry[j] = 32'd0;
      lane_hit[j] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (slot_a_valid[b] && slot_a_slice[b] == 2'(j)) begin
          lane_entry[j] = lane_entry[j] | slot_a_entry[b];
          lane_hit[j] = lane_hit[j] | slot_a_hit[b];
        end
        if (slot_b_valid[b] && slot_b_slice[b] == 2'(j)) begin
          lane_entry[j] = lane_entry[j] | slot_b_entry[b];
          lane_hit[j] = lane_hit[j] | slot_b_hit[b];
        end
        if (early_valid[b] && early_slice[b] == 2'(j)) begin
          lane_entry[j] = lane_entry[j] | early_entry[b];
          lane_hit[j] = lane_hit[j] | early_hit[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_rsp_hit <= 4'b0000;
    end else begin
      tag_rsp_hit <= lane_hit;
    end
  end

  always_ff @(posedge clk) begin
    tag_rsp_entry <= lane_entry;
  end

  // Free crossbar, lane s of every owner carries slice s's free
  logic [3:0][7:0] free_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_in_valid <= '0;
    end else begin
      for (int o = 0; o < 4; o++) begin
        free_in_valid[o] <= bank_free[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= tag_free_index;
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      free_in_index[o] = free_index_q;
    end
  end

  // Pending flush overtaken. Both terms look at band registers: a free in the crossbar register,
  // which passed it at the last edge, and a write in the bank's second write register, which lands
  // at the next edge.
  logic flush_freed;

  always_comb begin
    flush_freed = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (free_in_valid[flush_slice][s] && free_index_q[s] == flush_index) begin
        flush_freed = 1'b1;
      end
    end
  end

  assign flush_cancel = flush_freed || flush_written[flush_slice];

endmodule
