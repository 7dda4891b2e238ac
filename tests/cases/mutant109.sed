# Survivor 109: marker_write stuck at 1 in the enable of drive 0's transmit marker entry 2
s/^\(      \.enable      (\)\(marker_write\)\( && tx_mark_wr\[1:0\] == 2'(i)),\)$/\1(((PORT_INDEX == 0) \&\& (i == 2)) ? 1'b1 : \2)\3/
