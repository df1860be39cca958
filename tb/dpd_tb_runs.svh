  // closed loop through the amplifier model
  task automatic closed_loop_work(input int power_step, input real linear_re, input real linear_im,
                             input real cubic_re, input real cubic_im, input int delay, input int fraction,
                             input real gain_scale, output cplx_t gain);
    int set_id;
    set_amplifier(linear_re, linear_im, cubic_re, cubic_im, 0.03, -0.02, delay, fraction);
    gain = inverse_gain(linear_re, linear_im, gain_scale);
    target_gain(gain);
    write_step(power_step, identity_set(), gain);
    load_step(power_step, $sformatf("identity of step %0d", power_step), set_id);
    wait_swap(set_id, power_step, "closed loop set-up");
  endtask

  task automatic start_tones();
    build_tone_table(0.22, 0.9);
    traffic = TRAFFIC_TONES;
    valid_percent = 100;
  endtask

  task automatic wait_bridge();
    read_after_reset(REG_ID, ID_UPPER | 32'(num_terms), "bridge after a reset");
  endtask

  // in LOOP a new adaptation can follow at once, so idle is checked twice
  task automatic wait_settled(longint limit_cycles);
    wait_idle(limit_cycles);
    wait_cycles(200);
    wait_idle(limit_cycles);
  endtask

  task automatic start_adaptation(input logic [31:0] ctrl);
    clear_events();
    write_reg(REG_CTRL, ctrl | CTRL_START);
  endtask

  // lag window placed so that the last peak sits at a given position inside it
  task automatic place_peak(input int position);
    logic [31:0] data;
    int peak;
    read_reg(REG_ALIGN_A, data);
    peak = int'(($signed(data) + 512) >>> 10);
    if (peak - position < 0 || peak - position > 400)
      error($sformatf("peak at lag %0d cannot sit at position %0d of a window", peak, position));
    else
      configure(set_n_corr, peak - position, set_mu_shift);
  endtask

  int align_reads = 0;

  // a register written by one window holds its delay until that window finishes again,
  // and a read during ALIGN gives the old or the new delay
  function automatic void check_watched(input string name, input logic [31:0] reads [$],
                                        input logic [31:0] previous, input longint delay);
    int          misses = 0;
    logic [31:0] first_miss = '0;
    foreach (reads[i])
      if (longint'($signed(reads[i])) != longint'($signed(previous)) && longint'($signed(reads[i])) != delay) begin
        if (misses == 0)
          first_miss = reads[i];
        misses++;
      end
    if (misses > 0)
      error($sformatf("%s read %0d during ALIGN (%0d of %0d reads), neither the previous delay %0d nor the new one %0d",
                      name, $signed(first_miss), misses, reads.size(), $signed(previous), delay));
  endfunction

  // inputs of the last update that a checked single adaptation compared with the reference
  term_set_t checked_latched;
  cplx_t     checked_gain;
  longint    checked_delay_a = 0;
  longint    checked_delay_b = 0;

  // checked single adaptation
  task automatic checked_adaptation_work(input int power_step, output term_set_t result, output bit done);
    term_set_t   latched = image_set(power_step);
    cplx_t       gain = weight_value(weight_image[8 * power_step + 6]);
    logic [31:0] events, before_a, before_b;
    longint      delay_a, delay_b;
    bit          on_edge, ok;
    int          set_id;

    result = latched;
    done = 1'b0;
    read_reg(REG_ALIGN_A, before_a);
    read_reg(REG_ALIGN_B, before_b);
    start_adaptation(32'h0);
    watched_a.delete();
    watched_b.delete();
    align_watch = 1'b1;
    poll_adaptations(1, adaptation_bound());
    align_watch = 1'b0;
    wait_idle(4096);
    if (adaptations.size() == 0)
      return;
    read_events(events);
    write_reg(REG_EVENTS, events);
    if (events[5:0] != 6'b000001) begin
      error($sformatf("adaptation at step %0d ended with EVENTS%s, expected DONE", power_step, event_names(events)));
      if (events[EV_LAG_EDGE]) begin
        check_alignment(adaptations[$].capture_start, 1'b0, delay_a, delay_b, on_edge, ok);
        note($sformatf("reference for that capture: ALIGN_A %0d, ALIGN_B %0d, edge %0b", delay_a, delay_b, on_edge));
      end
      return;
    end
    check_alignment(adaptations[$].capture_start, 1'b0, delay_a, delay_b, on_edge, ok);
    if (!ok)
      return;
    if (on_edge) begin
      error("reference puts the peak on the window edge, but the adaptation ended with DONE");
      return;
    end
    check_watched("ALIGN_A", watched_a, before_a, delay_a);
    check_watched("ALIGN_B", watched_b, before_b, delay_b);
    align_reads += watched_a.size();
    checked_latched = latched;
    checked_gain = gain;
    checked_delay_a = delay_a;
    checked_delay_b = delay_b;
    reference_update(latched, gain, delay_a, delay_b, result);
    check_step_words(power_step, result, "update");
    for (int k = 0; k < 6; k++)
      weight_image[8 * power_step + k] = weight_word(result[k]);
    set_id = add_set(result, $sformatf("update of step %0d", power_step));
    wait_swap(set_id, power_step, "swap after the update");
    done = 1'b1;
  endtask

  // amplifier error
  task automatic measure_error(output real error_value, output real nonlinear_value);
    clear_error();
    error_on = 1'b1;
    wait_cycles(BLOCK);
    error_on = 1'b0;
    error_value = error_db();
    nonlinear_value = nonlinear_db();
  endtask

  // update against the reference
  task automatic check_update_of_step_work(input longint capture, input int power_step, input term_set_t latched,
                                      input cplx_t gain, input bit swaps);
    term_set_t result;
    longint    delay_a, delay_b;
    bit        on_edge, ok;
    int        set_id;
    check_alignment(capture, 1'b0, delay_a, delay_b, on_edge, ok);
    if (!ok || on_edge) begin
      error("update could not be checked against the reference");
      return;
    end
    reference_update(latched, gain, delay_a, delay_b, result);
    check_step_words(power_step, result, $sformatf("update of step %0d", power_step));
    for (int k = 0; k < 6; k++)
      weight_image[8 * power_step + k] = weight_word(result[k]);
    if (swaps) begin
      set_id = add_set(result, $sformatf("update of step %0d", power_step));
      wait_swap(set_id, power_step, "swap after the update");
    end
  endtask

  // checked continuous adaptation
  task automatic loop_and_check(input int power_step, input int loops, input cplx_t gain, input bit read_all,
                                input bit check_drift, input longint drift_expected, input bit quiet_restart);
    term_set_t   latched, result, expected;
    longint      delay_a, delay_b, drift, capture;
    logic [31:0] events, align_a, align_b, status;
    bit          on_edge, ok, seen, found, have_expected;
    int          set_id;

    learning = 1'b1;
    have_expected = 1'b0;
    clear_events();
    write_reg(REG_CTRL, CTRL_LOOP);
    for (int adaptation = 0; adaptation <= loops && !finished; adaptation++) begin
      poll_until_phase(PHASE_LMS, adaptation_bound(), seen);
      if (!seen)
        error($sformatf("LMS phase of adaptation %0d not seen", adaptation + 1));
      capture = capture_start;

      // latched set is the last update
      learn_active();
      latched = learned_set;
      if (have_expected && !same_set(latched, expected, num_terms))
        error($sformatf("adaptation %0d wrote%s, reference%s", adaptation,
                        set_text(latched, num_terms), set_text(expected, num_terms)));
      if (adaptation == loops)
        write_reg(REG_CTRL, 32'h0);

      read_reg(REG_ALIGN_A, align_a);
      read_reg(REG_ALIGN_B, align_b);
      drift = longint'($signed(align_b)) - longint'($signed(align_a));
      note($sformatf("adaptation %0d: ALIGN_A %0d, ALIGN_B %0d, drift %0d", adaptation + 1,
                     $signed(align_a), $signed(align_b), drift));
      if (check_drift && (drift < drift_expected - 160 || drift > drift_expected + 160))
        error($sformatf("windows drift by %0d units of 2^-10 sample, expected %0d", drift, drift_expected));
      align_search(capture, longint'($signed(align_a)), longint'($signed(align_b)), latched, gain, found, expected);
      have_expected = found;

      // the last access before UPDATE ends is a refused bank read, and nothing follows it
      // until the sequencer must have restarted for LOOP
      if (quiet_restart && adaptation == 0 && loops > 0 && found) begin
        note("loop restart with a quiet bus");
        void'(add_set(expected, "reference update in the loop"));
        expect_refused(1'b0, REG_U_BANK + 16'(4 * $urandom_range(0, BLOCK - 1)), 32'h0, "u bank read in LMS");
        wait_cycles(phase_bound(PHASE_LMS) + phase_bound(PHASE_UPDATE));
        read_reg(REG_STATUS, status);
        if (status_phase(status) < PHASE_LATCH || status_phase(status) > PHASE_CAPTURE)
          error($sformatf("STATUS reads %08h (%s) after LMS and UPDATE with LOOP set and a quiet bus, expected the next adaptation",
                          status, phase_name(status_phase(status))));
      end
      poll_adaptations(1, adaptation_bound());
    end
    wait_settled(4096);
    learn_active();
    learning = 1'b0;

    read_events(events);
    write_reg(REG_EVENTS, events);
    if (events[5:0] != 6'b000001)
      error($sformatf("continuous adaptation left EVENTS%s, expected DONE only", event_names(events)));
    expect_reg(REG_ADAPT_COUNT, 32'(adaptation_total + loops + 1), "adaptations counted");
    adaptation_total += loops + 1;

    step("bit-exact check of the last adaptation");
    check_alignment(adaptations[$].capture_start, read_all, delay_a, delay_b, on_edge, ok);
    if (ok && on_edge)
      error("reference puts the peak on the window edge");
    if (!ok || on_edge)
      return;
    reference_update(latched, gain, delay_a, delay_b, result);
    if (have_expected && !same_set(result, expected, num_terms))
      error("reference update from the banks differs from the one found in the loop");
    check_step_words(power_step, result, "last update of the loop");
    for (int k = 0; k < 6; k++)
      weight_image[8 * power_step + k] = weight_word(result[k]);
    set_id = add_set(result, "last update of the loop");
    wait_swap(set_id, power_step, "swap after the last update");
  endtask

  int adaptation_total = 0;

  task automatic run_workload();
    int        latency, lms_count;
    cplx_t     gain;
    real       base_error, base_nonlinear, final_error, final_nonlinear, lms_sum;
    localparam int LOOPS = 4;

    run_limit = 5.0e6;
    start_bench();

    step("latency");
    measure_latency(latency);
    if (latency != 10)
      error($sformatf("impulse at the modem port reached the dac port after %0d cycles, expected 10", latency));
    $display("FIGURE dpd_latency_cycles %0d", latency);

    step("closed loop");
    start_tones();
    closed_loop(0, 0.85, 0.15, -0.25, 0.08, 2, 300, 0.8, gain);
    configure(32, 0, 8);
    measure_error(base_error, base_nonlinear);
    note($sformatf("error before adaptation %0.2f dB, %0.2f dB after the best complex gain", base_error, base_nonlinear));

    step("continuous adaptation", 4.0e6);
    measure_from = cycle;
    $display("FIGURE loop_start_ns %0.0f", $realtime);
    track_lms_error = 1'b1;
    loop_and_check(0, LOOPS, gain, 1'b1, 1'b0, 0, 1'b0);
    track_lms_error = 1'b0;
    measure_to = cycle;
    $display("FIGURE loop_end_ns %0.0f", $realtime);
    measure_error(final_error, final_nonlinear);

    step("figures");
    finish_frames();
    if (measure_to > measure_from)
      $display("FIGURE dpd_samples_per_cycle %0.4f", real'(measured_words) / real'(measure_to - measure_from));
    lms_sum = 0.0;
    lms_count = 0;
    foreach (adaptations[i])
      if (adaptations[i].lms_cycles > 0) begin
        lms_sum += real'(adaptations[i].lms_cycles);
        lms_count++;
      end
    if (lms_count == 0)
      error("no LMS phase was timed");
    else
      $display("FIGURE lms_cycles_per_sample %0.3f", lms_sum / real'(lms_count) / real'(2014 - set_lag_offset));

    foreach (lms_error_db[i])
      note($sformatf("error during the LMS pass of adaptation %0d: %0.2f dB", i + 1, lms_error_db[i]));
    note($sformatf("error after the loop %0.2f dB, %0.2f dB after the best complex gain", final_error, final_nonlinear));
    note($sformatf("%0d feedback words clipped in the amplifier model", pa_clips));
    if (final_error > base_error - 6.0)
      error($sformatf("error fell from %0.2f dB to %0.2f dB only, expected at least 6 dB", base_error, final_error));
    for (int i = 1; i < lms_error_db.size(); i++)
      if (lms_error_db[i] > lms_error_db[i - 1] + 2.0)
        error($sformatf("error rose from %0.2f dB to %0.2f dB in adaptation %0d", lms_error_db[i - 1], lms_error_db[i], i + 1));
  endtask

  task automatic run_transmit();
    int        latency, set_id, power_step;
    term_set_t set;
    longint    boundary, edges;
    int        steps [4] = '{1, 17, 31, 8};

    run_limit = 2.0e6;
    start_bench();
    expect_reg(REG_STATUS, 32'h0, "after the core reset");

    step("latency");
    measure_latency(latency);
    if (latency != 10)
      error($sformatf("impulse at the modem port reached the dac port after %0d cycles, expected 10", latency));
    $display("FIGURE dpd_latency_cycles %0d", latency);

    step("identity traffic");
    traffic = TRAFFIC_UNIFORM;
    wait_cycles(BLOCK / 2);
    traffic = TRAFFIC_CORNERS;
    wait_cycles(BLOCK / 2);
    traffic = TRAFFIC_UNIFORM;
    valid_percent = 60;
    wait_cycles(BLOCK / 4);
    traffic = TRAFFIC_OFF;
    wait_cycles(256);
    calibrate(8);

    step("weight sram");
    for (int address = 0; address < 256; address++)
      write_weight(address, 32'($urandom));
    check_weights("weight sram read back");
    expect_refused(1'b0, REG_WEIGHT_RAM + 16'h1, 32'h0, "misaligned read");
    expect_refused(1'b1, REG_WEIGHT_RAM + 16'h2, 32'h1234, "misaligned write");
    expect_refused(1'b0, REG_WEIGHT_RAM + 16'h400, 32'h0, "read past the weight sram");
    expect_refused(1'b0, 16'h0034, 32'h0, "read outside the map");
    expect_refused(1'b0, 16'h0058, 32'h0, "read past ACTIVE_W5");
    expect_refused(1'b0, 16'h6000, 32'h0, "read past the y bank");
    expect_refused(1'b1, REG_ID, 32'h0, "write to ID");
    expect_refused(1'b1, REG_ACTIVE_W, 32'h0, "write to ACTIVE_W0");
    expect_refused(1'b1, REG_U_BANK, 32'h0, "write to the u bank");
    check_weights("after refused accesses");

    // four kinds of weight set
    for (int trial = 0; trial < 4; trial++) begin
      step($sformatf("weight set %0d", trial));
      power_step = steps[trial];
      for (int k = 0; k < 6; k++)
        case (trial)
          0: set[k] = cplx((k == 0 ? 16384 : 0) + longint'($urandom_range(0, 3000)) - 1500,
                           longint'($urandom_range(0, 3000)) - 1500);
          1: set[k] = cplx($urandom_range(0, 1) ? 32767 : -32768, $urandom_range(0, 1) ? 32767 : -32768);
          2: set[k] = weight_value(32'($urandom));
          default: set[k] = (k == 5) ? cplx(-32768, 32767) : cplx(0, 0);
        endcase
      write_step(power_step, set, weight_value(32'($urandom)));
      wait_count(300, 1500);
      traffic = (trial % 2 == 0) ? TRAFFIC_CORNERS : TRAFFIC_UNIFORM;
      valid_percent = (trial == 2) ? 70 : 100;
      boundary = cycle - count_at(cycle) + BOUNDARY;
      load_step(power_step, $sformatf("set %0d at step %0d", trial, power_step), set_id);
      wait_swap(set_id, power_step, $sformatf("set %0d", trial));
      if (set_first_frame[set_id] != boundary + 6)
        error($sformatf("set %0d first formed the dac word of cycle %0d, expected %0d (count 5 after the boundary)",
                        trial, set_first_frame[set_id], boundary + 6));
      wait_cycles(BLOCK);
    end

    step("block counter");
    calibrate(8);
    traffic = TRAFFIC_CORNERS;
    wait_cycles(BLOCK);

    // every register runs on scan_clk in test mode, so all resets follow it
    step("test mode");
    dac_checks = 1'b0;
    dac_monitor = 1'b0;
    // the mode changes only while both clocks are low, so the clock muxes make no edge
    @(negedge scan_clk);
    if (core_clk)
      @(negedge core_clk);
    test_mode = 1'b1;
    @(posedge scan_clk);
    #1;
    edges = dac_clock_edges;
    repeat (20)
      @(posedge scan_clk);
    #1;
    if (dac_clock_edges - edges != 20)
      error($sformatf("dac_clk_o rose %0d times in 20 scan_clk periods of test mode", dac_clock_edges - edges));
    @(negedge scan_clk);
    if (core_clk)
      @(negedge core_clk);
    test_mode = 1'b0;
    @(posedge core_clk);
    fork
      core_reset(2.0 * CORE_RESET_MIN);
      fb_reset(2.0 * FB_RESET_MIN);
      apb_reset(APB_RESET_MIN + 100.0);
    join
    dac_checks = 1'b1;
    read_after_reset(REG_ID, ID_UPPER | 32'(num_terms), "first read after test mode");
    expect_reset_values("after test mode");
    wait_cycles(BLOCK);
  endtask

  task automatic randomize_state();
    int set_id;
    int power_step = $urandom_range(0, 31);
    traffic = $urandom_range(TRAFFIC_UNIFORM, TRAFFIC_CORNERS);
    valid_percent = $urandom_range(50, 100);
    write_reg(REG_CTRL, $urandom_range(0, 1) ? CTRL_IRQ_EN : 32'h0);
    configure($urandom_range(1, 512), $urandom_range(0, 400), $urandom_range(0, 31));
    write_step(power_step, identity_set(), cplx(16384, 0));
    load_step(power_step, "random step", set_id);
    wait_cycles($urandom_range(10, 300));
  endtask

  task automatic run_reset_core();
    cplx_t       gain;
    term_set_t   result;
    logic [31:0] data, old_word, new_word, id, u_before [8];
    bit          done, slave_error, completed, executed, executed_before;
    longint      edges, start;
    int          set_id;

    run_limit = 5.0e6;
    start_bench();
    id = ID_UPPER | 32'(num_terms);
    start_tones();
    closed_loop(2, 0.9, -0.1, -0.2, 0.05, 2, 700, 1.0, gain);
    configure(24, 0, 9);
    checked_adaptation(2, result, done);
    for (int i = 0; i < 8; i++)
      read_reg(REG_U_BANK + 16'(4 * (256 * i + 7)), u_before[i]);

    step("core reset while idle");
    write_reg(REG_CTRL, CTRL_IRQ_EN);
    configure(100, 3, 10);
    edges = dac_clock_edges;
    fork
      core_reset(2.0 * CORE_RESET_MIN);
      begin
        #150;
        expect_refused(1'b0, REG_ID, 32'h0, "read during the core reset");
        if (apb_waits > 1)
          error($sformatf("read during the core reset waited %0d cycles, expected an answer at once", apb_waits));
      end
    join
    read_after_reset(REG_ID, id, "first read after the core reset");
    if (dac_clock_edges - edges < 30)
      error($sformatf("dac_clk_o gave %0d edges through the core reset", dac_clock_edges - edges));
    expect_reset_values("after the core reset");
    check_weights("weight sram kept through the core reset");
    for (int i = 0; i < 8; i++)
      expect_reg(REG_U_BANK + 16'(4 * (256 * i + 7)), u_before[i], "u bank kept through the core reset");

    step("core reset during an adaptation");
    load_step(2, "step 2 after the core reset", set_id);
    wait_swap(set_id, 2, "step 2 after the core reset");
    configure(24, 0, 9);
    learning = 1'b1;
    write_reg(REG_CTRL, CTRL_LOOP | CTRL_IRQ_EN);
    poll_adaptations(1, adaptation_bound());
    start = cycle + $urandom_range(100, 12000);
    while (cycle < start && !finished)
      poll_status();
    core_reset(1.5 * CORE_RESET_MIN);
    learning = 1'b0;
    read_after_reset(REG_STATUS, 32'h0, "sequencer after the core reset");
    expect_reset_values("after a core reset in an adaptation");
    for (int k = 0; k < 6; k++)
      weight_known[16 + k] = 1'b0;

    for (int trial = 0; trial < 3; trial++) begin
      step($sformatf("core reset of minimum length from a random state, trial %0d", trial));
      randomize_state();
      core_reset(CORE_RESET_MIN);
      read_after_reset(REG_ID, id, "first read after a minimum core reset");
      expect_reset_values("after a minimum core reset");
      check_weights("weight sram after a minimum core reset");
    end

    step("all resets together at their minimum lengths");
    randomize_state();
    fork
      core_reset(CORE_RESET_MIN);
      fb_reset(FB_RESET_MIN);
      apb_reset(APB_RESET_MIN);
    join
    read_after_reset(REG_ID, id, "first read after all resets");
    expect_reset_values("after all resets");

    // a cut write is applied at most once, and must be applied if it ended without pslverr
    step("core reset in each cycle of a weight write");
    executed_before = 1'b0;
    for (int delay = 0; delay < 30; delay++) begin
      old_word = 32'($urandom);
      new_word = ~old_word;
      write_weight(200, old_word);
      fork
        apb_access(1'b1, REG_WEIGHT_RAM + 16'(4 * 200), new_word, data, slave_error, completed);
        begin
          @(posedge apb_clk);
          #(core_period * (real'(delay) + 0.4));
          core_reset(CORE_RESET_MIN);
        end
      join
      wait_bridge();
      expect_fifo_drained($sformatf("core reset %0d cycles into a weight write", delay));
      read_reg(REG_WEIGHT_RAM + 16'(4 * 200), data);
      executed = (data == new_word);
      if (data != new_word && data != old_word)
        error($sformatf("WEIGHT_RAM word 200 reads %08h after a write cut by the core reset", data));
      if (!completed)
        error($sformatf("write cut by the core reset %0d cycles in did not complete", delay));
      else if (!slave_error && !executed)
        error($sformatf("write cut by the core reset %0d cycles in completed without pslverr but was not applied", delay));
      if (executed_before && !executed)
        error($sformatf("write applied when the core reset came %0d cycles in, but not %0d cycles in", delay - 1, delay));
      executed_before = executed;
      weight_image[200] = data;
    end
    if (!executed_before)
      error("no write was applied before the core reset, so the sweep was too short");

    step("core reset in each cycle of a CTRL write");
    for (int delay = 0; delay < 30; delay++) begin
      fork
        apb_access(1'b1, REG_CTRL, CTRL_LOOP | CTRL_IRQ_EN, data, slave_error, completed);
        begin
          @(posedge apb_clk);
          #(core_period * (real'(delay) + 0.6));
          core_reset(CORE_RESET_MIN);
        end
      join
      read_after_reset(REG_CTRL, 32'h0, $sformatf("CTRL after a core reset %0d cycles into its write", delay));
      expect_reg(REG_STATUS, 32'h0, "no adaptation replayed after the core reset");
      expect_fifo_drained($sformatf("core reset %0d cycles into a CTRL write", delay));
    end

    // true value or pslverr
    step("core reset in each cycle of a read");
    for (int delay = 0; delay < 30; delay++) begin
      fork
        apb_access(1'b0, REG_ID, 32'h0, data, slave_error, completed);
        begin
          @(posedge apb_clk);
          #(core_period * (real'(delay) + 0.5));
          core_reset(CORE_RESET_MIN);
        end
      join
      if (!completed)
        error($sformatf("read of ID cut by the core reset %0d cycles in did not complete", delay));
      else if (!slave_error && data !== id)
        error($sformatf("read of ID cut by the core reset %0d cycles in returned %08h without pslverr", delay, data));
      read_after_reset(REG_N_CORR, 32'd512, "read after a core reset in a read");
      expect_fifo_drained($sformatf("core reset %0d cycles into a read", delay));
    end
    expect_reset_values("after the sweeps");

    // START placements from the reset state
    step("START placements after the sweeps");
    clear_calibration();
    calibrate(12);
    run_limit = $realtime + 8.0e6;
    start_busy_placements();
  endtask

  task automatic run_reset_fb();
    cplx_t       gain;
    term_set_t   result;
    bit          done, seen;
    int          set_id;

    run_limit = 5.0e6;
    start_bench();
    start_tones();
    closed_loop(2, 0.9, -0.1, -0.2, 0.05, 2, 700, 1.0, gain);
    configure(24, 0, 9);

    step("feedback reset in the capture");
    start_adaptation(32'h0);
    poll_until_phase(PHASE_CAPTURE, 3 * BLOCK, seen);
    if (!seen)
      error("capture before the feedback reset not seen");
    fork
      fb_reset(2.0 * FB_RESET_MIN + 50.0);
      begin
        #30;
        expect_reg(REG_N_CORR, 32'd24, "register read during the feedback reset");
      end
    join
    wait_idle(4 * BLOCK);
    expect_events(32'h1 << EV_FB_RESET, "feedback reset in the capture");
    expect_reg(REG_ADAPT_COUNT, 32'h0, "no adaptation counted after FB_RESET");
    check_step_words(2, identity_set(), "no update after FB_RESET");

    // the reset is asserted with no fb_clk_i edge to carry it, and the clock returns only
    // after the fifo would have run dry
    step("feedback reset with fb_clk_i stopped in the capture");
    start_adaptation(32'h0);
    poll_until_phase(PHASE_CAPTURE, 3 * BLOCK, seen);
    if (!seen)
      error("capture before the stopped feedback clock not seen");
    fb_stopped = 1'b1;
    wait (!fb_clk_i);
    #1;
    fb_rst_n = 1'b0;
    wait_cycles(8);
    expect_reg(REG_FIFO_STATUS, 32'h0, "fifo in a feedback reset with fb_clk_i stopped", 32'h0000_01f7);
    wait_cycles(32);
    fb_stopped = 1'b0;
    repeat (12)
      @(posedge fb_clk_i);
    fb_rst_n = 1'b1;
    wait_idle(4 * BLOCK);
    expect_events(32'h1 << EV_FB_RESET, "feedback reset with fb_clk_i stopped");
    expect_reg(REG_FIFO_STATUS, 32'h0, "no slip flag after the stopped feedback reset", 32'h0000_0003);

    step("fifo during a long feedback reset");
    fork
      fb_reset(1000.0);
      begin
        #300;
        expect_reg(REG_FIFO_STATUS, 32'h0, "fifo empty and not running in the feedback reset", 32'h0000_01f4);
      end
    join
    checked_adaptation(2, result, done);

    step("feedback reset of minimum length in FLUSH");
    start_adaptation(32'h0);
    poll_until_phase(PHASE_FLUSH, 3 * BLOCK, seen);
    fb_reset(FB_RESET_MIN);
    wait_idle(4 * BLOCK);
    expect_events(32'h1 << EV_FB_RESET, "feedback reset in FLUSH");

    // minimum resets at spread phases
    for (int trial = 0; trial < 6; trial++) begin
      step($sformatf("feedback reset of minimum length in the capture, trial %0d", trial));
      start_adaptation(32'h0);
      poll_until_phase(PHASE_CAPTURE, 3 * BLOCK, seen);
      if (!seen)
        error("capture not seen");
      #(core_period * real'($urandom_range(0, 400)) + core_period * real'(trial) / 6.0);
      fb_reset(FB_RESET_MIN);
      wait_idle(4 * BLOCK);
      expect_events(32'h1 << EV_FB_RESET, "minimum feedback reset in the capture");
    end
    expect_reg(REG_ADAPT_COUNT, 32'h1, "only the valid adaptation counted");
    checked_adaptation(2, result, done);

    if ($test$plusargs("fb_release")) begin
      run_limit = $realtime + 6.0e6;
      release_sweep();
    end
  endtask

  task automatic run_reset_apb();
    cplx_t       gain;
    term_set_t   result;
    logic [31:0] data, id;
    bit          done, slave_error, completed, executed, executed_before;
    int          set_id;

    run_limit = 4.0e6;
    start_bench();
    id = ID_UPPER | 32'(num_terms);
    start_tones();
    closed_loop(2, 0.9, -0.1, -0.2, 0.05, 2, 700, 1.0, gain);
    configure(24, 0, 9);

    step("apb reset during an adaptation");
    write_reg(REG_CTRL, CTRL_IRQ_EN);
    start_adaptation(CTRL_IRQ_EN);
    poll_status();
    apb_reset(2.0 * APB_RESET_MIN);
    read_after_reset(REG_N_CORR, 32'd24, "first read after the apb reset");
    poll_adaptations(1, adaptation_bound());
    wait_idle(4096);
    read_reg(REG_EVENTS, data);
    if (data[5:0] != 6'h1)
      error($sformatf("adaptation across the apb reset ended with EVENTS%s", event_names(data)));
    repeat (6)
      @(posedge apb_clk);
    if (!irq)
      error("irq low with IRQ_EN and DONE set after the apb reset");
    write_reg(REG_EVENTS, data);
    repeat (8)
      @(posedge apb_clk);
    if (irq)
      error("irq still high after EVENTS was cleared");
    expect_reg(REG_CTRL, CTRL_IRQ_EN, "CTRL kept through the apb reset");
    expect_reg(REG_ADAPT_COUNT, 32'd1, "adaptation counted across the apb reset");
    for (int k = 0; k < 6; k++)
      weight_known[16 + k] = 1'b0;
    learn_active();

    step("apb reset of minimum length from a random state");
    randomize_state();
    apb_reset(APB_RESET_MIN);
    read_after_reset(REG_LAG_OFFSET, 32'(set_lag_offset), "first read after a minimum apb reset");
    configure(24, 0, 9);

    // once a cut write is applied, every later cut must apply it too
    step("apb reset in each cycle of a write");
    executed_before = 1'b0;
    for (int delay = 0; delay < 12; delay++) begin
      write_reg(REG_MU_SHIFT, 32'd10);
      fork
        apb_access(1'b1, REG_MU_SHIFT, 32'd21, data, slave_error, completed);
        begin
          @(posedge apb_clk);
          #(apb_period * real'(delay) + 3.0);
          apb_reset(APB_RESET_MIN);
        end
      join
      read_after_reset(REG_ID, id, $sformatf("read after an apb reset %0d cycles into a write", delay));
      read_reg(REG_MU_SHIFT, data);
      if (data != 32'd10 && data != 32'd21)
        error($sformatf("MU_SHIFT reads %0d after a write cut by the apb reset", data));
      executed = (data == 32'd21);
      if (executed_before && !executed)
        error($sformatf("write applied when the apb reset came %0d cycles in, but not %0d cycles in", delay - 1, delay));
      if (completed && !slave_error && !executed)
        error($sformatf("write completed before the apb reset %0d cycles in, but was not applied", delay));
      executed_before = executed;
    end
    set_mu_shift = 21;

    // stale read result
    step("apb reset in each cycle of a read");
    for (int delay = 0; delay < 12; delay++) begin
      fork
        apb_access(1'b0, REG_ID, 32'h0, data, slave_error, completed);
        begin
          @(posedge apb_clk);
          #(apb_period * real'(delay) + 3.0);
          apb_reset(APB_RESET_MIN);
        end
      join
      if (completed && (slave_error || data !== id))
        error($sformatf("read of ID cut by the apb reset returned %08h, pslverr %0b", data, slave_error));
      read_after_reset(REG_N_CORR, 32'd24, $sformatf("read after an apb reset %0d cycles into a read of ID", delay));
    end
  endtask

  task automatic run_power_step();
    cplx_t       gain;
    term_set_t   set_a, set_b, w3, w4;
    int          set_id, new_step, offset, active_step, lowest_here, highest_next, cancelled_id;
    longint      start_edge, boundary, start;
    logic [31:0] data;
    int          outcome [17];
    logic [31:0] events;
    bit          seen;
    int          phases [4] = '{PHASE_FLUSH, PHASE_CAPTURE, PHASE_ALIGN, PHASE_LMS};

    run_limit = 7.0e6;
    start_bench();
    traffic = TRAFFIC_UNIFORM;

    // load while idle
    step("load while idle");
    for (int k = 0; k < 6; k++) begin
      set_a[k] = weight_value(32'($urandom) & 32'h3fff_3fff);
      set_b[k] = weight_value(32'($urandom) & 32'h3fff_3fff);
    end
    write_step(5, set_a, cplx(16384, 0));
    write_step(6, set_b, cplx(16384, 0));
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles($urandom_range(0, BLOCK));
      active_step = 5 + trial % 2;
      load_step(active_step, "idle load", set_id);
      start = apb_end_cycle;
      wait_swap(set_id, active_step, "idle load");
      if (set_first_frame[set_id] - start > 2 * BLOCK)
        error($sformatf("idle load reached the dac %0d cycles after the write", set_first_frame[set_id] - start));
    end

    // second write while the first load's swap is armed
    step("load cancelled while armed");
    wait_count(100, 1000);
    cancelled_id = add_set(image_set(active_step == 5 ? 6 : 5), "load cancelled while armed");
    write_reg(REG_POWER_STEP, 32'(active_step == 5 ? 6 : 5));
    read_reg(REG_STATUS, data);
    if (!data[10])
      error($sformatf("STATUS %08h after a load, expected SWAP_ARMED", data));
    for (int k = 0; k < 6; k++)
      set_a[k] = weight_value(32'($urandom) & 32'h3fff_3fff);
    write_step(8, set_a, cplx(16384, 0));
    load_step(8, "load that cancels an armed swap", set_id);
    wait_swap(set_id, 8, "load that cancels an armed swap");
    active_step = 8;
    if (set_first_frame[cancelled_id] >= 0)
      error("a cancelled load reached the dac");

    // last 16 cycles of a block
    step("load in the last cycles of a block", 6.0e6);
    for (int i = 0; i <= 16; i++)
      outcome[i] = 0;
    for (int trial = 0; trial < 40; trial++) begin
      offset = 0;
      for (int i = 1; i <= 16; i++)
        if (outcome[i] == 0)
          offset = i;
      if (offset == 0)
        break;
      new_step = (active_step == 5) ? 6 : 5;
      wait_count(200, 1200);
      boundary = cycle - count_at(cycle) + BOUNDARY;
      calibrate_before(boundary - 16);
      start_edge = -1;
      for (int i = 16; i >= 1 && start_edge < 0; i--)
        if (outcome[i] == 0) begin
          find_edge(boundary + 1 - i, start_edge);
          if (start_edge >= 0)
            offset = i;
        end
      if (start_edge < 0)
        continue;
      set_id = add_set(image_set(new_step), $sformatf("step %0d written %0d cycles before a boundary", new_step, offset));
      access_at_edge(start_edge, 1'b1, REG_POWER_STEP, 32'(new_step), data);
      wait_swap(set_id, new_step, $sformatf("write %0d cycles before a boundary", offset));
      active_step = new_step;
      if (set_first_frame[set_id] == boundary + 6)
        outcome[offset] = 1;
      else if (set_first_frame[set_id] == boundary + 6 + BLOCK)
        outcome[offset] = 2;
      else begin
        error($sformatf("write %0d cycles before the boundary in cycle %0d first reached the dac in cycle %0d",
                        offset, boundary, set_first_frame[set_id]));
        outcome[offset] = 3;
      end
    end
    lowest_here = 17;
    highest_next = 0;
    for (int i = 1; i <= 16; i++) begin
      if (outcome[i] == 0)
        error($sformatf("no POWER_STEP write ran %0d cycles before a boundary", i));
      if (outcome[i] == 1 && i < lowest_here)
        lowest_here = i;
      if (outcome[i] == 2 && i > highest_next)
        highest_next = i;
    end
    if (highest_next > lowest_here)
      error($sformatf("a write %0d cycles before a boundary waited a block, one %0d cycles before did not", highest_next, lowest_here));
    note($sformatf("a load written %0d or more cycles before a boundary is swapped at it", lowest_here));

    // long phases
    start_tones();
    closed_loop(4, 0.95, 0.1, -0.25, 0.05, 2, 500, 1.0, gain);
    closed_loop(3, 0.95, 0.1, -0.25, 0.05, 2, 500, 1.0, gain);
    configure(64, 0, 9);
    foreach (phases[i]) begin
      step($sformatf("POWER_STEP write in %s", phase_name(phases[i])), 4.0e6);
      w3 = image_set(3);
      w4 = image_set(4);
      clear_events();
      write_reg(REG_CTRL, CTRL_LOOP);
      seen = 1'b0;
      for (int attempt = 0; attempt < 3 && !seen; attempt++)
        poll_until_phase(phases[i], adaptation_bound(), seen);
      if (phases[i] == PHASE_CAPTURE)
        wait_count(100, 1800);
      write_reg(REG_CTRL, 32'h0);
      set_id = add_set(w4, "step 4 written in an adaptation");
      write_reg(REG_POWER_STEP, 32'd4);
      poll_status();
      if (!seen || (phases[i] >= PHASE_ALIGN && seen_phase != phases[i]))
        error($sformatf("POWER_STEP write meant for %s ran in %s", phase_name(phases[i]), phase_name(seen_phase)));
      wait_settled(adaptation_bound());
      read_events(events);
      write_reg(REG_EVENTS, events);
      if (phases[i] == PHASE_FLUSH || phases[i] == PHASE_CAPTURE) begin
        if (events[5:0] != (6'h1 << EV_STEP_CHANGED))
          error($sformatf("POWER_STEP write in %s gave EVENTS%s, expected STEP_CHANGED", phase_name(phases[i]), event_names(events)));
        check_step_words(3, w3, "step 3 after STEP_CHANGED");
      end else begin
        if (events[5:0] != 6'h1)
          error($sformatf("POWER_STEP write in %s gave EVENTS%s, expected DONE", phase_name(phases[i]), event_names(events)));
        check_update_of_step(adaptations[$].capture_start, 3, w3, gain, 1'b0);
      end
      check_step_words(4, w4, "step 4 untouched");
      wait_swap(set_id, 4, "active set after the POWER_STEP write");
      load_step(3, "step 3 restored", set_id);
      wait_swap(set_id, 3, "step 3 restored");
    end
  endtask

  // apb_clk edges drift by one bin of the table in about 5,600 edges, so the table is
  // measured afresh just before each timed access
  task automatic calibrate_before(input longint target);
    if (target - cycle > 800)
      wait_cycles(target - cycle - 800);
    clear_calibration();
    calibrate(12);
  endtask

  // an unmeasured bin takes the exec cycle of its neighbours when they agree, because a later
  // apb edge never executes earlier (bins 7 and 0 lie on either side of a cycle start)
  function automatic int exact_latency(int position);
    return (latency_low[position] >= 0 && latency_low[position] == latency_high[position]) ? latency_low[position] : -1;
  endfunction

  function automatic int bin_latency(int position);
    int earlier, later;
    if (exact_latency(position) >= 0)
      return exact_latency(position);
    earlier = exact_latency((position + 7) % 8);
    later = exact_latency((position + 1) % 8);
    if (earlier < 0 || later < 0)
      return -1;
    if (position == 0)
      earlier -= 1;
    if (position == 7)
      later += 1;
    return (earlier == later) ? earlier : -1;
  endfunction

  // apb edge for an exec cycle
  task automatic find_edge(input longint target, output longint start_edge);
    realtime base_rise, base_core, edge_time;
    longint  base_edge, base_cycle, at_cycle, edges;
    real     cycles;
    int      position, latency;

    start_edge = -1;
    base_edge = apb_edges;
    base_rise = apb_rise_time;
    base_core = core_rise_time;
    base_cycle = cycle;
    edges = longint'(real'(target - base_cycle) * core_period / apb_period) + 4;
    for (longint k = 12; k <= edges; k++) begin
      edge_time = base_rise + real'(k) * apb_period;
      cycles = (edge_time - base_core) / core_period;
      at_cycle = base_cycle + longint'($floor(cycles));
      position = int'($floor((cycles - $floor(cycles)) * 8.0));
      latency = bin_latency(position);
      if (latency >= 0 && at_cycle + latency == target) begin
        start_edge = base_edge + k;
        return;
      end
    end
  endtask

  // access at an apb edge
  task automatic access_at_edge(input longint start_edge, input bit write, input logic [15:0] address,
                                input logic [31:0] data, output logic [31:0] read_data);
    bit slave_error, completed;
    wait (apb_edges == start_edge - 1);
    apb_access(write, address, data, read_data, slave_error, completed);
    if (!completed || slave_error || apb_start_edge != start_edge)
      error($sformatf("timed access to %04h: completed %0b, pslverr %0b, started at start_edge %0d instead of %0d",
                      address, completed, slave_error, apb_start_edge, start_edge));
  endtask

  task automatic run_update_race();
    cplx_t       gain;
    term_set_t   w3, w_from, w_to, result;
    bit          done, seen, found;
    longint      capture, start_edge, low, high, middle, target;
    int          set_id, outcome, last_outcome, delta, chosen, from_step, to_step, span;
    logic [31:0] events, count_before, count_after, status;
    bit          covered [32];
    localparam int SPAN = 7;

    run_limit = 12.0e6;
    start_bench();

    // white traffic keeps one sharp correlation peak in the 16-sample windows, where the tones
    // put a lag at the window edge now and then
    traffic = TRAFFIC_UNIFORM;
    valid_percent = 100;
    closed_loop(4, 0.95, 0.1, -0.25, 0.05, 392, 200, 1.0, gain);
    closed_loop(3, 0.95, 0.1, -0.25, 0.05, 392, 200, 1.0, gain);
    configure(16, 384, 10);

    // end of LMS, one timed STATUS read per adaptation
    step("end of LMS", 6.0e6);
    checked_adaptation(3, result, done);
    if (adaptations.size() == 0 || adaptations[$].capture_start < 0 || adaptations[$].lms_exit < 0) begin
      error("end of the LMS phase not seen by the polls");
      return;
    end
    // back-to-back polls give estimates only, hence the margin
    low = lms_exit_low_of_last - adaptations[$].capture_start - 4;
    high = lms_exit_high_of_last - adaptations[$].capture_start + 4;
    for (int trial = 0; trial < 5 && high - low > 1; trial++) begin
      w3 = image_set(3);
      start_adaptation(32'h0);
      poll_until_phase(PHASE_LMS, adaptation_bound(), seen);
      capture = capture_start;
      middle = (low + high) / 2;
      calibrate_before(capture + middle);
      start_edge = -1;
      for (longint shift = 0; shift <= (high - low) / 2 && start_edge < 0; shift++) begin
        find_edge(capture + middle + shift, start_edge);
        if (start_edge >= 0)
          middle += shift;
        else begin
          find_edge(capture + middle - shift, start_edge);
          if (start_edge >= 0)
            middle -= shift;
        end
      end
      if (start_edge >= 0) begin
        access_at_edge(start_edge, 1'b0, REG_STATUS, 32'h0, status);
        if (status_phase(status) == PHASE_LMS)
          low = middle;
        else
          high = middle;
      end
      poll_adaptations(1, adaptation_bound());
      wait_idle(4096);
      expect_events(32'h1, "adaptation that times the end of LMS");
      check_update_of_step(capture, 3, w3, gain, 1'b1);
    end
    note($sformatf("LMS ends between %0d and %0d cycles after the capture starts", low, high));
    if (high - low > 3)
      error($sformatf("end of LMS located to %0d cycles only", high - low));
    span = SPAN + int'(high - low) - 1;
    high = low + 1;

    // writes across UPDATE
    // the steps swap roles each trial, so the written step is the next one latched
    from_step = 3;
    to_step = 4;
    for (int i = 0; i < 32; i++)
      covered[i] = 1'b0;
    for (int trial = 0; trial < span + 6; trial++) begin
      chosen = -1;
      for (int i = 0; i < span; i++)
        if (!covered[i])
          chosen = i;
      if (chosen < 0)
        break;
      step($sformatf("POWER_STEP write in UPDATE, trial %0d", trial), 2.0e6);
      w_from = image_set(from_step);
      w_to = image_set(to_step);
      start_adaptation(32'h0);
      poll_until_phase(PHASE_LMS, adaptation_bound(), seen);
      capture = capture_start;
      calibrate_before(capture + high);
      start_edge = -1;
      for (int i = 0; i < span && start_edge < 0; i++)
        if (!covered[i]) begin
          find_edge(capture + high + i, start_edge);
          if (start_edge >= 0)
            chosen = i;
        end
      set_id = add_set(w_to, $sformatf("step %0d written in UPDATE", to_step));
      if (start_edge >= 0) begin
        access_at_edge(start_edge, 1'b1, REG_POWER_STEP, 32'(to_step), status);
        covered[chosen] = 1'b1;
        note($sformatf("POWER_STEP written %0d cycles after the end of LMS", chosen));
      end else begin
        write_reg(REG_POWER_STEP, 32'(to_step));
      end
      poll_adaptations(1, adaptation_bound());
      wait_idle(4096);
      expect_events(32'h1, "POWER_STEP write in UPDATE");
      check_update_of_step(capture, from_step, w_from, gain, 1'b0);
      check_step_words(to_step, w_to, "written step untouched by the update");
      wait_swap(set_id, to_step, "written step active after its load");
      from_step = to_step;
      to_step = 7 - to_step;
    end
    for (int i = 0; i < span; i++)
      if (!covered[i])
        error($sformatf("no POWER_STEP write ran %0d cycles after the end of LMS", i));

    // writes into LATCH
    // outcome 1 ends the loop, 2 latches the new step, 3 latches the old one and is
    // invalid, 4 is 3 followed by an adaptation at the new step before LOOP clears
    last_outcome = 0;
    for (delta = 5; delta <= 8; delta += 3) begin
      step($sformatf("POWER_STEP write %0d cycles after the end of LMS in the loop", delta), 2.0e6);
      w_from = image_set(from_step);
      w_to = image_set(to_step);
      clear_events();
      read_reg(REG_ADAPT_COUNT, count_before);
      write_reg(REG_CTRL, CTRL_LOOP);
      poll_until_phase(PHASE_LMS, adaptation_bound(), seen);
      capture = capture_start;
      calibrate_before(capture + high + delta);
      start_edge = -1;
      for (int shift = 0; shift < 3 && start_edge < 0; shift++) begin
        target = capture + high + delta + shift;
        find_edge(target, start_edge);
      end

      // an edge near a bin boundary may have left its bin unmeasured, and a few more reads fill it
      if (start_edge < 0) begin
        calibrate(4);
        for (int shift = 0; shift < 3 && start_edge < 0; shift++) begin
          target = capture + high + delta + shift;
          find_edge(target, start_edge);
        end
      end
      set_id = add_set(w_to, $sformatf("step %0d written near LATCH", to_step));
      if (start_edge < 0) begin
        error("no apb edge found for the write near LATCH");
        write_reg(REG_POWER_STEP, 32'(to_step));
      end else begin
        access_at_edge(start_edge, 1'b1, REG_POWER_STEP, 32'(to_step), status);
      end
      write_reg(REG_CTRL, 32'h0);
      wait_settled(2 * adaptation_bound());
      read_events(events);
      write_reg(REG_EVENTS, events);
      read_reg(REG_ADAPT_COUNT, count_after);
      if (events[5:0] == 6'h1 && count_after - count_before == 1)
        outcome = 1;
      else if (events[5:0] == 6'h1 && count_after - count_before == 2)
        outcome = 2;
      else if (events[5:0] == (6'h1 | (6'h1 << EV_STEP_CHANGED)) && count_after - count_before == 1)
        outcome = 3;
      else if (events[5:0] == (6'h1 | (6'h1 << EV_STEP_CHANGED)) && count_after - count_before == 2)
        outcome = 4;
      else
        outcome = 0;
      note($sformatf("write %0d cycles after the end of LMS: outcome %0d, EVENTS%s, %0d adaptations",
                     target - capture - high, outcome, event_names(events), count_after - count_before));
      if (outcome == 0)
        error($sformatf("write after the end of LMS gave EVENTS%s with %0d adaptations",
                        event_names(events), count_after - count_before));
      if (outcome < last_outcome && !(outcome == 3 && last_outcome == 4))
        error($sformatf("outcome %0d after outcome %0d for a later write", outcome, last_outcome));
      last_outcome = outcome;
      case (outcome)
        1, 3: begin
          check_update_of_step(capture, from_step, w_from, gain, 1'b0);
          check_step_words(to_step, w_to, "written step untouched");
          wait_swap(set_id, to_step, "written step active");
        end
        2, 4: begin
          search_update(capture, from_step, w_from, gain, found);
          check_update_of_step(adaptations[$].capture_start, to_step, w_to, gain, 1'b1);
        end
        default: ;
      endcase
      from_step = to_step;
      to_step = 7 - to_step;
    end
  endtask

  task automatic run_offset(real offset);
    cplx_t gain;

    run_limit = 4.0e6;
    fb_ppm = offset;
    start_bench();
    start_tones();
    closed_loop(1, 0.9, 0.1, -0.2, 0.05, 3, 0, 1.0, gain);
    configure(128, 0, 9);
    step($sformatf("continuous adaptation at %0.0f ppm", offset), 4.0e6);
    loop_and_check(1, 2, gain, 1'b0, 1'b1, longint'(offset * 1.048576), 1'b1);
  endtask

  task automatic run_offset_slip();
    cplx_t       gain;
    logic [31:0] events, fifo;
    real         offsets [4] = '{5000.0, -5000.0, 1000.0, -1000.0};

    run_limit = 3.0e6;
    start_bench();
    start_tones();
    closed_loop(9, 0.9, 0.1, -0.2, 0.05, 3, 0, 1.0, gain);
    configure(16, 12, 9);
    learning = 1'b1;
    foreach (offsets[i]) begin
      step($sformatf("capture at %0.0f ppm", offsets[i]));
      fb_ppm = offsets[i];
      wait_cycles(200);
      write_reg(REG_FIFO_STATUS, 32'h3);
      start_adaptation(32'h0);
      poll_adaptations(1, adaptation_bound());
      wait_idle(4096);
      read_events(events);
      write_reg(REG_EVENTS, events);
      read_reg(REG_FIFO_STATUS, fifo);
      note($sformatf("%0.0f ppm: EVENTS%s, FIFO_STATUS %08h", offsets[i], event_names(events), fifo));
      if (i < 2) begin
        if (events[5:0] != (6'h1 << EV_SLIP))
          error($sformatf("capture at %0.0f ppm gave EVENTS%s, expected SLIP", offsets[i], event_names(events)));
        if (!fifo[(offsets[i] > 0.0) ? 0 : 1])
          error($sformatf("FIFO_STATUS %08h after a slip at %0.0f ppm", fifo, offsets[i]));
        check_step_words(9, identity_set(), "no update after SLIP");
        expect_reg(REG_ADAPT_COUNT, 32'h0, "no adaptation counted after SLIP");
      end else if (events[EV_SLIP] || events[EV_FB_RESET] || events[EV_FIFO_TIMEOUT] || events[EV_STEP_CHANGED]) begin
        error($sformatf("capture at %0.0f ppm, inside the tolerance, gave EVENTS%s", offsets[i], event_names(events)));
      end
    end
    fb_ppm = 0.0;
    wait_cycles(2 * BLOCK);
  endtask

  task automatic run_two_steps();
    cplx_t     gain_low, gain_high;
    term_set_t low_set, high_set, result;
    real       first_error, last_error, nonlinear, returned_error, last_low_error;
    int        positions [6] = '{23, 27, 8, 4, 16, 2};
    int        set_id;
    bit        done;

    run_limit = 8.0e6;
    start_bench();
    start_tones();

    step("step 2 converges", 4.0e6);
    closed_loop(2, 0.8, 0.1, -0.15, 0.05, 23, 100, 0.92, gain_low);
    configure(32, 20, 8);
    measure_error(first_error, nonlinear);
    for (int i = 0; i < 3; i++) begin
      checked_adaptation(2, result, done);
      place_peak(positions[i]);
    end
    measure_error(last_error, nonlinear);
    note($sformatf("step 2: error %0.2f dB before, %0.2f dB after", first_error, last_error));
    if (last_error > first_error - 3.0)
      error($sformatf("step 2 error fell from %0.2f dB to %0.2f dB only", first_error, last_error));
    low_set = image_set(2);
    last_low_error = last_error;

    step("step 9 converges", 4.0e6);
    closed_loop(9, 1.1, -0.2, -0.35, 0.12, 23, 100, 0.92, gain_high);
    measure_error(first_error, nonlinear);
    for (int i = 3; i < 6; i++) begin
      checked_adaptation(9, result, done);
      place_peak(positions[i]);
    end
    measure_error(last_error, nonlinear);
    note($sformatf("step 9: error %0.2f dB before, %0.2f dB after", first_error, last_error));
    if (last_error > first_error - 3.0)
      error($sformatf("step 9 error fell from %0.2f dB to %0.2f dB only", first_error, last_error));
    high_set = image_set(9);
    if (same_set(low_set, high_set, num_terms))
      error("both power steps converged to one set");

    step("back to step 2");
    set_amplifier(0.8, 0.1, -0.15, 0.05, 0.03, -0.02, 23, 100);
    target_gain(gain_low);
    load_step(2, "step 2 again", set_id);
    wait_swap(set_id, 2, "step 2 again");
    measure_error(returned_error, nonlinear);
    note($sformatf("step 2 again: error %0.2f dB", returned_error));
    if (returned_error > last_low_error + 1.5)
      error($sformatf("step 2 set gives %0.2f dB on its amplifier again, against %0.2f dB when it converged",
                      returned_error, last_low_error));
    checked_adaptation(2, result, done);
    check_step_words(9, high_set, "step 9 kept while step 2 adapts");
  endtask

  task automatic run_cases();
    cplx_t       gain;
    term_set_t   result, w1, set;
    logic [31:0] events, data, count;
    longint      delay_a, delay_b, start, fit_a, fit_b;
    bit          done, on_edge, ok, seen, decided, high_seen, low_seen;
    int          set_id, peak, fine;

    run_limit = 6.0e6;
    start_bench();
    start_tones();

    step("STEP_CHANGED with LOADED low");
    configure(16, 0, 9);
    start_adaptation(CTRL_IRQ_EN);
    poll_adaptations(1, adaptation_bound());
    wait_idle(4096);
    read_events(events);
    if (events[5:0] != (6'h1 << EV_STEP_CHANGED))
      error($sformatf("adaptation before any swap gave EVENTS%s, expected STEP_CHANGED", event_names(events)));
    repeat (6)
      @(posedge apb_clk);
    if (!irq)
      error("irq low with IRQ_EN and STEP_CHANGED set");
    write_reg(REG_EVENTS, events);
    repeat (8)
      @(posedge apb_clk);
    if (irq)
      error("irq high after EVENTS was cleared");
    write_reg(REG_CTRL, 32'h0);

    step("register rules");
    expect_refused(1'b1, REG_N_CORR, 32'd0, "N_CORR of 0");
    expect_refused(1'b1, REG_N_CORR, 32'd513, "N_CORR of 513");
    expect_refused(1'b1, REG_LAG_OFFSET, 32'd401, "LAG_OFFSET of 401");
    expect_reg(REG_N_CORR, 32'd16, "N_CORR kept after refused writes");
    expect_reg(REG_LAG_OFFSET, 32'd0, "LAG_OFFSET kept after a refused write");
    write_reg(REG_MU_SHIFT, 32'hffff_ffe9);
    expect_reg(REG_MU_SHIFT, 32'd9, "MU_SHIFT keeps bits 4:0 only");
    write_reg(REG_CTRL, 32'hffff_fff8);
    expect_reg(REG_CTRL, 32'h0, "CTRL unlisted bits");
    write_reg(REG_POWER_STEP, 32'hffff_ffe1);
    expect_reg(REG_POWER_STEP, 32'd1, "POWER_STEP keeps bits 4:0 only");

    step("closed loop");
    closed_loop(1, 0.9, 0.1, -0.2, 0.05, 44, 400, 1.0, gain);
    configure(64, 36, 9);
    checked_adaptation(1, result, done);
    read_reg(REG_ALIGN_A, data);
    peak = int'(($signed(data) + 512) >>> 10);
    note($sformatf("peak at lag %0d", peak));
    if (align_reads == 0)
      error("no read of ALIGN_A and ALIGN_B landed in the ALIGN phase");

    // a weak white signal keeps the powers and |B| small, so that single codes of A move the
    // fraction, and each trial moves the amplifier delay by a quarter sample
    step("alignment of a weak signal");
    traffic = TRAFFIC_WEAK;
    configure(16, 36, 9);
    fine = 0;
    for (int trial = 0; trial < 6 && fine == 0; trial++) begin
      pa_fraction = 10'(400 + 256 * trial);
      checked_adaptation(1, result, done);
      if (!done)
        continue;
      for (int window = 0; window < 2; window++) begin
        fine_fraction(u_block, y_block, window * REF_WINDOW_B, set_n_corr, set_lag_offset, decided, fit_a, fit_b);
        note($sformatf("weak signal, window %s: A %0d, B %0d, lowest bit of A %s", window == 0 ? "A" : "B",
                       fit_a, fit_b, decided ? "decides the fraction" : "does not decide it"));
        if (decided)
          fine++;
      end
    end
    if (fine == 0)
      error("no window of the weak signal had a fraction decided by the lowest bit of A");
    pa_fraction = 10'd400;
    start_tones();
    configure(64, 36, 9);

    step("bank access while busy");
    read_reg(REG_ADAPT_COUNT, count);
    start_adaptation(32'h0);
    poll_status();
    expect_refused(1'b0, REG_U_BANK, 32'h0, "u bank read while busy");
    expect_refused(1'b0, REG_Y_BANK + 16'h10, 32'h0, "y bank read while busy");
    expect_refused(1'b1, REG_WEIGHT_RAM + 16'h8, 32'h0, "weight write while busy");
    write_reg(REG_CTRL, CTRL_START);
    poll_adaptations(1, adaptation_bound());
    wait_idle(4096);
    expect_reg(REG_ADAPT_COUNT, count + 32'd1, "START while busy ignored");
    expect_events(32'h1, "second adaptation");
    check_update_of_step(adaptations[$].capture_start, 1, image_set(1), gain, 1'b1);
    w1 = image_set(1);

    // one lag past the peak, so a peak moved by one lag still lands on the edge
    step("LAG_EDGE at the first lag");
    configure(64, peak + 1, 9);
    start_adaptation(32'h0);
    poll_adaptations(1, adaptation_bound());
    wait_idle(4096);
    expect_events(32'h1 << EV_LAG_EDGE, "peak on the first lag");
    check_alignment(adaptations[$].capture_start, 1'b0, delay_a, delay_b, on_edge, ok);
    if (ok && !on_edge)
      error("reference finds no edge where the block flagged LAG_EDGE");
    check_step_words(1, w1, "no update after LAG_EDGE");

    step("LAG_EDGE at the last lag");
    configure(64, peak - 32, 9);
    start_adaptation(32'h0);
    poll_adaptations(1, adaptation_bound());
    wait_idle(4096);
    expect_events(32'h1 << EV_LAG_EDGE, "peak on the last lag");
    check_step_words(1, w1, "no update after LAG_EDGE");

    step("STEP_CHANGED in FLUSH");
    configure(64, 36, 9);
    write_step(7, identity_set(), gain);
    start_adaptation(32'h0);
    poll_until_phase(PHASE_FLUSH, 3 * BLOCK, seen);
    set_id = add_set(image_set(7), "step 7 written in FLUSH");
    write_reg(REG_POWER_STEP, 32'd7);
    poll_status();
    if (!seen || seen_phase != PHASE_FLUSH)
      note($sformatf("POWER_STEP write meant for FLUSH, phase %s after it", phase_name(seen_phase)));
    wait_idle(3 * BLOCK);
    expect_events(32'h1 << EV_STEP_CHANGED, "POWER_STEP write in FLUSH");
    check_step_words(1, w1, "old step kept after STEP_CHANGED");
    wait_swap(set_id, 7, "load after STEP_CHANGED");
    load_step(1, "step 1 again", set_id);
    wait_swap(set_id, 1, "step 1 again");

    step("STEP_CHANGED in the capture");
    start_adaptation(32'h0);
    poll_until_phase(PHASE_CAPTURE, 3 * BLOCK, seen);
    if (!seen)
      error("capture not seen");
    set_id = add_set(image_set(7), "step 7 written in the capture");
    write_reg(REG_POWER_STEP, 32'd7);
    wait_idle(3 * BLOCK);
    expect_events(32'h1 << EV_STEP_CHANGED, "POWER_STEP write in the capture");
    check_step_words(1, w1, "old step kept after STEP_CHANGED");
    wait_swap(set_id, 7, "load after STEP_CHANGED");
    load_step(1, "step 1 again", set_id);
    wait_swap(set_id, 1, "step 1 again");

    // feedback reset at a core_clk edge
    for (int trial = 0; trial < 2; trial++) begin
      step($sformatf("FB_RESET %s a core_clk edge", trial == 0 ? "before" : "after"));
      start_adaptation(32'h0);
      poll_until_phase(PHASE_CAPTURE, 3 * BLOCK, seen);
      if (!seen)
        error("capture not seen");
      @(posedge core_clk);
      #(trial == 0 ? core_period - 0.05 : 0.05);
      fb_reset(FB_RESET_MIN);
      wait_idle(3 * BLOCK);
      expect_events(32'h1 << EV_FB_RESET, "feedback reset in the capture");
    end

    // a gain near 2, a large w0 and MU_SHIFT 0 saturate z, the postdistorter and the update
    // the error is then close to -p, so the update of w0 opposes the weights, and with every
    // imaginary part negative its real part ends low and its imaginary part high
    step("saturating adaptation");
    set[0] = cplx(31457, -2000);
    for (int k = 1; k < 6; k++)
      set[k] = cplx(longint'($urandom_range(0, 8000)) - 4000, -longint'($urandom_range(0, 4000)));
    write_step(11, set, cplx(32440, 1500));
    load_step(11, "saturating set", set_id);
    wait_swap(set_id, 11, "saturating set");
    configure(64, 36, 0);
    checked_adaptation(11, result, done);
    high_seen = 1'b0;
    low_seen = 1'b0;
    for (int k = 0; k < num_terms; k++) begin
      high_seen |= result[k].re == 32767 || result[k].im == 32767;
      low_seen |= result[k].re == -32768 || result[k].im == -32768;
    end
    if (done && !(high_seen && low_seen))
      error($sformatf("saturating adaptation gave%s, not saturated at both ends", set_text(result, num_terms)));
    load_step(1, "step 1 again", set_id);
    wait_swap(set_id, 1, "step 1 again");
    configure(64, 36, 9);

    step("FIFO_TIMEOUT with fb_clk_i stopped");
    fb_stopped = 1'b1;
    wait_cycles(16);
    start_adaptation(32'h0);
    start = apb_end_cycle;
    wait_idle(3 * BLOCK);
    if (cycle - start > 2 * BLOCK + 256)
      error($sformatf("sequencer took %0d cycles to give up on a stopped feedback clock", cycle - start));
    expect_events(32'h1 << EV_FIFO_TIMEOUT, "feedback clock stopped");
    fb_stopped = 1'b0;
    wait_cycles(64);
    checked_adaptation(1, result, done);
  endtask

  // START around the end of BUSY
  localparam int ENDING_DONE         = 0;
  localparam int ENDING_STEP_CHANGED = 1;
  localparam int ENDING_FB_RESET     = 2;
  localparam int ENDING_SLIP         = 3;
  localparam int ENDING_FIFO_TIMEOUT = 4;
  localparam int ENDING_LAG_EDGE     = 5;

  localparam int TRIAL_COARSE = 0;
  localparam int TRIAL_PROBE  = 1;
  localparam int TRIAL_PLACE  = 2;

  localparam int BRACKET_EDGES = 24;
  localparam int BUSY_LAG_OFFSET = 380;

  longint busy_expected_count = 0;
  bit     busy_running = 1'b0;
  longint busy_bracket_cycles = 0;
  int     busy_peak = -1;
  longint busy_fraction = 0;

  function automatic string ending_name(int ending);
    case (ending)
      ENDING_DONE:         return "an adaptation";
      ENDING_STEP_CHANGED: return "a STEP_CHANGED abort";
      ENDING_FB_RESET:     return "an FB_RESET abort";
      ENDING_SLIP:         return "a SLIP abort";
      ENDING_FIFO_TIMEOUT: return "a FIFO_TIMEOUT abort";
      default:             return "a LAG_EDGE abort";
    endcase
  endfunction

  function automatic logic [31:0] ending_event(int ending);
    case (ending)
      ENDING_DONE:         return 32'h1 << EV_DONE;
      ENDING_STEP_CHANGED: return 32'h1 << EV_STEP_CHANGED;
      ENDING_FB_RESET:     return 32'h1 << EV_FB_RESET;
      ENDING_SLIP:         return 32'h1 << EV_SLIP;
      ENDING_FIFO_TIMEOUT: return 32'h1 << EV_FIFO_TIMEOUT;
      default:             return 32'h1 << EV_LAG_EDGE;
    endcase
  endfunction

  // the bench sets off these two itself, at a cycle of its choice
  function automatic bit ending_triggered(int ending);
    return ending == ENDING_FB_RESET || ending == ENDING_SLIP;
  endfunction

  // phase of the last busy cycle; the capture-start check may end FLUSH or CAPTURE
  function automatic bit last_phase_expected(int ending, int phase);
    case (ending)
      ENDING_DONE:         return phase == PHASE_UPDATE;
      ENDING_STEP_CHANGED: return phase == PHASE_FLUSH || phase == PHASE_CAPTURE;
      ENDING_FIFO_TIMEOUT: return phase == PHASE_FLUSH;
      ENDING_LAG_EDGE:     return phase == PHASE_ALIGN;
      default:             return phase == PHASE_CAPTURE;
    endcase
  endfunction

  function automatic string placement_name(int offset, string ending_text);
    if (offset == -1)
      return $sformatf("START in the last busy cycle of %s", ending_text);
    if (offset < 0)
      return $sformatf("START %0d cycles before the last busy cycle of %s", -offset - 1, ending_text);
    if (offset == 0)
      return $sformatf("START in the first idle cycle after %s", ending_text);
    return $sformatf("START %0d cycles after BUSY fell at the end of %s", offset, ending_text);
  endfunction

  // BLOCK_COUNT is read BRACKET_EDGES apb_clk edges before and after the access. The spacing is
  // 54 core_clk cycles and 6 ps, and a later edge never executes earlier, so when both reads give
  // their expected counts the access between them executed in its target cycle.
  // The start_busy tasks step through clock edges instead of using wait on apb_edges or cycle,
  // because such a wait made every run of the bench a third slower in Verilator.
  task automatic bracketed_access(input longint target, input longint start_edge, input bit write,
                                  input logic [15:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit placed);
    logic [31:0] count_first, count_last;
    bit          slave_error, completed;

    placed = 1'b1;
    while (apb_edges < start_edge - BRACKET_EDGES - 1)
      @(posedge apb_clk);
    apb_access(1'b0, REG_BLOCK_COUNT, 32'h0, count_first, slave_error, completed);
    if (!completed || slave_error || apb_start_edge != start_edge - BRACKET_EDGES
        || count_first != 32'(count_at(target - busy_bracket_cycles)))
      placed = 1'b0;

    while (apb_edges < start_edge - 1)
      @(posedge apb_clk);
    apb_access(write, address, data, read_data, slave_error, completed);
    if (!completed || slave_error || apb_start_edge != start_edge)
      placed = 1'b0;

    while (apb_edges < start_edge + BRACKET_EDGES - 1)
      @(posedge apb_clk);
    apb_access(1'b0, REG_BLOCK_COUNT, 32'h0, count_last, slave_error, completed);
    if (!completed || slave_error || apb_start_edge != start_edge + BRACKET_EDGES
        || count_last != 32'(count_at(target + busy_bracket_cycles)))
      placed = 1'b0;

    if (!placed)
      note($sformatf("access meant for cycle %0d (count %0d) not confirmed: BLOCK_COUNT %0d and %0d, expected %0d and %0d",
                     target, count_at(target), count_first, count_last, count_at(target - busy_bracket_cycles),
                     count_at(target + busy_bracket_cycles)));
  endtask

  // the edge must leave room for the first bracket read after an idle bus
  task automatic busy_edge(input longint target, output longint start_edge);
    find_edge(target, start_edge);
    if (start_edge >= 0 && start_edge - BRACKET_EDGES < apb_edges + 10)
      start_edge = -1;
  endtask

  // the clock generator keeps its edge times while the clock is stopped, so the clock is released
  // between a falling and a rising slot, or its phase would turn by half a period and move the
  // SLIP by a cycle (this run sets no frequency offset)
  task automatic resume_feedback();
    real position;
    if (!fb_stopped)
      return;
    position = ($realtime - fb_phase) / core_period;
    position -= $floor(position);
    #((position < 0.75 ? 0.75 - position : 1.75 - position) * core_period);
    fb_stopped = 1'b0;
  endtask

  // one to three eighths of a cycle after the core_clk edge, as far as possible from an fb_clk edge
  function automatic realtime trigger_delay();
    real     slot, distance, best_distance = -1.0;
    realtime best = core_period / 4.0;
    for (int eighth = 1; eighth <= 3; eighth++) begin
      slot = (core_rise_time + core_period * real'(eighth) / 8.0 - fb_phase) / (core_period / 2.0);
      distance = slot - $floor(slot);
      distance = (distance < 0.5) ? distance : 1.0 - distance;
      if (distance > best_distance) begin
        best_distance = distance;
        best = core_period * real'(eighth) / 8.0;
      end
    end
    return best;
  endfunction

  task automatic busy_trigger(input int ending, input longint at_cycle);
    while (cycle < at_cycle - 1 && !finished)
      @(negedge core_clk);
    @(posedge core_clk);
    #(trigger_delay());
    if (cycle != at_cycle)
      error($sformatf("%s meant for cycle %0d set off in cycle %0d", ending_name(ending), at_cycle, cycle));
    if (ending == ENDING_FB_RESET)
      fb_reset(FB_RESET_MIN);
    else
      fb_stopped = 1'b1;
  endtask

  task automatic find_capture(output longint start);
    longint limit = cycle + 3 * BLOCK;
    capture_start = -1;
    while (capture_start < 0 && cycle < limit && !finished)
      poll_status();
    start = capture_start;
    if (start < 0)
      error("capture of the adaptation not seen by the STATUS polls");
  endtask

  // one adaptation that ends in the given way, either polled to its end or with one timed access
  // at reference + offset, the offset taken from the candidates in their order
  task automatic busy_trial(input int ending, input int mode, input longint candidates [$],
                            output longint reference, output longint offset, output logic [31:0] status,
                            output bit placed, output bit ended, output longint low, output longint high);
    longint      boundary = -1;
    longint      first, start_edge, target, limit;
    logic [31:0] events, data;
    bit          exact;

    reference = -1;
    offset = 0;
    status = '0;
    placed = 1'b0;
    ended = 1'b0;
    low = 0;
    high = 0;
    start_edge = -1;

    // vehicle
    if (!busy_running) begin
      if (ending == ENDING_FIFO_TIMEOUT) begin
        fb_stopped = 1'b1;
        wait_cycles(16);
      end
      clear_events();
      reset_tracker();

      // the flush and restart end before the next boundary, so the START is written early in a block,
      // and a block is chosen in which a candidate has an apb_clk edge
      if (!ending_triggered(ending) && ending != ENDING_DONE && mode != TRIAL_COARSE) begin
        clear_calibration();
        calibrate(12);
        first = cycle - count_at(cycle) + ((count_at(cycle) <= 1500) ? BLOCK : 2 * BLOCK);
        boundary = -1;
        for (int block = 0; block < 4 && boundary < 0; block++)
          foreach (candidates[i]) begin
            busy_edge(first + block * BLOCK + candidates[i], start_edge);
            if (start_edge >= 0) begin
              boundary = first + block * BLOCK;
              break;
            end
          end
        if (boundary < 0)
          boundary = first;
        if (boundary - BLOCK > cycle)
          wait_cycles(boundary - BLOCK - cycle);
      end else if (!ending_triggered(ending) && ending != ENDING_DONE) begin
        wait_count(0, 1500);
      end
      write_reg(REG_CTRL, CTRL_START);
      if (!ending_triggered(ending) && ending != ENDING_DONE) begin
        if (count_at(apb_end_cycle) > 1600 || count_at(apb_start_cycle) > count_at(apb_end_cycle))
          error($sformatf("START for %s executed too late in its block (counts %0d to %0d)",
                          ending_name(ending), count_at(apb_start_cycle), count_at(apb_end_cycle)));
        boundary = apb_end_cycle - count_at(apb_end_cycle) + BLOCK;
      end
    end else begin
      reset_tracker();
    end
    busy_running = 1'b0;

    // reference
    case (ending)
      ENDING_DONE, ENDING_LAG_EDGE: begin
        find_capture(reference);
        if (boundary >= 0 && reference != boundary)
          note($sformatf("capture started in cycle %0d, not at the boundary in cycle %0d", reference, boundary));
      end
      ENDING_STEP_CHANGED, ENDING_FIFO_TIMEOUT:
        reference = boundary;
      default:
        find_capture(first);
    endcase

    if (mode == TRIAL_COARSE) begin
      if (ending_triggered(ending))
        reference = first + 300;
      low = NEVER;
      high = NEVER;
      limit = cycle + adaptation_bound();
      fork
        if (ending_triggered(ending))
          busy_trigger(ending, reference);
        while (high == NEVER && !finished) begin
          poll_status();
          exact = latency_low[apb_position] >= 0 && latency_low[apb_position] == latency_high[apb_position];
          if (seen_phase != PHASE_IDLE)
            low = exact ? exec_estimate() - 2 : apb_start_cycle;
          else
            high = exact ? exec_estimate() + 2 : apb_end_cycle;
          if (cycle > limit) begin
            error($sformatf("%s did not end within %0d cycles", ending_name(ending), adaptation_bound()));
            break;
          end
        end
      join
      if (low == NEVER || high == NEVER) begin
        error($sformatf("polls did not see BUSY fall at the end of %s", ending_name(ending)));
        low = reference;
        high = reference;
      end
      low -= reference;
      high -= reference;
    end else begin
      // timed access
      if (ending_triggered(ending)) begin
        calibrate_before(cycle);
        for (longint at_cycle = cycle + 150; at_cycle < cycle + 600 && start_edge < 0; at_cycle++) begin
          busy_edge(at_cycle + candidates[0], start_edge);
          if (start_edge >= 0) begin
            reference = at_cycle;
            offset = candidates[0];
          end
        end
      end else begin
        calibrate_before(reference + candidates[0]);
        start_edge = -1;
        foreach (candidates[i])
          if (start_edge < 0) begin
            busy_edge(reference + candidates[i], start_edge);
            offset = candidates[i];
          end
      end
      target = reference + offset;
      if (start_edge >= 0)
        fork
          if (ending_triggered(ending))
            busy_trigger(ending, reference);
          bracketed_access(target, start_edge, mode == TRIAL_PLACE, mode == TRIAL_PLACE ? REG_CTRL : REG_STATUS,
                           CTRL_START, status, placed);
        join
      if (mode == TRIAL_PLACE)
        read_reg(REG_STATUS, status);
    end

    // vehicle outcome
    // a placed START follows the end of the vehicle, and the feedback clock returns at once, so
    // that an adaptation started by it can run to DONE
    if (mode == TRIAL_PLACE && placed) begin
      resume_feedback();
    end else begin
      wait_idle(adaptation_bound());
      resume_feedback();
    end
    if (mode == TRIAL_PLACE && !placed) begin
      note($sformatf("no START placed in %s, candidates from %0d cycles after the reference", ending_name(ending), candidates[0]));
      wait_settled(adaptation_bound());
      clear_events();
      read_reg(REG_ADAPT_COUNT, data);
      busy_expected_count = longint'(data);
      return;
    end
    read_events(events);
    if (events != 0)
      write_reg(REG_EVENTS, events);
    ended = events == ending_event(ending);
    if (!ended)
      error($sformatf("%s ended with EVENTS%s, expected%s", ending_name(ending), event_names(events),
                      event_names(ending_event(ending))));
    if (ending == ENDING_SLIP) begin
      read_reg(REG_FIFO_STATUS, data);
      if (!data[1])
        error($sformatf("SLIP with fb_clk_i stopped left FIFO_STATUS %08h, expected UNDERFLOW", data));
      write_reg(REG_FIFO_STATUS, 32'h3);
    end
    if (ending == ENDING_DONE)
      busy_expected_count++;
    read_reg(REG_ADAPT_COUNT, data);
    if (longint'(data) != busy_expected_count) begin
      error($sformatf("ADAPT_COUNT reads %0d after %s, expected %0d", data, ending_name(ending), busy_expected_count));
      busy_expected_count = longint'(data);
    end
    if (mode == TRIAL_PROBE && !placed)
      note($sformatf("no STATUS probe placed in %s, candidates from %0d cycles after the reference", ending_name(ending), candidates[0]));
  endtask

  // last busy cycle, then the START placements
  task automatic run_busy_ending(input int ending, input int places [$]);
    longint      candidates [$];
    longint      reference, offset, low, high, coarse_low, coarse_high, middle, target, count_after;
    logic [31:0] status, events, data, low_status, high_status;
    bit          placed, ended, low_seen, high_seen, started;
    bit          covered [$];
    int          remaining;

    // settle an adaptation left running, where the next one must start afresh
    if (busy_running && !ending_triggered(ending)) begin
      busy_running = 1'b0;
      wait_settled(adaptation_bound());
      expect_events(32'h1 << EV_DONE, "adaptation started by the last placement");
      busy_expected_count++;
      expect_reg(REG_ADAPT_COUNT, 32'(busy_expected_count), "adaptation started by the last placement");
    end

    step($sformatf("end of %s", ending_name(ending)), 4.0e6);
    busy_trial(ending, TRIAL_COARSE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
    low = coarse_low;
    high = coarse_high;
    note($sformatf("polls put the end of %s after %0d and by %0d cycles from its reference", ending_name(ending), low, high));
    if (ending == ENDING_DONE) begin
      read_reg(REG_ALIGN_A, data);
      busy_peak = int'(($signed(data) + 512) >>> 10);
      busy_fraction = longint'($signed(data)) - 1024 * longint'(busy_peak);
      note($sformatf("ALIGN_A %0d, peak at lag %0d with fraction %0d", $signed(data), busy_peak, busy_fraction));
    end

    // bisection with timed STATUS reads, until both sides of the edge are seen
    low_seen = 1'b0;
    high_seen = 1'b0;
    for (int trial = 0; trial < 14 && !(high - low == 1 && low_seen && high_seen) && !finished; trial++) begin
      candidates.delete();
      if (high - low > 1) begin
        middle = low + (high - low) / 2;
        for (longint distance = 0; distance < high - low; distance++) begin
          if (middle + distance > low && middle + distance < high)
            candidates.push_back(middle + distance);
          if (distance > 0 && middle - distance > low && middle - distance < high)
            candidates.push_back(middle - distance);
        end
      end else begin
        if (!low_seen)
          candidates.push_back(low);
        if (!high_seen)
          candidates.push_back(high);
      end
      busy_trial(ending, TRIAL_PROBE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
      if (!placed || !ended)
        continue;
      if (status_phase(status) != PHASE_IDLE) begin
        if (offset >= high) begin
          high = offset + 16;
          high_seen = 1'b0;
        end
        low = offset;
        low_seen = 1'b1;
        low_status = status;
      end else begin
        if (offset <= low) begin
          low = offset - 16;
          low_seen = 1'b0;
        end
        high = offset;
        high_seen = 1'b1;
        high_status = status;
      end
    end
    if (!(high - low == 1 && low_seen && high_seen)) begin
      error($sformatf("last busy cycle of %s not located: between %0d and %0d cycles from the reference", ending_name(ending), low, high));
      return;
    end
    note($sformatf("last busy cycle of %s is %0d cycles from its reference, STATUS %08h (%s) there and %08h after it",
                   ending_name(ending), low, low_status, phase_name(status_phase(low_status)), high_status));
    if (!last_phase_expected(ending, status_phase(low_status)))
      error($sformatf("last busy cycle of %s shows %s", ending_name(ending), phase_name(status_phase(low_status))));

    // placements, in cycles from the first idle cycle
    foreach (places[i])
      covered.push_back(1'b0);
    remaining = places.size();
    for (int trial = 0; trial < places.size() + 8 && remaining > 0 && !finished; trial++) begin
      step($sformatf("START near the end of %s, trial %0d", ending_name(ending), trial), 4.0e6);
      candidates.delete();
      foreach (places[i])
        if (!covered[i])
          candidates.push_back(high + places[i]);
      busy_trial(ending, TRIAL_PLACE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
      target = reference + offset;
      offset -= high;
      started = status_phase(status) != PHASE_IDLE;
      if (!placed)
        continue;
      foreach (places[i])
        if (places[i] == offset && !covered[i]) begin
          covered[i] = 1'b1;
          remaining--;
        end
      note($sformatf("%s: cycle %0d (count %0d), STATUS %08h after it",
                     placement_name(int'(offset), ending_name(ending)), target, count_at(target), status));

      if (offset >= 0) begin
        if (!started)
          error($sformatf("%s (cycle %0d) started nothing: STATUS reads %08h (%s) after it, expected LATCH or FLUSH",
                          placement_name(int'(offset), ending_name(ending)), target, status, phase_name(status_phase(status))));
        busy_running = started;
      end else begin
        wait_settled(adaptation_bound());
        read_events(events);
        if (events != 0)
          write_reg(REG_EVENTS, events);
        read_reg(REG_ADAPT_COUNT, data);
        count_after = longint'(data);
        if (started || events[5:0] != 0 || count_after != busy_expected_count)
          error($sformatf("%s (cycle %0d) started an adaptation: STATUS %08h (%s) just after it, then EVENTS%s and ADAPT_COUNT %0d, expected IDLE, no event and ADAPT_COUNT %0d",
                          placement_name(int'(offset), ending_name(ending)), target, status, phase_name(status_phase(status)),
                          event_names(events), count_after, busy_expected_count));
        busy_expected_count = count_after;
      end
    end
    foreach (places[i])
      if (!covered[i])
        error($sformatf("no %s was placed", placement_name(places[i], ending_name(ending))));
  endtask

  // needs the state of a core reset: LOADED low, ADAPT_COUNT 0, EVENTS clear and the sequencer idle
  task automatic start_busy_placements();
    cplx_t       gain;
    int          lag_offset, fraction;
    real         phase;
    int          endings [6] = '{ENDING_STEP_CHANGED, ENDING_DONE, ENDING_FB_RESET, ENDING_SLIP,
                                 ENDING_FIFO_TIMEOUT, ENDING_LAG_EDGE};
    int          places [$];

    busy_expected_count = 0;
    busy_running = 1'b0;
    busy_peak = -1;
    busy_fraction = 0;
    busy_bracket_cycles = longint'($floor(real'(BRACKET_EDGES) * apb_period / core_period + 0.5));

    // white traffic keeps one sharp peak in windows of 16 samples, and MU_SHIFT 31 leaves every
    // weight unchanged, so the identity stays the active set
    traffic = TRAFFIC_UNIFORM;
    valid_percent = 100;
    configure(16, BUSY_LAG_OFFSET, 31);

    foreach (endings[i]) begin
      places.delete();
      case (endings[i])
        ENDING_DONE: begin
          // the amplifier fraction cancels the phase of fb_clk_i after dac_clk_o, so that the
          // correlation peak falls on one lag and no noise lag comes close to it
          phase = (fb_phase - core_period / 2.0) / core_period;
          fraction = int'($floor(1024.0 * (phase - $floor(phase)) + 0.5)) % 1024;
          closed_loop(3, 0.95, 0.1, -0.25, 0.05, 384, fraction, 1.0, gain);
          for (int offset = -4; offset <= 2; offset++)
            places.push_back(offset);
        end
        ENDING_LAG_EDGE: begin
          // the runner-up lag lies beyond the window edge that holds the peak
          lag_offset = (busy_fraction >= 0) ? busy_peak - 31 : busy_peak;
          if (busy_peak < 0 || lag_offset < 0 || lag_offset > 400)
            error($sformatf("peak at lag %0d cannot be put on a window edge", busy_peak));
          configure(16, lag_offset, 31);
          places.push_back(-1);
        end
        default:
          places.push_back(-1);
      endcase
      run_busy_ending(endings[i], places);
    end
    configure(16, BUSY_LAG_OFFSET, 31);

    step("after the placements");
    if (busy_running) begin
      busy_running = 1'b0;
      wait_settled(adaptation_bound());
      busy_expected_count++;
    end
    wait_settled(4096);
    expect_reg(REG_STATUS, 32'h0, "idle after the placements", 32'h0000_000f);
    expect_events(32'h0, "after the placements");
    expect_reg(REG_ADAPT_COUNT, 32'(busy_expected_count), "adaptations counted");
    check_step_words(3, identity_set(), "step 3 after updates at MU_SHIFT 31");
  endtask

  task automatic run_start_busy();
    run_limit = 8.0e6;
    start_bench();
    start_busy_placements();
  endtask

  // feedback reset held across START and released around the start of FLUSH
  localparam int RELEASE_LATEST = 12;
  localparam int RELEASE_DONE_KEPT = 3;
  localparam int RELEASE_TRIALS = 8;
  localparam int RELEASE_OFFSETS = 48;

  localparam int OUTCOME_NONE  = 0;
  localparam int OUTCOME_RESET = 1;
  localparam int OUTCOME_AT    = 2;
  localparam int OUTCOME_NEXT  = 3;

  longint release_adaptations = 0;

  task automatic release_feedback(input longint at_cycle);
    while (cycle < at_cycle - 1 && !finished)
      @(negedge core_clk);
    @(posedge core_clk);
    #(core_period / 2.0);
    if (cycle != at_cycle)
      error($sformatf("feedback reset release meant for cycle %0d came in cycle %0d", at_cycle, cycle));
    fb_rst_n = 1'b1;
  endtask

  // one START, with the feedback reset released a given number of cycles after it and the boundary
  // at the first candidate offset that an apb_clk edge can reach
  task automatic release_trial(input int release_offset, input int candidates [$], output int offset,
                               output int outcome, output bit placed);
    longint      boundary, start_edge, target, capture;
    logic [31:0] events, data;
    int          ended;
    longint      delay_a, delay_b;
    bit          on_edge, ok;

    offset = -1;
    outcome = OUTCOME_NONE;
    placed = 1'b0;
    start_edge = -1;

    // a boundary that one of the offsets puts after a cycle with an apb_clk edge
    for (int attempt = 0; attempt < 4 && start_edge < 0 && !finished; attempt++) begin
      boundary = cycle - count_at(cycle) + BOUNDARY;
      while (boundary - RELEASE_OFFSETS - cycle < 900)
        boundary += BLOCK;
      calibrate_before(boundary - RELEASE_OFFSETS);
      foreach (candidates[i])
        if (start_edge < 0) begin
          busy_edge(boundary - candidates[i], start_edge);
          offset = candidates[i];
        end
    end
    if (start_edge < 0) begin
      note($sformatf("no apb_clk edge for a START at any of %0d boundary offsets", candidates.size()));
      return;
    end
    target = boundary - offset;

    clear_events();
    reset_tracker();
    ended = adaptations.size();
    fb_rst_n = 1'b0;
    fork
      bracketed_access(target, start_edge, 1'b1, REG_CTRL, CTRL_START, data, placed);
      release_feedback(target + release_offset);
    join
    wait_idle(adaptation_bound());
    read_events(events);
    if (events != 0)
      write_reg(REG_EVENTS, events);
    if (!placed) begin
      note($sformatf("START meant for cycle %0d not confirmed, outcome EVENTS%s left unjudged", target, event_names(events)));
      read_reg(REG_ADAPT_COUNT, data);
      release_adaptations = longint'(data);
      return;
    end

    if (events[5:0] == (6'h1 << EV_FB_RESET)) begin
      outcome = OUTCOME_RESET;
      note($sformatf("release %0d cycles after START (cycle %0d): FB_RESET", release_offset, target));
    end else if (events[5:0] == 6'h1) begin
      release_adaptations++;
      capture = (adaptations.size() > ended) ? adaptations[$].capture_start : -1;
      if (capture == boundary + 1)
        outcome = OUTCOME_AT;
      else if (capture == boundary + 1 + BLOCK)
        outcome = OUTCOME_NEXT;
      else
        error($sformatf("capture after a START in cycle %0d started in cycle %0d, expected %0d or %0d, after the boundary %0d cycles on or the next",
                        target, capture, boundary + 1, boundary + 1 + BLOCK, offset));
      note($sformatf("release %0d cycles after START (cycle %0d), boundary %0d cycles after it: DONE, capture from cycle %0d",
                     release_offset, target, offset, capture));
      if (outcome != OUTCOME_NONE) begin
        check_alignment(capture, 1'b0, delay_a, delay_b, on_edge, ok);
        if (ok && on_edge)
          error("reference puts the peak on the window edge, but the adaptation ended with DONE");
      end
    end else begin
      error($sformatf("START in cycle %0d with the feedback reset released %0d cycles later ended with EVENTS%s, expected DONE or FB_RESET",
                      target, release_offset, event_names(events)));
    end
    expect_reg(REG_ADAPT_COUNT, 32'(release_adaptations), "adaptations counted in the release sweep");
  endtask

  // boundary offsets still wanted for one release: the last that misses the restart, the first
  // that catches it and the one after
  function automatic void offsets_wanted(input int guess, input int missed, input int caught, input bit covered [RELEASE_OFFSETS],
                                         output int wanted [$]);
    wanted.delete();
    if (missed < 0 && caught < 0) begin
      wanted = '{guess, guess + 1, guess - 1, guess + 2, guess - 2};
    end else if (caught < 0) begin
      for (int offset = missed + 1; offset <= missed + 4; offset++)
        wanted.push_back(offset);
    end else if (missed < 0) begin
      for (int offset = caught - 1; offset >= caught - 4; offset--)
        wanted.push_back(offset);
    end else if (caught - missed > 1) begin
      for (int offset = missed + 1; offset < caught; offset++)
        wanted.push_back(offset);
    end else if (!covered[caught + 1]) begin
      wanted.push_back(caught + 1);
    end
    wanted = wanted.find(offset) with (offset >= 1 && offset < RELEASE_OFFSETS);
  endfunction

  task automatic release_sweep();
    cplx_t       gain;
    real         phase;
    int          fraction, release_offset, last_done, offset, outcome, guess, missed, caught, trials;
    int          wanted [$];
    bit          placed;
    bit          covered [RELEASE_OFFSETS];
    logic [31:0] data;

    // the amplifier fraction cancels the phase of fb_clk_i after dac_clk_o, for one sharp peak
    start_tones();
    phase = (fb_phase - core_period / 2.0) / core_period;
    fraction = int'($floor(1024.0 * (phase - $floor(phase)) + 0.5)) % 1024;
    closed_loop(3, 0.95, 0.1, -0.25, 0.05, 25, fraction, 1.0, gain);
    configure(16, 20, 31);
    busy_bracket_cycles = longint'($floor(real'(BRACKET_EDGES) * apb_period / core_period + 0.5));
    clear_events();
    read_reg(REG_ADAPT_COUNT, data);
    release_adaptations = longint'(data);

    // late releases end in FLUSH at once, so the sweep comes down from them
    step("feedback reset released after START, from late to early");
    last_done = -1;
    guess = RELEASE_LATEST + 11;
    trials = 0;
    for (release_offset = RELEASE_LATEST; release_offset > 0 && last_done < 0 && trials < 2 * RELEASE_LATEST && !finished;
         trials++) begin
      wanted = '{guess, guess + 1, guess - 1, guess + 2};
      release_trial(release_offset, wanted, offset, outcome, placed);
      if (!placed || outcome == OUTCOME_NONE)
        continue;
      if (outcome == OUTCOME_RESET) begin
        release_offset--;
        guess--;
      end else begin
        if (release_offset == RELEASE_LATEST)
          error($sformatf("release %0d cycles after START ended with DONE, so FLUSH saw none of the sweep's releases", release_offset));
        last_done = release_offset;
      end
    end
    if (last_done < 0) begin
      error("no release after START ended with DONE");
      return;
    end
    note($sformatf("the latest release that FLUSH does not see is %0d cycles after START", last_done));

    // boundary offsets around the restart for the last releases that end DONE
    guess = offset;
    for (release_offset = last_done; release_offset > last_done - RELEASE_DONE_KEPT && release_offset > 0 && !finished;
         release_offset--) begin
      step($sformatf("feedback reset released %0d cycles after START", release_offset));
      missed = -1;
      caught = -1;
      foreach (covered[i])
        covered[i] = 1'b0;
      if (release_offset == last_done) begin
        covered[offset] = 1'b1;
        if (outcome == OUTCOME_AT)
          caught = offset;
        else
          missed = offset;
      end
      for (trials = 0; trials < RELEASE_TRIALS && !finished; trials++) begin
        offsets_wanted(guess, missed, caught, covered, wanted);
        if (wanted.size() == 0)
          break;
        release_trial(release_offset, wanted, offset, outcome, placed);
        if (!placed || outcome == OUTCOME_NONE)
          continue;
        covered[offset] = 1'b1;
        if (outcome == OUTCOME_RESET) begin
          error($sformatf("release %0d cycles after START ended with FB_RESET, but the one %0d cycles after it did not",
                          release_offset, last_done));
          break;
        end
        if (outcome == OUTCOME_AT && (caught < 0 || offset < caught))
          caught = offset;
        if (outcome == OUTCOME_NEXT && offset > missed)
          missed = offset;
        if (caught >= 0 && missed >= caught) begin
          error($sformatf("release %0d cycles after START: a boundary %0d cycles after START missed the restart, one %0d cycles after it did not",
                          release_offset, missed, caught));
          break;
        end
      end
      offsets_wanted(guess, missed, caught, covered, wanted);
      if (wanted.size() != 0)
        error($sformatf("release %0d cycles after START: boundary offsets around the restart not all placed (missed %0d, caught %0d)",
                        release_offset, missed, caught));
      else
        note($sformatf("release %0d cycles after START: the first boundary that the restart reaches is %0d cycles after START",
                       release_offset, caught));
      guess = caught;
    end

    step("after the release sweep");
    expect_reg(REG_STATUS, 32'h0, "idle after the release sweep", 32'h0000_000f);
    expect_events(32'h0, "after the release sweep");
    check_step_words(3, identity_set(), "step 3 after updates at MU_SHIFT 31");
  endtask

  task automatic run_fb_release();
    run_limit = 6.0e6;
    start_bench();
    release_sweep();
  endtask

  // A bias of one code b in basis term k >= 1 at every sample of the LMS pass, which the identity
  // set keeps out of the postdistorter sum, moves accumulator k by S conj(b), where S is the sum
  // of the errors that the accumulators take. The least change of update word k over b = +1, -1,
  // +j and -j is the number of codes by which the update shows such a bias. Every word from 2 on
  // must show it. Word 1 is printed only: the linear terms carry most of the error's correlation,
  // and at MU_SHIFT 0 their updates can saturate, which hides the bias in that part.
  task automatic bias_resolution_work(input int adaptation, input term_set_t result);
    term_set_t acc, moved_acc, moved, direct;
    cplx_t     sum, shift;
    longint    change, least;
    string     text = "";

    for (int k = 1; k < num_terms; k++)
      if (checked_latched[k].re != 0 || checked_latched[k].im != 0) begin
        error($sformatf("adaptation %0d latched%s, not the identity that the bias measure needs",
                        adaptation, set_text(checked_latched, num_terms)));
        return;
      end
    lms_error_sum(u_block, y_block, checked_delay_a, checked_delay_b, set_n_corr, set_lag_offset,
                  checked_latched, checked_gain, num_terms, acc, sum);
    direct = ref_update(checked_latched, acc, set_mu_shift, num_terms);
    if (!same_set(direct, result, num_terms)) begin
      error($sformatf("adaptation %0d: the reference pass gives%s against%s", adaptation,
                      set_text(direct, num_terms), set_text(result, num_terms)));
      return;
    end
    for (int k = 1; k < num_terms; k++) begin
      least = -1;
      for (int b = 0; b < 4; b++) begin
        case (b)
          0:       shift = cplx(sum.re, sum.im);
          1:       shift = cplx(-sum.re, -sum.im);
          2:       shift = cplx(sum.im, -sum.re);
          default: shift = cplx(-sum.im, sum.re);
        endcase
        moved_acc = acc;
        moved_acc[k].re += shift.re;
        moved_acc[k].im += shift.im;
        moved = ref_update(checked_latched, moved_acc, set_mu_shift, num_terms);
        change = (moved[k].re > result[k].re) ? moved[k].re - result[k].re : result[k].re - moved[k].re;
        if (moved[k].im - result[k].im > change)
          change = moved[k].im - result[k].im;
        if (result[k].im - moved[k].im > change)
          change = result[k].im - moved[k].im;
        if (least < 0 || change < least)
          least = change;
      end
      text = {text, $sformatf(" %0d", least)};
      if (least == 0 && k >= 2)
        error($sformatf("adaptation %0d: update word %0d%s shows no bias of one code in its term",
                        adaptation, k, set_text(result, num_terms)));
    end
    note($sformatf("adaptation %0d: error sum (%0d, %0d), %0d per step of the update; codes by which update words 1 to %0d show a bias of one code:%s",
                   adaptation, sum.re, sum.im, longint'(1) <<< (12 + set_mu_shift), num_terms - 1, text));
  endtask

  // single adaptations at MU_SHIFT 0, the finest step of the update, each from the identity of
  // its own power step, checked word by word against the reference
  task automatic run_lms_resolution();
    localparam int ADAPTATIONS = 3;
    int        delays [ADAPTATIONS] = '{2, 6, 10};
    int        fractions [ADAPTATIONS] = '{300, 700, 100};
    real       scales [ADAPTATIONS] = '{0.8, 0.85, 0.9};
    cplx_t     gain;
    term_set_t result;
    bit        done;

    run_limit = 3.0e6;
    start_bench();
    start_tones();
    for (int i = 0; i < ADAPTATIONS; i++) begin
      step($sformatf("adaptation %0d at MU_SHIFT 0 from the identity", i + 1));
      closed_loop(4 + i, 0.85, 0.15, -0.25, 0.08, delays[i], fractions[i], scales[i], gain);
      configure(32, 0, 0);
      checked_adaptation(4 + i, result, done);
      if (!done)
        error($sformatf("adaptation %0d at MU_SHIFT 0 was not checked against the reference", i + 1));
      else
        bias_resolution_work(i + 1, result);
    end
  endtask

  int          closed_loop_power_step = '0;
  real         closed_loop_linear_re;
  real         closed_loop_linear_im;
  real         closed_loop_cubic_re;
  real         closed_loop_cubic_im;
  int          closed_loop_delay = '0;
  int          closed_loop_fraction = '0;
  real         closed_loop_gain_scale;
  cplx_t       closed_loop_gain;
  event        closed_loop_start;
  event        closed_loop_end;

  initial forever begin
    @(closed_loop_start);
    closed_loop_work(closed_loop_power_step, closed_loop_linear_re, closed_loop_linear_im, closed_loop_cubic_re, closed_loop_cubic_im, closed_loop_delay, closed_loop_fraction, closed_loop_gain_scale, closed_loop_gain);
    -> closed_loop_end;
  end

  task automatic closed_loop(input int power_step, input real linear_re, input real linear_im, input real cubic_re, input real cubic_im, input int delay, input int fraction, input real gain_scale, output cplx_t gain);
    closed_loop_power_step = power_step;
    closed_loop_linear_re = linear_re;
    closed_loop_linear_im = linear_im;
    closed_loop_cubic_re = cubic_re;
    closed_loop_cubic_im = cubic_im;
    closed_loop_delay = delay;
    closed_loop_fraction = fraction;
    closed_loop_gain_scale = gain_scale;
    -> closed_loop_start;
    @(closed_loop_end);
    gain = closed_loop_gain;
  endtask

  int          checked_adaptation_power_step = '0;
  term_set_t   checked_adaptation_result;
  bit          checked_adaptation_done = '0;
  event        checked_adaptation_start;
  event        checked_adaptation_end;

  initial forever begin
    @(checked_adaptation_start);
    checked_adaptation_work(checked_adaptation_power_step, checked_adaptation_result, checked_adaptation_done);
    -> checked_adaptation_end;
  end

  task automatic checked_adaptation(input int power_step, output term_set_t result, output bit done);
    checked_adaptation_power_step = power_step;
    -> checked_adaptation_start;
    @(checked_adaptation_end);
    result = checked_adaptation_result;
    done = checked_adaptation_done;
  endtask

  longint      check_update_of_step_capture = '0;
  int          check_update_of_step_power_step = '0;
  term_set_t   check_update_of_step_latched;
  cplx_t       check_update_of_step_gain;
  bit          check_update_of_step_swaps = '0;
  event        check_update_of_step_start;
  event        check_update_of_step_end;

  initial forever begin
    @(check_update_of_step_start);
    check_update_of_step_work(check_update_of_step_capture, check_update_of_step_power_step, check_update_of_step_latched, check_update_of_step_gain, check_update_of_step_swaps);
    -> check_update_of_step_end;
  end

  task automatic check_update_of_step(input longint capture, input int power_step, input term_set_t latched, input cplx_t gain, input bit swaps);
    check_update_of_step_capture = capture;
    check_update_of_step_power_step = power_step;
    check_update_of_step_latched = latched;
    check_update_of_step_gain = gain;
    check_update_of_step_swaps = swaps;
    -> check_update_of_step_start;
    @(check_update_of_step_end);
  endtask
