// Read data proof: the configuration unit takes a slice's cfg_rd_data only after the slice has
// loaded it at an edge outside reset, so the undefined table output that the register also loads
// at every reset edge never reaches a response.
module read_data_fresh_proof
  import rtr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          west_valid,
  input  logic [3:0][175:0]   west_header,
  input  logic [3:0]          east_ready,
  input  logic [3:0]          east_np_space,
  input  logic                mgmt_valid,
  input  logic [63:0]         mgmt_data,
  input  logic                mgmt_last,
  input  logic                mgmt_rsp_ready,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic                proof_env,
  output logic [8:0]          proof_holds
);

  wivenhoe_rtr rtr (
    .clk            (clk),
    .rst_n          (rst_n),
    .west0_valid    (west_valid[0]),
    .west0_header   (west_header[0]),
    .west1_valid    (west_valid[1]),
    .west1_header   (west_header[1]),
    .west2_valid    (west_valid[2]),
    .west2_header   (west_header[2]),
    .west3_valid    (west_valid[3]),
    .west3_header   (west_header[3]),
    .east0_ready    (east_ready[0]),
    .east0_np_space (east_np_space[0]),
    .east1_ready    (east_ready[1]),
    .east1_np_space (east_np_space[1]),
    .east2_ready    (east_ready[2]),
    .east2_np_space (east_np_space[2]),
    .east3_ready    (east_ready[3]),
    .east3_np_space (east_np_space[3]),
    .mgmt_valid     (mgmt_valid),
    .mgmt_data      (mgmt_data),
    .mgmt_last      (mgmt_last),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in)
  );

  logic proof_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proof_armed <= 1'b1;
    end
  end

  // slices that have loaded cfg_rd_data since the last reset
  logic [3:0] finish;
  logic [3:0] done;
  logic [3:0] loaded;

  assign finish = {rtr.u_slice3.cfg_finish, rtr.u_slice2.cfg_finish, rtr.u_slice1.cfg_finish, rtr.u_slice0.cfg_finish};
  assign done = {rtr.u_slice3.cfg_done, rtr.u_slice2.cfg_done, rtr.u_slice1.cfg_done, rtr.u_slice0.cfg_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 4'b0000;
    end else begin
      loaded <= loaded | finish;
    end
  end

  // The configuration unit takes cfg_rd_data in WaitSlices once every slice is done.
  logic taken;

`ifdef PROOF_TAKEN_AT_EXECUTE
  assign taken = rtr.u_config.state_q == 3'd3;
`else
  assign taken = rtr.u_config.state_q == 3'd4 && rtr.u_config.slices_done;
`endif

  logic [8:0] holds;

  assign holds[3:0] = ~done | loaded;
  assign holds[7:4] = ~rtr.u_config.done_seen_q | loaded;
  assign holds[8] = !taken || &loaded;

  assign proof_holds = holds | {9{!proof_armed}};

  // every invariant one edge back
  logic proof_was_ok = 1'b1;

  assign proof_env = !scan_en && proof_was_ok;

  always_ff @(posedge clk) begin
    proof_was_ok <= &proof_holds;
  end

endmodule
