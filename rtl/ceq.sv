// Top of the ceq block
module ceq
  import ceq_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  // west stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,

  // east stream
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched in the netlist, so the RTL leaves the scan
  // outputs low and the scan inputs open.
  assign scan_out = '0;

  // resets
  // Each side of the AXI crossing samples the other domain's reset as data,
  // so these nets also reach flop inputs.
  logic core_reset_early_n;
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic axi_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  ceq_reset_sync #(.STAGES(2)) u_reset_sync_core (
    .clk          (clk_core),
    .reset_n      (rst_core_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_early_n)
  );

  // The AXI slave sees the early core reset, and the core flops enter and
  // leave reset four edges after it, so no access is taken into a core that
  // is already in reset.
  ceq_reset_sync #(.STAGES(4)) u_reset_delay_core (
    .clk          (clk_core),
    .reset_n      (core_reset_early_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  ceq_reset_sync #(.STAGES(2)) u_reset_sync_axi (
    .clk          (clk_axi),
    .reset_n      (rst_axi_n),
    .test_mode    (test_mode),
    .sync_reset_n (axi_reset_n)
  );

  // settings and status
  settings_t settings;
  logic settings_load;
  logic receiving;
  logic marker_error;
  logic processing_busy;
  logic processing;
  logic transmission_done;
  logic [3:0] weight_row_index;
  logic [TAPS*WEIGHT_BITS-1:0] weight_row;

  // group events
  logic [BANK_BITS-1:0] group_bank;
  logic group_buffer;
  logic closing;
  logic group_close;
  logic close_hop;
  logic close_last;

  // delay-buffer write
  logic store_valid;
  logic store_buffer;
  logic [9:0] store_address;
  logic store_odd;
  logic [31:0] store_data;

  // reference REs
  logic ref_valid;
  logic [BANK_BITS-1:0] ref_bank;
  logic [4:0] ref_position;
  logic ref_first;
  logic [31:0] ref_data;

  // history ports
  logic [BANK_BITS-1:0] accumulator_bank;
  logic accumulator_read;
  logic accumulator_write;
  logic [7:0] accumulator_address;
  logic [HISTORY_WIDTH-1:0] accumulator_write_data;
  logic [BANK_BITS-1:0] builder_bank;
  logic builder_read;
  logic builder_write;
  logic [7:0] builder_address;
  logic [HISTORY_WIDTH-1:0] builder_write_data;
  logic [TAPS*HISTORY_WIDTH-1:0] bank_data;
  logic [TAPS*32-1:0] bank_estimate;

  // build
  logic build_start;
  logic [BANK_BITS-1:0] build_bank;
  logic build_done;

  // pass issue
  logic issue_valid;
  logic issue_buffer;
  logic [9:0] issue_address;
  logic issue_odd;
  logic [6:0] issue_subcarrier;
  logic [TAPS-1:0] issue_read;
  logic [9:0] issue_index;
  logic issue_clear;
  logic issue_stream;
  logic issue_last;
  logic [TAPS*WEIGHT_BITS-1:0] bank_weight;

  // pass datapath
  logic [31:0] y_data;
  logic valid_e2;
  logic signed [15:0] h_i_copy0;
  logic signed [15:0] h_i_copy1;
  logic signed [15:0] h_i_copy2;
  logic               h_i_copy3;
  logic signed [15:0] h_q_copy0;
  logic signed [15:0] h_q_copy1;
  logic signed [15:0] h_q_copy2;
  logic               h_q_copy3;
  logic [21:0] numerator_i;
  logic [21:0] numerator_q;
  logic [19:0] denominator;
  logic result_valid;
  logic result_last;
  logic [63:0] result_data;

  // AXI to register file
  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_data;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;

  // memory test
  test_bus_t test_bus;
  logic test_start;
  logic input_hold;
  logic test_busy;
  logic test_done;
  logic test_finishing;
  logic [TEST_MACROS-1:0] test_mismatch;
  logic [TEST_MACROS-1:0] test_macro_fail;
  logic test_failure_valid;
  logic [2:0] test_failure_macro;
  logic [3:0] test_failure_element;
  logic [9:0] test_failure_address;

  // input side
  ceq_stream_in u_stream_in (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .mode            (settings.mode),
    .group_log2      (settings.group_log2),
    .ref_shift       (settings.ref_shift),
    .first_symbol    (settings.first_symbol),
    .groups_minus_1  (settings.groups_minus_1),
    .settings_load   (settings_load),
    .receiving       (receiving),
    .marker_error    (marker_error),
    .group_bank      (group_bank),
    .group_buffer    (group_buffer),
    .processing_busy (processing_busy),
    .hold            (input_hold),
    .closing         (closing),
    .group_close     (group_close),
    .close_hop       (close_hop),
    .close_last      (close_last),
    .store_valid     (store_valid),
    .store_buffer    (store_buffer),
    .store_address   (store_address),
    .store_odd       (store_odd),
    .store_data      (store_data),
    .ref_valid       (ref_valid),
    .ref_bank        (ref_bank),
    .ref_position    (ref_position),
    .ref_first       (ref_first),
    .ref_data        (ref_data)
  );

  ceq_rs_accumulator u_rs_accumulator (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .ref_valid          (ref_valid),
    .ref_bank           (ref_bank),
    .ref_position       (ref_position),
    .ref_first          (ref_first),
    .ref_data           (ref_data),
    .history_bank       (accumulator_bank),
    .history_read       (accumulator_read),
    .history_write      (accumulator_write),
    .history_address    (accumulator_address),
    .history_write_data (accumulator_write_data),
    .bank_data          (bank_data)
  );

  ceq_estimate_builder u_estimate_builder (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .mode               (settings.mode),
    .group_log2         (settings.group_log2),
    .ref_shift          (settings.ref_shift),
    .build_start        (build_start),
    .build_bank         (build_bank),
    .build_done         (build_done),
    .history_bank       (builder_bank),
    .history_read       (builder_read),
    .history_write      (builder_write),
    .history_address    (builder_address),
    .history_write_data (builder_write_data),
    .bank_data          (bank_data)
  );

  // memories
  ceq_history u_history (
    .clk                    (clk_core),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .accumulator_bank       (accumulator_bank),
    .accumulator_read       (accumulator_read),
    .accumulator_write      (accumulator_write),
    .accumulator_address    (accumulator_address),
    .accumulator_write_data (accumulator_write_data),
    .builder_bank           (builder_bank),
    .builder_read           (builder_read),
    .builder_write          (builder_write),
    .builder_address        (builder_address),
    .builder_write_data     (builder_write_data),
    .issue_valid            (issue_valid),
    .issue_subcarrier       (issue_subcarrier),
    .issue_read             (issue_read),
    .bank_data              (bank_data),
    .bank_estimate          (bank_estimate),
    .test_bus               (test_bus),
    .test_mismatch          (test_mismatch[3:0])
  );

  ceq_delay_buffer u_delay_buffer (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .store_valid   (store_valid),
    .store_buffer  (store_buffer),
    .store_address (store_address),
    .store_odd     (store_odd),
    .store_data    (store_data),
    .issue_valid   (issue_valid),
    .issue_buffer  (issue_buffer),
    .issue_address (issue_address),
    .issue_odd     (issue_odd),
    .y_data        (y_data),
    .test_bus      (test_bus),
    .test_mismatch (test_mismatch[5:4])
  );

  // pass scheduling
  ceq_pass_control u_pass_control (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .mode             (settings.mode),
    .group_log2       (settings.group_log2),
    .ref_shift        (settings.ref_shift),
    .first_symbol     (settings.first_symbol),
    .group_close      (group_close),
    .close_hop        (close_hop),
    .close_last       (close_last),
    .closing          (closing),
    .group_bank       (group_bank),
    .group_buffer     (group_buffer),
    .processing_busy  (processing_busy),
    .processing       (processing),
    .build_start      (build_start),
    .build_bank       (build_bank),
    .build_done       (build_done),
    .weight_row_index (weight_row_index),
    .weight_row       (weight_row),
    .issue_valid      (issue_valid),
    .issue_buffer     (issue_buffer),
    .issue_address    (issue_address),
    .issue_odd        (issue_odd),
    .issue_subcarrier (issue_subcarrier),
    .issue_read       (issue_read),
    .issue_index      (issue_index),
    .issue_clear      (issue_clear),
    .issue_stream     (issue_stream),
    .issue_last       (issue_last),
    .bank_weight      (bank_weight)
  );

  // pass datapath
  ceq_time_interpolator u_time_interpolator (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .bank_estimate (bank_estimate),
    .bank_weight   (bank_weight),
    .valid_e2      (valid_e2),
    .h_i_copy0     (h_i_copy0),
    .h_i_copy1     (h_i_copy1),
    .h_i_copy2     (h_i_copy2),
    .h_i_copy3     (h_i_copy3),
    .h_q_copy0     (h_q_copy0),
    .h_q_copy1     (h_q_copy1),
    .h_q_copy2     (h_q_copy2),
    .h_q_copy3     (h_q_copy3)
  );

  ceq_equalizer u_equalizer (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .valid_e2    (valid_e2),
    .y_data      (y_data),
    .h_i_copy0   (h_i_copy0),
    .h_i_copy1   (h_i_copy1),
    .h_i_copy2   (h_i_copy2),
    .h_i_copy3   (h_i_copy3),
    .h_q_copy0   (h_q_copy0),
    .h_q_copy1   (h_q_copy1),
    .h_q_copy2   (h_q_copy2),
    .h_q_copy3   (h_q_copy3),
    .numerator_i (numerator_i),
    .numerator_q (numerator_q),
    .denominator (denominator)
  );

  ceq_combiner u_combiner (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .issue_valid  (issue_valid),
    .issue_index  (issue_index),
    .issue_clear  (issue_clear),
    .issue_stream (issue_stream),
    .issue_last   (issue_last),
    .numerator_i  (numerator_i),
    .numerator_q  (numerator_q),
    .denominator  (denominator),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .test_bus     (test_bus),
    .test_mismatch (test_mismatch[7:6])
  );

  ceq_stream_out u_stream_out (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_data       (result_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_data          (out_data),
    .transmission_done (transmission_done)
  );

  // registers
  ceq_regfile u_regfile (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .axi_reset_n       (axi_reset_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data),
    .irq_status        (irq_status),
    .irq_enable        (irq_enable),
    .settings_load     (settings_load),
    .marker_error      (marker_error),
    .receiving         (receiving),
    .processing        (processing),
    .transmission_done (transmission_done),
    .settings          (settings),
    .weight_row_index  (weight_row_index),
    .weight_row        (weight_row),
    .test_start           (test_start),
    .input_hold           (input_hold),
    .test_busy            (test_busy),
    .test_done            (test_done),
    .test_finishing       (test_finishing),
    .test_macro_fail      (test_macro_fail),
    .test_failure_valid   (test_failure_valid),
    .test_failure_macro   (test_failure_macro),
    .test_failure_element (test_failure_element),
    .test_failure_address (test_failure_address)
  );

  // memory test
  ceq_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start           (test_start),
    .mismatch        (test_mismatch),
    .bus             (test_bus),
    .busy            (test_busy),
    .done            (test_done),
    .finishing       (test_finishing),
    .macro_fail      (test_macro_fail),
    .failure_valid   (test_failure_valid),
    .failure_macro   (test_failure_macro),
    .failure_element (test_failure_element),
    .failure_address (test_failure_address)
  );

  ceq_axi_slave u_axi_slave (
    .clk                (clk_axi),
    .rst_n              (axi_reset_n),
    .scan_en            (scan_en),
    .core_reset_early_n (core_reset_early_n),
    .core_reset_n       (core_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_data      (response_data),
    .irq_status         (irq_status),
    .irq_enable         (irq_enable)
  );

endmodule
