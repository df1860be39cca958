module fb_fifo (
  // write side
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic        wr_rst_n,
  input  logic [23:0] fb_data_i,

  // read side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fb_reset_core,
  input  logic        flush,
  output logic        rd_valid,
  output logic [23:0] rd_data,
  output logic        running,
  output logic        overflow,
  output logic        underflow,
  output logic [4:0]  level
);

  localparam logic [1:0] DRAIN  = 2'd0;
  localparam logic [1:0] REFILL = 2'd1;
  localparam logic [1:0] RUN    = 2'd2;

  localparam logic [4:0] RESTART_LEVEL  = 5'd6;
  localparam logic [4:0] OVERFLOW_LEVEL = 5'd13;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [23:0] fb_data_q;
  logic        fb_valid_q;
  logic [23:0] storage_q [16];
  logic [4:0]  wr_gray_q;
  logic [4:0]  wr_binary;
  logic [4:0]  wr_binary_next;

  logic [4:0]  wr_gray_sync;
  logic [4:0]  wr_binary_sync;
  logic [4:0]  rd_ptr_q;
  logic        empty;
  logic [1:0]  state_q;
  logic [1:0]  state_next;
  logic        read;
  logic        rd_valid_q;
  logic [23:0] rd_data_q;
  logic        overflow_q;
  logic        underflow_q;

  // feedback input register
  // fb_valid_q is set at each edge after the reset ends, so it marks that fb_data_q holds a
  // sample that the register took from fb_data_i, never its reset value
  always_ff @(posedge fb_clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      fb_data_q  <= '0;
      fb_valid_q <= 1'b0;
    end else begin
      fb_data_q  <= fb_data_i;
      fb_valid_q <= 1'b1;
    end
  end

  // write pointer, in gray code only
  // fb_rst_n clears fb_valid_q asynchronously, which stops the pointer, and with one bit
  // changing per step it always holds either the old or the new value
  assign wr_binary      = gray_to_binary(wr_gray_q);
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge fb_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray_q <= '0;
    end else if (fb_valid_q) begin
      wr_gray_q <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage, written only with a sample from the pins
  always_ff @(posedge fb_clk) begin
    if (fb_valid_q) begin
      storage_q[wr_binary[3:0]] <= fb_data_q;
    end
  end

  // write pointer into clk
  sync_2ff #(
    .WIDTH (5)
  ) u_sync_wptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign wr_binary_sync = gray_to_binary(wr_gray_sync);
  assign level          = wr_binary_sync - rd_ptr_q;

  // empty is compared in gray code to keep the binary conversion off the read enable
  assign empty = wr_gray_sync == (rd_ptr_q ^ (rd_ptr_q >> 1));

  // read state
  always_comb begin
    state_next = state_q;
    read       = 1'b0;
    case (state_q)
      REFILL: begin
        if (level >= RESTART_LEVEL) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (empty) begin
          state_next = DRAIN;
        end else begin
          read = 1'b1;
        end
      end
      default: begin
        read = !empty;
      end
    endcase

    if (flush) begin
      state_next = REFILL;
    end
    if (fb_reset_core) begin
      state_next = DRAIN;
      read       = !empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= DRAIN;
      rd_ptr_q    <= '0;
      rd_valid_q  <= 1'b0;
      overflow_q  <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      state_q     <= state_next;
      rd_valid_q  <= read;
      overflow_q  <= !fb_reset_core && level > OVERFLOW_LEVEL;
      underflow_q <= !fb_reset_core && state_q == RUN && empty;
      if (flush && !fb_reset_core) begin
        rd_ptr_q <= wr_binary_sync;
      end else if (read) begin
        rd_ptr_q <= rd_ptr_q + 5'd1;
      end
    end
  end

  // words are read only at a level of one or more, so the addressed word is stable
  always_ff @(posedge clk) begin
    if (read) begin
      rd_data_q <= storage_q[rd_ptr_q[3:0]];
    end
  end

  assign rd_valid  = rd_valid_q;
  assign rd_data   = rd_data_q;
  assign running   = state_q == RUN;
  assign overflow  = overflow_q;
  assign underflow = underflow_q;

endmodule
