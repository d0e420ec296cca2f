// Shared sizes of the slice and the top
package hsw_pkg;

  // correlator taps, 32 to 64, set from the first synthesis
  localparam int LAGS = 34;

  // buffer and codeword framing
  localparam int ADDR_W = 9;
  localparam int WORD_W = 16;
  localparam int MSE_W = 16;
  localparam int DESC_DEPTH = 8;
  localparam int HEADER_WORDS = 32;
  localparam int PEAK_W = 10;
  localparam int LAG_W = 7;

  // scan chains per shift group
  localparam int SLICE_CHAINS = 13;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * SLICE_CHAINS;

  // slice configuration addresses
  localparam logic [3:0] CFG_CTRL = 4'd0;
  localparam logic [3:0] CFG_FILL_TARGET = 4'd1;
  localparam logic [3:0] CFG_PEAK_MIN = 4'd2;
  localparam logic [3:0] CFG_HYSTERESIS = 4'd3;
  localparam logic [3:0] CFG_SILENCE = 4'd4;
  localparam logic [3:0] CFG_RUN = 4'd7;

  // configuration defaults
  localparam logic [15:0] DEF_CTRL = 16'd1;
  localparam logic [15:0] DEF_FILL_TARGET = 16'd328;
  localparam logic [15:0] DEF_PEAK_MIN = 16'd448;
  localparam logic [15:0] DEF_HYSTERESIS = 16'd2;
  localparam logic [15:0] DEF_SILENCE = 16'd64;

  // identity
  localparam logic [31:0] APB_ID = 32'h4853_0100;
  localparam logic [31:0] JTAG_IDCODE = 32'h1485_3001;

endpackage
