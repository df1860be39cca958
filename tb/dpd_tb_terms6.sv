// The bench at NUM_TERMS 6: dpd_tb as it stands, with dpd_top built with all six terms. The
// bench reads NUM_TERMS from the ID register and takes every expected value from it.
module dpd_tb_terms6;
  dpd_tb tb ();
  defparam tb.dut.NUM_TERMS = 6;
endmodule
