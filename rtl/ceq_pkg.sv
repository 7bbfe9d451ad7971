// Shared sizes of the ceq block
package ceq_pkg;

  // interpolator taps, one history bank each
  localparam int TAPS = 4;

  // subcarriers and positions
  localparam int MAX_SUBCARRIERS = 72;
  localparam int NBIOT_SUBCARRIERS = 12;
  localparam int SYMBOLS = 14;

  // sample and result widths
  localparam int SAMPLE_BITS = 16;
  localparam int WEIGHT_BITS = 12;
  localparam int SUM_BITS = 24;
  localparam int NUMERATOR_BITS = 22;
  localparam int DENOMINATOR_BITS = 20;

  // weight table, one row per group size and place
  localparam int WEIGHT_ROWS = 15;

  // memory sizes
  localparam int HISTORY_WORDS = 256;
  localparam int HISTORY_WIDTH = 48;
  localparam int HISTORY_SUM_BASE = 128;
  localparam int DELAY_WORDS = 1024;
  localparam int COMBINER_WORDS = 512;
  localparam int BANK_BITS = $clog2(TAPS);

  // active settings
  typedef struct packed {
    logic        mode;
    logic [1:0]  group_log2;
    logic [2:0]  ref_shift;
    logic [2:0]  first_symbol;
    logic [10:0] groups_minus_1;
  } settings_t;

  // memory test
  localparam int TEST_MACROS = 8;
  localparam int TEST_WORDS = 1024;

  // Broadcast of one test operation, the same for every macro
  typedef struct packed {
    logic       active;
    logic       valid;
    logic       write;
    logic [9:0] address;
    logic       value_low;
    logic       value_high;
    logic       mask_low;
    logic       mask_high;
    logic       mask_element;
    logic       checkerboard;
  } test_bus_t;

endpackage
