// Router slice: one header per cycle from the west port to the east port, eight cycles later.
// Only the front (the west port register and stage 1) can hold. It holds while no output credit is
// free, while a configuration operation owns the table slot, and while a tag bank read is refused.
// Every later stage moves each cycle, so the table reads, the tag bank response and the decision
// keep their fixed edges. Configuration operations arrive on the same edge in every slice and
// land in a cycle that the front leaves empty.
module rtr_slice
  import rtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,
  input  logic [1:0]                  slice_id,

  // west port
  input  logic                        west_valid,
  input  logic [HEADER_WIDTH-1:0]     west_header,
  output logic                        west_ready,
  output logic                        west_np_ready,

  // east port
  output logic                        east_valid,
  output logic [DECISION_WIDTH-1:0]   east_decision,
  input  logic                        east_ready,
  input  logic                        east_np_space,

  // tag bank read
  output logic                        tag_req_valid,
  output logic [1:0]                  tag_req_owner,
  output logic [TAG_INDEX_WIDTH-1:0]  tag_req_index,
  output logic [2:0]                  tag_req_domain,
  output logic                        tag_req_last,
  output logic                        tag_req_early,
  input  logic                        tag_req_grant,
  input  logic [TAG_ENTRY_WIDTH-1:0]  tag_rsp_entry,
  input  logic                        tag_rsp_hit,

  // early tag bank read
  output logic                        tag_early_valid,
  output logic [1:0]                  tag_early_owner,
  output logic [TAG_INDEX_WIDTH-1:0]  tag_early_index,
  output logic [2:0]                  tag_early_domain,

  // tag bank write
  output logic                        tag_wr_valid,
  output logic [TAG_INDEX_WIDTH-1:0]  tag_wr_index,
  output logic [TAG_ENTRY_WIDTH-1:0]  tag_wr_entry,
  output logic [2:0]                  tag_wr_domain,

  // tag allocations
  output logic                        tag_alloc_valid,
  output logic [TAG_INDEX_WIDTH-1:0]  tag_alloc_index,

  // tag frees
  input  logic [3:0]                  free_in_valid,
  input  logic [31:0]                 free_in_index,

  // configuration
  input  logic                        cfg_valid,
  input  logic [2:0]                  cfg_op,
  input  logic [7:0]                  cfg_index,
  input  logic [1:0]                  cfg_select,
  input  logic [63:0]                 cfg_data,
  output logic                        cfg_done,
  output logic [63:0]                 cfg_rd_data
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;

  // Configuration operation

  logic       cfg_active;
  logic       cfg_read_wait;
  logic [2:0] cfg_op_q;
  logic [7:0] cfg_index_q;
  logic [1:0] cfg_select_q;
  logic [63:0] cfg_data_q;
  logic       cfg_start;
  logic       cfg_clk;

  assign cfg_start = cfg_valid && !cfg_active;

  rtr_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_op_q <= cfg_op;
    cfg_index_q <= cfg_index;
    cfg_select_q <= cfg_select;
    cfg_data_q <= cfg_data;
  end

  logic cfg_table_read;
  logic cfg_domain_write;
  logic cfg_control;
  logic table_slot;
  logic table_slot_next;

  assign cfg_table_read = cfg_op_q == CFG_ADDR_READ || cfg_op_q == CFG_ID_READ;
  assign cfg_domain_write = cfg_active && cfg_op_q == CFG_DOMAIN_WRITE;
  assign cfg_control = cfg_active && cfg_op_q == CFG_CONTROL;
  assign table_slot_next = cfg_start
                           && (cfg_op == CFG_ADDR_WRITE || cfg_op == CFG_ID_WRITE
                               || cfg_op == CFG_ADDR_READ || cfg_op == CFG_ID_READ);

  // Table port of the slot
  logic addr_cfg_access;
  logic id_cfg_access;

  assign addr_cfg_access = table_slot && (cfg_op_q == CFG_ADDR_WRITE || cfg_op_q == CFG_ADDR_READ);
  assign id_cfg_access = table_slot && (cfg_op_q == CFG_ID_WRITE || cfg_op_q == CFG_ID_READ);

  // Control operations act at the edge after they arrive.
  logic quiet_write;
  logic log_clear;
  logic flush_own;
  logic flush_mark;
  logic flush_valid;
  logic flush_dropped;

  assign quiet_write = cfg_control && cfg_select_q == CONTROL_QUIET_TIME;
  assign log_clear = cfg_control && cfg_select_q == CONTROL_CLEAR_LOG;
  assign flush_own = cfg_control && cfg_select_q == CONTROL_FLUSH_FREE && cfg_data_q[9:8] == slice_id;
  assign flush_mark = flush_own && !cfg_data_q[10];
  assign flush_valid = flush_own && cfg_data_q[10];

  // A domain write holds stage 0 until stages 1 to 5 are empty and lands at the end of that cycle.
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic domain_write;

  assign domain_write = cfg_domain_write
                        && !(stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid);

  // Finish
  logic cfg_finish;

  always_comb begin
    cfg_finish = 1'b0;
    if (cfg_active) begin
      if (cfg_op_q == CFG_DOMAIN_WRITE) begin
        cfg_finish = domain_write;
      end else if (cfg_table_read) begin
        cfg_finish = cfg_read_wait;
      end else begin
        cfg_finish = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_active <= 1'b0;
      cfg_read_wait <= 1'b0;
      table_slot <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_active <= 1'b1;
      end else if (cfg_finish) begin
        cfg_active <= 1'b0;
      end
      cfg_read_wait <= cfg_active && cfg_table_read && !cfg_read_wait;
      table_slot <= table_slot_next;
      cfg_done <= cfg_finish;
    end
  end

  // Domain registers, one bank and clock gate per domain

  logic [DOMAINS-1:0]       domain_enable;
  logic [DOMAINS-1:0][3:0]  domain_upstream_port;
  logic [DOMAINS-1:0][3:0]  domain_error_port;
  logic [DOMAINS-1:0][43:0] domain_window_base;
  logic [DOMAINS-1:0][5:0]  domain_seg_shift;
  logic [DOMAINS-1:0][7:0]  domain_bus_base;
  logic [DOMAINS-1:0][7:0]  domain_proxy_bus;
  logic [DOMAINS-1:0][4:0]  domain_proxy_dev;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic        write;
    logic        domain_clk;
    logic        enable;
    logic [3:0]  upstream_port;
    logic [3:0]  error_port;
    logic [43:0] window_base;
    logic [5:0]  seg_shift;
    logic [7:0]  bus_base;
    logic [7:0]  proxy_bus;
    logic [4:0]  proxy_dev;

    assign write = domain_write && cfg_index_q[7:5] == 3'(d);

    rtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (domain_clk)
    );

    always_ff @(posedge domain_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        upstream_port <= 4'd0;
        error_port <= 4'd0;
      end else if (write && cfg_select_q == DOMAIN_CONTROL) begin
        enable <= cfg_data_q[0];
        upstream_port <= cfg_data_q[7:4];
        error_port <= cfg_data_q[11:8];
      end
    end

    always_ff @(posedge domain_clk) begin
      if (write && cfg_select_q == DOMAIN_WINDOW_BASE) begin
        window_base <= cfg_data_q[63:20];
      end
      if (write && cfg_select_q == DOMAIN_SEG_SHIFT) begin
        seg_shift <= cfg_data_q[5:0];
      end
      if (write && cfg_select_q == DOMAIN_BUS) begin
        bus_base <= cfg_data_q[7:0];
        proxy_bus <= cfg_data_q[15:8];
        proxy_dev <= cfg_data_q[20:16];
      end
    end

    assign domain_enable[d] = enable;
    assign domain_upstream_port[d] = upstream_port;
    assign domain_error_port[d] = error_port;
    assign domain_window_base[d] = window_base;
    assign domain_seg_shift[d] = seg_shift;
    assign domain_bus_base[d] = bus_base;
    assign domain_proxy_bus[d] = proxy_bus;
    assign domain_proxy_dev[d] = proxy_dev;
  end

  // West port: skid entry and the west port register (stage 0)

  logic                    skid_valid;
  logic [HEADER_WIDTH-1:0] skid_header;
  logic                    stage0_valid;
  logic [HEADER_WIDTH-1:0] stage0_header;
  logic                    west_transfer;
  logic                    advance0;
  logic                    skid_valid_next;
  logic                    stage0_load;
  logic                    skid_clk;
  logic                    stage0_clk;

  assign west_transfer = west_valid && west_ready;
  assign stage0_load = !stage0_valid || advance0;
  assign skid_valid_next = stage0_valid && !advance0 && (skid_valid || west_transfer);

  rtr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (west_transfer || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  rtr_clock_gate u_stage0_gate (
    .clk       (clk),
    .enable    ((stage0_load && (skid_valid || west_valid)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage0_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_header <= west_header;
  end

  // Early bank read
  // A header that looks like a completion by its raw Fmt and Type, with tag bits 9 and 8 clear, asks
  // for its bank from the west port register, before the header correction and the proxy check. The
  // raw requester bus must also equal the proxy bus of any enabled domain, so that an ID-routed
  // completion does not take the early edge from a proxy completion. That compare runs from the west
  // port register in cycle 0, because the west input has no time left for it. The enable keeps the
  // proxy bus registers, which have no reset, out of the request until software has written them.
  logic [HEADER_WIDTH-1:0] stage0_next;
  logic                    early_next;
  logic                    early_type_q;
  logic [DOMAINS-1:0]      early_bus_match;

  assign stage0_next = skid_valid ? skid_header : west_header;
  assign early_next = (stage0_next[127:125] == 3'b000 || stage0_next[127:125] == 3'b010)
                      && stage0_next[124:121] == 4'b0101 && !stage0_next[119] && !stage0_next[115];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      early_bus_match[d] = domain_enable[d] && stage0_header[63:56] == domain_proxy_bus[d];
    end
  end

  assign tag_early_valid = early_type_q && (|early_bus_match);

  always_ff @(posedge stage0_clk) begin
    stage0_header <= stage0_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_type_q <= 1'b0;
    end else if (stage0_load) begin
      early_type_q <= (skid_valid || west_transfer) && early_next;
    end
  end

  assign tag_early_owner = stage0_header[49:48];
  assign tag_early_index = stage0_header[47:40];
  assign tag_early_domain = stage0_header[166:164];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      stage0_valid <= 1'b0;
      west_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      stage0_valid <= skid_valid || west_transfer || !stage0_load;
      west_ready <= !skid_valid_next;
    end
  end

  // Cycle 0: decode

  logic [HEADER_DATA_WIDTH-1:0] decode_data;
  logic [8:0]  decode_syndrome;
  logic        decode_corrected;
  logic        decode_uncorrectable;
  logic        decode_route_address;
  logic        decode_route_id;
  logic        decode_route_upstream;
  logic        decode_is_config;
  logic        decode_unsupported;
  logic        decode_non_posted;
  logic        decode_proxy;
  logic        decode_tag_request;
  logic        decode_enabled;
  logic [43:0] decode_window_base;
  logic [28:0] decode_seg_onehot;
  logic [7:0]  decode_bus_base;

  rtr_decode u_decode (
    .header             (stage0_header),
    .domain_enable      (domain_enable),
    .domain_window_base (domain_window_base),
    .domain_seg_shift   (domain_seg_shift),
    .domain_bus_base    (domain_bus_base),
    .domain_proxy_bus   (domain_proxy_bus),
    .domain_proxy_dev   (domain_proxy_dev),
    .data               (decode_data),
    .syndrome           (decode_syndrome),
    .corrected          (decode_corrected),
    .uncorrectable      (decode_uncorrectable),
    .route_address      (decode_route_address),
    .route_id           (decode_route_id),
    .route_upstream     (decode_route_upstream),
    .is_config          (decode_is_config),
    .unsupported        (decode_unsupported),
    .non_posted         (decode_non_posted),
    .proxy              (decode_proxy),
    .tag_request        (decode_tag_request),
    .enabled            (decode_enabled),
    .window_base        (decode_window_base),
    .seg_onehot         (decode_seg_onehot),
    .bus_base           (decode_bus_base)
  );

  // Front control
  // The grant comes back late in cycle 1, so everything else that decides the advance is prepared a
  // cycle ahead in registers: stage1_go (stage 1 leaves without a bank read) and stage1_asks_tag
  // (stage 1 leaves if granted, a copy of tag_req_valid). The grant then passes one AND-OR to
  // advance1, which only selects between results prepared for both of its values.

  logic       stage1_go;
  logic       stage1_asks_tag;
  logic       stage1_tag_request;
  logic       advance1;
  logic       drain_hold;
  logic       front_ready;
  logic [3:0] credits;
  logic       queue_pop;

  assign advance1 = stage1_go || (stage1_asks_tag && tag_req_grant);
  assign drain_hold = cfg_domain_write;
  assign front_ready = stage0_valid && !drain_hold;
  assign advance0 = front_ready && (!stage1_valid || advance1);

  // Credits after this edge, with and without a header leaving stage 1
  logic [3:0] credits_keep;
  logic [3:0] credits_take;
  logic [3:0] credits_next;

  assign credits_keep = queue_pop ? credits + 1'b1 : credits;
  assign credits_take = queue_pop ? credits : credits - 1'b1;
  assign credits_next = advance1 ? credits_take : credits_keep;

  // Stage-1 outlook for the next cycle, with and without stage 1 leaving now
  logic go_keep;
  logic ask_keep;
  logic go_take;
  logic ask_take;
  logic slot_free_next;

  assign slot_free_next = !table_slot_next;

  // The early read made from stage 0 in this cycle serves the header in stage 1 next cycle only if it
  // is a tag request and needed no correction, so that the raw fields were the right ones.
  logic early_match;

  assign early_match = tag_early_valid && decode_tag_request && !decode_corrected;

  always_comb begin
    if (stage1_valid) begin
      go_keep = !stage1_tag_request;
      ask_keep = stage1_tag_request;
    end else begin
      go_keep = front_ready && !decode_tag_request;
      ask_keep = front_ready && decode_tag_request;
    end
    go_keep = go_keep && credits_keep != 4'd0 && slot_free_next;
    ask_keep = ask_keep && credits_keep != 4'd0 && slot_free_next;
    go_take = front_ready && !decode_tag_request && credits_take != 4'd0 && slot_free_next;
    ask_take = front_ready && decode_tag_request && credits_take != 4'd0 && slot_free_next;
  end

  logic stage1_valid_next;

  assign stage1_valid_next = advance0 || (stage1_valid && !advance1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(OUT_QUEUE_DEPTH);
      stage1_go <= 1'b0;
      stage1_asks_tag <= 1'b0;
      tag_req_valid <= 1'b0;
      tag_req_early <= 1'b0;
    end else begin
      credits <= credits_next;
      stage1_go <= advance1 ? go_take : go_keep;
      stage1_asks_tag <= advance1 ? ask_take : ask_keep;
      tag_req_valid <= advance1 ? ask_take : ask_keep;
      tag_req_early <= advance0 && early_match;
    end
  end

  // Stage valid bits; the back stages never stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_valid_next;
      stage2_valid <= advance1;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Stage clock gates
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  rtr_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (advance0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  rtr_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  rtr_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  rtr_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  rtr_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  rtr_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  rtr_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (stage6_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  // Stage 1

  logic [HEADER_DATA_WIDTH-1:0] stage1_data;
  logic [8:0]  stage1_syndrome;
  logic        stage1_corrected;
  logic        stage1_uncorrectable;
  logic        stage1_route_address;
  logic        stage1_route_id;
  logic        stage1_route_upstream;
  logic        stage1_is_config;
  logic        stage1_unsupported;
  logic        stage1_non_posted;
  logic        stage1_proxy;
  logic        stage1_last;
  logic        stage1_enabled;
  logic [43:0] stage1_window_base;
  logic [28:0] stage1_seg_onehot;
  logic [7:0]  stage1_bus_base;

  always_ff @(posedge stage1_clk) begin
    stage1_data <= decode_data;
    stage1_syndrome <= decode_syndrome;
    stage1_corrected <= decode_corrected;
    stage1_uncorrectable <= decode_uncorrectable;
    stage1_route_address <= decode_route_address;
    stage1_route_id <= decode_route_id;
    stage1_route_upstream <= decode_route_upstream;
    stage1_is_config <= decode_is_config;
    stage1_unsupported <= decode_unsupported;
    stage1_non_posted <= decode_non_posted;
    stage1_proxy <= decode_proxy;
    stage1_tag_request <= decode_tag_request;
    stage1_enabled <= decode_enabled;
    stage1_window_base <= decode_window_base;
    stage1_seg_onehot <= decode_seg_onehot;
    stage1_bus_base <= decode_bus_base;
  end

  // The bank request leaves from registers of its own, because the arbiter needs most of cycle 1.
  always_ff @(posedge stage1_clk) begin
    tag_req_owner <= decode_data[49:48];
    tag_req_index <= decode_data[47:40];
    tag_req_domain <= decode_data[166:164];
  end

  // Last completion of its request
  // This is worked out in cycle 1 rather than behind the header correction in cycle 0. The bank
  // takes tag_req_last only at the read edge, and it has an output budget of its own.
  logic [12:0] stage1_byte_count;
  logic [12:0] stage1_length_bytes;
  logic [12:0] stage1_bytes_to_end;

  assign stage1_byte_count = {stage1_data[75:64] == 12'd0, stage1_data[75:64]};
  assign stage1_length_bytes = {stage1_data[105:96] == 10'd0, stage1_data[105:96], 2'b00};
  assign stage1_bytes_to_end = stage1_byte_count + {11'd0, stage1_data[33:32]};
  assign stage1_last = stage1_data[79:77] != 3'b000 || !stage1_data[126]
                       || stage1_bytes_to_end <= stage1_length_bytes;
  assign tag_req_last = stage1_last;

  // Stages 2 to 4, header and class

  logic [HEADER_DATA_WIDTH-1:0] stage2_data;
  logic [8:0] stage2_syndrome;
  logic       stage2_corrected;
  logic       stage2_uncorrectable;
  logic       stage2_route_address;
  logic       stage2_route_id;
  logic       stage2_route_upstream;
  logic       stage2_is_config;
  logic       stage2_unsupported;
  logic       stage2_non_posted;
  logic       stage2_proxy;
  logic       stage2_tag_request;
  logic       stage2_enabled;

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    stage2_syndrome <= stage1_syndrome;
    stage2_corrected <= stage1_corrected;
    stage2_uncorrectable <= stage1_uncorrectable;
    stage2_route_address <= stage1_route_address;
    stage2_route_id <= stage1_route_id;
    stage2_route_upstream <= stage1_route_upstream;
    stage2_is_config <= stage1_is_config;
    stage2_unsupported <= stage1_unsupported;
    stage2_non_posted <= stage1_non_posted;
    stage2_proxy <= stage1_proxy;
    stage2_tag_request <= stage1_tag_request;
    stage2_enabled <= stage1_enabled;
  end

  logic [HEADER_DATA_WIDTH-1:0] stage3_data;
  logic [8:0] stage3_syndrome;
  logic       stage3_corrected;
  logic       stage3_uncorrectable;
  logic       stage3_route_address;
  logic       stage3_route_id;
  logic       stage3_route_upstream;
  logic       stage3_is_config;
  logic       stage3_unsupported;
  logic       stage3_non_posted;
  logic       stage3_proxy;
  logic       stage3_tag_request;
  logic       stage3_enabled;

  always_ff @(posedge stage3_clk) begin
    stage3_data <= stage2_data;
    stage3_syndrome <= stage2_syndrome;
    stage3_corrected <= stage2_corrected;
    stage3_uncorrectable <= stage2_uncorrectable;
    stage3_route_address <= stage2_route_address;
    stage3_route_id <= stage2_route_id;
    stage3_route_upstream <= stage2_route_upstream;
    stage3_is_config <= stage2_is_config;
    stage3_unsupported <= stage2_unsupported;
    stage3_non_posted <= stage2_non_posted;
    stage3_proxy <= stage2_proxy;
    stage3_tag_request <= stage2_tag_request;
    stage3_enabled <= stage2_enabled;
  end

  logic [HEADER_DATA_WIDTH-1:0] stage4_data;
  logic [8:0] stage4_syndrome;
  logic       stage4_corrected;
  logic       stage4_uncorrectable;
  logic       stage4_route_address;
  logic       stage4_route_id;
  logic       stage4_route_upstream;
  logic       stage4_is_config;
  logic       stage4_unsupported;
  logic       stage4_non_posted;
  logic       stage4_proxy;
  logic       stage4_tag_request;
  logic       stage4_enabled;
  logic [TAG_INDEX_WIDTH-1:0] stage3_tag_index;
  logic [TAG_INDEX_WIDTH-1:0] stage4_tag_index;

  always_ff @(posedge stage4_clk) begin
    stage4_data <= stage3_data;
    stage4_syndrome <= stage3_syndrome;
    stage4_corrected <= stage3_corrected;
    stage4_uncorrectable <= stage3_uncorrectable;
    stage4_route_address <= stage3_route_address;
    stage4_route_id <= stage3_route_id;
    stage4_route_upstream <= stage3_route_upstream;
    stage4_is_config <= stage3_is_config;
    stage4_unsupported <= stage3_unsupported;
    stage4_non_posted <= stage3_non_posted;
    stage4_proxy <= stage3_proxy;
    stage4_tag_request <= stage3_tag_request;
    stage4_enabled <= stage3_enabled;
    stage4_tag_index <= stage3_tag_index;
  end

  // Routers

  logic        stage1_routable;
  logic [63:2] stage1_address;
  logic [63:2] stage3_address;

  assign stage1_routable = stage1_valid && stage1_enabled && !stage1_uncorrectable;
  assign stage1_address = stage1_data[125] ? {stage1_data[63:32], stage1_data[31:2]} : {32'd0, stage1_data[63:34]};
  assign stage3_address = stage3_data[125] ? {stage3_data[63:32], stage3_data[31:2]} : {32'd0, stage3_data[63:34]};

  logic [63:0] addr_table_data;
  logic [3:0]  addr_error;
  logic [63:2] addr_translated;
  logic [3:0]  addr_port;
  logic [2:0]  addr_domain;
  logic        addr_corrected;
  logic [6:0]  addr_entry_syndrome;

  rtr_addr_route u_addr_route (
    .clk             (clk),
    .stage2_clk      (stage2_clk),
    .stage3_clk      (stage3_clk),
    .stage4_clk      (stage4_clk),
    .lookup          (stage1_routable && stage1_route_address),
    .lookup_domain   (stage1_data[166:164]),
    .lookup_address  (stage1_address),
    .window_base     (stage1_window_base),
    .seg_onehot      (stage1_seg_onehot),
    .cfg_access      (addr_cfg_access),
    .cfg_write       (cfg_op_q == CFG_ADDR_WRITE),
    .cfg_address     (cfg_index_q),
    .cfg_write_data  (cfg_data_q),
    .table_read_data (addr_table_data),
    .address         (stage3_address),
    .source_port     (stage4_data[163:160]),
    .error           (addr_error),
    .translated      (addr_translated),
    .port            (addr_port),
    .target_domain   (addr_domain),
    .entry_corrected (addr_corrected),
    .entry_syndrome  (addr_entry_syndrome)
  );

  logic [31:0] id_table_data;
  logic [3:0]  id_error;
  logic [3:0]  id_port;
  logic [2:0]  id_domain;
  logic [7:0]  id_local_bus;
  logic        id_type0;
  logic        id_corrected;
  logic [5:0]  id_entry_syndrome;

  rtr_id_route u_id_route (
    .clk             (clk),
    .stage2_clk      (stage2_clk),
    .stage3_clk      (stage3_clk),
    .stage4_clk      (stage4_clk),
    .lookup          (stage1_routable && stage1_route_id),
    .lookup_domain   (stage1_data[166:164]),
    .lookup_bus      (stage1_data[63:56]),
    .bus_base        (stage1_bus_base),
    .cfg_access      (id_cfg_access),
    .cfg_write       (cfg_op_q == CFG_ID_WRITE),
    .cfg_address     (cfg_index_q),
    .cfg_write_data  (cfg_data_q[31:0]),
    .table_read_data (id_table_data),
    .domain          (stage4_data[166:164]),
    .is_config       (stage4_is_config),
    .error           (id_error),
    .port            (id_port),
    .target_domain   (id_domain),
    .local_bus       (id_local_bus),
    .type0           (id_type0),
    .entry_corrected (id_corrected),
    .entry_syndrome  (id_entry_syndrome)
  );

  // Tags

  // Frees from the crossbar are registered at the pins before they reach the bitmap, because they
  // cross the band late in their cycle. A freed tag therefore becomes searchable one cycle later,
  // which only understates the pool.
  logic [3:0]  free_in_valid_q;
  logic [31:0] free_in_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_in_valid_q <= 4'b0000;
    end else begin
      free_in_valid_q <= free_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_in_index_q <= free_in_index;
  end

  logic                       release_valid;
  logic [TAG_INDEX_WIDTH-1:0] release_index;
  logic [TAG_COUNT_WIDTH-1:0] free_count;

  rtr_tag_alloc u_tag_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stage3_clk       (stage3_clk),
    .take             (advance0 && decode_non_posted),
    .allocate         (stage2_valid && stage2_non_posted),
    .stage3_tag_index (stage3_tag_index),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .flush_mark       (flush_mark),
    .flush_valid      (flush_valid),
    .flush_index      (cfg_data_q[7:0]),
    .flush_dropped    (flush_dropped),
    .free_in_valid    (free_in_valid_q),
    .free_in_index    (free_in_index_q),
    .np_space         (east_np_space),
    .quiet_write      (quiet_write),
    .quiet_value      (cfg_data_q[QUIET_WIDTH-1:0]),
    .np_ready         (west_np_ready),
    .free_count       (free_count)
  );

  // Allocations for the band
  // Every header in stage 3 that took a tag in cycle 2 shows it here, five edges before its bank
  // write can land. The index is the allocator's stage-3 register itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_alloc_valid <= 1'b0;
    end else begin
      tag_alloc_valid <= stage2_valid && stage2_non_posted;
    end
  end

  assign tag_alloc_index = stage3_tag_index;

  // Cycles 4 to 7: decision

  logic [DECISION_WIDTH-1:0] stage7_decision;
  logic [63:0] log_first_error;
  logic [15:0] log_next_mask;
  logic [15:0] log_correctable;

  rtr_decision u_decision (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .stage5_clk            (stage5_clk),
    .stage6_clk            (stage6_clk),
    .stage7_clk            (stage7_clk),
    .slice_id              (slice_id),
    .stage4_valid          (stage4_valid),
    .stage4_data           (stage4_data),
    .stage4_syndrome       (stage4_syndrome),
    .stage4_corrected      (stage4_corrected),
    .stage4_uncorrectable  (stage4_uncorrectable),
    .stage4_enabled        (stage4_enabled),
    .stage4_route_address  (stage4_route_address),
    .stage4_route_id       (stage4_route_id),
    .stage4_route_upstream (stage4_route_upstream),
    .stage4_is_config      (stage4_is_config),
    .stage4_unsupported    (stage4_unsupported),
    .stage4_non_posted     (stage4_non_posted),
    .stage4_proxy          (stage4_proxy),
    .stage4_tag_request    (stage4_tag_request),
    .stage4_tag_index      (stage4_tag_index),
    .addr_error            (addr_error),
    .addr_translated       (addr_translated),
    .addr_port             (addr_port),
    .addr_domain           (addr_domain),
    .addr_corrected        (addr_corrected),
    .addr_entry_syndrome   (addr_entry_syndrome),
    .id_error              (id_error),
    .id_port               (id_port),
    .id_domain             (id_domain),
    .id_local_bus          (id_local_bus),
    .id_type0              (id_type0),
    .id_corrected          (id_corrected),
    .id_entry_syndrome     (id_entry_syndrome),
    .domain_upstream_port  (domain_upstream_port),
    .domain_error_port     (domain_error_port),
    .domain_proxy_bus      (domain_proxy_bus),
    .domain_proxy_dev      (domain_proxy_dev),
    .stage7_valid          (stage7_valid),
    .tag_rsp_entry         (tag_rsp_entry),
    .tag_rsp_hit           (tag_rsp_hit),
    .tag_wr_valid          (tag_wr_valid),
    .tag_wr_index          (tag_wr_index),
    .tag_wr_entry          (tag_wr_entry),
    .tag_wr_domain         (tag_wr_domain),
    .release_valid         (release_valid),
    .release_index         (release_index),
    .stage7_decision       (stage7_decision),
    .log_clear             (log_clear),
    .log_first_error       (log_first_error),
    .log_next_mask         (log_next_mask),
    .log_correctable       (log_correctable)
  );

  // Output queue, loaded at edge 8

  rtr_out_queue u_out_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (stage7_valid),
    .in_decision   (stage7_decision),
    .east_valid    (east_valid),
    .east_decision (east_decision),
    .east_ready    (east_ready),
    .pop           (queue_pop)
  );

  // Configuration read data

  logic [63:0] status_word;
  logic [63:0] domain_word;
  logic [2:0]  read_domain;
  logic        rd_data_clk;

  assign read_domain = cfg_index_q[7:5];

  always_comb begin
    case (cfg_select_q)
      STATUS_FIRST_ERROR: status_word = log_first_error;
      STATUS_ERROR_COUNTS: status_word = {32'd0, log_correctable, log_next_mask};
      STATUS_TAGS: status_word = {47'd0, west_np_ready, 7'd0, free_count};
      default: status_word = 64'd0;
    endcase
  end

  always_comb begin
    case (cfg_data_q[1:0])
      DOMAIN_CONTROL: domain_word = {52'd0, domain_error_port[read_domain], domain_upstream_port[read_domain],
                                     3'd0, domain_enable[read_domain]};
      DOMAIN_WINDOW_BASE: domain_word = {domain_window_base[read_domain], 20'd0};
      DOMAIN_SEG_SHIFT: domain_word = {58'd0, domain_seg_shift[read_domain]};
      default: domain_word = {43'd0, domain_proxy_dev[read_domain], domain_proxy_bus[read_domain],
                              domain_bus_base[read_domain]};
    endcase
  end

  rtr_clock_gate u_rd_data_gate (
    .clk       (clk),
    .enable    (cfg_finish || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rd_data_clk)
  );

  // The SRAM output still holds the slot's read in the cycle after the slot.
  always_ff @(posedge rd_data_clk) begin
    case (cfg_op_q)
      CFG_ADDR_READ: cfg_rd_data <= addr_table_data;
      CFG_ID_READ: cfg_rd_data <= {32'd0, id_table_data};
      CFG_STATUS_READ: cfg_rd_data <= status_word;
      CFG_CONTROL: begin
        if (cfg_select_q == CONTROL_DOMAIN_READ) begin
          cfg_rd_data <= domain_word;
        end else begin
          cfg_rd_data <= {63'd0, flush_valid && flush_dropped};
        end
      end
      default: cfg_rd_data <= 64'd0;
    endcase
  end

endmodule
