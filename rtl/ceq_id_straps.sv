// Metal-programmable constant for the ID register. Every bit has a tie-high
// and a tie-low cell of its own, placed as a pair, and takes its value from
// one of them, so a bit changes with one Metal1 or via connection. The idle
// cell of each pair is kept on purpose.
module ceq_id_straps #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
