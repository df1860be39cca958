/if (!apb_rst_n) begin/,/end else begin/{
/pready_q *<= 1'b0;/d
}
