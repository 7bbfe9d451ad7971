// Register file of the ceq block, on clk_core. The AXI slave holds a request
// with its word address and data until we acknowledge it, and we perform the
// access in the first cycle that sees it, all of it in that one cycle. The
// weight rows, the staging register, both settings sets and the response sit
// on gated clocks that run only in the cycle that loads them.
module ceq_regfile
  import ceq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // request from the AXI slave
  input  logic                        axi_reset_n,
  input  logic                        request,
  input  logic                        request_write,
  input  logic [9:0]                  request_address,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic                        response_error,
  output logic [31:0]                 response_data,
  output logic [2:0]                  irq_status,
  output logic [2:0]                  irq_enable,

  // status and events of the core
  input  logic                        settings_load,
  input  logic                        marker_error,
  input  logic                        receiving,
  input  logic                        processing,
  input  logic                        transmission_done,
  output settings_t                   settings,

  // weight row for pass control
  input  logic [3:0]                  weight_row_index,
  output logic [TAPS*WEIGHT_BITS-1:0] weight_row,

  // memory test
  output logic                        test_start,
  output logic                        input_hold,
  input  logic                        test_busy,
  input  logic                        test_done,
  input  logic                        test_finishing,
  input  logic [TEST_MACROS-1:0]      test_macro_fail,
  input  logic                        test_failure_valid,
  input  logic [2:0]                  test_failure_macro,
  input  logic [3:0]                  test_failure_element,
  input  logic [9:0]                  test_failure_address
);

  localparam int ROW_BITS = TAPS * WEIGHT_BITS;

  // word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h003;
  localparam logic [9:0] NEXT_MODE_ADDRESS = 10'h004;
  localparam logic [9:0] NEXT_GROUPS_ADDRESS = 10'h005;
  localparam logic [9:0] ACTIVE_MODE_ADDRESS = 10'h006;
  localparam logic [9:0] ACTIVE_GROUPS_ADDRESS = 10'h007;
  localparam logic [9:0] MARKER_ERRORS_ADDRESS = 10'h008;
  localparam logic [9:0] MBIST_CONTROL_ADDRESS = 10'h009;
  localparam logic [9:0] MBIST_STATUS_ADDRESS = 10'h00A;
  localparam logic [9:0] MBIST_FAILURE_ADDRESS = 10'h00B;

  localparam logic [15:0] ID_CODE = 16'hCE01;
  localparam logic [7:0] ID_VERSION = 8'd2;

  // A reset row puts 1.0 on the tap of the group's own estimate.
  localparam logic [ROW_BITS-1:0] RESET_ROW = ROW_BITS'(1024) << ((TAPS - 2) * WEIGHT_BITS);

  // version and TAPS fields of ID, each bit on its own tie cells
  logic [15:0] id_straps;

  ceq_id_straps #(
    .WIDTH (16),
    .VALUE ({ID_VERSION, 8'(TAPS)})
  ) u_id_straps (
    .value (id_straps)
  );

  // AXI domain state
  logic axi_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_active <= 1'b0;
    end else begin
      axi_active <= axi_reset_n;
    end
  end

  // request handshake
  // The acknowledge falls one edge after the request does, well before the
  // slave can raise its next request, so each request is performed once. A
  // test start holds its acknowledge until the start is judged.
  logic perform;
  logic perform_write;
  logic start_request;
  logic start_pending;
  logic start_judged;

  assign perform = request && axi_active && !acknowledge && !start_pending;
  assign perform_write = perform && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request && axi_active && !start_request && (!start_pending || start_judged);
    end
  end

  // address decode
  logic idle;
  logic weight_access;
  logic register_access;
  logic next_mode_valid;
  logic weight_refused;
  logic next_mode_refused;
  logic next_groups_refused;
  logic access_error;

  assign idle = !receiving && !processing && !test_busy;
  assign weight_access = request_address[9:5] == 5'b00010 && request_address[4:1] != 4'hF;
  assign register_access = request_address <= MBIST_FAILURE_ADDRESS;

  always_comb begin
    next_mode_valid = request_data[10:8] <= 3'd5;
    if (request_data[0]) begin
      next_mode_valid = next_mode_valid && request_data[5:4] <= 2'd1;
      next_mode_valid = next_mode_valid && request_data[14:12] >= 3'd1;
      next_mode_valid = next_mode_valid && request_data[14:12] <= 3'd4;
    end else begin
      next_mode_valid = next_mode_valid && request_data[14:12] <= 3'd3;
    end
  end

  assign weight_refused = weight_access && !idle;
  assign next_mode_refused = request_address == NEXT_MODE_ADDRESS && (!next_mode_valid || test_busy);
  assign next_groups_refused = request_address == NEXT_GROUPS_ADDRESS && test_busy;
  assign access_error = !(register_access || weight_access) || (request_write && (weight_refused || next_mode_refused || next_groups_refused));

  // write strobes
  logic write_irq_status;
  logic write_irq_enable;
  logic write_next_mode;
  logic write_next_groups;
  logic write_marker_errors;
  logic weight_write;
  logic staging_load;

  assign write_irq_status = perform_write && request_address == IRQ_STATUS_ADDRESS;
  assign write_irq_enable = perform_write && request_address == IRQ_ENABLE_ADDRESS;
  assign write_next_mode = perform_write && request_address == NEXT_MODE_ADDRESS && !next_mode_refused;
  assign write_next_groups = perform_write && request_address == NEXT_GROUPS_ADDRESS && !next_groups_refused;
  assign write_marker_errors = perform_write && request_address == MARKER_ERRORS_ADDRESS;
  assign weight_write = perform_write && weight_access && idle;
  assign staging_load = weight_write && !request_address[0];

  // test start
  // The start is judged two cycles after the write, once an RE taken with it
  // has been decoded, and in_ready is held low from the write on.
  logic start_delay;
  logic start_idle;

  assign start_request = perform_write && request_address == MBIST_CONTROL_ADDRESS && request_data[0];
  assign start_judged = start_pending && start_delay;
  assign start_idle = !receiving && !processing && !test_busy;
  assign test_start = start_judged && start_idle;
  assign input_hold = start_request || (start_pending && !start_delay) || test_start || (test_busy && !test_finishing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_delay <= 1'b0;
    end else begin
      start_pending <= start_request || (start_pending && !start_delay);
      start_delay <= start_pending && !start_delay;
    end
  end

  // interrupt sources, an event wins over its clear
  logic [2:0] irq_clear;
  logic [15:0] marker_errors;

  assign irq_clear = write_irq_status ? request_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {test_finishing, marker_error, transmission_done};
      if (write_irq_enable) begin
        irq_enable <= request_data[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_errors <= '0;
    end else if (write_marker_errors) begin
      marker_errors <= {15'd0, marker_error};
    end else if (marker_error && marker_errors != 16'hFFFF) begin
      marker_errors <= marker_errors + 16'd1;
    end
  end

  // Every gate that feeds flops with a reset also opens in reset. A simulation
  // that starts with the reset already low sees no falling edge, and these
  // flops would otherwise never take their reset values.

  // next settings
  logic next_mode_clock;
  logic next_groups_clock;
  logic active_clock;
  logic [8:0] next_mode;
  logic [10:0] next_groups;

  ceq_clock_gate u_next_mode_gate (
    .clk       (clk),
    .enable    (write_next_mode || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_mode_clock)
  );

  ceq_clock_gate u_next_groups_gate (
    .clk       (clk),
    .enable    (write_next_groups || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_groups_clock)
  );

  always_ff @(posedge next_mode_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_mode <= '0;
    end else begin
      next_mode <= {request_data[0], request_data[5:4], request_data[10:8], request_data[14:12]};
    end
  end

  always_ff @(posedge next_groups_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_groups <= '0;
    end else begin
      next_groups <= request_data[10:0];
    end
  end

  // active settings, copied at a transmission's first RE
  ceq_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (settings_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      settings <= '0;
    end else begin
      settings <= {next_mode, next_groups};
    end
  end

  // staging register for taps 0 and 1
  logic staging_clock;
  logic [2*WEIGHT_BITS-1:0] staging;

  ceq_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= {request_data[16+:WEIGHT_BITS], request_data[0+:WEIGHT_BITS]};
    end
  end

  // weight table
  logic [ROW_BITS-1:0] written_row;
  logic [WEIGHT_ROWS-1:0][ROW_BITS-1:0] table_rows;

  always_comb begin
    written_row[2*WEIGHT_BITS-1:0] = staging;
    for (int tap = 2; tap < TAPS; tap++) begin
      written_row[tap*WEIGHT_BITS+:WEIGHT_BITS] = request_data[(tap-2)*16+:WEIGHT_BITS];
    end
  end

  for (genvar row = 0; row < WEIGHT_ROWS; row++) begin : g_row
    logic row_clock;
    logic [ROW_BITS-1:0] row_value;

    ceq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    ((weight_write && request_address[0] && request_address[4:1] == 4'(row)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_value <= RESET_ROW;
      end else begin
        row_value <= written_row;
      end
    end

    assign table_rows[row] = row_value;
  end

  // Pass control's row index and the AXI word address are decoded to one-hot
  // selects first. Their flops then drive only the decoders, not the select
  // inputs of a 48-bit multiplexer.
  logic [WEIGHT_ROWS-1:0] row_select;
  logic [2*WEIGHT_ROWS-1:0] word_select;

  always_comb begin
    for (int row = 0; row < WEIGHT_ROWS; row++) begin
      row_select[row] = weight_row_index == 4'(row);
    end
    for (int word = 0; word < 2 * WEIGHT_ROWS; word++) begin
      word_select[word] = weight_access && request_address[4:0] == 5'(word);
    end
  end

  // weight row for pass control
  always_comb begin
    weight_row = '0;
    for (int row = 0; row < WEIGHT_ROWS; row++) begin
      weight_row = weight_row | (table_rows[row] & {ROW_BITS{row_select[row]}});
    end
  end

  // weight word for the AXI read, taps 2 and 3 in the high word
  logic [4*WEIGHT_BITS-1:0] padded_row;
  logic [2*WEIGHT_BITS-1:0] weight_pair;

  always_comb begin
    weight_pair = '0;
    for (int row = 0; row < WEIGHT_ROWS; row++) begin
      padded_row = (4 * WEIGHT_BITS)'(table_rows[row]);
      weight_pair = weight_pair | (padded_row[0+:2*WEIGHT_BITS] & {2*WEIGHT_BITS{word_select[2*row]}});
      weight_pair = weight_pair | (padded_row[2*WEIGHT_BITS+:2*WEIGHT_BITS] & {2*WEIGHT_BITS{word_select[2*row+1]}});
    end
  end

  // read data
  logic [31:0] next_mode_word;
  logic [31:0] active_mode_word;
  logic [31:0] read_data;

  assign next_mode_word = {17'd0, next_mode[2:0], 1'b0, next_mode[5:3], 2'd0, next_mode[7:6], 3'd0, next_mode[8]};
  assign active_mode_word = {17'd0, settings.first_symbol, 1'b0, settings.ref_shift, 2'd0, settings.group_log2, 3'd0, settings.mode};

  always_comb begin
    case (request_address)
      ID_ADDRESS: read_data = {ID_CODE, id_straps};
      STATUS_ADDRESS: read_data = {28'd0, test_busy, processing, receiving, idle};
      IRQ_STATUS_ADDRESS: read_data = {29'd0, irq_status};
      IRQ_ENABLE_ADDRESS: read_data = {29'd0, irq_enable};
      NEXT_MODE_ADDRESS: read_data = next_mode_word;
      NEXT_GROUPS_ADDRESS: read_data = {21'd0, next_groups};
      ACTIVE_MODE_ADDRESS: read_data = active_mode_word;
      ACTIVE_GROUPS_ADDRESS: read_data = {21'd0, settings.groups_minus_1};
      MARKER_ERRORS_ADDRESS: read_data = {16'd0, marker_errors};
      MBIST_CONTROL_ADDRESS: read_data = '0;
      MBIST_STATUS_ADDRESS: read_data = {16'd0, test_macro_fail, 5'd0, test_macro_fail != '0, test_done, test_busy};
      MBIST_FAILURE_ADDRESS: read_data = {test_failure_valid, 4'd0, test_failure_macro, 4'd0, test_failure_element,
                                          6'd0, test_failure_address};
      default: read_data = {4'd0, weight_pair[WEIGHT_BITS+:WEIGHT_BITS], 4'd0, weight_pair[0+:WEIGHT_BITS]};
    endcase
  end

  // response, held with the acknowledge
  logic response_clock;

  ceq_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (perform || start_judged),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= start_judged ? !start_idle : access_error;
    response_data <= read_data;
  end

endmodule
