// Memory test controller. We run March C- over a solid and then a
// checkerboard background, and a mask element for each half of the delay
// buffers, one operation per cycle on every macro at once. The collars turn
// each broadcast operation into their macro's inputs and compare the words
// read, and we gather their mismatches into the fail bits and the record of
// the first failure.
module ceq_mbist
  import ceq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [TEST_MACROS-1:0] mismatch,
  output test_bus_t              bus,

  output logic                   busy,
  output logic                   done,
  output logic                   finishing,
  output logic [TEST_MACROS-1:0] macro_fail,
  output logic                   failure_valid,
  output logic [2:0]             failure_macro,
  output logic [3:0]             failure_element,
  output logic [9:0]             failure_address
);

  localparam logic [3:0] LAST_ELEMENT = 4'd13;
  localparam logic [9:0] LAST_ADDRESS = 10'(TEST_WORDS - 1);

  logic test_clk;

  ceq_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (start || busy || bus.active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // Sequence state
  logic       issuing;
  logic [3:0] element;
  logic [1:0] operation;
  logic [9:0] address;
  logic [2:0] drain;

  // Operation decode
  // Kinds 0 to 5 are the six March C- elements and kind 6 the mask element.
  logic [2:0] kind;
  logic [1:0] last_operation;
  logic       down;
  logic       next_down;
  logic       last_address;
  logic       write;
  logic       value_low;
  logic       value_high;
  logic       mask_low;
  logic       mask_high;
  logic [3:0] next_element;

  assign next_element = element + 4'd1;
  assign next_down = next_element == 4'd3 || next_element == 4'd4 || next_element == 4'd9 || next_element == 4'd10;

  always_comb begin
    if (element >= 4'd12) begin
      kind = 3'd6;
    end else if (element >= 4'd6) begin
      kind = 3'(element - 4'd6);
    end else begin
      kind = element[2:0];
    end

    case (kind)
      3'd0, 3'd5: last_operation = 2'd0;
      3'd6: last_operation = 2'd2;
      default: last_operation = 2'd1;
    endcase

    down = kind == 3'd3 || kind == 3'd4;
    last_address = down ? address == '0 : address == LAST_ADDRESS;

    write = 1'b0;
    value_low = 1'b0;
    mask_low = 1'b1;
    mask_high = 1'b1;
    case (kind)
      3'd0: write = 1'b1;
      3'd1, 3'd3: begin
        write = operation == 2'd1;
        value_low = operation == 2'd1;
      end
      3'd2, 3'd4: begin
        write = operation == 2'd1;
        value_low = operation == 2'd0;
      end
      3'd6: begin
        write = operation != 2'd2;
        value_low = operation == 2'd1;
        if (operation == 2'd1) begin
          mask_low = element == 4'd12;
          mask_high = element == 4'd13;
        end
      end
      default: ;
    endcase

    value_high = value_low;
    if (kind == 3'd6 && operation == 2'd2) begin
      value_low = element == 4'd12;
      value_high = element == 4'd13;
    end
  end

  // Sequence
  // The last read reaches its collar's compare five edges after it leaves
  // here, so the drain holds the test that long before it ends.
  assign finishing = busy && !issuing && drain == '0;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      operation <= '0;
      address <= '0;
      drain <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      issuing <= 1'b1;
      element <= '0;
      operation <= '0;
      address <= '0;
      drain <= '0;
    end else if (issuing) begin
      if (operation == last_operation) begin
        operation <= '0;
        if (last_address) begin
          if (element == LAST_ELEMENT) begin
            issuing <= 1'b0;
            drain <= 3'd4;
          end
          element <= next_element;
          address <= next_down ? LAST_ADDRESS : '0;
        end else begin
          address <= down ? address - 10'd1 : address + 10'd1;
        end
      end else begin
        operation <= operation + 2'd1;
      end
    end else if (drain != '0) begin
      drain <= drain - 3'd1;
    end else if (busy) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Broadcast, all zero outside the operations
  logic [3:0] bus_element;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus <= '0;
      bus_element <= '0;
    end else begin
      bus <= '0;
      bus_element <= '0;
      bus.active <= busy && !start;
      if (issuing && !start) begin
        bus.valid <= 1'b1;
        bus.write <= write;
        bus.address <= address;
        bus.value_low <= value_low;
        bus.value_high <= value_high;
        bus.mask_low <= mask_low;
        bus.mask_high <= mask_high;
        bus.mask_element <= kind == 3'd6;
        bus.checkerboard <= element >= 4'd6 && element < 4'd12;
        bus_element <= element;
      end
    end
  end

  // Element and address of each operation, kept until its compare
  logic [3:0][13:0] trace;

  always_ff @(posedge test_clk) begin
    trace <= {trace[2:0], bus_element, bus.address};
  end

  // Fail bits and the first failure
  logic [2:0] lowest;

  always_comb begin
    lowest = '0;
    for (int m = TEST_MACROS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        lowest = 3'(m);
      end
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_fail <= '0;
      failure_valid <= 1'b0;
      failure_macro <= '0;
      failure_element <= '0;
      failure_address <= '0;
    end else if (start) begin
      macro_fail <= '0;
      failure_valid <= 1'b0;
      failure_macro <= '0;
      failure_element <= '0;
      failure_address <= '0;
    end else if (busy) begin
      macro_fail <= macro_fail | mismatch;
      if (!failure_valid && mismatch != '0) begin
        failure_valid <= 1'b1;
        failure_macro <= lowest;
        failure_element <= trace[3][13:10];
        failure_address <= trace[3][9:0];
      end
    end
  end

endmodule
