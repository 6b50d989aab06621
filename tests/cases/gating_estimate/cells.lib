library (small_typ) {
  cell (sg13g2_sdfrbpq_1) {
    area : 50.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (sg13g2_a22oi_1) {
    area : 10.0;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*A2)+(B1*B2))";
    }
  }
  cell (sg13g2_inv_1) {
    area : 5.0;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A)";
    }
  }
  cell (sg13g2_buf_1) {
    area : 5.0;
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_buf_4) {
    area : 8.0;
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_slgcp_1) {
    area : 30.0;
    pin (CLK) {
      direction : input;
    }
    pin (GATE) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (GCLK) {
      direction : output;
      function : "CLK * int_GATE";
    }
  }
}
