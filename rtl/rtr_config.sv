// Configuration unit behind the management port.
// It takes one command packet at a time, checks it, and either acts on its own registers or sends
// one operation to all four slices at once and waits until every slice reports it done. Every
// command is answered with a status beat and a data beat. It also keeps the single pending tag
// flush, the flush delay and the sensor registers.
module rtr_config
  import rtr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // management port
  input  logic             mgmt_valid,
  input  logic [63:0]      mgmt_data,
  input  logic             mgmt_last,
  output logic             mgmt_ready,
  output logic             mgmt_rsp_valid,
  output logic [63:0]      mgmt_rsp_data,
  output logic             mgmt_rsp_last,
  input  logic             mgmt_rsp_ready,

  // broadcast to the slices
  output logic             cfg_valid,
  output logic [2:0]       cfg_op,
  output logic [7:0]       cfg_index,
  output logic [1:0]       cfg_select,
  output logic [63:0]      cfg_data,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][63:0] cfg_rd_data,

  // tag flush: first step, pending tag, and a free or write of it in the band
  output logic             flush_valid,
  output logic [1:0]       flush_slice,
  output logic [7:0]       flush_index,
  input  logic             flush_cancel,

  // sensor registers and readings
  output logic [15:0]      sensor_interval,
  output logic [9:0]       sensor_threshold,
  output logic [3:0]       sensor_trim,
  output logic             sensor_enable,
  input  logic [9:0]       sensor_code,
  input  logic             sensor_alarm,
  input  logic             sensor_trip,
  input  logic             sensor_valid_seen
);

  // Flush delay after reset, the longest that can be programmed
  localparam logic [15:0] FlushDelayReset = 16'hFFFF;

  // Fewest cycles between the two flush steps, whatever the flush delay
  localparam logic [15:0] FlushSettle = 16'd8;

  typedef enum logic [2:0] {
    ReceiveCommand,
    ReceiveData,
    Discard,
    Execute,
    WaitSlices,
    RespondStatus,
    RespondData
  } state_t;

  state_t state_q;
  state_t state_next;

  logic accept;
  logic answer;

  assign accept = mgmt_valid && mgmt_ready;
  assign answer = mgmt_rsp_valid && mgmt_rsp_ready;

  // Command fields
  logic [7:0]  opcode_q;
  logic [1:0]  slice_q;
  logic [2:0]  domain_q;
  logic [7:0]  index_q;
  logic [2:0]  select_q;
  logic [63:0] data_q;
  logic        have_data_q;
  logic        too_long_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode_q <= 8'd0;
      have_data_q <= 1'b0;
      too_long_q <= 1'b0;
    end else if (accept) begin
      if (state_q == ReceiveCommand) begin
        opcode_q <= mgmt_data[63:56];
        have_data_q <= 1'b0;
        too_long_q <= 1'b0;
      end else if (state_q == ReceiveData) begin
        have_data_q <= 1'b1;
      end else begin
        too_long_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && state_q == ReceiveCommand) begin
      slice_q <= mgmt_data[55:54];
      domain_q <= mgmt_data[53:51];
      index_q <= mgmt_data[50:43];
      select_q <= mgmt_data[42:40];
    end
    if (accept && state_q == ReceiveData) begin
      data_q <= mgmt_data;
    end
  end

  // Command checks
  logic two_beats;
  logic known;
  logic bad_arg;
  logic seg_shift_range;

  always_comb begin
    two_beats = 1'b0;
    known = 1'b1;
    case (opcode_q)
      MGMT_ADDR_WRITE, MGMT_ID_WRITE, MGMT_DOMAIN_WRITE, MGMT_CONTROL_WRITE: two_beats = 1'b1;
      MGMT_CLEAR_LOG, MGMT_ADDR_READ, MGMT_ID_READ, MGMT_STATUS_READ: two_beats = 1'b0;
      MGMT_SENSOR_READ, MGMT_DOMAIN_READ, MGMT_TAG_FLUSH: two_beats = 1'b0;
      default: known = 1'b0;
    endcase
  end

  assign seg_shift_range = data_q[5:0] >= 6'd12 && data_q[5:0] <= 6'd40;

  always_comb begin
    case (opcode_q)
      MGMT_DOMAIN_WRITE: bad_arg = select_q[2] || (select_q[1:0] == 2'd2 && !seg_shift_range);
      MGMT_CONTROL_WRITE: bad_arg = select_q[2];
      MGMT_STATUS_READ: bad_arg = select_q > 3'd2;
      MGMT_DOMAIN_READ: bad_arg = select_q[2];
      MGMT_TAG_FLUSH: bad_arg = {1'b0, index_q} >= 9'(TAGS);
      default: bad_arg = 1'b0;
    endcase
  end

  // Tag flush state
  logic        pending_q;
  logic [1:0]  pending_slice_q;
  logic [7:0]  pending_index_q;
  logic [15:0] pending_age_q;
  logic [15:0] flush_delay_q;
  logic        cancelled_q;
  logic        same_tag;
  logic        too_early;
  logic        flush_start;
  logic        flush_finish;
  logic        flush_drop;

  assign same_tag = pending_slice_q == slice_q && pending_index_q == index_q;
  assign too_early = pending_age_q < flush_delay_q || pending_age_q < FlushSettle;

  logic [7:0] status;

  always_comb begin
    if (!known) begin
      status = MGMT_BAD_OPCODE;
    end else if (two_beats != have_data_q || too_long_q) begin
      status = MGMT_BAD_LENGTH;
    end else if (bad_arg) begin
      status = MGMT_BAD_ARG;
    end else if (opcode_q == MGMT_TAG_FLUSH && pending_q && !same_tag) begin
      status = MGMT_BUSY;
    end else if (opcode_q == MGMT_TAG_FLUSH && pending_q && too_early) begin
      status = MGMT_NOT_READY;
    end else if (opcode_q == MGMT_TAG_FLUSH && pending_q && cancelled_q) begin
      status = MGMT_CANCELLED;
    end else begin
      status = MGMT_OK;
    end
  end

  // Work of an accepted command
  logic        to_slices;
  logic        flush_first;
  logic [2:0]  slice_op;
  logic [7:0]  slice_index;
  logic [1:0]  slice_select;
  logic [63:0] slice_data;

  always_comb begin
    to_slices = 1'b1;
    slice_op = CFG_CONTROL;
    slice_index = {domain_q, index_q[4:0]};
    slice_select = select_q[1:0];
    slice_data = 64'd0;
    case (opcode_q)
      MGMT_ADDR_WRITE: begin
        slice_op = CFG_ADDR_WRITE;
        slice_data = {address_check(data_q[56:0]), data_q[56:0]};
      end
      MGMT_ID_WRITE: begin
        slice_op = CFG_ID_WRITE;
        slice_data = {32'd0, id_check(data_q[25:0]), data_q[25:0]};
      end
      MGMT_DOMAIN_WRITE: begin
        slice_op = CFG_DOMAIN_WRITE;
        slice_data = data_q;
      end
      MGMT_CONTROL_WRITE: begin
        to_slices = select_q[1:0] == 2'd0;
        slice_select = CONTROL_QUIET_TIME;
        slice_data = {44'd0, data_q[19:0]};
      end
      MGMT_CLEAR_LOG: begin
        slice_select = CONTROL_CLEAR_LOG;
      end
      MGMT_ADDR_READ: begin
        slice_op = CFG_ADDR_READ;
      end
      MGMT_ID_READ: begin
        slice_op = CFG_ID_READ;
      end
      MGMT_STATUS_READ: begin
        slice_op = CFG_STATUS_READ;
      end
      MGMT_DOMAIN_READ: begin
        slice_select = CONTROL_DOMAIN_READ;
        slice_data = {62'd0, select_q[1:0]};
      end
      MGMT_TAG_FLUSH: begin
        slice_select = CONTROL_FLUSH_FREE;
        slice_data = {53'd0, pending_q, slice_q, index_q};
      end
      default: begin
        to_slices = 1'b0;
      end
    endcase
  end

  // The first flush step only arms the owner's allocator, which takes one cycle in every slice, so
  // its answer does not wait for the slices.
  assign flush_first = opcode_q == MGMT_TAG_FLUSH && !pending_q;

  // States
  logic slices_done;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ReceiveCommand: begin
        if (accept) begin
          state_next = mgmt_last ? Execute : ReceiveData;
        end
      end
      ReceiveData: begin
        if (accept) begin
          state_next = mgmt_last ? Execute : Discard;
        end
      end
      Discard: begin
        if (accept && mgmt_last) begin
          state_next = Execute;
        end
      end
      Execute: begin
        state_next = (status == MGMT_OK && to_slices && !flush_first) ? WaitSlices : RespondStatus;
      end
      WaitSlices: begin
        if (slices_done) begin
          state_next = RespondStatus;
        end
      end
      RespondStatus: begin
        if (answer) begin
          state_next = RespondData;
        end
      end
      RespondData: begin
        if (answer) begin
          state_next = ReceiveCommand;
        end
      end
      default: begin
        state_next = ReceiveCommand;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ReceiveCommand;
      mgmt_ready <= 1'b0;
      mgmt_rsp_valid <= 1'b0;
      mgmt_rsp_last <= 1'b0;
    end else begin
      state_q <= state_next;
      mgmt_ready <= state_next == ReceiveCommand || state_next == ReceiveData || state_next == Discard;
      mgmt_rsp_valid <= state_next == RespondStatus || state_next == RespondData;
      mgmt_rsp_last <= state_next == RespondData;
    end
  end

  // Broadcast
  logic [3:0] done_seen_q;

  assign slices_done = &done_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      done_seen_q <= 4'b0000;
    end else begin
      cfg_valid <= state_q == Execute && status == MGMT_OK && to_slices;
      if (state_q == Execute) begin
        done_seen_q <= 4'b0000;
      end else begin
        done_seen_q <= done_seen_q | cfg_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == Execute) begin
      cfg_op <= slice_op;
      cfg_index <= slice_index;
      cfg_select <= slice_select;
      cfg_data <= slice_data;
    end
  end

  // Response
  logic [7:0]  status_q;
  logic [63:0] result_q;
  logic [63:0] slice_result;

  // Read data stays on the slices' outputs until the next operation, so it is taken one cycle
  // after the last done.
  always_comb begin
    case (opcode_q)
      MGMT_ADDR_READ, MGMT_STATUS_READ: slice_result = cfg_rd_data[slice_q];
      MGMT_ID_READ: slice_result = {32'd0, cfg_rd_data[slice_q][31:0]};
      MGMT_DOMAIN_READ: slice_result = cfg_rd_data[0];
      default: slice_result = 64'd0;
    endcase
  end

  // The owner slice answers a second flush step that found its tag handed out since the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 8'd0;
    end else if (state_q == Execute) begin
      status_q <= status;
    end else if (flush_finish && cfg_rd_data[pending_slice_q][0]) begin
      status_q <= MGMT_CANCELLED;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == Execute) begin
      result_q <= 64'd0;
      if (opcode_q == MGMT_SENSOR_READ) begin
        result_q <= {45'd0, sensor_valid_seen, sensor_trip, sensor_alarm, 6'd0, sensor_code};
      end
    end
    if (state_q == WaitSlices && slices_done) begin
      result_q <= slice_result;
    end
  end

  assign mgmt_rsp_data = mgmt_rsp_last ? result_q : {opcode_q, status_q, 48'd0};

  // Tag flush
  assign flush_start = state_q == Execute && opcode_q == MGMT_TAG_FLUSH && status == MGMT_OK && !pending_q;
  assign flush_finish = state_q == WaitSlices && slices_done && opcode_q == MGMT_TAG_FLUSH && cfg_data[10];
  assign flush_drop = state_q == Execute && opcode_q == MGMT_TAG_FLUSH && status == MGMT_CANCELLED;

  // A pending flush is cancelled here when its tag is freed or written again after the first step.
  // With A the edge that takes the first step's last beat, pending_q rises at A + 1 and the valid bit
  // clears at A + 2. We compare from the cycle after A + 1, which catches every free that passes the
  // crossbar register at A + 1 or later and every write that lands at A + 2 or later (a write at
  // A + 2 wins over the clear). A completion that reads the bank by A + 1, an early read of a header
  // taken at edge A, passes the crossbar by A + 7 and is registered here at A + 8, hence the settle
  // time before the second step. A request
  // that takes the tag at A + 3 or later disarms the owner's allocator instead, since its write can
  // land after the second step has been accepted, and the owner then answers the second step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_age_q <= 16'd0;
      cancelled_q <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush_start;
      if (pending_age_q != 16'hFFFF) begin
        pending_age_q <= pending_age_q + 16'd1;
      end
      if (pending_q && flush_cancel) begin
        cancelled_q <= 1'b1;
      end
      if (flush_start) begin
        pending_q <= 1'b1;
        pending_age_q <= 16'd1;
        cancelled_q <= 1'b0;
      end
      if (flush_finish || flush_drop) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      pending_slice_q <= slice_q;
      pending_index_q <= index_q;
    end
  end

  assign flush_slice = pending_slice_q;
  assign flush_index = pending_index_q;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay_q <= FlushDelayReset;
      sensor_interval <= 16'd1024;
      sensor_threshold <= 10'h3FF;
      sensor_trim <= 4'd0;
      sensor_enable <= 1'b1;
    end else if (state_q == Execute && opcode_q == MGMT_CONTROL_WRITE && status == MGMT_OK) begin
      case (select_q[1:0])
        2'd1: begin
          flush_delay_q <= data_q[15:0];
        end
        2'd2: begin
          sensor_interval <= data_q[15:0];
        end
        2'd3: begin
          sensor_threshold <= data_q[9:0];
          sensor_trim <= data_q[19:16];
          sensor_enable <= data_q[20];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
