// Decision logic, cycles 4 to 7 of a slice.
// Cycle 4 picks the first failed check, decides whether a non-posted request leaves as a
// cross-domain proxy request, writes its tag entry and releases every other non-posted tag. Cycles 5
// and 6 rewrite the header, set destination and poison and add the check bits, and a proxy
// completion that asked for its bank entry is built there as its error decision. In cycle 7 a good
// entry swaps in the restored fields with their share of the check bits, and the error log records
// every code.
module rtr_decision
  import rtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stage5_clk,
  input  logic                         stage6_clk,
  input  logic                         stage7_clk,
  input  logic [1:0]                   slice_id,

  // stage 4
  input  logic                         stage4_valid,
  input  logic [HEADER_DATA_WIDTH-1:0] stage4_data,
  input  logic [8:0]                   stage4_syndrome,
  input  logic                         stage4_corrected,
  input  logic                         stage4_uncorrectable,
  input  logic                         stage4_enabled,
  input  logic                         stage4_route_address,
  input  logic                         stage4_route_id,
  input  logic                         stage4_route_upstream,
  input  logic                         stage4_is_config,
  input  logic                         stage4_unsupported,
  input  logic                         stage4_non_posted,
  input  logic                         stage4_proxy,
  input  logic                         stage4_tag_request,
  input  logic [TAG_INDEX_WIDTH-1:0]   stage4_tag_index,

  // routers, cycle 4
  input  logic [3:0]                   addr_error,
  input  logic [63:2]                  addr_translated,
  input  logic [3:0]                   addr_port,
  input  logic [2:0]                   addr_domain,
  input  logic                         addr_corrected,
  input  logic [6:0]                   addr_entry_syndrome,
  input  logic [3:0]                   id_error,
  input  logic [3:0]                   id_port,
  input  logic [2:0]                   id_domain,
  input  logic [7:0]                   id_local_bus,
  input  logic                         id_type0,
  input  logic                         id_corrected,
  input  logic [5:0]                   id_entry_syndrome,

  // domain registers
  input  logic [DOMAINS-1:0][3:0]      domain_upstream_port,
  input  logic [DOMAINS-1:0][3:0]      domain_error_port,
  input  logic [DOMAINS-1:0][7:0]      domain_proxy_bus,
  input  logic [DOMAINS-1:0][4:0]      domain_proxy_dev,

  // stage valid bits of the slice
  input  logic                         stage7_valid,

  // tag bank
  input  logic [TAG_ENTRY_WIDTH-1:0]   tag_rsp_entry,
  input  logic                         tag_rsp_hit,
  output logic                         tag_wr_valid,
  output logic [TAG_INDEX_WIDTH-1:0]   tag_wr_index,
  output logic [TAG_ENTRY_WIDTH-1:0]   tag_wr_entry,
  output logic [2:0]                   tag_wr_domain,

  // local release, cycle 4
  output logic                         release_valid,
  output logic [TAG_INDEX_WIDTH-1:0]   release_index,

  // decision
  output logic [DECISION_WIDTH-1:0]    stage7_decision,

  // error log
  input  logic                         log_clear,
  output logic [63:0]                  log_first_error,
  output logic [15:0]                  log_next_mask,
  output logic [15:0]                  log_correctable
);

  // Stage-4 fields
  logic [2:0]  domain;
  logic [3:0]  source_port;
  logic [15:0] requester_id;
  logic [9:0]  request_tag;

  assign domain = stage4_data[166:164];
  assign source_port = stage4_data[163:160];
  assign requester_id = stage4_data[95:80];
  assign request_tag = {stage4_data[119], stage4_data[115], stage4_data[79:72]};

  // First failed check of cycle 4
  logic       header_checks_pass;
  logic [3:0] route_error;
  logic [2:0] target_domain;
  logic [3:0] table_port;
  logic       cross_request;

  assign header_checks_pass = !stage4_uncorrectable && stage4_enabled && !stage4_unsupported;

  always_comb begin
    if (stage4_uncorrectable) begin
      route_error = ERROR_HEADER_ECC;
    end else if (!stage4_enabled) begin
      route_error = ERROR_DISABLED;
    end else if (stage4_unsupported) begin
      route_error = ERROR_UNSUPPORTED;
    end else if (stage4_route_address) begin
      route_error = addr_error;
    end else if (stage4_route_id) begin
      route_error = id_error;
    end else begin
      route_error = ERROR_NONE;
    end
  end

  assign target_domain = stage4_route_address ? addr_domain : id_domain;
  assign table_port = stage4_route_address ? addr_port : id_port;
  assign cross_request = stage4_non_posted && route_error == ERROR_NONE && target_domain != domain;

  // Tag entry write and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr_valid <= 1'b0;
    end else begin
      tag_wr_valid <= stage4_valid && cross_request;
    end
  end

  always_ff @(posedge stage5_clk) begin
    tag_wr_index <= stage4_tag_index;
    tag_wr_entry <= tag_entry(requester_id, request_tag, source_port);
    tag_wr_domain <= target_domain;
  end

  assign release_valid = stage4_valid && stage4_non_posted && !cross_request;
  assign release_index = stage4_tag_index;

  // Log syndrome and corrected words
  logic [8:0] log_syndrome;
  logic       table_corrected;

  always_comb begin
    if (route_error == ERROR_ADDR_ECC) begin
      log_syndrome = {2'b00, addr_entry_syndrome};
    end else if (route_error == ERROR_ID_ECC) begin
      log_syndrome = {3'b000, id_entry_syndrome};
    end else begin
      log_syndrome = stage4_syndrome;
    end
  end

  assign table_corrected = header_checks_pass
                           && ((stage4_route_address && addr_corrected) || (stage4_route_id && id_corrected));

  // Stage 5
  logic [HEADER_DATA_WIDTH-1:0] stage5_data;
  logic [3:0]                   stage5_error;
  logic [2:0]                   stage5_target_domain;
  logic [3:0]                   stage5_table_port;
  logic                         stage5_route_address;
  logic                         stage5_route_upstream;
  logic                         stage5_is_config;
  logic                         stage5_cross_request;
  logic                         stage5_proxy;
  logic                         stage5_tag_request;
  logic [63:2]                  stage5_translated;
  logic [7:0]                   stage5_local_bus;
  logic                         stage5_type0;
  logic [TAG_INDEX_WIDTH-1:0]   stage5_tag_index;
  logic [8:0]                   stage5_log_syndrome;
  logic                         stage5_header_corrected;
  logic                         stage5_table_corrected;

  always_ff @(posedge stage5_clk) begin
    stage5_data <= stage4_data;
    stage5_error <= route_error;
    stage5_target_domain <= target_domain;
    stage5_table_port <= table_port;
    stage5_route_address <= stage4_route_address;
    stage5_route_upstream <= stage4_route_upstream;
    stage5_is_config <= stage4_is_config;
    stage5_cross_request <= cross_request;
    stage5_proxy <= stage4_proxy;
    stage5_tag_request <= stage4_tag_request;
    stage5_translated <= addr_translated;
    stage5_local_bus <= id_local_bus;
    stage5_type0 <= id_type0;
    stage5_tag_index <= stage4_tag_index;
    stage5_log_syndrome <= log_syndrome;
    stage5_header_corrected <= stage4_corrected;
    stage5_table_corrected <= table_corrected;
  end

  // Errors known before the bank entry
  // A proxy completion with T9 or T8 set never asks for its entry and is unexpected at once. One
  // that asked is built here as its error decision, and cycle 7 restores it if the entry is good.
  logic [3:0] error;
  logic       restore;
  logic       error_decision;

  always_comb begin
    if (stage5_error != ERROR_NONE) begin
      error = stage5_error;
    end else if (stage5_proxy && !stage5_tag_request) begin
      error = ERROR_UNEXPECTED;
    end else begin
      error = ERROR_NONE;
    end
  end

  assign restore = stage5_tag_request && error == ERROR_NONE;
  assign error_decision = error != ERROR_NONE || restore;

  // Header rewrite
  logic [2:0]  stage5_domain;
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic [31:0] dw3;
  logic [1:0]  processing_hint;
  logic        leave_4dw;
  logic [31:0] new_dw0;
  logic [31:0] new_dw1;
  logic [31:0] new_dw2;
  logic [31:0] new_dw3;

  assign stage5_domain = stage5_data[166:164];
  assign dw0 = stage5_data[127:96];
  assign dw1 = stage5_data[95:64];
  assign dw2 = stage5_data[63:32];
  assign dw3 = stage5_data[31:0];
  assign processing_hint = dw0[29] ? dw3[1:0] : dw2[1:0];
  assign leave_4dw = stage5_translated[63:32] != 32'd0;

  always_comb begin
    new_dw0 = dw0;
    new_dw1 = dw1;
    new_dw2 = dw2;
    new_dw3 = dw3;

    // translated address and format
    if (stage5_route_address) begin
      new_dw0[29] = leave_4dw;
      if (leave_4dw) begin
        new_dw2 = stage5_translated[63:32];
        new_dw3 = {stage5_translated[31:2], processing_hint};
      end else begin
        new_dw2 = {stage5_translated[31:2], processing_hint};
        new_dw3 = 32'd0;
      end
    end

    // local bus and type of a configuration request
    if (stage5_is_config) begin
      new_dw2[31:24] = stage5_local_bus;
      if (stage5_type0) begin
        new_dw0[24] = 1'b0;
      end
    end

    // proxy requester ID and tag
    if (stage5_cross_request) begin
      new_dw1[31:16] = {domain_proxy_bus[stage5_target_domain], domain_proxy_dev[stage5_target_domain],
                        1'b0, slice_id};
      new_dw1[15:8] = stage5_tag_index;
      new_dw0[23] = 1'b0;
      new_dw0[19] = 1'b0;
    end
  end

  // Destination and poison
  logic [3:0] destination;
  logic       poison;

  assign poison = error_decision || dw0[14];

  always_comb begin
    if (error_decision) begin
      destination = domain_error_port[stage5_domain];
    end else if (stage5_route_upstream) begin
      destination = domain_upstream_port[stage5_domain];
    end else begin
      destination = stage5_table_port;
    end
  end

  // Stage 6
  logic [DECISION_DATA_WIDTH-1:0] stage6_data;
  logic                           stage6_restore;
  logic [3:0]                     stage6_error;
  logic [8:0]                     stage6_log_syndrome;
  logic [2:0]                     stage6_domain;
  logic [3:0]                     stage6_source_port;
  logic                           stage6_header_corrected;
  logic                           stage6_table_corrected;

  always_ff @(posedge stage6_clk) begin
    if (error_decision) begin
      stage6_data <= {poison, destination, stage5_data[159:0]};
    end else begin
      stage6_data <= {poison, destination, stage5_data[159:128], new_dw0, new_dw1, new_dw2, new_dw3};
    end
    stage6_restore <= restore;
    stage6_error <= error;
    stage6_log_syndrome <= stage5_log_syndrome;
    stage6_domain <= stage5_domain;
    stage6_source_port <= stage5_data[163:160];
    stage6_header_corrected <= stage5_header_corrected;
    stage6_table_corrected <= stage5_table_corrected;
  end

  // Check bits of both candidates
  // The check is linear, so the fields that an entry may replace add their share apart. A restored
  // decision takes the header's EP (bit 14 of DW0, never rewritten) as poison, and cycle 7 adds the
  // share of the entry's own fields.
  localparam logic [DECISION_DATA_WIDTH-1:0] RESTORED_MASK = restored_decision('1, 1'b1);
  localparam logic [8:0] POISON_CHECK = decision_check(restored_decision('0, 1'b1));

  logic       stage6_ep;
  logic [8:0] base_check;
  logic [8:0] kept_check;
  logic [8:0] restored_base_check;

  assign stage6_ep = stage6_data[110];
  assign base_check = decision_check(stage6_data & ~RESTORED_MASK);
  assign kept_check = base_check ^ decision_check(stage6_data & RESTORED_MASK);
  assign restored_base_check = stage6_ep ? base_check ^ POISON_CHECK : base_check;

  // Stage 7
  // The bank entry and hit are registered at the pins at edge 7 and used in this cycle only.
  logic [DECISION_DATA_WIDTH-1:0] stage7_data;
  logic [8:0]                     stage7_kept_check;
  logic [8:0]                     stage7_restored_check;
  logic                           stage7_restore;
  logic [3:0]                     stage7_error;
  logic [8:0]                     stage7_log_syndrome;
  logic [2:0]                     stage7_domain;
  logic [3:0]                     stage7_source_port;
  logic                           stage7_header_corrected;
  logic                           stage7_table_corrected;
  logic [TAG_ENTRY_WIDTH-1:0]     stage7_tag_entry;
  logic                           stage7_tag_hit;

  always_ff @(posedge stage7_clk) begin
    stage7_data <= stage6_data;
    stage7_kept_check <= kept_check;
    stage7_restored_check <= restored_base_check;
    stage7_restore <= stage6_restore;
    stage7_error <= stage6_error;
    stage7_log_syndrome <= stage6_log_syndrome;
    stage7_domain <= stage6_domain;
    stage7_source_port <= stage6_source_port;
    stage7_header_corrected <= stage6_header_corrected;
    stage7_table_corrected <= stage6_table_corrected;
    stage7_tag_entry <= tag_rsp_entry;
    stage7_tag_hit <= tag_rsp_hit;
  end

  // Proxy completion result
  // The entry's share of the check bits is formed beside its parity, and the result only selects.
  logic                           stage7_ep;
  logic                           parity_good;
  logic                           expected;
  logic [DECISION_DATA_WIDTH-1:0] restored_data;
  logic [8:0]                     restored_check;
  logic [3:0]                     final_error;

  assign stage7_ep = stage7_data[110];
  assign parity_good = !(^stage7_tag_entry);
  assign expected = stage7_restore && stage7_tag_hit && parity_good;
  assign restored_data = (stage7_data & ~RESTORED_MASK) | restored_decision(stage7_tag_entry[31:2], stage7_ep);
  assign restored_check = stage7_restored_check ^ decision_check(restored_decision(stage7_tag_entry[31:2], 1'b0));
  assign stage7_decision = expected ? {restored_check, restored_data} : {stage7_kept_check, stage7_data};

  always_comb begin
    if (stage7_restore && !expected) begin
      final_error = stage7_tag_hit ? ERROR_TAG_PARITY : ERROR_UNEXPECTED;
    end else begin
      final_error = stage7_error;
    end
  end

  // Error log
  // The gate and the record's load open for every header that may log, so that their wide enables do
  // not wait for the entry's parity. Only a logged error sets first_valid, and the record is read
  // only beside it.
  logic        log_wake;
  logic        log_event;
  logic [1:0]  correctable_add;
  logic        log_enable;
  logic        log_clk;
  logic        first_valid;
  logic [3:0]  first_code;
  logic [8:0]  first_syndrome;
  logic [2:0]  first_domain;
  logic [3:0]  first_port;
  logic [31:0] first_dw0;
  logic [16:0] correctable_sum;

  assign log_wake = stage7_valid && (stage7_error != ERROR_NONE || stage7_restore);
  assign log_event = stage7_valid && final_error != ERROR_NONE;
  assign correctable_add = stage7_valid ? 2'(stage7_header_corrected) + 2'(stage7_table_corrected) : 2'd0;
  assign correctable_sum = {1'b0, log_correctable} + {15'd0, correctable_add};
  assign log_enable = log_wake || log_clear || correctable_add != 2'd0 || !rst_n;

  rtr_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (log_enable),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      log_next_mask <= '0;
      log_correctable <= '0;
    end else if (log_clear) begin
      first_valid <= 1'b0;
      log_next_mask <= '0;
      log_correctable <= '0;
    end else begin
      if (log_event) begin
        if (first_valid) begin
          log_next_mask[final_error] <= 1'b1;
        end else begin
          first_valid <= 1'b1;
        end
      end
      log_correctable <= correctable_sum[16] ? 16'hFFFF : correctable_sum[15:0];
    end
  end

  always_ff @(posedge log_clk) begin
    if (log_wake && !first_valid) begin
      first_code <= final_error;
      first_syndrome <= stage7_log_syndrome;
      first_domain <= stage7_domain;
      first_port <= stage7_source_port;
      first_dw0 <= stage7_data[127:96];
    end
  end

  assign log_first_error = first_valid
                           ? {1'b1, 3'd0, first_code, 7'd0, first_syndrome, 1'b0, first_domain, first_port, first_dw0}
                           : 64'd0;

endmodule
