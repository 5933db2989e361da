// ID router, cycles 1 to 4 of a configuration request, a completion or an ID-routed message.
// The bus number's offset from the domain's bus base picks the table word in cycle 1, the SRAM reads
// it at edge 2, and the raw word is registered at edge 3 and corrected in cycle 3. Cycle 4 checks the
// entry and the domain crossing.
module rtr_id_route
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        stage2_clk,
  input  logic        stage3_clk,
  input  logic        stage4_clk,

  // cycle 1
  input  logic        lookup,
  input  logic [2:0]  lookup_domain,
  input  logic [7:0]  lookup_bus,
  input  logic [7:0]  bus_base,

  // configuration access
  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic [31:0] table_read_data,

  // cycle 4
  input  logic [2:0]  domain,
  input  logic        is_config,
  output logic [3:0]  error,
  output logic [3:0]  port,
  output logic [2:0]  target_domain,
  output logic [7:0]  local_bus,
  output logic        type0,
  output logic        entry_corrected,
  output logic [5:0]  entry_syndrome
);

  // Bus offset
  logic [7:0] offset;

  assign offset = lookup_bus - bus_base;

  // Table SRAM
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;

  assign sram_enable = cfg_access || lookup;
  assign sram_write = cfg_access && cfg_write;
  assign sram_address = cfg_access ? cfg_address : {lookup_domain, offset[4:0]};

  rtr_sram_256x32 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (cfg_write_data),
    .read_data  (table_read_data)
  );

  // Stage 2
  logic stage2_miss;

  always_ff @(posedge stage2_clk) begin
    stage2_miss <= offset[7:5] != 3'b000;
  end

  // Stage 3
  logic [31:0] stage3_entry;
  logic        stage3_miss;

  always_ff @(posedge stage3_clk) begin
    stage3_entry <= table_read_data;
    stage3_miss <= stage2_miss;
  end

  logic [5:0]  syndrome;
  logic [25:8] entry_data;

  // The reserved bits [7:0] are not routed on, so they are not corrected either.
  assign syndrome = id_syndrome(stage3_entry);
  assign entry_data = 18'(id_correct(stage3_entry[25:0], syndrome) >> 8);

  // Stage 4
  logic [25:8] stage4_entry;
  logic [5:0]  stage4_syndrome;
  logic        stage4_uncorrectable;
  logic        stage4_miss;

  always_ff @(posedge stage4_clk) begin
    stage4_entry <= entry_data;
    stage4_syndrome <= syndrome;
    stage4_uncorrectable <= id_uncorrectable(syndrome);
    stage4_miss <= stage3_miss;
  end

  // Entry fields
  logic entry_valid;
  logic entry_cross;
  logic other_domain;

  assign entry_valid = stage4_entry[25];
  assign port = stage4_entry[24:21];
  assign target_domain = stage4_entry[20:18];
  assign local_bus = stage4_entry[17:10];
  assign type0 = stage4_entry[9];
  assign entry_cross = stage4_entry[8];
  assign other_domain = target_domain != domain;

  // Checks in order
  always_comb begin
    if (stage4_miss) begin
      error = ERROR_WINDOW;
    end else if (stage4_uncorrectable) begin
      error = ERROR_ID_ECC;
    end else if (!entry_valid) begin
      error = ERROR_INVALID;
    end else if (other_domain && !(is_config && entry_cross)) begin
      error = ERROR_CROSS;
    end else begin
      error = ERROR_NONE;
    end
  end

  assign entry_corrected = !stage4_miss && stage4_syndrome[5];
  assign entry_syndrome = stage4_syndrome;

endmodule
