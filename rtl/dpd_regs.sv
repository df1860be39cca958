module dpd_regs #(
  parameter int NUM_TERMS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // request from apb_clk
  input  logic                     req,
  input  logic [15:0]              req_addr,
  input  logic [31:0]              req_wdata,
  input  logic                     req_write,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     ack_err,
  output logic                     irq_core,

  // control
  output logic                     ctrl_start,
  output logic                     ctrl_loop,
  output logic [4:0]               power_step,
  output logic                     step_write,
  output logic [9:0]               n_corr,
  output logic [8:0]               lag_offset,
  output logic [4:0]               mu_shift,
  output logic                     seq_hold,

  // status
  input  logic [2:0]               phase,
  input  logic                     busy,
  input  logic [4:0]               active_step,
  input  logic                     loaded,
  input  logic                     swap_armed,
  input  logic                     load_busy,
  input  logic [19:0]              delay_a,
  input  logic [19:0]              delay_b,
  input  logic [10:0]              count,
  input  logic                     fifo_running,
  input  logic [4:0]               fifo_level,
  input  logic                     fifo_overflow,
  input  logic                     fifo_underflow,
  input  logic [NUM_TERMS*32-1:0]  active_weights,

  // events
  input  logic                     event_done,
  input  logic                     event_slip,
  input  logic                     event_fb_reset,
  input  logic                     event_fifo_timeout,
  input  logic                     event_step_changed,
  input  logic                     event_lag_edge,

  // weight sram
  output logic                     ram_req,
  output logic                     ram_write,
  output logic [7:0]               ram_addr,
  output logic [31:0]              ram_wdata,
  input  logic [31:0]              ram_rdata,
  input  logic                     ram_ack,

  // capture banks
  output logic                     bank_rd_req,
  output logic                     bank_sel,
  output logic [10:0]              bank_rd_addr,
  input  logic [31:0]              bank_rd_data,
  input  logic                     bank_rd_ack
);

  // WAKE holds during a reset, so that the registers without reset load nothing
  // while the bridge may still sample an acknowledge from before the reset
  localparam logic [2:0] WAKE      = 3'd0;
  localparam logic [2:0] IDLE      = 3'd1;
  localparam logic [2:0] EXECUTE   = 3'd2;
  localparam logic [2:0] WAIT_SRAM = 3'd3;
  localparam logic [2:0] HOLD      = 3'd4;

  // register word index, address bits 11:2
  localparam logic [9:0] ID          = 10'd0;
  localparam logic [9:0] CTRL        = 10'd1;
  localparam logic [9:0] STATUS      = 10'd2;
  localparam logic [9:0] EVENTS      = 10'd3;
  localparam logic [9:0] POWER_STEP  = 10'd4;
  localparam logic [9:0] N_CORR      = 10'd5;
  localparam logic [9:0] LAG_OFFSET  = 10'd6;
  localparam logic [9:0] MU_SHIFT    = 10'd7;
  localparam logic [9:0] ALIGN_A     = 10'd8;
  localparam logic [9:0] ALIGN_B     = 10'd9;
  localparam logic [9:0] BLOCK_COUNT = 10'd10;
  localparam logic [9:0] FIFO_STATUS = 10'd11;
  localparam logic [9:0] ADAPT_COUNT = 10'd12;
  localparam logic [9:0] ACTIVE_W0   = 10'd16;
  localparam logic [9:0] ACTIVE_W5   = 10'd21;

  localparam logic [31:0] ID_VALUE = {24'h445044, 8'(NUM_TERMS)};

  logic        req_sync;
  logic        stale_q;
  logic [2:0]  state_q;
  logic        ack_q;
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;

  logic [15:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        cmd_write_q;

  logic [9:0]  index;
  logic        in_registers;
  logic        in_weight_ram;
  logic        in_bank;
  logic        register_known;
  logic        register_writable;
  logic        value_illegal;
  logic [31:0] register_data;
  logic        sram_access;
  logic        error;
  logic        register_write;
  logic        register_read;

  logic        loop_q;
  logic        irq_en_q;
  logic        start_q;
  logic [4:0]  power_step_q;
  logic        step_write_q;
  logic [9:0]  n_corr_q;
  logic [8:0]  lag_offset_q;
  logic [4:0]  mu_shift_q;
  logic [5:0]  events_q;
  logic [5:0]  events_set;
  logic [5:0]  events_clear;
  logic        overflow_q;
  logic        underflow_q;
  logic        overflow_clear;
  logic        underflow_clear;
  logic [15:0] adapt_count_q;
  logic        irq_core_q;

  // request from apb_clk
  // the synchronizer has no reset, so a request held across a core reset is
  // seen at once and answered as stale instead of being executed
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // decode
  assign index         = cmd_addr_q[11:2];
  assign in_registers  = cmd_addr_q[15:12] == 4'h0;
  assign in_weight_ram = cmd_addr_q[15:10] == 6'b000100;
  assign in_bank       = cmd_addr_q[15:13] == 3'b001 || cmd_addr_q[15:13] == 3'b010;

  always_comb begin
    register_known    = 1'b1;
    register_writable = 1'b0;
    value_illegal     = 1'b0;
    register_data     = '0;
    case (index)
      ID: begin
        register_data = ID_VALUE;
      end
      CTRL: begin
        register_writable = 1'b1;
        register_data     = {29'b0, irq_en_q, loop_q, 1'b0};
      end
      STATUS: begin
        register_data = {20'b0, load_busy, swap_armed, loaded, active_step, phase, busy};
      end
      EVENTS: begin
        register_writable = 1'b1;
        register_data     = {26'b0, events_q};
      end
      POWER_STEP: begin
        register_writable = 1'b1;
        register_data     = {27'b0, power_step_q};
      end
      N_CORR: begin
        register_writable = 1'b1;
        value_illegal     = cmd_wdata_q[9:0] == 10'd0 || cmd_wdata_q[9:0] > 10'd512;
        register_data     = {22'b0, n_corr_q};
      end
      LAG_OFFSET: begin
        register_writable = 1'b1;
        value_illegal     = cmd_wdata_q[8:0] > 9'd400;
        register_data     = {23'b0, lag_offset_q};
      end
      MU_SHIFT: begin
        register_writable = 1'b1;
        register_data     = {27'b0, mu_shift_q};
      end
      ALIGN_A: begin
        register_data = {{12{delay_a[19]}}, delay_a};
      end
      ALIGN_B: begin
        register_data = {{12{delay_b[19]}}, delay_b};
      end
      BLOCK_COUNT: begin
        register_data = {21'b0, count};
      end
      FIFO_STATUS: begin
        register_writable = 1'b1;
        register_data     = {23'b0, fifo_level, 1'b0, fifo_running, underflow_q, overflow_q};
      end
      ADAPT_COUNT: begin
        register_data = {16'b0, adapt_count_q};
      end
      default: begin
        register_known = index >= ACTIVE_W0 && index <= ACTIVE_W5;
        for (int k = 0; k < NUM_TERMS; k++) begin
          if (index == ACTIVE_W0 + 10'(k)) begin
            register_data = active_weights[32*k +: 32];
          end
        end
      end
    endcase
  end

  // errors, and accesses that go to an sram
  always_comb begin
    sram_access = 1'b0;
    error       = 1'b1;
    if (cmd_addr_q[1:0] == 2'b00) begin
      if (in_registers) begin
        error = !register_known || (cmd_write_q && (!register_writable || value_illegal));
      end else if (in_weight_ram) begin
        sram_access = !busy;
        error       = busy;
      end else if (in_bank) begin
        sram_access = !busy && !cmd_write_q;
        error       = busy || cmd_write_q;
      end
    end
  end

  assign register_write = state_q == EXECUTE && cmd_write_q && in_registers && !error;

  // an unknown register index reads 0, so a read needs only the region and alignment here
  assign register_read = !cmd_write_q && in_registers && cmd_addr_q[1:0] == 2'b00;

  // request handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= 1'b1;
      state_q <= WAKE;
      ack_q   <= 1'b0;
    end else begin
      if (!req_sync) begin
        stale_q <= 1'b0;
      end
      case (state_q)
        WAKE: begin
          state_q <= IDLE;
        end
        IDLE: begin
          if (req_sync && stale_q) begin
            state_q <= HOLD;
            ack_q   <= 1'b1;
          end else if (req_sync) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (sram_access) begin
            state_q <= WAIT_SRAM;
          end else begin
            state_q <= HOLD;
            ack_q   <= 1'b1;
          end
        end
        WAIT_SRAM: begin
          if (ram_ack || bank_rd_ack) begin
            state_q <= HOLD;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  // request copy, taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_sync) begin
      cmd_addr_q  <= req_addr;
      cmd_wdata_q <= req_wdata;
      cmd_write_q <= req_write;
    end
  end

  // acknowledge data, loaded only as the acknowledge rises
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_sync && stale_q) begin
      ack_rdata_q <= '0;
      ack_err_q   <= 1'b1;
    end else if (state_q == EXECUTE && !sram_access) begin
      ack_rdata_q <= register_read ? register_data : 32'b0;
      ack_err_q   <= error;
    end else if (state_q == WAIT_SRAM && ram_ack) begin
      ack_rdata_q <= cmd_write_q ? 32'b0 : ram_rdata;
      ack_err_q   <= 1'b0;
    end else if (state_q == WAIT_SRAM && bank_rd_ack) begin
      ack_rdata_q <= bank_rd_data;
      ack_err_q   <= 1'b0;
    end
  end

  assign ack       = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err   = ack_err_q;

  // sram requests
  // seq_hold covers the decision cycle itself, because the sequencer must not
  // leave IDLE at the edge that accepts an sram access
  assign ram_req      = state_q == EXECUTE && sram_access && in_weight_ram;
  assign bank_rd_req  = state_q == EXECUTE && sram_access && in_bank;
  assign seq_hold     = (state_q == EXECUTE && sram_access) || state_q == WAIT_SRAM;
  assign ram_write    = cmd_write_q;
  assign ram_addr     = cmd_addr_q[9:2];
  assign ram_wdata    = cmd_wdata_q;
  assign bank_sel     = cmd_addr_q[14];
  assign bank_rd_addr = cmd_addr_q[12:2];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_q       <= 1'b0;
      irq_en_q     <= 1'b0;
      start_q      <= 1'b0;
      power_step_q <= '0;
      step_write_q <= 1'b0;
      n_corr_q     <= 10'd512;
      lag_offset_q <= '0;
      mu_shift_q   <= 5'd9;
    end else begin
      start_q      <= register_write && index == CTRL && cmd_wdata_q[0] && !busy;
      step_write_q <= register_write && index == POWER_STEP;
      if (register_write && index == CTRL) begin
        loop_q   <= cmd_wdata_q[1];
        irq_en_q <= cmd_wdata_q[2];
      end
      if (register_write && index == POWER_STEP) begin
        power_step_q <= cmd_wdata_q[4:0];
      end
      if (register_write && index == N_CORR) begin
        n_corr_q <= cmd_wdata_q[9:0];
      end
      if (register_write && index == LAG_OFFSET) begin
        lag_offset_q <= cmd_wdata_q[8:0];
      end
      if (register_write && index == MU_SHIFT) begin
        mu_shift_q <= cmd_wdata_q[4:0];
      end
    end
  end

  assign ctrl_start = start_q;
  assign ctrl_loop  = loop_q;
  assign power_step = power_step_q;
  assign step_write = step_write_q;
  assign n_corr     = n_corr_q;
  assign lag_offset = lag_offset_q;
  assign mu_shift   = mu_shift_q;

  // sticky flags, a set in the same cycle as a clear wins
  assign events_set = {event_lag_edge, event_step_changed, event_fifo_timeout,
                       event_fb_reset, event_slip, event_done};
  assign events_clear    = register_write && index == EVENTS ? cmd_wdata_q[5:0] : 6'b0;
  assign overflow_clear  = register_write && index == FIFO_STATUS && cmd_wdata_q[0];
  assign underflow_clear = register_write && index == FIFO_STATUS && cmd_wdata_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q      <= '0;
      overflow_q    <= 1'b0;
      underflow_q   <= 1'b0;
      adapt_count_q <= '0;
      irq_core_q    <= 1'b0;
    end else begin
      events_q      <= events_set | (events_q & ~events_clear);
      overflow_q    <= fifo_overflow || (overflow_q && !overflow_clear);
      underflow_q   <= fifo_underflow || (underflow_q && !underflow_clear);
      adapt_count_q <= adapt_count_q + 16'(event_done);
      irq_core_q    <= irq_en_q && events_q != 6'b0;
    end
  end

  assign irq_core = irq_core_q;

endmodule
