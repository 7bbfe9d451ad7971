// Per-RE sums over the repetitions of a transmission, kept in two 512x64 SRAMs
// with RE i in macro i mod 2 at word i div 2. The old sums of an RE are read at
// E4 and captured at E5 next to each macro, added with saturation to the new
// numerator and denominator in S6, and written back at E7. We also carry the
// issue tags of every RE from E0 to E6.
module ceq_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // RE tags from pass control, sampled at E0
  input  logic        issue_valid,
  input  logic [9:0]  issue_index,
  input  logic        issue_clear,
  input  logic        issue_stream,
  input  logic        issue_last,

  // equalizer results at E5
  input  logic [21:0] numerator_i,
  input  logic [21:0] numerator_q,
  input  logic [19:0] denominator,

  // sums at E6
  output logic        result_valid,
  output logic        result_last,
  output logic [63:0] result_data,

  // memory test
  input  ceq_pkg::test_bus_t test_bus,
  output logic [1:0]  test_mismatch
);

  localparam logic signed [22:0] SUM_MAX = 23'sd2097151;
  localparam logic signed [22:0] SUM_MIN = -23'sd2097152;
  localparam logic [20:0] DENOMINATOR_MAX = 21'd1048575;

  logic [6:0]         valid;
  logic [6:0][9:0]    index;
  logic [4:0]         clear;
  logic [6:0]         stream;
  logic [6:0]         last;
  logic               pass_clk;
  logic [1:0]         test_select;
  logic [127:0]       read_data;
  logic [127:0]       capture;
  logic [1:0]         old_select_copy0;
  logic [1:0]         old_select_copy1;
  logic [1:0]         old_select_copy2;
  logic [1:0]         old_select_copy3;
  logic [1:0]         old_select;
  logic [63:0]        old_sums;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic [20:0]        sum_denominator;
  logic signed [21:0] saturated_i;
  logic signed [21:0] saturated_q;
  logic [19:0]        saturated_denominator;

  function automatic logic [15:0] pick_old(
    input logic [1:0]  select,
    input logic [15:0] word0,
    input logic [15:0] word1
  );
    return ({16{select[0]}} & word0) | ({16{select[1]}} & word1);
  endfunction

  // Stage valid flags, bit s for edge Es
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], issue_valid};
    end
  end

  ceq_clock_gate pass_gate (
    .clk       (clk),
    .enable    (issue_valid || valid[5:0] != '0 || test_select != '0),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // Tags E0 to E6
  always_ff @(posedge pass_clk) begin
    index <= {index[5:0], issue_index};
    clear <= {clear[3:0], issue_clear};
    stream <= {stream[5:0], issue_stream};
    last <= {last[5:0], issue_last};
  end

  // Macro ports: read at E4 from the E3 tags, write at E7 from the E6 tags.
  // The first subframe reads nothing and the streamed one writes nothing.
  for (genvar m = 0; m < 2; m++) begin : sums
    logic       read_hit;
    logic       write_hit;
    logic [8:0] address;

    assign read_hit = valid[3] && !clear[3] && index[3][0] == 1'(m);
    assign write_hit = valid[6] && !stream[6] && index[6][0] == 1'(m);
    assign address = write_hit ? index[6][9:1] : index[3][9:1];

    ceq_sram_512x64 memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .enable        (read_hit || write_hit),
      .write         (write_hit),
      .address       (address),
      .write_data    (result_data),
      .read_data     (read_data[m*64 +: 64]),
      .test_bus      (test_bus),
      .capture       (capture[m*64 +: 64]),
      .test_select   (test_select[m]),
      .test_read     (),
      .test_mismatch (test_mismatch[m])
    );
  end

  // Read capture at E5. The macro that holds the RE's old sums becomes a
  // one-hot select, all zero on the first subframe so that the old sums count
  // as 0. Each 16-bit slice of the sums has its own copy of the select, so that
  // no flag drives more than 16 gates.
  assign old_select = clear[4] ? 2'b00 : {index[4][0], !index[4][0]};

  always_ff @(posedge pass_clk) begin
    capture <= read_data;
  end

  (* keep *)
  always_ff @(posedge pass_clk) begin
    old_select_copy0 <= old_select;
    old_select_copy1 <= old_select;
    old_select_copy2 <= old_select;
    old_select_copy3 <= old_select;
  end

  // S6 saturating add
  assign old_sums[15:0] = pick_old(old_select_copy0, capture[15:0], capture[79:64]);
  assign old_sums[31:16] = pick_old(old_select_copy1, capture[31:16], capture[95:80]);
  assign old_sums[47:32] = pick_old(old_select_copy2, capture[47:32], capture[111:96]);
  assign old_sums[63:48] = pick_old(old_select_copy3, capture[63:48], capture[127:112]);

  assign sum_i = 23'($signed(old_sums[63:42])) + 23'($signed(numerator_i));
  assign sum_q = 23'($signed(old_sums[41:20])) + 23'($signed(numerator_q));
  assign sum_denominator = 21'(old_sums[19:0]) + 21'(denominator);

  always_comb begin
    saturated_i = sum_i[21:0];
    if (sum_i > SUM_MAX) begin
      saturated_i = 22'sh1fffff;
    end else if (sum_i < SUM_MIN) begin
      saturated_i = 22'sh200000;
    end
  end

  always_comb begin
    saturated_q = sum_q[21:0];
    if (sum_q > SUM_MAX) begin
      saturated_q = 22'sh1fffff;
    end else if (sum_q < SUM_MIN) begin
      saturated_q = 22'sh200000;
    end
  end

  always_comb begin
    saturated_denominator = sum_denominator[19:0];
    if (sum_denominator > DENOMINATOR_MAX) begin
      saturated_denominator = 20'hfffff;
    end
  end

  // Sums at E6
  always_ff @(posedge pass_clk) begin
    result_data <= {saturated_i, saturated_q, saturated_denominator};
  end

  assign result_valid = valid[6] && stream[6];
  assign result_last = last[6];

endmodule
