// Reference arithmetic of the acquisition testbench
package acq_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_DSSS_THRESH   = 16'h000C;
  localparam logic [15:0] REG_OFDM_THRESH   = 16'h0010;
  localparam logic [15:0] REG_TRACK         = 16'h0014;
  localparam logic [15:0] REG_AGC           = 16'h0018;
  localparam logic [15:0] REG_LOSS          = 16'h001C;
  localparam logic [15:0] REG_LENGTH        = 16'h0020;
  localparam logic [15:0] REG_SAMPLE_COUNT  = 16'h0024;
  localparam logic [15:0] REG_PROFILE_COUNT = 16'h0028;
  localparam logic [15:0] REG_CFO           = 16'h002C;
  localparam logic [15:0] REG_METRICS       = 16'h0030;
  localparam logic [15:0] REG_PACKETS       = 16'h0034;
  localparam logic [15:0] WINDOW_HISTORY    = 16'h1000;
  localparam logic [15:0] WINDOW_BARKER     = 16'h2000;
  localparam logic [15:0] WINDOW_OFDM0      = 16'h3000;
  localparam logic [15:0] WINDOW_OFDM1      = 16'h3400;

  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_DSSS   = 32'h0000_0002;
  localparam logic [31:0] CTRL_OFDM   = 32'h0000_0004;
  localparam logic [31:0] CTRL_ABORT  = 32'h0000_0100;
  localparam logic [31:0] CTRL_RUN    = CTRL_ENABLE | CTRL_DSSS | CTRL_OFDM;

  localparam logic [31:0] STATUS_HANDOFF  = 32'h0000_0004;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0010;
  localparam logic [31:0] STATUS_ADC_RESET = 32'h0000_0020;

  localparam int HISTORY_DEPTH = 1024;
  localparam int OVERFLOW_LAG = 1008;
  localparam int INITIAL_GAIN = 64;

  // Barker chips in transmit order
  localparam int BARKER [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // radio gain model, 0.5 dB a code, ADC code = antenna level / 16 at code 64
  function automatic int adc_code(int antenna, int gain);
    real scale;
    scale = (2.0 ** ((real'(gain) - 64.0) / 12.0)) / 16.0;
    return saturate(round_half_away(real'(antenna) * scale), 10);
  endfunction

  // DC removal, one step of the Q10.8 accumulator
  function automatic int dc_output(int x, int accumulator);
    return saturate(x - ((accumulator + 128) >>> 8), 10);
  endfunction

  function automatic int dc_update(int x, int accumulator);
    return accumulator + (((x <<< 8) - accumulator + 512) >>> 10);
  endfunction

  // half-band decimator output at even history index n
  function automatic int decimate(int x6, int x4, int x3, int x2, int x0);
    int sum;
    sum = -x6 + 9 * x4 + 16 * x3 + 9 * x2 - x0;
    return saturate(sum >>> 3, 12);
  endfunction

  // max + min/2 estimate of a complex magnitude, the half rounded down
  function automatic longint magnitude(longint re, longint im);
    longint larger;
    longint smaller;
    larger = (re < 0) ? -re : re;
    smaller = (im < 0) ? -im : im;
    if (smaller > larger) begin
      larger = smaller;
      smaller = (re < 0) ? -re : re;
    end
    return larger + (smaller >>> 1);
  endfunction

  // OFDM metric from the lag-16 autocorrelation and the power of the newest 16 outputs
  function automatic int ofdm_metric(longint corr_re, longint corr_im, longint power);
    longint value;
    if (power == 0)
      return 0;
    value = (256 * magnitude(corr_re, corr_im)) / power;
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    int shift;
    shift = 32 - bits;
    return int'($signed(value << shift)) >>> shift;
  endfunction

  // distance between two CFO codes of 4096 per turn
  function automatic int cfo_distance(int a, int b);
    int difference;
    difference = (a - b) % 4096;
    if (difference < 0)
      difference += 4096;
    if (difference >= 2048)
      difference -= 4096;
    return (difference < 0) ? -difference : difference;
  endfunction

  // normalised correlation of 11 chips with the Barker code
  function automatic real barker_match(int chip_i [11], int chip_q [11]);
    real sum_i;
    real sum_q;
    real energy;
    sum_i = 0.0;
    sum_q = 0.0;
    energy = 0.0;
    for (int k = 0; k < 11; k++) begin
      sum_i += real'(BARKER[k] * chip_i[k]);
      sum_q += real'(BARKER[k] * chip_q[k]);
      energy += real'(chip_i[k] * chip_i[k] + chip_q[k] * chip_q[k]);
    end
    if (energy == 0.0)
      return 0.0;
    return $sqrt((sum_i * sum_i + sum_q * sum_q) / (11.0 * energy));
  endfunction

endpackage
