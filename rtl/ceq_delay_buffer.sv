// Delay buffer of data REs, two 1024x64 SRAMs used by alternate groups. The
// stream input writes one RE per cycle into the even or odd half of a word by
// bit mask, and the pass reads one word per cycle at E0. We capture each
// macro's word at E1 next to its pins and pick the RE's half into Y at E2.
// A macro's output holds the word of its last read until it reads again, so
// the second RE of a word that the pass has just read skips the macro.
module ceq_delay_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // write from the stream input
  input  logic        store_valid,
  input  logic        store_buffer,
  input  logic [9:0]  store_address,
  input  logic        store_odd,
  input  logic [31:0] store_data,

  // pass read, sampled at E0
  input  logic        issue_valid,
  input  logic        issue_buffer,
  input  logic [9:0]  issue_address,
  input  logic        issue_odd,

  output logic [31:0] y_data,

  // memory test
  input  ceq_pkg::test_bus_t test_bus,
  output logic [1:0]  test_mismatch
);

  logic [1:0]   test_select;
  logic [127:0] read_data;
  logic [127:0] capture;
  logic         valid_e0;
  logic         valid_e1;
  logic         buffer_e0;
  logic         odd_e0;
  logic [3:0]   pick_copy0;
  logic [3:0]   pick_copy1;
  logic [31:0]  y_next;
  logic         pass_clk;

  // Macro ports
  for (genvar m = 0; m < 2; m++) begin : buffer
    logic       store_hit;
    logic       issue_hit;
    logic       read_hit;
    logic       word_held;
    logic [9:0] held_address;
    logic [9:0] address;

    assign store_hit = store_valid && store_buffer == 1'(m);
    assign issue_hit = issue_valid && issue_buffer == 1'(m);
    assign read_hit = issue_hit && !(word_held && held_address == issue_address);
    assign address = store_hit ? store_address : issue_address;

    // Word at the macro's output. A write leaves the output as it is but may
    // change the word in the array, so it ends the hold, and so does a test.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_held <= 1'b0;
      end else if (store_hit || test_select[m]) begin
        word_held <= 1'b0;
      end else if (read_hit) begin
        word_held <= 1'b1;
      end
    end

    always_ff @(posedge pass_clk) begin
      if (read_hit) begin
        held_address <= issue_address;
      end
    end

    ceq_sram_1024x64 memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .enable        (store_hit || read_hit),
      .write         (store_hit),
      .address       (address),
      .write_data    (store_data),
      .mask_low      (!store_odd),
      .mask_high     (store_odd),
      .read_data     (read_data[m*64 +: 64]),
      .test_bus      (test_bus),
      .capture       (capture[m*64 +: 64]),
      .test_select   (test_select[m]),
      .test_read     (),
      .test_mismatch (test_mismatch[m])
    );
  end

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e0 <= 1'b0;
      valid_e1 <= 1'b0;
    end else begin
      valid_e0 <= issue_valid;
      valid_e1 <= valid_e0;
    end
  end

  ceq_clock_gate pass_gate (
    .clk       (clk),
    .enable    (issue_valid || valid_e0 || valid_e1 || test_select != '0),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // Macro and half of the RE
  always_ff @(posedge pass_clk) begin
    buffer_e0 <= issue_buffer;
    odd_e0 <= issue_odd;
  end

  // Read capture at E1
  always_ff @(posedge pass_clk) begin
    capture <= read_data;
  end

  // The RE's macro and half become one-hot picks at E1. Each half of Y has its
  // own copy of the picks, so that no flag drives more than 16 gates.
  (* keep *)
  always_ff @(posedge pass_clk) begin
    pick_copy0 <= 4'b0001 << {buffer_e0, odd_e0};
    pick_copy1 <= 4'b0001 << {buffer_e0, odd_e0};
  end

  // Y at E2
  always_comb begin
    y_next = '0;
    for (int k = 0; k < 4; k++) begin
      y_next[15:0] = y_next[15:0] | ({16{pick_copy0[k]}} & capture[k*32 +: 16]);
      y_next[31:16] = y_next[31:16] | ({16{pick_copy1[k]}} & capture[k*32+16 +: 16]);
    end
  end

  always_ff @(posedge pass_clk) begin
    y_data <= y_next;
  end

endmodule
