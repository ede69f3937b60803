/* ============================================================================
 * budgets_early.lib : early arc of s_axis_tready 5 ps later than flat
 * ============================================================================ */
library (nene_dau_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(drive) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,5,10,20");
  }
  cell ("nene_dau") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7;
    }
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("100,90", \
                 "110,100");
        }
        fall_constraint(check) {
          values("95,85", \
                 "105,95");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-40,-30", \
                 "-35,-25");
        }
        fall_constraint(check) {
          values("-45,-35", \
                 "-40,-30");
        }
      }
    }
    pin("m_axi_rvalid") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("120,110", \
                 "130,120");
        }
        fall_constraint(check) {
          values("115,105", \
                 "125,115");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-20,-10", \
                 "-15,-5");
        }
        fall_constraint(check) {
          values("-25,-15", \
                 "-20,-10");
        }
      }
    }
    bus("pt_in_data") {
      direction : input;
    pin("pt_in_data[0]") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("130,120", \
                 "140,130");
        }
        fall_constraint(check) {
          values("125,115", \
                 "135,125");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-50,-40", \
                 "-45,-35");
        }
        fall_constraint(check) {
          values("-55,-45", \
                 "-50,-40");
        }
      }
    }
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(drive) {
          values("325,335,345,365", \
                 "335,345,355,375");
        }
        cell_fall(drive) {
          values("330,340,350,370", \
                 "340,350,360,380");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(drive) {
          values("370,380,390,410", \
                 "380,390,400,420");
        }
        cell_fall(drive) {
          values("365,375,385,405", \
                 "375,385,395,415");
        }
      }
    }
    pin("m_axi_arvalid") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(drive) {
          values("340,350,360,380", \
                 "350,360,370,390");
        }
        cell_fall(drive) {
          values("345,355,365,385", \
                 "355,365,375,395");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(drive) {
          values("390,400,410,430", \
                 "400,410,420,440");
        }
        cell_fall(drive) {
          values("385,395,405,425", \
                 "395,405,415,435");
        }
      }
    }
    bus("pt_out_data") {
      direction : output;
    pin("pt_out_data[0]") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(drive) {
          values("340,350,360,380", \
                 "350,360,370,390");
        }
        cell_fall(drive) {
          values("345,355,365,385", \
                 "355,365,375,395");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(drive) {
          values("400,410,420,440", \
                 "410,420,430,450");
        }
        cell_fall(drive) {
          values("395,405,415,435", \
                 "405,415,425,445");
        }
      }
    }
    }
  }
}
