// Thermal sensor sequencer.
// While enabled it starts a conversion every interval cycles and registers the code when the sensor
// reports done, with an alarm when the code reaches the threshold. The sensor's clock runs only from
// start until done, during reset and for 32 cycles after it. The asynchronous trip passes a
// three-stage synchronizer.
module rtr_sensor_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control registers
  input  logic [15:0] interval,
  input  logic [9:0]  threshold,
  input  logic [3:0]  trim,
  input  logic        enable,

  // sensor pins
  output logic        sensor_clk,
  output logic        sensor_start,
  output logic [3:0]  sensor_trim,
  input  logic [9:0]  sensor_reading,
  input  logic        sensor_done,
  input  logic        sensor_trip,

  // results
  output logic [9:0]  code,
  output logic        code_valid,
  output logic        alarm,
  output logic        valid_seen,
  output logic        thermal_trip
);

  logic [15:0] count_q;
  logic        start_q;
  logic        converting_q;
  logic [5:0]  settle_q;
  logic        settling;
  logic        due;
  logic        finished;

  // The sensor has no reset, so it can power up, or be caught by a reset, in mid-conversion. Behind
  // a closed gate that conversion would freeze and swallow our first start, so after reset we keep
  // the gate open with start low until settle_q reaches 32, which outlasts any conversion.
  assign settling = !settle_q[5];

  assign due = enable && ({1'b0, count_q} + 17'd1 >= {1'b0, interval});

  // done is looked at only from the second edge after start, because before that the sensor has
  // not yet taken the start and still shows the previous conversion's done.
  assign finished = converting_q && sensor_done;

  // Settle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 6'd0;
    end else if (settling) begin
      settle_q <= settle_q + 6'd1;
    end
  end

  // Interval and conversion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 16'd0;
      start_q <= 1'b0;
      converting_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (!enable) begin
        count_q <= 16'd0;
      end else if (count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
      if (due && !start_q && !converting_q && !settling) begin
        start_q <= 1'b1;
        count_q <= 16'd0;
      end
      if (start_q) begin
        converting_q <= 1'b1;
      end
      if (finished) begin
        converting_q <= 1'b0;
      end
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 10'd0;
      code_valid <= 1'b0;
      alarm <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      code_valid <= finished;
      if (finished) begin
        code <= sensor_reading;
        alarm <= sensor_reading >= threshold;
        valid_seen <= 1'b1;
      end
    end
  end

  // Sensor clock
  rtr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start_q || converting_q || settling || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sensor_clk)
  );

  assign sensor_start = start_q;
  assign sensor_trim = trim;

  // Trip
  rtr_sync #(
    .STAGES (3)
  ) u_trip_sync (
    .clk (clk),
    .d   (sensor_trip),
    .q   (thermal_trip)
  );

endmodule
