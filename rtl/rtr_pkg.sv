// Sizes, codes and SEC-DED functions of the router

package rtr_pkg;

  // Proxy tags per slice (128 to 256)
  localparam int TAGS = 256;
  localparam int TAG_INDEX_WIDTH = 8;
  localparam int TAG_COUNT_WIDTH = 9;

  // Word widths
  localparam int HEADER_WIDTH = 176;
  localparam int HEADER_DATA_WIDTH = 167;
  localparam int DECISION_WIDTH = 174;
  localparam int DECISION_DATA_WIDTH = 165;
  localparam int TAG_ENTRY_WIDTH = 32;

  localparam int DOMAINS = 8;

  // Pipeline and admission
  localparam int OUT_QUEUE_DEPTH = 8;
  localparam int NP_MARGIN = 4;
  localparam int QUIET_RESET = 512;
  localparam int QUIET_WIDTH = 20;

  // Error codes
  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_HEADER_ECC = 4'd1;
  localparam logic [3:0] ERROR_ADDR_ECC = 4'd2;
  localparam logic [3:0] ERROR_ID_ECC = 4'd3;
  localparam logic [3:0] ERROR_TAG_PARITY = 4'd4;
  localparam logic [3:0] ERROR_UNEXPECTED = 4'd5;
  localparam logic [3:0] ERROR_WINDOW = 4'd6;
  localparam logic [3:0] ERROR_INVALID = 4'd7;
  localparam logic [3:0] ERROR_MASK = 4'd8;
  localparam logic [3:0] ERROR_LIMIT = 4'd9;
  localparam logic [3:0] ERROR_DISABLED = 4'd10;
  localparam logic [3:0] ERROR_UNSUPPORTED = 4'd11;
  localparam logic [3:0] ERROR_CROSS = 4'd12;

  // Configuration operations towards the slices
  localparam logic [2:0] CFG_ADDR_WRITE = 3'd1;
  localparam logic [2:0] CFG_ID_WRITE = 3'd2;
  localparam logic [2:0] CFG_DOMAIN_WRITE = 3'd3;
  localparam logic [2:0] CFG_ADDR_READ = 3'd4;
  localparam logic [2:0] CFG_ID_READ = 3'd5;
  localparam logic [2:0] CFG_STATUS_READ = 3'd6;
  localparam logic [2:0] CFG_CONTROL = 3'd7;

  // Selects of CFG_CONTROL
  localparam logic [1:0] CONTROL_QUIET_TIME = 2'd0;
  localparam logic [1:0] CONTROL_CLEAR_LOG = 2'd1;
  localparam logic [1:0] CONTROL_FLUSH_FREE = 2'd2;
  localparam logic [1:0] CONTROL_DOMAIN_READ = 2'd3;

  // Domain register selects
  localparam logic [1:0] DOMAIN_CONTROL = 2'd0;
  localparam logic [1:0] DOMAIN_WINDOW_BASE = 2'd1;
  localparam logic [1:0] DOMAIN_SEG_SHIFT = 2'd2;
  localparam logic [1:0] DOMAIN_BUS = 2'd3;

  // Status read selects
  localparam logic [1:0] STATUS_FIRST_ERROR = 2'd0;
  localparam logic [1:0] STATUS_ERROR_COUNTS = 2'd1;
  localparam logic [1:0] STATUS_TAGS = 2'd2;

  // Management opcodes
  localparam logic [7:0] MGMT_ADDR_WRITE = 8'h01;
  localparam logic [7:0] MGMT_ID_WRITE = 8'h02;
  localparam logic [7:0] MGMT_DOMAIN_WRITE = 8'h03;
  localparam logic [7:0] MGMT_CONTROL_WRITE = 8'h04;
  localparam logic [7:0] MGMT_CLEAR_LOG = 8'h05;
  localparam logic [7:0] MGMT_ADDR_READ = 8'h08;
  localparam logic [7:0] MGMT_ID_READ = 8'h09;
  localparam logic [7:0] MGMT_STATUS_READ = 8'h0A;
  localparam logic [7:0] MGMT_SENSOR_READ = 8'h0B;
  localparam logic [7:0] MGMT_DOMAIN_READ = 8'h0C;
  localparam logic [7:0] MGMT_TAG_FLUSH = 8'h10;

  // Management response status
  localparam logic [7:0] MGMT_OK = 8'd0;
  localparam logic [7:0] MGMT_BAD_OPCODE = 8'd1;
  localparam logic [7:0] MGMT_BAD_LENGTH = 8'd2;
  localparam logic [7:0] MGMT_BAD_ARG = 8'd3;
  localparam logic [7:0] MGMT_NOT_READY = 8'd4;
  localparam logic [7:0] MGMT_BUSY = 8'd5;
  localparam logic [7:0] MGMT_CANCELLED = 8'd6;

  // Codeword position of every data bit. The Hamming check bits sit at the
  // powers of two, so data bit j lands on the j-th position that is not one.
  // The table is the same for all four word sizes.
  function automatic logic [HEADER_DATA_WIDTH-1:0][7:0] data_positions();
    logic [HEADER_DATA_WIDTH-1:0][7:0] table_out;
    int position;
    position = 3;
    for (int j = 0; j < HEADER_DATA_WIDTH; j++) begin
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      table_out[j] = 8'(position);
      position = position + 1;
    end
    return table_out;
  endfunction

  localparam logic [HEADER_DATA_WIDTH-1:0][7:0] DATA_POSITION = data_positions();

  // Hamming bits over data zero-extended to 167 bits; a shorter code takes
  // the low r bits of the result.
  function automatic logic [7:0] hamming_bits(input logic [HEADER_DATA_WIDTH-1:0] data);
    logic [7:0] bits;
    bits = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < HEADER_DATA_WIDTH; j++) begin
        if (DATA_POSITION[j][i]) begin
          bits[i] = bits[i] ^ data[j];
        end
      end
    end
    return bits;
  endfunction

  // Data bits flipped by a single error with Hamming syndrome s
  function automatic logic [HEADER_DATA_WIDTH-1:0] flip_bits(input logic [7:0] syndrome);
    logic [HEADER_DATA_WIDTH-1:0] flip;
    for (int j = 0; j < HEADER_DATA_WIDTH; j++) begin
      flip[j] = (syndrome == DATA_POSITION[j]);
    end
    return flip;
  endfunction

  // West header: 167 data bits, check [8:0] = {p, c[7:0]}
  function automatic logic [8:0] header_check(input logic [166:0] data);
    logic [7:0] hamming;
    hamming = hamming_bits(data);
    return {^{data, hamming}, hamming};
  endfunction

  // Syndrome {P, s} of a received header word
  function automatic logic [8:0] header_syndrome(input logic [175:0] word);
    logic [7:0] hamming;
    hamming = hamming_bits(word[166:0]);
    return {^word, hamming ^ word[174:167]};
  endfunction

  function automatic logic [166:0] header_correct(input logic [166:0] data, input logic [8:0] syndrome);
    return data ^ (flip_bits(syndrome[7:0]) & {167{syndrome[8]}});
  endfunction

  function automatic logic header_uncorrectable(input logic [8:0] syndrome);
    return syndrome[8] ? (syndrome[7:0] > 8'd175) : (syndrome[7:0] != 8'd0);
  endfunction

  // East decision: 165 data bits, check [8:0]
  function automatic logic [8:0] decision_check(input logic [164:0] data);
    logic [7:0] hamming;
    hamming = hamming_bits({2'b00, data});
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [8:0] decision_syndrome(input logic [173:0] word);
    logic [7:0] hamming;
    hamming = hamming_bits({2'b00, word[164:0]});
    return {^word, hamming ^ word[172:165]};
  endfunction

  function automatic logic [164:0] decision_correct(input logic [164:0] data, input logic [8:0] syndrome);
    logic [164:0] flip;
    flip = 165'(flip_bits(syndrome[7:0]));
    return data ^ (flip & {165{syndrome[8]}});
  endfunction

  function automatic logic decision_uncorrectable(input logic [8:0] syndrome);
    return syndrome[8] ? (syndrome[7:0] > 8'd173) : (syndrome[7:0] != 8'd0);
  endfunction

  // Decision bits that an expected proxy completion takes from its tag entry (spare and parity
  // left out), every other bit 0
  function automatic logic [DECISION_DATA_WIDTH-1:0] restored_decision(input logic [TAG_ENTRY_WIDTH-1:2] entry,
                                                                      input logic poison);
    logic [DECISION_DATA_WIDTH-1:0] data;
    data = '0;
    data[164] = poison;
    data[163:160] = entry[5:2];
    data[119] = entry[15];
    data[115] = entry[14];
    data[63:48] = entry[31:16];
    data[47:40] = entry[13:6];
    return data;
  endfunction

  // Address table entry: 57 data bits, check [6:0] = {p, c[5:0]}
  function automatic logic [6:0] address_check(input logic [56:0] data);
    logic [5:0] hamming;
    hamming = 6'(hamming_bits({110'd0, data}));
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [6:0] address_syndrome(input logic [63:0] word);
    logic [5:0] hamming;
    hamming = 6'(hamming_bits({110'd0, word[56:0]}));
    return {^word, hamming ^ word[62:57]};
  endfunction

  function automatic logic [56:0] address_correct(input logic [56:0] data, input logic [6:0] syndrome);
    logic [56:0] flip;
    flip = 57'(flip_bits({2'b00, syndrome[5:0]}));
    return data ^ (flip & {57{syndrome[6]}});
  endfunction

  // Every 6-bit syndrome names a position of the 63-bit code, so a single
  // error is always correctable here.
  function automatic logic address_uncorrectable(input logic [6:0] syndrome);
    return !syndrome[6] && (syndrome[5:0] != 6'd0);
  endfunction

  // ID table entry: 26 data bits, check [5:0] = {p, c[4:0]}
  function automatic logic [5:0] id_check(input logic [25:0] data);
    logic [4:0] hamming;
    hamming = 5'(hamming_bits({141'd0, data}));
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [5:0] id_syndrome(input logic [31:0] word);
    logic [4:0] hamming;
    hamming = 5'(hamming_bits({141'd0, word[25:0]}));
    return {^word, hamming ^ word[30:26]};
  endfunction

  function automatic logic [25:0] id_correct(input logic [25:0] data, input logic [5:0] syndrome);
    logic [25:0] flip;
    flip = 26'(flip_bits({3'b000, syndrome[4:0]}));
    return data ^ (flip & {26{syndrome[5]}});
  endfunction

  function automatic logic id_uncorrectable(input logic [5:0] syndrome);
    return !syndrome[5] && (syndrome[4:0] != 5'd0);
  endfunction

  // Tag entry parity makes the XOR of all 32 bits zero
  function automatic logic [31:0] tag_entry(input logic [15:0] requester_id, input logic [9:0] tag,
                                            input logic [3:0] source_port);
    logic [30:0] fields;
    fields = {requester_id, tag, source_port, 1'b0};
    return {fields, ^fields};
  endfunction

endpackage
