// Functional models of the kit cells in the RTL, for Verilator

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE || SCE;
    end
  end

  assign GCLK = CLK && open;

endmodule

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
