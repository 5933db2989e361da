// Behavioural model of the thermal sensor, fed from package thermal_sensor_env.
// A one-cycle start begins a conversion of 24 clk cycles. Then done pulses for
// one cycle and code holds the new reading until the next conversion ends. A
// start during a conversion is ignored. trip follows the package's level at once.
module thermal_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] trim,
  output logic [9:0] code,
  output logic       done,
  output logic       trip
);

  localparam logic [4:0] ConversionCycles = 5'd24;

  logic [4:0] remaining;
  logic [9:0] code_held;
  logic       done_pulse;

  // The sensor has no reset pin and powers up idle.
  initial begin
    remaining = 5'd0;
    code_held = 10'd0;
    done_pulse = 1'b0;
  end

  always_ff @(posedge clk) begin
    done_pulse <= 1'b0;
    if (remaining != 5'd0) begin
      remaining <= remaining - 5'd1;
      if (remaining == 5'd1) begin
        code_held <= thermal_sensor_env::code_value[9:0];
        done_pulse <= 1'b1;
      end
    end else if (start) begin
      remaining <= ConversionCycles;
      thermal_sensor_env::trim_value <= trim;
    end
  end

  assign code = code_held;
  assign done = done_pulse;
  assign trip = thermal_sensor_env::trip_level;

endmodule
