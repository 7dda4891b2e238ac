// Netlist with a statement that the gated share script cannot read

module bad (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire clk_gated;
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_gated), .D(d), .RESET_B(1'b1), .Q(q));
  always @(posedge clk) q <= d;
endmodule
