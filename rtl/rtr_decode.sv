// Header decoder, the cycle-0 logic of a slice.
// It corrects the west header with its SEC-DED check bits, sorts the TLP by Fmt and Type, and
// reads the registers of the header's domain. A completion whose requester ID is one of the
// domain's proxy IDs asks for its tag bank entry. We compare all eight proxy IDs at once and let the
// corrected domain pick the result, so the register read does not wait for the correction.
module rtr_decode
  import rtr_pkg::*;
(
  input  logic [HEADER_WIDTH-1:0]   header,

  // domain registers
  input  logic [DOMAINS-1:0]        domain_enable,
  input  logic [DOMAINS-1:0][43:0]  domain_window_base,
  input  logic [DOMAINS-1:0][5:0]   domain_seg_shift,
  input  logic [DOMAINS-1:0][7:0]   domain_bus_base,
  input  logic [DOMAINS-1:0][7:0]   domain_proxy_bus,
  input  logic [DOMAINS-1:0][4:0]   domain_proxy_dev,

  // corrected header
  output logic [HEADER_DATA_WIDTH-1:0] data,
  output logic [8:0]                syndrome,
  output logic                      corrected,
  output logic                      uncorrectable,

  // header class
  output logic                      route_address,
  output logic                      route_id,
  output logic                      route_upstream,
  output logic                      is_config,
  output logic                      unsupported,
  output logic                      non_posted,
  output logic                      proxy,
  output logic                      tag_request,

  // registers of the header's domain
  output logic                      enabled,
  output logic [43:0]               window_base,
  output logic [28:0]               seg_onehot,
  output logic [7:0]                bus_base
);

  // SEC-DED
  assign syndrome = header_syndrome(header);
  assign uncorrectable = header_uncorrectable(syndrome);
  assign corrected = syndrome[8] && !uncorrectable;
  assign data = header_correct(header[166:0], syndrome);

  // Fields
  logic [2:0] domain;
  logic [2:0] fmt;
  logic [4:0] tlp_type;
  logic       tag9;
  logic       tag8;
  logic [15:2] completion_requester;

  assign domain = data[166:164];
  assign fmt = data[127:125];
  assign tlp_type = data[124:120];
  assign tag9 = data[119];
  assign tag8 = data[115];
  assign completion_requester = data[63:50];

  // Type decode
  logic fmt_3dw_no_data;
  logic fmt_no_data;
  logic fmt_with_data;
  logic fmt_message;
  logic memory_read;
  logic memory_write;
  logic io_request;
  logic atomic;
  logic config_request;
  logic completion;
  logic message;
  logic message_by_id;

  assign fmt_3dw_no_data = fmt == 3'b000;
  assign fmt_no_data = fmt[2:1] == 2'b00;
  assign fmt_with_data = fmt[2:1] == 2'b01;
  assign fmt_message = fmt == 3'b001 || fmt == 3'b011;

  assign memory_read = fmt_no_data && (tlp_type == 5'b00000 || tlp_type == 5'b00001);
  assign memory_write = fmt_with_data && tlp_type == 5'b00000;
  assign io_request = (fmt_3dw_no_data || fmt == 3'b010) && tlp_type == 5'b00010;
  assign atomic = fmt_with_data && (tlp_type == 5'b01100 || tlp_type == 5'b01101 || tlp_type == 5'b01110);
  assign config_request = (fmt_3dw_no_data || fmt == 3'b010) && tlp_type[4:1] == 4'b0010;
  assign completion = (fmt_3dw_no_data || fmt == 3'b010) && tlp_type[4:1] == 4'b0101;
  assign message = fmt_message && tlp_type[4:3] == 2'b10;
  assign message_by_id = message && tlp_type[2:0] == 3'b010;

  // Proxy ID test for every domain
  logic [DOMAINS-1:0] proxy_match;

  always_comb begin
    for (int i = 0; i < DOMAINS; i++) begin
      proxy_match[i] = completion_requester[15:2] == {domain_proxy_bus[i], domain_proxy_dev[i], 1'b0};
    end
  end

  // Class
  assign enabled = domain_enable[domain];
  assign proxy = completion && proxy_match[domain];
  assign route_address = memory_read || memory_write || io_request || atomic;
  assign route_id = config_request || (completion && !proxy_match[domain]) || message_by_id;
  assign route_upstream = message && !message_by_id;
  assign is_config = config_request;
  assign unsupported = !(route_address || config_request || completion || message);
  assign non_posted = !uncorrectable && (memory_read || io_request || atomic || config_request);
  assign tag_request = proxy && !tag9 && !tag8 && enabled && !uncorrectable;

  // Domain registers
  assign window_base = domain_window_base[domain];

  // One-hot segment size of every domain, decoded before the domain is known
  logic [DOMAINS-1:0][28:0] domain_seg_onehot;

  always_comb begin
    for (int i = 0; i < DOMAINS; i++) begin
      for (int s = 12; s <= 40; s++) begin
        domain_seg_onehot[i][s - 12] = domain_seg_shift[i] == 6'(s);
      end
    end
  end

  assign seg_onehot = domain_seg_onehot[domain];
  assign bus_base = domain_bus_base[domain];

endmodule
