module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [23:0] modem_data_i;
  logic        modem_valid_i;
  logic [27:0] dac_data_o;
  logic        dac_clk_o;
  logic        fb_clk_i = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic [23:0] fb_data_i;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  dpd_top dut (
    .core_clk, .core_rst_n, .modem_data_i, .modem_valid_i,
    .dac_data_o, .dac_clk_o,
    .fb_clk_i, .fb_rst_n, .fb_data_i,
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out
  );

  // clocks
  // fb_clk_i runs 3 ns behind core_clk, and every release lies at least 1.4 ns from any clock edge
  always #(11.111 / 2) core_clk = !core_clk;
  always #(25.0 / 2) apb_clk = !apb_clk;
  initial begin
    #3.0;
    forever #(11.111 / 2) fb_clk_i = !fb_clk_i;
  end

  // case
  string case_name = "idle";
  bit    unknown_data;
  real   core_release;
  real   fb_release;
  real   apb_release;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "idle": begin
        unknown_data = 1'b0;
        core_release = 507.05;
        fb_release = 507.05;
        apb_release = 507.05;
      end
      "x_data": begin
        unknown_data = 1'b1;
        core_release = 507.05;
        fb_release = 507.05;
        apb_release = 507.05;
      end
      "staggered": begin
        unknown_data = 1'b1;
        fb_release = 507.05;
        apb_release = 557.05;
        core_release = 607.05;
      end
      default: begin
        $display("CASE %s unknown", case_name);
        $finish;
      end
    endcase
  end

  // idle buses
  // with unknown_data the data and address lanes are X while their valid or select is low,
  // and the valid and select themselves are X until their own domain leaves reset
  function automatic void apb_idle();
    apb_psel = (unknown_data && !apb_rst_n) ? 1'bx : 1'b0;
    apb_penable = unknown_data ? 1'bx : 1'b0;
    apb_pwrite = unknown_data ? 1'bx : 1'b0;
    apb_paddr = unknown_data ? 'x : '0;
    apb_pwdata = unknown_data ? 'x : '0;
  endfunction

  initial begin
    #0;
    modem_data_i = unknown_data ? 'x : '0;
    modem_valid_i = unknown_data ? 1'bx : 1'b0;
    fb_data_i = unknown_data ? 'x : '0;
    apb_idle();
  end

  // resets
  // every release lies after the longest minimum length (400 ns of apb_rst_n)
  initial begin
    #0;
    fork
      #(core_release) begin
        core_rst_n = 1'b1;
        modem_valid_i = 1'b0;
      end
      #(fb_release) fb_rst_n = 1'b1;
      #(apb_release) begin
        apb_rst_n = 1'b1;
        apb_idle();
      end
    join
  end

  // unknown monitor
  typedef enum int {DAC_DATA, DAC_CLK, PREADY, PSLVERR, IRQ, SCAN_OUT, PRDATA, OUTPUTS} output_t;
  string   output_names [OUTPUTS] = '{"dac_data_o", "dac_clk_o", "apb_pready", "apb_pslverr", "irq",
                                      "scan_out", "apb_prdata"};
  int      samples [OUTPUTS];
  int      unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   first_value [OUTPUTS];
  bit      watching = 1'b0;

  function automatic void observe(output_t port, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : (32'd1 << width) - 1;
    samples[port]++;
    if ($isunknown(value & mask)) begin
      if (unknowns[port] == 0) begin
        first_unknown[port] = $realtime;
        first_value[port] = $sformatf("%b", value);
        first_value[port] = first_value[port].substr(32 - width, 31);
      end
      unknowns[port]++;
    end
  endfunction

  function automatic void observe_all();
    if (!watching) begin
      return;
    end
    observe(DAC_DATA, 32'(dac_data_o), 28);
    observe(DAC_CLK, 32'(dac_clk_o), 1);
    observe(PREADY, 32'(apb_pready), 1);
    observe(PSLVERR, 32'(apb_pslverr), 1);
    observe(IRQ, 32'(irq), 1);
    observe(SCAN_OUT, 32'(scan_out), 8);
  endfunction

  // samples 1 ns after every edge of core_clk and apb_clk, when the registers have settled
  always @(core_clk) begin
    #1.0;
    observe_all();
  end

  always @(apb_clk) begin
    #1.0;
    observe_all();
  end

  // apb read
  int      reads_done = 0;
  int      reads_lost = 0;

  task automatic apb_read(logic [15:0] address);
    int wait_cycles;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (apb_pready !== 1'b1 && wait_cycles < 400) begin
      @(posedge apb_clk);
      #1.0;
      wait_cycles++;
    end
    if (apb_pready === 1'b1) begin
      observe(PRDATA, apb_prdata, 32);
      reads_done++;
    end else begin
      $display("READ %04h no pready after 400 cycles", address);
      reads_lost++;
    end
    @(posedge apb_clk);
    #1.0;
    apb_idle();
  endtask

  // sequence
  // the monitor starts once every reset has been held for its minimum length, and runs
  // through the releases, 64 core_clk cycles after the last of them, and the register reads
  realtime last_release;
  int      failed;

  initial begin
    #0;
    last_release = core_release;
    if (fb_release > last_release) last_release = fb_release;
    if (apb_release > last_release) last_release = apb_release;

    #401.0;
    watching = 1'b1;
    #(last_release - 401.0);
    repeat (64) @(posedge core_clk);

    for (int offset = 'h00; offset <= 'h30; offset += 4) begin
      apb_read(16'(offset));
    end
    for (int offset = 'h40; offset <= 'h54; offset += 4) begin
      apb_read(16'(offset));
    end
    repeat (8) @(posedge core_clk);
    watching = 1'b0;

    failed = 0;
    for (int port = 0; port < OUTPUTS; port++) begin
      $display("OUTPUT %s samples %0d unknown %0d first %s value %s", output_names[port],
               samples[port], unknowns[port],
               unknowns[port] ? $sformatf("%0.3f", first_unknown[port]) : "-",
               unknowns[port] ? first_value[port] : "-");
      if (unknowns[port] != 0 || samples[port] == 0) begin
        failed++;
      end
    end
    $display("READS done %0d lost %0d", reads_done, reads_lost);
    $display("END case %s outputs %0d failed %0d", case_name, int'(OUTPUTS), failed + reads_lost);
    $finish;
  end

endmodule
