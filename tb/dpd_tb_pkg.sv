package dpd_tb_pkg;

  import dpd_ref_pkg::*;

  // register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_EVENTS      = 16'h000C;
  localparam logic [15:0] REG_POWER_STEP  = 16'h0010;
  localparam logic [15:0] REG_N_CORR      = 16'h0014;
  localparam logic [15:0] REG_LAG_OFFSET  = 16'h0018;
  localparam logic [15:0] REG_MU_SHIFT    = 16'h001C;
  localparam logic [15:0] REG_ALIGN_A     = 16'h0020;
  localparam logic [15:0] REG_ALIGN_B     = 16'h0024;
  localparam logic [15:0] REG_BLOCK_COUNT = 16'h0028;
  localparam logic [15:0] REG_FIFO_STATUS = 16'h002C;
  localparam logic [15:0] REG_ADAPT_COUNT = 16'h0030;
  localparam logic [15:0] REG_ACTIVE_W    = 16'h0040;
  localparam logic [15:0] REG_WEIGHT_RAM  = 16'h1000;
  localparam logic [15:0] REG_U_BANK      = 16'h2000;
  localparam logic [15:0] REG_Y_BANK      = 16'h4000;

  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_LOOP   = 32'h2;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h4;

  // sequencer phases
  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_LATCH   = 1;
  localparam int PHASE_FLUSH   = 2;
  localparam int PHASE_CAPTURE = 3;
  localparam int PHASE_ALIGN   = 4;
  localparam int PHASE_LMS     = 5;
  localparam int PHASE_UPDATE  = 6;

  // event bits
  localparam int EV_DONE         = 0;
  localparam int EV_SLIP         = 1;
  localparam int EV_FB_RESET     = 2;
  localparam int EV_FIFO_TIMEOUT = 3;
  localparam int EV_STEP_CHANGED = 4;
  localparam int EV_LAG_EDGE     = 5;

  localparam int BLOCK = 2048;
  localparam int BOUNDARY = BLOCK - 1;
  localparam logic [31:0] ID_UPPER = 32'h44504400;

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_IDLE:    return "IDLE";
      PHASE_LATCH:   return "LATCH";
      PHASE_FLUSH:   return "FLUSH";
      PHASE_CAPTURE: return "CAPTURE";
      PHASE_ALIGN:   return "ALIGN";
      PHASE_LMS:     return "LMS";
      PHASE_UPDATE:  return "UPDATE";
      default:       return "UNDEFINED";
    endcase
  endfunction

  function automatic string event_names(logic [31:0] events);
    string text = "";
    if (events[EV_DONE])         text = {text, " DONE"};
    if (events[EV_SLIP])         text = {text, " SLIP"};
    if (events[EV_FB_RESET])     text = {text, " FB_RESET"};
    if (events[EV_FIFO_TIMEOUT]) text = {text, " FIFO_TIMEOUT"};
    if (events[EV_STEP_CHANGED]) text = {text, " STEP_CHANGED"};
    if (events[EV_LAG_EDGE])     text = {text, " LAG_EDGE"};
    if (events[31:6] != 0)       text = {text, " UNLISTED"};
    return (text == "") ? " none" : text;
  endfunction

  // status fields
  function automatic int status_phase(logic [31:0] status);
    return int'(status[3:1]);
  endfunction

  function automatic int status_step(logic [31:0] status);
    return int'(status[8:4]);
  endfunction

  // packing
  function automatic cplx_t sample_value(logic [23:0] word);
    cplx_t value;
    value.re = longint'($signed(word[23:12]));
    value.im = longint'($signed(word[11:0]));
    return value;
  endfunction

  function automatic logic [23:0] sample_word(cplx_t value);
    return {value.re[11:0], value.im[11:0]};
  endfunction

  function automatic cplx_t dac_value(logic [27:0] word);
    cplx_t value;
    value.re = longint'($signed(word[27:14]));
    value.im = longint'($signed(word[13:0]));
    return value;
  endfunction

  function automatic logic [27:0] dac_word(cplx_t value);
    return {value.re[13:0], value.im[13:0]};
  endfunction

  function automatic cplx_t weight_value(logic [31:0] word);
    cplx_t value;
    value.re = longint'($signed(word[31:16]));
    value.im = longint'($signed(word[15:0]));
    return value;
  endfunction

  function automatic logic [31:0] weight_word(cplx_t value);
    return {value.re[15:0], value.im[15:0]};
  endfunction

  function automatic cplx_t cplx(longint re, longint im);
    cplx_t value;
    value.re = re;
    value.im = im;
    return value;
  endfunction

  function automatic term_set_t identity_set();
    term_set_t set;
    for (int k = 0; k < 6; k++)
      set[k] = cplx(0, 0);
    set[0] = cplx(16384, 0);
    return set;
  endfunction

  function automatic bit same_set(term_set_t a, term_set_t b, int num_terms);
    for (int k = 0; k < num_terms; k++)
      if (a[k].re != b[k].re || a[k].im != b[k].im)
        return 0;
    return 1;
  endfunction

  function automatic string set_text(term_set_t set, int num_terms);
    string text = "";
    for (int k = 0; k < num_terms; k++)
      text = {text, $sformatf(" w%0d=%08h", k, weight_word(set[k]))};
    return text;
  endfunction

  // wrappers kept as functions, because each inlined copy costs minutes of compile time
  function automatic logic [27:0] expected_dac(cplx_t x, cplx_t x_prev, term_set_t set, int num_terms);
    /*verilator no_inline_task*/
    term_set_t phi;
    phi = ref_terms(x, x_prev, ref_mag(x_prev));
    return dac_word(ref_combine(phi, set, num_terms));
  endfunction

  task automatic align_reference(input block_t u, input block_t y, input int n_corr, input int lag_offset,
                                 output longint delay_a, output longint delay_b, output bit on_edge);
    /*verilator no_inline_task*/
    ref_align(u, y, n_corr, lag_offset, delay_a, delay_b, on_edge);
  endtask

  task automatic lms_reference(input block_t u, input block_t y, input longint delay_a, input longint delay_b,
                               input int n_corr, input int lag_offset, input int mu_shift, input term_set_t w,
                               input cplx_t gain, input int num_terms, output term_set_t w_new);
    /*verilator no_inline_task*/
    ref_lms(u, y, delay_a, delay_b, n_corr, lag_offset, mu_shift, w, gain, num_terms, w_new);
  endtask

  // accumulators of the LMS pass and the sum of the errors that they accumulate (samples 2 on)
  task automatic lms_error_sum(input block_t u, input block_t y, input longint delay_a, input longint delay_b,
                               input int n_corr, input int lag_offset, input term_set_t w, input cplx_t gain,
                               input int num_terms, output term_set_t acc, output cplx_t error_sum);
    /*verilator no_inline_task*/
    lms_trace_t trace;
    ref_lms_pass(u, y, delay_a, delay_b, n_corr, lag_offset, w, gain, num_terms, acc, trace);
    error_sum = '{0, 0};
    for (int n = 2; n <= ref_lms_last(lag_offset); n++) begin
      error_sum.re += trace[n].e.re;
      error_sum.im += trace[n].e.im;
    end
  endtask

  // parabolic fraction from A and B, as the specification forms it
  function automatic longint fit_fraction(longint a, longint b);
    longint mu;
    if (b == 0)
      return 0;
    mu = ref_sgn(a) * ref_sgn(b) * ((512 * (a < 0 ? -a : a)) / (b < 0 ? -b : b));
    return (mu > 511) ? 511 : ((mu < -512) ? -512 : mu);
  endfunction

  // a window off the edge whose fraction changes with the lowest bit of |A|
  task automatic fine_fraction(input block_t u, input block_t y, input int first, input int n_corr,
                               input int lag_offset, output bit fine, output longint a, output longint b);
    /*verilator no_inline_task*/
    lag_set_t cs_re, cs_im, power;
    longint   a_even;
    int       best = 0;

    ref_correlate(u, y, first, n_corr, lag_offset, cs_re, cs_im, power);
    for (int i = 1; i < REF_LAGS; i++)
      if (power[i] > power[best])
        best = i;
    fine = 1'b0;
    a = 0;
    b = 0;
    if (best == 0 || best == REF_LAGS - 1)
      return;
    a = power[best - 1] - power[best + 1];
    b = power[best - 1] + power[best + 1] - 2 * power[best];
    a_even = ref_sgn(a) * ((a < 0 ? -a : a) & ~longint'(1));
    fine = fit_fraction(a, b) != fit_fraction(a_even, b);
  endtask

  function automatic longint wrap_count(longint value);
    longint count = value % BLOCK;
    return (count < 0) ? count + BLOCK : count;
  endfunction

endpackage
