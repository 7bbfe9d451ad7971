// Read-add-write of the reference sums in the group's history bank. A reference
// RE reads its sum in the cycle it arrives, the word is captured one cycle later,
// and the new sum is written in the third cycle. Any two reference REs are at
// least three cycles apart, so a read never meets a write on the bank's single
// port and a second RE of one position always reads the sum already written.
module ceq_rs_accumulator (
  input  logic                                            clk,
  input  logic                                            rst_n,

  // reference REs from the stream input
  input  logic                                            ref_valid,
  input  logic [ceq_pkg::BANK_BITS-1:0]                   ref_bank,
  input  logic [4:0]                                      ref_position,
  input  logic                                            ref_first,
  input  logic [31:0]                                     ref_data,

  // history port
  output logic [ceq_pkg::BANK_BITS-1:0]                   history_bank,
  output logic                                            history_read,
  output logic                                            history_write,
  output logic [7:0]                                      history_address,
  output logic [ceq_pkg::HISTORY_WIDTH-1:0]               history_write_data,
  input  logic [ceq_pkg::TAPS*ceq_pkg::HISTORY_WIDTH-1:0] bank_data
);

  import ceq_pkg::*;

  // Fetch stage, read data arrives
  // The bank select is one-hot with one copy for each half of the word, so that
  // no select bit drives more than 24 gates. A first RE selects no bank.
  logic                 fetch_valid;
  logic [BANK_BITS-1:0] fetch_bank;
  logic [4:0]           fetch_position;
  logic [31:0]          fetch_data;
  logic [TAPS-1:0]      fetch_select_copy0;
  logic [TAPS-1:0]      fetch_select_copy1;

  // Add stage, new sum written
  logic                 add_valid;
  logic [BANK_BITS-1:0] add_bank;
  logic [4:0]           add_position;
  logic [31:0]          add_data;
  logic [SUM_BITS-1:0]  add_sum_i;
  logic [SUM_BITS-1:0]  add_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      fetch_valid <= ref_valid;
      add_valid <= fetch_valid;
    end
  end

  // Bank selects, with the reset so that a layout copy starts from its
  // source's state
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select_copy0 <= '0;
      fetch_select_copy1 <= '0;
    end else begin
      for (int b = 0; b < TAPS; b++) begin
        fetch_select_copy0[b] <= !ref_first && ref_bank == BANK_BITS'(b);
        fetch_select_copy1[b] <= !ref_first && ref_bank == BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= ref_bank;
    fetch_position <= ref_position;
    fetch_data <= ref_data;
    add_bank <= fetch_bank;
    add_position <= fetch_position;
    add_data <= fetch_data;
  end

  // Old sums, zero for the first RE of a position in a group
  logic [SUM_BITS-1:0] old_sum_i;
  logic [SUM_BITS-1:0] old_sum_q;

  always_comb begin
    old_sum_i = '0;
    old_sum_q = '0;
    for (int b = 0; b < TAPS; b++) begin
      old_sum_i = old_sum_i | (fetch_select_copy0[b] ? bank_data[b*HISTORY_WIDTH+SUM_BITS +: SUM_BITS] : '0);
      old_sum_q = old_sum_q | (fetch_select_copy1[b] ? bank_data[b*HISTORY_WIDTH +: SUM_BITS] : '0);
    end
  end

  always_ff @(posedge clk) begin
    add_sum_i <= old_sum_i;
    add_sum_q <= old_sum_q;
  end

  // History port, write stage first
  assign history_read = ref_valid && !ref_first;
  assign history_write = add_valid;
  assign history_bank = add_valid ? add_bank : ref_bank;
  assign history_address = 8'(HISTORY_SUM_BASE) + 8'(add_valid ? add_position : ref_position);
  assign history_write_data[47:24] = add_sum_i + {{8{add_data[31]}}, add_data[31:16]};
  assign history_write_data[23:0] = add_sum_q + {{8{add_data[15]}}, add_data[15:0]};

endmodule
