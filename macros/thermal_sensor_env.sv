// Readings for the thermal sensor model, set by a testbench
package thermal_sensor_env;

  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */

  // next conversion result, low 10 bits used
  int code_value;

  // trip output level
  bit trip_level;

  // trim of the last accepted start, written by the model
  bit [3:0] trim_value;

  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
