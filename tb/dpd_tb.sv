module dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_ref_pkg::*;
  import dpd_tb_pkg::*;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [23:0] modem_data_i = '0;
  logic        modem_valid_i = 1'b0;
  logic [27:0] dac_data_o;
  logic        dac_clk_o;
  logic        fb_clk_i = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic [23:0] fb_data_i;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dpd_top dut (
    .core_clk, .core_rst_n, .modem_data_i, .modem_valid_i,
    .dac_data_o, .dac_clk_o,
    .fb_clk_i, .fb_rst_n, .fb_data_i,
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out
  );

  // power amplifier and feedback
  logic        pa_rst_n = 1'b0;
  logic [31:0] pa_linear = 32'h4000_0000;
  logic [31:0] pa_cubic = '0;
  logic [31:0] pa_memory = '0;
  logic [9:0]  pa_delay = 10'd2;
  logic [9:0]  pa_fraction = '0;
  logic [23:0] pa_feedback;
  logic [23:0] pa_data;
  int unsigned pa_clips;

  tb_pa_model pa (
    .rst_n(pa_rst_n), .dac_clk(dac_clk_o), .dac_data(dac_data_o),
    .fb_clk(fb_clk_i), .fb_data(pa_feedback),
    .linear_gain(pa_linear), .cubic_gain(pa_cubic), .memory_gain(pa_memory),
    .delay_samples(pa_delay), .delay_fraction(pa_fraction),
    .pa_data(pa_data), .clip_count(pa_clips)
  );

  assign fb_data_i = pa_feedback;

  // settings
  string   test_name = "";
  real     core_period = 11.111;
  real     apb_period = 25.0;
  real     scan_period = 40.0;
  real     fb_ppm = 0.0;
  real     fb_phase = 0.0;
  real     apb_phase = 0.0;
  bit      fb_stopped = 1'b0;
  bit      settings_ready = 1'b0;
  int      num_terms = 6;

  // clocks
  realtime core_rise_time = 0.0;
  realtime apb_rise_time = 0.0;
  longint  apb_edges = 0;

  initial begin : core_clock
    realtime edge_time;
    wait (settings_ready);
    edge_time = $realtime;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (!core_clk)
        core_rise_time = $realtime;
      core_clk = ~core_clk;
    end
  end

  // edges come from accumulated real time, so a ppm offset is not lost to 1 ps rounding
  initial begin : feedback_clock
    realtime edge_time;
    wait (settings_ready);
    edge_time = $realtime + fb_phase;
    forever begin
      #(edge_time - $realtime);
      if (!fb_stopped || fb_clk_i)
        fb_clk_i = ~fb_clk_i;
      edge_time += core_period / (1.0 + fb_ppm * 1.0e-6) / 2.0;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    wait (settings_ready);
    edge_time = $realtime + apb_phase;
    forever begin
      #(edge_time - $realtime);
      if (!apb_clk) begin
        apb_rise_time = $realtime;
        apb_edges++;
      end
      apb_clk = ~apb_clk;
      edge_time += apb_period / 2.0;
    end
  end

  realtime scan_rise_time = 0.0;

  initial begin : scan_clock
    wait (settings_ready);
    forever begin
      #(scan_period / 2.0);
      if (!scan_clk)
        scan_rise_time = $realtime;
      scan_clk = ~scan_clk;
    end
  end

  // reporting
  int      errors = 0;
  string   first_error = "";
  string   step_name = "start";
  realtime step_time = 0.0;
  realtime step_limit = 3.0e6;
  realtime run_limit = 0.0;
  bit      finished = 1'b0;

  function automatic void finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0.1f ns] %0d errors, %0d dac words checked, %0d left unchecked after resets",
             $realtime, errors, words_checked, words_dropped);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL %s", reason);
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic step(string name, realtime limit = 3.0e6);
    step_name = name;
    step_time = $realtime;
    step_limit = limit;
    note($sformatf("step %s", name));
  endtask

  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #10000;
      if (run_limit > 0.0 && $realtime > run_limit)
        finish_run($sformatf("watchdog: the run passed %0.0f ns in step %s", run_limit, step_name));
      if (errors >= 40)
        finish_run("");
      if ($realtime - step_time > step_limit)
        finish_run($sformatf("watchdog: step %s ran past %0.0f ns", step_name, step_limit));
    end
  end

  // core cycle bookkeeping
  localparam int  HISTORY = 65536;
  localparam longint HISTORY_MASK = HISTORY - 1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  longint      cycle = 0;
  logic [27:0] dac_history [HISTORY];
  logic [23:0] x_history [HISTORY];
  logic [23:0] pa_history [HISTORY];
  longint      fb_edge_history [HISTORY];

  bit          count_known = 1'b0;
  longint      count_base = 0;

  bit          core_in_reset = 1'b1;
  longint      reset_assert_cycle = 0;
  longint      reset_release_cycle = NEVER;
  longint      discard_from = 0;
  longint      discard_to = NEVER;
  int          reset_epoch = 0;

  function automatic longint count_at(longint at_cycle);
    return wrap_count(at_cycle - count_base);
  endfunction

  function automatic cplx_t x_at(longint at_cycle);
    if (at_cycle < 0 || (at_cycle >= discard_from && at_cycle < discard_to))
      return cplx(0, 0);
    return sample_value(x_history[at_cycle & HISTORY_MASK]);
  endfunction

  // samples are lost from the assertion until the counter reads 0, two edges after release
  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    reset_assert_cycle = cycle;
    discard_from = cycle;
    discard_to = NEVER;
    reset_epoch++;
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
    reset_release_cycle = cycle + 2;
    discard_to = cycle + 2;
    count_base = cycle + 2;
    count_known = 1'b1;
    reset_sets();
  end

  // modem traffic
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_TONES = 2;
  localparam int TRAFFIC_CORNERS = 3;
  localparam int TRAFFIC_ZERO = 4;
  localparam int TRAFFIC_WEAK = 5;
  localparam int TONES = 4096;

  int          traffic = TRAFFIC_OFF;
  int          valid_percent = 100;
  int          weak_amplitude = 160;
  longint      impulse_cycle = -1;
  logic [23:0] impulse_word = '0;
  logic [23:0] tone_table [TONES];
  int          tone_index = 0;

  function automatic logic [11:0] corner_code();
    case ($urandom_range(0, 9))
      0, 1, 2: return 12'h800;
      3, 4, 5: return 12'h7ff;
      6:       return 12'h801;
      7:       return 12'h000;
      8:       return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic void next_sample(output logic [23:0] word, output logic valid);
    word = 24'($urandom);
    valid = ($urandom_range(0, 99) < valid_percent);
    case (traffic)
      TRAFFIC_UNIFORM: ;
      TRAFFIC_TONES: begin
        word = tone_table[tone_index];
        tone_index = (tone_index + 1) % TONES;
      end
      TRAFFIC_CORNERS: word = {corner_code(), corner_code()};
      TRAFFIC_ZERO: begin
        word = '0;
        valid = 1'b1;
      end
      TRAFFIC_WEAK: begin
        word = {12'($urandom_range(0, 2 * weak_amplitude) - weak_amplitude),
                12'($urandom_range(0, 2 * weak_amplitude) - weak_amplitude)};
        valid = 1'b1;
      end
      default: valid = 1'b0;
    endcase
    if (impulse_cycle >= 0) begin
      valid = 1'b1;
      word = (cycle == impulse_cycle) ? impulse_word : '0;
    end
  endfunction

  task automatic build_tone_table(real rms, real peak);
    real    re [TONES];
    real    im [TONES];
    real    power = 0.0;
    real    scale, phase, frequency, two_pi;
    longint code_re, code_im;

    two_pi = 2.0 * 3.14159265358979;
    for (int n = 0; n < TONES; n++) begin
      re[n] = 0.0;
      im[n] = 0.0;
    end
    // flat 28 MHz channel
    for (int tone = 0; tone < 64; tone++) begin
      frequency = real'(tone * 19) - 608.0;
      phase = two_pi * real'($urandom_range(0, 9999)) / 10000.0;
      for (int n = 0; n < TONES; n++) begin
        re[n] += $cos(two_pi * frequency * real'(n) / real'(TONES) + phase);
        im[n] += $sin(two_pi * frequency * real'(n) / real'(TONES) + phase);
      end
    end
    for (int n = 0; n < TONES; n++)
      power += re[n] * re[n] + im[n] * im[n];
    scale = rms / $sqrt(power / real'(TONES));
    for (int n = 0; n < TONES; n++) begin
      code_re = longint'($floor(re[n] * scale * 2048.0 + 0.5));
      code_im = longint'($floor(im[n] * scale * 2048.0 + 0.5));
      code_re = (code_re > longint'(peak * 2048.0)) ? longint'(peak * 2048.0) : code_re;
      code_re = (code_re < -longint'(peak * 2048.0)) ? -longint'(peak * 2048.0) : code_re;
      code_im = (code_im > longint'(peak * 2048.0)) ? longint'(peak * 2048.0) : code_im;
      code_im = (code_im < -longint'(peak * 2048.0)) ? -longint'(peak * 2048.0) : code_im;
      tone_table[n] = {code_re[11:0], code_im[11:0]};
    end
  endtask

  // amplifier error
  // pa_data of cycle c answers the dac word of cycle c - 1, so it pairs with x of cycle c - 11
  bit  error_on = 1'b0;
  real error_gain_re = 1.0;
  real error_gain_im = 0.0;
  real error_sum = 0.0;
  real signal_sum = 0.0;
  real fit_xx = 0.0;
  real fit_yy = 0.0;
  real fit_yx_re = 0.0;
  real fit_yx_im = 0.0;

  function automatic void accumulate_error(longint at_cycle);
    cplx_t x = x_at(at_cycle - 11);
    cplx_t y = sample_value(pa_history[at_cycle & HISTORY_MASK]);
    real   xr = real'(x.re) / 2048.0;
    real   xi = real'(x.im) / 2048.0;
    real   yr = real'(y.re) / 2048.0;
    real   yi = real'(y.im) / 2048.0;
    real   zr = error_gain_re * yr - error_gain_im * yi;
    real   zi = error_gain_re * yi + error_gain_im * yr;

    error_sum += (zr - xr) * (zr - xr) + (zi - xi) * (zi - xi);
    signal_sum += xr * xr + xi * xi;
    fit_xx += xr * xr + xi * xi;
    fit_yy += yr * yr + yi * yi;
    fit_yx_re += yr * xr + yi * xi;
    fit_yx_im += yi * xr - yr * xi;
  endfunction

  function automatic void clear_error();
    error_sum = 0.0;
    signal_sum = 0.0;
    fit_xx = 0.0;
    fit_yy = 0.0;
    fit_yx_re = 0.0;
    fit_yx_im = 0.0;
  endfunction

  function automatic real error_db();
    return (signal_sum > 0.0 && error_sum > 0.0) ? 10.0 * $log10(error_sum / signal_sum) : 0.0;
  endfunction

  function automatic real nonlinear_db();
    real residual;
    if (fit_xx <= 0.0 || fit_yy <= 0.0)
      return 0.0;
    residual = 1.0 - (fit_yx_re * fit_yx_re + fit_yx_im * fit_yx_im) / (fit_xx * fit_yy);
    return (residual > 0.0) ? 10.0 * $log10(residual) : -200.0;
  endfunction

  // candidate weight sets
  localparam int MAX_SETS = 512;

  term_set_t set_list [MAX_SETS];
  string     set_label [MAX_SETS];
  longint    set_first_frame [MAX_SETS];
  int        set_count = 0;
  int        set_floor = 0;
  bit        learning = 1'b0;
  bit        frames_dirty = 1'b0;

  function automatic int add_set(term_set_t set, string label);
    if (set_count >= MAX_SETS) begin
      error("too many weight sets for the dac checker");
      return set_count - 1;
    end
    set_list[set_count] = set;
    set_label[set_count] = label;
    set_first_frame[set_count] = -1;
    set_count++;
    frames_dirty = 1'b1;
    return set_count - 1;
  endfunction

  function automatic void reset_sets();
    drop_frames();
    set_floor = add_set(identity_set(), "identity after core reset");
  endfunction

  // dac frames
  // a frame runs from count 5 to count 4 of the next block and must match one set whole
  localparam int FRAME_SLOTS = 6;
  localparam int MAX_PENDING = 4;

  longint      frame_start [FRAME_SLOTS];
  int          frame_length [FRAME_SLOTS];
  cplx_t       frame_x [FRAME_SLOTS][BLOCK];
  cplx_t       frame_x_prev [FRAME_SLOTS][BLOCK];
  logic [27:0] frame_dac [FRAME_SLOTS][BLOCK];
  int          frames_opened = 0;
  int          frames_resolved = 0;
  bit          frame_open = 1'b0;
  int          frame_epoch = 0;
  bit          dac_checks = 1'b0;
  longint      words_checked = 0;
  longint      words_dropped = 0;
  longint      measure_from = NEVER;
  longint      measure_to = NEVER;
  longint      measured_words = 0;

  function automatic bit frame_matches(int slot, int set_id);
    for (int i = 0; i < frame_length[slot]; i++)
      if (expected_dac(frame_x[slot][i], frame_x_prev[slot][i], set_list[set_id], num_terms) != frame_dac[slot][i])
        return 0;
    return 1;
  endfunction

  function automatic void report_frame(int slot);
    int     misses, first_miss, last_miss;
    longint at_cycle;
    logic [27:0] want;

    for (int set_id = set_floor; set_id < set_count; set_id++) begin
      misses = 0;
      first_miss = -1;
      last_miss = -1;
      for (int i = 0; i < frame_length[slot]; i++) begin
        want = expected_dac(frame_x[slot][i], frame_x_prev[slot][i], set_list[set_id], num_terms);
        if (want != frame_dac[slot][i]) begin
          misses++;
          if (first_miss < 0)
            first_miss = i;
          last_miss = i;
        end
      end
      if (misses == 0)
        continue;
      at_cycle = frame_start[slot] + first_miss;
      want = expected_dac(frame_x[slot][first_miss], frame_x_prev[slot][first_miss], set_list[set_id], num_terms);
      error($sformatf("dac frame from cycle %0d against set %0d (%s): %0d of %0d words differ, counts %0d to %0d; first in cycle %0d, x %06h, x(n-1) %06h, dac %07h, expected %07h",
                      frame_start[slot], set_id, set_label[set_id], misses, frame_length[slot],
                      count_at(frame_start[slot] + first_miss), count_at(frame_start[slot] + last_miss),
                      at_cycle, sample_word(frame_x[slot][first_miss]), sample_word(frame_x_prev[slot][first_miss]),
                      frame_dac[slot][first_miss], want));
    end
  endfunction

  // later sets with the same weights cannot be told apart, so they count as used together
  function automatic void take_frame(int slot, int set_id);
    longint first, last;
    int     same = set_id;
    while (same < set_count && same_set(set_list[same], set_list[set_id], num_terms)) begin
      if (set_first_frame[same] < 0)
        set_first_frame[same] = frame_start[slot];
      same++;
    end
    set_floor = same - 1;
    words_checked += frame_length[slot];
    first = (frame_start[slot] > measure_from) ? frame_start[slot] : measure_from;
    last = (frame_start[slot] + frame_length[slot] < measure_to) ? frame_start[slot] + frame_length[slot] : measure_to;
    if (last > first)
      measured_words += last - first;
  endfunction

  // an unmatched frame waits up to MAX_PENDING frames for a set learned after an update
  function automatic void resolve_frames(bit final_pass);
    int slot, set_id;
    int closed = frame_open ? frames_opened - 1 : frames_opened;
    while (frames_resolved < closed) begin
      slot = frames_resolved % FRAME_SLOTS;
      set_id = -1;
      for (int candidate = set_floor; candidate < set_count; candidate++)
        if (frame_matches(slot, candidate)) begin
          set_id = candidate;
          break;
        end
      if (set_id >= 0) begin
        take_frame(slot, set_id);
        frames_resolved++;
      end else if (!final_pass && closed - frames_resolved <= MAX_PENDING) begin
        break;
      end else begin
        report_frame(slot);
        frames_resolved++;
      end
    end
  endfunction

  function automatic void close_frame();
    if (!frame_open)
      return;
    frame_open = 1'b0;
    frames_dirty = 1'b1;
  endfunction

  function automatic void drop_frames();
    int closed;
    int slot;
    close_frame();
    resolve_frames(!learning);
    closed = frames_opened;
    while (frames_resolved < closed) begin
      slot = frames_resolved % FRAME_SLOTS;
      words_dropped += frame_length[slot];
      frames_resolved++;
    end
  endfunction

  function automatic void open_frame(longint at_cycle);
    int slot;
    if (frames_opened - frames_resolved >= FRAME_SLOTS) begin
      error("dac checker: too many unresolved frames");
      frames_resolved = frames_opened - FRAME_SLOTS + 1;
    end
    slot = frames_opened % FRAME_SLOTS;
    frame_start[slot] = at_cycle;
    frame_length[slot] = 0;
    frames_opened++;
    frame_open = 1'b1;
    frame_epoch = reset_epoch;
  endfunction

  function automatic void check_dac(longint at_cycle, logic [27:0] word);
    int slot;
    if (!dac_checks || !count_known)
      return;
    if (frame_open && frame_epoch != reset_epoch)
      close_frame();
    if (at_cycle >= reset_assert_cycle && at_cycle <= reset_assert_cycle + 3)
      return;
    if (core_in_reset || at_cycle < reset_release_cycle + 5) begin
      if (at_cycle > reset_assert_cycle + 3 && word != '0)
        error($sformatf("dac word %07h in cycle %0d, %0d cycles after the core reset was asserted, is not zero",
                        word, at_cycle, at_cycle - reset_assert_cycle));
      return;
    end
    if (count_at(at_cycle) == 5) begin
      close_frame();
      open_frame(at_cycle);
    end
    if (!frame_open)
      return;
    slot = (frames_opened - 1) % FRAME_SLOTS;
    frame_x[slot][frame_length[slot]] = x_at(at_cycle - 10);
    frame_x_prev[slot][frame_length[slot]] = x_at(at_cycle - 11);
    frame_dac[slot][frame_length[slot]] = word;
    frame_length[slot]++;
  endfunction

  function automatic void finish_frames();
    close_frame();
    resolve_frames(1'b1);
  endfunction

  // core edge work
  always @(posedge core_clk) begin : core_side
    logic [23:0] word;
    logic        valid;

    dac_history[cycle & HISTORY_MASK] = dac_data_o;
    pa_history[cycle & HISTORY_MASK] = pa_data;
    fb_edge_history[cycle & HISTORY_MASK] = fb_edges;
    check_dac(cycle, dac_data_o);
    if (frames_dirty) begin
      frames_dirty = 1'b0;
      resolve_frames(1'b0);
    end
    if (error_on)
      accumulate_error(cycle);

    cycle++;
    next_sample(word, valid);
    modem_data_i <= word;
    modem_valid_i <= valid;
    x_history[cycle & HISTORY_MASK] = valid ? word : 24'h0;
  end

  // dac port timing
  bit     dac_monitor = 1'b0;
  longint dac_clock_edges = 0;

  always @(dac_data_o)
    if (dac_monitor && $realtime != core_rise_time)
      error($sformatf("dac_data_o changed to %07h at %0.3f ns, away from the core_clk edge at %0.3f ns",
                      dac_data_o, $realtime, core_rise_time));

  always @(posedge dac_clk_o) begin
    dac_clock_edges++;
    if (dac_monitor && $realtime != core_rise_time)
      error($sformatf("dac_clk_o rose at %0.3f ns, away from the core_clk edge", $realtime));
    if (test_mode && $realtime != scan_rise_time)
      error($sformatf("dac_clk_o rose at %0.3f ns in test mode, away from the scan_clk edge", $realtime));
  end

  // feedback record
  localparam int FB_HISTORY = 65536;
  localparam longint FB_MASK = FB_HISTORY - 1;

  logic [23:0] fb_history [FB_HISTORY];
  longint      fb_edges = 0;
  longint      fb_release_edge = 0;

  always @(posedge fb_clk_i) begin
    fb_history[fb_edges & FB_MASK] = fb_data_i;
    fb_edges++;
  end

  // first edge after the last feedback reset release
  always @(posedge fb_rst_n)
    fb_release_edge = fb_edges;

  // apb master
  localparam int APB_TIMEOUT = 400;

  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  longint apb_start_edge = 0;
  int     apb_waits = 0;
  int     apb_position = 0;
  bit     apb_monitor = 1'b0;

  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(posedge apb_clk)
    if (apb_monitor && !apb_rst_n && (apb_pready || irq))
      error($sformatf("pready %0b and irq %0b during the apb reset", apb_pready, irq));

  // edge position in eighths
  function automatic int position_of(realtime at_time);
    real fraction = (at_time - core_rise_time) / core_period;
    int  position = int'($floor(fraction * 8.0));
    return (position < 0) ? 0 : ((position > 7) ? 7 : position);
  endfunction

  // a task resumes after the edge's updates, so the answer is captured at the edge itself
  logic        apb_ready_seen = 1'b0;
  logic        apb_error_seen = 1'b0;
  logic [31:0] apb_data_seen = '0;

  always @(posedge apb_clk) begin
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_data_seen = apb_prdata;
  end

  // transfer process
  bit          request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] answer_data = '0;
  bit          answer_error = 1'b0;
  bit          answer_completed = 1'b0;
  event        request_start;
  event        request_end;

  initial begin : apb_master
    int waits;
    forever begin
      @(request_start);
      waits = 0;
      answer_data = '0;
      answer_error = 1'b0;
      answer_completed = 1'b0;

      @(posedge apb_clk);
      apb_start_cycle = cycle;
      apb_start_edge = apb_edges;
      apb_position = position_of($realtime);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : 32'($urandom);

      @(posedge apb_clk);
      if (apb_rst_n)
        apb_penable = 1'b1;
      while (apb_rst_n) begin
        @(posedge apb_clk);
        if (!apb_rst_n)
          break;
        if (apb_ready_seen) begin
          answer_completed = 1'b1;
          answer_data = apb_data_seen;
          answer_error = apb_error_seen;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          error($sformatf("apb %s of %04h: no pready after %0d cycles", request_write ? "write" : "read", request_address, waits));
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_end_cycle = cycle;
      apb_waits = waits;

      if (answer_completed && (request_write || answer_error) && answer_data != '0)
        error($sformatf("apb %s of %04h ended with pslverr %0b and prdata %08h, not 0",
                        request_write ? "write" : "read", request_address, answer_error, answer_data));
      -> request_end;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output bit completed);
    request_write = write;
    request_address = address;
    request_data = data;
    -> request_start;
    @(request_end);
    read_data = answer_data;
    slave_error = answer_error;
    completed = answer_completed;
  endtask

  task automatic write_reg_work(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error, completed;
    apb_access(1'b1, address, data, read_data, slave_error, completed);
    if (!completed || slave_error)
      error($sformatf("write of %08h to %04h: completed %0b, pslverr %0b", data, address, completed, slave_error));
  endtask

  task automatic read_reg_work(input logic [15:0] address, output logic [31:0] data);
    bit slave_error, completed;
    apb_access(1'b0, address, 32'h0, data, slave_error, completed);
    if (!completed || slave_error)
      error($sformatf("read of %04h: completed %0b, pslverr %0b", address, completed, slave_error));
  endtask

  task automatic expect_reg_work(input logic [15:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic expect_refused_work(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit slave_error, completed;
    apb_access(write, address, data, read_data, slave_error, completed);
    if (!completed || !slave_error)
      error($sformatf("%s: %s of %04h completed %0b with pslverr %0b, expected pslverr",
                      what, write ? "write" : "read", address, completed, slave_error));
  endtask

  // exec cycle estimate
  int     latency_low [8];
  int     latency_high [8];

  function automatic longint exec_estimate();
    if (latency_low[apb_position] >= 0 && latency_low[apb_position] == latency_high[apb_position])
      return apb_start_cycle + latency_low[apb_position];
    return (apb_start_cycle + apb_end_cycle) / 2;
  endfunction

  // the bridge waits for the last acknowledge to fall, so a latency holds only after an idle bus
  task automatic check_block_count(output int latency);
    logic [31:0] data;
    longint low;
    read_reg(REG_BLOCK_COUNT, data);
    latency = -1;
    if (!count_known)
      return;
    low = count_at(apb_start_cycle);
    latency = int'(wrap_count(longint'(data[10:0]) - low));
    if (data[31:11] != 0 || latency > apb_end_cycle - apb_start_cycle) begin
      error($sformatf("BLOCK_COUNT reads %08h, but the counter ran from %0d to %0d during the read",
                      data, low, count_at(apb_end_cycle)));
      latency = -1;
      return;
    end
    if (latency_low[apb_position] < 0 || latency < latency_low[apb_position])
      latency_low[apb_position] = latency;
    if (latency > latency_high[apb_position])
      latency_high[apb_position] = latency;
  endtask

  // the apb_clk phase drifts against core_clk, so a timed access uses a fresh table
  function automatic void clear_calibration();
    for (int i = 0; i < 8; i++) begin
      latency_low[i] = -1;
      latency_high[i] = -1;
    end
  endfunction

  // successive reads start on each of the four apb_clk edges in nine core_clk cycles,
  // which fall at quarter-cycle phases
  task automatic calibrate_work(int reads);
    int latency;
    for (int i = 0; i < reads; i++) begin
      repeat (8)
        @(posedge apb_clk);
      while (apb_edges % 4 != i % 4)
        @(posedge apb_clk);
      check_block_count(latency);
    end
  endtask

  // weight sram image
  logic [31:0] weight_image [256];
  bit          weight_known [256];

  task automatic write_weight(int address, logic [31:0] data);
    write_reg(REG_WEIGHT_RAM + 16'(4 * address), data);
    weight_image[address] = data;
    weight_known[address] = 1'b1;
  endtask

  task automatic write_step(int power_step, term_set_t set, cplx_t gain);
    for (int k = 0; k < 6; k++)
      write_weight(8 * power_step + k, weight_word(set[k]));
    write_weight(8 * power_step + 6, weight_word(gain));
    write_weight(8 * power_step + 7, 32'($urandom));
  endtask

  function automatic term_set_t image_set(int power_step);
    term_set_t set;
    for (int k = 0; k < 6; k++)
      set[k] = weight_value(weight_image[8 * power_step + k]);
    return set;
  endfunction

  task automatic check_weights_work(input string what);
    logic [31:0] data;
    for (int address = 0; address < 256; address++)
      if (weight_known[address]) begin
        read_reg(REG_WEIGHT_RAM + 16'(4 * address), data);
        if (data !== weight_image[address])
          error($sformatf("%s: WEIGHT_RAM word %0d reads %08h, expected %08h", what, address, data, weight_image[address]));
      end
  endtask

  task automatic check_step_words_work(input int power_step, input term_set_t expected, input string what);
    logic [31:0] data;
    for (int k = 0; k < num_terms; k++) begin
      read_reg(REG_WEIGHT_RAM + 16'(4 * (8 * power_step + k)), data);
      if (data !== weight_word(expected[k]))
        error($sformatf("%s: step %0d word %0d reads %08h, expected %08h", what, power_step, k, data, weight_word(expected[k])));
    end
  endtask

  task automatic read_active_work(output term_set_t set);
    logic [31:0] data;
    for (int k = 0; k < 6; k++) begin
      read_reg(REG_ACTIVE_W + 16'(4 * k), data);
      set[k] = weight_value(data);
      if (k >= num_terms && data != '0)
        error($sformatf("ACTIVE_W%0d reads %08h beyond NUM_TERMS %0d", k, data, num_terms));
    end
  endtask

  task automatic expect_active_work(input term_set_t expected, input int power_step, input string what);
    term_set_t set;
    logic [31:0] status;
    read_active(set);
    if (!same_set(set, expected, num_terms))
      error($sformatf("%s: active set%s, expected%s", what, set_text(set, num_terms), set_text(expected, num_terms)));
    read_reg(REG_STATUS, status);
    if (status_step(status) != power_step || !status[9] || status[10] || status[11])
      error($sformatf("%s: STATUS %08h, expected ACTIVE_STEP %0d with LOADED and no load pending", what, status, power_step));
  endtask

  // learning the active set
  term_set_t learned_set;
  bit        learned_valid = 1'b0;

  task automatic learn_active_work();
    term_set_t set;
    read_active(set);
    if (!learned_valid || !same_set(set, learned_set, num_terms)) begin
      learned_set = set;
      learned_valid = 1'b1;
      void'(add_set(set, $sformatf("ACTIVE_W read in cycle %0d", apb_end_cycle)));
    end
  endtask

  // adaptation settings
  int    set_n_corr = 512;
  int    set_lag_offset = 0;
  int    set_mu_shift = 9;

  task automatic configure(int n_corr, int lag_offset, int mu_shift);
    write_reg(REG_N_CORR, 32'(n_corr));
    write_reg(REG_LAG_OFFSET, 32'(lag_offset));
    write_reg(REG_MU_SHIFT, 32'(mu_shift));
    set_n_corr = n_corr;
    set_lag_offset = lag_offset;
    set_mu_shift = mu_shift;
  endtask

  function automatic longint phase_bound(int phase);
    case (phase)
      PHASE_LATCH:   return 512;
      PHASE_FLUSH:   return 2 * BLOCK + 512;
      PHASE_CAPTURE: return BLOCK + 64;
      PHASE_ALIGN:   return 64 * set_n_corr + 42 + 64;
      PHASE_LMS:     return longint'(num_terms + 1) * (2014 - set_lag_offset) + 64;
      PHASE_UPDATE:  return 512;
      default:       return NEVER;
    endcase
  endfunction

  // sequencer tracking from STATUS polls
  typedef struct {
    longint capture_start;
    longint lms_cycles;
    longint lms_enter;
    longint lms_exit;
  } adaptation_t;

  adaptation_t adaptations [$];
  longint      lms_exit_low_of_last = -1;
  longint      lms_exit_high_of_last = -1;
  int          seen_phase = 0;
  longint      seen_since = 0;
  longint      seen_last = 0;
  longint      capture_start = -1;
  longint      lms_enter_low = -1;
  longint      lms_enter_high = -1;
  longint      lms_exit_low = -1;
  longint      lms_exit_high = -1;
  int          polls_since_learning = 0;
  bit          align_watch = 1'b0;
  logic [31:0] watched_a [$];
  logic [31:0] watched_b [$];
  bit          track_lms_error = 1'b0;
  real         lms_error_db [$];

  function automatic void end_adaptation(longint at_cycle);
    adaptation_t record;
    record.capture_start = capture_start;
    record.lms_enter = (lms_enter_low >= 0) ? (lms_enter_low + lms_enter_high) / 2 : -1;
    record.lms_exit = (lms_exit_low >= 0) ? (lms_exit_low + lms_exit_high) / 2 : -1;
    record.lms_cycles = (record.lms_enter >= 0 && record.lms_exit > record.lms_enter) ? record.lms_exit - record.lms_enter : -1;
    lms_exit_low_of_last = lms_exit_low;
    lms_exit_high_of_last = lms_exit_high;
    adaptations.push_back(record);
    capture_start = -1;
    lms_enter_low = -1;
    lms_enter_high = -1;
    lms_exit_low = -1;
    lms_exit_high = -1;
  endfunction

  task automatic poll_status_work();
    logic [31:0] status, delay;
    bit slave_error, completed;
    longint at_cycle;
    int phase;

    apb_access(1'b0, REG_STATUS, 32'h0, status, slave_error, completed);
    if (!completed || slave_error) begin
      error($sformatf("STATUS poll: completed %0b, pslverr %0b", completed, slave_error));
      return;
    end
    at_cycle = exec_estimate();
    phase = status_phase(status);
    if (status[0] != (phase != PHASE_IDLE) || phase > PHASE_UPDATE || status[31:12] != 0)
      error($sformatf("STATUS reads %08h: BUSY, PHASE or unused bits are wrong", status));

    if (phase != seen_phase) begin
      if (seen_phase == PHASE_LMS) begin
        lms_exit_low = seen_last;
        lms_exit_high = at_cycle;
        if (track_lms_error) begin
          error_on = 1'b0;
          lms_error_db.push_back(error_db());
        end
      end
      if (phase == PHASE_LMS) begin
        lms_enter_low = seen_last;
        lms_enter_high = at_cycle;
        if (track_lms_error) begin
          clear_error();
          error_on = 1'b1;
        end
      end
      if (seen_phase != PHASE_IDLE && (phase < seen_phase))
        end_adaptation(at_cycle);
      seen_phase = phase;
      seen_since = at_cycle;
    end
    if (phase == PHASE_CAPTURE && count_at(at_cycle) >= 32 && count_at(at_cycle) <= BLOCK - 32)
      capture_start = at_cycle - count_at(at_cycle);
    if (align_watch && phase == PHASE_ALIGN) begin
      read_reg(REG_ALIGN_A, delay);
      watched_a.push_back(delay);
      read_reg(REG_ALIGN_B, delay);
      watched_b.push_back(delay);
    end
    if (phase != PHASE_IDLE && at_cycle - seen_since > phase_bound(phase))
      error($sformatf("sequencer stayed in %s for %0d cycles, bound %0d", phase_name(phase), at_cycle - seen_since, phase_bound(phase)));
    seen_last = at_cycle;
    polls_since_learning++;
    if (learning && polls_since_learning >= 40) begin
      polls_since_learning = 0;
      learn_active();
    end
  endtask

  // polling loops
  task automatic poll_adaptations_work(int count, longint limit_cycles);
    longint start = cycle;
    int target = adaptations.size() + count;
    while (adaptations.size() < target) begin
      poll_status();
      if (cycle - start > limit_cycles) begin
        error($sformatf("%0d adaptations did not end within %0d cycles, phase %s", count, limit_cycles, phase_name(seen_phase)));
        return;
      end
    end
    if (learning)
      learn_active();
  endtask

  function automatic void reset_tracker();
    seen_phase = PHASE_IDLE;
    capture_start = -1;
    lms_enter_low = -1;
    lms_enter_high = -1;
    lms_exit_low = -1;
    lms_exit_high = -1;
    if (error_on && track_lms_error)
      error_on = 1'b0;
  endfunction

  task automatic poll_until_phase_work(input int phase, input longint limit_cycles, output bit seen);
    longint start = cycle;
    int ended = adaptations.size();
    seen = 1'b0;
    while (!finished) begin
      poll_status();
      if (seen_phase == phase) begin
        seen = 1'b1;
        return;
      end
      if (adaptations.size() > ended + 1 || cycle - start > limit_cycles)
        return;
    end
  endtask

  task automatic wait_idle_work(longint limit_cycles);
    longint start = cycle;
    poll_status();
    while (seen_phase != PHASE_IDLE) begin
      poll_status();
      if (cycle - start > limit_cycles) begin
        error($sformatf("sequencer not idle after %0d cycles, phase %s", limit_cycles, phase_name(seen_phase)));
        return;
      end
    end
  endtask

  function automatic longint adaptation_bound();
    return 3 * BLOCK + phase_bound(PHASE_CAPTURE) + phase_bound(PHASE_ALIGN) + phase_bound(PHASE_LMS) + 2048;
  endfunction

  // events
  task automatic read_events(output logic [31:0] events);
    read_reg(REG_EVENTS, events);
    if (events[31:6] != 0)
      error($sformatf("EVENTS reads %08h with unlisted bits", events));
  endtask

  task automatic clear_events_work();
    logic [31:0] events;
    read_events(events);
    if (events != 0)
      write_reg(REG_EVENTS, events);
    write_reg(REG_FIFO_STATUS, 32'h3);
  endtask

  task automatic expect_events_work(input logic [31:0] expected, input string what);
    logic [31:0] events;
    read_events(events);
    if (events[5:0] != expected[5:0])
      error($sformatf("%s: EVENTS%s, expected%s", what, event_names(events), event_names(expected)));
    if (events != 0)
      write_reg(REG_EVENTS, events);
  endtask

  // capture banks
  block_t u_block;
  block_t y_block;

  task automatic read_bank_word(input logic [15:0] base, input int index, output logic [31:0] data);
    read_reg(base + 16'(4 * index), data);
  endtask

  // the y bank is a run of consecutive feedback samples, so a few words locate all of it
  // the run is located from words past the fifo depth, and the leading words, which a restart
  // right after a feedback reset release fills, are then judged one by one against it
  localparam int Y_LEADING = 16;

  task automatic rebuild_banks(input longint capture, input bit read_all, output bit rebuilt);
    logic [31:0] data;
    int          probe [8];
    logic [23:0] probe_word [8];
    logic [23:0] expected;
    longint      origin;
    longint      found = -1;
    int          places = 0;
    bit          hit;
    string       carried;

    rebuilt = 1'b0;
    for (int n = 0; n < BLOCK; n++)
      u_block[n] = dac_value(dac_history[(capture + n) & HISTORY_MASK]);

    probe[0] = Y_LEADING;
    probe[1] = Y_LEADING + 1;
    probe[2] = Y_LEADING + 2;
    probe[3] = 1023;
    probe[4] = 1024;
    probe[5] = 2046;
    probe[6] = 2047;
    probe[7] = $urandom_range(Y_LEADING + 3, 2045);
    for (int i = 0; i < 8; i++) begin
      read_bank_word(REG_Y_BANK, probe[i], data);
      if (data[31:24] != 0)
        error($sformatf("Y_BANK word %0d reads %08h, upper byte not zero", probe[i], data));
      probe_word[i] = data[23:0];
    end
    origin = fb_edge_history[capture & HISTORY_MASK];
    for (longint start = origin - 64; start < origin + 16; start++) begin
      if (start < 0)
        continue;
      hit = 1'b1;
      for (int i = 0; i < 8 && hit; i++)
        if (fb_history[(start + probe[i]) & FB_MASK] != probe_word[i])
          hit = 1'b0;
      if (hit) begin
        places++;
        found = start;
      end
    end
    if (places != 1) begin
      error($sformatf("y bank of the capture from cycle %0d is found at %0d places in the feedback record", capture, places));
      return;
    end
    for (int n = 0; n < BLOCK; n++)
      y_block[n] = sample_value(fb_history[(found + n) & FB_MASK]);

    // samples carried while fb_rst_n was low never enter the fifo
    if (fb_release_edge <= origin && found < fb_release_edge)
      error($sformatf("y bank of the capture from cycle %0d starts at feedback edge %0d, before the feedback reset release at edge %0d",
                      capture, found, fb_release_edge));

    for (int n = 0; n < Y_LEADING; n++) begin
      read_bank_word(REG_Y_BANK, n, data);
      expected = fb_history[(found + n) & FB_MASK];
      if (data == {8'h0, expected})
        continue;
      carried = "no such word";
      for (longint other = found + n - 64; other <= found + n + 64; other++)
        if (other >= 0 && data == {8'h0, fb_history[other & FB_MASK]})
          carried = "that word elsewhere";
      error($sformatf("Y_BANK word %0d reads %08h, expected fb_data_i sample %06h of feedback edge %0d, in the run of words %0d on; fb_data_i carried %s within 64 edges",
                      n, data, expected, found + n, Y_LEADING, carried));
    end

    for (int n = 0; n < BLOCK; n++) begin
      if (read_all ? (n % 8 != 3) : (n % 97 != 5))
        continue;
      read_bank_word(REG_U_BANK, n, data);
      if (data != {4'h0, dac_word(u_block[n])})
        error($sformatf("U_BANK word %0d reads %08h, the dac carried %07h in that cycle", n, data, dac_word(u_block[n])));
      if (n < Y_LEADING)
        continue;
      read_bank_word(REG_Y_BANK, n, data);
      if (data != {8'h0, sample_word(y_block[n])})
        error($sformatf("Y_BANK word %0d reads %08h, expected feedback sample %06h", n, data, sample_word(y_block[n])));
    end
    rebuilt = 1'b1;
  endtask

  // reference checks
  task automatic check_alignment_work(input longint capture, input bit read_all,
                                 output longint delay_a, output longint delay_b, output bit on_edge, output bit ok);
    logic [31:0] data;
    bit rebuilt;
    ok = 1'b0;
    delay_a = 0;
    delay_b = 0;
    on_edge = 1'b0;
    if (capture < 0) begin
      error("capture block of the adaptation not seen by the STATUS polls");
      return;
    end
    rebuild_banks(capture, read_all, rebuilt);
    if (!rebuilt)
      return;
    align_reference(u_block, y_block, set_n_corr, set_lag_offset, delay_a, delay_b, on_edge);
    if (!on_edge) begin
      read_reg(REG_ALIGN_A, data);
      if (longint'($signed(data)) != delay_a)
        error($sformatf("ALIGN_A reads %0d, reference %0d", $signed(data), delay_a));
      read_reg(REG_ALIGN_B, data);
      if (longint'($signed(data)) != delay_b)
        error($sformatf("ALIGN_B reads %0d, reference %0d", $signed(data), delay_b));
    end
    ok = 1'b1;
  endtask

  // once the banks are overwritten, the y run is found from the step's new words
  task automatic search_update(input longint capture, input int power_step, input term_set_t latched,
                               input cplx_t gain, output bit found);
    logic [31:0] words [6];
    term_set_t   result;
    longint      delay_a, delay_b, origin;
    bit          on_edge, same;
    int          hits = 0;

    found = 1'b0;
    for (int k = 0; k < num_terms; k++)
      read_reg(REG_WEIGHT_RAM + 16'(4 * (8 * power_step + k)), words[k]);
    for (int n = 0; n < BLOCK; n++)
      u_block[n] = dac_value(dac_history[(capture + n) & HISTORY_MASK]);
    origin = fb_edge_history[capture & HISTORY_MASK];
    for (longint offset = -32; offset <= 4; offset++) begin
      for (int n = 0; n < BLOCK; n++)
        y_block[n] = sample_value(fb_history[(origin + offset + n) & FB_MASK]);
      align_reference(u_block, y_block, set_n_corr, set_lag_offset, delay_a, delay_b, on_edge);
      if (on_edge)
        continue;
      lms_reference(u_block, y_block, delay_a, delay_b, set_n_corr, set_lag_offset, set_mu_shift, latched, gain, num_terms, result);
      same = 1'b1;
      for (int k = 0; k < num_terms; k++)
        if (weight_word(result[k]) != words[k])
          same = 1'b0;
      if (same)
        hits++;
    end
    if (hits == 0) begin
      error($sformatf("step %0d words match no reference update over the feedback runs near the capture from cycle %0d",
                      power_step, capture));
      return;
    end
    for (int k = 0; k < num_terms; k++)
      weight_image[8 * power_step + k] = words[k];
    found = 1'b1;
  endtask

  // banks are busy in the loop, so the y run is found from ALIGN_A and ALIGN_B
  task automatic align_search(input longint capture, input longint align_a, input longint align_b,
                              input term_set_t latched, input cplx_t gain, output bit found,
                              output term_set_t result);
    longint delay_a, delay_b, origin;
    bit     on_edge;
    int     hits = 0;

    found = 1'b0;
    result = latched;
    if (capture < 0) begin
      error("capture block of a loop adaptation not seen by the polls");
      return;
    end
    for (int n = 0; n < BLOCK; n++)
      u_block[n] = dac_value(dac_history[(capture + n) & HISTORY_MASK]);
    origin = fb_edge_history[capture & HISTORY_MASK];
    for (longint offset = -32; offset <= 4; offset++) begin
      for (int n = 0; n < BLOCK; n++)
        y_block[n] = sample_value(fb_history[(origin + offset + n) & FB_MASK]);
      align_reference(u_block, y_block, set_n_corr, set_lag_offset, delay_a, delay_b, on_edge);
      if (on_edge || delay_a != align_a || delay_b != align_b)
        continue;
      hits++;
      if (hits == 1)
        lms_reference(u_block, y_block, delay_a, delay_b, set_n_corr, set_lag_offset, set_mu_shift,
                      latched, gain, num_terms, result);
    end
    if (hits == 0) begin
      error($sformatf("ALIGN_A %0d and ALIGN_B %0d of the capture from cycle %0d match no reference alignment near its start",
                      align_a, align_b, capture));
      return;
    end
    for (int k = num_terms; k < 6; k++)
      result[k] = latched[k];
    found = 1'b1;
  endtask

  task automatic reference_update_work(input term_set_t latched, input cplx_t gain, input longint delay_a, input longint delay_b,
                                  output term_set_t result);
    lms_reference(u_block, y_block, delay_a, delay_b, set_n_corr, set_lag_offset, set_mu_shift, latched, gain, num_terms, result);
    for (int k = num_terms; k < 6; k++)
      result[k] = latched[k];
  endtask

  // resets
  // releases stay 0.5 ns clear of core_clk edges, so the synchronizer's cycle is known
  function automatic realtime away_from_core_edge(realtime at_time);
    real phase = (at_time - core_rise_time) / (core_period / 2.0);
    real offset = (phase - $floor(phase)) * core_period / 2.0;
    if (offset < 0.5)
      return at_time + 0.5 - offset;
    if (offset > core_period / 2.0 - 0.5)
      return at_time + core_period / 2.0 - offset + 0.5;
    return at_time;
  endfunction

  task automatic core_reset(realtime length);
    dac_monitor = 1'b1;
    reset_tracker();
    #(away_from_core_edge($realtime) - $realtime);
    core_rst_n = 1'b0;
    #(length);
    #(away_from_core_edge($realtime) - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic fb_reset(realtime length);
    fb_rst_n = 1'b0;
    #(length);
    fb_rst_n = 1'b1;
  endtask

  task automatic apb_reset(realtime length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  localparam realtime CORE_RESET_MIN = 178.0;
  localparam realtime FB_RESET_MIN = 89.0;
  localparam realtime APB_RESET_MIN = 400.0;

  // first access after a reset
  task automatic read_after_reset_work(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit slave_error, completed;
    for (int attempt = 0; attempt < 12; attempt++) begin
      apb_access(1'b0, address, 32'h0, data, slave_error, completed);
      if (!completed) begin
        error($sformatf("%s: read of %04h did not complete", what, address));
        return;
      end
      if (!slave_error) begin
        if (data !== expected)
          error($sformatf("%s: read of %04h returned %08h without pslverr, expected %08h", what, address, data, expected));
        return;
      end
    end
    error($sformatf("%s: read of %04h still refused after 12 attempts", what, address));
  endtask

  // the read side drains after a core reset, and LEVEL shows only the synchronizer lag
  task automatic expect_fifo_drained_work(input string what);
    logic [31:0] data;
    read_reg(REG_FIFO_STATUS, data);
    if ((data & 32'hffff_fe0f) != 0 || data[8:4] > 3)
      error($sformatf("%s: FIFO_STATUS reads %08h, expected no flag, not running and a level of 3 or less", what, data));
  endtask

  task automatic expect_reset_values_work(input string what);
    logic [31:0] id = ID_UPPER | 32'(num_terms);
    logic [31:0] data;
    term_set_t set;
    expect_reg(REG_ID, id, what);
    expect_reg(REG_CTRL, 32'h0, what);
    expect_reg(REG_STATUS, 32'h0, what);
    expect_reg(REG_EVENTS, 32'h0, what);
    expect_reg(REG_POWER_STEP, 32'h0, what);
    expect_reg(REG_N_CORR, 32'd512, what);
    expect_reg(REG_LAG_OFFSET, 32'h0, what);
    expect_reg(REG_MU_SHIFT, 32'd9, what);
    expect_reg(REG_ALIGN_A, 32'h0, what);
    expect_reg(REG_ALIGN_B, 32'h0, what);
    expect_fifo_drained_work(what);
    expect_reg(REG_ADAPT_COUNT, 32'h0, what);
    read_active(set);
    if (!same_set(set, identity_set(), num_terms))
      error($sformatf("%s: active set%s is not the identity", what, set_text(set, num_terms)));
    set_n_corr = 512;
    set_lag_offset = 0;
    set_mu_shift = 9;
  endtask

  // power step loads
  task automatic load_step(input int power_step, input string label, output int set_id);
    set_id = add_set(image_set(power_step), label);
    write_reg(REG_POWER_STEP, 32'(power_step));
  endtask

  task automatic wait_swap_work(input int set_id, input int power_step, input string what);
    longint start = cycle;
    while (set_first_frame[set_id] < 0) begin
      @(posedge core_clk);
      if (cycle - start > 3 * BLOCK) begin
        error($sformatf("%s: no dac frame used set %0d (%s) within three blocks", what, set_id, set_label[set_id]));
        return;
      end
    end
    expect_active(set_list[set_id], power_step, what);
  endtask

  task automatic wait_count(int low, int high);
    longint start = cycle;
    while (!(count_at(cycle) >= low && count_at(cycle) <= high)) begin
      @(posedge core_clk);
      if (cycle - start > 2 * BLOCK) begin
        error("block counter phase never reached");
        return;
      end
    end
  endtask

  task automatic wait_cycles(longint cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // run start
  task automatic start_bench();
    logic [31:0] id;
    bit slave_error, completed;

    for (int i = 0; i < 8; i++) begin
      latency_low[i] = -1;
      latency_high[i] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      weight_image[i] = '0;
      weight_known[i] = 1'b0;
    end

    step("reset");
    #600;
    pa_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    #(away_from_core_edge($realtime) - $realtime);
    core_rst_n = 1'b1;
    #37;
    apb_rst_n = 1'b1;
    dac_checks = 1'b1;
    dac_monitor = 1'b1;
    apb_monitor = 1'b1;

    for (int attempt = 0; attempt < 12; attempt++) begin
      apb_access(1'b0, REG_ID, 32'h0, id, slave_error, completed);
      if (completed && !slave_error)
        break;
    end
    if (!completed || slave_error || id[31:8] != ID_UPPER[31:8] || id[7:0] < 4 || id[7:0] > 6) begin
      error($sformatf("ID reads %08h (completed %0b, pslverr %0b), expected 445044 and NUM_TERMS 4 to 6", id, completed, slave_error));
      num_terms = 6;
    end else begin
      num_terms = int'(id[7:0]);
    end
    note($sformatf("NUM_TERMS %0d", num_terms));
    calibrate(12);
  endtask

  // latency from an impulse
  task automatic measure_latency(output int latency);
    longint start;
    int saved = traffic;
    traffic = TRAFFIC_ZERO;
    wait_cycles(16);
    impulse_word = {12'sd1000, -12'sd700};
    impulse_cycle = cycle + 2;
    start = impulse_cycle;
    wait_cycles(24);
    impulse_cycle = -1;
    latency = -1;
    for (longint c = start - 4; c < start + 20; c++)
      if (dac_history[c & HISTORY_MASK] != '0) begin
        latency = int'(c - start);
        break;
      end
    traffic = saved;
  endtask

  // amplifier settings
  function automatic logic [31:0] q214(real re, real im);
    longint code_re = longint'($floor(re * 16384.0 + 0.5));
    longint code_im = longint'($floor(im * 16384.0 + 0.5));
    return {code_re[15:0], code_im[15:0]};
  endfunction

  function automatic cplx_t inverse_gain(real re, real im, real error_scale);
    real magnitude = re * re + im * im;
    return cplx(longint'($floor(error_scale * re / magnitude * 16384.0 + 0.5)),
                longint'($floor(-error_scale * im / magnitude * 16384.0 + 0.5)));
  endfunction

  task automatic set_amplifier(real linear_re, real linear_im, real cubic_re, real cubic_im,
                               real memory_re, real memory_im, int delay, int fraction);
    pa_linear = q214(linear_re, linear_im);
    pa_cubic = q214(cubic_re, cubic_im);
    pa_memory = q214(memory_re, memory_im);
    pa_delay = 10'(delay);
    pa_fraction = 10'(fraction);
  endtask

  function automatic void target_gain(cplx_t gain);
    error_gain_re = real'(gain.re) / 16384.0;
    error_gain_im = real'(gain.im) / 16384.0;
  endfunction

  // the utility tasks below run in processes of their own behind a handshake, because Verilator
  // inlines every task call and the inlined bench takes far too long to compile

  event        poll_status_start;
  event        poll_status_end;

  initial forever begin
    @(poll_status_start);
    poll_status_work();
    -> poll_status_end;
  end

  task automatic poll_status();
    -> poll_status_start;
    @(poll_status_end);
  endtask

  logic [15:0] read_reg_address = '0;
  logic [31:0] read_reg_data = '0;
  event        read_reg_start;
  event        read_reg_end;

  initial forever begin
    @(read_reg_start);
    read_reg_work(read_reg_address, read_reg_data);
    -> read_reg_end;
  end

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    read_reg_address = address;
    -> read_reg_start;
    @(read_reg_end);
    data = read_reg_data;
  endtask

  logic [15:0] write_reg_address = '0;
  logic [31:0] write_reg_data = '0;
  event        write_reg_start;
  event        write_reg_end;

  initial forever begin
    @(write_reg_start);
    write_reg_work(write_reg_address, write_reg_data);
    -> write_reg_end;
  end

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    write_reg_address = address;
    write_reg_data = data;
    -> write_reg_start;
    @(write_reg_end);
  endtask

  logic [15:0] expect_reg_address = '0;
  logic [31:0] expect_reg_expected = '0;
  string       expect_reg_what;
  logic [31:0] expect_reg_mask = '0;
  event        expect_reg_start;
  event        expect_reg_end;

  initial forever begin
    @(expect_reg_start);
    expect_reg_work(expect_reg_address, expect_reg_expected, expect_reg_what, expect_reg_mask);
    -> expect_reg_end;
  end

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what, input logic [31:0] mask = 32'hffff_ffff);
    expect_reg_address = address;
    expect_reg_expected = expected;
    expect_reg_what = what;
    expect_reg_mask = mask;
    -> expect_reg_start;
    @(expect_reg_end);
  endtask

  bit          expect_refused_write = '0;
  logic [15:0] expect_refused_address = '0;
  logic [31:0] expect_refused_data = '0;
  string       expect_refused_what;
  event        expect_refused_start;
  event        expect_refused_end;

  initial forever begin
    @(expect_refused_start);
    expect_refused_work(expect_refused_write, expect_refused_address, expect_refused_data, expect_refused_what);
    -> expect_refused_end;
  end

  task automatic expect_refused(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    expect_refused_write = write;
    expect_refused_address = address;
    expect_refused_data = data;
    expect_refused_what = what;
    -> expect_refused_start;
    @(expect_refused_end);
  endtask

  term_set_t   read_active_set;
  event        read_active_start;
  event        read_active_end;

  initial forever begin
    @(read_active_start);
    read_active_work(read_active_set);
    -> read_active_end;
  end

  task automatic read_active(output term_set_t set);
    -> read_active_start;
    @(read_active_end);
    set = read_active_set;
  endtask

  term_set_t   expect_active_expected;
  int          expect_active_power_step = '0;
  string       expect_active_what;
  event        expect_active_start;
  event        expect_active_end;

  initial forever begin
    @(expect_active_start);
    expect_active_work(expect_active_expected, expect_active_power_step, expect_active_what);
    -> expect_active_end;
  end

  task automatic expect_active(input term_set_t expected, input int power_step, input string what);
    expect_active_expected = expected;
    expect_active_power_step = power_step;
    expect_active_what = what;
    -> expect_active_start;
    @(expect_active_end);
  endtask

  int          wait_swap_set_id = '0;
  int          wait_swap_power_step = '0;
  string       wait_swap_what;
  event        wait_swap_start;
  event        wait_swap_end;

  initial forever begin
    @(wait_swap_start);
    wait_swap_work(wait_swap_set_id, wait_swap_power_step, wait_swap_what);
    -> wait_swap_end;
  end

  task automatic wait_swap(input int set_id, input int power_step, input string what);
    wait_swap_set_id = set_id;
    wait_swap_power_step = power_step;
    wait_swap_what = what;
    -> wait_swap_start;
    @(wait_swap_end);
  endtask

  int          check_step_words_power_step = '0;
  term_set_t   check_step_words_expected;
  string       check_step_words_what;
  event        check_step_words_start;
  event        check_step_words_end;

  initial forever begin
    @(check_step_words_start);
    check_step_words_work(check_step_words_power_step, check_step_words_expected, check_step_words_what);
    -> check_step_words_end;
  end

  task automatic check_step_words(input int power_step, input term_set_t expected, input string what);
    check_step_words_power_step = power_step;
    check_step_words_expected = expected;
    check_step_words_what = what;
    -> check_step_words_start;
    @(check_step_words_end);
  endtask

  string       check_weights_what;
  event        check_weights_start;
  event        check_weights_end;

  initial forever begin
    @(check_weights_start);
    check_weights_work(check_weights_what);
    -> check_weights_end;
  end

  task automatic check_weights(input string what);
    check_weights_what = what;
    -> check_weights_start;
    @(check_weights_end);
  endtask

  int          poll_adaptations_count = '0;
  longint      poll_adaptations_limit_cycles = '0;
  event        poll_adaptations_start;
  event        poll_adaptations_end;

  initial forever begin
    @(poll_adaptations_start);
    poll_adaptations_work(poll_adaptations_count, poll_adaptations_limit_cycles);
    -> poll_adaptations_end;
  end

  task automatic poll_adaptations(input int count, input longint limit_cycles);
    poll_adaptations_count = count;
    poll_adaptations_limit_cycles = limit_cycles;
    -> poll_adaptations_start;
    @(poll_adaptations_end);
  endtask

  int          poll_until_phase_phase = '0;
  longint      poll_until_phase_limit_cycles = '0;
  bit          poll_until_phase_seen = '0;
  event        poll_until_phase_start;
  event        poll_until_phase_end;

  initial forever begin
    @(poll_until_phase_start);
    poll_until_phase_work(poll_until_phase_phase, poll_until_phase_limit_cycles, poll_until_phase_seen);
    -> poll_until_phase_end;
  end

  task automatic poll_until_phase(input int phase, input longint limit_cycles, output bit seen);
    poll_until_phase_phase = phase;
    poll_until_phase_limit_cycles = limit_cycles;
    -> poll_until_phase_start;
    @(poll_until_phase_end);
    seen = poll_until_phase_seen;
  endtask

  longint      wait_idle_limit_cycles = '0;
  event        wait_idle_start;
  event        wait_idle_end;

  initial forever begin
    @(wait_idle_start);
    wait_idle_work(wait_idle_limit_cycles);
    -> wait_idle_end;
  end

  task automatic wait_idle(input longint limit_cycles);
    wait_idle_limit_cycles = limit_cycles;
    -> wait_idle_start;
    @(wait_idle_end);
  endtask

  longint      check_alignment_capture = '0;
  bit          check_alignment_read_all = '0;
  longint      check_alignment_delay_a = '0;
  longint      check_alignment_delay_b = '0;
  bit          check_alignment_on_edge = '0;
  bit          check_alignment_ok = '0;
  event        check_alignment_start;
  event        check_alignment_end;

  initial forever begin
    @(check_alignment_start);
    check_alignment_work(check_alignment_capture, check_alignment_read_all, check_alignment_delay_a, check_alignment_delay_b, check_alignment_on_edge, check_alignment_ok);
    -> check_alignment_end;
  end

  task automatic check_alignment(input longint capture, input bit read_all, output longint delay_a, output longint delay_b, output bit on_edge, output bit ok);
    check_alignment_capture = capture;
    check_alignment_read_all = read_all;
    -> check_alignment_start;
    @(check_alignment_end);
    delay_a = check_alignment_delay_a;
    delay_b = check_alignment_delay_b;
    on_edge = check_alignment_on_edge;
    ok = check_alignment_ok;
  endtask

  term_set_t   reference_update_latched;
  cplx_t       reference_update_gain;
  longint      reference_update_delay_a = '0;
  longint      reference_update_delay_b = '0;
  term_set_t   reference_update_result;
  event        reference_update_start;
  event        reference_update_end;

  initial forever begin
    @(reference_update_start);
    reference_update_work(reference_update_latched, reference_update_gain, reference_update_delay_a, reference_update_delay_b, reference_update_result);
    -> reference_update_end;
  end

  task automatic reference_update(input term_set_t latched, input cplx_t gain, input longint delay_a, input longint delay_b, output term_set_t result);
    reference_update_latched = latched;
    reference_update_gain = gain;
    reference_update_delay_a = delay_a;
    reference_update_delay_b = delay_b;
    -> reference_update_start;
    @(reference_update_end);
    result = reference_update_result;
  endtask

  string       expect_reset_values_what;
  event        expect_reset_values_start;
  event        expect_reset_values_end;

  initial forever begin
    @(expect_reset_values_start);
    expect_reset_values_work(expect_reset_values_what);
    -> expect_reset_values_end;
  end

  task automatic expect_reset_values(input string what);
    expect_reset_values_what = what;
    -> expect_reset_values_start;
    @(expect_reset_values_end);
  endtask

  logic [15:0] read_after_reset_address = '0;
  logic [31:0] read_after_reset_expected = '0;
  string       read_after_reset_what;
  event        read_after_reset_start;
  event        read_after_reset_end;

  initial forever begin
    @(read_after_reset_start);
    read_after_reset_work(read_after_reset_address, read_after_reset_expected, read_after_reset_what);
    -> read_after_reset_end;
  end

  task automatic read_after_reset(input logic [15:0] address, input logic [31:0] expected, input string what);
    read_after_reset_address = address;
    read_after_reset_expected = expected;
    read_after_reset_what = what;
    -> read_after_reset_start;
    @(read_after_reset_end);
  endtask

  event        learn_active_start;
  event        learn_active_end;

  initial forever begin
    @(learn_active_start);
    learn_active_work();
    -> learn_active_end;
  end

  task automatic learn_active();
    -> learn_active_start;
    @(learn_active_end);
  endtask

  int          calibrate_reads = '0;
  event        calibrate_start;
  event        calibrate_end;

  initial forever begin
    @(calibrate_start);
    calibrate_work(calibrate_reads);
    -> calibrate_end;
  end

  task automatic calibrate(input int reads);
    calibrate_reads = reads;
    -> calibrate_start;
    @(calibrate_end);
  endtask

  logic [31:0] expect_events_expected = '0;
  string       expect_events_what;
  event        expect_events_start;
  event        expect_events_end;

  initial forever begin
    @(expect_events_start);
    expect_events_work(expect_events_expected, expect_events_what);
    -> expect_events_end;
  end

  task automatic expect_events(input logic [31:0] expected, input string what);
    expect_events_expected = expected;
    expect_events_what = what;
    -> expect_events_start;
    @(expect_events_end);
  endtask

  string       expect_fifo_drained_what;
  event        expect_fifo_drained_start;
  event        expect_fifo_drained_end;

  initial forever begin
    @(expect_fifo_drained_start);
    expect_fifo_drained_work(expect_fifo_drained_what);
    -> expect_fifo_drained_end;
  end

  task automatic expect_fifo_drained(input string what);
    expect_fifo_drained_what = what;
    -> expect_fifo_drained_start;
    @(expect_fifo_drained_end);
  endtask

  event        clear_events_start;
  event        clear_events_end;

  initial forever begin
    @(clear_events_start);
    clear_events_work();
    -> clear_events_end;
  end

  task automatic clear_events();
    -> clear_events_start;
    @(clear_events_end);
  endtask

  `include "dpd_tb_runs.svh"

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    fb_phase = core_period * real'($urandom_range(100, 900)) / 1000.0;
    apb_phase = apb_period * real'($urandom_range(0, 999)) / 1000.0;
    for (int i = 0; i < HISTORY; i++) begin
      dac_history[i] = '0;
      x_history[i] = '0;
      pa_history[i] = '0;
      fb_edge_history[i] = 0;
    end
    for (int i = 0; i < FB_HISTORY; i++)
      fb_history[i] = '0;
    learned_set = identity_set();
    settings_ready = 1'b1;
    note($sformatf("test %s, core_clk %0.3f ns, fb_clk_i %0.1f ppm at %0.3f ns, apb_clk %0.1f ns at %0.3f ns",
                   test_name, core_period, fb_ppm, fb_phase, apb_period, apb_phase));

    case (test_name)
      "workload":    run_workload();
      "transmit":    run_transmit();
      "reset_core":  run_reset_core();
      "reset_fb":    run_reset_fb();
      "reset_apb":   run_reset_apb();
      "power_step":  run_power_step();
      "update_race": run_update_race();
      "offset_pos":  run_offset(500.0);
      "offset_neg":  run_offset(-500.0);
      "offset_slip": run_offset_slip();
      "two_steps":   run_two_steps();
      "cases":       run_cases();
      "start_busy":  run_start_busy();
      "fb_release":  run_fb_release();
      "lms_resolution": run_lms_resolution();
      default:       error($sformatf("unknown test %s", test_name));
    endcase

    if (learning)
      learn_active();
    finish_frames();
    if (words_checked == 0)
      error("no dac word was checked");
    finish_run("");
  end

endmodule
