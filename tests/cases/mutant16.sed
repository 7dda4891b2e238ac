# Survivor 16: test_clk stuck at 1 at the core clock mux
s/^module clock_mux ($/module clock_mux #(parameter bit MUTATED = 1'b0) (/
s/^\(    \.A1 (\)clk_b),$/\1MUTATED ? 1'b1 : clk_b),/
s/^  clock_mux u_clk_core_mux ($/  clock_mux #(.MUTATED (1'b1)) u_clk_core_mux (/
