# Survivor 110: read_issue stuck at 0 in drive 3's stream end
s/^\(  assign stream_done = end_only_issue || \)(read_issue && read_last);$/\1(((PORT_INDEX == 3) ? 1'b0 : read_issue) \&\& read_last);/
