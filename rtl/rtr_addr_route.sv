// Address router, cycles 1 to 4 of an address-routed header.
// In cycle 1 the address is placed in the domain's window and the segment picks the table word,
// which the SRAM reads at edge 2. The raw word is registered at edge 3, corrected in cycle 3, and in
// cycle 4 the entry is checked and the translation offset added. The segment size comes one-hot
// (bit s - 12 for 2^s bytes), so every field that depends on it is an AND-OR and not a shifter.
// The configuration port takes the SRAM in a cycle that the slice's front leaves empty.
module rtr_addr_route
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        stage2_clk,
  input  logic        stage3_clk,
  input  logic        stage4_clk,

  // cycle 1
  input  logic        lookup,
  input  logic [2:0]  lookup_domain,
  input  logic [63:2] lookup_address,
  input  logic [43:0] window_base,
  input  logic [28:0] seg_onehot,

  // configuration access
  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic [63:0] table_read_data,

  // cycle 3
  input  logic [63:2] address,

  // cycle 4
  input  logic [3:0]  source_port,
  output logic [3:0]  error,
  output logic [63:2] translated,
  output logic [3:0]  port,
  output logic [2:0]  target_domain,
  output logic        entry_corrected,
  output logic [6:0]  entry_syndrome
);

  // Window and segment
  logic [44:0] rel_high;
  logic [63:0] rel;
  logic [4:0]  segment;

  assign rel_high = {1'b0, lookup_address[63:20]} - {1'b0, window_base};
  assign rel = {rel_high[43:0], lookup_address[19:2], 2'b00};

  always_comb begin
    segment = '0;
    for (int s = 12; s <= 40; s++) begin
      segment = segment | (rel[s +: 5] & {5{seg_onehot[s - 12]}});
    end
  end

  // Table SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;

  assign sram_enable = cfg_access || lookup;
  assign sram_write = cfg_access && cfg_write;
  assign sram_address = cfg_access ? cfg_address : {lookup_domain, segment};

  rtr_sram_256x64 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (cfg_write_data),
    .read_data  (table_read_data)
  );

  // Stage 2
  logic [63:2] stage2_rel;
  logic        stage2_below_base;
  logic [28:0] stage2_seg_onehot;

  always_ff @(posedge stage2_clk) begin
    stage2_rel <= rel[63:2];
    stage2_below_base <= rel_high[44];
    stage2_seg_onehot <= seg_onehot;
  end

  // A miss leaves bits set at or above seg_shift + 5, and the limit field is rel[s-1:s-12].
  logic [63:0] stage2_rel_full;
  logic [63:0] rel_above;
  logic        window_miss;
  logic [11:0] limit_field;

  assign stage2_rel_full = {stage2_rel, 2'b00};

  always_comb begin
    rel_above = stage2_rel_full;
    for (int step = 1; step < 64; step = step * 2) begin
      rel_above = rel_above | (rel_above >> step);
    end
  end

  always_comb begin
    window_miss = stage2_below_base;
    limit_field = '0;
    for (int s = 12; s <= 40; s++) begin
      window_miss = window_miss || (stage2_seg_onehot[s - 12] && rel_above[s + 5]);
      limit_field = limit_field | (stage2_rel_full[s - 12 +: 12] & {12{stage2_seg_onehot[s - 12]}});
    end
  end

  // Stage 3
  logic [63:0] stage3_entry;
  logic        stage3_window_miss;
  logic [11:0] stage3_limit_field;

  always_ff @(posedge stage3_clk) begin
    stage3_entry <= table_read_data;
    stage3_window_miss <= window_miss;
    stage3_limit_field <= limit_field;
  end

  logic [6:0]  syndrome;
  logic [56:0] entry_data;

  assign syndrome = address_syndrome(stage3_entry);
  assign entry_data = address_correct(stage3_entry[56:0], syndrome);

  // Stage 4
  // The sign-extended offset only carries into address bits 63:41, so their three possible
  // values are prepared here and cycle 4 adds 21 bits.
  logic [40:2]  stage4_address_low;
  logic [63:41] stage4_address_high;
  logic [63:41] stage4_address_up;
  logic [63:41] stage4_address_down;
  logic [56:0] stage4_entry;
  logic [6:0]  stage4_syndrome;
  logic        stage4_uncorrectable;
  logic        stage4_window_miss;
  logic [11:0] stage4_limit_field;

  always_ff @(posedge stage4_clk) begin
    stage4_entry <= entry_data;
    stage4_syndrome <= syndrome;
    stage4_uncorrectable <= address_uncorrectable(syndrome);
    stage4_window_miss <= stage3_window_miss;
    stage4_limit_field <= stage3_limit_field;
    stage4_address_low <= address[40:2];
    stage4_address_high <= address[63:41];
    stage4_address_up <= address[63:41] + 1'b1;
    stage4_address_down <= address[63:41] - 1'b1;
  end

  // Entry fields
  logic        entry_valid;
  logic [15:0] entry_mask;
  logic [20:0] entry_offset;
  logic [11:0] entry_limit;

  assign entry_valid = stage4_entry[56];
  assign port = stage4_entry[55:52];
  assign target_domain = stage4_entry[51:49];
  assign entry_mask = stage4_entry[48:33];
  assign entry_offset = stage4_entry[32:12];
  assign entry_limit = stage4_entry[11:0];

  // Checks in order
  always_comb begin
    if (stage4_window_miss) begin
      error = ERROR_WINDOW;
    end else if (stage4_uncorrectable) begin
      error = ERROR_ADDR_ECC;
    end else if (!entry_valid) begin
      error = ERROR_INVALID;
    end else if (!entry_mask[source_port]) begin
      error = ERROR_MASK;
    end else if (stage4_limit_field > entry_limit) begin
      error = ERROR_LIMIT;
    end else begin
      error = ERROR_NONE;
    end
  end

  assign entry_corrected = !stage4_window_miss && stage4_syndrome[6];
  assign entry_syndrome = stage4_syndrome;

  // Translation, modulo 2^64
  logic [21:0] sum_low;

  assign sum_low = {1'b0, stage4_address_low[40:20]} + {1'b0, entry_offset};

  always_comb begin
    case ({entry_offset[20], sum_low[21]})
      2'b01: translated[63:41] = stage4_address_up;
      2'b10: translated[63:41] = stage4_address_down;
      default: translated[63:41] = stage4_address_high;
    endcase
  end

  assign translated[40:20] = sum_low[20:0];
  assign translated[19:2] = stage4_address_low[19:2];

endmodule
