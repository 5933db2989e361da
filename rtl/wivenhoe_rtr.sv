// Wivenhoe-RTR: four router slices, the shared tag banks, the configuration unit and the thermal sensor
module wivenhoe_rtr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         west0_valid,
  input  logic [175:0] west0_header,
  output logic         west0_ready,
  output logic         west0_np_ready,

  input  logic         west1_valid,
  input  logic [175:0] west1_header,
  output logic         west1_ready,
  output logic         west1_np_ready,

  input  logic         west2_valid,
  input  logic [175:0] west2_header,
  output logic         west2_ready,
  output logic         west2_np_ready,

  input  logic         west3_valid,
  input  logic [175:0] west3_header,
  output logic         west3_ready,
  output logic         west3_np_ready,

  output logic         east0_valid,
  output logic [173:0] east0_decision,
  input  logic         east0_ready,
  input  logic         east0_np_space,

  output logic         east1_valid,
  output logic [173:0] east1_decision,
  input  logic         east1_ready,
  input  logic         east1_np_space,

  output logic         east2_valid,
  output logic [173:0] east2_decision,
  input  logic         east2_ready,
  input  logic         east2_np_space,

  output logic         east3_valid,
  output logic [173:0] east3_decision,
  input  logic         east3_ready,
  input  logic         east3_np_space,

  output logic         east_thermal_trip,

  input  logic         mgmt_valid,
  input  logic [63:0]  mgmt_data,
  input  logic         mgmt_last,
  output logic         mgmt_ready,
  output logic         mgmt_rsp_valid,
  output logic [63:0]  mgmt_rsp_data,
  output logic         mgmt_rsp_last,
  input  logic         mgmt_rsp_ready,

  output logic [9:0]   sensor_code,
  output logic         sensor_valid,
  output logic         sensor_alarm,

  input  logic         scan_en,
  // The shared logic's four chains on scan_in[35:32] are stitched in by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // Slice to shared logic
  logic [3:0]       tag_req_valid;
  logic [3:0][1:0]  tag_req_owner;
  logic [3:0][7:0]  tag_req_index;
  logic [3:0][2:0]  tag_req_domain;
  logic [3:0]       tag_req_last;
  logic [3:0]       tag_req_early;
  logic [3:0]       tag_req_grant;
  logic [3:0]       tag_early_valid;
  logic [3:0][1:0]  tag_early_owner;
  logic [3:0][7:0]  tag_early_index;
  logic [3:0][2:0]  tag_early_domain;
  logic [3:0][31:0] tag_rsp_entry;
  logic [3:0]       tag_rsp_hit;
  logic [3:0]       tag_wr_valid;
  logic [3:0][7:0]  tag_wr_index;
  logic [3:0][31:0] tag_wr_entry;
  logic [3:0][2:0]  tag_wr_domain;
  logic [3:0]       tag_alloc_valid;
  logic [3:0][7:0]  tag_alloc_index;
  logic [3:0][3:0]  free_in_valid;
  logic [3:0][31:0] free_in_index;

  logic             cfg_valid;
  logic [2:0]       cfg_op;
  logic [7:0]       cfg_index;
  logic [1:0]       cfg_select;
  logic [63:0]      cfg_data;
  logic [3:0]       cfg_done;
  logic [3:0][63:0] cfg_rd_data;

  // Slice 0
  rtr_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .slice_id       (2'd0),
    .west_valid     (west0_valid),
    .west_header    (west0_header),
    .west_ready     (west0_ready),
    .west_np_ready  (west0_np_ready),
    .east_valid     (east0_valid),
    .east_decision  (east0_decision),
    .east_ready     (east0_ready),
    .east_np_space  (east0_np_space),
    .tag_req_valid  (tag_req_valid[0]),
    .tag_req_owner  (tag_req_owner[0]),
    .tag_req_index  (tag_req_index[0]),
    .tag_req_domain (tag_req_domain[0]),
    .tag_req_last   (tag_req_last[0]),
    .tag_req_early  (tag_req_early[0]),
    .tag_req_grant  (tag_req_grant[0]),
    .tag_early_valid  (tag_early_valid[0]),
    .tag_early_owner  (tag_early_owner[0]),
    .tag_early_index  (tag_early_index[0]),
    .tag_early_domain (tag_early_domain[0]),
    .tag_rsp_entry  (tag_rsp_entry[0]),
    .tag_rsp_hit    (tag_rsp_hit[0]),
    .tag_wr_valid   (tag_wr_valid[0]),
    .tag_wr_index   (tag_wr_index[0]),
    .tag_wr_entry   (tag_wr_entry[0]),
    .tag_wr_domain  (tag_wr_domain[0]),
    .tag_alloc_valid (tag_alloc_valid[0]),
    .tag_alloc_index (tag_alloc_index[0]),
    .free_in_valid  (free_in_valid[0]),
    .free_in_index  (free_in_index[0]),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_index      (cfg_index),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_done       (cfg_done[0]),
    .cfg_rd_data    (cfg_rd_data[0])
  );

  // Slice 1
  rtr_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .slice_id       (2'd1),
    .west_valid     (west1_valid),
    .west_header    (west1_header),
    .west_ready     (west1_ready),
    .west_np_ready  (west1_np_ready),
    .east_valid     (east1_valid),
    .east_decision  (east1_decision),
    .east_ready     (east1_ready),
    .east_np_space  (east1_np_space),
    .tag_req_valid  (tag_req_valid[1]),
    .tag_req_owner  (tag_req_owner[1]),
    .tag_req_index  (tag_req_index[1]),
    .tag_req_domain (tag_req_domain[1]),
    .tag_req_last   (tag_req_last[1]),
    .tag_req_early  (tag_req_early[1]),
    .tag_req_grant  (tag_req_grant[1]),
    .tag_early_valid  (tag_early_valid[1]),
    .tag_early_owner  (tag_early_owner[1]),
    .tag_early_index  (tag_early_index[1]),
    .tag_early_domain (tag_early_domain[1]),
    .tag_rsp_entry  (tag_rsp_entry[1]),
    .tag_rsp_hit    (tag_rsp_hit[1]),
    .tag_wr_valid   (tag_wr_valid[1]),
    .tag_wr_index   (tag_wr_index[1]),
    .tag_wr_entry   (tag_wr_entry[1]),
    .tag_wr_domain  (tag_wr_domain[1]),
    .tag_alloc_valid (tag_alloc_valid[1]),
    .tag_alloc_index (tag_alloc_index[1]),
    .free_in_valid  (free_in_valid[1]),
    .free_in_index  (free_in_index[1]),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_index      (cfg_index),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_done       (cfg_done[1]),
    .cfg_rd_data    (cfg_rd_data[1])
  );

  // Slice 2
  rtr_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .slice_id       (2'd2),
    .west_valid     (west2_valid),
    .west_header    (west2_header),
    .west_ready     (west2_ready),
    .west_np_ready  (west2_np_ready),
    .east_valid     (east2_valid),
    .east_decision  (east2_decision),
    .east_ready     (east2_ready),
    .east_np_space  (east2_np_space),
    .tag_req_valid  (tag_req_valid[2]),
    .tag_req_owner  (tag_req_owner[2]),
    .tag_req_index  (tag_req_index[2]),
    .tag_req_domain (tag_req_domain[2]),
    .tag_req_last   (tag_req_last[2]),
    .tag_req_early  (tag_req_early[2]),
    .tag_req_grant  (tag_req_grant[2]),
    .tag_early_valid  (tag_early_valid[2]),
    .tag_early_owner  (tag_early_owner[2]),
    .tag_early_index  (tag_early_index[2]),
    .tag_early_domain (tag_early_domain[2]),
    .tag_rsp_entry  (tag_rsp_entry[2]),
    .tag_rsp_hit    (tag_rsp_hit[2]),
    .tag_wr_valid   (tag_wr_valid[2]),
    .tag_wr_index   (tag_wr_index[2]),
    .tag_wr_entry   (tag_wr_entry[2]),
    .tag_wr_domain  (tag_wr_domain[2]),
    .tag_alloc_valid (tag_alloc_valid[2]),
    .tag_alloc_index (tag_alloc_index[2]),
    .free_in_valid  (free_in_valid[2]),
    .free_in_index  (free_in_index[2]),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_index      (cfg_index),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_done       (cfg_done[2]),
    .cfg_rd_data    (cfg_rd_data[2])
  );

  // Slice 3
  rtr_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .slice_id       (2'd3),
    .west_valid     (west3_valid),
    .west_header    (west3_header),
    .west_ready     (west3_ready),
    .west_np_ready  (west3_np_ready),
    .east_valid     (east3_valid),
    .east_decision  (east3_decision),
    .east_ready     (east3_ready),
    .east_np_space  (east3_np_space),
    .tag_req_valid  (tag_req_valid[3]),
    .tag_req_owner  (tag_req_owner[3]),
    .tag_req_index  (tag_req_index[3]),
    .tag_req_domain (tag_req_domain[3]),
    .tag_req_last   (tag_req_last[3]),
    .tag_req_early  (tag_req_early[3]),
    .tag_req_grant  (tag_req_grant[3]),
    .tag_early_valid  (tag_early_valid[3]),
    .tag_early_owner  (tag_early_owner[3]),
    .tag_early_index  (tag_early_index[3]),
    .tag_early_domain (tag_early_domain[3]),
    .tag_rsp_entry  (tag_rsp_entry[3]),
    .tag_rsp_hit    (tag_rsp_hit[3]),
    .tag_wr_valid   (tag_wr_valid[3]),
    .tag_wr_index   (tag_wr_index[3]),
    .tag_wr_entry   (tag_wr_entry[3]),
    .tag_wr_domain  (tag_wr_domain[3]),
    .tag_alloc_valid (tag_alloc_valid[3]),
    .tag_alloc_index (tag_alloc_index[3]),
    .free_in_valid  (free_in_valid[3]),
    .free_in_index  (free_in_index[3]),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_index      (cfg_index),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_done       (cfg_done[3]),
    .cfg_rd_data    (cfg_rd_data[3])
  );

  assign scan_out[35:32] = 4'd0;

  // Tag banks
  logic       flush_valid;
  logic [1:0] flush_slice;
  logic [7:0] flush_index;
  logic       flush_cancel;

  rtr_tag_xbar u_tag_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .tag_req_valid  (tag_req_valid),
    .tag_req_owner  (tag_req_owner),
    .tag_req_index  (tag_req_index),
    .tag_req_domain (tag_req_domain),
    .tag_req_last   (tag_req_last),
    .tag_req_early  (tag_req_early),
    .tag_req_grant  (tag_req_grant),
    .tag_early_valid  (tag_early_valid),
    .tag_early_owner  (tag_early_owner),
    .tag_early_index  (tag_early_index),
    .tag_early_domain (tag_early_domain),
    .tag_rsp_entry  (tag_rsp_entry),
    .tag_rsp_hit    (tag_rsp_hit),
    .tag_wr_valid   (tag_wr_valid),
    .tag_wr_index   (tag_wr_index),
    .tag_wr_entry   (tag_wr_entry),
    .tag_wr_domain  (tag_wr_domain),
    .tag_alloc_valid (tag_alloc_valid),
    .tag_alloc_index (tag_alloc_index),
    .free_in_valid  (free_in_valid),
    .free_in_index  (free_in_index),
    .flush_valid    (flush_valid),
    .flush_slice    (flush_slice),
    .flush_index    (flush_index),
    .flush_cancel   (flush_cancel)
  );

  // Configuration unit
  logic [15:0] sensor_interval;
  logic [9:0]  sensor_threshold;
  logic [3:0]  sensor_trim;
  logic        sensor_enable;
  logic        sensor_valid_seen;

  rtr_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .mgmt_valid        (mgmt_valid),
    .mgmt_data         (mgmt_data),
    .mgmt_last         (mgmt_last),
    .mgmt_ready        (mgmt_ready),
    .mgmt_rsp_valid    (mgmt_rsp_valid),
    .mgmt_rsp_data     (mgmt_rsp_data),
    .mgmt_rsp_last     (mgmt_rsp_last),
    .mgmt_rsp_ready    (mgmt_rsp_ready),
    .cfg_valid         (cfg_valid),
    .cfg_op            (cfg_op),
    .cfg_index         (cfg_index),
    .cfg_select        (cfg_select),
    .cfg_data          (cfg_data),
    .cfg_done          (cfg_done),
    .cfg_rd_data       (cfg_rd_data),
    .flush_valid       (flush_valid),
    .flush_slice       (flush_slice),
    .flush_index       (flush_index),
    .flush_cancel      (flush_cancel),
    .sensor_interval   (sensor_interval),
    .sensor_threshold  (sensor_threshold),
    .sensor_trim       (sensor_trim),
    .sensor_enable     (sensor_enable),
    .sensor_code       (sensor_code),
    .sensor_alarm      (sensor_alarm),
    .sensor_trip       (east_thermal_trip),
    .sensor_valid_seen (sensor_valid_seen)
  );

  // Thermal sensor
  logic       macro_clk;
  logic       macro_start;
  logic [3:0] macro_trim;
  logic [9:0] macro_code;
  logic       macro_done;
  logic       macro_trip;

  rtr_sensor_seq u_sensor_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .interval       (sensor_interval),
    .threshold      (sensor_threshold),
    .trim           (sensor_trim),
    .enable         (sensor_enable),
    .sensor_clk     (macro_clk),
    .sensor_start   (macro_start),
    .sensor_trim    (macro_trim),
    .sensor_reading (macro_code),
    .sensor_done    (macro_done),
    .sensor_trip    (macro_trip),
    .code           (sensor_code),
    .code_valid     (sensor_valid),
    .alarm          (sensor_alarm),
    .valid_seen     (sensor_valid_seen),
    .thermal_trip   (east_thermal_trip)
  );

  thermal_sensor u_sensor (
    .clk   (macro_clk),
    .start (macro_start),
    .trim  (macro_trim),
    .code  (macro_code),
    .done  (macro_done),
    .trip  (macro_trip)
  );

endmodule
