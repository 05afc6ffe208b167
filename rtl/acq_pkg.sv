// Shared widths, word layouts and codes
package acq_pkg;

  // ADC samples and history
  localparam int SAMPLE_WIDTH = 10;
  localparam int GAIN_WIDTH = 7;
  localparam int HIST_PTR_WIDTH = 11;
  localparam int HIST_INDEX_WIDTH = 10;
  localparam int HIST_WORD_WIDTH = 28;

  typedef logic [HIST_PTR_WIDTH-1:0] hist_ptr_t;

  typedef struct packed {
    logic                           valid;
    logic [GAIN_WIDTH-1:0]          gain;
    logic signed [SAMPLE_WIDTH-1:0] q;
    logic signed [SAMPLE_WIDTH-1:0] i;
  } hist_word_t;

  // NCO phase: history pointer over a 13-bit fraction
  localparam int NCO_PHASE_WIDTH = 24;
  localparam int NCO_FRAC_WIDTH = 13;
  localparam logic [NCO_PHASE_WIDTH-1:0] NCO_STEP = 24'd29789;

  // Interpolated samples carry four times the history scale
  localparam int INTERP_WIDTH = 12;

  // AGC
  typedef enum logic [1:0] {
    AGC_COARSE   = 2'd0,
    AGC_FINE     = 2'd1,
    AGC_FROZEN   = 2'd2,
    AGC_TRACKING = 2'd3
  } agc_state_t;

  localparam logic [GAIN_WIDTH-1:0] AGC_GAIN_RESET = 7'd64;
  localparam int WINDOW_LONG = 40;
  localparam int WINDOW_SHORT = 32;
  localparam int WINDOW_POWER_WIDTH = 26;

  // AGC budget in cycles from the window's last sample at the FIFO output,
  // of which ingress takes the first INGRESS_LATENCY
  localparam int INGRESS_LATENCY = 3;
  localparam int AGC_LATENCY_LIMIT = 8;

  // Hand-off modes
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_DSSS = 2'd1;
  localparam logic [1:0] MODE_OFDM = 2'd2;

endpackage
