library (eco_test) {
  cell (inv) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (buf) { pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (nand2) { pin (A) { direction : input; } pin (B) { direction : input; } pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (nor2) { pin (A) { direction : input; } pin (B) { direction : input; } pin (Y) { direction : output; function : "!(A|B)"; } }
  cell (tielo) { pin (L_LO) { direction : output; function : "0"; } }
  cell (dff) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; clear : "!RESET_B"; }
    pin (D) { direction : input; } pin (CLK) { direction : input; } pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
