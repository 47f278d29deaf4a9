library (donkey_chk_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_voltage : 0.77;
  nom_temperature : 0.0;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000");
  }
  type ("l2_credit") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("lead_ld_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("lead_ld_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("trail_lv_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("trail_st_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("donkey_chk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("113.100");
        }
        cell_fall(scalar) {
          values("115.200");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("245.300");
        }
        cell_fall(scalar) {
          values("257.100");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 4.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("139.600");
        }
        cell_fall(scalar) {
          values("142.400");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("195.400");
        }
        cell_fall(scalar) {
          values("202.000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-141.500");
        }
        fall_constraint(scalar) {
          values("-137.500");
        }
      }
    }
    pin("hresetn") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.000");
        }
        fall_constraint(scalar) {
          values("-76.000");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("90.000");
        }
        fall_constraint(scalar) {
          values("94.000");
        }
      }
    }
    pin("lead_ld_ready") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000");
          values("350.000,356.000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000");
          values("12.000,17.000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000");
          values("347.000,353.000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000");
          values("11.000,16.000");
        }
      }
    }
    pin("fault") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000");
          values("350.000,356.000");
        }
        rise_transition(template_1) {
          index_1("1.44000, 2.88000");
          values("12.000,17.000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000");
          values("347.000,353.000");
        }
        fall_transition(template_1) {
          index_1("1.44000, 2.88000");
          values("11.000,16.000");
        }
      }
    }
    bus("l2_credit") {
      bus_type : l2_credit;
      direction : input;
      pin("l2_credit[1]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("l2_credit[0]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
    }
    bus("lead_ld_addr") {
      bus_type : lead_ld_addr;
      direction : input;
      pin("lead_ld_addr[3]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("lead_ld_addr[2]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("lead_ld_addr[1]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("lead_ld_addr[0]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
    }
    bus("lead_ld_valid") {
      bus_type : lead_ld_valid;
      direction : input;
      pin("lead_ld_valid[1]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("lead_ld_valid[0]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
    }
    bus("trail_lv_valid") {
      bus_type : trail_lv_valid;
      direction : output;
      pin("trail_lv_valid[1]") {
        direction : output;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000, 2.88000");
            values("350.000,356.000");
          }
          rise_transition(template_1) {
            index_1("1.44000, 2.88000");
            values("12.000,17.000");
          }
          cell_fall(template_1) {
            index_1("1.44000, 2.88000");
            values("347.000,353.000");
          }
          fall_transition(template_1) {
            index_1("1.44000, 2.88000");
            values("11.000,16.000");
          }
        }
      }
      pin("trail_lv_valid[0]") {
        direction : output;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000, 2.88000");
            values("350.000,356.000");
          }
          rise_transition(template_1) {
            index_1("1.44000, 2.88000");
            values("12.000,17.000");
          }
          cell_fall(template_1) {
            index_1("1.44000, 2.88000");
            values("347.000,353.000");
          }
          fall_transition(template_1) {
            index_1("1.44000, 2.88000");
            values("11.000,16.000");
          }
        }
      }
    }
    bus("trail_st_valid") {
      bus_type : trail_st_valid;
      direction : input;
      pin("trail_st_valid[1]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
      pin("trail_st_valid[0]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-100.000");
          }
          fall_constraint(scalar) {
            values("-96.000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("95.000");
          }
          fall_constraint(scalar) {
            values("99.000");
          }
        }
      }
    }
  }
}
