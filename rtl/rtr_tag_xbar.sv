// Tag banks of the four slices with their delay lines, return lanes and free crossbar.
// A proxy completion in any slice reads the bank of the slice that owns its tag, at any edge of its
// window, and the entry waits in its slice's delay line until the return-lane register at edge 6 of
// its header. The free of an expected last completion is formed from that register and reaches the
// owner's bitmap through the crossbar register.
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

  // allocations and bank writes, slice k into bank k
  input  logic [3:0]       tag_alloc_valid,
  input  logic [3:0][7:0]  tag_alloc_index,
  input  logic [3:0]       tag_wr_valid,
  input  logic [3:0][7:0]  tag_wr_index,
  input  logic [3:0][31:0] tag_wr_entry,
  input  logic [3:0][2:0]  tag_wr_domain,

  // frees to the owners' bitmaps
  output logic [3:0][3:0]  free_in_valid,
  output logic [3:0][31:0] free_in_index,

  // management flush: first step, and the pending tag freed or written since
  input  logic             flush_valid,
  input  logic [1:0]       flush_slice,
  input  logic [7:0]       flush_index,
  output logic             flush_cancel
);

  // Requests sorted by bank
  logic [3:0][3:0] bank_request;
  logic [3:0][3:0] bank_early;
  logic [3:0][3:0] bank_grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_request[b][s] = tag_req_valid[s] && tag_req_owner[s] == 2'(b);
        bank_early[b][s] = tag_early_valid[s] && tag_early_owner[s] == 2'(b);
      end
    end
  end

  // Banks
  logic [3:0]       result_valid;
  logic [3:0][1:0]  result_slice;
  logic [3:0][4:0]  result_targets;
  logic [3:0]       result_hit;
  logic [3:0][31:0] result_entry;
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
      .alloc_valid    (tag_alloc_valid[b]),
      .alloc_index    (tag_alloc_index[b]),
      .write_valid    (tag_wr_valid[b]),
      .write_index    (tag_wr_index[b]),
      .write_entry    (tag_wr_entry[b]),
      .write_domain   (tag_wr_domain[b]),
      .flush_valid    (flush_valid && flush_slice == 2'(b)),
      .flush_index    (flush_index),
      .flush_written  (flush_written[b]),
      .result_valid   (result_valid[b]),
      .result_slice   (result_slice[b]),
      .result_targets (result_targets[b]),
      .result_hit     (result_hit[b]),
      .result_entry   (result_entry[b])
    );
  end

  always_comb begin
    tag_req_grant = 4'b0000;
    for (int b = 0; b < 4; b++) begin
      tag_req_grant = tag_req_grant | bank_grant[b];
    end
  end

  // Delay lines
  // Position p of slice j's line holds the header in stage p + 2, loaded at that header's edge
  // p + 2. A read loads the position of every header that it serves at the edge after the read, and
  // the other positions follow their headers. Position 4 is the return-lane register. Each header
  // has one read, so at most one bank loads a position at any edge.
  logic [3:0][4:0]       line_request_q;
  logic [3:0][4:0]       line_last_q;
  logic [3:0][4:0][1:0]  line_owner_q;
  logic [3:0][4:0][7:0]  line_index_q;
  logic [3:0][4:0]       line_hit_q;
  logic [3:0][4:0][31:0] line_entry_q;

  logic [3:0][4:0]       line_load;
  logic [3:0][4:0]       load_hit;
  logic [3:0][4:0][31:0] load_entry;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 5; p++) begin
        line_load[j][p] = 1'b0;
        load_hit[j][p] = 1'b0;
        load_entry[j][p] = 32'd0;
        for (int b = 0; b < 4; b++) begin
          if (result_valid[b] && result_slice[b] == 2'(j) && result_targets[b][p]) begin
            line_load[j][p] = 1'b1;
            load_hit[j][p] = load_hit[j][p] | result_hit[b];
            load_entry[j][p] = load_entry[j][p] | result_entry[b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_request_q <= '0;
      line_hit_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        line_request_q[j] <= {line_request_q[j][3:0], tag_req_valid[j] && tag_req_grant[j]};
        for (int p = 0; p < 5; p++) begin
          if (line_load[j][p]) begin
            line_hit_q[j][p] <= load_hit[j][p];
          end else if (p == 0) begin
            line_hit_q[j][p] <= 1'b0;
          end else begin
            line_hit_q[j][p] <= line_hit_q[j][p - 1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      line_last_q[j] <= {line_last_q[j][3:0], tag_req_last[j]};
      line_owner_q[j] <= {line_owner_q[j][3:0], tag_req_owner[j]};
      line_index_q[j] <= {line_index_q[j][3:0], tag_req_index[j]};
      for (int p = 0; p < 5; p++) begin
        if (line_load[j][p]) begin
          line_entry_q[j][p] <= load_entry[j][p];
        end else if (p == 0) begin
          line_entry_q[j][p] <= 32'd0;
        end else begin
          line_entry_q[j][p] <= line_entry_q[j][p - 1];
        end
      end
    end
  end

  // Return lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tag_rsp_entry[j] = line_entry_q[j][4];
      tag_rsp_hit[j] = line_hit_q[j][4];
    end
  end

  // Free of an expected last completion, from the return-lane register, so that it passes the
  // crossbar register at edge 7 of its header as in release 1.0. Lane j of every owner carries
  // slice j's free.
  logic [3:0]      lane_free;
  logic [3:0][7:0] free_index_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_free[j] = line_request_q[j][4] && line_last_q[j][4] && line_hit_q[j][4] && !(^line_entry_q[j][4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_in_valid <= '0;
    end else begin
      for (int o = 0; o < 4; o++) begin
        for (int j = 0; j < 4; j++) begin
          free_in_valid[o][j] <= lane_free[j] && line_owner_q[j][4] == 2'(o);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      free_index_q[j] <= line_index_q[j][4];
    end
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
