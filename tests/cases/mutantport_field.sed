# One-line fault: the frame engine writes only bits 10:8 of the port field on upstream frames
s/^      beat_data\[11:8\] = 4'(PORT_INDEX);$/      beat_data[10:8] = 4'(PORT_INDEX);/
