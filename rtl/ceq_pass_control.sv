// Pass control. We count groups to give each one its history bank and delay
// buffer, and at every close we queue the build and the passes that the close
// makes ready, in that order. A pass walks the data REs of its group subframe by
// subframe, one per cycle, with two empty cycles before each subframe in which
// the weight row is read, merged over the valid taps and turned to bank order.
module ceq_pass_control (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          mode,
  input  logic [1:0]                                    group_log2,
  input  logic [2:0]                                    ref_shift,
  input  logic [2:0]                                    first_symbol,

  // group events from the stream input
  input  logic                                          group_close,
  input  logic                                          close_hop,
  input  logic                                          close_last,
  input  logic                                          closing,
  output logic [ceq_pkg::BANK_BITS-1:0]                 group_bank,
  output logic                                          group_buffer,
  output logic                                          processing_busy,
  output logic                                          processing,

  // estimate builder
  output logic                                          build_start,
  output logic [ceq_pkg::BANK_BITS-1:0]                 build_bank,
  input  logic                                          build_done,

  // weight table row
  output logic [3:0]                                    weight_row_index,
  input  logic [ceq_pkg::TAPS*ceq_pkg::WEIGHT_BITS-1:0] weight_row,

  // pass issue, sampled at E0
  output logic                                          issue_valid,
  output logic                                          issue_buffer,
  output logic [9:0]                                    issue_address,
  output logic                                          issue_odd,
  output logic [6:0]                                    issue_subcarrier,
  output logic [ceq_pkg::TAPS-1:0]                      issue_read,
  output logic [9:0]                                    issue_index,
  output logic                                          issue_clear,
  output logic                                          issue_stream,
  output logic                                          issue_last,
  output logic [ceq_pkg::TAPS*ceq_pkg::WEIGHT_BITS-1:0] bank_weight
);

  import ceq_pkg::*;

  // Older taps of a pass that can be valid, and the cycles until its last RE is out
  localparam int OLDER_BITS = $clog2(TAPS - 1);
  localparam logic [OLDER_BITS-1:0] OLDER_MAX = OLDER_BITS'(TAPS - 2);
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  function automatic logic [BANK_BITS-1:0] next_bank(input logic [BANK_BITS-1:0] bank);
    next_bank = bank == BANK_BITS'(TAPS - 1) ? '0 : bank + 1'b1;
  endfunction

  function automatic logic [BANK_BITS-1:0] previous_bank(input logic [BANK_BITS-1:0] bank);
    previous_bank = bank == '0 ? BANK_BITS'(TAPS - 1) : bank - 1'b1;
  endfunction

  // Settings decode
  logic [6:0] last_subcarrier;
  logic [9:0] pairs;
  logic [2:0] last_place;
  logic [9:0] first_offset;
  logic [9:0] last_index;

  assign last_subcarrier = mode ? 7'd71 : 7'd11;
  assign pairs = mode ? 10'd36 : 10'd6;
  assign last_place = 3'((4'd1 << group_log2) - 4'd1);
  assign first_offset = mode ? 10'(first_symbol) * 10'd36 : 10'(first_symbol) * 10'd6;

  // Data REs per subframe, less one. With a valid set the data symbols hold 36
  // reference REs in LTE-M (symbols 4, 7 and 11) and 8 in NB-IoT (symbols 5, 6,
  // 12 and 13).
  always_comb begin
    if (mode) begin
      last_index = 10'd72 * (10'd14 - 10'(first_symbol)) - 10'd37;
    end else begin
      last_index = 10'd12 * (10'd14 - 10'(first_symbol)) - 10'd9;
    end
  end

  // Group ownership and segment tracking
  logic                  group_first;
  logic                  segment_start;
  logic                  last_first;
  logic [OLDER_BITS-1:0] last_older;
  logic [OLDER_BITS-1:0] close_older;

  assign close_older = segment_start ? '0 : (last_older == OLDER_MAX ? OLDER_MAX : last_older + 1'b1);

  // Queue of one close: the previous group's pass, then the closed group's own
  logic                  previous_pending;
  logic                  own_pending;
  logic [BANK_BITS-1:0]  queue_bank;
  logic                  queue_buffer;
  logic [OLDER_BITS-1:0] previous_older;
  logic                  previous_first;
  logic [OLDER_BITS-1:0] own_older;
  logic                  own_first;
  logic                  own_last;
  logic                  build_running;

  // Walk state
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ROW,
    WALK_MERGE,
    WALK_ISSUE
  } walk_t;

  walk_t      walk;
  logic [2:0] place;
  logic [2:0] drain;
  logic       walk_start;
  logic       pass_end;
  logic       next_pass;
  logic       load_pass;

  assign walk_start = walk == WALK_IDLE && !build_running && (previous_pending || own_pending);
  assign pass_end = walk == WALK_ISSUE && issue_last && place == last_place;
  assign next_pass = pass_end && (previous_pending || own_pending);
  assign load_pass = walk_start || next_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_bank <= '0;
      group_buffer <= 1'b0;
      group_first <= 1'b1;
      segment_start <= 1'b1;
      last_first <= 1'b0;
      last_older <= '0;
      previous_pending <= 1'b0;
      own_pending <= 1'b0;
      queue_bank <= '0;
      queue_buffer <= 1'b0;
      previous_older <= '0;
      previous_first <= 1'b0;
      own_older <= '0;
      own_first <= 1'b0;
      own_last <= 1'b0;
      build_start <= 1'b0;
      build_bank <= '0;
      build_running <= 1'b0;
      drain <= '0;
    end else begin
      build_start <= group_close;

      if (group_close) begin
        group_bank <= next_bank(group_bank);
        group_buffer <= !group_buffer;
        group_first <= close_last;
        segment_start <= close_hop || close_last;
        last_first <= group_first;
        last_older <= close_older;
        previous_pending <= !segment_start;
        own_pending <= close_hop || close_last;
        queue_bank <= group_bank;
        queue_buffer <= group_buffer;
        previous_older <= last_older;
        previous_first <= last_first;
        own_older <= close_older;
        own_first <= group_first;
        own_last <= close_last;
        build_bank <= group_bank;
        build_running <= 1'b1;
      end else begin
        if (build_done) begin
          build_running <= 1'b0;
        end
        if (load_pass) begin
          if (previous_pending) begin
            previous_pending <= 1'b0;
          end else begin
            own_pending <= 1'b0;
          end
        end
      end

      if (pass_end && !next_pass) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // A pass stays busy until its last RE has reached the output register
  assign processing_busy = build_running || previous_pending || own_pending || walk != WALK_IDLE || drain != '0;
  assign processing = processing_busy || closing;

  // Walk registers run only during a pass
  logic walk_clk;

  ceq_clock_gate walk_gate (
    .clk       (clk),
    .enable    (walk_start || walk != WALK_IDLE),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  // Pass descriptor
  // Whether the next group is a valid tap is kept twice, one copy for the weight
  // sums and one for the selects, so that neither drives more than 24 loads.
  logic [BANK_BITS-1:0]  pass_bank;
  logic [OLDER_BITS-1:0] pass_older;
  logic                  pass_newer_copy0;
  logic                  pass_newer_copy1;
  logic                  pass_first;
  logic                  pass_last;

  // Position of the RE in the issue registers
  logic [3:0] symbol;
  logic [2:0] phase;
  logic [9:0] row_base;

  function automatic logic reference_symbol(input logic [3:0] number);
    if (mode) begin
      reference_symbol = number == 4'd0 || number == 4'd4 || number == 4'd7 || number == 4'd11;
    end else begin
      reference_symbol = number == 4'd5 || number == 4'd6 || number == 4'd12 || number == 4'd13;
    end
  endfunction

  function automatic logic [2:0] reference_phase(input logic [3:0] number);
    logic first_kind;
    first_kind = mode ? (number == 4'd0 || number == 4'd7) : (number == 4'd5 || number == 4'd12);
    if (first_kind) begin
      reference_phase = ref_shift;
    end else begin
      reference_phase = ref_shift >= 3'd3 ? ref_shift - 3'd3 : ref_shift + 3'd3;
    end
  endfunction

  // Reference REs to skip in the current symbol and at the start of the next
  logic [3:0] start_symbol;
  logic       skip_next;
  logic       skip_first;
  logic [2:0] phase_next;
  logic [6:0] step_subcarrier;
  logic [2:0] step_phase;
  logic       symbol_done;

  assign start_symbol = walk == WALK_ISSUE ? symbol + 4'd1 : {1'b0, first_symbol};
  assign phase_next = phase == 3'd5 ? 3'd0 : phase + 3'd1;
  assign skip_next = reference_symbol(symbol) && phase_next == reference_phase(symbol);
  assign skip_first = reference_symbol(start_symbol) && reference_phase(start_symbol) == 3'd0;
  assign step_subcarrier = issue_subcarrier + (skip_next ? 7'd2 : 7'd1);
  assign step_phase = skip_next ? (phase_next == 3'd5 ? 3'd0 : phase_next + 3'd1) : phase_next;
  assign symbol_done = step_subcarrier > last_subcarrier;

  // Weight merging
  // Weights of invalid taps move to the nearest valid tap in time. The valid
  // taps are a run from the oldest to tap TAPS - 2, or TAPS - 1 when the next
  // group is in the segment, so only two sums can be needed.
  logic [WEIGHT_BITS-1:0]      row [TAPS];
  logic [BANK_BITS:0]          oldest;
  logic [TAPS-1:0]             tap_valid;
  logic signed [13:0]          low_sum;
  logic signed [13:0]          high_sum;
  logic [WEIGHT_BITS-1:0]      merged [TAPS];
  logic [TAPS*WEIGHT_BITS-1:0] merged_banks;
  logic [TAPS-1:0]             read_banks;

  function automatic logic [WEIGHT_BITS-1:0] saturate(input logic signed [13:0] sum);
    if (sum > 14'sd2047) begin
      saturate = 12'h7FF;
    end else if (sum < -14'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = sum[11:0];
    end
  endfunction

  assign oldest = (BANK_BITS + 1)'(TAPS - 2) - (BANK_BITS + 1)'(pass_older);

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_valid[k] = k >= int'(oldest) && (k <= TAPS - 2 || pass_newer_copy0);
    end

    low_sum = '0;
    for (int k = 0; k < TAPS - 1; k++) begin
      if (k <= int'(oldest)) begin
        low_sum = low_sum + 14'(signed'(row[k]));
      end
    end
    if (int'(oldest) == TAPS - 2 && !pass_newer_copy1) begin
      low_sum = low_sum + 14'(signed'(row[TAPS-1]));
    end

    high_sum = 14'(signed'(row[TAPS-2]));
    if (!pass_newer_copy1) begin
      high_sum = high_sum + 14'(signed'(row[TAPS-1]));
    end

    for (int k = 0; k < TAPS - 1; k++) begin
      if (k < int'(oldest)) begin
        merged[k] = '0;
      end else if (k == int'(oldest)) begin
        merged[k] = saturate(low_sum);
      end else if (k == TAPS - 2) begin
        merged[k] = saturate(high_sum);
      end else begin
        merged[k] = row[k];
      end
    end
    merged[TAPS-1] = pass_newer_copy0 ? row[TAPS-1] : '0;
  end

  // Taps to banks
  // Tap k of the pass of group n is group n - TAPS + 2 + k, held in bank
  // (bank of n + k + 2) mod TAPS, so bank b holds tap (b - bank of n - 2) mod TAPS.
  function automatic int bank_tap(input logic [BANK_BITS-1:0] group_bank_of_pass, input int bank);
    bank_tap = (bank + 2 * TAPS - 2 - int'(group_bank_of_pass)) % TAPS;
  endfunction

  always_comb begin
    for (int b = 0; b < TAPS; b++) begin
      merged_banks[b*WEIGHT_BITS +: WEIGHT_BITS] = merged[bank_tap(pass_bank, b)];
      read_banks[b] = tap_valid[bank_tap(pass_bank, b)];
    end
  end

  // Walk
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      issue_valid <= 1'b0;
      place <= '0;
      weight_row_index <= '0;
    end else begin
      case (walk)
        WALK_IDLE: begin
          if (walk_start) begin
            walk <= WALK_ROW;
            place <= '0;
            weight_row_index <= {1'b0, last_place};
          end
        end

        WALK_ROW: begin
          walk <= WALK_MERGE;
        end

        WALK_MERGE: begin
          walk <= WALK_ISSUE;
          issue_valid <= 1'b1;
        end

        WALK_ISSUE: begin
          if (issue_last) begin
            issue_valid <= 1'b0;
            if (place != last_place) begin
              walk <= WALK_ROW;
              place <= place + 3'd1;
              weight_row_index <= {1'b0, last_place} + {1'b0, place} + 4'd1;
            end else if (next_pass) begin
              walk <= WALK_ROW;
              place <= '0;
              weight_row_index <= {1'b0, last_place};
            end else begin
              walk <= WALK_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Pass descriptor, loaded as a pass starts
  // The descriptor, weight, select and advance registers take the core reset,
  // so that a copy that the layout makes of one of them starts from its
  // source's state.
  (* keep *)
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_newer_copy0 <= 1'b0;
      pass_newer_copy1 <= 1'b0;
    end else if (load_pass) begin
      pass_newer_copy0 <= previous_pending;
      pass_newer_copy1 <= previous_pending;
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_bank <= '0;
      issue_buffer <= 1'b0;
      pass_older <= '0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
    end else if (load_pass) begin
      if (previous_pending) begin
        pass_bank <= previous_bank(queue_bank);
        issue_buffer <= !queue_buffer;
        pass_older <= previous_older;
        pass_first <= previous_first;
        pass_last <= 1'b0;
      end else begin
        pass_bank <= queue_bank;
        issue_buffer <= queue_buffer;
        pass_older <= own_older;
        pass_first <= own_first;
        pass_last <= own_last;
      end
    end
  end

  // Row, weights and position
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base <= '0;
      for (int k = 0; k < TAPS; k++) begin
        row[k] <= '0;
      end
      bank_weight <= '0;
      issue_read <= '0;
      issue_clear <= 1'b0;
      issue_stream <= 1'b0;
      symbol <= '0;
      issue_subcarrier <= '0;
      issue_odd <= 1'b0;
      phase <= '0;
      issue_address <= '0;
      issue_index <= '0;
      issue_last <= 1'b0;
    end else begin
      case (walk)
        WALK_IDLE: begin
          row_base <= first_offset;
        end

        WALK_ROW: begin
          for (int k = 0; k < TAPS; k++) begin
            row[k] <= weight_row[k*WEIGHT_BITS +: WEIGHT_BITS];
          end
        end

        WALK_MERGE: begin
          bank_weight <= merged_banks;
          issue_read <= read_banks;
          issue_clear <= pass_first && place == 3'd0;
          issue_stream <= pass_last && place == last_place;
          symbol <= start_symbol;
          issue_subcarrier <= {6'd0, skip_first};
          issue_odd <= skip_first;
          phase <= {2'd0, skip_first};
          issue_address <= row_base;
          issue_index <= '0;
          issue_last <= 1'b0;
        end

        WALK_ISSUE: begin
          issue_index <= issue_index + 10'd1;
          issue_last <= issue_index + 10'd1 == last_index;
          if (issue_last) begin
            row_base <= place == last_place ? first_offset : row_base + pairs + first_offset;
          end else if (symbol_done) begin
            symbol <= start_symbol;
            issue_subcarrier <= {6'd0, skip_first};
            issue_odd <= skip_first;
            phase <= {2'd0, skip_first};
            row_base <= row_base + pairs;
            issue_address <= row_base + pairs;
          end else begin
            issue_subcarrier <= step_subcarrier;
            issue_odd <= step_subcarrier[0];
            phase <= step_phase;
            issue_address <= row_base + 10'(step_subcarrier[6:1]);
          end
        end
      endcase
    end
  end

endmodule
