/* Image bank wrapper as a black box */

library (tde_sram_512x64_box) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;

  type (bus_9) {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
    downto : true;
  }

  type (bus_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }

  /* Ports of the wrapper, without timing or function */
  cell (tde_sram_512x64) {
    area : 0;
    dont_touch : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin (req) {
      direction : input;
      capacitance : 0.005;
    }
    pin (we) {
      direction : input;
      capacitance : 0.005;
    }
    bus (addr) {
      bus_type : bus_9;
      direction : input;
      capacitance : 0.005;
    }
    bus (wdata) {
      bus_type : bus_64;
      direction : input;
      capacitance : 0.005;
    }
    bus (wmask) {
      bus_type : bus_64;
      direction : input;
      capacitance : 0.005;
    }
    bus (rdata) {
      bus_type : bus_64;
      direction : output;
    }
  }
}
