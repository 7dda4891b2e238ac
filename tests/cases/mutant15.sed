# Survivor 15: clock inverted at the gate cell of drive 3's transmit marker entry 2
s/^module clock_gate ($/module clock_gate #(parameter bit MUTATED = 1'b0) (/
s/^\(    \.CLK  (\)clk),$/\1MUTATED ? !clk : clk),/
/g_tx_mark_entry/,/u_clock_gate (/s/^    clock_gate u_clock_gate ($/    clock_gate #(.MUTATED ((PORT_INDEX == 3) \&\& (i == 2))) u_clock_gate (/
