// Output queue of a slice: the east port register and seven entries behind it.
// A decision goes straight into the east port register when that register is free at this edge and
// no older decision waits, and into the ring otherwise. east_ready acts without a register on the
// east register's load, the pop and the returned credit, so the eight-entry credit loop keeps one
// decision per cycle moving.
module rtr_out_queue
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [DECISION_WIDTH-1:0] in_decision,

  output logic                      east_valid,
  output logic [DECISION_WIDTH-1:0] east_decision,
  input  logic                      east_ready,
  output logic                      pop
);

  localparam int ENTRIES = OUT_QUEUE_DEPTH - 1;

  logic [ENTRIES-1:0]                     write_slot;
  logic [ENTRIES-1:0]                     read_slot;
  logic [$clog2(ENTRIES+1)-1:0]           count;
  logic                                   waiting;
  logic [ENTRIES-1:0][DECISION_WIDTH-1:0] entry;

  assign waiting = count != '0;

  // East register load, bypass and ring moves
  logic east_load;
  logic bypass;
  logic ring_push;
  logic ring_pop;

  assign pop = east_valid && east_ready;
  assign east_load = !east_valid || east_ready;
  assign bypass = east_load && !waiting && in_valid;
  assign ring_push = in_valid && !bypass;
  assign ring_pop = east_load && waiting;

  // Ring entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                      entry_clk;
    logic [DECISION_WIDTH-1:0] decision;

    rtr_clock_gate u_gate (
      .clk       (clk),
      .enable    ((ring_push && write_slot[i]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      decision <= in_decision;
    end

    assign entry[i] = decision;
  end

  logic [DECISION_WIDTH-1:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ring_head = ring_head | (entry[i] & {DECISION_WIDTH{read_slot[i]}});
    end
  end

  // Slots are one-hot and turn on every move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      read_slot <= ENTRIES'(1);
      count <= '0;
    end else begin
      if (ring_push) begin
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      end
      if (ring_pop) begin
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      end
      if (ring_push && !ring_pop) begin
        count <= count + 1'b1;
      end else if (ring_pop && !ring_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // East port register
  logic east_clk;

  rtr_clock_gate u_east_gate (
    .clk       (clk),
    .enable    ((east_load && (waiting || in_valid)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_decision <= waiting ? ring_head : in_decision;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else if (east_load) begin
      east_valid <= waiting || in_valid;
    end
  end

endmodule
