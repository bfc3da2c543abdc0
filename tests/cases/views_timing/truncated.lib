library (pdaf_top_ss_100C_1v60) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;

  voltage_map("VGND", 0.00);
  voltage_map("VPWR", 1.60);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.499368");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.499368");
  }
  lu_table_template(template_10) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.499368");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.49967");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499368");
    index_2("0.0118112,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_12) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0118112,0.0244181,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_13) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499368");
    index_2("0.0118112,0.0244181,0.0892535,0.326241,1.19248");
  }
  type ("link_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("res_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 17;
    bit_from : 16;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 17;
    bit_from : 16;
    bit_to : 0;
  }

  cell ("pdaf_top") {
    area : 2309181.612;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VGND") {
      pg_type : primary_ground;
      voltage_name : "VGND";
    }
    pg_pin("VPWR") {
      pg_type : primary_power;
      voltage_name : "VPWR";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0117;
      rise_capacitance : 0.011659;
      rise_capacitance_range (0.011659, 0.011659);
      fall_capacitance : 0.010773;
      fall_capacitance_range (0.010773, 0.010773);
      max_transition : 0.49937;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("1.93413,1.93423,1.93443,1.93618,1.93802,1.93148");
        }
        fall_constraint(template_1) {
 values("1.27615,1.27692,1.27831,1.28127,1.29312,1.32455");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("11.55597");
        }
        fall_constraint(scalar) {
          values("11.55597");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("3.28548,3.28968,3.29732,3.32054,3.38652,3.50148");
        }
        cell_fall(template_2) {
 values("3.10195,3.10648,3.11472,3.13854,3.20952,3.34346");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("3.54904,3.55323,3.56088,3.5841,3.65007,3.76503");
        }
        cell_fall(template_2) {
 values("3.39308,3.39761,3.40586,3.42968,3.50066,3.6346");
        }
      }
    }
    pin("res_ready") {
      direction : input;
      capacitance : 0.0092;
      rise_capacitance : 0.009223;
      rise_capacitance_range (0.009223, 0.009223);
      fall_capacitance : 0.008622;
      fall_capacitance_range (0.008622, 0.008622);
      max_transition : 0.49967;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_10) {
 values("2.15889,2.15472,2.14713,2.12535,2.064,1.97553",\
 "2.16329,2.15912,2.15154,2.12976,2.0684,1.97994",\
 "2.17133,2.16715,2.15957,2.13779,2.07643,1.98797",\
 "2.19571,2.19153,2.18395,2.16217,2.10081,2.01235",\
 "2.26498,2.2608,2.25322,2.23144,2.17009,2.08162",\
 "2.38568,2.38151,2.37393,2.35215,2.29079,2.20233");
        }
        fall_constraint(template_10) {
 values("2.13371,2.12975,2.12254,2.10043,2.03409,1.91153",\
 "2.13812,2.13415,2.12695,2.10484,2.0385,1.91594",\
 "2.14615,2.14218,2.13498,2.11287,2.04653,1.92397",\
 "2.17053,2.16657,2.15936,2.13725,2.07091,1.94835",\
 "2.2398,2.23584,2.22863,2.20652,2.14018,2.01762",\
 "2.36051,2.35654,2.34934,2.32723,2.26089,2.13833");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_10) {
 values("0.64446,0.64907,0.65746,0.68152,0.74934,0.84712",\
 "0.64047,0.64509,0.65347,0.67754,0.74535,0.84313",\
 "0.63321,0.63782,0.6462,0.67027,0.73809,0.83586",\
 "0.61115,0.61576,0.62415,0.64821,0.71603,0.8138",\
 "0.54848,0.55309,0.56147,0.58554,0.65336,0.75113",\
 "0.43926,0.44388,0.45226,0.47633,0.54414,0.64192");
        }
        fall_constraint(template_10) {
 values("0.47465,0.47903,0.487,0.51143,0.58476,0.72023",\
 "0.47067,0.47504,0.48301,0.50745,0.58077,0.71624",\
 "0.4634,0.46778,0.47575,0.50018,0.5735,0.70898",\
 "0.44134,0.44572,0.45369,0.47812,0.55145,0.68692",\
 "0.37867,0.38305,0.39101,0.41545,0.48877,0.62425",\
 "0.26946,0.27383,0.2818,0.30624,0.37956,0.51503");
        }
      }
    }
    