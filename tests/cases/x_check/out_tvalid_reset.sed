/if (!rst_n) begin/,/end else/{
  /out_tvalid <= 1'b0;/d
}
