// Time interpolation of the channel estimate H of one data RE from the
// estimates captured in the history banks. In S2 each bank's estimate is
// multiplied by its merged weight, I and Q apart, and the products are
// registered at E2. In S3 we add the products over the taps, round by 10 bits,
// saturate to 16 bits and register H once for each equalizer product.
module ceq_time_interpolator
  import ceq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        issue_valid,
  input  logic [TAPS*32-1:0]          bank_estimate,
  input  logic [TAPS*WEIGHT_BITS-1:0] bank_weight,
  output logic                        valid_e2,
  output logic signed [15:0]          h_i_copy0,
  output logic signed [15:0]          h_i_copy1,
  output logic signed [15:0]          h_i_copy2,
  output logic                        h_i_copy3,
  output logic signed [15:0]          h_q_copy0,
  output logic signed [15:0]          h_q_copy1,
  output logic signed [15:0]          h_q_copy2,
  output logic                        h_q_copy3
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int SUM_WIDTH = PRODUCT_BITS + $clog2(TAPS);
  localparam int ROUNDED_BITS = SUM_WIDTH - 10;
  localparam logic signed [ROUNDED_BITS-1:0] H_MAX = 32767;
  localparam logic signed [ROUNDED_BITS-1:0] H_MIN = -32768;

  logic                              valid_e0;
  logic                              valid_e1;
  logic                              pass_clk;
  logic [TAPS-1:0][WEIGHT_BITS-1:0]  bank_weight_copy0;
  logic [TAPS-1:0][WEIGHT_BITS-1:0]  bank_weight_copy1;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product_i;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product_q;
  logic signed [SUM_WIDTH-1:0]       sum_i;
  logic signed [SUM_WIDTH-1:0]       sum_q;
  logic signed [ROUNDED_BITS-1:0]    rounded_i;
  logic signed [ROUNDED_BITS-1:0]    rounded_q;
  logic signed [15:0]                h_i;
  logic signed [15:0]                h_q;

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e0 <= 1'b0;
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
    end else begin
      valid_e0 <= issue_valid;
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
    end
  end

  ceq_clock_gate pass_gate (
    .clk       (clk),
    .enable    (valid_e0 || valid_e1 || valid_e2),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // Weight copies, one for each multiplier. They load on every cycle that the
  // gate passes, so a new subframe's weights arrive at its first RE's E1, one
  // edge after the last RE of the previous subframe has left S2.
  // They take the core reset, as every register that the layout may copy
  // does, so that a copy starts from its source's state.
  (* keep *)
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_weight_copy0 <= '0;
      bank_weight_copy1 <= '0;
    end else begin
      for (int b = 0; b < TAPS; b++) begin
        bank_weight_copy0[b] <= bank_weight[b*WEIGHT_BITS +: WEIGHT_BITS];
        bank_weight_copy1[b] <= bank_weight[b*WEIGHT_BITS +: WEIGHT_BITS];
      end
    end
  end

  // S2 bank products
  always_ff @(posedge pass_clk) begin
    for (int b = 0; b < TAPS; b++) begin
      product_i[b] <= PRODUCT_BITS'($signed(bank_estimate[b*32+16 +: 16]) * $signed(bank_weight_copy0[b]));
      product_q[b] <= PRODUCT_BITS'($signed(bank_estimate[b*32 +: 16]) * $signed(bank_weight_copy1[b]));
    end
  end

  // S3 tap sum
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int b = 0; b < TAPS; b++) begin
      sum_i = sum_i + SUM_WIDTH'($signed(product_i[b]));
      sum_q = sum_q + SUM_WIDTH'($signed(product_q[b]));
    end
  end

  // Round by 10 bits and saturate
  assign rounded_i = ROUNDED_BITS'((sum_i + SUM_WIDTH'(512)) >>> 10);
  assign rounded_q = ROUNDED_BITS'((sum_q + SUM_WIDTH'(512)) >>> 10);

  always_comb begin
    h_i = rounded_i[15:0];
    if (rounded_i > H_MAX) begin
      h_i = 16'sh7fff;
    end else if (rounded_i < H_MIN) begin
      h_i = 16'sh8000;
    end
  end

  always_comb begin
    h_q = rounded_q[15:0];
    if (rounded_q > H_MAX) begin
      h_q = 16'sh7fff;
    end else if (rounded_q < H_MIN) begin
      h_q = 16'sh8000;
    end
  end

  // H at E3, one copy for each equalizer product. The squares also get a
  // copy of the sign bit alone, since the sign terms of a square would take a
  // single copy over 24 loads.
  (* keep *)
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_i_copy0 <= '0;
      h_i_copy1 <= '0;
      h_i_copy2 <= '0;
      h_i_copy3 <= 1'b0;
      h_q_copy0 <= '0;
      h_q_copy1 <= '0;
      h_q_copy2 <= '0;
      h_q_copy3 <= 1'b0;
    end else begin
      h_i_copy0 <= h_i;
      h_i_copy1 <= h_i;
      h_i_copy2 <= h_i;
      h_i_copy3 <= h_i[15];
      h_q_copy0 <= h_q;
      h_q_copy1 <= h_q;
      h_q_copy2 <= h_q;
      h_q_copy3 <= h_q[15];
    end
  end

endmodule
