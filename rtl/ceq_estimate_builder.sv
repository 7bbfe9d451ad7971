// Estimate builder. After a group closes we read its reference sums one position
// at a time, scale each to a 16-bit estimate and write the estimates of the
// three subcarriers that end at that position, interpolated between it and the
// previous one. Every position takes a fixed step of eight cycles on the bank's
// port, with one extra step for the subcarriers beyond the last position.
module ceq_estimate_builder (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            mode,
  input  logic [1:0]                                      group_log2,
  input  logic [2:0]                                      ref_shift,

  // build request from pass control
  input  logic                                            build_start,
  input  logic [ceq_pkg::BANK_BITS-1:0]                   build_bank,
  output logic                                            build_done,

  // history port
  output logic [ceq_pkg::BANK_BITS-1:0]                   history_bank,
  output logic                                            history_read,
  output logic                                            history_write,
  output logic [7:0]                                      history_address,
  output logic [ceq_pkg::HISTORY_WIDTH-1:0]               history_write_data,
  input  logic [ceq_pkg::TAPS*ceq_pkg::HISTORY_WIDTH-1:0] bank_data
);

  import ceq_pkg::*;

  // Clock runs only during a build
  logic busy;
  logic build_clk;

  ceq_clock_gate build_gate (
    .clk       (clk),
    .enable    (build_start || busy || build_done),
    .scan_en   (scan_en),
    .gated_clk (build_clk)
  );

  // Settings decode
  logic [4:0] positions;
  logic [6:0] last_subcarrier;
  logic [1:0] first_position;

  assign positions = mode ? 5'd24 : 5'd4;
  assign last_subcarrier = mode ? 7'd71 : 7'd11;
  assign first_position = 2'(ref_shift >= 3'd3 ? ref_shift - 3'd3 : ref_shift);

  // Step and slot
  // Slot 0 reads the sum, 1 captures it, 2 scales it and takes the difference to
  // the previous estimate, 3 multiplies that, 4 to 6 form the results and 5 to 7
  // write them.
  logic [4:0] step;
  logic [2:0] slot;
  logic       tail;
  logic       step_end;

  assign tail = step == positions;
  assign step_end = slot == 3'd7;

  // Arithmetic registers
  logic [HISTORY_WIDTH-1:0] total;
  logic signed [15:0]       estimate_i;
  logic signed [15:0]       estimate_q;
  logic signed [16:0]       difference_i;
  logic signed [16:0]       difference_q;
  logic signed [26:0]       third_i;
  logic signed [26:0]       third_q;
  logic signed [7:0]        subcarrier;

  // Scaling, rnd by 1 + GROUP_LOG2
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic signed [16:0] next_difference_i;
  logic signed [16:0] next_difference_q;

  assign rounded_i = $signed({total[47], total[47:24]}) + $signed(25'd1 << group_log2);
  assign rounded_q = $signed({total[23], total[23:0]}) + $signed(25'd1 << group_log2);
  assign scaled_i = 16'(rounded_i >>> ({1'b0, group_log2} + 3'd1));
  assign scaled_q = 16'(rounded_q >>> ({1'b0, group_log2} + 3'd1));
  assign next_difference_i = {estimate_i[15], estimate_i} - {scaled_i[15], scaled_i};
  assign next_difference_q = {estimate_q[15], estimate_q} - {scaled_q[15], scaled_q};

  // Bank select
  // The select for the sums is one-hot with one copy for each half of the word, so
  // that no select bit drives more than 24 gates.
  logic [TAPS-1:0]     select_copy0;
  logic [TAPS-1:0]     select_copy1;
  logic [SUM_BITS-1:0] selected_i;
  logic [SUM_BITS-1:0] selected_q;

  // Bank selects, with the reset so that a layout copy starts from its
  // source's state
  (* keep *)
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_copy0 <= '0;
      select_copy1 <= '0;
    end else if (!busy) begin
      for (int b = 0; b < TAPS; b++) begin
        select_copy0[b] <= build_bank == BANK_BITS'(b);
        select_copy1[b] <= build_bank == BANK_BITS'(b);
      end
    end
  end

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int b = 0; b < TAPS; b++) begin
      selected_i = selected_i | (select_copy0[b] ? bank_data[b*HISTORY_WIDTH+SUM_BITS +: SUM_BITS] : '0);
      selected_q = selected_q | (select_copy1[b] ? bank_data[b*HISTORY_WIDTH +: SUM_BITS] : '0);
    end
  end

  // Interpolation
  // Between positions p - 1 and p we write E[p] + rnd(c * (E[p - 1] - E[p]), 10),
  // which is exactly rnd(c * E[p - 1] + (1024 - c) * E[p], 10). We multiply the
  // difference by 341 once and form 683 times it as twice that plus the difference.
  // The product takes the difference offset by 2^16, which is unsigned, and removes
  // 341 * 2^16 again, so that the sign bit is not extended over many gates. The
  // rounding constant rides below the estimate.
  logic               interpolate;
  logic signed [27:0] offset_i;
  logic signed [27:0] offset_q;
  logic signed [27:0] result_i;
  logic signed [27:0] result_q;
  logic               in_range;

  assign interpolate = step != 5'd0 && !tail;

  always_comb begin
    if (interpolate && slot == 3'd4) begin
      offset_i = 28'(third_i) + 28'(third_i) + 28'(difference_i);
      offset_q = 28'(third_q) + 28'(third_q) + 28'(difference_q);
    end else if (interpolate && slot == 3'd5) begin
      offset_i = 28'(third_i);
      offset_q = 28'(third_q);
    end else begin
      offset_i = '0;
      offset_q = '0;
    end
  end

  assign result_i = $signed({{2{estimate_i[15]}}, estimate_i, 10'h200}) + offset_i;
  assign result_q = $signed({{2{estimate_q[15]}}, estimate_q, 10'h200}) + offset_q;
  assign in_range = subcarrier >= 8'sd0 && subcarrier <= $signed({1'b0, last_subcarrier});

  // Sequence
  // The estimate registers are reset because step 0 takes a difference to a stale
  // estimate, which would be unknown after reset otherwise, and multiplies it by 0.
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      build_done <= 1'b0;
      step <= '0;
      slot <= '0;
      history_read <= 1'b0;
      history_write <= 1'b0;
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (!busy) begin
      build_done <= 1'b0;
      if (build_start) begin
        busy <= 1'b1;
        step <= '0;
        slot <= '0;
        history_read <= 1'b1;
      end
    end else begin
      slot <= slot + 3'd1;
      history_read <= step_end && step + 5'd1 < positions;
      history_write <= slot >= 3'd4 && slot <= 3'd6 && in_range;

      if (slot == 3'd2 && !tail) begin
        estimate_i <= scaled_i;
        estimate_q <= scaled_q;
      end

      if (step_end) begin
        step <= step + 5'd1;
        if (tail) begin
          busy <= 1'b0;
          build_done <= 1'b1;
        end
      end
    end
  end

  // Differences to the next estimate, with the reset since the layout copies
  // their sign bits
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else if (busy && slot == 3'd2 && !tail) begin
      difference_i <= next_difference_i;
      difference_q <= next_difference_q;
    end
  end

  // Datapath
  always_ff @(posedge build_clk) begin
    total <= {selected_i, selected_q};
    third_i <= 27'({!difference_i[16], difference_i[15:0]}) * 27'd341 - 27'(341 << 16);
    third_q <= 27'({!difference_q[16], difference_q[15:0]}) * 27'd341 - 27'(341 << 16);
    history_write_data <= {16'd0, 16'(result_i >>> 10), 16'(result_q >>> 10)};

    if (!busy) begin
      history_bank <= build_bank;
      history_address <= 8'(HISTORY_SUM_BASE);
      subcarrier <= $signed({6'd0, first_position}) - 8'sd2;
    end else begin
      if (slot >= 3'd4 && slot <= 3'd6) begin
        history_address <= 8'(subcarrier[6:0]);
        subcarrier <= subcarrier + 8'sd1;
      end

      if (step_end) begin
        history_address <= 8'(HISTORY_SUM_BASE) + 8'(step) + 8'd1;
      end
    end
  end

endmodule
