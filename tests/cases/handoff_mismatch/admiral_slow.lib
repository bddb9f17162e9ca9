/* commit 0000000 */
/* run handoff_mismatch */
/* data_out[1] has no arc, and data_in[0] no setup or hold */
library (admiral_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1,1.0");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("admiral") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("test_en") {
      direction : input;
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) {
          values("0.50,0.90");
        }
        cell_fall(load) {
          values("0.55,0.95");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[1]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("data_in[0]") {
      }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      pin("data_out[1]") {
      }
      pin("data_out[0]") {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load) {
            values("0.60,1.00");
          }
        }
      }
    }
  }
}
