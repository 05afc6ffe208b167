`include "acq_tb_pkg.sv"

// Top-level testbench of acq, driven by the model cases
module acq_tb;
  import acq_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_TRANSFERS = 65536;
  localparam int MAX_HANDOFFS = 32;
  localparam real BARKER_MATCH_MIN = 0.8;

  // clocks
  real core_period_ns = 12.5;
  real adc_ppm = 0.0;
  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  bit hclk_running = 1'b1;
  bit scan_running = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The next adc_clk edge is placed from an accumulated real time, so a ppm offset
  // of a few picoseconds a period is kept exactly on average.
  initial begin
    realtime edge_time;
    edge_time = 3.3;
    forever begin
      #(edge_time - $realtime);
      adc_clk = ~adc_clk;
      edge_time = edge_time + 12.5 * (1.0 + adc_ppm * 1.0e-6);
    end
  end

  initial begin
    #1.7;
    forever #12.5 hclk = hclk_running ? ~hclk : 1'b0;
  end

  initial begin
    forever #20.0 scan_clk = scan_running ? ~scan_clk : 1'b0;
  end

  // In test mode scan_clk clocks every domain, the AHB slave included.
  wire bus_clk = test_mode ? scan_clk : hclk;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // device under test
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic hresetn = 1'b0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic adc_valid = 1'b0;
  wire [6:0] agc_gain;
  wire agc_strobe;
  wire dm_valid;
  logic dm_ready = 1'b0;
  wire [11:0] dm_i;
  wire [11:0] dm_q;
  wire [1:0] dm_mode;
  wire dm_sym;
  wire [11:0] dm_cfo;
  wire [8:0] dm_phase;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [15:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  acq dut (
    .clk_core   (clk_core),
    .adc_clk    (adc_clk),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .hresetn    (hresetn),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .adc_valid  (adc_valid),
    .agc_gain   (agc_gain),
    .agc_strobe (agc_strobe),
    .dm_valid   (dm_valid),
    .dm_ready   (dm_ready),
    .dm_i       (dm_i),
    .dm_q       (dm_q),
    .dm_mode    (dm_mode),
    .dm_sym     (dm_sym),
    .dm_cfo     (dm_cfo),
    .dm_phase   (dm_phase),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // check bookkeeping
  string test_name = "dsss_pos";
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 60)
        $display("[%0.1f ns] CHECK FAILED: %s", $realtime, what);
    end
  endfunction

  // counts a repeated fault and tells whether it is still worth printing
  function automatic bit within_limit(inout int counter, input int limit);
    counter++;
    return counter <= limit;
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  task automatic finish_run();
    note($sformatf("%s: %0d checks, %0d failed", test_name, checks, failures));
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Case files. Keys of packet n are stored as "p<n>.key"; lead_in counts samples of
  // another file played in front of the case.
  int case_i [$];
  int case_q [$];
  string expected [string];
  int case_length = 0;
  int lead_in = 0;
  int packet_total = 0;

  task automatic read_samples(input string name, output int samples_i [$], output int samples_q [$]);
    int fd;
    int word_i;
    int word_q;
    string line;
    samples_i.delete();
    samples_q.delete();
    fd = $fopen({"tests/cases/", name, ".hex"}, "r");
    check(fd != 0, $sformatf("case file tests/cases/%s.hex can be read", name));
    if (fd == 0)
      return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && (line[0] == "/" || line[0] == "#"))
        continue;
      if ($sscanf(line, "%h %h", word_i, word_q) == 2) begin
        samples_i.push_back(sign_extend(word_i, 16));
        samples_q.push_back(sign_extend(word_q, 16));
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    int fd;
    int packet;
    string line;
    string key;
    string value;
    string prefix;
    read_samples(name, case_i, case_q);
    case_length = case_i.size();
    lead_in = 0;
    expected.delete();
    prefix = "";
    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
    check(fd != 0, $sformatf("case file tests/cases/%s.exp can be read", name));
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() > 0 && (line[0] == "/" || line[0] == "#"))
          continue;
        if ($sscanf(line, "%s %s", key, value) != 2)
          continue;
        if (key == "packet") begin
          packet = value.atoi();
          prefix = $sformatf("p%0d.", packet);
        end else begin
          expected[{prefix, key}] = value;
        end
      end
      $fclose(fd);
    end
    check(case_length > 0 && case_length == expect_int("samples", 0),
          $sformatf("case %s holds its %0d samples (read %0d)", name, expect_int("samples", 0), case_length));
    packet_total = expect_int("packets", 0);
    note($sformatf("case %s: %0d samples, %0d packets", name, case_length, packet_total));
  endtask

  task automatic prepend_samples(string name);
    int lead_i [$];
    int lead_q [$];
    read_samples(name, lead_i, lead_q);
    for (int k = lead_i.size() - 1; k >= 0; k--) begin
      case_i.push_front(lead_i[k]);
      case_q.push_front(lead_q[k]);
    end
    lead_in = lead_i.size();
    case_length = case_i.size();
  endtask

  function automatic int parse_int(string text);
    int value;
    value = 0;
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    else
      void'($sscanf(text, "%d", value));
    return value;
  endfunction

  function automatic int expect_int(string key, int fallback);
    if (!expected.exists(key)) begin
      check(0, $sformatf("expected value %s is present in the case", key));
      return fallback;
    end
    return parse_int(expected[key]);
  endfunction

  function automatic real expect_real(string key, real fallback);
    if (!expected.exists(key)) begin
      check(0, $sformatf("expected value %s is present in the case", key));
      return fallback;
    end
    return expected[key].atoreal();
  endfunction

  function automatic string packet_key(int packet, string key);
    return $sformatf("p%0d.%s", packet, key);
  endfunction

  // Every valid ADC sample is logged by its send index. The mirror holds the history
  // as the specification defines it: history index, DC-corrected I/Q and the
  // accumulators after each write, so a rollback is a count change.
  int sent_i [MAX_SAMPLES];
  int sent_q [MAX_SAMPLES];
  realtime sent_ns [MAX_SAMPLES];
  int sent_count = 0;
  int stream_origin = 0;

  int history_i [MAX_SAMPLES];
  int history_q [MAX_SAMPLES];
  int history_acc_i [MAX_SAMPLES];
  int history_acc_q [MAX_SAMPLES];
  int history_source [MAX_SAMPLES];
  realtime history_ns [MAX_SAMPLES];
  int mirror_count = 0;
  bit mirror_live = 1'b1;

  function automatic void mirror_write(int k);
    int acc_i;
    int acc_q;
    if (mirror_count >= MAX_SAMPLES)
      return;
    acc_i = (mirror_count == 0) ? 0 : history_acc_i[mirror_count - 1];
    acc_q = (mirror_count == 0) ? 0 : history_acc_q[mirror_count - 1];
    history_i[mirror_count] = dc_output(sent_i[k], acc_i);
    history_q[mirror_count] = dc_output(sent_q[k], acc_q);
    history_acc_i[mirror_count] = dc_update(sent_i[k], acc_i);
    history_acc_q[mirror_count] = dc_update(sent_q[k], acc_q);
    history_source[mirror_count] = k;
    history_ns[mirror_count] = sent_ns[k];
    mirror_count++;
  endfunction

  function automatic logic [19:0] history_expected(int h);
    logic [9:0] value_i;
    logic [9:0] value_q;
    value_i = 10'(history_i[h]);
    value_q = 10'(history_q[h]);
    return {value_q, value_i};
  endfunction

  function automatic int history_of_sent(int k);
    for (int h = mirror_count - 1; h >= 0; h--)
      if (history_source[h] == k)
        return h;
    return -1;
  endfunction

  function automatic int file_to_history(int file_index);
    return history_of_sent(stream_origin + file_index);
  endfunction

  function automatic int history_tap(int h, bit rail_q);
    if (h < 0)
      return 0;
    return rail_q ? history_q[h] : history_i[h];
  endfunction

  function automatic int decimated(int n, bit rail_q);
    return decimate(history_tap(n - 6, rail_q), history_tap(n - 4, rail_q), history_tap(n - 3, rail_q),
                    history_tap(n - 2, rail_q), history_tap(n, rail_q));
  endfunction

  // Radio. On the first pass through the case it also records the lowest and highest
  // gain applied inside each packet's gain window (gain_check_index to its end).
  localparam int MAX_PACKETS = 4;
  bit streaming = 1'b0;
  bit stream_repeat = 1'b0;
  bit stream_once = 1'b0;
  bit exchange_rails = 1'b0;
  int file_position = 0;
  int stream_pass = 0;
  int skip_from = -1;
  int skip_to = -1;
  int gain_low [MAX_PACKETS];
  int gain_high [MAX_PACKETS];
  int gain_from [MAX_PACKETS];
  int gain_until [MAX_PACKETS];

  // Scaling the antenna level by 16 and every gain word by -48 codes gives the same
  // ADC codes, so a case can be replayed 24 dB stronger against its own expectations.
  int antenna_scale = 1;
  int gain_offset = 0;

  // Direct ADC codes near full scale, uniform and then with a large DC offset of
  // either sign, for the saturation of the DC removal.
  bit direct_codes = 1'b0;
  int direct_count = 0;
  int unsigned direct_state = 32'h1d87_2b41;

  function automatic int direct_code();
    int draw;
    int phase;
    direct_state ^= direct_state << 13;
    direct_state ^= direct_state >> 17;
    direct_state ^= direct_state << 5;
    draw = int'(direct_state % 1024);
    phase = (direct_count / 400) % 3;
    if (phase == 0)
      return draw - 512;
    if (draw % 4 != 0)
      return (phase == 1) ? -512 : 511;
    return (phase == 1) ? 300 + draw % 212 : -300 - draw % 213;
  endfunction

  // Gaussian ADC codes of a given rms on each rail, as a radio's own noise at full
  // gain, independent of agc_gain (Box-Muller on the bench's xorshift).
  bit noise_codes = 1'b0;
  real noise_rms = 3.0;
  int unsigned noise_state = 32'h6b5f_0c3d;

  function automatic real noise_uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state) + 1.0) / 4294967296.0;
  endfunction

  function automatic void noise_pair(output int code_i, output int code_q);
    real radius;
    real angle;
    radius = noise_rms * $sqrt(-2.0 * $ln(noise_uniform()));
    angle = 6.283185307179586 * noise_uniform();
    code_i = saturate(round_half_away(radius * $cos(angle)), 10);
    code_q = saturate(round_half_away(radius * $sin(angle)), 10);
  endfunction

  // A radio that settles in radio_settle_ns keeps the previous gain for samples
  // taken sooner than that after agc_gain changes. 0 applies each new gain to
  // the next sample driven.
  real radio_settle_ns = 0.0;
  int gain_now = INITIAL_GAIN;
  int gain_before = INITIAL_GAIN;
  realtime gain_changed_ns = 0.0;

  always @(agc_gain) begin
    gain_before = gain_now;
    gain_now = int'(agc_gain);
    gain_changed_ns = $realtime;
  end

  // the sample driven now is taken at the next rising adc_clk edge, half a period later
  function automatic int radio_gain();
    if (radio_settle_ns > 0.0 && $realtime + 12.5 - gain_changed_ns < radio_settle_ns)
      return gain_before;
    return int'(agc_gain);
  endfunction

  always @(negedge adc_clk) begin
    int antenna_i;
    int antenna_q;
    int position;
    if (streaming && sent_count < MAX_SAMPLES && !(stream_once && file_position >= case_length)) begin
      if (stream_repeat && file_position >= case_length) begin
        file_position = 0;
        stream_pass++;
      end
      if (file_position == skip_from)
        file_position = skip_to;
      antenna_i = 0;
      antenna_q = 0;
      if (file_position < case_length) begin
        antenna_i = exchange_rails ? case_q[file_position] : case_i[file_position];
        antenna_q = exchange_rails ? case_i[file_position] : case_q[file_position];
      end
      position = file_position - lead_in;
      for (int p = 0; p < packet_total && p < MAX_PACKETS; p++) begin
        if (stream_pass == 0 && position >= gain_from[p] && position < gain_until[p]) begin
          gain_low[p] = (int'(agc_gain) < gain_low[p]) ? int'(agc_gain) : gain_low[p];
          gain_high[p] = (int'(agc_gain) > gain_high[p]) ? int'(agc_gain) : gain_high[p];
        end
      end
      file_position++;
      if (direct_codes) begin
        sent_i[sent_count] = direct_code();
        sent_q[sent_count] = direct_code();
        direct_count++;
      end else if (noise_codes) begin
        noise_pair(sent_i[sent_count], sent_q[sent_count]);
      end else begin
        sent_i[sent_count] = adc_code(antenna_i * antenna_scale, radio_gain());
        sent_q[sent_count] = adc_code(antenna_q * antenna_scale, radio_gain());
      end
      adc_i = 10'(sent_i[sent_count]);
      adc_q = 10'(sent_q[sent_count]);
      adc_valid = 1'b1;
      sent_ns[sent_count] = $realtime;
      if (mirror_live)
        mirror_write(sent_count);
      sent_count++;
    end else begin
      adc_valid = 1'b0;
    end
  end

  task automatic start_stream();
    for (int p = 0; p < packet_total && p < MAX_PACKETS; p++) begin
      gain_from[p] = expect_int(packet_key(p, "gain_check_index"), 0);
      gain_until[p] = expect_int(packet_key(p, "packet_end_index"), 0);
      gain_low[p] = 1000;
      gain_high[p] = -1;
    end
    stream_origin = sent_count + lead_in;
    stream_pass = 0;
    file_position = 0;
    streaming = 1'b1;
  endtask

  task automatic wait_file_played(int extra_samples, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (file_position < case_length + extra_samples && $realtime < limit)
      @(negedge adc_clk);
    check(file_position >= case_length + extra_samples,
          $sformatf("case played within %0.0f us (at sample %0d of %0d)", timeout_us, file_position, case_length));
  endtask

  // demodulator sink and hand-off monitor
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_pattern_t;

  typedef struct {
    int sent;
    int value_i;
    int value_q;
    bit sym;
    int phase;
  } transfer_t;

  typedef struct {
    int mode;
    int first;
    int count;
    int cfo;
    realtime start_ns;
    realtime end_ns;
    int end_sent;
    bit ended;
  } handoff_t;

  ready_pattern_t ready_pattern = READY_ALWAYS;
  int ready_percent = 75;
  int unsigned random_state = 32'h2545_f491;
  transfer_t transfer [MAX_TRANSFERS];
  int transfer_total = 0;
  handoff_t handoff [MAX_HANDOFFS];
  int handoff_total = 0;
  bit handoff_running = 1'b0;
  bit monitor_armed = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // previous-cycle view for the hold, reset and gain rules
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [11:0] prev_i;
  logic [11:0] prev_q;
  logic [1:0] prev_mode;
  logic prev_sym;
  logic [11:0] prev_cfo;
  logic [8:0] prev_phase;
  logic [6:0] prev_gain;
  logic prev_core_running = 1'b0;
  longint last_strobe_cycle = -1000;
  int hold_errors = 0;
  int reset_output_errors = 0;
  int mode_errors = 0;
  int agc_errors = 0;
  int hready_reset_errors = 0;
  bit log_gain = 1'b0;

  function automatic void monitor_core();
    int current;

    // outputs in core reset
    if (!rst_core_n) begin
      if ((dm_valid !== 1'b0 || dm_mode !== 2'd0 || agc_strobe !== 1'b0 || int'(agc_gain) != INITIAL_GAIN)
          && within_limit(reset_output_errors, 4))
        check(0, $sformatf("in core reset dm_valid=%b dm_mode=%0d agc_strobe=%b agc_gain=%0d, expected 0 0 0 %0d",
                           dm_valid, dm_mode, agc_strobe, agc_gain, INITIAL_GAIN));
    end

    // sideband legality
    if ((dm_mode == 2'd3 || (dm_valid && dm_mode == 2'd0)) && within_limit(mode_errors, 4))
      check(0, $sformatf("dm_mode %0d with dm_valid %b", dm_mode, dm_valid));

    // hold while stalled
    if (prev_valid && !prev_ready && dm_valid) begin
      if ({dm_i, dm_q, dm_mode, dm_sym, dm_cfo, dm_phase} != {prev_i, prev_q, prev_mode, prev_sym, prev_cfo, prev_phase}
          && within_limit(hold_errors, 4))
        check(0, $sformatf("hand-off fields changed while dm_ready was 0: i %0d->%0d q %0d->%0d sym %b->%b cfo %0d->%0d",
                           prev_i, dm_i, prev_q, dm_q, prev_sym, dm_sym, prev_cfo, dm_cfo));
    end

    // hand-off start and end
    if (!handoff_running && dm_mode != 2'd0 && handoff_total < MAX_HANDOFFS) begin
      handoff[handoff_total] = '{mode: int'(dm_mode), first: transfer_total, count: 0, cfo: -1,
                                 start_ns: $realtime, end_ns: 0.0, end_sent: 0, ended: 1'b0};
      handoff_total++;
      handoff_running = 1'b1;
      note($sformatf("hand-off %0d starts, mode %0d", handoff_total - 1, dm_mode));
    end else if (handoff_running && int'(dm_mode) != handoff[handoff_total - 1].mode) begin
      current = handoff_total - 1;
      if (dm_mode == 2'd0) begin
        handoff[current].ended = 1'b1;
        handoff[current].end_ns = $realtime;
        handoff[current].end_sent = sent_count;
        handoff_running = 1'b0;
        note($sformatf("hand-off %0d ends after %0d transfers", current, handoff[current].count));
      end else if (within_limit(mode_errors, 4)) begin
        check(0, $sformatf("dm_mode changed from %0d to %0d inside a hand-off", handoff[current].mode, dm_mode));
      end
    end

    // transfers
    if (dm_valid && dm_ready && handoff_running && transfer_total < MAX_TRANSFERS) begin
      current = handoff_total - 1;
      transfer[transfer_total] = '{sent: sent_count, value_i: sign_extend(32'(dm_i), 12),
                                   value_q: sign_extend(32'(dm_q), 12), sym: dm_sym, phase: int'(dm_phase)};
      if (handoff[current].count == 0)
        handoff[current].cfo = sign_extend(32'(dm_cfo), 12);
      else if (sign_extend(32'(dm_cfo), 12) != handoff[current].cfo && within_limit(mode_errors, 4))
        check(0, $sformatf("dm_cfo moved inside hand-off %0d: %0d then %0d", current, handoff[current].cfo,
                           sign_extend(32'(dm_cfo), 12)));
      handoff[current].count++;
      transfer_total++;
    end

    // gain changes
    if (rst_core_n && prev_core_running) begin
      if ((agc_gain != prev_gain) != agc_strobe && within_limit(agc_errors, 4))
        check(0, $sformatf("agc_gain %0d->%0d with agc_strobe %b", prev_gain, agc_gain, agc_strobe));
      if (agc_strobe) begin
        if (log_gain)
          note($sformatf("agc_gain %0d -> %0d at file sample %0d", prev_gain, agc_gain, file_position - lead_in));
        if (core_cycle - last_strobe_cycle < 50 && within_limit(agc_errors, 4))
          check(0, $sformatf("two gain changes %0d cycles apart, within one window", core_cycle - last_strobe_cycle));
        if (handoff_running && within_limit(agc_errors, 4))
          check(0, $sformatf("agc_gain changed to %0d during a hand-off", agc_gain));
        last_strobe_cycle = core_cycle;
      end
    end

    prev_valid = dm_valid;
    prev_ready = dm_ready;
    prev_i = dm_i;
    prev_q = dm_q;
    prev_mode = dm_mode;
    prev_sym = dm_sym;
    prev_cfo = dm_cfo;
    prev_phase = dm_phase;
    prev_gain = agc_gain;
    prev_core_running = rst_core_n;
  endfunction

  // Ready is set at the falling edge for the next rising edge, and a transfer is
  // recorded when the registered dm_valid meets it.
  always @(negedge clk_core) begin
    case (ready_pattern)
      READY_ALWAYS: dm_ready = 1'b1;
      READY_RANDOM: dm_ready = (next_random() % 100) < ready_percent;
      default: dm_ready = 1'b0;
    endcase
    if (monitor_armed)
      monitor_core();
  end

  // judged from the second falling edge of hresetn's assertion, clear of the edge it changes on
  logic prev_hresetn = 1'b0;

  always @(negedge hclk) begin
    if (monitor_armed && !hresetn && !prev_hresetn && !hreadyout && within_limit(hready_reset_errors, 4))
      check(0, "hreadyout low while hresetn is asserted");
    prev_hresetn = hresetn;
  end

  // AHB master, single transfers driven on the falling edge. The register watch runs
  // as a second thread, so transfers take turns on bus_busy.
  bit bus_busy = 1'b0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int waits);
    bit error_first;
    int guard;
    while (bus_busy)
      @(negedge bus_clk);
    bus_busy = 1'b1;
    @(negedge bus_clk);
    guard = 0;
    while (!hreadyout && guard < 400) begin
      @(negedge bus_clk);
      guard++;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge bus_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = data;
    waits = 0;
    error_first = 1'b0;
    while (!hreadyout && waits < 400) begin
      if (hresp)
        error_first = 1'b1;
      else if (error_first)
        check(0, $sformatf("AHB 0x%04h: hresp fell before hreadyout rose", address));
      @(negedge bus_clk);
      waits++;
    end
    check(hreadyout, $sformatf("AHB 0x%04h completes within 400 wait states", address));
    error = hresp;
    read_data = hrdata;
    if (error && !error_first)
      check(0, $sformatf("AHB 0x%04h: ERROR response without its first cycle (hreadyout low)", address));
    if (!error && error_first)
      check(0, $sformatf("AHB 0x%04h: first ERROR cycle not followed by the second", address));
    bus_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, waits);
    check(!error, $sformatf("AHB read of 0x%04h answers OKAY", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    int waits;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits);
    check(!error, $sformatf("AHB write of 0x%08h to 0x%04h answers OKAY", data, address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check((data & mask) == (want & mask),
          $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, want, mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_transfer(write, address, 32'hDEAD_BEEF, size, data, error, waits);
    check(error, $sformatf("%s: %s of 0x%04h with hsize %0d answers ERROR", what, write ? "write" : "read", address, size));
  endtask

  task automatic read_history_word(input int h, output logic [31:0] word);
    ahb_read(WINDOW_HISTORY + 16'(4 * (h % HISTORY_DEPTH)), word);
  endtask

  task automatic expect_history(input int h, input string what);
    logic [31:0] word;
    read_history_word(h, word);
    check(h < mirror_count && word[19:0] == history_expected(h) && word[27] == 1'b1 && word[31:28] == 4'h0,
          $sformatf("%s: HISTORY[%0d] reads I %0d Q %0d valid %b (0x%08h), expected I %0d Q %0d valid 1",
                    what, h, sign_extend(32'(word[9:0]), 10), sign_extend(32'(word[19:10]), 10), word[27], word,
                    history_i[h], history_q[h]));
  endtask

  // every word of the history window, with the engine at rest
  task automatic sweep_history(input string what);
    logic [31:0] word;
    int first;
    int errors;
    first = (mirror_count > HISTORY_DEPTH) ? mirror_count - HISTORY_DEPTH : 0;
    errors = 0;
    for (int h = first; h < mirror_count; h++) begin
      read_history_word(h, word);
      if (!(word[19:0] == history_expected(h) && word[27] && word[31:28] == 4'h0) && within_limit(errors, 4))
        check(0, $sformatf("%s: HISTORY[%0d] reads I %0d Q %0d valid %b (0x%08h), expected I %0d Q %0d valid 1", what, h,
                           sign_extend(32'(word[9:0]), 10), sign_extend(32'(word[19:10]), 10), word[27], word,
                           history_i[h], history_q[h]));
    end
    check(errors == 0, $sformatf("%s: %0d history words equal the DC-corrected samples, %0d differ", what,
                                 mirror_count - first, errors));
  endtask

  // waits
  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic wait_handoff_start(input real timeout_us, output bit found);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!handoff_running && $realtime < limit)
      @(negedge clk_core);
    found = handoff_running;
  endtask

  task automatic wait_handoff_end(input real timeout_us, output bit ended);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (handoff_running && $realtime < limit)
      @(negedge clk_core);
    ended = !handoff_running;
  endtask

  task automatic wait_transfers(input int count, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (transfer_total < count && $realtime < limit)
      @(negedge clk_core);
  endtask

  // Bring-up: resets released one at a time, then CTRL and the case's reg_ keys
  // written before line 0 of the case is driven.
  function automatic logic [15:0] register_address(string name);
    case (name)
      "ctrl": return REG_CTRL;
      "dsss_thresh": return REG_DSSS_THRESH;
      "ofdm_thresh": return REG_OFDM_THRESH;
      "track": return REG_TRACK;
      "agc": return REG_AGC;
      "loss": return REG_LOSS;
      "length": return REG_LENGTH;
      default: return 16'hFFFF;
    endcase
  endfunction

  realtime core_release_ns = 0.0;

  task automatic bring_up(input logic [31:0] control);
    logic [15:0] address;
    #200;
    monitor_armed = 1'b1;
    #13.1;
    rst_adc_n = 1'b1;
    #21.7;
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_us(0.3);
    ahb_write(REG_CTRL, control);
    foreach (expected[key]) begin
      if (key.len() > 4 && key.substr(0, 3) == "reg_") begin
        address = register_address(key.substr(4, key.len() - 1));
        check(address != 16'hFFFF, $sformatf("case key %s names a register", key));
        if (address != 16'hFFFF)
          ahb_write(address, parse_int(expected[key]));
      end
    end
    wait_us(0.5);
  endtask

  task automatic expect_registers_after(input int handoffs, input int overflows, input int mode, input int cfo,
                                        input string what);
    logic [31:0] word;
    ahb_read(REG_STATUS, word);
    check(word[4] == (overflows > 0), $sformatf("%s: STATUS.overflow is %b", what, word[4]));
    ahb_read(REG_PACKETS, word);
    check(word[15:0] == 16'(handoffs) && word[31:16] == 16'(overflows),
          $sformatf("%s: PACKETS reads %0d started, %0d overflows; expected %0d, %0d", what, word[15:0],
                    word[31:16], handoffs, overflows));
    if (mode != 0) begin
      ahb_read(REG_CFO, word);
      check(word[13:12] == 2'(mode) && word[11:0] == 12'(cfo),
            $sformatf("%s: CFO register reads code %0d mode %0d, hand-off gave %0d mode %0d", what,
                      sign_extend(32'(word[11:0]), 12), word[13:12], cfo, mode));
    end
  endtask

  task automatic check_gain(input int packet, input string what);
    int want;
    int tolerance;
    want = expect_int(packet_key(packet, "gain_expected"), 0) + gain_offset;
    tolerance = expect_int(packet_key(packet, "gain_tol"), 0);
    check(gain_high[packet] >= 0 && gain_low[packet] >= want - tolerance && gain_high[packet] <= want + tolerance,
          $sformatf("%s: agc_gain from sample %0d to the packet end spans %0d to %0d, expected %0d +- %0d", what,
                    gain_from[packet], gain_low[packet], gain_high[packet], want, tolerance));
  endtask

  // Cubic Lagrange interpolation of history samples n - 1 to n + 2 at n + mu, scaled by 4
  function automatic real interpolate(int n, real mu, bit rail_q);
    real prior;
    real current;
    real following;
    real beyond;
    prior = real'(history_tap(n - 1, rail_q));
    current = real'(history_tap(n, rail_q));
    following = real'(history_tap(n + 1, rail_q));
    beyond = real'(history_tap(n + 2, rail_q));
    return 4.0 * (-mu * (mu - 1.0) * (mu - 2.0) / 6.0 * prior + (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0 * current
                  - (mu + 1.0) * mu * (mu - 2.0) / 2.0 * following + (mu + 1.0) * mu * (mu - 1.0) / 6.0 * beyond);
  endfunction

  // dm_phase may be truncated or rounded from the NCO fraction, so mu spans
  // (phase - 0.5) / 512 to (phase + 1) / 512, and the coefficients may cost 2 LSB.
  function automatic bit chip_fits(int n, int phase, int value, bit rail_q);
    real early;
    real late;
    real low;
    real high;
    if (n < 1 || n + 2 >= mirror_count)
      return 1'b0;
    early = interpolate(n, (real'(phase) - 0.5) / 512.0, rail_q);
    late = interpolate(n, (real'(phase) + 1.0) / 512.0, rail_q);
    low = ((early < late) ? early : late) - 2.0;
    high = ((early > late) ? early : late) + 2.0;
    low = (low < -2048.0) ? -2048.0 : ((low > 2047.0) ? 2047.0 : low);
    high = (high < -2048.0) ? -2048.0 : ((high > 2047.0) ? 2047.0 : high);
    return real'(value) >= low && real'(value) <= high;
  endfunction

  function automatic bit transfer_fits(int t, int n);
    return chip_fits(n, transfer[t].phase, transfer[t].value_i, 1'b0) &&
           chip_fits(n, transfer[t].phase, transfer[t].value_q, 1'b1);
  endfunction

  // History index of chip t, one chip period on from chip t - 1 at index n
  function automatic int next_chip_index(int t, int n);
    real position;
    position = real'(n) + real'(transfer[t - 1].phase) / 512.0 + 29789.0 / 8192.0;
    return int'($floor(position - real'(transfer[t].phase) / 512.0 + 0.5));
  endfunction

  // History index of a hand-off's first chip: the newest index behind the
  // newest sample from which four chips in a row fit, or -1.
  function automatic int first_chip_index(int first);
    int newest;
    int n;
    bit run_fits;
    newest = history_of_sent(transfer[first].sent - 1);
    for (int start = newest; start > newest - 1100 && start > 0; start--) begin
      n = start;
      run_fits = transfer_fits(first, n);
      for (int t = first + 1; t < first + 4 && run_fits; t++) begin
        n = next_chip_index(t, n);
        run_fits = transfer_fits(t, n);
      end
      if (run_fits)
        return start;
    end
    return -1;
  endfunction

  // Every handed-off chip must be the interpolation of the history at its dm_phase.
  // The first chip's index is searched behind the newest sample, and each later chip
  // is looked for one chip period on, one sample either side.
  task automatic check_dsss_chips(input int index, input string what);
    handoff_t h;
    int first_index;
    int n;
    int candidate;
    int fitting;
    int misses;
    h = handoff[index];
    if (h.count < 4)
      return;
    first_index = first_chip_index(h.first);
    check(first_index >= 0, $sformatf("%s: the first chips (I %0d Q %0d phase %0d) are a cubic interpolation of the history",
                                      what, transfer[h.first].value_i, transfer[h.first].value_q, transfer[h.first].phase));
    if (first_index < 0)
      return;
    n = first_index;
    fitting = 1;
    misses = 0;
    for (int t = h.first + 1; t < h.first + h.count; t++) begin
      candidate = next_chip_index(t, n);
      if (candidate + 2 >= mirror_count)
        break;
      if (transfer_fits(t, candidate)) begin
        n = candidate;
      end else if (transfer_fits(t, candidate - 1)) begin
        n = candidate - 1;
      end else if (transfer_fits(t, candidate + 1)) begin
        n = candidate + 1;
      end else begin
        n = candidate;
        if (within_limit(misses, 3))
          check(0, $sformatf("%s: chip %0d is I %0d Q %0d at phase %0d, interpolation at history %0d gives I %0.1f Q %0.1f",
                             what, t - h.first, transfer[t].value_i, transfer[t].value_q, transfer[t].phase, n,
                             interpolate(n, real'(transfer[t].phase) / 512.0, 1'b0),
                             interpolate(n, real'(transfer[t].phase) / 512.0, 1'b1)));
        continue;
      end
      fitting++;
    end
    note($sformatf("%s: chips from history index %0d, %0d fit the interpolation", what, first_index, fitting));
    check(misses == 0, $sformatf("%s: every chip is the cubic interpolation at its dm_phase (%0d do not)", what, misses));
  endtask

  // DSSS hand-off: mode, CFO, a symbol strobe every 11 chips, dm_phase against the
  // ideal chip instants, Barker-aligned chips and the end on carrier loss. Symbol k of
  // a dm_sym chip is the latest symbol start before the newest sample sent at its
  // transfer, which holds while the live reader lags by less than one symbol.
  task automatic check_dsss_handoff(input int index, input int packet, input string what);
    int cfo_code;
    int cfo_tolerance;
    int symbols;
    int phase_tolerance;
    int phase_symbols;
    int packet_end;
    int end_tolerance;
    int first_symbol;
    int symbol_count;
    int since;
    int judged;
    int good;
    int spacing_errors;
    int phase_errors;
    int first_sym_chip;
    int newest;
    int phase_want;
    int phase_difference;
    int chip_i [11];
    int chip_q [11];
    real symbol_start;
    real period;
    real drift;
    real instant;
    real latency_low;
    real latency_high;
    real phase_allowed;
    real last_chip;
    real match;
    handoff_t h;

    check(index < handoff_total, $sformatf("%s: DSSS hand-off %0d took place", what, index));
    if (index >= handoff_total)
      return;
    h = handoff[index];
    cfo_code = expect_int(packet_key(packet, "cfo_code"), 0);
    cfo_tolerance = expect_int(packet_key(packet, "cfo_tol_codes"), 0);
    symbol_start = real'(expect_int(packet_key(packet, "symbol_pos512"), 0)) / 512.0;
    period = expect_real(packet_key(packet, "symbol_period"), 40.0);
    symbols = expect_int(packet_key(packet, "symbols"), 0);
    phase_tolerance = expect_int(packet_key(packet, "phase_tol512"), 0);
    phase_symbols = expect_int(packet_key(packet, "phase_symbols"), 0);
    packet_end = expect_int(packet_key(packet, "packet_end_index"), 0);
    end_tolerance = expect_int(packet_key(packet, "end_tol"), 0);
    drift = 11.0 * 29789.0 / 8192.0 - period;
    drift = (drift < 0.0) ? -drift : drift;

    check(h.mode == 1, $sformatf("%s: dm_mode %0d, expected 1 (DSSS)", what, h.mode));
    check(h.count > 0, $sformatf("%s: DSSS hand-off delivered chips", what));
    check(cfo_distance(h.cfo, cfo_code) <= cfo_tolerance,
          $sformatf("%s: dm_cfo %0d against model %0d, tolerance %0d codes", what, h.cfo, cfo_code, cfo_tolerance));
    if (h.count == 0)
      return;
    check(transfer[h.first].sym, $sformatf("%s: first DSSS chip carries dm_sym", what));

    since = -1;
    judged = 0;
    good = 0;
    spacing_errors = 0;
    phase_errors = 0;
    symbol_count = 0;
    first_symbol = 0;
    first_sym_chip = -1;
    latency_low = 1.0e9;
    latency_high = -1.0e9;
    for (int t = h.first; t < h.first + h.count; t++) begin
      if (transfer[t].sym) begin
        if (since != -1 && since != 11 && within_limit(spacing_errors, 3))
          check(0, $sformatf("%s: dm_sym after %0d chips at chip %0d, expected 11", what, since, t - h.first));
        since = 0;
        newest = transfer[t].sent - 1 - stream_origin;
        if (symbol_count == 0) begin
          first_symbol = int'($floor((real'(newest) - symbol_start) / period));
          first_sym_chip = t;
        end
        instant = symbol_start + real'(first_symbol + symbol_count) * period;
        latency_low = (real'(newest) - instant < latency_low) ? real'(newest) - instant : latency_low;
        latency_high = (real'(newest) - instant > latency_high) ? real'(newest) - instant : latency_high;
        phase_want = int'($floor((instant - $floor(instant)) * 512.0 + 0.5)) % 512;
        phase_difference = (transfer[t].phase - phase_want + 512 + 256) % 512 - 256;
        phase_difference = (phase_difference < 0) ? -phase_difference : phase_difference;
        phase_allowed = real'(phase_tolerance);
        if (symbol_count >= phase_symbols)
          phase_allowed += real'(symbol_count - phase_symbols + 1) * drift * 512.0;
        if (real'(phase_difference) > phase_allowed && within_limit(phase_errors, 3))
          check(0, $sformatf("%s: dm_phase %0d on symbol %0d, ideal %0d, allowed %0.0f", what, transfer[t].phase,
                             first_symbol + symbol_count, phase_want, phase_allowed));
        symbol_count++;
      end
      if (since >= 0)
        since++;
      if (since == 11) begin
        for (int k = 0; k < 11; k++) begin
          chip_i[k] = transfer[t - 10 + k].value_i;
          chip_q[k] = transfer[t - 10 + k].value_q;
        end
        match = barker_match(chip_i, chip_q);
        if (first_symbol + symbol_count - 1 < symbols) begin
          judged++;
          if (match >= BARKER_MATCH_MIN)
            good++;
          else if (judged - good <= 3)
            note($sformatf("%s: symbol %0d matches Barker at %0.3f", what, first_symbol + symbol_count - 1, match));
        end
      end
    end
    note($sformatf("%s: hand-off from symbol %0d, %0d symbols, reader %0.1f to %0.1f samples behind the radio", what,
                   first_symbol, symbol_count, latency_low, latency_high));
    check(spacing_errors == 0, $sformatf("%s: dm_sym every 11 chips", what));
    check(phase_errors == 0, $sformatf("%s: dm_phase follows the chip instants", what));
    check(judged >= symbols - 40 && good == judged,
          $sformatf("%s: %0d of %0d Barker symbols match above %0.2f, at least %0d of the %0d in the file needed",
                    what, good, judged, BARKER_MATCH_MIN, symbols - 40, symbols));
    check_dsss_chips(index, what);

    // end on carrier loss, with every chip up to the fall of power delivered
    if (expect_int(packet_key(packet, "ends_in_file"), 1) == 0) begin
      check(!h.ended || h.end_sent - stream_origin >= expect_int("samples", 0),
            $sformatf("%s: the hand-off runs to the end of the file", what));
    end else if (first_sym_chip >= 0) begin
      last_chip = symbol_start + real'(first_symbol) * period + real'(h.first + h.count - 1 - first_sym_chip) * period / 11.0;
      check(h.ended, $sformatf("%s: DSSS hand-off ended after the packet", what));
      check(last_chip >= real'(packet_end - end_tolerance) && last_chip <= real'(packet_end + end_tolerance + 120),
            $sformatf("%s: last chip at file sample %0.1f, packet ends at %0d (window -%0d to +%0d)", what, last_chip,
                      packet_end, end_tolerance, end_tolerance + 120));
    end
  endtask

  // OFDM hand-off: every sample equals the decimator on the mirrored history
  int ofdm_start = -1;

  function automatic bit ofdm_matches(int n, int first, int count);
    for (int m = 0; m < count; m++) begin
      if (n + 2 * m >= mirror_count)
        return 1'b0;
      if (transfer[first + m].value_i != decimated(n + 2 * m, 1'b0) ||
          transfer[first + m].value_q != decimated(n + 2 * m, 1'b1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_ofdm_handoff(input int index, input int packet, input bit expect_carrier_loss,
                                    input string what);
    int cfo_code;
    int cfo_tolerance;
    int ltf_history;
    int ltf_tolerance;
    int end_history;
    int end_tolerance;
    int start;
    int probe;
    int mismatches;
    int n;
    int last;
    bit want_sym;
    handoff_t h;

    ofdm_start = -1;
    check(index < handoff_total, $sformatf("%s: OFDM hand-off %0d took place", what, index));
    if (index >= handoff_total)
      return;
    h = handoff[index];
    cfo_code = expect_int(packet_key(packet, "cfo_code"), 0);
    cfo_tolerance = expect_int(packet_key(packet, "cfo_tol_codes"), 0);
    ltf_history = file_to_history(expect_int(packet_key(packet, "ltf_index"), 0));
    ltf_tolerance = expect_int(packet_key(packet, "ltf_tol"), 0);
    end_history = file_to_history(expect_int(packet_key(packet, "packet_end_index"), 0));
    end_tolerance = expect_int(packet_key(packet, "end_tol"), 0);

    check(h.mode == 2, $sformatf("%s: dm_mode %0d, expected 2 (OFDM)", what, h.mode));
    check(h.count >= 4, $sformatf("%s: OFDM hand-off delivered %0d samples", what, h.count));
    check(cfo_distance(h.cfo, cfo_code) <= cfo_tolerance,
          $sformatf("%s: dm_cfo %0d against model %0d, tolerance %0d codes", what, h.cfo, cfo_code, cfo_tolerance));
    if (h.count < 4)
      return;

    // first sample: the nearest even index that reproduces the first four samples
    start = -1;
    for (int distance = 0; distance <= 1024 && start < 0; distance++) begin
      probe = (ltf_history & ~1) + 2 * ((distance + 1) / 2) * ((distance % 2 == 0) ? 1 : -1);
      if (probe >= 0 && ofdm_matches(probe, h.first, 4))
        start = probe;
    end
    ofdm_start = start;
    check(start >= 0, $sformatf("%s: first hand-off sample (I %0d Q %0d) equals a decimator output near the LTF",
                                what, transfer[h.first].value_i, transfer[h.first].value_q));
    if (start < 0)
      return;
    check(start - ltf_history <= ltf_tolerance && ltf_history - start <= ltf_tolerance,
          $sformatf("%s: hand-off starts at history index %0d, model LTF start %0d, tolerance %0d", what, start,
                    ltf_history, ltf_tolerance));

    mismatches = 0;
    for (int m = 0; m < h.count; m++) begin
      n = start + 2 * m;
      want_sym = (m == 0) || (m >= 160 && (m - 160) % 80 == 0);
      if (n >= mirror_count || transfer[h.first + m].value_i != decimated(n, 1'b0) ||
          transfer[h.first + m].value_q != decimated(n, 1'b1) || transfer[h.first + m].sym != want_sym ||
          transfer[h.first + m].phase != 0) begin
        if (within_limit(mismatches, 3))
          check(0, $sformatf("%s: sample %0d (history %0d) is I %0d Q %0d sym %b phase %0d, expected I %0d Q %0d sym %b phase 0",
                             what, m, n, transfer[h.first + m].value_i, transfer[h.first + m].value_q,
                             transfer[h.first + m].sym, transfer[h.first + m].phase,
                             decimated(n, 1'b0), decimated(n, 1'b1), want_sym));
      end
    end
    check(mismatches == 0, $sformatf("%s: all %0d OFDM samples equal the decimator on the sent history (%0d differ)",
                                     what, h.count, mismatches));

    last = start + 2 * (h.count - 1);
    if (expect_carrier_loss) begin
      check(h.ended, $sformatf("%s: OFDM hand-off ended after the packet", what));
      check(last >= end_history - end_tolerance && last <= end_history + end_tolerance,
            $sformatf("%s: last sample at history %0d, packet ends at %0d, tolerance %0d", what, last, end_history,
                      end_tolerance));
    end
  endtask

  // M_ofdm of the window whose newest decimated sample is at history index n
  function automatic int metric_at(int n);
    longint corr_re;
    longint corr_im;
    longint power;
    longint new_i;
    longint new_q;
    longint old_i;
    longint old_q;
    corr_re = 0;
    corr_im = 0;
    power = 0;
    for (int k = 0; k < 16; k++) begin
      new_i = decimated(n - 2 * k, 1'b0);
      new_q = decimated(n - 2 * k, 1'b1);
      old_i = decimated(n - 2 * k - 32, 1'b0);
      old_q = decimated(n - 2 * k - 32, 1'b1);
      corr_re += new_i * old_i + new_q * old_q;
      corr_im += new_q * old_i - new_i * old_q;
      power += new_i * new_i + new_q * new_q;
    end
    return ofdm_metric(corr_re, corr_im, power);
  endfunction

  function automatic logic [23:0] decimated_word(int n);
    return {12'(decimated(n, 1'b1)), 12'(decimated(n, 1'b0))};
  endfunction

  // Both OFDM profiles against the mirror, read while no sample arrives. Output n sits in
  // word (n/2) mod 256, and the newest output is at the last even index written. The search
  // that filled them began within SEARCH_BAND samples of search_start, so older words must
  // still read 0 from the clear, and a word is compared only when its decimator taps
  // (profile 1) or its 32 outputs (profile 0) lie after that band. The newest word may
  // still wait for the next sample and hold its previous value.
  localparam int SEARCH_BAND = 8;

  task automatic check_ofdm_profiles(input int search_start, input int minimum_samples, input int minimum_metrics,
                                     input string what);
    logic [31:0] metric_word [256];
    logic [31:0] sample_word [256];
    logic [23:0] want_sample;
    int want_metric;
    int newest;
    int n;
    int w;
    int first_written;
    int last_metric;
    int cleared_errors;
    int sample_errors;
    int metric_errors;
    int samples_compared;
    int metrics_compared;
    bit pending;
    bit old_sample;
    bit old_metric;

    for (int word = 0; word < 256; word++) begin
      ahb_read(WINDOW_OFDM1 + 16'(4 * word), sample_word[word]);
      ahb_read(WINDOW_OFDM0 + 16'(4 * word), metric_word[word]);
    end

    newest = (mirror_count - 1) & ~1;
    last_metric = -1;
    for (int k = 255; k >= 0; k--)
      if (newest - 2 * k >= 0 && metric_word[((newest - 2 * k) / 2) % 256] != 32'h0)
        last_metric = newest - 2 * k;
    first_written = -1;
    cleared_errors = 0;
    sample_errors = 0;
    metric_errors = 0;
    samples_compared = 0;
    metrics_compared = 0;
    for (int k = 255; k >= 0; k--) begin
      n = newest - 2 * k;
      if (n < 0)
        continue;
      w = (n / 2) % 256;
      pending = (k == 0);
      if (first_written < 0 && (sample_word[w] != 32'h0 || metric_word[w] != 32'h0))
        first_written = n;

      // cleared before the search began
      if (n < search_start - SEARCH_BAND) begin
        if ((sample_word[w] != 32'h0 || metric_word[w] != 32'h0) && within_limit(cleared_errors, 3))
          check(0, $sformatf("%s: OFDM profile word %0d (history %0d, before the search began near %0d) reads 0x%08h and 0x%08h, expected 0 from the clear",
                             what, w, n, search_start, metric_word[w], sample_word[w]));
        continue;
      end
      if (metric_word[w][31:16] != 16'h0 && within_limit(metric_errors, 3))
        check(0, $sformatf("%s: OFDM_PROFILE0 word %0d reads 0x%08h, bits 31:16 must be 0", what, w, metric_word[w]));

      // decimated sample
      if (n >= search_start + SEARCH_BAND + 6) begin
        samples_compared++;
        want_sample = decimated_word(n);
        old_sample = pending && (sample_word[w][23:0] == 24'h0 || sample_word[w][23:0] == decimated_word(n - 512));
        if (sample_word[w][23:0] != want_sample && !old_sample && within_limit(sample_errors, 3))
          check(0, $sformatf("%s: OFDM_PROFILE1 word %0d (history %0d) holds I %0d Q %0d, the decimator gives I %0d Q %0d",
                             what, w, n, sign_extend(32'(sample_word[w][11:0]), 12),
                             sign_extend(32'(sample_word[w][23:12]), 12), decimated(n, 1'b0), decimated(n, 1'b1)));
      end

      // metric over 32 outputs
      if (n >= search_start + SEARCH_BAND + 68 && n <= last_metric) begin
        metrics_compared++;
        want_metric = metric_at(n);
        old_metric = pending && (metric_word[w][15:0] == 16'h0 || int'(metric_word[w][15:0]) == metric_at(n - 512));
        if (int'(metric_word[w][15:0]) != want_metric && !old_metric && within_limit(metric_errors, 3))
          check(0, $sformatf("%s: OFDM_PROFILE0 word %0d (history %0d) holds M_ofdm %0d, the formula gives %0d",
                             what, w, n, metric_word[w][15:0], want_metric));
      end
    end

    note($sformatf("%s: newest OFDM output at history %0d, oldest written word at %0d, search began near %0d; %0d samples and %0d metrics compared",
                   what, newest, first_written, search_start, samples_compared, metrics_compared));
    check(cleared_errors == 0, $sformatf("%s: OFDM profile words older than the search read 0 (%0d do not)", what, cleared_errors));
    check(samples_compared >= minimum_samples && sample_errors == 0,
          $sformatf("%s: %0d OFDM_PROFILE1 words hold the decimated I and Q (%0d differ, at least %0d needed)", what,
                    samples_compared, sample_errors, minimum_samples));
    check(metrics_compared >= minimum_metrics && metric_errors == 0,
          $sformatf("%s: %0d OFDM_PROFILE0 words hold M_ofdm (%0d differ, at least %0d needed)", what,
                    metrics_compared, metric_errors, minimum_metrics));
  endtask

  // A search begins after the 3.2 us clear that follows the core reset or the end of a
  // hand-off, at the writer less 8.
  function automatic int search_start_after(realtime event_ns);
    int written;
    written = 0;
    while (written < mirror_count && history_ns[written] <= event_ns + 3200.0)
      written++;
    return written - 8;
  endfunction

  // With the stream stopped soon after the last hand-off, the profiles show the clear.
  task automatic check_ofdm_profiles_at_rest(input string what);
    realtime event_ns;
    event_ns = core_release_ns;
    if (handoff_total > 0 && handoff[handoff_total - 1].ended)
      event_ns = handoff[handoff_total - 1].end_ns;
    while ($realtime < event_ns + 4000.0)
      @(negedge clk_core);
    check_ofdm_profiles(search_start_after(event_ns), 0, 0, what);
  endtask

  // METRICS and CFO read once in each hand-off, after its first transfer
  bit watching_registers = 1'b0;
  int watched_total = 0;
  logic [31:0] watched_metrics [MAX_HANDOFFS];
  logic [31:0] watched_cfo [MAX_HANDOFFS];
  logic [31:0] dsss_threshold = 32'h0000_0400;
  logic [31:0] ofdm_threshold = 32'h0000_00B0;

  task automatic watch_registers();
    ahb_read(REG_DSSS_THRESH, dsss_threshold);
    ahb_read(REG_OFDM_THRESH, ofdm_threshold);
    while (watching_registers && watched_total < MAX_HANDOFFS) begin
      if (handoff_total > watched_total && handoff[watched_total].count > 0) begin
        ahb_read(REG_METRICS, watched_metrics[watched_total]);
        ahb_read(REG_CFO, watched_cfo[watched_total]);
        watched_total++;
      end else begin
        @(negedge clk_core);
      end
    end
  endtask

  // the detecting metric above its threshold, CFO equal to dm_cfo
  task automatic check_watched(input int index, input string what);
    int mode;
    check(index < watched_total, $sformatf("%s: METRICS and CFO were read during hand-off %0d", what, index));
    if (index >= watched_total || index >= handoff_total)
      return;
    mode = handoff[index].mode;
    if (mode == 1)
      check(watched_metrics[index][15:0] > dsss_threshold[15:0],
            $sformatf("%s: METRICS DSSS field 0x%04h during the hand-off, DSSS_THRESH 0x%04h", what,
                      watched_metrics[index][15:0], dsss_threshold[15:0]));
    else
      check(watched_metrics[index][31:16] > ofdm_threshold[15:0],
            $sformatf("%s: METRICS OFDM field 0x%04h during the hand-off, OFDM_THRESH 0x%04h", what,
                      watched_metrics[index][31:16], ofdm_threshold[15:0]));
    check(watched_cfo[index][13:12] == 2'(mode) && watched_cfo[index][11:0] == 12'(handoff[index].cfo),
          $sformatf("%s: CFO reads code %0d mode %0d during the hand-off, dm_cfo %0d mode %0d", what,
                    sign_extend(32'(watched_cfo[index][11:0]), 12), watched_cfo[index][13:12], handoff[index].cfo, mode));
  endtask

  // every packet of the case against its hand-off, in order
  task automatic check_case(input string what);
    int mode;
    string label;
    check(handoff_total == packet_total,
          $sformatf("%s: %0d hand-offs for %0d packets", what, handoff_total, packet_total));
    for (int p = 0; p < packet_total && p < MAX_PACKETS; p++) begin
      mode = expect_int(packet_key(p, "mode"), 0);
      label = $sformatf("%s packet %0d", what, p);
      if (mode == 1)
        check_dsss_handoff(p, p, label);
      else
        check_ofdm_handoff(p, p, 1'b1, label);
      check_gain(p, label);
      if (watching_registers || watched_total > 0)
        check_watched(p, label);
      if (p > 0 && p < handoff_total)
        check(handoff[p].start_ns > handoff[p - 1].end_ns, $sformatf("%s: hand-off starts after the previous one ended", label));
    end
    if (handoff_total > 0)
      expect_registers_after(handoff_total, 0, handoff[handoff_total - 1].mode, handoff[handoff_total - 1].cfo, what);
  endtask

  // runs

  task automatic run_packet(input string case_name, input ready_pattern_t pattern, input int level_scale,
                            input int level_codes);
    bit ended;
    int pause_at;
    load_case(case_name);
    bring_up(CTRL_RUN);
    if (level_scale != 1) begin
      antenna_scale = level_scale;
      gain_offset = -level_codes;
      ahb_write(REG_AGC, 32'((INITIAL_GAIN - level_codes) << 8) | 32'h9C);
      wait_us(0.5);
    end
    ready_pattern = pattern;
    watching_registers = 1'b1;
    fork
      watch_registers();
    join_none
    start_stream();

    // In an OFDM case the stream pauses just after the long training field begins, so
    // the profiles hold the short training field and stand still while they are read.
    if (expect_int(packet_key(0, "mode"), 0) == 2) begin
      pause_at = expect_int(packet_key(0, "ltf_index"), 0) + 40;
      while (file_position < pause_at)
        @(negedge adc_clk);
      streaming = 1'b0;
      check(handoff_total == 0, $sformatf("no hand-off before file sample %0d", pause_at));
      wait_us(2.0);
      check_ofdm_profiles(search_start_after(core_release_ns), 200, 100,
                          $sformatf("%s, search paused at file sample %0d", case_name, pause_at));
      streaming = 1'b1;
    end

    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    watching_registers = 1'b0;
    wait_us(1.0);
    check_case(case_name);
    check_ofdm_profiles_at_rest($sformatf("%s, after the restart", case_name));
  endtask

  // A search that begins with dsss_enable 0 (CTRL = 0x5), which is set after 40 us of noise,
  // 5 us before a DSSS packet. The DSSS group runs from that copy, so PROFILE_COUNT counts
  // from then on and the packet is handed off.
  task automatic run_dsss_late_enable();
    bit ended;
    logic [31:0] count;
    load_case("dsss_neg");
    prepend_samples("noise");
    bring_up(CTRL_ENABLE | CTRL_OFDM);
    ready_pattern = READY_ALWAYS;
    start_stream();
    while (file_position < lead_in)
      @(negedge adc_clk);
    expect_read(REG_PROFILE_COUNT, 32'h0, 32'hFFFF_FFFF, "no Barker profile while dsss_enable is 0");
    ahb_write(REG_CTRL, CTRL_RUN);
    wait_us(3.0);
    ahb_read(REG_PROFILE_COUNT, count);
    check(count >= 1 && count <= 4, $sformatf("PROFILE_COUNT %0d 3 us after dsss_enable is set, 1 to 4 expected", count));

    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "dsss_enable set in the search: hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("dsss_neg, dsss_enable set in the search");
  endtask

  // ofdm_enable cleared once the CFO register shows the OFDM estimate, which comes after the
  // decision and before the hand-off. The decided search runs on, and the packet is handed off.
  task automatic run_ofdm_decided_disable();
    bit ended;
    logic [31:0] word;
    load_case("ofdm_pos");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    word = 32'h0;
    while (word[13:12] != 2'd2 && file_position < case_length)
      ahb_read(REG_CFO, word);
    check(word[13:12] == 2'd2 && handoff_total == 0, "OFDM estimate in CFO before the hand-off");
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_DSSS);
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "ofdm_enable cleared after the decision: hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("ofdm_pos, ofdm_enable cleared after the decision");
  endtask

  // The dsss_pos packet cut after 12 whole symbols and placed about 10 us into the
  // noise case, then the rest of the noise and the whole dsss_pos case. The search is
  // running when the cut packet arrives, so it decides about 7 us before the carrier
  // ends, and a hand-off would start about 3 us after. AGC.target 0xFF pins the gain
  // at 127, so the packet stays about 20 dB over the noise whatever the AGC does.
  // TRACK.kp = 0 lets the loop follow the noise once the carrier has gone, so the
  // symbol boundaries move by a sample and cut the AGC's own windows short. The
  // search must restart with no hand-off (interface, End of a hand-off) and then
  // find the second packet.
  task automatic run_cut_packet(input int lead, input int cut_symbols);
    int noise_i [$];
    int noise_q [$];
    int cut;
    int second;
    int started;
    bit found;
    logic [31:0] word;

    load_case("dsss_pos");
    read_samples("noise", noise_i, noise_q);
    cut = lead + int'($floor(real'(expect_int(packet_key(0, "symbol_pos512"), 0)) / 512.0
                             + real'(cut_symbols) * expect_real(packet_key(0, "symbol_period"), 40.0)));
    second = noise_i.size() + expect_int(packet_key(0, "start_index"), 0);
    for (int k = 0; k < noise_i.size(); k++) begin
      if (k >= lead && k < cut) begin
        noise_i[k] = case_i[k - lead];
        noise_q[k] = case_q[k - lead];
      end
    end
    case_i = {noise_i, case_i};
    case_q = {noise_q, case_q};
    case_length = case_i.size();
    packet_total = 0;
    note($sformatf("cut packet: carrier from file sample %0d to %0d, second packet from %0d",
                   lead + expect_int(packet_key(0, "start_index"), 0), cut, second));

    bring_up(CTRL_RUN);
    ahb_write(REG_AGC, 32'(INITIAL_GAIN << 8) | 32'hFF);
    ahb_write(REG_TRACK, 32'h0000_A060);
    wait_us(0.5);
    ready_pattern = READY_ALWAYS;
    start_stream();

    while (file_position < second)
      @(negedge adc_clk);
    check(handoff_total == 0, $sformatf("cut packet: no hand-off before the second packet, saw %0d", handoff_total));
    if (handoff_total > 0) begin
      started = 0;
      while (started < sent_count && sent_ns[started] <= handoff[0].start_ns)
        started++;
      note($sformatf("cut packet: hand-off started %0d samples after the carrier ended and delivered %0d chips",
                     started - stream_origin - cut, handoff[0].count));
    end
    ahb_read(REG_PACKETS, word);
    check(word[15:0] == 16'd0, $sformatf("cut packet: PACKETS reads %0d hand-offs started, expected 0", word[15:0]));

    wait_handoff_start(60.0, found);
    check(found && handoff_total == 1 && handoff[0].mode == 1,
          $sformatf("cut packet: the search restarted and found the second packet (%0d hand-offs)", handoff_total));
    streaming = 1'b0;
    wait_us(1.0);
    expect_registers_after(1, 0, 0, 0, "cut packet, second packet");
  endtask

  // Sustained DSSS stream with the hand-off running. Throughput comes from two reads
  // of SAMPLE_COUNT 20,000 samples apart. The profile rate comes from the moments at
  // which PROFILE_COUNT is seen to step, at least 200 profiles apart and inside the
  // first pass of the case, because the hand-off ends where the case starts again.
  task automatic poll_profile_step(output logic [31:0] count, output realtime at);
    logic [31:0] first;
    logic [31:0] now;
    realtime limit;
    ahb_read(REG_PROFILE_COUNT, first);
    now = first;
    limit = $realtime + 5000.0;
    while (now == first && $realtime < limit)
      ahb_read(REG_PROFILE_COUNT, now);
    count = now;
    at = $realtime;
    check(now != first, "PROFILE_COUNT steps within 5 us");
  endtask

  task automatic run_workload();
    logic [31:0] samples_first;
    logic [31:0] samples_last;
    logic [31:0] profiles_first;
    logic [31:0] profiles_last;
    longint cycle_first;
    longint cycle_last;
    realtime profile_first_ns;
    realtime profile_last_ns;
    int sample_cycles;
    int profile_ns;

    load_case("workload");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    stream_repeat = 1'b1;
    start_stream();
    wait_us(30.0);

    ahb_read(REG_SAMPLE_COUNT, samples_first);
    cycle_first = core_cycle;
    poll_profile_step(profiles_first, profile_first_ns);
    while (file_position < case_length - 1000)
      @(negedge adc_clk);
    poll_profile_step(profiles_last, profile_last_ns);
    do begin
      wait_us(20.0);
      ahb_read(REG_SAMPLE_COUNT, samples_last);
      cycle_last = core_cycle;
    end while (samples_last - samples_first < 20000 && $realtime < 1.5e6);
    streaming = 1'b0;

    check(samples_last - samples_first >= 20000,
          $sformatf("SAMPLE_COUNT advanced by %0d, at least 20000 expected", samples_last - samples_first));
    check(profiles_last - profiles_first >= 200,
          $sformatf("PROFILE_COUNT advanced by %0d, at least 200 expected", profiles_last - profiles_first));
    if (samples_last != samples_first) begin
      sample_cycles = int'($floor(100.0 * real'(cycle_last - cycle_first) / real'(samples_last - samples_first) + 0.5));
      $display("FIGURE sample_cycles_x100 %0d", sample_cycles);
      check(sample_cycles >= 199 && sample_cycles <= 200,
            $sformatf("one sample every two core cycles: %0d / 100 cycles per sample", sample_cycles));
    end
    if (profiles_last != profiles_first) begin
      profile_ns = int'($floor((profile_last_ns - profile_first_ns) / real'(profiles_last - profiles_first) + 0.5));
      $display("FIGURE profile_ns %0d", profile_ns);
      check(profile_ns >= 995 && profile_ns <= 1005,
            $sformatf("one Barker profile per 1 us symbol: %0d ns per profile", profile_ns));
    end
    check_dsss_handoff(0, 0, "workload");
    check_gain(0, "workload");
  endtask

  // Finds the send index of the first sample written after a reset. The candidate
  // must reproduce the twelve history words that follow and lie within the bound.
  task automatic locate_restart(input int first_history, input int first_candidate, input int bound,
                                input string what, output int found);
    logic [31:0] words [12];
    int agreeing;
    int acc_i;
    int acc_q;
    int value_i;
    int value_q;
    bit same;
    for (int w = 0; w < 12; w++)
      read_history_word(first_history + w, words[w]);
    found = -1;
    agreeing = 0;
    for (int j = first_candidate - 1; j <= first_candidate + bound + 2; j++) begin
      acc_i = (first_history == 0) ? 0 : history_acc_i[first_history - 1];
      acc_q = (first_history == 0) ? 0 : history_acc_q[first_history - 1];
      same = 1'b1;
      for (int w = 0; w < 12; w++) begin
        if (j + w >= sent_count) begin
          same = 1'b0;
          break;
        end
        value_i = dc_output(sent_i[j + w], acc_i);
        value_q = dc_output(sent_q[j + w], acc_q);
        acc_i = dc_update(sent_i[j + w], acc_i);
        acc_q = dc_update(sent_q[j + w], acc_q);
        if (words[w][19:0] != {10'(value_q), 10'(value_i)} || !words[w][27])
          same = 1'b0;
      end
      if (same) begin
        agreeing++;
        if (found < 0)
          found = j;
      end
    end
    check(agreeing >= 1, $sformatf("%s: history words from %0d continue the sent stream from one sample (I %0d Q %0d first)",
                                  what, first_history, sign_extend(32'(words[0][9:0]), 10),
                                  sign_extend(32'(words[0][19:10]), 10)));
    if (found >= 0)
      note($sformatf("%s: first sample written was sent %0d adc_clk cycles after release", what, found - first_candidate));
    if (found >= 0)
      check(found >= first_candidate && found <= first_candidate + bound,
            $sformatf("%s: first sample written is the one sent %0d adc_clk cycles after release, at most %0d allowed",
                      what, found - first_candidate, bound));
  endtask

  // The release passes two adc_clk flops, so the first sample accepted is the one on
  // the port at the third rising edge of adc_clk after the reset pin rises.
  task automatic first_sample_after_release(output int index);
    repeat (3) @(posedge adc_clk);
    index = sent_count - 1;
  endtask

  task automatic replay_mirror(input int from_sent);
    for (int k = from_sent; k < sent_count; k++)
      mirror_write(k);
    mirror_live = 1'b1;
  endtask

  // The noise case once, from a core reset released at a fixed adc_clk phase, then
  // every Barker profile word read at rest. The history and the engine restart from
  // the reset, so two passes differ only in what the radio sends.
  logic [31:0] noise_profile [2][4][192];

  task automatic noise_profiles(input int pass, input bit exchange, input int hypotheses);
    rst_core_n = 1'b0;
    wait_us(0.5);
    @(negedge adc_clk);
    #5.0;
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
    mirror_count = 0;

    // The stream starts well before the search does (3.2 us after the release), which
    // would otherwise begin on history words left by the previous pass.
    wait_us(1.0);
    exchange_rails = exchange;
    stream_once = 1'b1;
    start_stream();
    wait_file_played(0, 60.0);
    wait_us(2.0);
    streaming = 1'b0;
    stream_once = 1'b0;
    exchange_rails = 1'b0;

    for (int h = 0; h < hypotheses; h++)
      for (int w = 0; w < 192; w++)
        ahb_read(WINDOW_BARKER + 16'(16'h400 * h + 4 * w), noise_profile[pass][h][w]);
  endtask

  // I and Q take the same path to the correlators, and a profile word is I^2 + Q^2 of
  // a correlation, so exchanging the rails of the input leaves every word as it was.
  task automatic check_rail_exchange();
    logic [31:0] id;
    int hypotheses;
    int handoffs_before;
    int differing;
    int sums_zero;

    ahb_read(REG_ID, id);
    hypotheses = (int'(id[7:4]) > 4) ? 4 : int'(id[7:4]);
    read_samples("noise", case_i, case_q);
    case_length = case_i.size();
    lead_in = 0;
    packet_total = 0;
    handoffs_before = handoff_total;
    noise_profiles(0, 1'b0, hypotheses);
    noise_profiles(1, 1'b1, hypotheses);
    check(handoff_total == handoffs_before, $sformatf("no hand-off on noise, saw %0d", handoff_total - handoffs_before));

    differing = 0;
    sums_zero = 0;
    for (int h = 0; h < hypotheses; h++) begin
      for (int w = 0; w < 192; w++) begin
        if (noise_profile[0][h][w] != noise_profile[1][h][w] && within_limit(differing, 4))
          check(0, $sformatf("profile %0d word %0d reads 0x%08h on noise and 0x%08h with I and Q exchanged", h, w,
                             noise_profile[0][h][w], noise_profile[1][h][w]));
      end
      for (int l = 0; l < 11; l++)
        if (noise_profile[0][h][176 + l] == 32'h0)
          sums_zero++;
    end
    check(hypotheses >= 2 && sums_zero == 0,
          $sformatf("noise fills the running sums of %0d hypotheses (%0d sums read 0)", hypotheses, sums_zero));
    check(differing == 0, $sformatf("exchanging I and Q leaves the Barker profiles unchanged (%0d words differ)", differing));
  endtask

  // Bus side of a core release. The caller has put a PACKETS read in its address phase
  // just before rst_core_n rose, so the first hclk edge after the release takes it. It
  // must end in ERROR. STATUS is then read in every hclk cycle until core_in_reset
  // clears, and PACKETS again in the next cycle, which must answer OKAY with 0.
  task automatic access_after_core_release(input realtime released_ns);
    int waits;
    int polls;
    int poll_errors;
    bit error_first;
    bit in_reset;
    realtime last_set_ns;
    realtime first_clear_ns;

    // read in the first cycle
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    error_first = 1'b0;
    while (!hreadyout && waits < 400) begin
      error_first |= hresp;
      @(negedge hclk);
      waits++;
    end
    check(hreadyout && hresp && error_first,
          $sformatf("PACKETS read in the first hclk cycle after rst_core_n rises answers ERROR: hreadyout %b hresp %b after %0d wait states, data 0x%08h",
                    hreadyout, hresp, waits, hrdata));

    // STATUS in every cycle until the flag clears
    hsel = 1'b1;
    haddr = REG_STATUS;
    htrans = 2'b10;
    polls = 0;
    poll_errors = 0;
    in_reset = 1'b1;
    last_set_ns = released_ns;
    first_clear_ns = released_ns;
    while (in_reset && polls < 40) begin
      @(negedge hclk);
      polls++;
      if (!hreadyout || hresp) begin
        if (within_limit(poll_errors, 3))
          check(0, $sformatf("STATUS read %0d after the core release: hreadyout %b hresp %b, OKAY with no wait state expected",
                             polls, hreadyout, hresp));
        continue;
      end
      in_reset = hrdata[3];
      if (in_reset) begin
        last_set_ns = $realtime + 12.5;
      end else begin
        first_clear_ns = $realtime + 12.5;
        haddr = REG_PACKETS;
      end
    end
    check(!in_reset, $sformatf("STATUS.core_in_reset clears within %0d hclk cycles of the core release", polls));

    // A read returns the flag as it stood in its data phase or at its address edge, so
    // the last read of 1 may end one hclk cycle after the 125 ns of the interface.
    check(first_clear_ns - released_ns >= 87.5 && last_set_ns - released_ns <= 150.0,
          $sformatf("STATUS.core_in_reset read 1 up to %0.1f ns and 0 from %0.1f ns after the core release, 87.5 to 125 ns expected",
                    last_set_ns - released_ns, first_clear_ns - released_ns));

    // read in the cycle after the flag is seen clear
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'h0;
    waits = 0;
    error_first = 1'b0;
    while (!hreadyout && waits < 400) begin
      error_first |= hresp;
      @(negedge hclk);
      waits++;
    end
    check(hreadyout && !hresp && !error_first && hrdata == 32'h0,
          $sformatf("PACKETS read in the hclk cycle after core_in_reset reads 0 answers OKAY with 0: hresp %b, 0x%08h after %0d wait states",
                    hresp, hrdata, waits));
    note($sformatf("rst_core_n: core_in_reset read 1 up to %0.1f ns and 0 from %0.1f ns after the release, then PACKETS in %0d wait states",
                   last_set_ns - released_ns, first_clear_ns - released_ns, waits));
  endtask

  // Each reset alone in mid-traffic, in the order hresetn, rst_adc_n, rst_core_n.
  task automatic run_resets();
    bit found;
    int handoffs_before;
    int written;
    int released_at;
    int restart;
    int first_accepted;
    logic [31:0] count_first;
    logic [31:0] count_second;
    logic [31:0] packets_before;
    realtime released_ns;

    load_case("dsss_long");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    wait_handoff_start(200.0, found);
    check(found, "a DSSS hand-off runs before the resets");
    wait_us(5.0);

    // hresetn in the middle of a core register read
    handoffs_before = handoff_total;
    ahb_read(REG_SAMPLE_COUNT, count_first);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_SAMPLE_COUNT;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_DSSS_THRESH;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_1234;
    repeat (4) @(negedge hclk);

    // write and read in the first hclk cycle after release
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = REG_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = CTRL_RUN;
    haddr = REG_CTRL;
    hwrite = 1'b0;
    check(hreadyout && !hresp, $sformatf("write in the first cycle after hresetn: hreadyout %b hresp %b", hreadyout, hresp));
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && !hresp && (hrdata & 32'h107) == CTRL_RUN,
          $sformatf("read after the first write: hreadyout %b hresp %b CTRL 0x%08h, expected 0x%08h", hreadyout,
                    hresp, hrdata, CTRL_RUN));
    expect_read(REG_DSSS_THRESH, 32'h0000_0400, 32'h0000_FFFF, "write during hresetn ignored");
    ahb_read(REG_SAMPLE_COUNT, count_second);
    check(count_second > count_first, $sformatf("SAMPLE_COUNT after hresetn %0d, before %0d", count_second, count_first));
    expect_history(count_second - 20, "first history read after hresetn");
    expect_read(REG_STATUS, STATUS_HANDOFF, STATUS_HANDOFF, "STATUS.handoff after hresetn");
    check(handoff_total == handoffs_before && handoff_running, "the hand-off runs on through hresetn");

    // rst_adc_n with the hand-off running
    wait_handoff_start(100.0, found);
    check(found, "a hand-off runs before rst_adc_n");
    #3.1;
    mirror_live = 1'b0;
    rst_adc_n = 1'b0;
    wait_us(0.3);
    check(!handoff_running && dm_valid == 1'b0, $sformatf("rst_adc_n ends the hand-off: dm_mode %0d dm_valid %b", dm_mode, dm_valid));
    ahb_read(REG_SAMPLE_COUNT, count_first);
    wait_us(0.5);
    ahb_read(REG_SAMPLE_COUNT, count_second);
    check(count_first == count_second, $sformatf("no sample written during rst_adc_n: %0d then %0d", count_first, count_second));
    written = int'(count_first);
    check(written <= mirror_count && mirror_count - written <= 12,
          $sformatf("samples lost at rst_adc_n: %0d sent before it, %0d written", mirror_count, written));
    if (written <= mirror_count)
      mirror_count = written;
    expect_history(written - 1, "last sample before rst_adc_n");
    expect_read(REG_STATUS, STATUS_ADC_RESET, STATUS_ADC_RESET, "STATUS.adc_reset after rst_adc_n");
    wait_us(0.7);
    rst_adc_n = 1'b1;
    released_at = sent_count;
    first_sample_after_release(first_accepted);
    wait_us(0.8);
    locate_restart(written, released_at, 4, "rst_adc_n", restart);
    check(restart == first_accepted,
          $sformatf("rst_adc_n: first history word after the release is sample %0d, the first on the port after the synchronized release is %0d",
                    restart, first_accepted));
    if (restart >= 0)
      replay_mirror(restart);
    else
      mirror_live = 1'b1;
    ahb_write(REG_STATUS, STATUS_ADC_RESET);
    expect_read(REG_STATUS, 32'h0, STATUS_ADC_RESET, "STATUS.adc_reset cleared by writing 1");

    // rst_core_n, with an AHB access to the core while it is held
    wait_handoff_start(100.0, found);
    check(found, "a hand-off runs again before rst_core_n");
    ahb_read(REG_PACKETS, packets_before);
    check(packets_before[15:0] != 16'h0, $sformatf("PACKETS counts %0d hand-offs before rst_core_n", packets_before[15:0]));
    wait_us(2.0);
    #7.9;
    mirror_live = 1'b0;
    rst_core_n = 1'b0;
    wait_us(0.5);
    expect_read(REG_STATUS, STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset during rst_core_n");
    expect_error(1'b0, REG_SAMPLE_COUNT, 3'd2, "core register during rst_core_n");
    expect_error(1'b0, WINDOW_HISTORY + 16'h0010, 3'd2, "history during rst_core_n");
    expect_read(REG_ID, 32'h4143_5100, 32'hFFFF_FF00, "ID during rst_core_n");
    wait_us(0.5);

    // PACKETS read across the release, which lands 3 ns after a falling hclk edge, clear of every clock edge
    while (bus_busy)
      @(negedge hclk);
    bus_busy = 1'b1;
    @(negedge hclk);
    check(hreadyout, "bus idle before the core release");
    hsel = 1'b1;
    haddr = REG_PACKETS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    #3.0;
    rst_core_n = 1'b1;
    released_ns = $realtime;
    released_at = sent_count;
    mirror_count = 0;
    fork
      first_sample_after_release(first_accepted);
      access_after_core_release(released_ns);
    join
    bus_busy = 1'b0;
    wait_us(1.0);
    expect_read(REG_STATUS, 32'h0, STATUS_IN_RESET, "STATUS.core_in_reset after release");
    locate_restart(0, released_at, 6, "rst_core_n", restart);
    check(restart == first_accepted,
          $sformatf("rst_core_n: HISTORY[0] is sample %0d, the first on the port after the synchronized release is %0d",
                    restart, first_accepted));
    if (restart >= 0)
      replay_mirror(restart);
    else
      mirror_live = 1'b1;

    // the stream goes on without loss; stop it and count
    wait_us(10.0);
    streaming = 1'b0;
    wait_us(1.0);
    ahb_read(REG_SAMPLE_COUNT, count_first);
    check(int'(count_first) == mirror_count,
          $sformatf("SAMPLE_COUNT %0d after the core reset, %0d samples sent since", count_first, mirror_count));
    for (int h = mirror_count - 8; h < mirror_count; h++)
      expect_history(h, "history after the resets");

    // two more core resets, with the noise case played straight and then exchanged
    check_rail_exchange();

    // Test mode: scan_clk clocks every domain with hclk stopped, and the resets act
    // unsynchronized. The hand-off monitor samples on clk_core, so it is put aside.
    monitor_armed = 1'b0;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    wait_us(0.2);
    hclk_running = 1'b0;
    test_mode = 1'b1;
    scan_running = 1'b1;
    wait_us(0.4);
    @(negedge scan_clk);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    wait_us(0.2);
    expect_read(REG_ID, 32'h4143_5100, 32'hFFFF_FF00, "ID in test mode");
    ahb_write(REG_DSSS_THRESH, 32'h0000_0321);
    expect_read(REG_DSSS_THRESH, 32'h0000_0321, 32'h0000_FFFF, "DSSS_THRESH written in test mode");
    expect_read(REG_STATUS, 32'h0, STATUS_IN_RESET, "STATUS.core_in_reset in test mode");
    expect_read(REG_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after the core reset in test mode");
    @(negedge scan_clk);
    rst_core_n = 1'b0;
    wait_us(0.2);
    expect_read(REG_STATUS, STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset during rst_core_n in test mode");
    expect_error(1'b0, REG_SAMPLE_COUNT, 3'd2, "core register during rst_core_n in test mode");
    @(negedge scan_clk);
    rst_core_n = 1'b1;
    wait_us(0.2);
    expect_read(REG_STATUS, 32'h0, STATUS_IN_RESET, "STATUS.core_in_reset after release in test mode");
    expect_read(REG_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after release in test mode");
    expect_read(REG_DSSS_THRESH, 32'h0000_0321, 32'h0000_FFFF, "DSSS_THRESH kept through rst_core_n in test mode");
  endtask

  // dm_ready held low into history overflow
  task automatic run_overflow();
    bit found;
    bit ended;
    int stall_from;
    int lag;
    handoff_t h;
    load_case("ofdm_pos");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    wait_handoff_start(200.0, found);
    check(found, "OFDM hand-off starts");
    wait_transfers(16, 5.0);
    ready_pattern = READY_LOW;
    stall_from = transfer_total;
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends while dm_ready stays low");
    wait_us(1.0);
    ready_pattern = READY_ALWAYS;
    expect_read(REG_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS.overflow after the stall");
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    wait_us(2.0);
    streaming = 1'b0;
    h = handoff[0];
    check(h.count == stall_from, $sformatf("no transfer after dm_ready fell (%0d before, %0d in all)", stall_from, h.count));
    check_ofdm_handoff(0, 0, 1'b0, "overflow");
    if (h.count > 0 && ofdm_start >= 0) begin
      lag = history_of_sent(h.end_sent - 1) + 1 - (ofdm_start + 2 * h.count);
      check(lag >= 984 && lag <= 1040,
            $sformatf("overflow ended the hand-off with the reader %0d samples behind, %0d expected", lag, OVERFLOW_LAG));
    end
    for (int n = 1; n < handoff_total; n++) begin
      check_ofdm_handoff(n, 0, 1'b0, $sformatf("hand-off %0d after the overflow", n));
      check(ofdm_start >= 0 && ofdm_start + 2 * handoff[n].count < mirror_count, "later hand-off replays live history");
    end
    expect_read(REG_PACKETS, 32'h0001_0000, 32'hFFFF_0000, "PACKETS counts one overflow");
    ahb_write(REG_STATUS, STATUS_OVERFLOW);
    expect_read(REG_STATUS, 32'h0, STATUS_OVERFLOW, "STATUS.overflow cleared by writing 1");

    reset_all();
    run_overflow_at_start();
  endtask

  // A short training field followed at once by the data symbols: the radio skips the long
  // training field and SIGNAL (400 samples). On this file the long-training search runs to
  // its 400-output limit and the replay starts about 1,130 samples behind the writer, so the
  // hand-off ends by overflow before its first transfer.
  task automatic run_overflow_at_start();
    bit found;
    bit ended;
    int ltf_index;
    handoff_t h;
    load_case("ofdm_neg");
    ltf_index = expect_int(packet_key(0, "ltf_index"), 0);
    skip_from = ltf_index;
    skip_to = ltf_index + 400;
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    wait_handoff_start(200.0, found);
    check(found, "no long training field: OFDM hand-off starts");
    wait_handoff_end(5.0, ended);
    check(ended, "no long training field: hand-off ends");
    wait_us(1.0);
    streaming = 1'b0;
    if (!found || !ended)
      return;
    h = handoff[0];
    note($sformatf("no long training field: dm_mode %0d for %0.1f ns, %0d transfers", h.mode, h.end_ns - h.start_ns,
                   h.count));
    check(h.mode == 2, $sformatf("no long training field: dm_mode %0d, expected 2", h.mode));
    check(h.end_ns - h.start_ns > 2.5 * core_period_ns && h.end_ns - h.start_ns < 3.5 * core_period_ns,
          $sformatf("no long training field: dm_mode fell %0.1f ns after it rose, three cycles expected",
                    h.end_ns - h.start_ns));
    check(h.count == 0, $sformatf("no long training field: %0d transfers, none expected", h.count));
    expect_registers_after(1, 1, 0, 0, "no long training field");
  endtask

  // dm_ready low for 10 us in an OFDM hand-off
  task automatic run_stall();
    bit found;
    bit ended;
    int stall_from;
    load_case("ofdm_neg");
    bring_up(CTRL_RUN);
    ready_pattern = READY_RANDOM;
    start_stream();
    wait_handoff_start(200.0, found);
    check(found, "OFDM hand-off starts");
    wait_transfers(40, 10.0);
    ready_pattern = READY_LOW;
    stall_from = transfer_total;
    wait_us(10.0);
    ready_pattern = READY_RANDOM;
    check(handoff_running, "hand-off survives a 10 us stall");
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check(handoff_total >= 1 && handoff[0].count > stall_from + 20,
          $sformatf("samples continue after the stall (%0d before it)", stall_from));
    check_case("stall");
    check_ofdm_profiles_at_rest("stall, after the restart");
  endtask

  // Every reset asserted with the stream stopped, and the bench's records started
  // again, so that a second case runs in the same run as it would on its own.
  task automatic reset_all();
    streaming = 1'b0;
    wait_us(1.0);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    wait_us(0.5);
    adc_ppm = 0.0;
    skip_from = -1;
    skip_to = -1;
    sent_count = 0;
    mirror_count = 0;
    mirror_live = 1'b1;
    transfer_total = 0;
    handoff_total = 0;
    handoff_running = 1'b0;
    watched_total = 0;
  endtask

  // adc_clk 100 ppm fast, then 100 ppm slow, through the long packet. The drift case
  // follows from a full reset at the nominal rate, since its own sampling offset is in
  // the file.
  task automatic run_ppm();
    bit ended;
    logic [31:0] count;
    load_case("dsss_long");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    adc_ppm = 100.0;
    start_stream();
    while (file_position < case_length / 2)
      @(negedge adc_clk);
    adc_ppm = -100.0;
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    wait_us(1.0);
    ahb_read(REG_SAMPLE_COUNT, count);
    check(int'(count) == sent_count, $sformatf("SAMPLE_COUNT %0d, %0d samples sent", count, sent_count));
    for (int h = mirror_count - 8; h < mirror_count; h++)
      expect_history(h, "history at the end of the ppm run");
    check_case("ppm");

    reset_all();
    run_dsss_drift();
  endtask

  // Drift of the frozen loop over a long payload. Each dm_sym chip is placed by its
  // history index, found as check_dsss_chips finds it, and its dm_phase. Its timing
  // error against the ideal symbol instant must stay under half a chip, and from
  // drift_from_symbol on it may move by drift_tol512 at most. A CCK payload keeps the
  // chip clock, so its 11-chip intervals (timed_symbols) are judged as well.
  task automatic check_dsss_drift(input int index, input int packet, input string what);
    handoff_t h;
    int origin;
    int first_index;
    int n;
    int candidate;
    int symbols;
    int from_symbol;
    int tolerance512;
    int handed;
    int symbol;
    int slips;
    int drift_errors;
    real symbol_start;
    real period;
    real position;
    real timing_error;
    real reference;
    real moved;
    real worst;

    check(index < handoff_total, $sformatf("%s: DSSS hand-off %0d took place", what, index));
    if (index >= handoff_total)
      return;
    h = handoff[index];
    symbol_start = real'(expect_int(packet_key(packet, "symbol_pos512"), 0)) / 512.0;
    period = expect_real(packet_key(packet, "symbol_period"), 40.0);
    symbols = expect_int(packet_key(packet, "timed_symbols"), 0);
    from_symbol = expect_int(packet_key(packet, "drift_from_symbol"), -1);
    tolerance512 = expect_int(packet_key(packet, "drift_tol512"), -1);
    check(from_symbol >= 0 && tolerance512 >= 0 && symbols > 0,
          $sformatf("%s: case gives timed_symbols, drift_from_symbol and drift_tol512", what));
    origin = file_to_history(0);
    first_index = first_chip_index(h.first);
    check(first_index >= 0 && origin >= 0, $sformatf("%s: the first chip is placed in the history", what));
    if (first_index < 0 || origin < 0 || from_symbol < 0 || tolerance512 < 0 || symbols <= 0)
      return;

    n = first_index;
    handed = 0;
    slips = 0;
    drift_errors = 0;
    reference = 0.0;
    worst = 0.0;
    for (int t = h.first; t < h.first + h.count; t++) begin
      if (t > h.first) begin
        candidate = next_chip_index(t, n);
        if (candidate + 2 >= mirror_count)
          break;
        if (transfer_fits(t, candidate))
          n = candidate;
        else if (transfer_fits(t, candidate - 1))
          n = candidate - 1;
        else if (transfer_fits(t, candidate + 1))
          n = candidate + 1;
        else
          n = candidate;
      end
      if (!transfer[t].sym)
        continue;
      position = real'(n - origin) + real'(transfer[t].phase) / 512.0;
      symbol = int'($floor((position - symbol_start) / period + 0.5));
      if (symbol >= symbols)
        break;
      timing_error = position - symbol_start - real'(symbol) * period;
      if ((timing_error < 0.0 ? -timing_error : timing_error) >= 0.5 * 40.0 / 11.0 && within_limit(slips, 3))
        check(0, $sformatf("%s: handed-off symbol %0d is %0.2f samples off, past half a chip", what, handed,
                           timing_error));
      if (handed == from_symbol)
        reference = timing_error;
      if (handed >= from_symbol) begin
        moved = timing_error - reference;
        moved = (moved < 0.0) ? -moved : moved;
        worst = (moved > worst) ? moved : worst;
        if (moved * 512.0 > real'(tolerance512) && within_limit(drift_errors, 3))
          check(0, $sformatf("%s: handed-off symbol %0d has moved %0.3f samples since symbol %0d, tolerance %0d/512",
                             what, handed, moved, from_symbol, tolerance512));
      end
      handed++;
    end
    note($sformatf("%s: %0d handed-off symbols in the packet, drift %0.3f samples (%0.3f chip) from symbol %0d", what,
                   handed, worst, worst * 11.0 / 40.0, from_symbol));
    check(handed > from_symbol + 100, $sformatf("%s: drift judged over %0d symbols", what, handed - from_symbol));
    check(slips == 0, $sformatf("%s: every handed-off symbol within half a chip", what));
    check(drift_errors == 0, $sformatf("%s: drift within %0d/512 sample", what, tolerance512));
  endtask

  // A 1 Mb/s packet, whose frozen loop tracks every symbol, then a CCK packet, whose
  // frozen loop holds its rate. The case is longer than run_packet allows.
  task automatic run_dsss_drift();
    bit ended;
    load_case("dsss_drift");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    wait_file_played(0, 1490.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("dsss_drift");
    check_dsss_drift(0, 0, "dsss_drift packet 0");
    check_dsss_drift(1, 1, "dsss_drift packet 1");
  endtask

  // DSSS, 10 us of noise, then OFDM
  task automatic run_back_to_back();
    bit ended;
    load_case("back_to_back");
    bring_up(CTRL_RUN);
    ready_pattern = READY_RANDOM;
    start_stream();
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("back_to_back");
    check_ofdm_profiles_at_rest("back_to_back, after the restart");
  endtask

  // register map, errors, ends by length, abort and enable, reads that meet writes
  task automatic run_ahb();
    logic [31:0] word;
    logic [31:0] id;
    logic [31:0] old_word;
    logic [31:0] sum;
    logic [31:0] profile [256];
    bit error;
    bit found;
    bit ended;
    int waits;
    int hypotheses;
    int h;
    int chips;
    int profiles_before;
    bit nonzero;
    int cycles;
    logic [31:0] count_before;
    int sent_before;

    load_case("dsss_long");
    bring_up(CTRL_DSSS | CTRL_OFDM);

    // reset values, hclk registers without wait states
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, id, error, waits);
    check(!error && waits == 0, $sformatf("ID read: error %b, %0d wait states (none expected)", error, waits));
    hypotheses = int'(id[7:4]);
    check(id[31:8] == 24'h414351 && id[3:0] == 4'd1 && hypotheses >= 2 && hypotheses <= 4,
          $sformatf("ID reads 0x%08h", id));
    expect_read(REG_CTRL, 32'h0000_0006, 32'h0000_0107, "CTRL reset value");
    expect_read(REG_STATUS, 32'h0, 32'h0000_003F, "STATUS reset value");
    expect_read(REG_DSSS_THRESH, 32'h0000_0400, 32'h0000_FFFF, "DSSS_THRESH reset value");
    expect_read(REG_OFDM_THRESH, 32'h0000_00B0, 32'h0000_FFFF, "OFDM_THRESH reset value");
    expect_read(REG_TRACK, 32'h0000_A560, 32'h0000_FFFF, "TRACK reset value");
    expect_read(REG_AGC, 32'h0000_409C, 32'h0000_7FFF, "AGC reset value");
    expect_read(REG_LOSS, 32'h0000_028C, 32'h0000_0FFF, "LOSS reset value");
    expect_read(REG_LENGTH, 32'h0000_4E20, 32'h0000_FFFF, "LENGTH reset value");
    expect_read(REG_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT reset value");
    expect_read(REG_PROFILE_COUNT, 32'h0, 32'hFFFF_FFFF, "PROFILE_COUNT reset value");
    expect_read(REG_CFO, 32'h0, 32'h0000_3FFF, "CFO reset value");
    expect_read(REG_METRICS, 32'h0, 32'hFFFF_FFFF, "METRICS reset value");
    expect_read(REG_PACKETS, 32'h0, 32'hFFFF_FFFF, "PACKETS reset value");
    ahb_transfer(1'b0, REG_SAMPLE_COUNT, 32'h0, 3'd2, word, error, waits);
    check(waits > 0, "core register read takes wait states");
    check(waits >= 5 && waits <= 6, $sformatf("core register read takes %0d wait states, 5 or 6 expected", waits));
    ahb_transfer(1'b0, WINDOW_HISTORY, 32'h0, 3'd2, word, error, waits);
    note($sformatf("history read at rest takes %0d wait states", waits));

    // With no copy in flight, a configuration write reaches the core's registers within
    // 75 ns of the hclk edge that completes it, and agc_gain one core cycle later, because
    // until the AGC's first update the gain follows AGC.initial_gain. ahb_write returns at the
    // falling hclk edge inside the data phase, 12.5 ns before that edge, so the gain must have
    // changed by the ninth falling core edge after the return. The writes are a window apart.
    wait_us(1.0);
    ahb_write(REG_AGC, 32'h0000_3A9C);
    cycles = 0;
    while (agc_gain != 7'd58 && cycles < 40) begin
      @(negedge clk_core);
      cycles++;
    end
    check(agc_gain == 7'd58 && cycles <= 9,
          $sformatf("AGC.initial_gain 58 reaches agc_gain %0d core cycles after the write, at most 9 expected", cycles));
    wait_us(2.0);
    ahb_write(REG_AGC, 32'h0000_409C);
    cycles = 0;
    while (agc_gain != 7'd64 && cycles < 40) begin
      @(negedge clk_core);
      cycles++;
    end
    check(agc_gain == 7'd64 && cycles <= 9,
          $sformatf("AGC.initial_gain 64 reaches agc_gain %0d core cycles after the write, at most 9 expected", cycles));
    wait_us(2.0);

    // read and write
    ahb_write(REG_DSSS_THRESH, 32'hA5A5_5A5A);
    ahb_write(REG_OFDM_THRESH, 32'h5A5A_A5A5);
    ahb_write(REG_TRACK, 32'h0000_3C7E);
    ahb_write(REG_AGC, 32'h0000_2A55);
    ahb_write(REG_LOSS, 32'h0000_0A3C);
    ahb_write(REG_LENGTH, 32'h0000_C3A5);
    expect_read(REG_DSSS_THRESH, 32'h0000_5A5A, 32'h0000_FFFF, "DSSS_THRESH written");
    expect_read(REG_OFDM_THRESH, 32'h0000_A5A5, 32'h0000_FFFF, "OFDM_THRESH written");
    expect_read(REG_TRACK, 32'h0000_3C7E, 32'h0000_FFFF, "TRACK written");
    expect_read(REG_AGC, 32'h0000_2A55, 32'h0000_7FFF, "AGC written");
    expect_read(REG_LOSS, 32'h0000_0A3C, 32'h0000_0FFF, "LOSS written");
    expect_read(REG_LENGTH, 32'h0000_C3A5, 32'h0000_FFFF, "LENGTH written");
    ahb_write(REG_CTRL, CTRL_ABORT | CTRL_OFDM);
    expect_read(REG_CTRL, CTRL_OFDM, 32'h0000_0107, "CTRL written, abort reads 0");
    ahb_write(REG_DSSS_THRESH, 32'h0000_0400);
    ahb_write(REG_OFDM_THRESH, 32'h0000_00B0);
    ahb_write(REG_TRACK, 32'h0000_A560);
    ahb_write(REG_AGC, 32'h0000_409C);
    ahb_write(REG_LOSS, 32'h0000_028C);

    // read-only registers and windows ignore writes
    ahb_write(REG_ID, 32'h0);
    expect_read(REG_ID, id, 32'hFFFF_FFFF, "ID after a write");
    ahb_write(REG_PROFILE_COUNT, 32'h0000_5555);
    expect_read(REG_PROFILE_COUNT, 32'h0, 32'hFFFF_FFFF, "PROFILE_COUNT after a write");
    ahb_read(WINDOW_HISTORY + 16'h0100, old_word);
    ahb_write(WINDOW_HISTORY + 16'h0100, ~old_word);
    expect_read(WINDOW_HISTORY + 16'h0100, old_word, 32'hFFFF_FFFF, "history word after a write");

    // ERROR on size and address
    expect_error(1'b0, REG_ID, 3'd0, "byte read");
    expect_error(1'b0, REG_ID, 3'd1, "halfword read");
    expect_error(1'b0, REG_SAMPLE_COUNT, 3'd3, "doubleword read");
    expect_error(1'b1, REG_DSSS_THRESH, 3'd1, "halfword write");
    expect_error(1'b1, REG_DSSS_THRESH, 3'd0, "byte write");
    expect_read(REG_DSSS_THRESH, 32'h0000_0400, 32'h0000_FFFF, "DSSS_THRESH after refused writes");
    expect_error(1'b0, 16'h0038, 3'd2, "unmapped register");
    expect_error(1'b1, 16'h0038, 3'd2, "unmapped register");
    expect_error(1'b0, 16'h0FFC, 3'd2, "unmapped register");
    if (hypotheses < 4)
      expect_error(1'b0, WINDOW_BARKER + 16'(16'h400 * hypotheses), 3'd2, "profile of a missing hypothesis");
    expect_error(1'b0, 16'h3800, 3'd2, "beyond the OFDM profiles");
    expect_error(1'b0, 16'h8000, 3'd2, "unmapped space");
    expect_error(1'b1, 16'hFFFC, 3'd2, "unmapped space");

    // end by LENGTH.max_us
    ahb_write(REG_LENGTH, 32'd20);
    ahb_write(REG_CTRL, CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    wait_handoff_start(200.0, found);
    check(found, "first DSSS hand-off starts");
    wait_handoff_end(40.0, ended);
    chips = (handoff_total > 0) ? handoff[0].count : 0;
    check(ended && chips >= 209 && chips <= 231,
          $sformatf("LENGTH.max_us = 20 ends the hand-off after %0d chips, 220 expected", chips));
    ahb_write(REG_LENGTH, 32'd20000);

    // end by abort
    wait_handoff_start(100.0, found);
    check(found, "second DSSS hand-off starts");
    wait_us(3.0);
    ahb_write(REG_CTRL, CTRL_RUN | CTRL_ABORT);
    wait_handoff_end(1.0, ended);
    check(ended, "CTRL.abort ends the hand-off within 1 us");
    expect_read(REG_CTRL, CTRL_RUN, 32'h0000_0107, "CTRL after abort");

    // end by clearing enable, and no search while it is clear
    wait_handoff_start(100.0, found);
    check(found, "third DSSS hand-off starts");
    wait_us(2.0);
    ahb_write(REG_CTRL, CTRL_DSSS | CTRL_OFDM);
    wait_handoff_end(1.0, ended);
    check(ended, "clearing CTRL.enable ends the hand-off within 1 us");
    wait_us(5.0);
    ahb_read(REG_PROFILE_COUNT, old_word);
    profiles_before = handoff_total;
    wait_us(20.0);
    expect_read(REG_PROFILE_COUNT, old_word, 32'hFFFF_FFFF, "no profile completes while disabled");
    check(handoff_total == profiles_before && !handoff_running, "no hand-off while disabled");
    expect_read(REG_PACKETS, 32'h0000_0003, 32'hFFFF_FFFF, "PACKETS after three hand-offs");
    ahb_write(REG_CTRL, CTRL_RUN);
    wait_us(5.0);

    // history reads at the write pointer return the old or the new word, never a mix
    count_before = 32'h0;
    for (int r = 0; r < 48; r++) begin
      sent_before = mirror_count;
      ahb_read(REG_SAMPLE_COUNT, word);
      // The count moves every other core cycle, so some of these reads meet a change. Each must
      // return one whole value: no lower than the last read, no higher than the samples sent,
      // and at most 8 samples (the FIFO depth) behind those sent when the read began.
      check(word >= count_before && int'(word) <= mirror_count && int'(word) + 8 >= sent_before,
            $sformatf("SAMPLE_COUNT read %0d gives %0d, after %0d, with %0d to %0d samples sent", r, word,
                      count_before, sent_before, mirror_count));
      count_before = word;
      h = int'(word) + (r % 4);
      read_history_word(h, old_word);
      check((h < mirror_count && old_word[19:0] == history_expected(h) && old_word[27]) ||
            (h >= HISTORY_DEPTH && old_word[19:0] == history_expected(h - HISTORY_DEPTH) && old_word[27]),
            $sformatf("HISTORY[%0d] read at the write pointer gives 0x%08h, expected new 0x%05h or old 0x%05h", h,
                      old_word, (h < mirror_count) ? history_expected(h) : 20'h0, history_expected(h - HISTORY_DEPTH)));
    end

    // profile windows while the engine runs
    for (int p = 0; p < hypotheses; p++)
      for (int w = 176; w < 187; w++)
        ahb_read(WINDOW_BARKER + 16'(16'h400 * p + 4 * w), word);
    for (int w = 0; w < 8; w++) begin
      ahb_read(WINDOW_OFDM0 + 16'(4 * w), word);
      ahb_read(WINDOW_OFDM1 + 16'(4 * w), word);
    end

    // codes near full scale with a DC offset, which saturate after DC removal
    direct_codes = 1'b1;
    while (direct_count < 1200)
      @(negedge adc_clk);

    // With the stream stopped the engine rests between chips, so every running sum
    // equals its 16 slots (word 11 s + l, sums at 176 + l).
    streaming = 1'b0;
    direct_codes = 1'b0;
    wait_us(5.0);
    ahb_read(REG_SAMPLE_COUNT, word);
    check(int'(word) == mirror_count, $sformatf("SAMPLE_COUNT %0d, %0d samples sent", word, mirror_count));
    for (int k = mirror_count - 4; k < mirror_count; k++)
      expect_history(k, "history after the stream stopped");
    nonzero = 1'b0;
    for (int p = 0; p < hypotheses; p++) begin
      for (int w = 0; w < 192; w++)
        ahb_read(WINDOW_BARKER + 16'(16'h400 * p + 4 * w), profile[w]);
      for (int l = 0; l < 11; l++) begin
        sum = 32'h0;
        for (int s = 0; s < 16; s++)
          sum += profile[11 * s + l];
        check(sum == profile[176 + l],
              $sformatf("profile %0d lag %0d: running sum 0x%08h, slots add to 0x%08h", p, l, profile[176 + l], sum));
      end
      for (int w = 0; w < 187; w++)
        nonzero |= (profile[w] != 32'h0);
      for (int w = 187; w < 192; w++)
        check(profile[w] == 32'h0, $sformatf("profile %0d word %0d unused, reads 0x%08h", p, w, profile[w]));
    end
    check(nonzero, "the Barker profiles hold accumulated power");
    sweep_history("history after saturating codes");

    // A threshold written just before CTRL.enable holds from the first metric of the search:
    // at 0xFFFF no metric exceeds it, so the packet is not found until it is lowered again.
    ahb_write(REG_CTRL, CTRL_DSSS);
    wait_handoff_end(1.0, ended);
    check(ended, "clearing CTRL.enable ends the last hand-off");
    wait_us(5.0);
    ahb_write(REG_DSSS_THRESH, 32'h0000_FFFF);
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_DSSS);
    profiles_before = handoff_total;
    start_stream();
    wait_us(60.0);
    check(handoff_total == profiles_before && !handoff_running,
          "no hand-off with DSSS_THRESH 0xFFFF written just before CTRL.enable");
    ahb_write(REG_DSSS_THRESH, 32'h0000_0400);
    wait_handoff_start(60.0, found);
    check(found, "the packet is found once DSSS_THRESH is back at 0x0400");
  endtask

  // Noise alone, then a low OFDM packet: no hand-off and the search gain on noise,
  // then the gain settled 8 us into the packet and held to its end.
  task automatic run_agc_low();
    bit ended;
    int noise_gain;
    load_case("ofdm_low");
    noise_gain = expect_int("noise_gain", 127);
    prepend_samples("noise");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    while (file_position < lead_in)
      @(negedge adc_clk);
    check(handoff_total == 0, $sformatf("no hand-off on noise, saw %0d", handoff_total));
    check(int'(agc_gain) == noise_gain, $sformatf("agc_gain %0d after 40 us of noise, expected %0d", agc_gain, noise_gain));

    // the search over noise, paused before the packet
    streaming = 1'b0;
    wait_us(2.0);
    check_ofdm_profiles(search_start_after(core_release_ns), 200, 150, "agc_low, search paused after the noise");
    streaming = 1'b1;

    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("agc_low");
    check_ofdm_profiles_at_rest("agc_low, after the restart");

    reset_all();
    run_ofdm_enable_again();
    run_quiet_noise();
    run_strong_after_quiet();
    run_strong_after_cut_training();
  endtask

  // The engine searches on noise with CTRL = 0x7. CTRL is written 0x3, 2 us later 0x7, and
  // the packet starts 5 us after that. The OFDM search runs again from the copy that sets
  // ofdm_enable, after the OFDM group's clear, so the packet is handed off as on its own.
  task automatic run_ofdm_enable_again();
    bit ended;
    int pause_at;
    realtime enabled_ns;
    load_case("ofdm_low");
    prepend_samples("noise");
    bring_up(CTRL_RUN);
    ready_pattern = READY_ALWAYS;
    start_stream();
    while (file_position < lead_in - 80)
      @(negedge adc_clk);
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_DSSS);
    while (file_position < lead_in)
      @(negedge adc_clk);
    ahb_write(REG_CTRL, CTRL_RUN);
    enabled_ns = $realtime;

    pause_at = expect_int(packet_key(0, "ltf_index"), 0) + 40 + lead_in;
    while (file_position < pause_at)
      @(negedge adc_clk);
    streaming = 1'b0;
    check(handoff_total == 0, "ofdm_enable set again: no hand-off before the long training field");
    wait_us(2.0);
    check_ofdm_profiles(search_start_after(enabled_ns), 200, 60, "ofdm_enable set again, search paused in the packet");
    streaming = 1'b1;

    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "ofdm_enable set again: hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    check_case("agc_low, ofdm_enable set again");
  endtask

  // Zero-mean noise of a few LSB at full gain, with AGC.target at 0xFF. The DC removal
  // must add no DC of its own (interface, Sample ingress), so the mean of 512 history
  // words stays within 0.6 LSB of 0 (4 standard deviations of the mean at 3 LSB rms),
  // and the noise must give no OFDM plateau, decision or hand-off.
  localparam int QUIET_WORDS = 512;
  localparam real QUIET_MEAN_LIMIT = 0.6;

  task automatic run_quiet_noise();
    logic [31:0] word;
    real sum_i;
    real sum_q;
    int differ;
    int first;
    reset_all();
    packet_total = 0;
    bring_up(CTRL_RUN);
    ahb_write(REG_AGC, 32'h0000_40FF);
    noise_codes = 1'b1;
    streaming = 1'b1;
    for (int level = 3; level >= 2; level--) begin
      noise_rms = real'(level);
      wait_us(40.0);
      check(handoff_total == 0 && !handoff_running,
            $sformatf("quiet noise: no hand-off on %0d LSB rms of noise, saw %0d", level, handoff_total));
      expect_read(REG_CFO, 32'h0, 32'h0000_3000, $sformatf("quiet noise: no decision on %0d LSB rms (CFO mode)", level));
      expect_read(REG_METRICS, 32'h0, 32'hFFFF_0000,
                  $sformatf("quiet noise: no OFDM plateau on %0d LSB rms (METRICS)", level));
    end
    streaming = 1'b0;
    noise_codes = 1'b0;
    wait_us(1.0);
    check(int'(agc_gain) == 127, $sformatf("quiet noise: agc_gain %0d, expected 127", agc_gain));

    sum_i = 0.0;
    sum_q = 0.0;
    differ = 0;
    first = mirror_count - QUIET_WORDS;
    for (int h = first; h < mirror_count; h++) begin
      read_history_word(h, word);
      sum_i += real'(sign_extend(32'(word[9:0]), 10));
      sum_q += real'(sign_extend(32'(word[19:10]), 10));
      if (word[19:0] != history_expected(h))
        differ++;
    end
    check(differ == 0, $sformatf("quiet noise: %0d of %0d history words differ from the DC removal formula", differ,
                                 QUIET_WORDS));
    sum_i /= real'(QUIET_WORDS);
    sum_q /= real'(QUIET_WORDS);
    note($sformatf("quiet noise: mean of %0d history words I %0.3f Q %0.3f LSB", QUIET_WORDS, sum_i, sum_q));
    check(sum_i < QUIET_MEAN_LIMIT && sum_i > -QUIET_MEAN_LIMIT && sum_q < QUIET_MEAN_LIMIT && sum_q > -QUIET_MEAN_LIMIT,
          $sformatf("quiet noise: history mean I %0.3f Q %0.3f LSB, within %0.1f of 0 expected", sum_i, sum_q,
                    QUIET_MEAN_LIMIT));
  endtask

  // Strong OFDM packets after a quiet channel, through a radio that takes a new gain
  // radio_settle_ns after agc_gain changes, the settling time that the AGC is built for
  // (interface, Power windows). Every packet must be handed off (interface, AGC and
  // Metrics and mode decision), with the usual checks of the case.
  task automatic run_strong_after_quiet();
    bit ended;
    reset_all();
    load_case("agc_strong");
    bring_up(CTRL_RUN);
    radio_settle_ns = expect_real("radio_settle_ns", 150.0);
    log_gain = 1'b1;
    ready_pattern = READY_ALWAYS;
    watching_registers = 1'b1;
    fork
      watch_registers();
    join_none
    start_stream();
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    watching_registers = 1'b0;
    radio_settle_ns = 0.0;
    wait_us(1.0);
    check_case("agc_strong");
  endtask

  // A short training field at 5 dB cut off after 2.2 us, long enough for the first OFDM
  // boundary and too short for a plateau, then 10 us of noise and a strong packet, through
  // the same radio. The fine state belongs to the cut-off field, so the search must return
  // the AGC to coarse steps (interface, AGC) and the strong packet must be handed off.
  task automatic run_strong_after_cut_training();
    bit ended;
    reset_all();
    load_case("agc_cut");
    bring_up(CTRL_RUN);
    radio_settle_ns = expect_real("radio_settle_ns", 150.0);
    ready_pattern = READY_ALWAYS;
    watching_registers = 1'b1;
    fork
      watch_registers();
    join_none
    start_stream();
    wait_file_played(0, 1200.0);
    wait_handoff_end(40.0, ended);
    check(ended, "agc_cut: hand-off ends within 40 us after the case");
    wait_us(2.0);
    streaming = 1'b0;
    watching_registers = 1'b0;
    radio_settle_ns = 0.0;
    wait_us(1.0);
    check_case("agc_cut");
  endtask

  // run selection and watchdog
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    limit_us = (test_name == "ppm") ? 2500.0 : 1500.0;
    fork
      begin
        #(limit_us * 1000.0);
        check(0, $sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    case (test_name)
      "dsss_pos": begin
        run_packet("dsss_pos", READY_ALWAYS, 1, 0);
        reset_all();
        run_dsss_late_enable();
        reset_all();
        run_cut_packet(408, 12);
      end
      "dsss_neg": run_packet("dsss_neg", READY_RANDOM, 16, 48);
      "ofdm_pos": begin
        run_packet("ofdm_pos", READY_ALWAYS, 1, 0);
        reset_all();
        run_ofdm_decided_disable();
      end
      "ofdm_neg": run_packet("ofdm_neg", READY_RANDOM, 1, 0);
      "workload": run_workload();
      "resets": run_resets();
      "overflow": run_overflow();
      "stall": run_stall();
      "ppm": run_ppm();
      "back_to_back": run_back_to_back();
      "ahb": run_ahb();
      "agc_low": run_agc_low();
      "dsss_drift": run_dsss_drift();
      default: check(0, $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
