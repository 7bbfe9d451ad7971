// Equalizer of one data RE Y with its estimate H. We register Y at E3 once for
// each product that reads it, form the six 16x16 products of conj(H) * Y and
// |H|^2 in S4, and add and round them by 14 bits into the numerator and the
// denominator at E5. The ranges of H and Y rule out overflow, so nothing
// saturates here.
module ceq_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_e2,
  input  logic [31:0]        y_data,
  input  logic signed [15:0] h_i_copy0,
  input  logic signed [15:0] h_i_copy1,
  input  logic signed [15:0] h_i_copy2,
  input  logic               h_i_copy3,
  input  logic signed [15:0] h_q_copy0,
  input  logic signed [15:0] h_q_copy1,
  input  logic signed [15:0] h_q_copy2,
  input  logic               h_q_copy3,
  output logic [21:0]        numerator_i,
  output logic [21:0]        numerator_q,
  output logic [19:0]        denominator
);

  logic               valid_e3;
  logic               valid_e4;
  logic               pass_clk;
  logic signed [15:0] y_i_copy0;
  logic signed [15:0] y_i_copy1;
  logic signed [15:0] y_q_copy0;
  logic signed [15:0] y_q_copy1;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic signed [18:0] numerator_i_e5;
  logic signed [18:0] numerator_q_e5;
  logic [17:0]        denominator_e5;

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
    end else begin
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
    end
  end

  ceq_clock_gate pass_gate (
    .clk       (clk),
    .enable    (valid_e2 || valid_e3 || valid_e4),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // Y at E3, one copy for each product
  // with the core reset, so that a copy that the layout makes of one of
  // them starts from its source's state
  (* keep *)
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i_copy0 <= '0;
      y_i_copy1 <= '0;
      y_q_copy0 <= '0;
      y_q_copy1 <= '0;
    end else begin
      y_i_copy0 <= y_data[31:16];
      y_i_copy1 <= y_data[31:16];
      y_q_copy0 <= y_data[15:0];
      y_q_copy1 <= y_data[15:0];
    end
  end

  // S4 products
  always_ff @(posedge pass_clk) begin
    product_ii <= h_i_copy0 * y_i_copy0;
    product_qq <= h_q_copy0 * y_q_copy0;
    product_iq <= h_i_copy1 * y_q_copy1;
    product_qi <= h_q_copy1 * y_i_copy1;
    square_i <= 31'(h_i_copy2 * $signed({h_i_copy3, h_i_copy2[14:0]}));
    square_q <= 31'(h_q_copy2 * $signed({h_q_copy3, h_q_copy2[14:0]}));
  end

  // S5 sums rounded by 14 bits
  always_ff @(posedge pass_clk) begin
    numerator_i_e5 <= 19'((33'(product_ii) + 33'(product_qq) + 33'sd8192) >>> 14);
    numerator_q_e5 <= 19'((33'(product_iq) - 33'(product_qi) + 33'sd8192) >>> 14);
    denominator_e5 <= 18'((32'(square_i) + 32'(square_q) + 32'd8192) >> 14);
  end

  assign numerator_i = 22'(numerator_i_e5);
  assign numerator_q = 22'(numerator_q_e5);
  assign denominator = 20'(denominator_e5);

endmodule
