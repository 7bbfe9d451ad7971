// Self-checking top-level testbench of ceq
`timescale 1ns / 1ps

// The memory-test runs build this bench again under a top of their own
`ifndef CEQ_BENCH_TOP
`define CEQ_BENCH_TOP ceq_tb
`endif

module `CEQ_BENCH_TOP;

  // Stimulus operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_RE = 4'd1;
  localparam logic [3:0] OP_GAP = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_WAIT_OUT = 4'd5;
  localparam logic [3:0] OP_WAIT_IDLE = 4'd6;
  localparam logic [3:0] OP_IRQ = 4'd7;
  localparam logic [3:0] OP_VERSION = 4'd8;
  localparam logic [3:0] OP_MEET = 4'd9;

  // Registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00C;
  localparam logic [11:0] NEXT_MODE_ADDRESS = 12'h010;
  localparam logic [11:0] NEXT_GROUPS_ADDRESS = 12'h014;
  localparam logic [11:0] MBIST_CONTROL_ADDRESS = 12'h024;
  localparam logic [11:0] MBIST_STATUS_ADDRESS = 12'h028;
  localparam logic [11:0] MBIST_FAILURE_ADDRESS = 12'h02C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h100;
  localparam int WEIGHT_ROWS = 15;
  localparam logic [15:0] ID_CODE = 16'hCE01;
  localparam logic [31:0] ID_MASK = 32'hFFFF_FF00;
  localparam int ID_VERSION = 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Limits of the specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int READY_CYCLES = 10;
  localparam int BURST_START_CYCLES = 4000;
  localparam int MARKER_CYCLES = 8;
  localparam int TEST_CYCLES = 26629;
  localparam int IRQ_CYCLES = 4;

  // in_ready reads low from the cycle after the register file takes a start
  // until the cycle after the edge that ends the test, and for two cycles
  // when the start is refused
  localparam int TEST_READY_LOW = TEST_CYCLES + 2;
  localparam int REFUSED_READY_LOW = 2;
  localparam int TEST_TIMEOUT = TEST_CYCLES + 4000;

  // Bench time-outs in clk_core cycles. An RE may wait for a whole memory test.
  localparam int RE_TIMEOUT = 40000;
  localparam int AXI_TIMEOUT = 4000;
  localparam int OUTPUT_TIMEOUT = 10000;
  localparam int IDLE_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 4200;
  localparam int MAX_ERRORS = 20;

  // A MARKER_ERRORS write meeting two malformed REs leaves one of these counts
  localparam int MEET_COUNTS = 3;

  // Reset runs
  localparam int MID_TRAFFIC_RESETS = 10;
  localparam int AXI_RESETS = 9;

  // Owners of the AXI master
  localparam int PLAYER = 1;
  localparam int BENCH = 2;

  // The recovery transmission after a core reset runs on the reset settings
  // and weights. Its reference REs are all 16384 + 0j, so H is exactly 16384
  // and each output RE returns the data RE over a denominator of 16384.
  localparam logic [15:0] PROBE_REFERENCE = 16'd16384;
  localparam logic [19:0] PROBE_DENOMINATOR = 20'd16384;
  localparam int PROBE_OUTPUTS = 160;

  typedef struct packed {
    int stimulus_first;
    int stimulus_count;
    int expected_first;
    int expected_count;
  } case_t;

  // Run options
  real period_ns = 10.0;
  string test_name = "case";
  string case_name = "";
  int unsigned seed = 1;
  int unsigned jitter = 0;
  int unsigned watchdog_cycles = 0;
  int unsigned version = 1;
  int unsigned id_version = ID_VERSION;
  logic [31:0] id_value = '0;
  bit options_ready = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  realtime last_axi_edge = 0.0;

  // Ports
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [47:0] in_data = '0;
  logic out_valid;
  logic out_last;
  logic [63:0] out_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Bench side of the inputs. Tasks set these at a rising edge and the ports
  // take them at the next falling edge of clk_core, because a nonblocking
  // assignment inside a task runs as a blocking one in this simulator.
  logic in_valid_next = 1'b0;
  logic [47:0] in_data_next = '0;
  logic s_axi_awvalid_next = 1'b0;
  logic [11:0] s_axi_awaddr_next = '0;
  logic [2:0] s_axi_awprot_next = '0;
  logic s_axi_wvalid_next = 1'b0;
  logic [31:0] s_axi_wdata_next = '0;
  logic [3:0] s_axi_wstrb_next = '0;
  logic s_axi_bready_next = 1'b0;
  logic s_axi_arvalid_next = 1'b0;
  logic [11:0] s_axi_araddr_next = '0;
  logic [2:0] s_axi_arprot_next = '0;
  logic s_axi_rready_next = 1'b0;

  always @(negedge clk_core) begin
    in_valid = in_valid_next;
    in_data = in_data_next;
    s_axi_awvalid = s_axi_awvalid_next;
    s_axi_awaddr = s_axi_awaddr_next;
    s_axi_awprot = s_axi_awprot_next;
    s_axi_wvalid = s_axi_wvalid_next;
    s_axi_wdata = s_axi_wdata_next;
    s_axi_wstrb = s_axi_wstrb_next;
    s_axi_bready = s_axi_bready_next;
    s_axi_arvalid = s_axi_arvalid_next;
    s_axi_araddr = s_axi_araddr_next;
    s_axi_arprot = s_axi_arprot_next;
    s_axi_rready = s_axi_rready_next;
  end

  ceq dut (
    .clk_core (clk_core),
    .clk_axi (clk_axi),
    .rst_core_n (rst_core_n),
    .rst_axi_n (rst_axi_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data (in_data),
    .out_valid (out_valid),
    .out_last (out_last),
    .out_data (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .irq (irq),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Case files
  logic [95:0] stimulus[$];
  logic [64:0] expected[$];
  case_t main_case = '0;
  case_t short_case = '0;
  case_t traffic_case = '0;

  // Run state
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  bit finished = 1'b0;
  int epoch = 0;
  int traffic_epoch = 0;
  int axi_owner = 0;
  realtime rise_time = 0.0;
  realtime accept_time = 0.0;

  // Reset observation
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  bit core_reset_acted = 1'b0;
  bit axi_reset_acted = 1'b0;

  // Stream position as the block counts it
  bit tracker_valid = 1'b0;
  logic [14:0] next_mode = '0;
  logic [10:0] next_groups = '0;
  logic [2:0] irq_enable = '0;
  logic [14:0] active_mode = '0;
  logic [10:0] active_groups = '0;
  bit transmission_open = 1'b0;
  int position_subcarrier = 0;
  int position_symbol = 0;
  int position_place = 0;
  int position_group = 0;

  // in_ready rules
  typedef enum int {READY_RESET, READY_OPEN, READY_CLOSE, READY_HELD, READY_START} ready_state_t;
  ready_state_t ready_state = READY_RESET;
  bit last_transfer = 1'b0;
  bit final_output_due = 1'b0;

  // in_ready around a memory test start, and irq, as sampled at clk_core
  // edges: the START write's first cycle offered, in_ready's fall and rise,
  // an RE's first cycle offered and the last transfer
  bit start_window = 1'b0;
  int start_offer_cycle = 0;
  int start_fall_cycle = 0;
  int start_rise_cycle = 0;
  bit offer_watch = 1'b0;
  int offer_cycle = 0;
  int transfer_cycle = 0;
  bit irq_seen = 1'b0;
  int irq_rise_cycle = 0;

  // Weight writes at a transmission's close
  bit close_writes_on = 1'b0;
  int close_writes = 0;
  int close_writes_on_axi_edge = 0;

  // Writes that meet malformed REs
  bit steady_stream = 1'b0;
  int meet_trials = 0;
  int meet_counts[MEET_COUNTS] = '{default: 0};

  // Output monitor
  bit monitor_on = 1'b0;
  int expect_first = 0;
  int expect_count = 0;
  int output_count = 0;
  bit burst_open = 1'b0;
  int burst_first_cycle = 0;
  int burst_count = 0;
  int burst_deadline = 0;
  int bursts = 0;
  int lowest_rate = 1000000;

  // AXI protocol monitor
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  // Reset statistics
  int in_flight_slverr = 0;
  int in_flight_normal = 0;
  int in_flight_dropped = 0;
  int slowest_axi_accept = 0;
  int slowest_in_ready = 0;
  int offered_after_axi_reset = 0;
  int core_resets = 0;
  int res_taken = 0;
  int group_closes = 0;
  int first_access_count = 0;

  // Reporting

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL: %0.1f ns, cycle %0d: %s", $realtime, cycle - start_cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  function automatic string register_name(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      12'h000: return "ID";
      12'h004: return "STATUS";
      12'h008: return "IRQ_STATUS";
      12'h00C: return "IRQ_ENABLE";
      12'h010: return "NEXT_MODE";
      12'h014: return "NEXT_GROUPS";
      12'h018: return "ACTIVE_MODE";
      12'h01C: return "ACTIVE_GROUPS";
      12'h020: return "MARKER_ERRORS";
      12'h024: return "MBIST_CONTROL";
      12'h028: return "MBIST_STATUS";
      12'h02C: return "MBIST_FAILURE";
      default: ;
    endcase
    if (word >= WEIGHT_ADDRESS && word < WEIGHT_ADDRESS + 12'(8 * WEIGHT_ROWS)) return $sformatf("%s(%0d)", word[2] ? "WEIGHT_HI" : "WEIGHT_LO", (word - WEIGHT_ADDRESS) / 8);
    return "unmapped";
  endfunction

  function automatic string re_text(logic [64:0] value);
    return $sformatf("last %0d I %0d Q %0d D %0d", value[64], $signed(value[63:42]), $signed(value[41:20]), value[19:0]);
  endfunction

  // Random numbers

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  // Options and clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("version=%d", version));
    void'($value$plusargs("id_version=%d", id_version));
    id_value = {ID_CODE, 8'(id_version), 8'h00};
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h2545_F491;
    options_ready = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_axi = ~clk_axi;
      if (clk_axi) last_axi_edge = $realtime;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  task automatic axi_sync();
    if ($realtime != last_axi_edge) @(posedge clk_axi);
  endtask

  // Case loading

  function automatic string trim(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " ")) last--;
    return (last < 0) ? "" : text.substr(0, last);
  endfunction

  function automatic bit hex_line(string text, int digits);
    byte character;
    if (text.len() != digits) return 1'b0;
    for (int index = 0; index < digits; index++) begin
      character = text.getc(index);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output case_t loaded);
    string path;
    string line;
    int file;
    int line_number;
    logic [95:0] record;
    logic [64:0] result;
    bit ended;
    bit guarded;

    loaded.stimulus_first = stimulus.size();
    loaded.expected_first = expected.size();
    path = {"tests/cases/", name, "/stimulus.hex"};
    file = $fopen(path, "r");
    if (file == 0) fatal($sformatf("cannot open %s", path));
    line_number = 0;
    ended = 1'b0;
    guarded = 1'b0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = trim(line);
      if (line.len() == 0) continue;
      if (!hex_line(line, 24)) begin
        fatal($sformatf("%s line %0d is not a 24-digit record", path, line_number));
      end
      void'($sscanf(line, "%h", record));
      if (record[95:92] > OP_MEET) fatal($sformatf("%s line %0d has unknown operation %0d", path, line_number, record[95:92]));
      if (guarded && record[95:92] != OP_READ && record[95:92] != OP_IRQ) fatal($sformatf("%s line %0d follows a version record but is no READ or IRQ", path, line_number));
      guarded = (record[95:92] == OP_VERSION);
      stimulus.push_back(record);
      if (record[95:92] == OP_END) ended = 1'b1;
    end
    $fclose(file);
    if (!ended) fatal($sformatf("%s has no END record", path));
    loaded.stimulus_count = stimulus.size() - loaded.stimulus_first;

    path = {"tests/cases/", name, "/expected.hex"};
    file = $fopen(path, "r");
    if (file == 0) fatal($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = trim(line);
      if (line.len() == 0) continue;
      if (!hex_line(line, 17)) fatal($sformatf("%s line %0d is not a 17-digit output RE", path, line_number));
      void'($sscanf(line, "%h", result));
      expected.push_back(result);
    end
    $fclose(file);
    loaded.expected_count = expected.size() - loaded.expected_first;
    $display("case %s: %0d operations, %0d output REs", name, loaded.stimulus_count, loaded.expected_count);
  endtask

  // Rough length of a case, for spreading the reset points over it
  function automatic int case_cycles(case_t loaded);
    logic [95:0] record;
    int total;
    total = 0;
    for (int index = 0; index < loaded.stimulus_count; index++) begin
      record = stimulus[loaded.stimulus_first + index];
      if (record[95:92] == OP_RE) total += 1;
      else if (record[95:92] == OP_GAP) total += int'(record[63:32]);
      else total += 12;
    end
    return total;
  endfunction

  // Stream position

  function automatic void tracker_reset();
    next_mode = '0;
    next_groups = '0;
    irq_enable = '0;
    transmission_open = 1'b0;
    position_subcarrier = 0;
    position_symbol = 0;
    position_place = 0;
    position_group = 0;
  endfunction

  // Advances the count by one accepted RE and returns 1 for a group's closing RE
  function automatic bit tracker_take();
    int subcarriers;
    int group_size;
    int groups;
    bit closing;
    if (!transmission_open) begin
      active_mode = next_mode;
      active_groups = next_groups;
      transmission_open = 1'b1;
      position_subcarrier = 0;
      position_symbol = 0;
      position_place = 0;
      position_group = 0;
    end
    subcarriers = active_mode[0] ? 72 : 12;
    group_size = 1 << active_mode[5:4];
    groups = int'(active_groups) + 1;
    closing = (position_subcarrier == subcarriers - 1) && (position_symbol == 13) && (position_place == group_size - 1);
    position_subcarrier++;
    if (position_subcarrier == subcarriers) begin
      position_subcarrier = 0;
      position_symbol++;
    end
    if (position_symbol == 14) begin
      position_symbol = 0;
      position_place++;
    end
    if (position_place == group_size) begin
      position_place = 0;
      position_group++;
    end
    if (closing && position_group == groups) begin
      transmission_open = 1'b0;
      if (tracker_valid && monitor_on) burst_deadline = cycle + BURST_START_CYCLES;
    end
    return closing;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case ({address[11:2], 2'b00})
      NEXT_MODE_ADDRESS: next_mode = data[14:0];
      NEXT_GROUPS_ADDRESS: next_groups = data[10:0];
      IRQ_ENABLE_ADDRESS: irq_enable = data[2:0];
      default: ;
    endcase
  endfunction

  // Checks at every clk_core edge

  function automatic void check_stream_input(bit transfer);
    bit closing;
    if (!rst_core_n) begin
      ready_state = READY_RESET;
      if (core_low_edges >= CORE_RESET_CYCLES && in_ready) fail("in_ready high while the core domain is in reset");
      tracker_reset();
      last_transfer = 1'b0;
      final_output_due = 1'b0;
      return;
    end

    case (ready_state)
      READY_RESET: begin
        if (in_ready) begin
          ready_state = READY_OPEN;
          if (core_high_edges > slowest_in_ready) slowest_in_ready = core_high_edges;
        end else if (core_high_edges > READY_CYCLES) begin
          fail($sformatf("in_ready still low %0d cycles after rst_core_n rose", READY_CYCLES));
          ready_state = READY_HELD;
        end
      end
      READY_OPEN: begin
        if (!in_ready && start_window) begin
          ready_state = READY_START;
          start_fall_cycle = cycle;
        end else if (!in_ready) begin
          if (tracker_valid || !last_transfer) fail("in_ready fell outside a group close");
          ready_state = READY_HELD;
        end
      end
      READY_START: begin
        if (in_ready) begin
          ready_state = READY_OPEN;
          start_rise_cycle = cycle;
        end
      end
      READY_CLOSE: begin
        if (in_ready) fail("in_ready high in the cycle after a group's closing RE");
        ready_state = READY_HELD;
      end
      READY_HELD: begin
        if (in_ready) begin
          if (final_output_due) fail("in_ready rose before the transmission's last output RE had left");
          ready_state = READY_OPEN;
        end
      end
      default: ;
    endcase

    last_transfer = transfer;
    if (transfer) begin
      transfer_cycle = cycle;
      res_taken++;
      closing = tracker_take();
      if (closing && tracker_valid) begin
        group_closes++;
        ready_state = READY_CLOSE;
        if (!transmission_open) final_output_due = 1'b1;
      end
    end
  endfunction

  function automatic void check_output();
    int index;
    int rate;
    if (!rst_core_n) begin
      burst_open = 1'b0;
      burst_deadline = 0;
      if (core_low_edges >= CORE_RESET_CYCLES && out_valid) fail("out_valid high while the core domain is in reset");
    end

    if (!out_valid) begin
      if (out_last || out_data != '0) fail($sformatf("out_last %0d out_data %h while out_valid is low", out_last, out_data));
      if (burst_open && monitor_on) fail("out_valid dropped inside a burst");
      burst_open = 1'b0;
    end else begin
      index = output_count;
      output_count++;
      if (monitor_on) begin
        if (index >= expect_count) fail($sformatf("output RE %0d beyond the %0d expected: %s", index, expect_count, re_text({out_last, out_data})));
        else if ({out_last, out_data} != expected[expect_first + index]) fail($sformatf("output RE %0d is %s, expected %s", index, re_text({out_last, out_data}), re_text(expected[expect_first + index])));
      end
      if (!burst_open) begin
        burst_open = 1'b1;
        burst_first_cycle = cycle;
        burst_count = 0;
        burst_deadline = 0;
      end
      burst_count++;
      if (out_last) begin
        final_output_due = 1'b0;
        rate = burst_count * 1000 / (cycle - burst_first_cycle + 1);
        if (monitor_on) begin
          bursts++;
          if (rate < lowest_rate) lowest_rate = rate;
        end
        burst_open = 1'b0;
      end
    end

    if (burst_deadline != 0 && cycle > burst_deadline) begin
      fail($sformatf("no output burst within %0d cycles of a transmission's closing RE", BURST_START_CYCLES));
      burst_deadline = 0;
    end
  endfunction

  function automatic void check_axi();
    bit address_accepted;
    bit data_accepted;
    bit read_accepted;
    if (!rst_axi_n) begin
      axi_low_edges++;
      if (axi_low_edges >= AXI_RESET_CYCLES) begin
        axi_reset_acted = 1'b1;
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq) fail("AXI ready, valid or irq high while the AXI domain is in reset");
      end
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end
    axi_low_edges = 0;
    if (!axi_reset_acted) return;

    // Response fields at rest
    if (!s_axi_bvalid && s_axi_bresp != OKAY) fail($sformatf("bresp %0d while bvalid is low", s_axi_bresp));
    if (!s_axi_rvalid && (s_axi_rresp != OKAY || s_axi_rdata != '0)) fail($sformatf("rresp %0d rdata %h while rvalid is low", s_axi_rresp, s_axi_rdata));

    address_accepted = s_axi_awvalid && s_axi_awready;
    data_accepted = s_axi_wvalid && s_axi_wready;
    read_accepted = s_axi_arvalid && s_axi_arready;

    // Requests
    if (s_axi_awready != s_axi_wready) fail("awready and wready differ");
    if (address_accepted != data_accepted) fail("write address and data not accepted together");
    if (address_accepted && read_accepted) fail("a read and a write accepted together");
    if ((address_accepted || read_accepted) && (write_outstanding || read_outstanding)) fail("an access accepted before the previous response");
    if ((address_accepted || read_accepted) && !rst_core_n && core_low_edges >= CORE_RESET_CYCLES) fail("an access accepted while the core domain is in reset");

    // Responses
    if (s_axi_bvalid && !write_outstanding) fail("write response without a write");
    if (s_axi_rvalid && !read_outstanding) fail("read response without a read");
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("write response withdrawn or changed before bready");
    if (r_waiting && (!s_axi_rvalid || s_axi_rresp != held_rresp || s_axi_rdata != held_rdata)) fail("read response withdrawn or changed before rready");

    if (s_axi_bvalid && s_axi_bready) write_outstanding = 1'b0;
    if (s_axi_rvalid && s_axi_rready) read_outstanding = 1'b0;
    if (address_accepted) write_outstanding = 1'b1;
    if (read_accepted) read_outstanding = 1'b1;
    b_waiting = s_axi_bvalid && !s_axi_bready;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_low_edges >= CORE_RESET_CYCLES) core_reset_acted = 1'b1;
    if (core_reset_acted) begin
      check_stream_input(in_valid && in_ready);
      check_output();
    end
    if (clk_axi) check_axi();
    if (start_window && start_offer_cycle == 0 && s_axi_awvalid && s_axi_awaddr[11:2] == MBIST_CONTROL_ADDRESS[11:2]) start_offer_cycle = cycle;
    if (offer_watch && offer_cycle == 0 && in_valid) offer_cycle = cycle;
    if (irq && !irq_seen) irq_rise_cycle = cycle;
    irq_seen = irq;
    if (watchdog_cycles != 0 && cycle > int'(watchdog_cycles)) fatal($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
  end

  // AXI4-Lite master

  task automatic axi_acquire(input int owner);
    while (axi_owner != 0) @(posedge clk_axi);
    axi_owner = owner;
  endtask

  task automatic axi_release();
    axi_owner = 0;
  endtask

  task automatic axi_idle_outputs();
    s_axi_awvalid_next = 1'b0;
    s_axi_wvalid_next = 1'b0;
    s_axi_bready_next = 1'b0;
    s_axi_arvalid_next = 1'b0;
    s_axi_rready_next = 1'b0;
  endtask

  // Returns completed = 0 when an AXI reset drops the access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    axi_sync();
    axi_write_now(address, data, strobe, jitter != 0, response, completed);
  endtask

  // Write offered from the current clk_core edge, whatever the clk_axi phase
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input bit delays, output logic [1:0] response, output bit completed);
    int address_delay;
    int data_delay;
    int ready_delay;
    int waited;
    bit address_done;
    bit data_done;

    response = OKAY;
    completed = 1'b0;
    if (!rst_axi_n) return;
    address_delay = delays ? random_below(3) : 0;
    data_delay = delays ? random_below(3) : 0;
    ready_delay = delays ? random_below(4) : 0;
    s_axi_awaddr_next = address;
    s_axi_awprot_next = 3'(random_below(8));
    s_axi_wdata_next = data;
    s_axi_wstrb_next = strobe;
    s_axi_awvalid_next = (address_delay == 0);
    s_axi_wvalid_next = (data_delay == 0);
    s_axi_bready_next = (ready_delay == 0);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n) begin
        axi_idle_outputs();
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        accept_time = $realtime;
        s_axi_awvalid_next = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid_next = 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        s_axi_bready_next = 1'b0;
        break;
      end
      if (address_delay > 0) begin
        address_delay--;
        if (address_delay == 0) s_axi_awvalid_next = 1'b1;
      end
      if (data_delay > 0) begin
        data_delay--;
        if (data_delay == 0) s_axi_wvalid_next = 1'b1;
      end
      if (ready_delay > 0) begin
        ready_delay--;
        if (ready_delay == 0) s_axi_bready_next = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("write of %03h got no response", address));
    end
    completed = 1'b1;
    if (!address_done || !data_done) fail($sformatf("write response to %03h before the write was accepted", address));
    if (response == OKAY) note_write(address, data);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int ready_delay;
    int waited;
    bit address_done;

    data = '0;
    response = OKAY;
    completed = 1'b0;
    axi_sync();
    if (!rst_axi_n) return;
    ready_delay = (jitter != 0) ? random_below(4) : 0;
    s_axi_araddr_next = address;
    s_axi_arprot_next = 3'(random_below(8));
    s_axi_arvalid_next = 1'b1;
    s_axi_rready_next = (ready_delay == 0);
    address_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n) begin
        axi_idle_outputs();
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        accept_time = $realtime;
        s_axi_arvalid_next = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        s_axi_rready_next = 1'b0;
        break;
      end
      if (ready_delay > 0) begin
        ready_delay--;
        if (ready_delay == 0) s_axi_rready_next = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("read of %03h got no response", address));
    end
    completed = 1'b1;
    if (!address_done) fail($sformatf("read response from %03h before the read was accepted", address));
  endtask

  // A read and a complete write offered in the same cycle, where the read
  // must go first
  task automatic check_read_first();
    bit read_done;
    bit write_done;
    int waited;

    axi_acquire(BENCH);
    axi_sync();
    s_axi_araddr_next = ID_ADDRESS;
    s_axi_arvalid_next = 1'b1;
    s_axi_rready_next = 1'b1;
    s_axi_awaddr_next = IRQ_ENABLE_ADDRESS;
    s_axi_wdata_next = 32'(irq_enable);
    s_axi_wstrb_next = 4'hF;
    s_axi_awvalid_next = 1'b1;
    s_axi_wvalid_next = 1'b1;
    s_axi_bready_next = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    waited = 0;
    while (!(read_done && write_done)) begin
      @(posedge clk_axi);
      if (s_axi_awvalid && s_axi_awready) begin
        if (!read_done) fail("a write accepted ahead of a read that waited with it");
        s_axi_awvalid_next = 1'b0;
        s_axi_wvalid_next = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) s_axi_arvalid_next = 1'b0;
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != OKAY || (s_axi_rdata & ID_MASK) != id_value) fail($sformatf("ID read %h, response %0d", s_axi_rdata, s_axi_rresp));
        s_axi_rready_next = 1'b0;
        read_done = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != OKAY) fail($sformatf("IRQ_ENABLE write answered %0d", s_axi_bresp));
        s_axi_bready_next = 1'b0;
        write_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fatal("read and write offered together did not both complete");
    end
    axi_release();
  endtask

  // Stream driver

  function automatic bit stopped(int owner_epoch, int owner_traffic);
    return (owner_epoch != epoch) || (owner_traffic >= 0 && owner_traffic != traffic_epoch);
  endfunction

  task automatic idle(input int cycles, input int owner_epoch, input int owner_traffic);
    if (stopped(owner_epoch, owner_traffic)) return;
    in_valid_next = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
      if (stopped(owner_epoch, owner_traffic)) return;
    end
  endtask

  task automatic send_re(input logic [47:0] data, input int owner_epoch, input int owner_traffic);
    int waited;
    if (jitter != 0 && !steady_stream && random_below(8) == 0) idle(1 + random_below(2), owner_epoch, owner_traffic);
    if (stopped(owner_epoch, owner_traffic)) return;
    in_valid_next = 1'b1;
    in_data_next = data;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (owner_epoch != epoch) return;
      if (in_ready) break;
      if (owner_traffic >= 0 && owner_traffic != traffic_epoch) begin
        in_valid_next = 1'b0;
        return;
      end
      waited++;
      if (waited > RE_TIMEOUT) fatal($sformatf("RE %h not taken in %0d cycles", data, RE_TIMEOUT));
    end
    in_valid_next = 1'b0;
  endtask

  // RE with the last-group marker, with a weight write offered in the cycle
  // after the edge that takes it. On a well-formed stream this is a
  // transmission's close, and a build is pending from that edge, so the write
  // must answer SLVERR and the row must read back unchanged. A misplaced marker
  // leaves the transmission open, with the same outcome. The RE is offered so
  // that successive closes alternate between a clk_axi edge and the clk_core
  // edge between two, which moves the cycle in which the register file sees
  // the write.
  task automatic send_closing_re(input logic [47:0] data, input int owner_epoch);
    logic [11:0] address;
    logic [31:0] table_word;
    logic [31:0] read_back;
    logic [1:0] response;
    bit completed;
    bit want_axi_edge;
    bit on_axi_edge;
    int waited;

    address = WEIGHT_ADDRESS + 12'(8 * (close_writes % WEIGHT_ROWS)) + (((close_writes / 2) % 2 == 1) ? 12'h4 : 12'h0);
    want_axi_edge = (close_writes % 2 == 0);
    axi_acquire(PLAYER);
    if (owner_epoch != epoch) begin
      axi_release();
      return;
    end
    axi_read(address, table_word, response, completed);
    if (!completed || response != OKAY) fail($sformatf("read of %03h before a closing RE answered %0d", address, response));

    // Phase of the closing edge
    if (($realtime != last_axi_edge) != want_axi_edge) idle(1, owner_epoch, -1);
    in_valid_next = 1'b1;
    in_data_next = data;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (owner_epoch != epoch) begin
        axi_release();
        return;
      end
      if (in_ready) break;
      waited++;
      if (waited > RE_TIMEOUT) fatal($sformatf("RE %h not taken in %0d cycles", data, RE_TIMEOUT));
    end
    in_valid_next = 1'b0;
    on_axi_edge = ($realtime == last_axi_edge);

    axi_write_now(address, table_word ^ 32'h0FFF_0FFF, 4'hF, 1'b0, response, completed);
    if (!completed) fail($sformatf("weight write to %03h after a closing RE dropped", address));
    else if (response != SLVERR) fail($sformatf("weight write to %03h in the cycle after a closing RE answered %0d, closing edge %0s", address, response, on_axi_edge ? "on clk_axi" : "between clk_axi edges"));
    axi_read(address, read_back, response, completed);
    if (!completed || response != OKAY) fail($sformatf("read of %03h after a refused weight write answered %0d", address, response));
    else if (read_back != table_word) fail($sformatf("%03h reads %h after a refused write, was %h", address, read_back, table_word));
    axi_release();
    close_writes++;
    if (on_axi_edge) close_writes_on_axi_edge++;
  endtask

  // Case player

  function automatic void arm_monitor(int first, int count);
    expect_first = first;
    expect_count = count;
    output_count = 0;
    monitor_on = 1'b1;
  endfunction

  task automatic wait_outputs(input int count, input int owner_epoch);
    int seen;
    int last_change;
    seen = output_count;
    last_change = cycle;
    while (output_count < count) begin
      @(posedge clk_core);
      if (owner_epoch != epoch) return;
      if (output_count != seen) begin
        seen = output_count;
        last_change = cycle;
      end else if (cycle - last_change > OUTPUT_TIMEOUT) begin
        fatal($sformatf("output stopped at RE %0d of %0d", output_count, count));
      end
    end
  endtask

  task automatic play_write(input logic [95:0] record, input int owner_epoch);
    logic [1:0] response;
    bit completed;
    axi_acquire(PLAYER);
    if (owner_epoch != epoch) begin
      axi_release();
      return;
    end
    axi_write(record[91:80], record[63:32], record[67:64], response, completed);
    axi_release();
    if (!completed) return;
    if (owner_epoch != epoch) begin
      if (response == SLVERR) in_flight_slverr++;
      else in_flight_normal++;
      if (response != SLVERR && response != record[73:72]) fail($sformatf("write of %03h cut by a core reset answered %0d", record[91:80], response));
    end else if (response != record[73:72]) begin
      fail($sformatf("write of %h to %03h (%s) answered %0d, expected %0d", record[63:32], record[91:80], register_name(record[91:80]), response, record[73:72]));
    end
  endtask

  task automatic play_read(input logic [95:0] record, input int owner_epoch);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [31:0] mask;
    logic [31:0] wanted;
    mask = record[31:0];
    wanted = record[63:32];

    // The cases' ID reads follow the marker behaviour that +version selects,
    // so the ID's version field is held to the register version instead.
    if ({record[91:82], 2'b00} == ID_ADDRESS) wanted[15:8] = 8'(id_version);

    axi_acquire(PLAYER);
    if (owner_epoch != epoch) begin
      axi_release();
      return;
    end
    axi_read(record[91:80], data, response, completed);
    axi_release();
    if (!completed) return;
    if (owner_epoch != epoch) begin
      if (response == SLVERR) begin
        in_flight_slverr++;
        if (data != '0) fail($sformatf("read of %03h answered SLVERR at a core reset with data %h", record[91:80], data));
      end else begin
        in_flight_normal++;
        if (response != record[73:72] || (data & mask) != (wanted & mask)) fail($sformatf("read of %03h cut by a core reset returned %h, response %0d", record[91:80], data, response));
      end
    end else if (response != record[73:72] || (data & mask) != (wanted & mask)) begin
      fail($sformatf("read of %03h (%s) returned %h response %0d, expected %h under mask %h, response %0d", record[91:80], register_name(record[91:80]), data, response, wanted, mask, record[73:72]));
    end
  endtask

  // MARKER_ERRORS write offered on a clk_axi edge, and two REs offered back to
  // back without random idle cycles, from the given number of clk_core cycles
  // after the write (before it, when negative). As the trials of a case move
  // the REs a cycle at a time, the write lands before, with or after each
  // RE's count, and the count reads 2, 1 or 0 once the REs have shown.
  task automatic meet_markers(input logic [95:0] record, input logic [47:0] first_re, input logic [47:0] second_re,
                              input int owner_epoch);
    int offset;
    int write_delay;
    int re_delay;
    logic [31:0] count;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;

    // The write waits an even number of cycles, so that it is still offered on a clk_axi edge
    offset = int'($signed(record[31:0]));
    write_delay = (offset < 0) ? -offset + (-offset % 2) : 0;
    re_delay = (offset < 0) ? -offset % 2 : offset;

    axi_acquire(PLAYER);
    if (owner_epoch != epoch) begin
      axi_release();
      return;
    end
    axi_sync();
    steady_stream = 1'b1;
    fork
      begin
        repeat (write_delay) @(posedge clk_core);
        axi_write_now(record[91:80], record[63:32], record[67:64], 1'b0, response, completed);
      end
      begin
        idle(re_delay, owner_epoch, -1);
        send_re(first_re, owner_epoch, -1);
        send_re(second_re, owner_epoch, -1);
      end
    join
    steady_stream = 1'b0;
    if (owner_epoch != epoch || !completed) begin
      axi_release();
      return;
    end
    idle(MARKER_CYCLES, owner_epoch, -1);
    axi_read(record[91:80], count, read_response, read_completed);
    axi_release();
    if (owner_epoch != epoch || !read_completed) return;
    if (response != record[73:72]) fail($sformatf("write of %03h (%s) meeting two REs answered %0d, expected %0d", record[91:80], register_name(record[91:80]), response, record[73:72]));
    if (read_response != OKAY || count >= MEET_COUNTS) begin
      fail($sformatf("%s reads %h response %0d after a write meeting two REs at offset %0d", register_name(record[91:80]), count, read_response, offset));
    end else begin
      meet_counts[count]++;
    end
    meet_trials++;
  endtask

  task automatic wait_idle(input int owner_epoch);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int first;
    first = cycle;
    forever begin
      axi_acquire(PLAYER);
      if (owner_epoch != epoch) begin
        axi_release();
        return;
      end
      axi_read(STATUS_ADDRESS, data, response, completed);
      axi_release();
      if (owner_epoch != epoch) return;
      if (completed && data[0]) return;
      if (cycle - first > IDLE_TIMEOUT) fatal($sformatf("STATUS not idle after %0d cycles", IDLE_TIMEOUT));
    end
  endtask

  task automatic check_irq(input logic value, input int owner_epoch);
    axi_acquire(PLAYER);
    repeat (4) @(posedge clk_axi);
    @(negedge clk_axi);
    if (owner_epoch == epoch && irq != value) fail($sformatf("irq is %0d, expected %0d from IRQ_STATUS and IRQ_ENABLE", irq, value));
    axi_release();
  endtask

  // Plays one case in order. Traffic plays only its RE and GAP operations,
  // from any start and round again, unchecked, until traffic_epoch moves.
  task automatic play_case(input case_t loaded, input bit traffic, input int start, input bit final_case);
    int index;
    int owner_epoch;
    int owner_traffic;
    int untimed;
    logic [95:0] record;

    owner_epoch = epoch;
    owner_traffic = traffic ? traffic_epoch : -1;
    if (!traffic) arm_monitor(loaded.expected_first, loaded.expected_count);
    index = start;
    untimed = 0;
    while (!stopped(owner_epoch, owner_traffic)) begin
      if (index >= loaded.stimulus_count) index = 0;
      record = stimulus[loaded.stimulus_first + index];
      index++;
      if (traffic && record[95:92] != OP_RE && record[95:92] != OP_GAP) begin
        untimed++;
        if (untimed > loaded.stimulus_count) fatal("traffic case has no RE");
        continue;
      end
      untimed = 0;
      case (record[95:92])
        OP_RE: begin
          if (close_writes_on && !traffic && record[79]) send_closing_re(record[79:32], owner_epoch);
          else send_re(record[79:32], owner_epoch, owner_traffic);
        end
        OP_GAP: idle(traffic ? ((record[63:32] > 64) ? 64 : int'(record[63:32])) : int'(record[63:32]), owner_epoch, owner_traffic);
        OP_WRITE: play_write(record, owner_epoch);
        OP_READ: play_read(record, owner_epoch);
        OP_WAIT_OUT: wait_outputs(int'(record[63:32]), owner_epoch);
        OP_WAIT_IDLE: wait_idle(owner_epoch);
        OP_IRQ: check_irq(record[32], owner_epoch);
        OP_MEET: begin
          if (index + 2 > loaded.stimulus_count || stimulus[loaded.stimulus_first + index][95:92] != OP_RE || stimulus[loaded.stimulus_first + index + 1][95:92] != OP_RE) begin
            fatal("a meeting record is not followed by two RE records");
          end
          meet_markers(record, stimulus[loaded.stimulus_first + index][79:32], stimulus[loaded.stimulus_first + index + 1][79:32], owner_epoch);
          index += 2;
        end
        // The record after a version record serves only the version it names
        OP_VERSION: if (record[63:32] != 32'(version)) index++;
        OP_END: begin
          wait_outputs(expect_count, owner_epoch);
          if (final_case && owner_epoch == epoch) repeat (QUIET_CYCLES) @(posedge clk_core);
          return;
        end
        default: fatal($sformatf("unknown operation %0d", record[95:92]));
      endcase
    end
  endtask

  // Resets

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rise_time = $realtime;
    tracker_valid = 1'b1;
    start_cycle = cycle;
    @(posedge clk_core);
  endtask

  // Drops the chosen reset pins at a random point inside the current
  // clk_core cycle and raises them after the given number of cycles.
  task automatic drive_reset_pins(input bit core, input bit axi, input int cycles);
    real phase;
    phase = 0.1 + 0.8 * real'(random_below(1000)) / 1000.0;
    #(period_ns * phase);
    if (core) begin
      epoch++;
      monitor_on = 1'b0;
      rst_core_n = 1'b0;
      held_status = '0;
      held_failure = '0;
      taken_at_last_test = -1;
    end
    if (axi) rst_axi_n = 1'b0;
    #(period_ns * cycles);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rise_time = $realtime;
    if (core) tracker_valid = 1'b1;
  endtask

  // An access offered during a core reset must be taken within 10 cycles of
  // its end. Ready follows valid by a clk_axi cycle, hence the 3 extra.
  function automatic void check_accept_time(realtime accepted);
    int waited;
    waited = int'((accepted - rise_time) / period_ns);
    if (waited > slowest_axi_accept) slowest_axi_accept = waited;
    if (accepted - rise_time > period_ns * (READY_CYCLES + 3)) fail($sformatf("access offered in a core reset accepted %0d cycles after rst_core_n rose", waited));
  endfunction

  // First access after a core reset, offered while the core is still in
  // reset (or, with the AXI reset, in the first clk_axi cycle after it)
  task automatic first_access(input bit axi);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int kind;
    realtime offered;

    axi_acquire(BENCH);
    if (axi) begin
      wait (rst_axi_n == 1'b1);
      @(posedge clk_axi);
    end
    offered = $realtime;
    kind = first_access_count % 4;
    first_access_count++;
    case (kind)
      0: begin
        axi_read(ID_ADDRESS, data, response, completed);
        if (response != OKAY || (data & ID_MASK) != id_value) fail($sformatf("ID read after a core reset returned %h, response %0d", data, response));
      end
      1: begin
        axi_read(NEXT_MODE_ADDRESS, data, response, completed);
        if (response != OKAY || data != '0) fail($sformatf("NEXT_MODE read after a core reset returned %h, response %0d", data, response));
      end
      2: begin
        axi_write(NEXT_GROUPS_ADDRESS, '0, 4'hF, response, completed);
        if (response != OKAY) fail($sformatf("NEXT_GROUPS write after a core reset answered %0d", response));
      end
      default: begin
        axi_read(IRQ_ENABLE_ADDRESS, data, response, completed);
        if (response != OKAY || data != '0) fail($sformatf("IRQ_ENABLE read after a core reset returned %h, response %0d", data, response));
      end
    endcase
    axi_release();
    if (!completed) fail("first access after a core reset dropped");
    else if (offered <= rise_time + 2.0 * period_ns) check_accept_time(accept_time);
  endtask

  // Transmission on the reset settings, offered from the first cycle in
  // which the core must be in reset
  task automatic probe_stream();
    logic [47:0] probe[$];
    logic [47:0] value;
    logic [15:0] data_i;
    logic [15:0] data_q;
    logic [31:0] noise;
    bit reference;
    bit final_re;
    int first;
    int owner_epoch;

    owner_epoch = epoch;
    first = expected.size();
    for (int symbol = 0; symbol < 14; symbol++) begin
      for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
        if (symbol == 5 || symbol == 12) reference = (subcarrier % 6 == 0);
        else if (symbol == 6 || symbol == 13) reference = (subcarrier % 6 == 3);
        else reference = 1'b0;
        final_re = (symbol == 13 && subcarrier == 11);
        noise = random_word();
        data_i = reference ? PROBE_REFERENCE : noise[31:16];
        data_q = reference ? 16'd0 : noise[15:0];
        value = {final_re, 1'b0, final_re, final_re, reference, 4'(symbol), 7'(subcarrier), data_i, data_q};
        probe.push_back(value);
        if (!reference) expected.push_back({final_re, {{6{data_i[15]}}, data_i}, {{6{data_q[15]}}, data_q}, PROBE_DENOMINATOR});
      end
    end
    arm_monitor(first, PROBE_OUTPUTS);
    foreach (probe[index]) send_re(probe[index], owner_epoch, -1);
  endtask

  // Core reset at its pins, alone or with the AXI reset, then the accesses
  // of the first cycle, the recovery transmission and the short case.
  task automatic reset_and_recover(input bit axi, input int cycles);
    core_resets++;
    fork
      drive_reset_pins(1'b1, axi, cycles);
      begin
        wait (rst_core_n == 1'b0 || rst_axi_n == 1'b0);
        @(posedge clk_core);
        in_valid_next = 1'b0;
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk_core);
        fork
          probe_stream();
          first_access(axi);
        join
      end
    join
    wait_outputs(PROBE_OUTPUTS, epoch);
    play_case(short_case, 1'b0, 0, 1'b0);
  endtask

  // An access left in flight by the mid-traffic resets
  task automatic stray_access();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int owner_epoch;
    bit read;
    if (axi_owner != 0) return;
    axi_acquire(BENCH);
    owner_epoch = epoch;
    data = '0;
    read = (random_below(2) == 0);
    if (read) begin
      axi_read(ID_ADDRESS, data, response, completed);
      if (completed && response == OKAY && (data & ID_MASK) != id_value) fail($sformatf("ID read around a reset returned %h", data));
    end else begin
      axi_write(IRQ_ENABLE_ADDRESS, 32'(irq_enable), 4'hF, response, completed);
    end
    axi_release();
    if (!completed) in_flight_dropped++;
    else if (owner_epoch != epoch) begin
      if (response == SLVERR) begin
        in_flight_slverr++;
        if (read && data != '0) fail($sformatf("read answered SLVERR at a core reset with data %h", data));
      end else begin
        in_flight_normal++;
        if (response != OKAY) fail($sformatf("access cut by a core reset answered %0d", response));
      end
    end else if (response != OKAY) begin
      fail($sformatf("access around a reset answered %0d", response));
    end
  endtask

  // Settings for random traffic, always a valid set
  task automatic random_settings();
    logic [31:0] mode;
    logic [1:0] response;
    bit completed;
    if (random_below(2) == 0) mode = {17'd0, 3'(random_below(4)), 1'b0, 3'(random_below(6)), 2'b0, 2'(random_below(4)), 3'b0, 1'b0};
    else mode = {17'd0, 3'(1 + random_below(4)), 1'b0, 3'(random_below(6)), 2'b0, 2'(random_below(2)), 3'b0, 1'b1};
    axi_acquire(BENCH);
    axi_write(NEXT_MODE_ADDRESS, mode, 4'hF, response, completed);
    if (completed && response != OKAY) fail($sformatf("NEXT_MODE write of valid set %h answered %0d", mode, response));
    axi_write(NEXT_GROUPS_ADDRESS, 32'(random_below(4)), 4'hF, response, completed);
    if (completed && response != OKAY) fail($sformatf("NEXT_GROUPS write answered %0d", response));
    axi_release();
  endtask

  task automatic start_traffic();
    tracker_valid = 1'b0;
    monitor_on = 1'b0;
    traffic_epoch++;
    fork
      play_case(traffic_case, 1'b1, random_below(traffic_case.stimulus_count), 1'b0);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_epoch++;
    @(posedge clk_core);
    in_valid_next = 1'b0;
  endtask

  // Memory test

  // Macro faults, as the bench models take them from +fault (history bank b
  // is macro b, delay buffer m is 4 + m, combiner sums m is 6 + m)
  localparam int MACROS = 8;
  localparam int COUNTER_WORDS = 1024;
  localparam int ELEMENTS = 14;
  localparam int MAX_FAULTS = 8;

  typedef enum int {FAULT_STUCK, FAULT_TRANSITION, FAULT_COUPLING, FAULT_DECODER, FAULT_ADDRESS, FAULT_DATA, FAULT_MASK, FAULT_OUTPUT, FAULT_ENABLE} fault_kind_t;

  // A fault's value is the held value, the transition or trigger (1 rises),
  // or the address of a decoder fault; its word is the cell's, the
  // aggressor's, or the word that the decoder fault reaches.
  typedef struct {
    int macro;
    fault_kind_t kind;
    int word;
    int bit_number;
    int value;
    int victim_word;
    int victim_bit;
    int effect;
  } fault_t;

  // Operations of the test elements
  typedef enum int {OP_W0, OP_W1, OP_R0, OP_R1, OP_W1_LOW, OP_W1_HIGH, OP_R_LOW, OP_R_HIGH} test_op_t;

  string memory_mode = "";
  string fault_text = "";
  real fault_from_ns = 0.0;
  fault_t faults[$];
  bit faults_armed = 1'b0;

  // Expected contents of every macro, bit by bit known or not
  logic [63:0] array_value[MACROS][COUNTER_WORDS];
  logic [63:0] array_known[MACROS][COUNTER_WORDS];
  logic [63:0] output_value[MACROS];
  logic [63:0] output_known[MACROS];
  int taken_at_last_test = -1;

  // Results that the registers hold, and the start latency seen
  logic [31:0] held_status = '0;
  logic [31:0] held_failure = '0;
  int start_latency = -1;
  int tests_run = 0;
  int tests_failed = 0;

  function automatic int macro_words(int macro);
    if (macro < 4) return 256;
    if (macro < 6) return 1024;
    return 512;
  endfunction

  function automatic int macro_width(int macro);
    return (macro < 4) ? 48 : 64;
  endfunction

  function automatic int macro_address_bits(int macro);
    if (macro < 4) return 8;
    if (macro < 6) return 10;
    return 9;
  endfunction

  function automatic logic [63:0] width_mask(int macro);
    return (macro < 4) ? 64'h0000_FFFF_FFFF_FFFF : '1;
  endfunction

  // Fault plusargs

  function automatic void split_text(string text, byte separator, ref string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == separator) begin
        parts.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  function automatic bit number_text(string text);
    if (text.len() == 0) return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int direction_value(string text);
    if (text == "rise") return 1;
    if (text == "fall") return 0;
    return -1;
  endfunction

  function automatic void read_faults();
    string entries[$];
    string fields[$];
    fault_t fault;
    int words;
    int width;
    bit bad;

    if (!$value$plusargs("fault=%s", fault_text)) return;
    if (!$value$plusargs("fault_from_ns=%f", fault_from_ns)) fault_from_ns = 0.0;
    split_text(fault_text, ",", entries);
    foreach (entries[entry]) begin
      split_text(entries[entry], ":", fields);
      bad = (fields.size() < 4) || !number_text(fields[0]) || fields[0].atoi() >= MACROS;
      if (bad) fatal($sformatf("fault entry '%s' names no macro 0 to 7", entries[entry]));
      fault.macro = fields[0].atoi();
      fault.word = 0;
      fault.bit_number = 0;
      fault.value = 0;
      fault.victim_word = 0;
      fault.victim_bit = 0;
      fault.effect = 0;
      words = macro_words(fault.macro);
      width = macro_width(fault.macro);
      case (fields[1])
        "stuck", "transition": begin
          fault.kind = (fields[1] == "stuck") ? FAULT_STUCK : FAULT_TRANSITION;
          bad = fields.size() != 5 || !number_text(fields[2]) || !number_text(fields[3]);
          fault.word = fields[2].atoi();
          fault.bit_number = fields[3].atoi();
          fault.value = (fault.kind == FAULT_STUCK) ? (number_text(fields[4]) ? fields[4].atoi() : -1) : direction_value(fields[4]);
          bad = bad || fault.word >= words || fault.bit_number >= width || fault.value < 0 || fault.value > 1;
        end
        "coupling": begin
          fault.kind = FAULT_COUPLING;
          bad = fields.size() != 8 || !number_text(fields[2]) || !number_text(fields[3]) || !number_text(fields[4]) || !number_text(fields[5]);
          fault.word = fields[2].atoi();
          fault.bit_number = fields[3].atoi();
          fault.victim_word = fields[4].atoi();
          fault.victim_bit = fields[5].atoi();
          fault.value = direction_value(fields[6]);
          fault.effect = (fields[7] == "invert") ? 2 : (fields[7] == "1") ? 1 : (fields[7] == "0") ? 0 : -1;
          bad = bad || fault.word >= words || fault.victim_word >= words || fault.word == fault.victim_word;
          bad = bad || fault.bit_number >= width || fault.victim_bit >= width || fault.value < 0 || fault.effect < 0;
        end
        "decoder": begin
          fault.kind = FAULT_DECODER;
          bad = fields.size() != 4 || !number_text(fields[2]) || !number_text(fields[3]);
          fault.value = fields[2].atoi();
          fault.word = fields[3].atoi();
          bad = bad || fault.value >= words || fault.word >= words || fault.value == fault.word;
        end
        "address", "data", "mask", "output": begin
          fault.kind = (fields[1] == "address") ? FAULT_ADDRESS : (fields[1] == "data") ? FAULT_DATA : (fields[1] == "mask") ? FAULT_MASK : FAULT_OUTPUT;
          bad = fields.size() != 4 || !number_text(fields[2]) || !number_text(fields[3]);
          fault.bit_number = fields[2].atoi();
          fault.value = fields[3].atoi();
          bad = bad || fault.value > 1 || fault.bit_number >= ((fault.kind == FAULT_ADDRESS) ? macro_address_bits(fault.macro) : width);
        end
        "enable": begin
          // Only a write enable held low leaves the outcome to the
          // specification: the others depend on what the pins carry in
          // cycles where the macro is idle.
          fault.kind = FAULT_ENABLE;
          bad = fields.size() != 4 || fields[2] != "wen" || fields[3] != "0";
          fault.bit_number = 1;
        end
        default: bad = 1'b1;
      endcase
      if (bad) fatal($sformatf("fault entry '%s' is malformed, does not fit its macro, or has no predicted outcome", entries[entry]));
      faults.push_back(fault);
    end
    if (faults.size() > MAX_FAULTS) fatal($sformatf("%0d faults given, the bench takes at most %0d", faults.size(), MAX_FAULTS));
  endfunction

  // Expected array behaviour with the faults. Bits are known or unknown, so
  // that a fault whose outcome rests on power-up contents is found out.

  function automatic void forget_arrays();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < COUNTER_WORDS; word++) begin
        array_value[macro][word] = '0;
        array_known[macro][word] = '0;
      end
      output_value[macro] = '0;
      output_known[macro] = '0;
    end
  endfunction

  function automatic bit fault_here(int index, int macro, fault_kind_t kind);
    return faults_armed && faults[index].macro == macro && faults[index].kind == kind;
  endfunction

  function automatic logic [63:0] held_pins(int macro, fault_kind_t kind, logic [63:0] pins);
    foreach (faults[index]) if (fault_here(index, macro, kind)) pins[faults[index].bit_number] = faults[index].value[0];
    return pins;
  endfunction

  function automatic logic [63:0] held_pin_mask(int macro, fault_kind_t kind);
    logic [63:0] held;
    held = '0;
    foreach (faults[index]) if (fault_here(index, macro, kind)) held[faults[index].bit_number] = 1'b1;
    return held;
  endfunction

  function automatic int decoded_word(int macro, int address);
    logic [63:0] pins;
    int word;
    pins = held_pins(macro, FAULT_ADDRESS, 64'(address));
    word = int'(pins[9:0]) % macro_words(macro);
    foreach (faults[index]) if (fault_here(index, macro, FAULT_DECODER) && word == faults[index].value) word = faults[index].word;
    return word;
  endfunction

  function automatic void simulate_write(int macro, int address, logic [63:0] data, logic [63:0] mask);
    int word;
    int position;
    logic [63:0] old_value;
    logic [63:0] old_known;
    logic [63:0] new_value;
    logic [63:0] new_known;
    logic [63:0] victim_value;
    logic [63:0] victim_known;
    logic target;
    bit certain;

    foreach (faults[index]) if (fault_here(index, macro, FAULT_ENABLE)) return;
    data = held_pins(macro, FAULT_DATA, data);
    mask = held_pins(macro, FAULT_MASK, mask) & width_mask(macro);
    word = decoded_word(macro, address);
    old_value = array_value[macro][word];
    old_known = array_known[macro][word];
    new_value = (old_value & ~mask) | (data & mask);
    new_known = old_known | mask;

    // Cells of the written word
    foreach (faults[index]) begin
      if (!faults_armed || faults[index].macro != macro || faults[index].word != word) continue;
      position = faults[index].bit_number;
      target = faults[index].value[0];
      if (faults[index].kind == FAULT_STUCK) begin
        new_value[position] = target;
        new_known[position] = 1'b1;
      end else if (faults[index].kind == FAULT_TRANSITION && new_known[position] && new_value[position] == target) begin
        if (old_known[position] && old_value[position] != target) new_value[position] = !target;
        else if (!old_known[position]) new_known[position] = 1'b0;
      end
    end

    // Victims of the aggressor cells in it
    foreach (faults[index]) begin
      if (!fault_here(index, macro, FAULT_COUPLING) || faults[index].word != word) continue;
      position = faults[index].bit_number;
      target = faults[index].value[0];
      if (!new_known[position] || new_value[position] != target) continue;
      if (old_known[position] && old_value[position] == target) continue;
      certain = old_known[position];
      victim_value = array_value[macro][faults[index].victim_word];
      victim_known = array_known[macro][faults[index].victim_word];
      position = faults[index].victim_bit;
      if (faults[index].effect == 2) begin
        if (certain) victim_value[position] = !victim_value[position];
        else victim_known[position] = 1'b0;
      end else if (certain) begin
        victim_value[position] = faults[index].effect[0];
        victim_known[position] = 1'b1;
      end else if (!(victim_known[position] && victim_value[position] == faults[index].effect[0])) begin
        victim_known[position] = 1'b0;
      end
      array_value[macro][faults[index].victim_word] = victim_value;
      array_known[macro][faults[index].victim_word] = victim_known;
    end

    array_value[macro][word] = new_value;
    array_known[macro][word] = new_known;
  endfunction

  function automatic void simulate_read(int macro, int address, output logic [63:0] value, output logic [63:0] known);
    int word;
    logic [63:0] held;
    word = decoded_word(macro, address);
    value = array_value[macro][word];
    known = array_known[macro][word];
    foreach (faults[index]) begin
      if (fault_here(index, macro, FAULT_STUCK) && faults[index].word == word) begin
        value[faults[index].bit_number] = faults[index].value[0];
        known[faults[index].bit_number] = 1'b1;
      end
    end
    held = held_pin_mask(macro, FAULT_OUTPUT);
    value = held_pins(macro, FAULT_OUTPUT, value);
    known = known | held;
    output_value[macro] = value;
    output_known[macro] = known;
  endfunction

  function automatic int element_operations(int element, output test_op_t operations[3]);
    case (element % 6)
      0: operations[0] = OP_W0;
      1, 3: begin
        operations[0] = OP_R0;
        operations[1] = OP_W1;
      end
      2, 4: begin
        operations[0] = OP_R1;
        operations[1] = OP_W0;
      end
      default: operations[0] = OP_R0;
    endcase
    if (element == 12 || element == 13) begin
      operations[0] = OP_W0;
      operations[1] = (element == 12) ? OP_W1_LOW : OP_W1_HIGH;
      operations[2] = (element == 12) ? OP_R_LOW : OP_R_HIGH;
      return 3;
    end
    return (element % 6 == 0 || element % 6 == 5) ? 1 : 2;
  endfunction

  // Runs the test over the expected arrays, in the order of its compare
  // cycles, and gives MACRO_FAIL and MBIST_FAILURE. Decided is 0 when some
  // compare before a macro's first mismatch rests on unknown bits.
  function automatic void simulate_test(output logic [7:0] fail_bits, output logic [31:0] failure, output bit decided);
    test_op_t operations[3];
    int count;
    int address;
    bit down;
    logic [63:0] background;
    logic [63:0] wanted;
    logic [63:0] value;
    logic [63:0] known;
    logic [63:0] full;
    bit open_question[MACROS];

    fail_bits = '0;
    failure = '0;
    decided = 1'b1;
    for (int macro = 0; macro < MACROS; macro++) begin
      open_question[macro] = 1'b0;
      output_known[macro] = '0;
    end

    for (int element = 0; element < ELEMENTS; element++) begin
      count = element_operations(element, operations);
      down = (element % 6 == 3 || element % 6 == 4) && element < 12;
      for (int step = 0; step < COUNTER_WORDS; step++) begin
        address = down ? COUNTER_WORDS - 1 - step : step;
        background = (element >= 6 && element < 12 && (address[0] ^ address[2])) ? '1 : '0;
        for (int operation = 0; operation < count; operation++) begin
          for (int macro = 0; macro < MACROS; macro++) begin
            if (address >= macro_words(macro)) continue;
            if (element >= 12 && (macro < 4 || macro > 5)) continue;
            full = width_mask(macro);
            case (operations[operation])
              OP_W0: simulate_write(macro, address, background, full);
              OP_W1: simulate_write(macro, address, ~background, full);
              OP_W1_LOW: simulate_write(macro, address, '1, 64'h0000_0000_FFFF_FFFF);
              OP_W1_HIGH: simulate_write(macro, address, '1, 64'hFFFF_FFFF_0000_0000);
              default: begin
                case (operations[operation])
                  OP_R0: wanted = background;
                  OP_R1: wanted = ~background;
                  OP_R_LOW: wanted = 64'h0000_0000_FFFF_FFFF;
                  default: wanted = 64'hFFFF_FFFF_0000_0000;
                endcase
                simulate_read(macro, address, value, known);
                if (fail_bits[macro]) continue;
                if (((value ^ wanted) & known & full) != '0) begin
                  if (fail_bits == '0) failure = {1'b1, 4'b0, 3'(macro), 3'b0, 5'(element), 6'b0, 10'(address)};
                  fail_bits[macro] = 1'b1;
                end else if ((~known & full) != '0) begin
                  open_question[macro] = 1'b1;
                end
              end
            endcase
          end
        end
      end
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      if (open_question[macro]) decided = 1'b0;
    end
  endfunction

  function automatic string failure_text(logic [31:0] failure);
    if (!failure[31]) return "none";
    return $sformatf("macro %0d element %0d address %0d", failure[26:24], failure[20:16], failure[9:0]);
  endfunction

  // Register access owned by the bench, with the expected response and a
  // read's expected value under a mask
  task automatic bench_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] response;
    bit completed;
    axi_acquire(BENCH);
    axi_write(address, data, 4'hF, response, completed);
    axi_release();
    if (!completed) fail($sformatf("write of %h to %s dropped", data, register_name(address)));
    else if (response != wanted) fail($sformatf("write of %h to %s answered %0d, expected %0d", data, register_name(address), response, wanted));
  endtask

  task automatic bench_read(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_acquire(BENCH);
    axi_read(address, data, response, completed);
    axi_release();
    if (!completed || response != OKAY) fail($sformatf("read of %s answered %0d", register_name(address), response));
    else if ((data & mask) != (wanted & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", register_name(address), data, wanted, mask));
  endtask

  task automatic check_held_results();
    logic [31:0] data;
    bench_read(MBIST_STATUS_ADDRESS, held_status, '1, data);
    bench_read(MBIST_FAILURE_ADDRESS, held_failure, '1, data);
  endtask

  // START write offered on a clk_axi edge without random delays, so that the
  // register file takes it a fixed number of cycles after the offer. The
  // monitor notes in_ready's fall in the cycle after the take, and its rise.
  task automatic start_write(input bit fresh, output logic [1:0] response, output bit completed);
    axi_acquire(BENCH);
    axi_sync();
    if (fresh) begin
      start_offer_cycle = 0;
      start_fall_cycle = 0;
      start_rise_cycle = 0;
    end
    start_window = 1'b1;
    axi_write_now(MBIST_CONTROL_ADDRESS, 32'h1, 4'hF, 1'b0, response, completed);
    start_window = 1'b0;
    axi_release();
    if (!completed) fail("START write dropped");
  endtask

  // Start of a test on an idle block. The expected result comes from the
  // arrays as the bench knows them.
  task automatic begin_test(output logic [7:0] fail_bits, output logic [31:0] failure, output bit started);
    logic [1:0] response;
    bit completed;
    bit decided;
    real test_ns;

    started = 1'b0;
    test_ns = (TEST_CYCLES + 100) * period_ns;
    faults_armed = faults.size() > 0 && $realtime >= fault_from_ns;
    if (faults.size() > 0 && $realtime < fault_from_ns && $realtime + test_ns > fault_from_ns) fatal("a fault sets in during a test");
    if (res_taken != taken_at_last_test) forget_arrays();
    simulate_test(fail_bits, failure, decided);
    if (!decided) fatal("the fault set gives no single outcome from unknown array contents");

    start_write(1'b1, response, completed);
    if (!completed) return;
    if (response != OKAY) begin
      fail($sformatf("START on an idle block answered %0d", response));
      return;
    end
    if (start_fall_cycle == 0) fail("in_ready did not fall after an accepted START");
    else if (start_latency < 0) start_latency = start_fall_cycle - 1 - start_offer_cycle;
    else if (start_fall_cycle - 1 - start_offer_cycle != start_latency) fail($sformatf("START taken %0d cycles after its offer, earlier %0d", start_fall_cycle - 1 - start_offer_cycle, start_latency));
    started = 1'b1;
    held_status = 32'h1;
    held_failure = '0;
    if (tests_run == 0) $display("FIGURE memory_test_start_ns %0d", int'($realtime));
    tests_run++;
  endtask

  // Waits for the end of a test, checks its length and irq, and returns 0
  // when a core reset cut it
  task automatic wait_test_end(input bit irq_on, input int owner_epoch, output bit ended);
    int waited;
    ended = 1'b0;
    waited = 0;
    while (start_rise_cycle == 0) begin
      @(posedge clk_core);
      if (owner_epoch != epoch) return;
      waited++;
      if (waited > TEST_TIMEOUT) fatal($sformatf("memory test not ended %0d cycles after its start", TEST_TIMEOUT));
    end
    ended = 1'b1;
    if (tests_run == 1) $display("FIGURE memory_test_end_ns %0d", int'($realtime));
    if (start_rise_cycle - start_fall_cycle != TEST_READY_LOW) fail($sformatf("in_ready low for %0d cycles over a test, expected %0d", start_rise_cycle - start_fall_cycle, TEST_READY_LOW));
    repeat (IRQ_CYCLES + 1) @(posedge clk_core);
    if (irq_on && (irq_rise_cycle <= start_rise_cycle || irq_rise_cycle > start_rise_cycle + IRQ_CYCLES)) begin
      fail($sformatf("irq rose %0d cycles after the edge that ended the test, expected 2 to %0d", irq_rise_cycle - start_rise_cycle + 1, IRQ_CYCLES + 1));
    end
    if (!irq_on && irq) fail("irq high at a test's end with IRQ_ENABLE[2] clear");
  endtask

  // Result registers and TEST_DONE after a test
  task automatic check_result(input logic [7:0] fail_bits, input logic [31:0] failure, input bit irq_on);
    logic [31:0] data;
    held_status = {16'd0, fail_bits, 5'd0, fail_bits != '0, 2'b10};
    held_failure = failure;
    taken_at_last_test = res_taken;
    if (fail_bits != '0) tests_failed++;
    $display("memory test %0d: MACRO_FAIL %02h, first failure %s", tests_run, fail_bits, failure_text(failure));
    check_held_results();
    bench_read(IRQ_STATUS_ADDRESS, 32'h4, 32'h4, data);
    bench_write(IRQ_STATUS_ADDRESS, 32'h4, OKAY);
    bench_read(IRQ_STATUS_ADDRESS, 32'h0, 32'h4, data);
    if (irq_on && irq) fail("irq still high after TEST_DONE was cleared");
  endtask

  // Accesses while a test runs: what it refuses and what it leaves alone
  task automatic checks_while_testing();
    logic [31:0] data;
    logic [31:0] weight_low;
    logic [31:0] weight_high;
    logic [1:0] response;
    bit completed;
    int row;

    bench_read(STATUS_ADDRESS, 32'h8, '1, data);
    bench_read(MBIST_STATUS_ADDRESS, 32'h1, '1, data);
    bench_read(MBIST_FAILURE_ADDRESS, 32'h0, '1, data);
    bench_read(MBIST_CONTROL_ADDRESS, 32'h0, '1, data);

    row = random_below(WEIGHT_ROWS);
    bench_read(WEIGHT_ADDRESS + 12'(8 * row), 32'h0, 32'h0, weight_low);
    bench_read(WEIGHT_ADDRESS + 12'(8 * row + 4), 32'h0, 32'h0, weight_high);
    bench_write(WEIGHT_ADDRESS + 12'(8 * row), weight_low ^ 32'h0FFF_0FFF, SLVERR);
    bench_write(WEIGHT_ADDRESS + 12'(8 * row + 4), weight_high ^ 32'h0FFF_0FFF, SLVERR);
    bench_read(WEIGHT_ADDRESS + 12'(8 * row), weight_low, '1, data);
    bench_read(WEIGHT_ADDRESS + 12'(8 * row + 4), weight_high, '1, data);
    bench_write(NEXT_MODE_ADDRESS, (next_mode == 15'h1201) ? 32'h0000_0110 : 32'h0000_1201, SLVERR);
    bench_write(NEXT_GROUPS_ADDRESS, 32'(~next_groups), SLVERR);
    bench_read(NEXT_MODE_ADDRESS, 32'(next_mode), '1, data);
    bench_read(NEXT_GROUPS_ADDRESS, 32'(next_groups), '1, data);

    bench_write(MBIST_CONTROL_ADDRESS, 32'h0, OKAY);
    bench_write(IRQ_ENABLE_ADDRESS, 32'(irq_enable), OKAY);
    start_write(1'b0, response, completed);
    if (completed && response != SLVERR) fail($sformatf("START while testing answered %0d", response));
    bench_read(MBIST_STATUS_ADDRESS, 32'h1, 32'h0000_0003, data);
  endtask

  // One test from an idle block, with irq or polling
  task automatic memory_test(input bit checks, input bit irq_on);
    logic [7:0] fail_bits;
    logic [31:0] failure;
    logic [31:0] data;
    bit started;
    bit ended;
    logic [2:0] old_enable;

    wait_idle(epoch);
    old_enable = irq_enable;
    bench_write(IRQ_ENABLE_ADDRESS, irq_on ? 32'h4 : 32'h0, OKAY);
    bench_write(IRQ_STATUS_ADDRESS, 32'h7, OKAY);
    check_held_results();
    irq_rise_cycle = 0;
    begin_test(fail_bits, failure, started);
    if (!started) return;
    if (checks) checks_while_testing();
    wait_test_end(irq_on, epoch, ended);
    if (!ended) return;
    bench_read(STATUS_ADDRESS, 32'h1, '1, data);
    check_result(fail_bits, failure, irq_on);
    bench_write(IRQ_ENABLE_ADDRESS, 32'(old_enable), OKAY);
  endtask

  // Tests as +fault asks: one with the faults, after a fault-free one when
  // they set in later
  task automatic fault_tests(input bit checks);
    int waited;
    if (fault_from_ns > 0.0) begin
      memory_test(checks, 1'b0);
      waited = 0;
      while ($realtime < fault_from_ns) begin
        @(posedge clk_core);
        waited++;
        if (waited > TEST_TIMEOUT) fatal("fault onset not reached");
      end
    end
    memory_test(checks, seed % 2 == 1);
  endtask

  // Records of a case up to its first RE; returns that RE's index
  task automatic play_prelude(input case_t loaded, output int first_re);
    logic [95:0] record;
    first_re = -1;
    for (int index = 0; index < loaded.stimulus_count; index++) begin
      record = stimulus[loaded.stimulus_first + index];
      case (record[95:92])
        OP_RE: begin
          first_re = index;
          return;
        end
        OP_GAP: idle(int'(record[63:32]), epoch, -1);
        OP_WRITE: play_write(record, epoch);
        OP_READ: play_read(record, epoch);
        OP_WAIT_IDLE: wait_idle(epoch);
        default: fatal("the case's records before its first RE are not all writes, reads, gaps or waits");
      endcase
    end
    fatal("the case has no RE");
  endtask

  // A START write meeting a transmission's first RE. The RE is set up to
  // show on in_valid from the register file's take of the write plus the
  // given offset; the offset that counts is the one seen at the pins. An RE
  // taken up to the take opens the transmission, so the start is refused; a
  // later RE waits for the test, which must pass. The case then runs on and
  // its output is checked. A second START while the test runs, or one during
  // the transmission's pass, must be refused.
  task automatic meet_start(input case_t loaded, input int offset, input bit again, input bit in_pass, input bit final_case, output int seen_offset);
    logic [7:0] fail_bits;
    logic [31:0] failure;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] second_response;
    bit completed;
    bit second_completed;
    bit decided;
    int first_re;
    int delay;
    int take;
    int owner_epoch;
    string outcome;

    seen_offset = 0;
    owner_epoch = epoch;
    play_prelude(loaded, first_re);
    wait_idle(owner_epoch);
    faults_armed = faults.size() > 0 && $realtime >= fault_from_ns;
    if (res_taken != taken_at_last_test) forget_arrays();
    simulate_test(fail_bits, failure, decided);
    if (!decided) fatal("the fault set gives no single outcome from unknown array contents");
    bench_write(IRQ_STATUS_ADDRESS, 32'h7, OKAY);

    // The write goes out on a clk_axi edge, as when its latency was measured
    delay = start_latency + offset;
    steady_stream = 1'b1;
    axi_acquire(BENCH);
    axi_sync();
    if (delay < 0 && (-delay) % 2 == 1) @(posedge clk_core);
    start_offer_cycle = 0;
    start_fall_cycle = 0;
    start_rise_cycle = 0;
    offer_cycle = 0;
    offer_watch = 1'b1;
    fork
      begin
        if (delay < 0) repeat (-delay) @(posedge clk_core);
        start_window = 1'b1;
        axi_write_now(MBIST_CONTROL_ADDRESS, 32'h1, 4'hF, 1'b0, response, completed);
        start_window = 1'b0;
        axi_release();
        if (again && completed && response == OKAY) begin
          repeat (100 + random_below(2000)) @(posedge clk_core);
          start_write(1'b0, second_response, second_completed);
          if (second_completed && second_response != SLVERR) fail($sformatf("START while testing answered %0d", second_response));
        end
      end
      begin
        if (delay > 0) repeat (delay) @(posedge clk_core);
        send_re(stimulus[loaded.stimulus_first + first_re][79:32], owner_epoch, -1);
      end
    join
    offer_watch = 1'b0;
    steady_stream = 1'b0;
    if (!completed) return;

    repeat (REFUSED_READY_LOW + 2) @(posedge clk_core);
    if (start_fall_cycle == 0 || start_offer_cycle == 0 || offer_cycle == 0) begin
      fail($sformatf("START or RE not seen, or in_ready did not fall, at offset %0d", offset));
      return;
    end
    take = start_fall_cycle - 1;
    seen_offset = offer_cycle - take;
    if (take - start_offer_cycle != start_latency) fail($sformatf("START taken %0d cycles after its offer, earlier %0d", take - start_offer_cycle, start_latency));
    if (response != ((seen_offset <= 0) ? SLVERR : OKAY)) fail($sformatf("START with the first RE offered %0d cycles after its take answered %0d", seen_offset, response));
    if (response == SLVERR) begin
      if (transfer_cycle != offer_cycle) fail($sformatf("first RE offered %0d cycles after a START's take was taken %0d cycles after it", seen_offset, transfer_cycle - take));
      if (start_rise_cycle - start_fall_cycle != REFUSED_READY_LOW) fail($sformatf("in_ready low for %0d cycles after a refused START, expected %0d", start_rise_cycle - start_fall_cycle, REFUSED_READY_LOW));
      check_held_results();
      bench_read(IRQ_STATUS_ADDRESS, 32'h0, 32'h4, data);
    end else begin
      tests_run++;
      if (transfer_cycle != start_rise_cycle) fail($sformatf("first RE taken %0d cycles after in_ready rose at a test's end", transfer_cycle - start_rise_cycle));
      if (start_rise_cycle - start_fall_cycle != TEST_READY_LOW) fail($sformatf("in_ready low for %0d cycles over a test, expected %0d", start_rise_cycle - start_fall_cycle, TEST_READY_LOW));
      check_result(fail_bits, failure, 1'b0);
    end
    outcome = (response == SLVERR) ? "SLVERR" : "OKAY";
    $display("START with the first RE offered %0d cycles after its take: %s, RE taken %0d cycles after the take", seen_offset, outcome, transfer_cycle - take);

    fork
      play_case(loaded, 1'b0, first_re + 1, final_case);
      if (in_pass) begin
        wait (final_output_due || owner_epoch != epoch);
        repeat (1 + random_below(200)) @(posedge clk_core);
        start_write(1'b0, second_response, second_completed);
        if (second_completed && second_response != SLVERR) fail($sformatf("START during a pass answered %0d", second_response));
        check_held_results();
      end
    join
  endtask

  // START writes meeting a transmission's first RE, from 5 cycles after the
  // RE's transfer to 5 cycles before it is offered, then a pass and a test
  // that meet a START
  localparam int MEET_SPAN = 5;

  task automatic run_memory_meet();
    int seen_offset;
    int accepted;
    bit seen[2 * MEET_SPAN + 3];

    load_case("short", short_case);
    memory_test(1'b1, 1'b1);
    accepted = 0;
    foreach (seen[index]) seen[index] = 1'b0;
    for (int offset = -MEET_SPAN; offset <= MEET_SPAN; offset++) begin
      meet_start(short_case, offset, offset == 2, offset == MEET_SPAN, offset == MEET_SPAN, seen_offset);
      if (seen_offset > 0) accepted++;
      if (seen_offset >= -MEET_SPAN - 1 && seen_offset <= MEET_SPAN + 1) seen[seen_offset + MEET_SPAN + 1] = 1'b1;
    end
    for (int offset = -3; offset <= 3; offset++) begin
      if (!seen[offset + MEET_SPAN + 1]) fail($sformatf("no START met a first RE offered %0d cycles after its take", offset));
    end
    if (tests_run != accepted + 1 || tests_failed != 0) fail($sformatf("%0d tests ran and %0d failed, expected %0d and 0", tests_run, tests_failed, accepted + 1));
  endtask

  // START writes meeting the first RE of the short case around the take,
  // after the tests of a case run
  task automatic meet_phase();
    int seen_offset;
    for (int offset = -1; offset <= 1; offset++) begin
      meet_start(short_case, offset, 1'b0, offset == 1, offset == 1, seen_offset);
    end
  endtask

  // Core resets at points through a test, each followed by the recovery of
  // the reset runs, then an AXI reset during a test, which goes on, and a
  // last test and the short case
  task automatic run_memory_reset();
    int points[6] = '{40, 1500, 9000, 17000, 22000, TEST_CYCLES - 2};
    logic [7:0] fail_bits;
    logic [31:0] failure;
    logic [31:0] data;
    bit started;
    bit ended;

    load_case("short", short_case);
    foreach (points[index]) begin
      wait_idle(epoch);
      begin_test(fail_bits, failure, started);
      if (!started) continue;
      repeat (points[index] - (cycle - start_fall_cycle) + 1) @(posedge clk_core);
      reset_and_recover(1'b0, CORE_RESET_CYCLES + random_below(4));
      check_held_results();
      bench_read(IRQ_STATUS_ADDRESS, 32'h0, 32'h4, data);
    end

    wait_idle(epoch);
    begin_test(fail_bits, failure, started);
    if (started) begin
      repeat (5000) @(posedge clk_core);
      axi_acquire(BENCH);
      drive_reset_pins(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
      axi_release();
      bench_read(MBIST_STATUS_ADDRESS, 32'h1, '1, data);
      wait_test_end(1'b0, epoch, ended);
      if (ended) check_result(fail_bits, failure, 1'b0);
    end

    memory_test(1'b1, 1'b1);
    play_case(short_case, 1'b0, 0, 1'b1);
    if (tests_run != 8 || tests_failed != 0) fail($sformatf("%0d tests ran and %0d failed, expected 8 and 0", tests_run, tests_failed));
  endtask

  // test_mode raised in element 1 for some cycles, where every macro input
  // goes back to the functional path. The writes of element 1 that it
  // covers are lost, so every macro fails in element 2 at the first word
  // that lost its write. The test goes on to its usual end and a new one
  // passes.
  localparam int TEST_MODE_FROM = 1024 + 2 * 100;
  localparam int TEST_MODE_CYCLES = 40;
  localparam int TEST_MODE_SLACK = 4;

  task automatic run_memory_test_mode();
    logic [7:0] fail_bits;
    logic [31:0] failure;
    logic [31:0] data;
    bit started;
    bit ended;
    int first_lost;

    if (faults.size() > 0) fatal("the test_mode run takes no faults");
    load_case("short", short_case);
    memory_test(1'b0, 1'b0);
    wait_idle(epoch);
    begin_test(fail_bits, failure, started);
    if (!started) return;

    // Test cycle 0 follows the start edge, which ends the cycle after the fall
    repeat (TEST_MODE_FROM - (cycle - start_fall_cycle - 2)) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (TEST_MODE_CYCLES) @(negedge clk_core);
    test_mode = 1'b0;
    wait_test_end(1'b0, epoch, ended);
    if (!ended) return;

    first_lost = (TEST_MODE_FROM - 1024) / 2;
    bench_read(MBIST_STATUS_ADDRESS, 32'h0000_FF06, '1, data);
    bench_read(MBIST_FAILURE_ADDRESS, 32'h8002_0000, 32'hFFFF_FC00, data);
    if (data[9:0] + TEST_MODE_SLACK < first_lost || data[9:0] > first_lost + TEST_MODE_SLACK) fail($sformatf("first failure after test_mode at address %0d, expected %0d to %0d", data[9:0], first_lost - TEST_MODE_SLACK, first_lost + TEST_MODE_SLACK));
    $display("memory test with test_mode from test cycle %0d for %0d cycles: MBIST_STATUS %h, first failure at address %0d", TEST_MODE_FROM, TEST_MODE_CYCLES, 32'h0000_FF06, data[9:0]);
    bench_write(IRQ_STATUS_ADDRESS, 32'h4, OKAY);
    held_status = 32'h0000_FF06;
    held_failure = data;
    taken_at_last_test = -1;

    memory_test(1'b0, 1'b1);
    play_case(short_case, 1'b0, 0, 1'b1);
    if (tests_failed != 0) fail("a test failed after test_mode fell");
  endtask

  // Memory-test phase of a case run: the tests that +fault asks for, before
  // or after the case, with STARTs refused during the short case and its
  // pass, and the short case after a test
  task automatic memory_phase(input bit after);
    logic [1:0] response;
    bit completed;
    int owner_epoch;
    int taken;
    logic [31:0] data;

    owner_epoch = epoch;
    load_case("short", short_case);
    check_held_results();
    bench_read(MBIST_CONTROL_ADDRESS, 32'h0, '1, data);
    wait_idle(owner_epoch);
    bench_write(MBIST_CONTROL_ADDRESS, 32'h0, OKAY);
    check_held_results();
    bench_write(IRQ_STATUS_ADDRESS, 32'h7, OKAY);

    // Refused while the short case is open and while its pass runs
    taken = res_taken;
    fork
      play_case(short_case, 1'b0, 0, 1'b0);
      begin
        wait (res_taken >= taken + 20 || owner_epoch != epoch);
        start_write(1'b1, response, completed);
        if (completed && response != SLVERR) fail($sformatf("START while a transmission is open answered %0d", response));
        repeat (REFUSED_READY_LOW + 2) @(posedge clk_core);
        if (start_fall_cycle == 0 || start_rise_cycle - start_fall_cycle != REFUSED_READY_LOW) fail($sformatf("in_ready low for %0d cycles after a refused START, expected %0d", start_rise_cycle - start_fall_cycle, REFUSED_READY_LOW));
        check_held_results();
        wait (final_output_due || owner_epoch != epoch);
        repeat (1 + random_below(300)) @(posedge clk_core);
        start_write(1'b1, response, completed);
        if (completed && response != SLVERR) fail($sformatf("START during a pass answered %0d", response));
        check_held_results();
      end
    join

    fault_tests(1'b1);
    if (after) play_case(short_case, 1'b0, 0, 1'b1);
  endtask

  // A core reset at a random point of a test, then the tests of the run
  task automatic memory_reset_phase();
    logic [7:0] fail_bits;
    logic [31:0] failure;
    logic [31:0] data;
    bit started;

    load_case("short", short_case);
    wait_idle(epoch);
    begin_test(fail_bits, failure, started);
    if (!started) return;
    repeat (100 + random_below(TEST_CYCLES - 200)) @(posedge clk_core);
    reset_and_recover(1'b0, CORE_RESET_CYCLES);
    check_held_results();
    bench_read(IRQ_STATUS_ADDRESS, 32'h0, 32'h4, data);
    fault_tests(1'b0);
    play_case(short_case, 1'b0, 0, 1'b1);
  endtask

  task automatic run_memory_workload();
    memory_test(1'b0, 1'b0);
    case_name = "workload";
    run_case();
  endtask

  task automatic run_memory_faults();
    if (faults.size() == 0) fatal("no +fault given");
    fault_tests(1'b1);
    if (tests_failed == 0) fail("no test failed with the faults");
  endtask

  // Runs

  task automatic run_case();
    if (case_name == "") fatal("no +case given");
    load_case(case_name, main_case);
    close_writes_on = 1'b1;
    play_case(main_case, 1'b0, 0, 1'b1);
    if (close_writes == 0) fail("no weight write offered at a transmission's close");
    else $display("weight writes offered at a transmission's close: %0d, closing edge on clk_axi %0d, between clk_axi edges %0d", close_writes, close_writes_on_axi_edge, close_writes - close_writes_on_axi_edge);
    if (meet_trials > 0) begin
      $display("MARKER_ERRORS after a write meeting two malformed REs: 0 in %0d trials, 1 in %0d, 2 in %0d", meet_counts[0], meet_counts[1], meet_counts[2]);
      for (int count = 0; count < MEET_COUNTS; count++) begin
        if (meet_counts[count] == 0) fail($sformatf("no write meeting two malformed REs left MARKER_ERRORS at %0d", count));
      end
    end
    if (test_name == "workload") begin
      if (bursts == 0) fail("no output burst to measure");
      else $display("FIGURE out_re_per_kcycle %0d", lowest_rate);
    end else if (test_name == "memory_workload") begin
      $display("output REs per 1000 cycles inside a burst: lowest %0d", lowest_rate);
      if (bursts == 0 || lowest_rate < 1000) fail("the workload after a test ran below 1000 REs per 1000 cycles");
    end
  endtask

  // Core reset, alone or with the AXI reset, at a random point of the short
  // case or of random traffic
  task automatic run_reset_mid_traffic(input bit axi);
    int length;
    int cut;
    int cycles;
    load_case("short", short_case);
    load_case("workload", traffic_case);
    cycles = cycle;
    play_case(short_case, 1'b0, 0, 1'b0);
    cycles = cycle - cycles;
    for (int iteration = 0; iteration < MID_TRAFFIC_RESETS; iteration++) begin
      length = (iteration % 3 == 2) ? CORE_RESET_CYCLES + 1 + random_below(24) : CORE_RESET_CYCLES;
      cut = 1 + random_below(cycles);
      if (iteration % 2 == 1) begin
        random_settings();
        start_traffic();
      end
      fork
        if (iteration % 2 == 0) play_case(short_case, 1'b0, 0, 1'b0);
        begin
          repeat (cut) @(posedge clk_core);
          fork
            stray_access();
          join_none
          repeat (random_below(12)) @(posedge clk_core);
          reset_and_recover(axi, length);
        end
      join
    end
    wait_outputs(expect_count, epoch);
    repeat (QUIET_CYCLES) @(posedge clk_core);
  endtask

  // AXI resets while a case runs, whose output must still match
  task automatic axi_reset_during(input int cycles);
    logic [31:0] data;
    logic [2:0] old_enable;
    logic [2:0] new_enable;
    logic [1:0] response;
    bit completed;
    int kind;
    for (int iteration = 0; iteration < AXI_RESETS; iteration++) begin
      repeat (cycles / (AXI_RESETS + 1) / 2 + random_below(cycles / (AXI_RESETS + 1))) @(posedge clk_core);
      axi_acquire(BENCH);
      old_enable = irq_enable;
      new_enable = ~old_enable;
      kind = iteration % 3;
      fork
        begin
          case (kind)
            0: begin
              axi_read(ID_ADDRESS, data, response, completed);
              if (completed && (response != OKAY || (data & ID_MASK) != id_value)) fail($sformatf("ID read before an AXI reset returned %h, response %0d", data, response));
            end
            1: begin
              axi_write(IRQ_ENABLE_ADDRESS, 32'(new_enable), 4'hF, response, completed);
              if (completed && response != OKAY) fail($sformatf("IRQ_ENABLE write before an AXI reset answered %0d", response));
            end
            default: begin
              axi_read(IRQ_ENABLE_ADDRESS, data, response, completed);
              if (completed && (response != OKAY || data != 32'(old_enable))) fail($sformatf("IRQ_ENABLE read before an AXI reset returned %h, response %0d", data, response));
            end
          endcase
          if (!completed) in_flight_dropped++;
        end
        begin
          repeat (random_below(16)) @(posedge clk_core);
          drive_reset_pins(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
        end
      join
      if (in_valid) offered_after_axi_reset++;
      axi_read(IRQ_ENABLE_ADDRESS, data, response, completed);
      if (!completed || response != OKAY) fail($sformatf("first access after an AXI reset answered %0d", response));
      else if (data != 32'(old_enable) && !(kind == 1 && data == 32'(new_enable))) fail($sformatf("IRQ_ENABLE reads %h after an AXI reset, was %h", data, old_enable));
      irq_enable = data[2:0];
      if (data[2:0] != old_enable) begin
        axi_write(IRQ_ENABLE_ADDRESS, 32'(old_enable), 4'hF, response, completed);
        if (!completed || response != OKAY) fail("IRQ_ENABLE restore after an AXI reset failed");
      end
      axi_release();
    end
  endtask

  task automatic run_reset_axi();
    string name;
    name = (case_name == "") ? "hop" : case_name;
    load_case(name, main_case);
    fork
      play_case(main_case, 1'b0, 0, 1'b1);
      axi_reset_during(case_cycles(main_case));
    join
    if (offered_after_axi_reset == 0) fail("no AXI reset ended with an RE offered");
    $display("AXI resets with an RE offered at release: %0d of %0d", offered_after_axi_reset, AXI_RESETS);
  endtask

  // Length of one access in clk_core cycles, block quiet
  task automatic access_length(input bit write, output int cycles);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    realtime start;
    axi_acquire(BENCH);
    axi_sync();
    start = $realtime;
    if (write) axi_write(NEXT_GROUPS_ADDRESS, 32'(next_groups), 4'hF, response, completed);
    else axi_read(ID_ADDRESS, data, response, completed);
    axi_release();
    if (!completed || response != OKAY) fail("access in a quiet block failed");
    cycles = int'(($realtime - start) / period_ns);
  endtask

  // Reset asserted in each clk_core cycle of one access, from random traffic.
  // A negative offset starts the access that many cycles after the reset, so
  // that it meets the core reset on its way through the synchronizers.
  task automatic sweep_step(input bit core, input bit axi, input bit write, input int offset, output string outcome);
    logic [31:0] data;
    logic [31:0] value;
    logic [10:0] old_groups;
    logic [10:0] new_groups;
    logic [1:0] response;
    bit completed;
    int owner_epoch;
    realtime accepted;

    if (random_below(2) == 0) random_settings();
    start_traffic();
    repeat (50 + random_below(400)) @(posedge clk_core);
    axi_acquire(BENCH);
    owner_epoch = epoch;
    old_groups = next_groups;
    new_groups = ~old_groups;
    value = core ? '0 : 32'(new_groups);
    completed = 1'b0;
    response = OKAY;
    fork
      begin
        if (offset < 0) begin
          axi_sync();
          repeat (-offset) @(posedge clk_core);
        end
        if (write) axi_write(NEXT_GROUPS_ADDRESS, value, 4'hF, response, completed);
        else axi_read(ID_ADDRESS, data, response, completed);
        accepted = accept_time;
        axi_release();
      end
      begin
        axi_sync();
        if (offset > 0) repeat (offset) @(posedge clk_core);
        if (core) reset_and_recover(axi, CORE_RESET_CYCLES);
        else drive_reset_pins(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
      end
    join

    if (!completed) begin
      outcome = "-";
      in_flight_dropped++;
    end else if (response == SLVERR) begin
      outcome = "S";
      in_flight_slverr++;
      if (owner_epoch == epoch) fail("SLVERR for an access that no core reset cut");
      if (!write && data != '0) fail($sformatf("read answered SLVERR at a core reset with data %h", data));
    end else begin
      outcome = "O";
      if (owner_epoch != epoch) in_flight_normal++;
      if (offset < 0) check_accept_time(accepted);
      if (response != OKAY || (!write && (data & ID_MASK) != id_value)) fail($sformatf("access around a reset returned %h, response %0d", data, response));
    end

    if (!core) begin
      axi_acquire(BENCH);
      if (write) begin
        axi_read(NEXT_GROUPS_ADDRESS, data, response, completed);
        if (!completed || response != OKAY) fail("first access after an AXI reset failed");
        else if (data != 32'(old_groups) && data != value) fail($sformatf("NEXT_GROUPS reads %h after an AXI reset cut the write of %h over %h", data, value, old_groups));
        else if (outcome == "O" && data != value) fail($sformatf("NEXT_GROUPS reads %h after a completed write of %h", data, value));
        next_groups = data[10:0];
      end else begin
        axi_read(ID_ADDRESS, data, response, completed);
        if (!completed || response != OKAY || (data & ID_MASK) != id_value) fail($sformatf("ID read after an AXI reset returned %h, response %0d", data, response));
      end
      axi_release();
      stop_traffic();
    end
  endtask

  task automatic run_reset_sweep();
    int lengths[2];
    string outcome;
    string line;
    string kind_name;
    load_case("short", short_case);
    load_case("workload", traffic_case);
    check_read_first();
    access_length(1'b0, lengths[0]);
    access_length(1'b1, lengths[1]);
    $display("access lengths in clk_core cycles: read %0d, write %0d", lengths[0], lengths[1]);
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        line = "";
        for (int offset = (kind == 0) ? -CORE_RESET_CYCLES : 0; offset <= lengths[write] + 1; offset += (offset < 0) ? 2 : 1) begin
          sweep_step(kind != 1, kind != 0, write != 0, offset, outcome);
          if (offset == 0 && kind == 0) line = {line, " "};
          line = {line, outcome};
        end
        if (kind == 0) kind_name = "core reset";
        else if (kind == 1) kind_name = "AXI reset";
        else kind_name = "both resets";
        if (write != 0) kind_name = {kind_name, " in each cycle of a write"};
        else kind_name = {kind_name, " in each cycle of a read"};
        $display("%s: %s", kind_name, line);
      end
    end
    stop_traffic();
    play_case(short_case, 1'b0, 0, 1'b1);
  endtask

  initial begin
    wait (options_ready);
    $display("run: test %s, case %s, period %0.3f ns, seed %0d, version %0d, ID version %0d", test_name, case_name, period_ns, seed, version, id_version);
    if (version < 1 || version > 2) fatal($sformatf("+version=%0d, the bench knows versions 1 and 2", version));
    if (!$value$plusargs("mbist=%s", memory_mode)) memory_mode = "";
    if (memory_mode != "" && memory_mode != "before" && memory_mode != "test_mode" && memory_mode != "after" && memory_mode != "meet" && memory_mode != "reset") begin
      fatal($sformatf("+mbist=%s, the bench knows before, test_mode, after, meet and reset", memory_mode));
    end
    read_faults();
    if (faults.size() > 0) $display("faults: %s, from %0.1f ns", fault_text, fault_from_ns);
    if (watchdog_cycles == 0) watchdog_cycles = 1000000;
    forget_arrays();
    power_up();
    if (memory_mode == "before") memory_phase(1'b0);
    if (memory_mode == "test_mode") run_memory_test_mode();
    if (memory_mode == "before" || memory_mode == "test_mode") bench_write(IRQ_STATUS_ADDRESS, 32'h7, OKAY);
    case (test_name)
      "reset_core": run_reset_mid_traffic(1'b0);
      "reset_both": run_reset_mid_traffic(1'b1);
      "reset_axi": run_reset_axi();
      "reset_sweep": run_reset_sweep();
      "memory_meet": run_memory_meet();
      "memory_reset": run_memory_reset();
      "memory_test_mode": run_memory_test_mode();
      "memory_workload": run_memory_workload();
      "memory_faults": run_memory_faults();
      default: run_case();
    endcase
    if (memory_mode == "after" || memory_mode == "meet") memory_phase(1'b1);
    if (memory_mode == "meet") meet_phase();
    if (memory_mode == "reset") memory_reset_phase();
    if (faults.size() > 0 && tests_failed == 0) fail("the faults failed no test");
    if (tests_run > 0) $display("memory tests: %0d started, %0d failed as expected", tests_run, tests_failed);
    $display("stream: %0d REs taken, %0d group closes tracked, %0d output bursts checked", res_taken, group_closes, bursts);
    if (in_flight_slverr + in_flight_normal + in_flight_dropped > 0) $display("accesses cut by resets: %0d SLVERR, %0d answered, %0d dropped", in_flight_slverr, in_flight_normal, in_flight_dropped);
    if (core_resets > 0) $display("after %0d core resets: in_ready high by cycle %0d, first access accepted by cycle %0d", core_resets, slowest_in_ready, slowest_axi_accept);
    finish_run();
  end

endmodule
