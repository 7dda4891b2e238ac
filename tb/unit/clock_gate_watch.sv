// Gated clock watch

module clock_gate_watch (
  input logic clk,
  input logic clk_gated
);

  // count each rise of the gated clock, and those that come with the source clock low
  always @(posedge clk_gated) begin
    if (clk === 1'b0) begin
      core_unit_tb.gated_off_edges++;
      if (core_unit_tb.gated_off_edges <= 3) begin
        $display("%m: gated clock rose while its source clock was low at %0t", $time);
      end
    end else begin
      core_unit_tb.gated_edges++;
    end
  end

endmodule

bind clock_gate clock_gate_watch u_watch (
  .clk       (clk),
  .clk_gated (clk_gated)
);
