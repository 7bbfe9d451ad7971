// Memory test collar of one SRAM. While a test runs, a 2:1 select puts the
// collar's own address, control and data flops on the macro's functional
// inputs, and the word that the unit's capture register takes on a test read
// is compared with the expected word one cycle later. The select copies each
// drive at most 16 multiplexers, like the data copies.
module ceq_mbist_collar
  import ceq_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int WIDTH = 48,
  parameter int DATA_BITS = 48,
  parameter int CAPTURE_BITS = 48,
  parameter bit MASKED = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  test_bus_t                     bus,

  // functional inputs
  input  logic                          enable,
  input  logic                          write,
  input  logic [$clog2(WORDS)-1:0]      address,
  input  logic [DATA_BITS-1:0]          write_data,
  input  logic                          mask_low,
  input  logic                          mask_high,

  // macro inputs
  output logic                          macro_enable,
  output logic                          macro_write,
  output logic [$clog2(WORDS)-1:0]      macro_address,
  output logic [DATA_BITS-1:0]          macro_data,
  output logic                          macro_mask_low,
  output logic                          macro_mask_high,

  // compare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0]              read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CAPTURE_BITS-1:0]       capture,
  output logic                          test_select,
  output logic                          test_read,
  output logic                          mismatch
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int UPPER_BITS = WIDTH - CAPTURE_BITS;
  localparam int SELECTS = DATA_BITS + ADDRESS_BITS + 4;
  localparam int SELECT_COPIES = (SELECTS + 15) / 16;
  localparam int DATA_COPIES = (DATA_BITS + 15) / 16;
  localparam int HALF = WIDTH / 2;

  logic collar_clk;

  ceq_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (bus.active || test_select || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  // Operation for this macro
  // The range test is written into each flop's input, since on the delay
  // buffers it is the broadcast valid itself, and a wire of its own would lend
  // the controller's register its name.
  logic pattern;

  assign pattern = bus.checkerboard && (bus.address[0] ^ bus.address[2]);

  // Collar flops
  // Each copy of the select and of the data bit is a register of its own,
  // kept apart from its equals here and in the other collars.
  logic [SELECT_COPIES-1:0]            select_copies;
  logic [DATA_COPIES-1:0]              data_copies;
  logic                                test_enable;
  logic                                test_write;
  logic [ADDRESS_BITS-1:0]             test_address;
  logic                                test_mask_low;
  logic                                test_mask_high;
  logic                                expect_low;
  logic                                expect_high;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    logic select_copy;

    (* keep *)
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_copy <= 1'b0;
      end else begin
        select_copy <= bus.active;
      end
    end

    assign select_copies[c] = select_copy;
  end

  for (genvar c = 0; c < DATA_COPIES; c++) begin : g_data
    logic data_copy;

    (* keep *)
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_copy <= 1'b0;
      end else begin
        data_copy <= bus.value_low ^ pattern;
      end
    end

    assign data_copies[c] = data_copy;
  end

  (* keep *)
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
      test_address <= '0;
      test_mask_low <= 1'b0;
      test_mask_high <= 1'b0;
      expect_low <= 1'b0;
      expect_high <= 1'b0;
    end else begin
      test_enable <= bus.valid && {1'b0, bus.address} < 11'(WORDS) && (MASKED || !bus.mask_element);
      test_write <= bus.valid && {1'b0, bus.address} < 11'(WORDS) && (MASKED || !bus.mask_element) && bus.write;
      test_read <= bus.valid && {1'b0, bus.address} < 11'(WORDS) && (MASKED || !bus.mask_element) && !bus.write;
      test_address <= bus.address[ADDRESS_BITS-1:0];
      test_mask_low <= bus.mask_low;
      test_mask_high <= bus.mask_high;
      expect_low <= bus.value_low ^ pattern;
      expect_high <= bus.value_high ^ pattern;
    end
  end

  assign test_select = select_copies[0];

  // Input selects
  // test_mode holds every select at functional, so that neither shift nor
  // capture can reach the macro from the collar.
  logic [SELECT_COPIES-1:0] select;

  assign select = select_copies & {SELECT_COPIES{!test_mode}};

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      macro_data[i] = select[i / 16] ? data_copies[i / 16] : write_data[i];
    end
    for (int i = 0; i < ADDRESS_BITS; i++) begin
      macro_address[i] = select[(DATA_BITS + i) / 16] ? test_address[i] : address[i];
    end
    macro_enable = select[SELECT_COPIES-1] ? test_enable : enable;
    macro_write = select[SELECT_COPIES-1] ? test_write : write;
    macro_mask_low = select[SELECT_COPIES-1] ? test_mask_low : mask_low;
    macro_mask_high = select[SELECT_COPIES-1] ? test_mask_high : mask_high;
  end

  // Read pipeline: the macro samples, then the capture register loads
  logic read_macro;
  logic read_capture;
  logic expect_macro_low;
  logic expect_macro_high;
  logic expect_capture_low;
  logic expect_capture_high;

  (* keep *)
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= 1'b0;
      read_capture <= 1'b0;
      expect_macro_low <= 1'b0;
      expect_macro_high <= 1'b0;
      expect_capture_low <= 1'b0;
      expect_capture_high <= 1'b0;
    end else begin
      read_macro <= test_read;
      read_capture <= read_macro;
      expect_macro_low <= expect_low;
      expect_macro_high <= expect_high;
      expect_capture_low <= expect_macro_low;
      expect_capture_high <= expect_macro_high;
    end
  end

  // Compare
  logic [WIDTH-1:0] word;

  if (UPPER_BITS > 0) begin : g_upper
    // The unit captures only the low bits, so the collar takes the rest
    // itself, on test reads alone.
    logic [UPPER_BITS-1:0] upper;

    always_ff @(posedge collar_clk) begin
      if (read_macro) begin
        upper <= read_data[WIDTH-1 -: UPPER_BITS];
      end
    end

    assign word = {upper, capture};
  end else begin : g_whole
    assign word = capture;
  end

  logic low_wrong;
  logic high_wrong;

  assign low_wrong = expect_capture_low ? !(&word[HALF-1:0]) : |word[HALF-1:0];
  assign high_wrong = expect_capture_high ? !(&word[WIDTH-1:HALF]) : |word[WIDTH-1:HALF];

  (* keep *)
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= read_capture && (low_wrong || high_wrong);
    end
  end

  // Checks
  // The pass and the test never share a macro, and test_mode keeps the
  // functional inputs on the macro.
  a_one_owner: assert property (@(posedge clk) disable iff (!rst_n) !(test_select && enable));
  a_test_mode: assert property (@(posedge clk) disable iff (!rst_n)
    !test_mode || (macro_enable == enable && macro_write == write && macro_address == address
                   && macro_data == write_data && macro_mask_low == mask_low && macro_mask_high == mask_high));

endmodule
