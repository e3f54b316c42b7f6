/* ----------------------------------------------------------------------------
   unbalanced.lib  Library group left open at the end
   ---------------------------------------------------------------------------- */
/* fails: the file ends inside a group */
library (moguer_sce_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.63;
  nom_temperature : 100;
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
          values("-250, -245", \
                 "-240, -235");
        }
        fall_constraint(constraint_2x2) {
          values("-246, -241", \
                 "-236, -231");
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
          values("300, 305", \
                 "310, 315");
        }
        fall_constraint(constraint_2x2) {
          values("304, 309", \
                 "314, 319");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-20, -15", \
                 "-10, -5");
        }
        fall_constraint(constraint_2x2) {
          values("-16, -11", \
                 "-6, -1");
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
            values("230, 290", \
                   "250, 310");
          }
          cell_fall(delay_2x2) {
            values("224, 284", \
                   "244, 304");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("250, 310", \
                   "270, 330");
          }
          cell_fall(delay_2x2) {
            values("244, 304", \
                   "264, 324");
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
            values("230, 290", \
                   "250, 310");
          }
          cell_fall(delay_2x2) {
            values("224, 284", \
                   "244, 304");
          }
        }
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("250, 310", \
                   "270, 330");
          }
          cell_fall(delay_2x2) {
            values("244, 304", \
                   "264, 324");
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
          values("-100, -95", \
                 "-90, -85");
        }
        fall_constraint(constraint_2x2) {
          values("-96, -91", \
                 "-86, -81");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("200, 205", \
                 "210, 215");
        }
        fall_constraint(constraint_2x2) {
          values("204, 209", \
                 "214, 219");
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
          values("-100, -95", \
                 "-90, -85");
        }
        fall_constraint(constraint_2x2) {
          values("-96, -91", \
                 "-86, -81");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("200, 205", \
                 "210, 215");
        }
        fall_constraint(constraint_2x2) {
          values("204, 209", \
                 "214, 219");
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
          values("450, 510", \
                 "470, 530");
        }
        cell_fall(delay_2x2) {
          values("444, 504", \
                 "464, 524");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("540, 600", \
                 "560, 620");
        }
        cell_fall(delay_2x2) {
          values("534, 594", \
                 "554, 614");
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
          values("-50, -45", \
                 "-40, -35");
        }
        fall_constraint(constraint_2x2) {
          values("-46, -41", \
                 "-36, -31");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("180, 185", \
                 "190, 195");
        }
        fall_constraint(constraint_2x2) {
          values("184, 189", \
                 "194, 199");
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
          values("500, 560", \
                 "520, 580");
        }
        cell_fall(delay_2x2) {
          values("494, 554", \
                 "514, 574");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("600, 660", \
                 "620, 680");
        }
        cell_fall(delay_2x2) {
          values("594, 654", \
                 "614, 674");
        }
      }
    }
  }

