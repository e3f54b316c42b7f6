/* ----------------------------------------------------------------------------
   moguer_sce_FF.lib  Timing view of the view check test block at FF
   ---------------------------------------------------------------------------- */
library (moguer_sce_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.77;
  nom_temperature : 0;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("1, 20");
  }
  type (apb_prdata) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (pk_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("moguer_sce") {
    area : 200;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-166.8, -161.8", \
                 "-156.8, -151.8");
        }
        fall_constraint(constraint_2x2) {
          values("-162.8, -157.8", \
                 "-152.8, -147.8");
        }
      }
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 1.0;
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("200.1, 205.1", \
                 "210.1, 215.1");
        }
        fall_constraint(constraint_2x2) {
          values("204.1, 209.1", \
                 "214.1, 219.1");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-13.3, -8.3", \
                 "-3.3, 1.7");
        }
        fall_constraint(constraint_2x2) {
          values("-9.3, -4.3", \
                 "0.7, 5.7");
        }
      }
    }
    bus("apb_prdata") {
      bus_type : apb_prdata;
      direction : output;
      pin("apb_prdata[0]") {
        direction : output;
        capacitance : 1.0;
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
            values("153.4, 213.4", \
                   "173.4, 233.4");
          }
          cell_fall(delay_2x2) {
            values("147.4, 207.4", \
                   "167.4, 227.4");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("166.8, 226.8", \
                   "186.8, 246.8");
          }
          cell_fall(delay_2x2) {
            values("160.8, 220.8", \
                   "180.8, 240.8");
          }
        }
      }
      pin("apb_prdata[1]") {
        direction : output;
        capacitance : 1.0;
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
            values("153.4, 213.4", \
                   "173.4, 233.4");
          }
          cell_fall(delay_2x2) {
            values("147.4, 207.4", \
                   "167.4, 227.4");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("166.8, 226.8", \
                   "186.8, 246.8");
          }
          cell_fall(delay_2x2) {
            values("160.8, 220.8", \
                   "180.8, 240.8");
          }
        }
      }
    }
    pin("pk_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-66.7, -61.7", \
                 "-56.7, -51.7");
        }
        fall_constraint(constraint_2x2) {
          values("-62.7, -57.7", \
                 "-52.7, -47.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("133.4, 138.4", \
                 "143.4, 148.4");
        }
        fall_constraint(constraint_2x2) {
          values("137.4, 142.4", \
                 "147.4, 152.4");
        }
      }
    }
    bus("pk_data") {
      bus_type : pk_data;
      direction : input;
    pin("pk_data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-66.7, -61.7", \
                 "-56.7, -51.7");
        }
        fall_constraint(constraint_2x2) {
          values("-62.7, -57.7", \
                 "-52.7, -47.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("133.4, 138.4", \
                 "143.4, 148.4");
        }
        fall_constraint(constraint_2x2) {
          values("137.4, 142.4", \
                 "147.4, 152.4");
        }
      }
    }
    pin("pk_data[1]") {
      direction : input;
      capacitance : 1.0;
    }
    }
    pin("pk_ready") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("300.2, 360.2", \
                 "320.2, 380.2");
        }
        cell_fall(delay_2x2) {
          values("294.2, 354.2", \
                 "314.2, 374.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("360.2, 420.2", \
                 "380.2, 440.2");
        }
        cell_fall(delay_2x2) {
          values("354.2, 414.2", \
                 "374.2, 434.2");
        }
      }
    }
    pin("tr_out_ready") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-33.4, -28.4", \
                 "-23.4, -18.4");
        }
        fall_constraint(constraint_2x2) {
          values("-29.4, -24.4", \
                 "-19.4, -14.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("120.1, 125.1", \
                 "130.1, 135.1");
        }
        fall_constraint(constraint_2x2) {
          values("124.1, 129.1", \
                 "134.1, 139.1");
        }
      }
    }
    pin("tr_out_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("333.5, 393.5", \
                 "353.5, 413.5");
        }
        cell_fall(delay_2x2) {
          values("327.5, 387.5", \
                 "347.5, 407.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("400.2, 460.2", \
                 "420.2, 480.2");
        }
        cell_fall(delay_2x2) {
          values("394.2, 454.2", \
                 "414.2, 474.2");
        }
      }
    }
  }
}
