// Identity word held by one high and one low tie cell a bit, so a metal change can set it.
module id_straps (
  output logic [31:0] id
);

  // SEEDEATER_ID comes from the design file, so each build names its value.
  localparam logic [31:0] VALUE = `SEEDEATER_ID;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(low));

    // Both cells stay whatever the value; the bit takes one of them.
    assign id[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
