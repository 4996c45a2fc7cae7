/* Cells on both sides of the banned classes, for tests/eco/banned_rule_test.tcl */
library (banned_rule) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_voltage : 1.2;
  nom_temperature : 25;
  nom_process : 1;
  cell (t_a211oi_1) {
    area : 10;
    cell_footprint : "a211oi";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (C1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*A2)+B1+C1)";
    }
  }
  cell (t_a22oi_1) {
    area : 10;
    cell_footprint : "a22oi";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1&A2)|(B1&B2))";
    }
  }
  cell (t_o22ai_1) {
    area : 10;
    cell_footprint : "o22ai";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1+A2)*(B1+B2))";
    }
  }
  cell (t_o211ai_1) {
    area : 10;
    cell_footprint : "o211ai";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (C1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1+A2)*B1*C1)";
    }
  }
  cell (t_o22ai_2) {
    area : 10;
    cell_footprint : "o22ai";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1+A2)*(B1+B2))";
    }
  }
  cell (t_a21oi_1) {
    area : 10;
    cell_footprint : "a21oi";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*A2)+B1)";
    }
  }
  cell (t_a22o_1) {
    area : 10;
    cell_footprint : "a22o";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
      function : "(A1*A2)+(B1*B2)";
    }
  }
  cell (t_a211oi_inv_1) {
    area : 10;
    cell_footprint : "a211oin";
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (C1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*!A2)+B1+C1)";
    }
  }
  cell (t_nand4_1) {
    area : 10;
    cell_footprint : "nand4";
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B) {
      direction : input;
      capacitance : 0.002;
    }
    pin (C) {
      direction : input;
      capacitance : 0.002;
    }
    pin (D) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!(A*B*C*D)";
    }
  }
  cell (t_nor4_1) {
    area : 10;
    cell_footprint : "nor4";
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (B) {
      direction : input;
      capacitance : 0.002;
    }
    pin (C) {
      direction : input;
      capacitance : 0.002;
    }
    pin (D) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!(A+B+C+D)";
    }
  }
  cell (t_mux4_1) {
    area : 10;
    cell_footprint : "mux4";
    pin (A0) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.002;
    }
    pin (A3) {
      direction : input;
      capacitance : 0.002;
    }
    pin (S0) {
      direction : input;
      capacitance : 0.002;
    }
    pin (S1) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
      function : "(A0*!S0*!S1)+(A1*S0*!S1)+(A2*!S0*S1)+(A3*S0*S1)";
    }
  }
  cell (t_dly_1) {
    area : 10;
    cell_footprint : "DLY2";
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (t_buf_1) {
    area : 10;
    cell_footprint : "BU";
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (t_ebuf_1) {
    area : 10;
    cell_footprint : "BTL";
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (TE) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Z) {
      direction : output;
      function : "A";
      three_state : "!TE";
    }
  }
}
