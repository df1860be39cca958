module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [31:0] read_data_q;

  // port 1 is never enabled, so its clock is tied low and the clock tree
  // does not reach round to the far side of the macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!cs || test_mode),
    .web0   (!we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // nothing may stand between dout0 and this register, because the data arrive only after the falling edge
  always_ff @(posedge clk) begin
    read_data_q <= dout;
  end

  assign rdata = read_data_q;

endmodule
