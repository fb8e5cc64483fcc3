module siaya_cr (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input d;
  output q;
  wire gated_clk;
  wire d_buffered;

  sg13g2_lgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk)
  );
  sg13g2_buf_2 u_buffer (
    .A(d),
    .X(d_buffered)
  );
  sg13g2_dfrbpq_1 u_flop (
    .CLK(gated_clk),
    .D(d_buffered),
    .RESET_B(rst_n),
    .Q(q)
  );
endmodule
