/* ----------------------------------------------------------------------------
   moguer_sce_TT.lib  Timing view of the view check test block at TT
   ---------------------------------------------------------------------------- */
library (moguer_sce_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  nom_temperature : 25;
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
          values("-200, -195", \
                 "-190, -185");
        }
        fall_constraint(constraint_2x2) {
          values("-196, -191", \
                 "-186, -181");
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
          values("240, 245", \
                 "250, 255");
        }
        fall_constraint(constraint_2x2) {
          values("244, 249", \
                 "254, 259");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-16, -11", \
                 "-6, -1");
        }
        fall_constraint(constraint_2x2) {
          values("-12, -7", \
                 "-2, 3");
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
            values("184, 244", \
                   "204, 264");
          }
          cell_fall(delay_2x2) {
            values("178, 238", \
                   "198, 258");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("200, 260", \
                   "220, 280");
          }
          cell_fall(delay_2x2) {
            values("194, 254", \
                   "214, 274");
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
            values("184, 244", \
                   "204, 264");
          }
          cell_fall(delay_2x2) {
            values("178, 238", \
                   "198, 258");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("200, 260", \
                   "220, 280");
          }
          cell_fall(delay_2x2) {
            values("194, 254", \
                   "214, 274");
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
          values("-80, -75", \
                 "-70, -65");
        }
        fall_constraint(constraint_2x2) {
          values("-76, -71", \
                 "-66, -61");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("160, 165", \
                 "170, 175");
        }
        fall_constraint(constraint_2x2) {
          values("164, 169", \
                 "174, 179");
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
          values("-80, -75", \
                 "-70, -65");
        }
        fall_constraint(constraint_2x2) {
          values("-76, -71", \
                 "-66, -61");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("160, 165", \
                 "170, 175");
        }
        fall_constraint(constraint_2x2) {
          values("164, 169", \
                 "174, 179");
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
          values("360, 420", \
                 "380, 440");
        }
        cell_fall(delay_2x2) {
          values("354, 414", \
                 "374, 434");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("432, 492", \
                 "452, 512");
        }
        cell_fall(delay_2x2) {
          values("426, 486", \
                 "446, 506");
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
          values("-40, -35", \
                 "-30, -25");
        }
        fall_constraint(constraint_2x2) {
          values("-36, -31", \
                 "-26, -21");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("144, 149", \
                 "154, 159");
        }
        fall_constraint(constraint_2x2) {
          values("148, 153", \
                 "158, 163");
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
          values("400, 460", \
                 "420, 480");
        }
        cell_fall(delay_2x2) {
          values("394, 454", \
                 "414, 474");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("480, 540", \
                 "500, 560");
        }
        cell_fall(delay_2x2) {
          values("474, 534", \
                 "494, 554");
        }
      }
    }
  }
}
