// West stream input. We register each RE as it is taken and decode it one cycle
// later against a position count of our own, so markers are only checked and
// never steer the count. Data REs go to the delay buffer of the group, reference
// REs to the RS accumulator, and a group's close is signalled once its last sum
// is in the bank. The first RE of every group waits until pass control is idle.
module ceq_stream_in (
  input  logic                          clk,
  input  logic                          rst_n,

  // west stream
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [47:0]                   in_data,

  // settings and status
  input  logic                          mode,
  input  logic [1:0]                    group_log2,
  input  logic [2:0]                    ref_shift,
  input  logic [2:0]                    first_symbol,
  input  logic [10:0]                   groups_minus_1,
  output logic                          settings_load,
  output logic                          receiving,
  output logic                          marker_error,

  // group ownership and hold
  input  logic [ceq_pkg::BANK_BITS-1:0] group_bank,
  input  logic                          group_buffer,
  input  logic                          processing_busy,
  input  logic                          hold,
  output logic                          closing,
  output logic                          group_close,
  output logic                          close_hop,
  output logic                          close_last,

  // delay-buffer write
  output logic                          store_valid,
  output logic                          store_buffer,
  output logic [9:0]                    store_address,
  output logic                          store_odd,
  output logic [31:0]                   store_data,

  // reference REs
  output logic                          ref_valid,
  output logic [ceq_pkg::BANK_BITS-1:0] ref_bank,
  output logic [4:0]                    ref_position,
  output logic                          ref_first,
  output logic [31:0]                   ref_data
);

  // Input registers
  logic        taken;
  logic [47:0] word;
  logic        accept;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // Settings decode
  logic [6:0] last_subcarrier;
  logic [9:0] pairs;
  logic [2:0] last_place;

  assign last_subcarrier = mode ? 7'd71 : 7'd11;
  assign pairs = mode ? 10'd36 : 10'd6;
  assign last_place = 3'((4'd1 << group_log2) - 4'd1);

  // Position of the RE in word, counted once it is decoded
  logic [6:0]  subcarrier;
  logic [2:0]  phase;
  logic [4:0]  position;
  logic [3:0]  symbol;
  logic [9:0]  row_base;
  logic [2:0]  place;
  logic [10:0] group;

  // Expected markers
  logic symbol_end;
  logic subframe_end;
  logic group_end;
  logic last_group;
  logic reference_symbol;
  logic [2:0] reference_phase;
  logic reference;
  logic data_element;
  logic malformed;

  assign symbol_end = subcarrier == last_subcarrier;
  assign subframe_end = symbol_end && symbol == 4'd13;
  assign group_end = subframe_end && place == last_place;
  assign last_group = group == groups_minus_1;

  always_comb begin
    if (mode) begin
      reference_symbol = symbol == 4'd0 || symbol == 4'd4 || symbol == 4'd7 || symbol == 4'd11;
      if (symbol == 4'd0 || symbol == 4'd7) begin
        reference_phase = ref_shift;
      end else begin
        reference_phase = ref_shift >= 3'd3 ? ref_shift - 3'd3 : ref_shift + 3'd3;
      end
    end else begin
      reference_symbol = symbol == 4'd5 || symbol == 4'd6 || symbol == 4'd12 || symbol == 4'd13;
      if (symbol == 4'd5 || symbol == 4'd12) begin
        reference_phase = ref_shift;
      end else begin
        reference_phase = ref_shift >= 3'd3 ? ref_shift - 3'd3 : ref_shift + 3'd3;
      end
    end
  end

  assign reference = reference_symbol && phase == reference_phase;
  assign data_element = !reference && symbol >= {1'b0, first_symbol};

  // Marker checks
  assign malformed = word[38:32] != subcarrier
                  || word[42:39] != symbol
                  || word[43] != reference
                  || word[44] != subframe_end
                  || word[45] != group_end
                  || word[47] != (group_end && last_group)
                  || (word[46] && !group_end);

  // Position count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subcarrier <= '0;
      phase <= '0;
      position <= '0;
      symbol <= '0;
      row_base <= '0;
      place <= '0;
      group <= '0;
    end else if (taken) begin
      if (symbol_end) begin
        subcarrier <= '0;
        phase <= '0;
        position <= '0;
        if (symbol == 4'd13) begin
          symbol <= '0;
          if (place == last_place) begin
            place <= '0;
            row_base <= '0;
            group <= last_group ? 11'd0 : group + 11'd1;
          end else begin
            place <= place + 3'd1;
            row_base <= row_base + pairs;
          end
        end else begin
          symbol <= symbol + 4'd1;
          row_base <= row_base + pairs;
        end
      end else begin
        subcarrier <= subcarrier + 7'd1;
        phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
        if (phase == 3'd2 || phase == 3'd5) begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // Closing RE at the port
  // The count still holds the RE in word while it is decoded, so we look one
  // subcarrier ahead in that cycle to see whether the offered RE closes a group.
  logic next_group_end;
  logic close_accept;

  assign next_group_end = symbol == 4'd13
                       && place == last_place
                       && subcarrier == (taken ? last_subcarrier - 7'd1 : last_subcarrier);
  assign close_accept = accept && next_group_end;
  assign settings_load = accept && !receiving;

  // Hold and transmission state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      closing <= 1'b0;
      receiving <= 1'b0;
    end else begin
      if (hold) begin
        in_ready <= 1'b0;
      end else if (in_ready) begin
        in_ready <= !close_accept;
      end else begin
        in_ready <= !closing && !processing_busy;
      end

      if (close_accept) begin
        closing <= 1'b1;
      end else if (group_close) begin
        closing <= 1'b0;
      end

      if (close_accept && last_group) begin
        receiving <= 1'b0;
      end else if (accept) begin
        receiving <= 1'b1;
      end
    end
  end

  // Delay-buffer and reference outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      ref_valid <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      store_valid <= taken && data_element;
      ref_valid <= taken && reference;
      marker_error <= taken && malformed;
    end
  end

  // The store and reference fields drive the delay buffers' and the
  // accumulator's wide selects, so the layout may copy them: they take the
  // reset so that a copy starts from its source's state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_buffer <= 1'b0;
      store_address <= '0;
      store_odd <= 1'b0;
      store_data <= '0;
      ref_bank <= '0;
      ref_position <= '0;
      ref_first <= 1'b0;
    end else begin
      store_buffer <= group_buffer;
      store_address <= row_base + 10'(subcarrier[6:1]);
      store_odd <= subcarrier[0];
      store_data <= word[31:0];
      ref_bank <= group_bank;
      ref_position <= position;
      ref_first <= place == 3'd0 && symbol < 4'd7;
    end
  end

  assign ref_data = store_data;

  // Group close
  // The close waits three cycles after the closing RE leaves decode, so that its
  // reference sum, if it has one, is written before the build can read the bank.
  logic [2:0] close_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= '0;
      group_close <= 1'b0;
      close_hop <= 1'b0;
      close_last <= 1'b0;
    end else begin
      close_delay <= {close_delay[1:0], taken && group_end};
      group_close <= close_delay[2];
      if (taken && group_end) begin
        close_hop <= word[46];
        close_last <= last_group;
      end
    end
  end

endmodule
