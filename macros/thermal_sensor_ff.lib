/* Thermal sensor timing view, FF corner */
library (thermal_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  /* The analog group gives no output slew: the outputs are taken to drive
     like an x4 buffer of the kit at this corner. */
  lu_table_template (sensor_load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 8, 16, 32");
  }

  type (sensor_trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 96;
    interface_timing : true;
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* 1.2 mW drawn from VDDA, taken as constant */
    cell_leakage_power : 1.2e9;
    leakage_power () {
      related_pg_pin : VDDA;
      value : 1.2e9;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (start) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("70"); }
        fall_constraint (scalar) { values ("70"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }

    bus (trim) {
      bus_type : sensor_trim_bus;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("70"); }
        fall_constraint (scalar) { values ("70"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 32;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        /* The 250 ps clock-to-output is only a maximum, and no minimum is
           guaranteed, so hold is judged with the earliest change, at 0 ps. */
        timing_sense : non_unate;
        cell_rise (sensor_load_template) { values ("0.0, 0.0, 0.0, 0.0, 0.0"); }
        cell_fall (sensor_load_template) { values ("0.0, 0.0, 0.0, 0.0, 0.0"); }
        rise_transition (sensor_load_template) { values ("9.4, 15.8, 24.5, 41.8, 76.3"); }
        fall_transition (sensor_load_template) { values ("9.4, 15.8, 24.5, 41.8, 76.3"); }
      }
    }

    bus (code) {
      bus_type : sensor_code_bus;
      direction : output;
      max_capacitance : 32;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_load_template) { values ("0.0, 0.0, 0.0, 0.0, 0.0"); }
        cell_fall (sensor_load_template) { values ("0.0, 0.0, 0.0, 0.0, 0.0"); }
        rise_transition (sensor_load_template) { values ("9.4, 15.8, 24.5, 41.8, 76.3"); }
        fall_transition (sensor_load_template) { values ("9.4, 15.8, 24.5, 41.8, 76.3"); }
      }
    }

    /* asynchronous, so no timing arc */
    pin (trip) {
      direction : output;
      max_capacitance : 32;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
