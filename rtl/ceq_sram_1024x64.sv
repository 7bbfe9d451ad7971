// Single-port 1024x64 kit SRAM with its memory test collar. The delay buffer
// writes one half at a time, so the collar selects the half data word and the
// two half-mask enables, ahead of their fan-out to both halves of the macro.
module ceq_sram_1024x64
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic        mask_low,
  input  logic        mask_high,
  output logic [63:0] read_data,

  // memory test
  input  test_bus_t   test_bus,
  input  logic [63:0] capture,
  output logic        test_select,
  output logic        test_read,
  output logic        test_mismatch
);

  logic              macro_enable;
  logic              macro_write;
  logic [9:0]        macro_address;
  logic [31:0]       macro_data;
  logic macro_mask_low;
  logic macro_mask_high;

  ceq_mbist_collar #(
    .WORDS        (1024),
    .WIDTH        (64),
    .DATA_BITS    (32),
    .CAPTURE_BITS (64),
    .MASKED       (1'b1)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bus             (test_bus),
    .enable          (enable),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .mask_low        (mask_low),
    .mask_high       (mask_high),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_data      (macro_data),
    .macro_mask_low  (macro_mask_low),
    .macro_mask_high (macro_mask_high),
    .read_data       (read_data),
    .capture         (capture),
    .test_select     (test_select),
    .test_read       (test_read),
    .mismatch        (test_mismatch)
  );

  // A read enable held low during a write keeps the last read word on the
  // outputs, since the macro otherwise passes the written word through.
  RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (!macro_write),
    .A_ADDR      (macro_address),
    .A_DIN       ({macro_data, macro_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({{32{macro_mask_high}}, {32{macro_mask_low}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
