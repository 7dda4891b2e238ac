# Survivor 25: bit 1 of TX_SYNC inverted after the answer, drive 1 only
s/^\(  parameter bit DEVICE_END = 1'b0\)$/\1,\n  parameter bit MUTATED    = 1'b0/
/if (far_r_ok || far_r_err || far_sync || far_wtrm) begin/,/tx_cmd/s/^\( *tx_cmd *<= \)TX_SYNC;$/\1MUTATED ? (TX_SYNC ^ 4'b0010) : TX_SYNC;/
s/^\(    \.DEVICE_END (PORT_INDEX == HOST)\)$/\1,\n    .MUTATED    (PORT_INDEX == 1)/
