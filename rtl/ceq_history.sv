// History banks, one 256x48 SRAM per interpolator tap. Each bank is shared by
// the RS accumulator, the estimate builder and the pass, which never use one
// bank in the same cycle. The pass reads the estimate of one subcarrier from
// every bank it has marked, and we capture those words at E1 next to the bank,
// with 0 for a bank that was not read.
module ceq_history
  import ceq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,

  // RS accumulator port
  input  logic [BANK_BITS-1:0]         accumulator_bank,
  input  logic                         accumulator_read,
  input  logic                         accumulator_write,
  input  logic [7:0]                   accumulator_address,
  input  logic [HISTORY_WIDTH-1:0]     accumulator_write_data,

  // estimate builder port
  input  logic [BANK_BITS-1:0]         builder_bank,
  input  logic                         builder_read,
  input  logic                         builder_write,
  input  logic [7:0]                   builder_address,
  input  logic [HISTORY_WIDTH-1:0]     builder_write_data,

  // pass read, sampled at E0
  input  logic                         issue_valid,
  input  logic [6:0]                   issue_subcarrier,
  input  logic [TAPS-1:0]              issue_read,

  output logic [TAPS*HISTORY_WIDTH-1:0] bank_data,
  output logic [TAPS*32-1:0]           bank_estimate,

  // memory test
  input  test_bus_t                    test_bus,
  output logic [TAPS-1:0]              test_mismatch
);

  logic [TAPS-1:0] read_e0_copy0;
  logic [TAPS-1:0] read_e0_copy1;
  logic            valid_e0;
  logic            capture_clk;
  logic [TAPS-1:0] test_read;

  // Bank port multiplexers
  for (genvar b = 0; b < TAPS; b++) begin : bank
    logic                     pass_hit;
    logic                     accumulator_hit;
    logic                     builder_hit;
    logic                     enable;
    logic                     write;
    logic [7:0]               address;
    logic [HISTORY_WIDTH-1:0] write_data;

    assign pass_hit = issue_valid && issue_read[b];
    assign accumulator_hit = (accumulator_read || accumulator_write) && accumulator_bank == BANK_BITS'(b);
    assign builder_hit = (builder_read || builder_write) && builder_bank == BANK_BITS'(b);
    assign enable = pass_hit || accumulator_hit || builder_hit;

    always_comb begin
      if (pass_hit) begin
        write = 1'b0;
        address = {1'b0, issue_subcarrier};
      end else if (accumulator_hit) begin
        write = accumulator_write;
        address = accumulator_address;
      end else begin
        write = builder_write;
        address = builder_address;
      end
    end

    assign write_data = accumulator_hit ? accumulator_write_data : builder_write_data;

    ceq_sram_256x48 memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .enable        (enable),
      .write         (write),
      .address       (address),
      .write_data    (write_data),
      .read_data     (bank_data[b*HISTORY_WIDTH +: HISTORY_WIDTH]),
      .test_bus      (test_bus),
      .capture       (bank_estimate[b*32 +: 32]),
      .test_select   (),
      .test_read     (test_read[b]),
      .test_mismatch (test_mismatch[b])
    );
  end

  // Banks read at E0, one copy of the flags for each half of the capture.
  // A test read takes the same capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e0 <= 1'b0;
    end else begin
      valid_e0 <= issue_valid || test_read != '0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_e0_copy0 <= '0;
      read_e0_copy1 <= '0;
    end else begin
      read_e0_copy0 <= issue_valid ? issue_read : test_read;
      read_e0_copy1 <= issue_valid ? issue_read : test_read;
    end
  end

  // Capture at E1
  ceq_clock_gate capture_gate (
    .clk       (clk),
    .enable    (valid_e0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int b = 0; b < TAPS; b++) begin
      bank_estimate[b*32 +: 16] <= read_e0_copy0[b] ? bank_data[b*HISTORY_WIDTH +: 16] : 16'd0;
      bank_estimate[b*32+16 +: 16] <= read_e0_copy1[b] ? bank_data[b*HISTORY_WIDTH+16 +: 16] : 16'd0;
    end
  end

endmodule
